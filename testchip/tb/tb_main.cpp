// Self-checking imgchip testbench: random frames with gaps and back-pressure,
// single-domain resets in mid-traffic, and accesses in the first cycle after
// each reset, checked word by word against the reference model

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vtb_imgchip.h"
#include "imgchip_model.h"
#include "verilated.h"

#ifndef TB_NPIPE
#error "TB_NPIPE, TB_NCODER and TB_REDUCED must match the Verilator parameters"
#endif

namespace {

const uint64_t kClkHalf = 200;
const uint64_t kTestClkHalf = 500;
const uint64_t kTimeout = 200000;

struct ResetPorts {
  const char *name;
  bool core;
  bool coder;
};

const ResetPorts kAcknowledgeResets[] = {
    {"core_rst_n", true, false},
    {"coder_rst_n", false, true},
    {"core_rst_n and coder_rst_n", true, true},
};

template <typename T> void set_word(T &signal, int index, uint32_t value) {
  if constexpr (std::is_integral_v<T>) {
    if constexpr (sizeof(T) <= 4) {
      signal = value;
    } else {
      uint64_t mask = uint64_t(0xffffffffu) << (32 * index);
      signal = (signal & ~mask) | (uint64_t(value) << (32 * index));
    }
  } else {
    signal[index] = value;
  }
}

class Bench {
public:
  Bench(uint32_t seed, bool plant, bool mode_in_frame, bool idle_resets)
      : size_{TB_NPIPE, TB_NCODER, TB_REDUCED != 0}, rng_(seed), plant_(plant),
        mode_in_frame_(mode_in_frame), idle_resets_(idle_resets) {
    top_ = new Vtb_imgchip;
    pixels_.resize(size_.pipes);
    holding_.assign(size_.pipes, false);
    expected_.resize(8);
    top_->clk = 0;
    top_->test_clk = 0;
    top_->test_mode = 0;
    top_->core_rst_n = 0;
    top_->coder_rst_n = 0;
    top_->cfg_valid = 0;
    top_->pix_valid = 0;
    top_->out_ready = 0;
    top_->eval();
  }

  ~Bench() { delete top_; }

  int run();

private:
  // Clocks and cycles
  bool step();
  void tick();
  void sample();
  void drive();
  bool wait_for(const std::function<bool()> &done, uint64_t limit, const char *what);

  // Stimulus and checks
  void error(const std::string &message);
  void write(uint16_t address, uint32_t data);
  void wait_for_writes(const char *what);
  void configure_registers();
  void write_registers();
  void configure_tables();
  Frame draw_frame();
  void queue_frame(const Frame &frame);
  void send_frames(int count);
  void rice_cap_frames();
  void wrap_frame_numbers();
  bool drained() const;
  void drain(const char *what);
  void check_credits_idle(const char *what);
  void stream_reset();
  void reset_alone(bool core, int settle);
  void reset_in_acknowledge(const ResetPorts &reset);
  void check_coder_inputs();

  int random(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }
  bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng_) < p; }

  ChipSize size_;
  std::mt19937 rng_;
  bool plant_;
  bool mode_in_frame_;
  bool idle_resets_;
  Vtb_imgchip *top_;
  ChipConfig config_;

  uint64_t time_ = 0;
  uint64_t next_clk_ = kClkHalf;
  uint64_t next_test_clk_ = kTestClkHalf + 37;
  uint64_t cycle_ = 0;
  bool test_mode_ = false;
  int errors_ = 0;

  // Configuration writer
  std::deque<std::pair<uint16_t, uint32_t>> writes_;
  int write_state_ = 0;

  // Pixel sources and output sink
  std::vector<std::deque<uint32_t>> pixels_;
  std::vector<bool> holding_;
  bool pixels_enabled_ = true;
  double pixel_rate_ = 0.7;
  double ready_rate_ = 0.75;
  bool ready_now_ = false, ready_1_ = false, ready_2_ = false;

  // Checker
  std::vector<std::deque<OutWord>> expected_;
  StreamState stream_;
  uint64_t words_checked_ = 0;
  uint64_t packed_words_ = 0;
  uint64_t frames_sent_ = 0;
  uint64_t words_dropped_ = 0;
  uint64_t first_cycle_accesses_ = 0;
  int acknowledge_resets_ = 0;
  bool planted_ = false;
  bool armed_ = false;
  bool verbose_ = false;
  int most_in_flight_ = 0;
  int coder_resets_in_flight_ = 0;
  uint32_t mode_flags_ = 0;
  RiceCoverage rice_;
  uint64_t rice_below_cap_ = 0;
  uint64_t rice_at_cap_ = 0;
  uint64_t rice_held_at_cap_ = 0;
  uint64_t wrapped_numbers_ = 0;
  uint64_t lane_words_[8] = {};
  int lane_resets_in_flight_[2][8] = {};

