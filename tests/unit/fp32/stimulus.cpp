// Operand pairs for the binary32 unit tests
#include "stimulus.h"

#include <cmath>
#include <cstring>

const char *distribution_name(int distribution)
{
    switch (distribution) {
    case uniform_bits:
        return "uniform bits";
    case near_exponents:
        return "near exponents";
    case extreme_exponents:
        return "tiny and huge";
    case rounding_patterns:
        return "rounding patterns";
    case result_boundaries:
        return "result near 2^-126 or 2^128";
    case close_operands:
        return "close operands";
    default:
        return "unknown";
    }
}

Stimulus::Stimulus(Unit unit, uint64_t seed)
    : unit_(unit), generator_(seed)
{
}

uint32_t Stimulus::bits()
{
    return static_cast<uint32_t>(generator_());
}

uint32_t Stimulus::below(uint32_t limit)
{
    return static_cast<uint32_t>(generator_() % limit);
}

bool Stimulus::chance(double probability)
{
    return std::uniform_real_distribution<double>(0.0, 1.0)(generator_) < probability;
}

uint32_t Stimulus::pack(uint32_t sign, int exponent, uint32_t fraction)
{
    return (sign << 31) | (static_cast<uint32_t>(exponent & 0xff) << 23) | (fraction & 0x7fffffu);
}

uint32_t Stimulus::normal_exponent()
{
    return 1 + below(254);
}

int Stimulus::clamp_exponent(int exponent)
{
    if (exponent < 1)
        return 1;
    if (exponent > 254)
        return 254;
    return exponent;
}

// Fractions that reach the rounding and carry corners more often than
// uniform bits do
uint32_t Stimulus::fraction_pattern()
{
    uint32_t random = bits() & 0x7fffffu;
    switch (below(8)) {
    case 0:
        return 0;
    case 1:
        return 0x7fffffu;
    case 2:
        return 1u << below(23);
    case 3:
        return 0x7fffffu ^ (1u << below(23));
    case 4:
        return random & ((1u << below(24)) - 1);
    case 5:
        return random | ((0x7fffffu >> below(24)) ^ 0x7fffffu);
    case 6:
        return random & ~(0x7fffffu >> below(24));
    default:
        return random;
    }
}

OperandPair Stimulus::draw(int distribution)
{
    OperandPair pair;

    switch (distribution) {
    case uniform_bits:
        pair.a = bits();
        pair.b = bits();
        break;

    case near_exponents: {
        int exponent = static_cast<int>(normal_exponent());
        int offset = static_cast<int>(below(7)) - 3;
        pair.a = pack(below(2), exponent, bits());
        pair.b = pack(below(2), clamp_exponent(exponent + offset), bits());
        break;
    }

    case extreme_exponents: {
        static const int choices[] = {0, 0, 1, 1, 2, 3, 4, 24, 25, 26, 126, 127, 128, 229, 230, 252, 253, 254, 254, 255};
        const int count = sizeof choices / sizeof choices[0];
        uint32_t fraction_a = chance(0.2) ? 0 : fraction_pattern();
        uint32_t fraction_b = chance(0.2) ? 0 : fraction_pattern();
        pair.a = pack(below(2), choices[below(count)], fraction_a);
        pair.b = pack(below(2), choices[below(count)], fraction_b);
        break;
    }

    case rounding_patterns: {
        int exponent = 100 + static_cast<int>(below(55));
        int spread = unit_ == Unit::add ? static_cast<int>(below(56)) - 28 : static_cast<int>(below(21)) - 10;
        pair.a = pack(below(2), exponent, fraction_pattern());
        pair.b = pack(below(2), clamp_exponent(exponent + spread), fraction_pattern());
        break;
    }

    case result_boundaries: {
        // Biased result exponent around the flush and overflow limits
        static const int targets[] = {-3, -2, -1, 0, 1, 2, 3, 252, 253, 254, 255, 256};
        int target = targets[below(sizeof targets / sizeof targets[0])];
        int exponent_a = static_cast<int>(normal_exponent());
        int exponent_b;
        if (unit_ == Unit::mul) {
            exponent_b = target + 127 - exponent_a;
        } else if (unit_ == Unit::div) {
            exponent_b = exponent_a - target + 127;
        } else {
            exponent_a = clamp_exponent(target + static_cast<int>(below(3)));
            exponent_b = clamp_exponent(exponent_a - static_cast<int>(below(3)));
        }
        if (exponent_b < 1 || exponent_b > 254) {
            exponent_b = clamp_exponent(exponent_b);
            exponent_a = clamp_exponent(unit_ == Unit::mul ? target + 127 - exponent_b : target - 127 + exponent_b);
        }
        pair.a = pack(below(2), exponent_a, fraction_pattern());
        pair.b = pack(below(2), exponent_b, fraction_pattern());
        break;
    }

    default: {
        // Add: near cancellation. Multiply: products near 1 and 2.
        // Divide: quotients near 1 and 2.
        pair.a = pack(below(2), 64 + below(128), fraction_pattern());
        uint32_t sign_b = below(2);
        uint32_t partner;
        if (unit_ == Unit::add) {
            partner = (pair.a ^ 0x80000000u) + below(9) - 4;
        } else {
            float a_value;
            std::memcpy(&a_value, &pair.a, sizeof a_value);
            double target = chance(0.5) ? 1.0 : 2.0;
            float b_value = unit_ == Unit::mul ? static_cast<float>(target / std::fabs(a_value)) : static_cast<float>(std::fabs(a_value) / target);
            std::memcpy(&partner, &b_value, sizeof partner);
            partner = partner + below(9) - 4;
        }
        pair.b = (partner & 0x7fffffffu) | (unit_ == Unit::add ? partner & 0x80000000u : sign_b << 31);
        break;
    }
    }

    return pair;
}
