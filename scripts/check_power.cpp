// ----------------------------------------------------------------------------
// check_power.cpp : testbench main dumping activity in a window
// ----------------------------------------------------------------------------
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vbench.h"
#include "Vbench___024root.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
  const std::string prefix = std::string("+") + name + "=";
  const std::string match = context->commandArgsPlusMatch((std::string(name) + "=").c_str());
  return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : std::string();
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());

  // Window in ns, turned into the simulator's ticks
  const std::string file = plusarg(context.get(), "activity_file");
  const std::string from_text = plusarg(context.get(), "activity_from_ns");
  const std::string to_text = plusarg(context.get(), "activity_to_ns");
  // Without a window the run only prints its figures, which give the window
  const bool dumping = !file.empty() || !from_text.empty() || !to_text.empty();
  if (dumping && (file.empty() || from_text.empty() || to_text.empty())) {
    std::fprintf(stderr, "ACTIVITY ERROR needs +activity_file, +activity_from_ns and +activity_to_ns\n");
    return 2;
  }
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from = std::llround(std::atof(from_text.c_str()) * ticks_per_ns);
  const uint64_t to = std::llround(std::atof(to_text.c_str()) * ticks_per_ns);
  if (dumping && to <= from) {
    std::fprintf(stderr, "ACTIVITY ERROR empty window\n");
    return 2;
  }

  // The dump counts time from the window's start, so that its length is
  // the window's and not the time since zero.
  std::unique_ptr<VerilatedVcdC> trace;
  bool closed = false;
  while (!context->gotFinish()) {
    bench->eval();
    // Verilator 5.046 marks a signal that a forever loop writes as changed
    // only after the loop, so the testbench's clocks never reach the dump.
    // Every signal is therefore compared at each dump, which still writes
    // only the changes.
    if (trace) {
      bench->rootp->__Vm_traceActivity.fill(1);
      trace->dump(context->time() - from);
    }
    if (!bench->eventsPending()) break;
    const uint64_t next = bench->nextTimeSlot();
    if (dumping && !trace && !closed && next >= from) {
      trace = std::make_unique<VerilatedVcdC>();
      bench->trace(trace.get(), 99);
      trace->open(file.c_str());
    }
    if (trace && next >= to) {
      bench->rootp->__Vm_traceActivity.fill(1);
      trace->dump(to - from);
      trace->close();
      trace.reset();
      closed = true;
      std::printf("ACTIVITY %s from %.1f to %.1f ns\n", file.c_str(), from / ticks_per_ns, to / ticks_per_ns);
    }
    context->time(next);
  }
  bench->final();
  if (dumping && !closed) {
    std::fprintf(stderr, "ACTIVITY ERROR the run ended before the window closed\n");
    return 2;
  }
  return 0;
}
