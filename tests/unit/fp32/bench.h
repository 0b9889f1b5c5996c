// Clocking, checking and the run for the fully pipelined units
#pragma once

#include <chrono>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>

#include "golden.h"
#include "stimulus.h"

typedef uint32_t (*GoldenFunction)(uint32_t, uint32_t);

struct Options {
    uint64_t count = 3000000;
    uint64_t seed = 1;
};

inline Options parse_options(int argc, char **argv)
{
    Options options;
    for (int index = 1; index < argc; ++index) {
        if (std::strncmp(argv[index], "--count=", 8) == 0) {
            options.count = std::strtoull(argv[index] + 8, nullptr, 0);
        } else if (std::strncmp(argv[index], "--seed=", 7) == 0) {
            options.seed = std::strtoull(argv[index] + 7, nullptr, 0);
        } else {
            std::fprintf(stderr, "unknown argument %s\n", argv[index]);
            std::exit(2);
        }
    }
    return options;
}

// Inputs change while the clock is high. The clock then falls, so the clock
// gate latches see the new enables, and rises.
template <class Model>
void tick(Model &model)
{
    model.clk = 0;
    model.eval();
    model.clk = 1;
    model.eval();
}

struct Operation {
    uint32_t a;
    uint32_t b;
    uint32_t expected;
    uint32_t tag;
    uint64_t due;
    const char *origin;
    bool directed;
};

class Checker {
public:
    explicit Checker(const char *unit) : unit_(unit) {}

    void fail(const char *format, ...) __attribute__((format(printf, 2, 3)))
    {
        ++failures_;
        if (failures_ <= 20) {
            va_list arguments;
            va_start(arguments, format);
            std::printf("%s: FAIL ", unit_);
            std::vprintf(format, arguments);
            std::printf("\n");
            va_end(arguments);
        }
    }

    void compare(const Operation &operation, uint32_t result, uint32_t tag, uint64_t cycle)
    {
        ++compared_;
        if (operation.directed)
            ++directed_compared_;
        if (result != operation.expected || tag != operation.tag) {
            fail("cycle %" PRIu64 " %s: a=%08x b=%08x result=%08x expected=%08x tag=%02x expected tag=%02x",
                 cycle, operation.origin, operation.a, operation.b, result, operation.expected, tag, operation.tag);
        }
    }

    uint64_t failures() const { return failures_; }
    uint64_t compared() const { return compared_; }
    uint64_t directed_compared() const { return directed_compared_; }

private:
    const char *unit_;
    uint64_t failures_ = 0;
    uint64_t compared_ = 0;
    uint64_t directed_compared_ = 0;
};

// The directed table checks the golden model before the unit is run.
inline void check_golden(Checker &checker, GoldenFunction golden, const DirectedCase *cases, size_t count)
{
    if (!golden_environment_ok())
        checker.fail("floating-point environment is not round to nearest with SSE arithmetic");

    for (size_t index = 0; index < count; ++index) {
        uint32_t value = golden(cases[index].a, cases[index].b);
        if (value != cases[index].expected) {
            checker.fail("golden model disagrees with the directed table on %s: %08x, table %08x",
                         cases[index].name, value, cases[index].expected);
        }
    }
}

// Gaps between operations: back to back, sparse, or in long pauses
class GapPattern {
public:
    explicit GapPattern(Stimulus &stimulus) : stimulus_(stimulus) {}

    bool idle()
    {
        if (remaining_ == 0) {
            mode_ = stimulus_.below(3);
            remaining_ = 500 + stimulus_.below(2000);
        }
        --remaining_;
        if (mode_ == 0)
            return false;
        if (mode_ == 1)
            return stimulus_.chance(0.3);
        return stimulus_.chance(0.8);
    }

private:
    Stimulus &stimulus_;
    uint32_t mode_ = 0;
    uint32_t remaining_ = 0;
};

inline int finish_report(const char *unit, const Checker &checker, const uint64_t *issued, uint64_t directed,
                         uint64_t cycles, std::chrono::steady_clock::time_point start)
{
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    uint64_t random_total = 0;
    for (int distribution = 0; distribution < distribution_count; ++distribution) {
        std::printf("%s: %-28s %10" PRIu64 " operations\n", unit, distribution_name(distribution), issued[distribution]);
        random_total += issued[distribution];
    }
    std::printf("%s: directed %" PRIu64 ", random %" PRIu64 ", compared %" PRIu64 ", cycles %" PRIu64 ", %.1f s\n",
                unit, directed, random_total, checker.compared(), cycles, seconds);

    bool complete = checker.directed_compared() == directed && checker.compared() > directed;
    if (!complete)
        std::printf("%s: FAIL only %" PRIu64 " of %" PRIu64 " directed cases and %" PRIu64 " results in all were compared\n",
                    unit, checker.directed_compared(), directed, checker.compared());

    bool passed = checker.failures() == 0 && complete;
    std::printf("%s: %s, %" PRIu64 " failures\n", unit, passed ? "PASS" : "FAIL", checker.failures());
    return passed ? 0 : 1;
}

