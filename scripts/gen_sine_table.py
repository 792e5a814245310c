#!/usr/bin/env python3
# =============================================================================
# gen_sine_table.py : case lines of the lane's quarter-wave table
# =============================================================================
import math

values = [int(math.floor(8191 * math.sin(math.pi * j / 512) + 0.5)) for j in range(257)]

# No entry may sit on a rounding tie, or the model's round() could differ
for j in range(1, 257):
    exact = 8191 * math.sin(math.pi * j / 512)
    assert abs(exact - math.floor(exact) - 0.5) > 1e-6

for j, value in enumerate(values):
    print(f"      9'd{j:<3} : sine_value = 13'd{value};")
