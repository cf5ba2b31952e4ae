#!/usr/bin/env python3
import math


# Case items of the quarter-wave table in rtl/phase_rotator.v
def main():
    for k in range(257):
        value = math.floor(1023 * math.sin(math.pi * k / 512) + 0.5)
        print(f"        9'd{k}: sine = 10'd{value};")


if __name__ == "__main__":
    main()
