// Testbench for fp32_add
#include "Vfp32_add.h"
#include "verilated.h"

#include "bench.h"

int main(int argc, char **argv)
{
    return run_pipelined<Vfp32_add>("fp32_add", Unit::add, golden_add, directed_add, directed_add_count, argc, argv);
}