// Latency of the multiplier and the adder
const uint64_t pipeline_latency = 3;

template <class Model>
int run_pipelined(const char *unit, Unit kind, GoldenFunction golden, const DirectedCase *cases, size_t case_count,
                  int argc, char **argv)
{
    Options options = parse_options(argc, argv);
    auto start = std::chrono::steady_clock::now();
    Checker checker(unit);
    check_golden(checker, golden, cases, case_count);

    // Registers start from random values, so only the reset can clear them
    VerilatedContext context;
    context.randReset(2);
    context.randSeed(static_cast<int>(options.seed));
    Model model(&context);
    Stimulus stimulus(kind, options.seed);
    GapPattern gaps(stimulus);

    std::deque<Operation> pending;
    uint64_t issued[distribution_count] = {};
    uint64_t cycle = 0;
    uint64_t sequence = 0;
    uint64_t directed_issued = 0;
    uint64_t random_issued = 0;
    uint64_t reset_at = options.count / 2;
    bool reset_done = false;
    uint32_t held_result = 0;
    uint32_t held_tag = 0;

    // Reset
    model.scan_en = 0;
    model.in_valid = 0;
    model.a = 0;
    model.b = 0;
    model.in_tag = 0;
    model.rst = 1;
    for (int index = 0; index < 4; ++index) {
        tick(model);
        ++cycle;
    }
    model.rst = 0;
    if (model.out_valid || model.result != 0 || model.out_tag != 0)
        checker.fail("outputs are not cleared by reset");

    while (directed_issued < case_count || random_issued < options.count || !pending.empty()) {
        bool more = directed_issued < case_count || random_issued < options.count;

        // A reset in the middle drops the operations in flight
        if (more && !reset_done && random_issued >= reset_at && checker.directed_compared() == case_count &&
            !pending.empty()) {
            reset_done = true;
            model.rst = 1;
            model.in_valid = 1;
            model.a = stimulus.bits();
            model.b = stimulus.bits();
            tick(model);
            ++cycle;
            model.rst = 0;
            pending.clear();
            if (model.out_valid || model.result != 0 || model.out_tag != 0)
                checker.fail("outputs are not cleared by a reset in flight");
            held_result = 0;
            held_tag = 0;
            continue;
        }

        // Inputs for this cycle
        bool issue = more && (directed_issued < case_count || !gaps.idle());
        if (issue) {
            Operation operation;
            if (directed_issued < case_count) {
                const DirectedCase &entry = cases[directed_issued++];
                operation.a = entry.a;
                operation.b = entry.b;
                operation.origin = entry.name;
                operation.directed = true;
            } else {
                int distribution = static_cast<int>(stimulus.below(distribution_count));
                OperandPair pair = stimulus.draw(distribution);
                operation.a = pair.a;
                operation.b = pair.b;
                operation.origin = distribution_name(distribution);
                operation.directed = false;
                ++issued[distribution];
                ++random_issued;
            }
            operation.expected = golden(operation.a, operation.b);
            operation.tag = static_cast<uint32_t>(sequence++ & 0xff);
            operation.due = cycle + pipeline_latency;
            pending.push_back(operation);
            model.in_valid = 1;
            model.a = operation.a;
            model.b = operation.b;
            model.in_tag = operation.tag;
        } else {
            model.in_valid = 0;
            model.a = stimulus.bits();
            model.b = stimulus.bits();
            model.in_tag = stimulus.bits() & 0xff;
        }

        tick(model);
        ++cycle;

        // Outputs of the new cycle
        if (model.out_valid) {
            if (pending.empty() || pending.front().due != cycle) {
                checker.fail("cycle %" PRIu64 ": unexpected out_valid", cycle);
            } else {
                checker.compare(pending.front(), model.result, model.out_tag, cycle);
                pending.pop_front();
            }
            held_result = model.result;
            held_tag = model.out_tag;
        } else {
            if (!pending.empty() && pending.front().due <= cycle) {
                checker.fail("cycle %" PRIu64 ": missing result for %s a=%08x b=%08x", cycle, pending.front().origin,
                             pending.front().a, pending.front().b);
                pending.pop_front();
            }
            if (model.result != held_result || model.out_tag != held_tag)
                checker.fail("cycle %" PRIu64 ": result changed while out_valid was low", cycle);
        }
    }

    if (!reset_done)
        checker.fail("the reset in flight was never applied");

    model.final();
    return finish_report(unit, checker, issued, directed_issued, cycle, start);
}
