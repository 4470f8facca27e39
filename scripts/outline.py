#!/usr/bin/env python3
"""Size the core of ulsg from the synthesized cell area and write it as make variables."""

import argparse
import math
import re
import sys

CHANNEL_UM = 14.0
COLUMNS = 7
SITE_WIDTH_UM = 0.054
# Rows (0.27 um) and the macro pins' M4 tracks (0.048 um) share a 2.16 um grid,
# so a macro flush with either core edge keeps its pins on track.
HEIGHT_STEP_UM = 2.16
MARGIN_UM = 2.16
UTILIZATION = 0.56
MAX_ASPECT = 1.3


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


# Cell counts of the synthesized netlist. Areas come from the LEF, which is
# what the floorplan counts, and not from Liberty, whose ASAP7 areas are smaller.
def synthesized_counts(stat_path):
    counts = {}
    in_top = False
    for line in open(stat_path):
        if line.startswith("=== "):
            in_top = True
        match = re.match(r"\s*(\d+)\s+\S+\s+(\S+_ASAP7_\S+|fakeram\S+)\s*$", line)
        if in_top and match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"outline: no cell counts in {stat_path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--macro", default="fakeram7_256x256")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    counts = synthesized_counts(args.stat)
    missing = sorted(set(counts) - set(sizes))
    if missing:
        sys.exit(f"outline: no LEF size for {' '.join(missing)}")
    macro_width, macro_height = sizes[args.macro]
    macro_count = counts.get(args.macro, 0)
    if macro_count != 2 * COLUMNS:
        sys.exit(f"outline: {macro_count} macros, the floorplan has {2 * COLUMNS} places")
    macro_area = macro_count * macro_width * macro_height

    # Scan twins
    # The floorplan's hook swaps every plain flop for its scan twin, so the
    # core is sized for the twins. The few first stages of synchronisers that
    # stay plain are counted as twins too.
    for name in list(counts):
        match = re.fullmatch(r"DFFHQNx(\d)(_ASAP7_75t_\w+)", name)
        if match:
            twin = f"SDFHx{match.group(1)}{match.group(2)}"
            if twin not in sizes:
                sys.exit(f"outline: no LEF size for the scan twin {twin}")
            counts[twin] = counts.get(twin, 0) + counts.pop(name)

    chip_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in counts.items())
    cell_area = chip_area - macro_area

    # Seven columns of channel and macro set the width, the band takes the rest
    width = COLUMNS * (CHANNEL_UM + macro_width)
    if abs(width / SITE_WIDTH_UM - round(width / SITE_WIDTH_UM)) > 1e-6:
        sys.exit(f"outline: core width {width} um is not a whole number of sites")
    # The core takes the whole step at or below the 56% height, so the
    # starting utilization is 56% or up to one step above it.
    height = (chip_area / UTILIZATION) / width
    height = math.floor(height / HEIGHT_STEP_UM + 1e-9) * HEIGHT_STEP_UM
    if height < 2 * macro_height + CHANNEL_UM:
        sys.exit(f"outline: a core {height:.2f} um high leaves no band between the macro rows")
    aspect = max(width, height) / min(width, height)
    if aspect > MAX_ASPECT:
        sys.exit(f"outline: aspect {aspect:.3f} over {MAX_ASPECT} at {width} x {height:.2f} um")

    utilization = 100 * chip_area / (width * height)
    die_width = width + 2 * MARGIN_UM
    die_height = height + 2 * MARGIN_UM
    print(f"# cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"# core {width:.3f} x {height:.3f} um, utilization {utilization:.2f}%, "
          f"aspect {aspect:.3f}, band {height - 2 * macro_height:.2f} um")
    print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = {MARGIN_UM:.3f} {MARGIN_UM:.3f} "
          f"{MARGIN_UM + width:.3f} {MARGIN_UM + height:.3f}")
    print(f"export ULSG_CHANNEL = {CHANNEL_UM}")


if __name__ == "__main__":
    main()
