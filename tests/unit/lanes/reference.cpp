// Binary32 golden model of the arithmetic unit tests, called from the testbench
#include "golden.h"

extern "C" unsigned int reference_multiply(unsigned int a, unsigned int b)
{
    return golden_mul(a, b);
}

extern "C" unsigned int reference_add(unsigned int a, unsigned int b)
{
    return golden_add(a, b);
}

extern "C" int reference_environment_ok()
{
    return golden_environment_ok() ? 1 : 0;
}