public:
  void set_verbose() { verbose_ = true; }
};

void Bench::error(const std::string &message) {
  errors_++;
  if (errors_ <= 20)
    std::printf("ERROR cycle %" PRIu64 ": %s\n", cycle_, message.c_str());
}

// Move to the next edge of either clock. True at a rising edge of the
// active one.
bool Bench::step() {
  bool core_edge = next_clk_ <= next_test_clk_;
  if (core_edge) {
    time_ = next_clk_;
    next_clk_ += kClkHalf;
    top_->clk = !top_->clk;
  } else {
    time_ = next_test_clk_;
    next_test_clk_ += kTestClkHalf;
    top_->test_clk = !top_->test_clk;
  }
  top_->eval();
  return core_edge ? (top_->clk && !test_mode_) : (top_->test_clk && test_mode_);
}

// One cycle of the active clock: sample what the chip shows now, move to the
// next rising edge (the other clock keeps running), then drive new inputs
void Bench::tick() {
  sample();
  while (!step()) {
  }
  cycle_++;
  drive();
  top_->eval();
}

void Bench::sample() {
  // Output stream, once the power-up reset has reached every register
  if (armed_ && top_->out_valid) {
    if (!ready_2_)
      error("out_valid without out_ready two cycles before");
    int lane = top_->out_lane;
    if (expected_[lane].empty()) {
      error("unexpected word on lane " + std::to_string(lane));
    } else {
      OutWord want = expected_[lane].front();
      expected_[lane].pop_front();
      if (want.data != top_->out_data || want.last != bool(top_->out_last)) {
        char text[160];
        std::snprintf(text, sizeof text, "lane %d: got %08x last %d, expected %08x last %d", lane,
                      top_->out_data, int(top_->out_last), want.data, int(want.last));
        error(text);
      }
      words_checked_++;
      lane_words_[lane]++;
      if (!want.last && (want.data >> 29) >= 2)
        packed_words_++;
      if (verbose_ && words_checked_ <= 40)
        std::printf("word lane %d %08x last %d\n", lane, top_->out_data, int(top_->out_last));
    }
  }

  // Pixel transfers
  for (int k = 0; k < size_.pipes; k++)
    if (holding_[k] && ((top_->pix_ready >> k) & 1)) {
      pixels_[k].pop_front();
      holding_[k] = false;
    }

  // Configuration handshake
  if (write_state_ == 1 && top_->cfg_ack)
    write_state_ = 2;
  else if (write_state_ == 2 && !top_->cfg_ack) {
    writes_.pop_front();
    write_state_ = 0;
  }

  // Coder modes are written only between frames
  uint32_t flags = top_->mode_write_in_frame & ~mode_flags_;
  for (int bit = 0; bit < 8; bit++)
    if ((flags >> bit) & 1)
      error("mode write reached lane " + std::to_string(bit % 2) + " of coder " +
            std::to_string(bit / 2) + " inside a frame");
  mode_flags_ |= flags;

  // Nothing is taken or granted while the logic behind it is in reset
  if (!armed_)
    return;
  if (!top_->link_core_n && top_->pix_ready)
    error("pix_ready high during the stream-path reset");
  if ((!top_->link_div_n || !top_->link_core_n) && top_->merge_credit)
    error("credit granted while a master on the stream path is in reset");
  if ((!top_->core_reset_n || !top_->coder_reset_n) && top_->cfg_ack)
    error("cfg_ack high while a partition is in reset");
}

