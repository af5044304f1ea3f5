// Reference model of the imgchip data path, frame by frame
#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

struct ChipSize {
  int pipes;
  int coders;
  bool reduced;

  int coef_bits() const { return reduced ? 2 : 5; }
  int pixel_bits() const { return reduced ? 2 : 8; }
  uint32_t taps() const { return reduced ? 0x0405404u : 0x1ffffffu; }
  int line_words() const { return reduced ? 2 : 256; }
  int table_words() const { return reduced ? 4 : 256; }
  int code_max() const { return reduced ? 3 : 12; }
  int symbols_max() const { return reduced ? 1 : 4; }
  int credits() const { return reduced ? 1 : 32; }
  int count_bits() const { return reduced ? 8 : 16; }
  int crc_bits() const { return reduced ? 8 : 32; }
  uint32_t crc_poly() const { return reduced ? 0x07u : 0x04c11db7u; }
  int lane_of_pipe(int k) const { return 4 * (k / coders) + k % coders; }
};

// Register contents as written through the configuration port
struct ChipConfig {
  uint32_t coef[25] = {};
  uint32_t shift = 0;
  uint32_t last_word = 1;
  uint32_t last_row = 4;
  uint32_t gain = 64;
  uint32_t offset = 0;
  uint32_t table[2][256] = {};
  uint32_t coder_mode[2] = {};
  uint32_t seed = 0xffffffffu;
  uint32_t frame_number = 0;
};

struct OutWord {
  uint32_t data;
  bool last;
};

// One frame: strip[k][row][column] of pipeline k
using Frame = std::vector<std::vector<std::vector<uint8_t>>>;

// Frames closed per merge lane since the last stream-path reset
struct StreamState {
  uint32_t frames[8] = {};
};

// Rice symbols that got a code of their own (not escaped), by parameter.
// capped counts those whose parameter was held at the cap of 11.
struct RiceCoverage {
  uint64_t coded[12] = {};
  uint64_t capped = 0;
};

// Expected output words of one frame, per merge lane (eight lanes)
std::vector<std::vector<OutWord>> model_frame(const ChipSize &size, const ChipConfig &config,
                                              const Frame &frame, StreamState &state,
                                              RiceCoverage *coverage = nullptr);

// Reset of either clock domain, alone or together: the stream path of both
// domains is flushed, so every word not yet on the output stream is lost and
// each pipeline starts a new frame at row 0 with the full credit count.
// Configuration of the other domain and the code tables are kept, and the
// frame numbers restart at 0. Returns the number of expected words dropped.
size_t model_stream_reset(std::vector<std::deque<OutWord>> &expected, StreamState &state);

// Filter results of pipeline k, in the order the pipeline sends them
std::vector<int16_t> model_filter(const ChipSize &size, const ChipConfig &config,
                                  const Frame &frame, int k);
