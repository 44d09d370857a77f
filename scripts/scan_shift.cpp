// Scan shift of every chain in a netlist, checked at scan_out after the chain's traced length
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <string>
#include <vector>

#include "Vscan.h"
#include "verilated.h"

struct Chain {
  unsigned input_bit;
  unsigned output_bit;
  unsigned length;
  unsigned inverted;
  std::string clock;
  std::vector<int> pattern;
  unsigned compared = 0;
  unsigned mismatches = 0;
  int first_mismatch = -1;
};

static const unsigned extra_bits = 256;

static void set_clock(Vscan* top, const std::string& clock, int value) {
  if (clock == "clk") {
    top->clk = value;
#ifdef RING_CLOCK
  } else if (clock == "ring_clk") {
    top->ring_clk = value;
#endif
  } else {
    std::printf("FAIL scan_shift: no clock port %s\n", clock.c_str());
    std::exit(1);
  }
  top->eval();
}

int main(int argc, char** argv) {
  if (argc != 2) {
    std::printf("FAIL scan_shift: usage: Vscan CHAINS\n");
    return 1;
  }
  std::ifstream file(argv[1]);
  std::vector<Chain> chains;
  Chain chain;
  while (file >> chain.input_bit >> chain.output_bit >> chain.length >> chain.inverted >> chain.clock) {
    chains.push_back(chain);
  }
  if (chains.empty()) {
    std::printf("FAIL scan_shift: no chains in %s\n", argv[1]);
    return 1;
  }

  VerilatedContext context;
  Vscan* top = new Vscan{&context};

  // Shift mode with both resets released
  top->scan_en = 1;
  top->scan_mode = 1;
  top->rst_n = 1;
#ifdef RING_CLOCK
  top->ring_rst_n = 1;
#endif
  top->eval();

  std::mt19937 random(1);
  for (const char* clock : {"clk", "ring_clk"}) {
    unsigned cycles = 0;
    for (Chain& each : chains) {
      if (each.clock == clock && each.length + extra_bits > cycles) {
        cycles = each.length + extra_bits;
      }
    }
    for (Chain& each : chains) {
      if (each.clock == clock) {
        each.pattern.resize(cycles);
        for (int& bit : each.pattern) {
          bit = random() & 1;
        }
      }
    }

    // Bit t enters at edge t + 1 and reaches scan_out after edge t + length.
    for (unsigned cycle = 0; cycle < cycles; ++cycle) {
      for (Chain& each : chains) {
        if (each.clock == clock) {
          top->scan_in = (top->scan_in & ~(1u << each.input_bit)) | (each.pattern[cycle] << each.input_bit);
        }
      }
      set_clock(top, clock, 0);
      set_clock(top, clock, 1);
      for (Chain& each : chains) {
        if (each.clock != clock || cycle + 1 < each.length) {
          continue;
        }
        int expected = each.pattern[cycle + 1 - each.length] ^ each.inverted;
        int seen = (top->scan_out >> each.output_bit) & 1;
        ++each.compared;
        if (seen != expected) {
          if (each.first_mismatch < 0) {
            each.first_mismatch = cycle + 1;
          }
          ++each.mismatches;
        }
      }
    }
    if (cycles) {
      set_clock(top, clock, 0);
    }
  }

  unsigned failed = 0;
  unsigned flops = 0;
  for (const Chain& each : chains) {
    flops += each.length;
    std::printf("  scan_in[%u] to scan_out[%u] on %s: %u flops, %u bits compared, %u wrong",
                each.input_bit, each.output_bit, each.clock.c_str(), each.length, each.compared, each.mismatches);
    if (each.first_mismatch >= 0) {
      std::printf(", first after edge %d", each.first_mismatch);
    }
    std::printf("\n");
    if (each.mismatches || each.compared < extra_bits) {
      ++failed;
    }
  }
  delete top;
  if (failed) {
    std::printf("FAIL scan_shift: %u of %zu chains lost or changed bits\n", failed, chains.size());
    return 1;
  }
  std::printf("PASS scan_shift: %zu chains, %u flops, every pattern arrived intact\n", chains.size(), flops);
  return 0;
}
