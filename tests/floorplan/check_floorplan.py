"""Floorplan targets of ulsg on its placed database (run with openroad -python)."""

import os
import re
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
CONFIG = os.path.join(HERE, "..", "..", "flow", "config.mk")

MACRO = "fakeram7_256x256"
BANKS = 7
CHANNEL_UM = 14.0
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
MAX_ASPECT = 1.3
SOUTH_ROWS = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"

failures = []


def fail(message):
    failures.append(message)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"floorplan check: cannot read {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        sys.exit(f"floorplan check: {path} holds no design")
    return database, database.getChip().getBlock()


def settings():
    values = {}
    for line in open(CONFIG):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def macro_index(inst):
    match = re.search(r"symbol_buffer\.g_bank\\?\[(\d+)\\?\]\.", inst.getName())
    if not match:
        fail(f"macro {inst.getName()} is not a symbol buffer bank")
        return None
    return int(match.group(1))


def check_utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / core_area
    print(f"utilization at the floorplan {utilization:.2f}%")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail(f"utilization {utilization:.2f}% is not {UTILIZATION_PCT}% "
             f"within {UTILIZATION_TOLERANCE_PCT} points")
    aspect = max(core.dx(), core.dy()) / min(core.dx(), core.dy())
    print(f"core aspect {aspect:.3f}")
    if aspect > MAX_ASPECT:
        fail(f"core aspect {aspect:.3f} is over {MAX_ASPECT}")


def m4_tracks(block):
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    return set(grid.getGridY())


def pins_off_tracks(tracks, inst):
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        if (box.yMin() + box.yMax()) // 2 not in tracks:
            count += 1
    return count


def band_edges(block):
    bottom = top = None
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        index = macro_index(inst)
        if index is None:
            continue
        box = inst.getBBox()
        if index < BANKS:
            top = box.yMin() if top is None else min(top, box.yMin())
        else:
            bottom = box.yMax() if bottom is None else max(bottom, box.yMax())
    return bottom, top


def check_macros(block, units):
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()
    tracks = m4_tracks(block)
    channel = round(CHANNEL_UM * units)
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    if len(macros) != 2 * BANKS:
        fail(f"{len(macros)} {MACRO} macros, expected {2 * BANKS}")
        return []
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for inst in macros:
        index = macro_index(inst)
        if index is None:
            continue
        bank = index % BANKS
        box = inst.getBBox()
        name = inst.getName()
        pitch = channel + inst.getMaster().getWidth()
        if index < BANKS:
            if inst.getOrient() != "R0":
                fail(f"set A macro {name} is {inst.getOrient()}, not R0")
            if box.yMax() != core.yMax():
                fail(f"set A macro {name} is not flush with the north edge")
        else:
            if inst.getOrient() != "MX":
                fail(f"set B macro {name} is {inst.getOrient()}, not MX")
            if not core.yMin() <= box.yMin() < core.yMin() + SOUTH_ROWS * row_height:
                fail(f"set B macro {name} is not within {SOUTH_ROWS} cell rows of the south edge")
        off_track = pins_off_tracks(tracks, inst)
        if off_track:
            fail(f"macro {name} has {off_track} signal pins off the M4 tracks")
        if box.xMin() != core.xMin() + bank * pitch + channel:
            fail(f"macro {name} is not in column {bank}")
        covered = any(
            blockage.xMin() <= box.xMin() - channel and blockage.xMax() >= box.xMin()
            and blockage.yMin() <= box.yMin() and blockage.yMax() >= box.yMax()
            for blockage in soft)
        if not covered:
            fail(f"the channel west of macro {name} has no soft blockage")
    return macros


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def pin_layers(bterm):
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
    return layers


def check_pins(block, units):
    core = block.getCoreArea()
    master = block.getDataBase().findMaster(MACRO)
    band = band_edges(block)
    pitch = round(CHANNEL_UM * units) + master.getWidth()
    centre_low = core.xMin() + (BANKS // 2) * pitch
    centre_high = centre_low + round(CHANNEL_UM * units)
    clocks = {"clk_fr2", "clk_fr1", "fh_clk", "scan_clk", "cfg_clk_out", "clk_sel"}
    south = re.compile(r"^(s_axil_.*|irq|clk_fr2|clk_fr1|fh_clk|scan_clk|cfg_clk_out|clk_sel"
                       r"|.*_rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$")
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            fail(f"pin {name} is not placed")
            continue
        side = pin_side(block, bterm)
        layers = pin_layers(bterm)
        box = bterm.getBBox()
        counted += 1
        if layers - set(SIGNAL_LAYERS):
            fail(f"pin {name} is on {sorted(layers)}, above the signal layers")
        if name.startswith("fft_"):
            expected = "west"
        elif name.startswith("cp_") or name.startswith("up_"):
            expected = "east"
            if layers != {"M4"}:
                fail(f"fronthaul pin {name} is on {sorted(layers)}, not M4")
        elif south.match(name):
            expected = "south"
        else:
            fail(f"pin {name} has no side in the floorplan")
            continue
        if side != expected:
            fail(f"pin {name} is on the {side} side, not {expected}")
        if expected in ("west", "east") and not band[0] <= box.yMin() <= box.yMax() <= band[1]:
            fail(f"pin {name} is outside the band between the macro rows")
        if name in clocks and not centre_low <= box.xMin() <= box.xMax() <= centre_high:
            fail(f"clock pin {name} is outside the centre channel of the south row")
    print(f"{counted} signal pins checked")


def check_layers(block):
    values = settings()
    if values.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail(f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[-1]}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None:
                    supply_layers.add(layer.getName())
        for bterm in net.getBTerms():
            layers = pin_layers(bterm)
            if layers != {SUPPLY_PIN_LAYER}:
                fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
        if not net.getBTerms():
            fail(f"supply net {net.getName()} has no pin")
    for layer in POWER_LAYERS:
        if layer not in supply_layers:
            fail(f"the grid has no {layer} straps")


def main():
    results = os.environ.get("RESULTS_DIR")
    if not results:
        sys.exit("floorplan check: RESULTS_DIR is not set")
    placed_path = os.environ.get("FLOORPLAN_ODB", os.path.join(results, "3_3_place_gp.odb"))
    _, floorplan = load(os.path.join(results, "2_floorplan.odb"))
    check_utilization(floorplan)

    _, placed = load(placed_path)
    print(f"placed database {placed_path}")
    units = placed.getDbUnitsPerMicron()
    check_macros(placed, units)
    check_pins(placed, units)
    check_layers(placed)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{len(failures)} floorplan checks failed")
        sys.exit(1)
    print("floorplan check passed")


main()
