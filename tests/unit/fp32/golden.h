// Reference results for the binary32 units
#pragma once

#include <cstdint>

uint32_t golden_mul(uint32_t a, uint32_t b);
uint32_t golden_add(uint32_t a, uint32_t b);
uint32_t golden_div(uint32_t a, uint32_t b);

// False if the floating-point environment would break the reference.
bool golden_environment_ok();
