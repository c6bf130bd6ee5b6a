// ============================================================================
// power.cpp: bench driver recording one scope's activity in a window
// ============================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vhmb_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  return match.empty() ? "" : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  // The model sets the context's time precision, so it comes first
  auto model = std::make_unique<Vhmb_tb>(context.get());

  // Without +dump_file the bench only runs, to find its window
  const std::string file = plusarg(context.get(), "dump_file");
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  uint64_t from = 0;
  uint64_t to = 0;
  if (!file.empty()) {
    from = std::llround(std::atof(plusarg(context.get(), "dump_from_ns").c_str()) * ticks_per_ns);
    to = std::llround(std::atof(plusarg(context.get(), "dump_to_ns").c_str()) * ticks_per_ns);
    if (to <= from) {
      std::fprintf(stderr, "POWER ERROR: empty window, give +dump_from_ns and +dump_to_ns\n");
      return 2;
    }
  }

  // Scope of the netlist under measurement
  std::string scope = plusarg(context.get(), "dump_scope");
  if (scope.empty())
    scope = "hmb_tb.dut";
  auto saif = std::make_unique<VerilatedSaifC>();
  model->trace(saif.get(), 99);
  saif->dumpvars(0, scope);

  // The record opens and closes exactly on the window's edges, which fall
  // between events, so that the SAIF duration is the window's length.
  bool opened = file.empty();
  bool closed = file.empty();
  while (!context->gotFinish()) {
    model->eval();
    if (opened && !closed)
      saif->dump(context->time());
    if (!model->eventsPending())
      break;
    const uint64_t next = model->nextTimeSlot();
    if (!opened && next >= from) {
      context->time(from);
      saif->open(file.c_str());
      saif->dump(from);
      opened = true;
    }
    if (opened && !closed && next >= to) {
      context->time(to);
      saif->dump(to);
      saif->close();
      closed = true;
    }
    context->time(next);
  }
  model->final();

  if (!closed) {
    std::fprintf(stderr, "POWER ERROR: the run ended before the window closed\n");
    return 3;
  }
  if (!file.empty())
    std::printf("POWER window %.3f to %.3f ns of %s in %s\n", from / ticks_per_ns, to / ticks_per_ns, scope.c_str(),
                file.c_str());
  return 0;
}