void Bench::drive() {
  ready_2_ = ready_1_;
  ready_1_ = ready_now_;
  ready_now_ = chance(ready_rate_);
  top_->out_ready = ready_now_;

  uint32_t valid = 0;
  for (int k = 0; k < size_.pipes; k++) {
    if (!holding_[k] && pixels_enabled_ && !pixels_[k].empty() && chance(pixel_rate_))
      holding_[k] = true;
    if (holding_[k]) {
      valid |= 1u << k;
      set_word(top_->pix_data, k, pixels_[k].front());
    }
  }
  top_->pix_valid = valid;

  if (write_state_ == 0 && !writes_.empty()) {
    top_->cfg_addr = writes_.front().first;
    top_->cfg_data = writes_.front().second;
    top_->cfg_valid = 1;
    write_state_ = 1;
  } else if (write_state_ == 2) {
    top_->cfg_valid = 0;
  }
}

bool Bench::wait_for(const std::function<bool()> &done, uint64_t limit, const char *what) {
  for (uint64_t n = 0; n < limit; n++) {
    if (done())
      return true;
    tick();
  }
  // A stalled stream would only time out again at every later step
  error(std::string("timed out waiting for ") + what);
  std::printf("FAIL\n");
  std::exit(1);
}

void Bench::write(uint16_t address, uint32_t data) { writes_.push_back({address, data}); }

void Bench::wait_for_writes(const char *what) {
  wait_for([this] { return writes_.empty() && write_state_ == 0; }, kTimeout, what);
}

void Bench::configure_registers() {
  for (int n = 0; n < 25; n++)
    config_.coef[n] = rng_();
  config_.shift = uint32_t(chance(0.6) ? random(8, 15) : random(0, 7));
  config_.last_word = size_.reduced ? 1 : uint32_t(random(1, 3));
  config_.last_row = uint32_t(random(4, 7));
  config_.gain = chance(0.3) ? 64 : uint32_t(random(0, 255));
  config_.offset = uint32_t(chance(0.25) ? random(-32768, 32767) : random(-512, 511)) & 0xffffu;
  config_.seed = rng_();
  config_.frame_number = uint32_t(random(0, 1));
  for (int lane = 0; lane < 2; lane++)
    config_.coder_mode[lane] = uint32_t(random(0, 31));
  write_registers();
}

// The coders' modes are written with the pipelines' registers, so a
// core-domain reset is also followed by new coding modes
void Bench::write_registers() {
  for (int n = 0; n < 25; n++)
    write(uint16_t(n), config_.coef[n]);
  write(0x020, config_.shift);
  write(0x021, config_.last_word);
  write(0x022, config_.last_row);
  write(0x023, config_.gain);
  write(0x024, config_.offset);
  write(0x800, config_.seed);
  write(0x801, config_.frame_number);
  for (int lane = 0; lane < 2; lane++)
    write(uint16_t(0x600 + lane), config_.coder_mode[lane]);
}

void Bench::configure_tables() {
  for (int lane = 0; lane < 2; lane++)
    for (int n = 0; n < size_.table_words(); n++) {
      uint32_t entry = (uint32_t(random(0, 15)) << 16) | uint32_t(random(0, 4095));
      config_.table[lane][n] = entry;
      write(uint16_t(0x400 + 0x100 * lane + n), entry);
    }
}

