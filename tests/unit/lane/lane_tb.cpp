// Drives one vector per cycle into helike_lane and checks the outputs six cycles later.
#include <cstdint>
#include <cstdio>
#include <deque>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "Vhelike_lane.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 6;
constexpr int kShownFailures = 20;

struct Vector {
  uint32_t bank[4];
  uint32_t field[22];
  uint32_t result;
  uint32_t alpha_pass;
  uint32_t packed;
  long line;
};

bool parse(const std::string& text, long line, Vector& vector) {
  std::istringstream stream(text);
  stream >> std::hex;
  for (auto& word : vector.bank) stream >> word;
  for (auto& word : vector.field) stream >> word;
  stream >> vector.result >> vector.alpha_pass >> vector.packed;
  vector.line = line;
  std::string rest;
  return !stream.fail() && !(stream >> rest);
}

void apply(Vhelike_lane& lane, const Vector& vector) {
  for (int i = 0; i < 4; i++) lane.bank_data[i] = vector.bank[i];
  const uint32_t* f = vector.field;
  lane.ib_data = f[0];
  lane.const_data = f[1];
  lane.a_kind = f[2];
  lane.b_kind = f[3];
  lane.c_kind = f[4];
  lane.a_bank = f[5];
  lane.b_bank = f[6];
  lane.c_bank = f[7];
  lane.a_macro = f[8];
  lane.b_macro = f[9];
  lane.c_macro = f[10];
  lane.a_neg = f[11];
  lane.b_neg = f[12];
  lane.c_neg = f[13];
  lane.a_shared = f[14];
  lane.b_shared = f[15];
  lane.c_shared = f[16];
  lane.saturate = f[17];
  lane.alpha_func = f[18];
  lane.alpha_ref = f[19];
  lane.out_format = f[20];
  lane.out_comp = f[21];
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
    return 2;
  }
  std::ifstream input(argv[1]);
  long declared = -1;
  if (!input || !(input >> declared) || declared <= 0) {
    std::fprintf(stderr, "FAIL: no vectors in %s\n", argv[1]);
    return 2;
  }
  std::string text;
  std::getline(input, text);
  std::vector<Vector> vectors;
  long line = 1;
  while (std::getline(input, text)) {
    line++;
    Vector vector{};
    if (!parse(text, line, vector)) {
      std::fprintf(stderr, "FAIL: cannot parse line %ld of %s\n", line, argv[1]);
      return 2;
    }
    vectors.push_back(vector);
  }
  if (static_cast<long>(vectors.size()) != declared) {
    std::fprintf(stderr, "FAIL: %s declares %ld vectors and holds %zu\n", argv[1], declared,
                 vectors.size());
    return 2;
  }

  Verilated::commandArgs(argc, argv);
  Vhelike_lane lane;
  std::deque<const Vector*> in_flight;
  long passed = 0;
  long failed = 0;
  size_t next = 0;

  lane.clk = 0;
  lane.export_clk = 0;
  lane.alpha_clk = 0;
  lane.eval();
  long checked = 0;
  while (checked < static_cast<long>(vectors.size())) {
    if (next < vectors.size()) {
      apply(lane, vectors[next]);
      in_flight.push_back(&vectors[next]);
      next++;
    } else {
      in_flight.push_back(nullptr);
    }
    // Every vector is checked as an alpha-tested export, so the kind clocks follow clk.
    lane.clk = 1;
    lane.export_clk = 0x3f;
    lane.alpha_clk = 0x1f;
    lane.eval();
    lane.clk = 0;
    lane.export_clk = 0;
    lane.alpha_clk = 0;
    lane.eval();

    if (in_flight.size() < kLatency) continue;
    const Vector* expected = in_flight.front();
    in_flight.pop_front();
    if (expected == nullptr) continue;
    checked++;

    bool match = lane.result == expected->result && lane.alpha_pass == expected->alpha_pass &&
                 lane.packed_value == expected->packed;
    if (match) {
      passed++;
      continue;
    }
    failed++;
    if (failed <= kShownFailures) {
      std::printf(
          "MISMATCH line %ld: result %08x expected %08x, alpha_pass %u expected %u, packed %04x "
          "expected %04x\n",
          expected->line, lane.result, expected->result, lane.alpha_pass, expected->alpha_pass,
          lane.packed_value, expected->packed);
    }
  }

  lane.final();
  std::printf("%ld passed, %ld failed\n", passed, failed);
  return (failed == 0 && passed == declared) ? 0 : 1;
}
