// Testbench driver with an activity window

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vcdpd_tb.h"
#include "verilated.h"
#if VM_TRACE_SAIF
#include "verilated_saif_c.h"
#endif

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vcdpd_tb>(context.get(), "TOP");

#if VM_TRACE_SAIF
    // Read the window in ns and convert it to simulation time units
    const std::string head_file = plusarg(context.get(), "saif_head=");
    const std::string window_file = plusarg(context.get(), "saif_window=");
    const std::string from_text = plusarg(context.get(), "window_from_ns=");
    const std::string to_text = plusarg(context.get(), "window_to_ns=");
    if (head_file.empty() || window_file.empty() || from_text.empty() || to_text.empty()) {
        std::fprintf(stderr, "power_window: +saif_head= +saif_window= +window_from_ns= +window_to_ns= are needed\n");
        return 2;
    }
    const double units_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(std::atof(from_text.c_str()) * units_per_ns + 0.5);
    const uint64_t to = static_cast<uint64_t>(std::atof(to_text.c_str()) * units_per_ns + 0.5);
    if (!(from > 0 && to > from)) {
        std::fprintf(stderr, "power_window: bad window %s to %s ns\n", from_text.c_str(), to_text.c_str());
        return 2;
    }

    context->traceEverOn(true);
    std::unique_ptr<VerilatedSaifC> head;
    std::unique_ptr<VerilatedSaifC> window;
    int phase = 0;
#endif

    while (!context->gotFinish()) {
#if VM_TRACE_SAIF
        const uint64_t now = context->time();

        // Close the head and open the window at its start
        if (phase == 0 && now >= from) {
            head->dump(from);
            head->close();
            window = std::make_unique<VerilatedSaifC>();
            top->trace(window.get(), 99);
            window->open(window_file.c_str());
            window->dump(from);
            phase = 1;
        }

        // Close the window at its end
        if (phase == 1 && now >= to) {
            window->dump(to);
            window->close();
            std::printf("power_window: activity window %s to %s ns written\n", from_text.c_str(), to_text.c_str());
            phase = 2;
        }
#endif

        top->eval();

#if VM_TRACE_SAIF
        // Trace from time 0 up to the window's start, so that the value of every bit there is
        // known: a SAIF trace counts a first value of 1 as a toggle, and the head's toggle count
        // gives that value. The trace opens after the first evaluation, because hierarchical
        // blocks join a trace by their instance names, which are set only then.
        if (!head) {
            head = std::make_unique<VerilatedSaifC>();
            top->trace(head.get(), 99);
            head->open(head_file.c_str());
        }
        if (phase == 0 && now < from) head->dump(now);
        if (phase == 1 && now > from) window->dump(now);
#endif

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

#if VM_TRACE_SAIF
    // Remove a window that the run did not reach to its end
    if (phase != 2) {
        if (phase == 0) head->close();
        if (phase == 1) window->close();
        std::remove(window_file.c_str());
        std::printf("power_window: the run ended before the end of the activity window\n");
        return 3;
    }
#endif
    return 0;
}