// Mostly smooth pictures, so that small differences and short codes occur
// as well as escapes
Frame Bench::draw_frame() {
  int rows = int(config_.last_row) + 1;
  int width = 4 * (int(config_.last_word) + 1);
  Frame frame(size_.pipes, std::vector<std::vector<uint8_t>>(rows, std::vector<uint8_t>(width)));
  bool smooth = chance(0.7);
  for (auto &strip : frame) {
    int base = random(0, 255);
    int slope = random(-3, 3);
    for (int r = 0; r < rows; r++)
      for (int x = 0; x < width; x++)
        strip[r][x] = smooth ? uint8_t(std::clamp(base + slope * (r + x) + random(-2, 2), 0, 255))
                             : uint8_t(rng_());
  }
  return frame;
}

// Queue a frame at every pixel source and its expected output at the sink
void Bench::queue_frame(const Frame &frame) {
  for (int k = 0; k < size_.pipes; k++)
    for (const auto &row : frame[k])
      for (size_t w = 0; w < row.size() / 4; w++) {
        uint32_t word = 0;
        for (int j = 0; j < 4; j++)
          word |= uint32_t(row[4 * w + j]) << (8 * j);
        pixels_[k].push_back(word);
      }

  StreamState before = stream_;
  std::vector<std::vector<OutWord>> lanes = model_frame(size_, config_, frame, stream_, &rice_);
  if (plant_ && !planted_ && !lanes[0].empty()) {
    lanes[0][0].data ^= 1;
    planted_ = true;
  }
  for (int lane = 0; lane < 8; lane++) {
    if (!size_.reduced && (config_.frame_number & 1) && !lanes[lane].empty() &&
        before.frames[lane] >= 256)
      wrapped_numbers_++;
    for (const OutWord &word : lanes[lane])
      expected_[lane].push_back(word);
  }
  frames_sent_++;
}

void Bench::send_frames(int count) {
  for (int f = 0; f < count; f++)
    queue_frame(draw_frame());
}

// Pictures that drive the adaptive Rice parameter to its cap of 11 and hold
// it there. Only the centre tap is set, at full gain, so a result follows
// its pixel and lane 0 codes the raw result. Each strip takes its row levels
// from one of three bands, which hold the parameter near 10, 11 and above
// the cap, and a quarter of its pixels are dark. At the cap every symbol
// from 2048 up is escaped, which looks the same whatever the parameter, so
// the dark pixels are what shows a wrong cap.
void Bench::rice_cap_frames() {
  ChipConfig drawn = config_;
  std::fill(std::begin(config_.coef), std::end(config_.coef), 0u);
  config_.coef[12] = chance(0.5) ? 15 : 0x10;  // 15 or -16
  config_.shift = 0;
  config_.gain = 127;
  config_.offset = 0;
  config_.last_word = 3;
  config_.last_row = 11;
  config_.coder_mode[0] = 1 | (3 << 1) | (uint32_t(random(0, 3)) << 3);
  config_.coder_mode[1] = 1 | (uint32_t(random(0, 3)) << 1) | (uint32_t(random(0, 3)) << 3);
  write_registers();
  wait_for_writes("configuration for the Rice cap");

  RiceCoverage start = rice_;
  int rows = int(config_.last_row) + 1;
  int width = 4 * (int(config_.last_word) + 1);
  for (int f = 0; f < 4; f++) {
    Frame frame(size_.pipes, std::vector<std::vector<uint8_t>>(rows, std::vector<uint8_t>(width)));
    for (int k = 0; k < size_.pipes; k++)
      for (auto &row : frame[k]) {
        int band = (f + k) % 3;
        int level = band == 0 ? random(16, 45) : band == 1 ? random(45, 90) : random(90, 255);
        for (auto &pixel : row)
          pixel = chance(0.25) ? uint8_t(random(0, 30))
                               : uint8_t(std::clamp(level + random(-4, 4), 0, 255));
      }
    queue_frame(frame);
  }
  drain("frames at the Rice cap");

  rice_below_cap_ = rice_.coded[10] - start.coded[10];
  rice_at_cap_ = (rice_.coded[11] - start.coded[11]) - (rice_.capped - start.capped);
  rice_held_at_cap_ = rice_.capped - start.capped;
  if (rice_below_cap_ < 16 || rice_at_cap_ < 16 || rice_held_at_cap_ < 16)
    error("too few Rice codes near the cap: " + std::to_string(rice_below_cap_) + " with k = 10, " +
          std::to_string(rice_at_cap_) + " with k = 11, " + std::to_string(rice_held_at_cap_) +
          " held at the cap");

  config_ = drawn;
  write_registers();
  wait_for_writes("configuration after the Rice cap");
}

