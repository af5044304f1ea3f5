// Reference model of the imgchip data path, written from doc/testchip.rst

#include "imgchip_model.h"

#include <algorithm>

namespace {

int64_t sign_extend(uint32_t value, int bits) {
  uint32_t mask = (bits >= 32) ? 0xffffffffu : ((1u << bits) - 1);
  value &= mask;
  if (value & (1u << (bits - 1)))
    return int64_t(value) - (int64_t(1) << bits);
  return value;
}

// Pixel at (row, column) of pipeline k's strip, with columns beyond the strip
// taken from the neighbours and zero beyond the frame
int pixel_at(const ChipSize &size, const Frame &frame, int k, int row, int column) {
  int width = int(frame[k][row].size());
  uint8_t value;
  if (column < 0) {
    if (k == 0)
      return 0;
    value = frame[k - 1][row][width + column];
  } else if (column >= width) {
    if (k == size.pipes - 1)
      return 0;
    value = frame[k + 1][row][column - width];
  } else {
    value = frame[k][row][column];
  }
  return value >> (8 - size.pixel_bits());
}

uint32_t crc_word(const ChipSize &size, uint32_t crc, uint32_t word) {
  int bits = size.crc_bits();
  uint32_t mask = (bits >= 32) ? 0xffffffffu : ((1u << bits) - 1);
  for (int b = 31; b >= 0; b--) {
    bool feedback = ((crc >> (bits - 1)) & 1) ^ ((word >> b) & 1);
    crc = ((crc << 1) & mask) ^ (feedback ? size.crc_poly() : 0);
  }
  return crc;
}

// Code words of one coder lane for one frame
std::vector<uint32_t> model_coder(const ChipSize &size, const uint32_t *table, uint32_t mode,
                                  const std::vector<int16_t> &results, RiceCoverage *coverage) {
  const int payload = 28;
  const uint32_t escape = uint32_t(size.table_words() - 1);
  std::vector<uint32_t> words;
  if (size.reduced)
    mode = 0;
  bool rice = mode & 1;
  uint32_t predictor = (mode >> 1) & 3;
  int rate = 3 + int((mode >> 3) & 3);
  uint16_t previous = 0;
  uint16_t prediction = 0;
  uint32_t magnitude = 0;
  uint32_t acc = 0;
  int fill = 0;
  int symbols = 0;

  for (size_t n = 0; n < results.size(); n++) {
    bool last = (n + 1 == results.size());
    uint16_t value = uint16_t(results[n]);
    uint16_t diff = uint16_t(value - prediction);
    uint16_t zigzag = uint16_t((diff << 1) ^ ((diff & 0x8000) ? 0xffff : 0));

    bool escaped;
    int length;
    uint32_t code;
    if (rice) {
      int scale_bits = 0;
      for (uint32_t scale = magnitude >> (rate + 1); scale != 0; scale >>= 1)
        scale_bits++;
      int k = std::min(scale_bits, 11);
      uint32_t quotient = uint32_t(zigzag) >> k;
      escaped = quotient + k > 11;
      length = escaped ? 12 : int(quotient) + k + 1;
      code = escaped ? 0 : ((1u << k) | (zigzag & ((1u << k) - 1)));
      if (coverage && !escaped) {
        coverage->coded[k]++;
        if (scale_bits > 11)
          coverage->capped++;
      }
    } else {
      escaped = zigzag >= escape;
      uint32_t entry = table[escaped ? escape : zigzag];
      length = std::min<int>((entry >> 16) & 0xf, size.code_max());
      code = entry & 0xfff & ((1u << length) - 1);
    }

    bool started = n > 0;
    if (last || predictor == 3)
      prediction = 0;
    else if (!started || predictor == 0)
      prediction = value;
    else if (predictor == 1)
      prediction = uint16_t(2 * value - previous);
    else
      prediction = uint16_t((int(int16_t(value)) + int(int16_t(previous))) >> 1);
    previous = last ? 0 : value;
    magnitude = last ? 0 : magnitude - (magnitude >> rate) + zigzag;
    uint32_t bits = escaped ? ((code << 16) | zigzag) : code;
    int width = escaped ? length + 16 : length;

    if (fill + width > payload) {
      words.push_back((uint32_t(symbols) << 29) | acc);
      acc = 0;
      fill = 0;
      symbols = 0;
    }
    acc |= (width == 0) ? 0 : (bits << (payload - fill - width));
    fill += width;
    symbols++;
    if (last || symbols == size.symbols_max()) {
      words.push_back((uint32_t(symbols) << 29) | (uint32_t(last) << 28) | acc);
      acc = 0;
      fill = 0;
      symbols = 0;
    }
  }
  return words;
}

}  // namespace

std::vector<int16_t> model_filter(const ChipSize &size, const ChipConfig &config,
                                  const Frame &frame, int k) {
  int rows = int(config.last_row) + 1;
  int width = 4 * (int(config.last_word) + 1);
  std::vector<int16_t> results;
  std::vector<int> order;
  for (int x = 2; x < width; x++)
    order.push_back(x);
  order.push_back(0);
  order.push_back(1);

  for (int r = 4; r < rows; r++) {
    for (int x : order) {
      int64_t sum = 0;
      for (int i = 0; i < 5; i++)
        for (int j = 0; j < 5; j++) {
          int n = 5 * i + j;
          if (!((size.taps() >> n) & 1))
            continue;
          sum += sign_extend(config.coef[n], size.coef_bits()) *
                 pixel_at(size, frame, k, r - 4 + i, x - 2 + j);
        }
      int64_t scaled = sum >> (config.shift & 0xf);
      scaled = std::clamp<int64_t>(scaled, -32768, 32767);
      if (!size.reduced) {
        int64_t gained = scaled * sign_extend(config.gain, 8);
        scaled = (gained >> 6) + sign_extend(config.offset, 16);
        scaled = std::clamp<int64_t>(scaled, -32768, 32767);
      }
      results.push_back(int16_t(scaled));
    }
  }
  return results;
}

std::vector<std::vector<OutWord>> model_frame(const ChipSize &size, const ChipConfig &config,
                                              const Frame &frame, StreamState &state,
                                              RiceCoverage *coverage) {
  std::vector<std::vector<OutWord>> lanes(8);
  uint32_t seed_mask = (size.crc_bits() >= 32) ? 0xffffffffu : ((1u << size.crc_bits()) - 1);
  for (int k = 0; k < size.pipes; k++) {
    std::vector<int16_t> results = model_filter(size, config, frame, k);
    if (results.empty())
      continue;
    int input = k / size.coders;
    std::vector<uint32_t> words =
        model_coder(size, config.table[input], config.coder_mode[input], results, coverage);
    int lane = size.lane_of_pipe(k);
    uint32_t crc = config.seed & seed_mask;
    uint32_t codes = 0;
    for (uint32_t word : words) {
      lanes[lane].push_back({word, false});
      crc = crc_word(size, crc, word);
      codes += word >> 29;
    }
    lanes[lane].push_back({crc, false});
    if (!size.reduced && (config.frame_number & 1))
      lanes[lane].push_back({state.frames[lane] & 0xffu, false});
    state.frames[lane]++;
    uint32_t count_mask = (1u << size.count_bits()) - 1;
    lanes[lane].push_back({(uint32_t(words.size() & count_mask) << 16) | (codes & count_mask), true});
  }
  return lanes;
}

size_t model_stream_reset(std::vector<std::deque<OutWord>> &expected, StreamState &state) {
  state = StreamState();
  size_t dropped = 0;
  for (auto &lane : expected) {
    dropped += lane.size();
    lane.clear();
  }
  return dropped;
}
