// Verilator harness of kt_seeder for model/seeder_search.py

#include <cstdio>
#include <cstdint>
#include <cstring>
#include <memory>

#include "Vkt_seeder.h"
#include "verilated.h"

namespace {

const int LOAD_WORDS = 9;
const int LIMIT = 1000;

void step(Vkt_seeder *seeder) {
  seeder->clk = 1;
  seeder->eval();
  seeder->clk = 0;
  seeder->eval();
}

// load_data from 68 hex digits, most significant first
bool parse(const char *text, uint32_t *words) {
  if (std::strlen(text) < 68)
    return false;
  std::memset(words, 0, sizeof(uint32_t) * LOAD_WORDS);
  for (int digit = 0; digit < 68; digit++) {
    char c = text[67 - digit];
    uint32_t value;
    if (c >= '0' && c <= '9')
      value = c - '0';
    else if (c >= 'a' && c <= 'f')
      value = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F')
      value = c - 'A' + 10;
    else
      return false;
    words[digit / 8] |= value << (4 * (digit % 8));
  }
  return true;
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto seeder = std::make_unique<Vkt_seeder>(context.get());
  seeder->clk = 0;
  seeder->load = 0;
  seeder->start = 0;
  seeder->eval();

  char line[256];
  uint32_t words[LOAD_WORDS];
  while (std::fgets(line, sizeof line, stdin)) {
    if (!parse(line, words)) {
      std::printf("error unreadable line\n");
      std::fflush(stdout);
      continue;
    }

    // Each vector starts from reset, so that its time depends on its own data alone.
    seeder->rst = 1;
    seeder->load = 0;
    seeder->start = 0;
    step(seeder.get());
    step(seeder.get());
    seeder->rst = 0;
    step(seeder.get());

    // Cycle 1 is the one in which the loads and start are applied, and the count ends with the cycle in which
    // done is seen high.
    seeder->load = 0xff;
    for (int k = 0; k < LOAD_WORDS; k++)
      seeder->load_data[k] = words[k];
    seeder->start = 1;
    seeder->eval();
    int cycles = 1;
    bool finished = seeder->done;
    while (!finished && cycles < LIMIT) {
      step(seeder.get());
      seeder->load = 0;
      seeder->start = 0;
      seeder->eval();
      cycles++;
      finished = seeder->done;
    }
    if (!finished) {
      std::printf("error no done after %d cycles\n", LIMIT);
      std::fflush(stdout);
      continue;
    }

    std::printf("%d ", cycles);
    for (int k = 3; k >= 0; k--)
      std::printf(k == 3 ? "%06x" : "%08x", seeder->axes[k]);
    std::printf("\n");
    std::fflush(stdout);
  }

  seeder->final();
  return 0;
}