// Frames with the frame number word enabled until every lane's number has
// wrapped past 255, then the drawn enable again. Each batch drains before
// the next, so no reset can drop a number counted past the wrap.
void Bench::wrap_frame_numbers() {
  uint32_t drawn = config_.frame_number;
  config_.frame_number = 1;
  write(0x801, config_.frame_number);
  wait_for_writes("frame number enable");
  while (stream_.frames[size_.lane_of_pipe(size_.pipes - 1)] < 256 + 8) {
    send_frames(32);
    drain("frames up to the frame number wrap");
  }

  config_.frame_number = drawn;
  write(0x801, config_.frame_number);
  wait_for_writes("frame number enable");
}

bool Bench::drained() const {
  for (const auto &queue : pixels_)
    if (!queue.empty())
      return false;
  for (const auto &queue : expected_)
    if (!queue.empty())
      return false;
  return writes_.empty() && write_state_ == 0;
}

void Bench::drain(const char *what) {
  wait_for([this] { return drained(); }, kTimeout, what);
  for (int n = 0; n < 200; n++)
    tick();
  check_credits_idle(what);
}

// With the stream idle every pipeline must hold its full credit count and
// the merge must owe none
void Bench::check_credits_idle(const char *what) {
  for (int k = 0; k < size_.pipes; k++) {
    int credits = int((top_->pipe_credits >> (8 * k)) & 0xff);
    if (credits != size_.credits())
      error(std::string(what) + ": pipeline " + std::to_string(k) + " holds " +
            std::to_string(credits) + " credits, expected " + std::to_string(size_.credits()));
  }
  for (int lane = 0; lane < 8; lane++) {
    int owed = int((top_->merge_owed >> (7 * lane)) & 0x7f);
    if (owed != 0)
      error(std::string(what) + ": merge owes lane " + std::to_string(lane) + " " +
            std::to_string(owed) + " credits");
  }
}

// Every coder input that a pipeline feeds must have carried words, and must
// have had symbols in flight at a reset of each domain
void Bench::check_coder_inputs() {
  for (int k = 0; k < size_.pipes; k++) {
    int lane = size_.lane_of_pipe(k);
    int core = lane_resets_in_flight_[0][lane];
    int coder = lane_resets_in_flight_[1][lane];
    std::printf("coder %d input %d (pipeline %d, lane %d): %" PRIu64 " words checked, in flight at %d"
                " core-domain and %d coder-domain resets\n",
                k % size_.coders, k / size_.coders, k, lane, lane_words_[lane], core, coder);
    if (lane_words_[lane] == 0 || core == 0 || coder == 0)
      error("input " + std::to_string(k / size_.coders) + " of coder " +
            std::to_string(k % size_.coders) + " missed words or a reset in flight");
  }
}

// Reset one clock domain in mid-traffic. Words that came out before the reset
// took effect were checked against the expected prefix; the rest is lost, and
// the sources start new frames.
// The model drops what the stream path held, and the sources start their
// frames again
void Bench::stream_reset() {
  words_dropped_ += model_stream_reset(expected_, stream_);
  for (int k = 0; k < size_.pipes; k++) {
    pixels_[k].clear();
    holding_[k] = false;
  }
}

