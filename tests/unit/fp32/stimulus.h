// Operand pairs for the binary32 unit tests
#pragma once

#include <cstddef>
#include <cstdint>
#include <random>

enum class Unit { mul, add, div };

enum Distribution {
    uniform_bits,
    near_exponents,
    extreme_exponents,
    rounding_patterns,
    result_boundaries,
    close_operands,
    distribution_count
};

const char *distribution_name(int distribution);

struct OperandPair {
    uint32_t a;
    uint32_t b;
};

struct DirectedCase {
    uint32_t a;
    uint32_t b;
    uint32_t expected;
    const char *name;
};

extern const DirectedCase directed_mul[];
extern const DirectedCase directed_add[];
extern const DirectedCase directed_div[];
extern const size_t directed_mul_count;
extern const size_t directed_add_count;
extern const size_t directed_div_count;

class Stimulus {
public:
    Stimulus(Unit unit, uint64_t seed);

    OperandPair draw(int distribution);
    uint32_t bits();
    uint32_t below(uint32_t limit);
    bool chance(double probability);

private:
    uint32_t pack(uint32_t sign, int exponent, uint32_t fraction);
    uint32_t normal_exponent();
    uint32_t fraction_pattern();
    int clamp_exponent(int exponent);

    Unit unit_;
    std::mt19937_64 generator_;
};
