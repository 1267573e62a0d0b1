#!/usr/bin/env python3
"""Outline of the block from a measured cell and macro area.

The specification's floorplan rules: width W = 1.4 H; utilization, that is
standard cells and macros (no fill) over the core less the keep-out square
of side W/5 in the south-west corner, of 54%; the core inset by the margins
that put its corner on the site and row grids; and the ten feed pads of the
plan's table. H is rounded up to a multiple of STEP um, so the utilization
comes out at or just below the target.

    derive_outline.py --cells UM2 --macros UM2 [--target 54] [--step 5]

Prints the outline, the figures it gives and the pad centres, and the two
lines of flow/config.mk.
"""

import argparse
import math
import sys

MARGIN_X = 10.08
MARGIN_Y = 11.34
GRID = 0.005


def usable(h):
    w = 1.4 * h
    core = (w - 2 * MARGIN_X) * (h - 2 * MARGIN_Y)
    keepout = max(0.0, w / 5 - MARGIN_X) * max(0.0, w / 5 - MARGIN_Y)
    return core - keepout, core, keepout


def on_grid(value):
    return round(value / GRID) * GRID


def pads(w, h):
    result = []
    for fraction in (1, 3, 5):
        x = on_grid(w * fraction / 6.0)
        result.append(("VDD", x - 30.0, h - 20.0))
        result.append(("VSS", x + 30.0, h - 20.0))
    for fraction in (1, 3):
        y = on_grid(h * fraction / 4.0)
        result.append(("VDD", w - 20.0, y))
        result.append(("VSS", w - 80.0, y))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", type=float, required=True, help="standard cell area, um2, without fill")
    parser.add_argument("--macros", type=float, required=True, help="macro area, um2")
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--step", type=float, default=5.0)
    args = parser.parse_args()
    if args.cells <= 0 or args.macros <= 0 or not 0 < args.target < 100:
        sys.exit("derive_outline: cell and macro areas must be positive and the target a percentage")

    need = (args.cells + args.macros) / (args.target / 100.0)
    low, high = 100.0, 100000.0
    for _ in range(200):
        mid = (low + high) / 2
        if usable(mid)[0] < need:
            low = mid
        else:
            high = mid
    h = math.ceil(high / args.step) * args.step
    w = round(1.4 * h, 3)
    free, core, keepout = usable(h)
    print(f"outline: W = {w:.3f} um, H = {h:.3f} um, die {w * h / 1e6:.4f} mm2, keep-out {w / 5:.3f} um square")
    print(f"core {core:.0f} um2, keep-out in core {keepout:.0f} um2, core less keep-out {free:.0f} um2")
    print(f"utilization {100 * (args.cells + args.macros) / free:.2f}% "
          f"(cells {args.cells:.0f} + macros {args.macros:.0f} um2; exact height {high:.2f} um)")
    for net, x, y in pads(w, h):
        print(f"pad {net} ({x:.3f}, {y:.3f})")
    print(f"export BLOCK_WIDTH     = {w:g}")
    print(f"export BLOCK_HEIGHT    = {h:g}")


if __name__ == "__main__":
    main()