void Bench::reset_alone(bool core, int settle) {
  send_frames(2);
  uint64_t target = words_checked_ + uint64_t(random(1, 12));
  wait_for([&] { return words_checked_ >= target; }, kTimeout, "traffic before a reset");
  for (int n = random(0, settle); n > 0; n--)
    tick();
  if (idle_resets_)
    drain("the stream before an idle reset");

  int in_flight = 0;
  for (int k = 0; k < size_.pipes; k++) {
    int held = size_.credits() - int((top_->pipe_credits >> (8 * k)) & 0xff);
    in_flight += held;
    if (held > 0)
      lane_resets_in_flight_[core ? 0 : 1][size_.lane_of_pipe(k)]++;
  }
  most_in_flight_ = std::max(most_in_flight_, in_flight);
  if (!core && in_flight > 0)
    coder_resets_in_flight_++;

  if (core)
    top_->core_rst_n = 0;
  else
    top_->coder_rst_n = 0;
  int length = random(2, 10);
  for (int n = 0; n < length; n++)
    tick();
  if (core) {
    top_->core_rst_n = 1;
  } else {
    top_->coder_rst_n = 1;
    config_.coder_mode[0] = 0;
    config_.coder_mode[1] = 0;
  }

  stream_reset();

  // First access right after the reset: a configuration write after a core
  // reset (the pipelines' registers were cleared), pixels after a coder reset
  if (core) {
    configure_registers();
    pixels_enabled_ = false;
  }
  send_frames(1);
  if (!core) {
    for (int k = 0; k < size_.pipes; k++) {
      holding_[k] = true;
      set_word(top_->pix_data, k, pixels_[k].front());
    }
    top_->pix_valid = uint32_t((1u << size_.pipes) - 1);
  } else {
    top_->cfg_addr = writes_.front().first;
    top_->cfg_data = writes_.front().second;
    top_->cfg_valid = 1;
    write_state_ = 1;
  }
  top_->eval();
  first_cycle_accesses_++;

  if (core) {
    wait_for_writes("configuration after a core reset");
    pixels_enabled_ = true;
  }
  drain(core ? "after a core-domain reset" : "after a coder-domain reset");
}

