// Runs the top-level testbench and records switching activity in time windows

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vkhojak_pcg_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

// The SAIF writer counts one toggle for every bit that is 1 when a file opens, and
// charges the time before the opening as low time. A second file, opened at the same
// step and closed at once, records exactly that offset, which the window script takes off.
struct Window {
    std::string name;
    uint64_t start = 0;
    uint64_t end = 0;
    std::unique_ptr<VerilatedSaifC> activity;
    std::unique_ptr<VerilatedSaifC> offset;
    enum { waiting, open, closed } state = waiting;
};

bool parse_window(const std::string& text, double ticks_per_ns, Window& window) {
    const size_t first = text.find(':');
    const size_t second = text.find(':', first + 1);
    if (first == std::string::npos || second == std::string::npos || first == 0) return false;
    char* rest = nullptr;
    const double start = std::strtod(text.c_str() + first + 1, &rest);
    if (*rest != ':') return false;
    const double end = std::strtod(text.c_str() + second + 1, &rest);
    if (*rest != '\0' || !(start >= 0) || !(end > start)) return false;
    window.name = text.substr(0, first);
    window.start = static_cast<uint64_t>(std::llround(start * ticks_per_ns));
    window.end = static_cast<uint64_t>(std::llround(end * ticks_per_ns));
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vkhojak_pcg_tb> bench{new Vkhojak_pcg_tb{context.get()}};
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());

    // +window=NAME:START_NS:END_NS writes NAME.saif, from after the edge at START up to
    // the one at END, and NAME.start.saif, the state at START
    std::string folder = ".";
    std::vector<Window> windows;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if (argument.rfind("+saif_dir=", 0) == 0) {
            folder = argument.substr(10);
        } else if (argument.rfind("+window=", 0) == 0) {
            windows.emplace_back();
            if (!parse_window(argument.substr(8), ticks_per_ns, windows.back())) {
                std::fprintf(stderr, "POWER bad window %s\n", argument.c_str());
                return 2;
            }
        }
    }

    // Every open file sees the same change flags, so windows must not overlap
    for (size_t index = 1; index < windows.size(); ++index) {
        if (windows[index].start < windows[index - 1].end) {
            std::fprintf(stderr, "POWER windows %s and %s overlap or are out of order\n",
                         windows[index - 1].name.c_str(), windows[index].name.c_str());
            return 2;
        }
    }

    // Every file joins the model before the first evaluation
    for (Window& window : windows) {
        window.activity.reset(new VerilatedSaifC);
        window.offset.reset(new VerilatedSaifC);
        bench->trace(window.activity.get(), 99);
        bench->trace(window.offset.get(), 99);
    }

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();

        // Running windows first: a new file's full dump would clear the change flags
        for (Window& window : windows) {
            if (window.state == Window::open) {
                window.activity->dump(now);
                if (now >= window.end) {
                    window.activity->close();
                    window.state = Window::closed;
                    std::printf("POWER window %s closed at %llu\n", window.name.c_str(),
                                static_cast<unsigned long long>(now));
                }
            }
        }
        for (Window& window : windows) {
            if (window.state == Window::waiting && now >= window.start) {
                window.activity->open((folder + "/" + window.name + ".saif").c_str());
                window.offset->open((folder + "/" + window.name + ".start.saif").c_str());
                window.activity->dump(now);
                window.offset->dump(now);
                window.offset->close();
                window.state = Window::open;
                std::printf("POWER window %s opened at %llu\n", window.name.c_str(),
                            static_cast<unsigned long long>(now));
            }
        }

        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    int missed = 0;
    for (Window& window : windows) {
        if (window.state != Window::closed) {
            std::fprintf(stderr, "POWER window %s never closed\n", window.name.c_str());
            ++missed;
        }
    }
    return missed ? 1 : 0;
}
