// Testbench for fp32_mul
#include "Vfp32_mul.h"
#include "verilated.h"

#include "bench.h"

int main(int argc, char **argv)
{
    return run_pipelined<Vfp32_mul>("fp32_mul", Unit::mul, golden_mul, directed_mul, directed_mul_count, argc, argv);
}
