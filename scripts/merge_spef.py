"""Add estimated parasitics to an extracted SPEF for the nets it lacks.

An ECO edit leaves the nets that it changed without wires, and extraction
writes no parasitics for them. The timer reads one SPEF a corner, and a SPEF
read replaces every estimate, so the estimates of those nets (written by
estimate_parasitics -global_routing -spef_file) are copied into the extracted
SPEF, scaled to its units. The estimate's writer leaves the capacitance at
pin nodes out of the *CAP lines, though its *D_NET total counts it; the
difference goes back on the net's pins, in equal parts, so that each net
keeps the estimate's total.

    merge_spef.py EXTRACTED ESTIMATED OUTPUT
"""

import re
import sys

UNITS = {
    "C_UNIT": {"FF": 1e-15, "PF": 1e-12},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
}


def fail(message):
    sys.exit(f"merge_spef: {message}")


def header_units(path, lines):
    units = {}
    for line in lines:
        match = re.match(r"\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)", line)
        if match:
            key, value, unit = match.groups()
            if unit not in UNITS[key]:
                fail(f"{path}: unknown {key} {unit}")
            units[key] = float(value) * UNITS[key][unit]
        if line.startswith("*D_NET"):
            break
    if set(units) != set(UNITS):
        fail(f"{path}: no {' or '.join(sorted(set(UNITS) - set(units)))} in the header")
    return units


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_spef.py EXTRACTED ESTIMATED OUTPUT")
    extracted_path, estimated_path, output_path = sys.argv[1:]

    with open(extracted_path) as file:
        extracted = file.readlines()
    units = header_units(extracted_path, extracted)
    names = {}
    routed = set()
    for line in extracted:
        match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{extracted_path}: unparsed line: {line.strip()}")
            routed.add(plain(names.get(fields[1], fields[1])))
    if not routed:
        fail(f"{extracted_path}: no nets")

    with open(estimated_path) as file:
        estimated = file.readlines()
    estimate_units = header_units(estimated_path, estimated)
    c_scale = estimate_units["C_UNIT"] / units["C_UNIT"]
    r_scale = estimate_units["R_UNIT"] / units["R_UNIT"]

    added = []
    block = None
    section = None
    for line in estimated:
        fields = line.split()
        if line.startswith("*D_NET"):
            if len(fields) != 3:
                fail(f"{estimated_path}: unparsed line: {line.strip()}")
            block = None
            if plain(fields[1]) not in routed:
                block = [f"*D_NET {fields[1]} {float(fields[2]) * c_scale:g}\n"]
                added.append(block)
                pins, cap_sum, cap_count = [], 0.0, 0
            section = None
            continue
        if block is None:
            continue
        if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            block.append(line)
        elif fields and fields[0] == "*END":
            total = float(block[0].split()[2])
            missing = total - cap_sum
            if missing > 1e-6 * total:
                if not pins:
                    fail(f"{estimated_path}: {block[0].split()[1]} has no pins")
                share = missing / len(pins)
                cap_lines = [f"{cap_count + k + 1} {pin} {share:g}\n" for k, pin in enumerate(pins)]
                if not any(text.startswith("*CAP") for text in block):
                    cap_lines.insert(0, "*CAP\n")
                starts = [i for i, text in enumerate(block) if text.startswith("*RES")]
                at = starts[0] if starts else len(block)
                block[at:at] = cap_lines
            block.append(line)
            block.append("\n")
            block = None
        elif section == "*CAP" and len(fields) in (3, 4):
            cap = float(fields[-1]) * c_scale
            cap_sum += cap
            cap_count += 1
            block.append(" ".join(fields[:-1] + [f"{cap:g}"]) + "\n")
        elif section == "*RES" and len(fields) == 4:
            block.append(" ".join(fields[:-1] + [f"{float(fields[-1]) * r_scale:g}"]) + "\n")
        elif section == "*CONN" and fields and fields[0] in ("*I", "*P"):
            pins.append(fields[1])
            block.append(line)
        elif fields:
            fail(f"{estimated_path}: unparsed line: {line.strip()}")
    if block is not None:
        fail(f"{estimated_path}: the last net has no *END")

    with open(output_path, "w") as file:
        file.writelines(extracted)
        file.write("\n")
        for net in added:
            file.writelines(net)
    print(f"merge_spef: {len(added)} nets from the estimate, {len(routed)} extracted")


if __name__ == "__main__":
    main()
