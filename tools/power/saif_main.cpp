#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vspittal_osc_tb.h"

// Value of +NAME=VALUE, or an empty string
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vspittal_osc_tb> top{new Vspittal_osc_tb{context.get(), ""}};

    // ACTIVITY WINDOW

    // Times are given in ns and kept in the simulator's precision. The trace
    // runs on a clock that starts at the window, so that the file's duration
    // and high times cover the window alone.
    const std::string saif_file = plusarg(context.get(), "saif_file");
    const double units_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const std::string from_text = plusarg(context.get(), "saif_from_ns");
    const std::string to_text = plusarg(context.get(), "saif_to_ns");
    const uint64_t from = from_text.empty() ? 0 : std::llround(std::stod(from_text) * units_per_ns);
    const uint64_t to = to_text.empty() ? UINT64_MAX : std::llround(std::stod(to_text) * units_per_ns);

    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t start = 0;
    bool open = false;
    bool done = saif_file.empty();
    if (!done) {
        saif.reset(new VerilatedSaifC);
        top->trace(saif.get(), 99);
    }

    // SIMULATION

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!done && !open && now >= from) {
            saif->open(saif_file.c_str());
            start = now;
            open = true;
            VL_PRINTF("SAIF open at %.3f ns\n", now / units_per_ns);
        }
        if (open) {
            saif->dump(now - start);
            if (now >= to) {
                saif->close();
                open = false;
                done = true;
                VL_PRINTF("SAIF closed at %.3f ns\n", now / units_per_ns);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    // A window that runs to the end of the simulation closes here
    if (open) {
        saif->close();
        done = true;
        VL_PRINTF("SAIF closed at %.3f ns\n", context->time() / units_per_ns);
    }
    if (!done) {
        VL_PRINTF("SAIF window never opened\n");
        return 1;
    }
    top->final();
    return 0;
}