// A reset asserted in the first half of a cycle with cfg_ack, pix_ready and
// out_valid high must lower all three before the next edge. The host then
// holds the write it never saw acknowledged, and the chip takes it after the
// release.
void Bench::reset_in_acknowledge(const ResetPorts &reset) {
  std::string where = std::string(reset.name) + (test_mode_ ? " (test mode)" : "");

  // 32 results per pipeline, as many as the full pipeline has credits
  std::fill(std::begin(config_.coef), std::end(config_.coef), 0u);
  config_.coef[12] = 2;
  config_.shift = 0;
  config_.gain = 64;
  config_.offset = 0;
  config_.last_word = 1;
  config_.last_row = 7;
  config_.coder_mode[0] = size_.reduced ? 0 : 1;
  write_registers();
  wait_for_writes("configuration before a reset in an acknowledge cycle");

  // A coder-domain reset keeps the pipelines' coefficients, so there the held
  // write goes to the lane 0 mode, which the reduced coder does not have
  bool mode = reset.coder && !reset.core && !size_.reduced;
  uint16_t address = mode ? 0x600 : 0x00c;
  uint32_t value = mode ? config_.coder_mode[0] : config_.coef[12];

  // Stall the sink until every pipeline has spent its credits. The full merge
  // then holds the whole frame and the coders are idle, so a mode write is
  // legal. The next frame is held back, so every pipeline has room for it.
  ready_rate_ = 0;
  send_frames(1);
  wait_for(
      [this] {
        for (int k = 0; k < size_.pipes; k++)
          if ((top_->pipe_credits >> (8 * k)) & 0xff)
            return false;
        return size_.reduced || top_->coder_in_frame == 0;
      },
      kTimeout, "a frame held in the merge");
  pixels_enabled_ = false;
  send_frames(1);
  ready_rate_ = 1;

  // Repeat the write until its acknowledge rises while the merge sends. Each
  // repeat writes the value the register already holds. The reduced
  // pipelines hold one credit each, so there the frame is still in flight and
  // a word leaves only every few cycles.
  bool found = false;
  for (int attempt = 0; attempt < 64 && !found; attempt++) {
    write(address, value);
    wait_for([this] { return write_state_ == 1 && top_->cfg_ack; }, kTimeout, "cfg_ack");
    found = top_->out_valid && top_->out_ready && top_->pix_ready;
    if (!found)
      wait_for_writes("a write outside the acknowledge cycle");
  }
  if (!found) {
    error("no cycle with cfg_ack, pix_ready and out_valid high for the " + where + " reset");
    wait_for_writes("the write after a missed acknowledge cycle");
    pixels_enabled_ = true;
    ready_rate_ = 0.75;
    drain("frames after a missed acknowledge cycle");
    return;
  }

  // Offer a word to every pipeline that is ready for one
  uint32_t offered = top_->pix_ready;
  for (int k = 0; k < size_.pipes; k++)
    if ((offered >> k) & 1) {
      holding_[k] = true;
      set_word(top_->pix_data, k, pixels_[k].front());
    }
  top_->pix_valid = offered;
  top_->eval();

  // Assert the reset a quarter period into the cycle
  uint64_t at = time_ + (test_mode_ ? kTestClkHalf : kClkHalf) / 2;
  while (std::min(next_clk_, next_test_clk_) < at)
    step();
  time_ = at;
  if (reset.core)
    top_->core_rst_n = 0;
  if (reset.coder)
    top_->coder_rst_n = 0;
  top_->eval();
  uint64_t asserted = cycle_;
  acknowledge_resets_++;

  int length = random(3, 8);
  for (int edge = 1; edge <= length; edge++) {
    std::string high;
    if (top_->cfg_ack)
      high += " cfg_ack";
    if (top_->pix_ready)
      high += " pix_ready";
    if (top_->out_valid)
      high += " out_valid";
    if (!high.empty())
      error(where + " asserted in cycle " + std::to_string(asserted) + ":" + high +
            " high at edge " + std::to_string(edge) + " after it");
    tick();
  }

  char text[160];
  std::snprintf(text, sizeof text,
                "the host saw cfg_ack for the write of 0x%03x and dropped it during the %s reset",
                unsigned(address), where.c_str());
  if (write_state_ != 1 || writes_.empty() || writes_.front().first != address)
    error(text);
  top_->core_rst_n = 1;
  top_->coder_rst_n = 1;

  // Own-domain registers return to their reset values, then the held write
  if (reset.core) {
    ChipConfig cleared;
    std::memcpy(cleared.table, config_.table, sizeof cleared.table);
    std::memcpy(cleared.coder_mode, config_.coder_mode, sizeof cleared.coder_mode);
    config_ = cleared;
  }
  if (reset.coder)
    std::fill(std::begin(config_.coder_mode), std::end(config_.coder_mode), 0u);
  (mode ? config_.coder_mode[0] : config_.coef[12]) = value;

  stream_reset();
  wait_for_writes("the held write after the reset");
  pixels_enabled_ = true;
  ready_rate_ = 0.75;
  send_frames(2);
  drain("frames after a reset in an acknowledge cycle");
}

