#include <cstdio>
#include <memory>
#include <string>

#include "Vlmap_tb.h"
#include "Vlmap_tb___024root.h"
#include "Vlmap_tb_lmap_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// The activity file covers only the bench's measurement window, while
// check_nco is high, with the lanes aligned and every channel running.
// Reset and the register set-up stay out of it.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vlmap_tb> bench{new Vlmap_tb{context.get(), "lmap_tb"}};

    std::string path = "activity.saif";
    const std::string argument = context->commandArgsPlusMatch("saif=");
    if (!argument.empty()) path = argument.substr(std::string("+saif=").size());

    VerilatedSaifC saif;
    bench->trace(&saif, 99);

    bool open = false;
    bool done = false;
    uint64_t start = 0;
    uint64_t stop = 0;
    long long first_cycle = 0;
    long long last_cycle = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const bool window = bench->rootp->lmap_tb->check_nco;
        if (window && !open && !done) {
            saif.open(path.c_str());
            open = true;
            start = context->time();
            first_cycle = bench->rootp->lmap_tb->cycle;
        }
        if (open) saif.dump(context->time());
        if (open && !window) {
            stop = context->time();
            last_cycle = bench->rootp->lmap_tb->cycle;
            saif.close();
            open = false;
            done = true;
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (open) {
        stop = context->time();
        last_cycle = bench->rootp->lmap_tb->cycle;
        saif.close();
        done = true;
    }
    bench->final();

    if (!done) {
        std::printf("WINDOW none\n");
        return 1;
    }
    // times in the simulation precision
    std::printf("WINDOW %llu %llu %s cycles %lld %lld\n", (unsigned long long)start, (unsigned long long)stop,
                context->timeprecisionString(), first_cycle, last_cycle);
    return 0;
}
