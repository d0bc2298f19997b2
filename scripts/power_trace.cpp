#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpie_top_tb.h"

static uint64_t plusarg_number(VerilatedContext* context, const char* name) {
    std::string match = context->commandArgsPlusMatch(name);
    if (match.empty())
        return 0;
    return std::strtoull(match.substr(match.find('=') + 1).c_str(), nullptr, 10);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpie_top_tb> top{new Vpie_top_tb{context.get()}};

    std::string file = context->commandArgsPlusMatch("saif_file");
    if (!file.empty())
        file = file.substr(file.find('=') + 1);
    const uint64_t begin = plusarg_number(context.get(), "saif_begin_ps");
    const uint64_t end = plusarg_number(context.get(), "saif_end_ps");
    if (!file.empty() && end <= begin) {
        std::fprintf(stderr, "power_trace: the window %llu to %llu ps is empty\n",
                     static_cast<unsigned long long>(begin), static_cast<unsigned long long>(end));
        return 2;
    }

    std::unique_ptr<VerilatedSaifC> trace;
    if (!file.empty()) {
        trace.reset(new VerilatedSaifC);
        top->trace(trace.get(), 99);
    }

    bool recording = false;
    bool recorded = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (trace && !recording && !recorded && now >= begin) {
            trace->open(file.c_str());
            recording = true;
        }
        if (recording) {
            trace->dump(now > end ? end : now);
            if (now >= end) {
                trace->close();
                recording = false;
                recorded = true;
            }
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (recording)
        trace->close();
    if (trace && !recorded) {
        std::fprintf(stderr, "power_trace: the run ended before the window %llu to %llu ps closed\n",
                     static_cast<unsigned long long>(begin), static_cast<unsigned long long>(end));
        return 2;
    }
    return 0;
}
