// Runs the testbench and writes one VCD of the traced partition per window
#include "Vbcc_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

struct Window {
  std::string name;
  uint64_t start;
  uint64_t end;
};

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbcc_tb>(context.get());

  // Windows in ns as +window=NAME:START:END, dumped into DIR/NAME.vcd
  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::string folder = ".";
  std::vector<Window> windows;
  for (int index = 1; index < argc; index++) {
    const char* argument = argv[index];
    if (std::strncmp(argument, "+vcd_dir=", 9) == 0) folder = argument + 9;
    if (std::strncmp(argument, "+window=", 8) != 0) continue;
    char name[64];
    double start_ns;
    double end_ns;
    if (std::sscanf(argument + 8, "%63[^:]:%lf:%lf", name, &start_ns, &end_ns) != 3 || end_ns <= start_ns) {
      std::fprintf(stderr, "bad window %s\n", argument);
      return 2;
    }
    windows.push_back({name, static_cast<uint64_t>(std::llround(start_ns * units_per_ns)),
                       static_cast<uint64_t>(std::llround(end_ns * units_per_ns))});
  }

  // Windows may not overlap, since one trace file is open at a time
  VerilatedVcdC trace;
  if (!windows.empty()) bench->trace(&trace, 99);
  int open = -1;
  std::vector<bool> done(windows.size(), false);
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (open >= 0 && now >= windows[open].end) {
      trace.dump(now);
      trace.close();
      std::printf("POWER window %s closed at %llu\n", windows[open].name.c_str(),
                  static_cast<unsigned long long>(now));
      done[open] = true;
      open = -1;
    }
    for (size_t index = 0; open < 0 && index < windows.size(); index++) {
      if (!done[index] && now >= windows[index].start && now < windows[index].end) {
        trace.open((folder + "/" + windows[index].name + ".vcd").c_str());
        std::printf("POWER window %s opened at %llu\n", windows[index].name.c_str(),
                    static_cast<unsigned long long>(now));
        open = static_cast<int>(index);
      }
    }
    if (open >= 0) trace.dump(now);
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  if (open >= 0) {
    trace.close();
    std::printf("POWER window %s cut short by the end of the run\n", windows[open].name.c_str());
  }
  bench->final();
  return 0;
}
