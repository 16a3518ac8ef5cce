// Shift driver for the Verilated scan harness
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vscan_harness.h"
#include "verilated.h"

static uint64_t next_random(uint64_t& state) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
}

int main(int argc, char** argv) {
    if (argc != 5) {
        std::fprintf(stderr, "usage: %s CYCLES PROBE_CYCLES PROBE_WORDS DUMP\n", argv[0]);
        return 2;
    }
    const long cycles = std::atol(argv[1]);
    const long probe_cycles = std::atol(argv[2]);
    const int probe_words = std::atoi(argv[3]);
    std::FILE* dump = std::fopen(argv[4], "w");
    if (!dump) {
        std::perror(argv[4]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    auto harness = std::make_unique<Vscan_harness>(context.get());
    uint64_t state = 0x9e3779b97f4a7c15ULL;

    // Bits are applied while the clock is low and sampled before the rising edge
    for (long cycle = 0; cycle < cycles; cycle++) {
        const uint64_t sent = next_random(state);
        harness->clk = 0;
        harness->scan_in = sent;
        harness->noise = next_random(state);
        harness->eval();
        std::fprintf(dump, "%016llx %016llx", static_cast<unsigned long long>(sent),
                     static_cast<unsigned long long>(harness->scan_out));
        if (cycle >= cycles - probe_cycles) {
            std::fputc(' ', dump);
            for (int word = probe_words - 1; word >= 0; word--) {
                std::fprintf(dump, "%08x", static_cast<unsigned>(harness->probe[word]));
            }
        }
        std::fputc('\n', dump);
        harness->clk = 1;
        harness->eval();
    }

    harness->final();
    std::fclose(dump);
    return 0;
}
