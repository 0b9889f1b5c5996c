// Testbench for fp32_div
#include "Vfp32_div.h"
#include "verilated.h"

#include "bench.h"

const uint64_t divide_latency = 16;

int main(int argc, char **argv)
{
    const char *unit = "fp32_div";
    Options options = parse_options(argc, argv);
    auto start = std::chrono::steady_clock::now();
    Checker checker(unit);
    check_golden(checker, golden_div, directed_div, directed_div_count);

    VerilatedContext context;
    context.randReset(2);
    context.randSeed(static_cast<int>(options.seed));
    Vfp32_div model(&context);
    Stimulus stimulus(Unit::div, options.seed);
    GapPattern gaps(stimulus);

    std::deque<Operation> pending;
    uint64_t issued[distribution_count] = {};
    uint64_t cycle = 0;
    uint64_t sequence = 0;
    uint64_t directed_issued = 0;
    uint64_t random_issued = 0;
    uint64_t ready_from = 0;
    uint64_t back_to_back = 0;
    uint64_t ignored_requests = 0;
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
    ready_from = cycle;
    if (model.out_valid || model.result != 0 || model.out_tag != 0)
        checker.fail("outputs are not cleared by reset");

    while (directed_issued < directed_div_count || random_issued < options.count || !pending.empty()) {
        bool more = directed_issued < directed_div_count || random_issued < options.count;

        // A reset in the middle drops the division in flight
        if (more && !reset_done && random_issued >= reset_at && checker.directed_compared() == directed_div_count &&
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
            ready_from = cycle;
            if (model.out_valid || model.result != 0 || model.out_tag != 0 || !model.in_ready)
                checker.fail("outputs are not cleared by a reset in flight");
            held_result = 0;
            held_tag = 0;
            continue;
        }

        // Handshake
        bool expect_ready = cycle >= ready_from;
        if (static_cast<bool>(model.in_ready) != expect_ready)
            checker.fail("cycle %" PRIu64 ": in_ready is %d", cycle, model.in_ready);

        // Inputs for this cycle
        bool issue = model.in_ready && more && (directed_issued < directed_div_count || !gaps.idle());
        if (issue) {
            Operation operation;
            if (directed_issued < directed_div_count) {
                const DirectedCase &entry = directed_div[directed_issued++];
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
            operation.expected = golden_div(operation.a, operation.b);
            operation.tag = static_cast<uint32_t>(sequence++ & 0xff);
            operation.due = cycle + divide_latency;
            pending.push_back(operation);
            ready_from = cycle + divide_latency;
            if (model.out_valid)
                ++back_to_back;
            model.in_valid = 1;
            model.a = operation.a;
            model.b = operation.b;
            model.in_tag = operation.tag;
        } else {
            // A request while busy must be ignored
            bool request = !model.in_ready && stimulus.chance(0.3);
            if (request)
                ++ignored_requests;
            model.in_valid = request;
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

    std::printf("%s: %" PRIu64 " divisions started in the cycle of the previous out_valid, %" PRIu64
                " requests while busy ignored\n",
                unit, back_to_back, ignored_requests);
    if (back_to_back == 0 || ignored_requests == 0)
        checker.fail("back-to-back starts or requests while busy were never exercised");

    model.final();
    return finish_report(unit, checker, issued, directed_issued, cycle, start);
}
