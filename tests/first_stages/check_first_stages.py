"""Fan-out of the crossing synchronisers' first stages (run with openroad -python).

The shift mode leaves hold into the first stages unchecked, on the ground
that with scan_en high nothing depends on what they capture. This check
holds the netlist to that: every register input reached from a first stage
through logic is the data input of a scan flop whose scan enable is the
scan_en port behind buffers only, and no port or macro is reached.
"""

import fnmatch
import os
import sys

import odb

FIRST_STAGE_PATTERNS = ("*_pointer_sync.first_stage*", "*abort_sync.first_stage*")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
BUFFER_PREFIXES = ("BUF", "HB")
SCAN_ENABLE_PORT = "scan_en"


def fail(message):
    print(f"FAIL {message}")
    print("first stage check failed")
    sys.exit(1)


def is_sequential(master):
    return master.isBlock() or master.getName().startswith(SEQUENTIAL_PREFIXES)


def driven_by_port(net, port):
    """True when net comes from the port through buffers alone."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(BUFFER_PREFIXES):
            return False
        net = inst.findITerm("A").getNet()
    return False


def loads_of(first_stage):
    """Register and port loads reached from a first stage's outputs through logic."""
    endpoints = []
    ports = []
    nets = [iterm.getNet() for iterm in first_stage.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports.extend(bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_sequential(inst.getMaster()):
                endpoints.append(iterm)
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return endpoints, ports


def main():
    path = os.environ.get("FIRST_STAGES_ODB")
    if not path or not os.path.isfile(path):
        fail(f"cannot read {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()
    if block.findBTerm(SCAN_ENABLE_PORT) is None:
        fail(f"no port {SCAN_ENABLE_PORT}")

    first_stages = [inst for inst in block.getInsts()
                    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in FIRST_STAGE_PATTERNS)]
    print(f"database {path}")
    print(f"first stages: {len(first_stages)}")
    if not first_stages:
        fail("no synchroniser first stage found")

    problems = []
    load_count = 0
    for first_stage in first_stages:
        name = first_stage.getName()
        if first_stage.getMaster().getName().startswith("SDF"):
            problems.append(f"{name} is a scan flop")
        endpoints, ports = loads_of(first_stage)
        for port in ports:
            problems.append(f"{name} reaches port {port}")
        if not endpoints:
            problems.append(f"{name} reaches no register")
        for iterm in endpoints:
            load = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = load.getMaster().getName()
            load_count += 1
            if not master.startswith("SDF") or pin != "D":
                problems.append(f"{name} reaches {load.getName()}/{pin} ({master})")
                continue
            enable = load.findITerm("SE").getNet()
            if enable is None or not driven_by_port(enable, SCAN_ENABLE_PORT):
                problems.append(f"{load.getName()}/SE is not {SCAN_ENABLE_PORT} behind buffers")
    print(f"register loads: {load_count}")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"{len(problems)} problems")
        print("first stage check failed")
        sys.exit(1)
    print("first stage check passed")


main()
