// Runs the reference model on a hand-worked case from tests/cases/testchip

#include <cstdio>
#include <fstream>
#include <iomanip>
#include <sstream>
#include <string>
#include <vector>

#include "imgchip_model.h"

int main(int argc, char **argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: model_check CASE\n");
    return 2;
  }
  std::ifstream input(argv[1]);
  if (!input) {
    std::fprintf(stderr, "model_check: cannot read %s\n", argv[1]);
    return 2;
  }

  ChipSize size{1, 1, false};
  ChipConfig config;
  std::vector<int> fill;
  std::vector<std::vector<OutWord>> expected(8);
  std::string line;
  int number = 0;
  while (std::getline(input, line)) {
    number++;
    if (line.empty() || line[0] == '#')
      continue;
    std::istringstream fields(line);
    std::string key;
    fields >> key;
    unsigned long a = 0, b = 0, c = 0;
    bool ok = true;
    if (key == "size") {
      ok = bool(fields >> a >> b >> c);
      size = ChipSize{int(a), int(b), c != 0};
      fill.assign(a, 0);
    } else if (key == "coef") {
      ok = bool(fields >> a >> b) && a < 25;
      if (ok)
        config.coef[a] = uint32_t(b);
    } else if (key == "shift" || key == "last_word" || key == "last_row" || key == "seed") {
      ok = bool(fields >> std::setbase(0) >> a);
      uint32_t &target = key == "shift" ? config.shift
                       : key == "last_word" ? config.last_word
                       : key == "last_row" ? config.last_row : config.seed;
      target = uint32_t(a);
    } else if (key == "table") {
      ok = bool(fields >> a >> b >> std::setbase(0) >> c) && a < 2 && b < 256;
      if (ok)
        config.table[a][b] = uint32_t(c);
    } else if (key == "strip") {
      ok = bool(fields >> a >> b) && a < fill.size();
      if (ok)
        fill[a] = int(b);
    } else if (key == "expect") {
      ok = bool(fields >> a >> std::setbase(0) >> b >> c) && a < 8;
      if (ok)
        expected[a].push_back({uint32_t(b), c != 0});
    } else {
      ok = false;
    }
    if (!ok) {
      std::fprintf(stderr, "model_check: %s line %d not understood: %s\n", argv[1], number,
                   line.c_str());
      return 2;
    }
  }

  int rows = int(config.last_row) + 1;
  int width = 4 * (int(config.last_word) + 1);
  Frame frame;
  for (int k = 0; k < size.pipes; k++)
    frame.push_back(std::vector<std::vector<uint8_t>>(rows, std::vector<uint8_t>(width, uint8_t(fill[k]))));

  StreamState state;
  std::vector<std::vector<OutWord>> lanes = model_frame(size, config, frame, state);
  int errors = 0;
  for (int lane = 0; lane < 8; lane++) {
    if (lanes[lane].size() != expected[lane].size()) {
      std::printf("ERROR lane %d: %zu words, expected %zu\n", lane, lanes[lane].size(),
                  expected[lane].size());
      errors++;
      continue;
    }
    for (size_t n = 0; n < lanes[lane].size(); n++)
      if (lanes[lane][n].data != expected[lane][n].data || lanes[lane][n].last != expected[lane][n].last) {
        std::printf("ERROR lane %d word %zu: %08x last %d, expected %08x last %d\n", lane, n,
                    lanes[lane][n].data, int(lanes[lane][n].last), expected[lane][n].data,
                    int(expected[lane][n].last));
        errors++;
      }
  }
  std::printf("%s %s\n", argv[1], errors == 0 ? "PASS" : "FAIL");
  return errors == 0 ? 0 : 1;
}
