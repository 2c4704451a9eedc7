// Runs the compiled testbench and dumps the nets of one scope inside the given windows only.

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {

std::string plusarg(VerilatedContext& context, const char* name) {
  const std::string head = std::string(name) + "=";
  const char* match = context.commandArgsPlusMatch(head.c_str());
  if (!match || !*match)
    return "";
  return std::string(match).substr(head.size() + 1);
}

// "+dump_windows_ns=FROM:TO,FROM:TO" in ns of simulation time
std::vector<std::pair<double, double>> parse_windows(const std::string& text) {
  std::vector<std::pair<double, double>> windows;
  size_t start = 0;
  while (start < text.size()) {
    size_t comma = text.find(',', start);
    std::string item = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    double from_ns = 0.0;
    double to_ns = 0.0;
    char tail = 0;
    if (std::sscanf(item.c_str(), "%lf:%lf%c", &from_ns, &to_ns, &tail) != 2 || to_ns <= from_ns) {
      std::fprintf(stderr, "activity_dump: window '%s' is not FROM:TO in ns with FROM below TO\n", item.c_str());
      std::exit(2);
    }
    windows.emplace_back(from_ns, to_ns);
    if (comma == std::string::npos)
      break;
    start = comma + 1;
  }
  return windows;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  const std::string file_name = plusarg(*context, "dump_file");
  const std::string scope = plusarg(*context, "dump_scope");
  const auto windows = parse_windows(plusarg(*context, "dump_windows_ns"));
  const bool dumping = !file_name.empty() && !windows.empty();
  if (dumping)
    context->traceEverOn(true);

  auto bench = std::make_unique<Vbench>(context.get(), "TOP");

  // WINDOWS IN TICKS
  // Simulation time counts in units of the time precision, 1 ps for the testbench.
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::vector<std::pair<uint64_t, uint64_t>> spans;
  for (const auto& window : windows)
    spans.emplace_back(static_cast<uint64_t>(std::llround(window.first * ticks_per_ns)),
                       static_cast<uint64_t>(std::llround(window.second * ticks_per_ns)));

  VerilatedVcdC dump;
  if (dumping) {
    // The model's own scope (TOP) stands above the testbench's top in the dump. Levels are not limited, because
    // the simulator counts each dot of an escaped net name as a level, and the cloned clock gates' outputs
    // (u_icg_copy*_gclk) have dotted names. The cells' ports and inner nets come along, about five times the
    // changes of the design's own nets, and window_activity.py reads the design's scope alone.
    if (!scope.empty())
      dump.dumpvars(0, std::string(bench->hierName()) + "." + scope);
    bench->trace(&dump, 99);
  }

  // EVENT LOOP
  // Outside the windows nothing is dumped, so the first dump of a window also carries every change of the gap
  // before it, stamped with the window's opening time.
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (dumping) {
      for (const auto& span : spans) {
        if (now >= span.first && now <= span.second) {
          if (!dump.isOpen())
            dump.open(file_name.c_str());
          dump.dump(now);
          break;
        }
      }
    }
    if (!bench->eventsPending())
      break;
    context->time(bench->nextTimeSlot());
  }

  bench->final();
  if (dump.isOpen())
    dump.close();
  if (dumping && context->time() < spans.back().first) {
    std::fprintf(stderr, "activity_dump: the run ended at %.3f ns, before its last window\n",
                 context->time() / ticks_per_ns);
    return 1;
  }
  return context->gotError() ? 1 : 0;
}