int Bench::run() {
  // Power-up with both clocks running, then release both domains
  for (int n = 0; n < 20; n++)
    tick();
  armed_ = true;
  top_->core_rst_n = 1;
  top_->coder_rst_n = 1;
  for (int n = 0; n < 10; n++)
    tick();

  configure_tables();
  configure_registers();
  wait_for([this] { return writes_.empty() && write_state_ == 0; }, kTimeout * 4, "configuration");

  // Frames with gaps and back-pressure
  send_frames(3);
  if (mode_in_frame_) {
    // One mode write inside a frame, with the value the lane already has, so
    // the output stays right and only the frame check can catch it
    wait_for([this] { return top_->coder_in_frame & 1; }, kTimeout, "a frame at coder 0");
    write(0x600, config_.coder_mode[0]);
  }
  drain("first frames");

  // Heavier stalls, then a free-running stream
  pixel_rate_ = 0.3;
  ready_rate_ = 0.4;
  send_frames(2);
  drain("frames with heavy stalls");
  pixel_rate_ = 1.0;
  ready_rate_ = 1.0;
  send_frames(2);
  drain("frames without stalls");
  pixel_rate_ = 0.7;
  ready_rate_ = 0.75;

  // Modes and trailer of the full masters that random frames do not reach
  if (!size_.reduced) {
    rice_cap_frames();
    wrap_frame_numbers();
  }

  // Each domain reset alone, repeatedly, in mid-traffic
  for (int n = 0; n < 8; n++)
    reset_alone(n % 2 == 1, 40);

  // Both domains reset together
  top_->core_rst_n = 0;
  top_->coder_rst_n = 0;
  for (int n = 0; n < 5; n++)
    tick();
  top_->core_rst_n = 1;
  top_->coder_rst_n = 1;
  model_stream_reset(expected_, stream_);
  config_.coder_mode[0] = 0;
  config_.coder_mode[1] = 0;
  configure_registers();
  wait_for_writes("configuration");
  send_frames(2);
  drain("after both resets");

  // Each reset inside a cycle with cfg_ack, pix_ready and out_valid high
  for (const ResetPorts &reset : kAcknowledgeResets)
    reset_in_acknowledge(reset);

  // Test mode: test_clk drives everything and the divider is bypassed
  test_mode_ = true;
  top_->test_mode = 1;
  for (int n = 0; n < 20; n++)
    tick();
  send_frames(2);
  drain("frames in test mode");
  reset_alone(false, 20);
  for (const ResetPorts &reset : kAcknowledgeResets)
    reset_in_acknowledge(reset);
  test_mode_ = false;
  top_->test_mode = 0;
  for (int n = 0; n < 20; n++)
    tick();
  send_frames(1);
  drain("frames back in functional mode");

  check_coder_inputs();
  std::printf("imgchip NPIPE=%d NCODER=%d REDUCED=%d: %" PRIu64 " cycles, %" PRIu64
              " frames queued, %" PRIu64 " words checked, %" PRIu64
              " expected words dropped by resets, %" PRIu64 " checked code words with several codes,"
              " up to %d symbols in flight at a reset, %d coder-domain resets with symbols in"
              " flight, %" PRIu64 " first-cycle accesses, %d resets inside an acknowledge cycle,"
              " %" PRIu64 " frame numbers past the wrap, Rice codes with k = 10, 11 and held at the"
              " cap %" PRIu64 " / %" PRIu64 " / %" PRIu64 ", %d errors\n",
              size_.pipes, size_.coders, int(size_.reduced), cycle_, frames_sent_, words_checked_,
              words_dropped_, packed_words_, most_in_flight_, coder_resets_in_flight_,
              first_cycle_accesses_, acknowledge_resets_, wrapped_numbers_, rice_below_cap_,
              rice_at_cap_, rice_held_at_cap_, errors_);
  if (coder_resets_in_flight_ == 0)
    error("no coder-domain reset hit symbols in flight");
  if (!size_.reduced && wrapped_numbers_ == 0)
    error("no frame number past the wrap was checked");
  if (plant_ && !planted_)
    error("no reference value was planted");
  return errors_ == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::randReset(2);
  uint32_t seed = 1;
  bool plant = false;
  bool mode_in_frame = false;
  bool idle_resets = false;
  for (int n = 1; n < argc; n++) {
    std::string arg = argv[n];
    if (arg.rfind("+seed=", 0) == 0)
      seed = uint32_t(std::strtoul(arg.c_str() + 6, nullptr, 0));
    if (arg == "+plant")
      plant = true;
    if (arg == "+mode_in_frame")
      mode_in_frame = true;
    if (arg == "+idle_resets")
      idle_resets = true;
  }
  bool verbose = false;
  for (int n = 1; n < argc; n++)
    if (std::string(argv[n]) == "+verbose")
      verbose = true;
  Verilated::randSeed(int(seed));
  Bench bench(seed, plant, mode_in_frame, idle_resets);
  if (verbose)
    bench.set_verbose();
  int result = bench.run();
  std::printf("%s\n", result == 0 ? "PASS" : "FAIL");
  return result;
}
