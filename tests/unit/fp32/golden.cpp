// Reference results for the binary32 units
//
// We compute in double, which is exact for the product and correctly rounded
// for the sum and the quotient. Because 53 >= 2 * 24 + 2, rounding that double
// again to 24 bits gives the correctly rounded binary32 significand.
#include "golden.h"

#include <cfenv>
#include <cfloat>
#include <cmath>
#include <cstring>

namespace {

const uint32_t canonical_nan = 0x7fc00000u;
const uint32_t sign_mask = 0x80000000u;
const uint32_t infinity = 0x7f800000u;

bool is_nan(uint32_t x)
{
    return (x & 0x7f800000u) == 0x7f800000u && (x & 0x007fffffu) != 0;
}

// Subnormals become zeros of the same sign
uint32_t flush(uint32_t x)
{
    return (x & 0x7f800000u) == 0 ? (x & sign_mask) : x;
}

double widen(uint32_t x)
{
    float value;
    std::memcpy(&value, &x, sizeof value);
    return value;
}

// Round to 24 bits with an unbounded exponent, then apply the flush and
// overflow limits to the rounded magnitude.
uint32_t round_single(double exact)
{
    if (std::isnan(exact))
        return canonical_nan;

    uint32_t sign = std::signbit(exact) ? sign_mask : 0;

    if (std::isinf(exact))
        return sign | infinity;

    if (exact == 0.0)
        return sign;

    int exponent;
    double fraction = std::frexp(exact, &exponent);
    double significand = std::nearbyint(std::ldexp(fraction, 24));
    double rounded = std::ldexp(significand, exponent - 24);
    double magnitude = std::fabs(rounded);

    if (magnitude < 0x1p-126)
        return sign;

    if (magnitude >= 0x1p128)
        return sign | infinity;

    float single = static_cast<float>(rounded);
    uint32_t bits;
    std::memcpy(&bits, &single, sizeof bits);
    return bits;
}

}  // namespace

uint32_t golden_mul(uint32_t a, uint32_t b)
{
    if (is_nan(a) || is_nan(b))
        return canonical_nan;
    return round_single(widen(flush(a)) * widen(flush(b)));
}

uint32_t golden_add(uint32_t a, uint32_t b)
{
    if (is_nan(a) || is_nan(b))
        return canonical_nan;
    return round_single(widen(flush(a)) + widen(flush(b)));
}

uint32_t golden_div(uint32_t a, uint32_t b)
{
    if (is_nan(a) || is_nan(b))
        return canonical_nan;
    return round_single(widen(flush(a)) / widen(flush(b)));
}

bool golden_environment_ok()
{
    // x87 extended precision would round the double results a second time
    return std::fegetround() == FE_TONEAREST && FLT_EVAL_METHOD == 0;
}
