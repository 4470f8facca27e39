#!/usr/bin/env python3
"""Clock-switch run of ulsg on a netlist, or on the RTL with --rtl."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ulsg_model import Descriptor, Scheduler, Symbol, re_value  # noqa: E402

RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "ulsg", "lanes2")
NETLISTS = {"final": "6_final.v", "synth": "1_2_yosys.v"}

# Cells with no logic that a routed netlist may still list
PHYSICAL_CELLS = r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)"

# Step codes of the bench, with waits in picoseconds
STEP_SYMBOL = 0x01
STEP_DESCRIPTORS = 0x02
STEP_SYMBOL_END = 0x03
STEP_WAIT = 0x04
STEP_SELECT = 0x05
STEP_WRITE = 0x06
STEP_DRAIN = 0x07
STEP_RETURN = 0x08
STEP_FINISH = 0xFF

FR2_PRBS = 264
FR1_PRBS = 273

# clk_sel returns, the second change this many picoseconds after the first
RETURN_GAPS = range(200, 8001, 100)


def fail(message):
    print(f"FAIL clock_switch: {message}")
    sys.exit(1)


def make_tag(frame, subframe, slot, symbol):
    return (frame << 16) | (subframe << 12) | (slot << 6) | symbol


class Run:
    """The stimulus of the run, and the model kept in step with it."""

    def __init__(self, fr2_prbs, fr1_prbs, toggles, return_rounds, return_every=1, seed=0):
        self.fr2_prbs = fr2_prbs
        self.fr1_prbs = fr1_prbs
        self.toggles = toggles
        self.return_rounds = return_rounds
        self.return_every = return_every
        self.return_start = seed % return_every
        self.return_first_round = seed
        self.return_count = 0
        self.model = Scheduler()
        self.fft = []
        self.cplane = []
        self.steps = []
        self.section_id = 0

    def step(self, op, argument=0, *words):
        self.steps.append((op << 24) | argument)
        self.steps.extend(words)

    def symbol(self, tag, seed, num_prb):
        symbol = Symbol(tag, seed, num_prb)
        total = 4 * 3 * num_prb
        for beat in range(3 * num_prb):
            for stream in range(4):
                data = 0
                for k in range(4):
                    re_index = 4 * beat + k
                    i_value = re_value(seed, False, stream, re_index, 0) & 0xFFFF
                    q_value = re_value(seed, False, stream, re_index, 1) & 0xFFFF
                    data |= ((i_value << 16) | q_value) << (32 * k)
                last = int(beat == 3 * num_prb - 1 and stream == 3)
                self.fft.append((last << 154) | (((tag << 2) | stream) << 128) | data)
        self.step(STEP_SYMBOL, total)
        return symbol

    def flush(self, tag):
        """The block discards beats up to the first fft_tlast after a reset."""
        self.fft.append((1 << 154) | ((tag << 2) << 128))
        self.step(STEP_SYMBOL, 1)
        self.step(STEP_SYMBOL_END)
        self.model.symbol_end(Symbol(tag, 0, self.model.carrier_prb, short_kind=4))
        self.step(STEP_WAIT, 100000)

    def descriptors(self, tag, sections):
        for stream, start_prb, num_prb, rb, rbg_size, rbg_mask in sections:
            self.section_id += 1
            descriptor = Descriptor(stream, tag, self.section_id, start_prb, num_prb, rb,
                                    rbg_size, rbg_mask)
            beats = [(data, 0xFF, int(i == 2)) for i, data in enumerate(descriptor.beats())]
            for data, keep, last in beats:
                self.cplane.append((last << 72) | (keep << 64) | data)
            self.model.descriptor(beats)
        self.step(STEP_DESCRIPTORS, 3 * len(sections))

    def burst(self, tag, seed, num_prb, window_kept=True, select=None):
        """A symbol with descriptors sent before and after its end."""
        self.descriptors(tag, [(0, 0, 0, 0, 0, 0), (1, 3, 40, 1, 0, 0)])
        symbol = self.symbol(tag, seed, num_prb)
        # A beat falls between the two muxes' switches at this offset, so the
        # symbol arrives short
        if not window_kept:
            self.step(STEP_WAIT, 100750)
            self.step(STEP_SELECT, select | 2)
        self.step(STEP_SYMBOL_END)
        self.model.symbol_end(symbol)
        self.descriptors(tag, [(1, 0, 0, 0, 0, 0), (2, 0, 0, 0, 0, 0), (3, 0, 0, 0, 0, 0),
                               (0, 10, 90, 0, 3, 0x5A5A5A5), (2, 1, 0, 1, 0, 0)])

    def write(self, address, data):
        self.step(STEP_WRITE, address, data)
        self.model.write_register(address, data)

    def returns(self):
        """clk_sel returns both ways, each round at other phases of both PLLs.

        The wait before each return steps by 173 ps, so the returns of one gap
        start at phases spread over clk_fr2 and clk_fr1 from round to round.
        """
        count = 0
        gaps = RETURN_GAPS[self.return_start::self.return_every]
        for round_number in range(self.return_first_round, self.return_first_round + self.return_rounds):
            for value in (0, 1):
                self.step(STEP_SELECT, 1 - value)
                for index, gap in enumerate(gaps):
                    self.step(STEP_WAIT, 2000 + (173 * (index + 37 * round_number)) % 2035)
                    self.step(STEP_RETURN, value | (gap << 1))
                    count += 1
        self.step(STEP_SELECT, 0)
        return count

    def build(self, window_kept):
        """FR2, FR1, FR2, with each switch while sections are still being read."""
        tags = [make_tag(12, 4, 1, 3 + i) for i in range(3)]
        self.step(STEP_WAIT, 50000)
        self.write(0x008, self.fr2_prbs)
        self.flush((tags[0] - 1) & 0xFFFFFF)

        self.burst(tags[0], 0x1234ABCD, self.fr2_prbs, window_kept, select=1)
        if window_kept:
            self.step(STEP_SELECT, 1)
        self.step(STEP_DRAIN)
        self.write(0x008, self.fr1_prbs)

        self.burst(tags[1], 0x0BADF00D, self.fr1_prbs)
        self.step(STEP_SELECT, 0)
        self.step(STEP_DRAIN)
        self.write(0x008, self.fr2_prbs)

        # More switches both ways at varied phases of the two clocks, while
        # the last burst's sections are read
        self.burst(tags[2], 0x600DCAFE, self.fr2_prbs)
        for index in range(self.toggles):
            self.step(STEP_SELECT, 1)
            self.step(STEP_WAIT, 1000 + 173 * index)
            self.step(STEP_SELECT, 0)
            self.step(STEP_WAIT, 1000 + 311 * index)
        self.step(STEP_DRAIN)
        self.return_count = self.returns()
        self.step(STEP_FINISH)

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "fft.hex"), "w") as file:
            file.writelines(f"{beat:039x}\n" for beat in self.fft)
        with open(os.path.join(folder, "cplane.hex"), "w") as file:
            file.writelines(f"{beat:019x}\n" for beat in self.cplane)
        with open(os.path.join(folder, "steps.hex"), "w") as file:
            file.writelines(f"{word:08x}\n" for word in self.steps)


def check_uplane(path, sections):
    """Every expected PRB arrives exactly once with its data."""
    expected = {}
    for section in sections:
        expected[(section.stream, section.tag, section.header)] = section
    received = {key: 0 for key in expected}
    prbs_expected = sum(section.prb_count for section in sections)
    problems = []
    prbs_good = 0
    prbs_repeated = 0
    prbs_wrong = 0
    unexpected = 0

    messages = []
    message = bytearray()
    with open(path) as file:
        for line in file:
            user, last, keep, data = line.split()
            if not re.fullmatch(r"[0-9a-f]+", user + last + keep + data):
                problems.append("U-plane beat with unknown bits")
                message = bytearray()
                continue
            if user != "0":
                problems.append("abort beat")
                message = bytearray()
                continue
            keep = int(keep, 16)
            data = int(data, 16).to_bytes(64, "little")
            message.extend(data[k] for k in range(64) if keep >> k & 1)
            if last == "1":
                messages.append(bytes(message))
                message = bytearray()
    if message:
        problems.append("message without up_tlast at the end of the run")

    for message in messages:
        if len(message) < 12 or int.from_bytes(message[2:4], "big") != len(message) - 4:
            problems.append(f"message of {len(message)} bytes with a wrong payload size")
            continue
        stream = message[5] & 3
        tag = int.from_bytes(message[9:12], "big")
        offset = 12
        while offset < len(message):
            header = int.from_bytes(message[offset:offset + 4], "big")
            offset += 4
            key = (stream, tag, header)
            if key not in expected:
                unexpected += 1
                problems.append(f"unexpected section {header:08x} of stream {stream} tag {tag:06x}")
                break
            section = expected[key]
            payload = message[offset:offset + 28 * section.prb_count]
            offset += 28 * section.prb_count
            received[key] += 1
            for index in range(section.prb_count):
                good = payload[28 * index:28 * index + 28] == section.payload[28 * index:28 * index + 28]
                if received[key] > 1:
                    prbs_repeated += 1
                elif good:
                    prbs_good += 1
                else:
                    prbs_wrong += 1
            if received[key] > 1:
                problems.append(f"section {header:08x} of stream {stream} repeated")

    lost_sections = [key for key, count in received.items() if count == 0]
    prbs_lost = sum(expected[key].prb_count for key in lost_sections)
    for stream, tag, header in lost_sections[:5]:
        problems.append(f"section {header:08x} of stream {stream} tag {tag:06x} lost")
    if prbs_wrong:
        problems.append(f"{prbs_wrong} PRBs with wrong data")
    print(f"U-plane PRBs expected {prbs_expected}, received once and right {prbs_good}, "
          f"lost {prbs_lost}, repeated {prbs_repeated}, wrong {prbs_wrong}, "
          f"unexpected sections {unexpected}")
    return problems, prbs_expected, prbs_good


def kit_models(kit):
    """Ports and text of every cell in the kit's Verilog models."""
    ports = {}
    bodies = {}
    for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))):
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text,
                                 re.S | re.M):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            names = [name.strip() for name in match.group(2).split(",")]
            ports[match.group(1)] = [(name, directions[name]) for name in names]
            bodies[match.group(1)] = match.group(0)
    return ports, bodies


def netlist_cells(netlist_text):
    """Kit cells instantiated in the netlist."""
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist_text, re.M))


def write_wrappers(cells, ports, path):
    """The kit models cover RVT only, so LVT and SLVT cells map onto their RVT twins.

    Physical cells get empty modules, because the kit models only the RVT
    ones and a routed netlist may keep any threshold of them.
    """
    lines = []
    mapped = 0
    physical = 0
    for cell in sorted(cells):
        if re.fullmatch(PHYSICAL_CELLS, cell):
            lines.append(f"module {cell};\nendmodule\n\n")
            physical += 1
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in ports:
            fail(f"no kit model for {twin}")
        if twin == cell:
            continue
        names = ", ".join(name for name, _ in ports[twin])
        connections = ", ".join(f".{name}({name})" for name, _ in ports[twin])
        lines.append(f"module {cell} ({names});\n")
        lines.extend(f"  {direction} {name};\n" for name, direction in ports[twin])
        lines.append(f"  {twin} twin ({connections});\nendmodule\n\n")
        mapped += 1
    with open(path, "w") as file:
        file.writelines(lines)
    return mapped, physical


def write_primitives(kit, path, variants):
    """The kit's register and latch primitives, starting at 0, and with
    variants also as NAME__start0 and NAME__start1 for a random start.

    The clock nets settle at time zero, which the kit's tables treat as a
    possible edge while D is still unknown, so added rows hold the state
    through that step, falling or, behind an inverter, rising. After time
    zero only an unknown core clock or cfg_clk could reach those rows, and the
    bench fails on either. The primitives come ahead of the kit's models,
    whose include guards then skip their own.
    """
    primitives = {}
    for model in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))):
        with open(model) as file:
            text = file.read()
        pattern = r"^`ifdef (\w+)\s*\n`else\s*\n`define \1\s*\n(primitive\s+(\w+).*?^endprimitive)"
        for match in re.finditer(pattern, text, re.M | re.S):
            guard, body, name = match.groups()
            if name in primitives or not re.search(r"^\s*reg\s+q\s*;", body, re.M):
                continue
            if re.fullmatch(r"altos_dff(_r|_s|_sr_\d)?", name):
                inputs = re.match(r"primitive\s+\w+\s*\(([^)]*)\)", body).group(1).split(",")[1:]
                rows = ""
                for clock, data in (("(x0)", "?"), ("(x1)", "x")):
                    levels = {"clk": clock, "d": data, "s": "0", "r": "0"}
                    rows += "\t" + " ".join(levels.get(port.strip(), "?") for port in inputs)
                    rows += " : ? : -;\n"
                body = body.replace("endtable", f"{rows}\tendtable")
            primitives[name] = (guard, body)
    if "altos_dff" not in primitives or "altos_latch" not in primitives:
        fail(f"no register or latch primitive in the kit models in {kit}")

    def initial(body, value):
        return re.sub(r"^(\s*)table", rf"\1initial q = 1'b{value};\n\1table", body, count=1,
                      flags=re.M)

    lines = []
    for name, (guard, body) in primitives.items():
        lines.append(f"`define {guard}\n{initial(body, 0)}\n\n")
        if variants and not name.endswith("_err"):
            for value in (0, 1):
                variant = re.sub(r"^primitive\s+\w+", f"primitive {name}__start{value}", body)
                lines.append(f"{initial(variant, value)}\n\n")
    with open(path, "w") as file:
        file.writelines(lines)
    return sorted(name for name in primitives if not name.endswith("_err"))


def random_start(netlist_text, cells, bodies, state_primitives, seed, path):
    """Every register and latch cell becomes a copy of its kit model whose
    state starts at 0 or 1, drawn from the seed in netlist order."""
    primitive_call = r"\b(" + "|".join(state_primitives) + r")(\s*\()"
    lines = []
    sequential = {}
    for cell in sorted(cells):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        body = bodies.get(twin, "")
        if not re.search(primitive_call, body):
            continue
        if twin not in sequential.values():
            for value in (0, 1):
                copy = re.sub(r"^module\s+\w+", f"module {twin}__start{value}", body, count=1)
                copy = re.sub(primitive_call, rf"\1__start{value}\2", copy)
                lines.append(f"`timescale 1ns/10ps\n`celldefine\n{copy}\n`endcelldefine\n\n")
        sequential[cell] = twin
    if not sequential:
        fail("no register or latch cells in the netlist")
    with open(path, "w") as file:
        file.writelines(lines)

    draw = random.Random(seed)
    counts = [0, 0]

    def choose(match):
        value = draw.getrandbits(1)
        counts[value] += 1
        return f"{match.group(1)}{sequential[match.group(2)]}__start{value}{match.group(3)}"

    pattern = r"^(\s*)(" + "|".join(sorted(sequential)) + r")(\s+(?:\\\S+|\w+)\s*\()"
    netlist_text = re.sub(pattern, choose, netlist_text, flags=re.M)
    return netlist_text, counts


# Asynchronously reset flops whose reset a planted fault holds off
RESET_FAULTS = {"mux": r"clock_mux[./]\w*sync[./]", "core": r"^\\?core_reset_sync[./]"}


def hold_reset_off(netlist_text, fault):
    """Planted fault: the asynchronous reset of a group of flops tied
    inactive, so they power up in whatever state they start in."""
    tie_nets = set(net.strip() for net in re.findall(
        r"TIE(?:HI|LO)x\w+\s+\S+\s*\(\s*\.[HL]\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", netlist_text))
    changed = []

    def release(match):
        if not re.search(RESET_FAULTS[fault], match.group(2)):
            return match.group(0)
        pins = match.group(3)
        for pin in ("RESETN", "SETN"):
            found = re.search(rf"\.{pin}\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", pins)
            if found and found.group(1).strip() not in tie_nets and "'" not in found.group(1):
                pins = pins.replace(found.group(0), f".{pin}(1'b1)")
                changed.append(f"{match.group(2).strip()} {pin}")
        return f"{match.group(1)} {match.group(2)} ({pins});"

    pattern = r"^\s*(DFFASR\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);"
    netlist_text = re.sub(pattern, release, netlist_text, flags=re.M | re.S)
    if not changed:
        fail(f"no {fault} reset found to hold off")
    return netlist_text, changed


def run_tool(command, log_path, time_limit, step):
    """One tool run with its output in a log, failing on a time-out."""
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=time_limit).returncode
        except subprocess.TimeoutExpired:
            fail(f"{step} took over {time_limit} s")


def instance_pins(netlist_text, instance_pattern):
    """Cell type and pin connections of the instances whose name matches."""
    found = []
    pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);"
    for match in re.finditer(pattern, netlist_text, re.M | re.S):
        if re.search(instance_pattern, match.group(2)):
            pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(3)))
            found.append((match.group(1), match.group(2), {k: v.strip() for k, v in pins.items()}))
    return found


def core_clock_net(netlist_text):
    """The output net of the OR that joins the clock mux legs."""
    candidates = [item for item in instance_pins(netlist_text, r"clock_mux[./]combine")
                  if item[0].startswith("OR3")]
    if len(candidates) != 1:
        fail(f"{len(candidates)} OR3 instances named clock_mux.combine in the netlist")
    cell, instance, pins = candidates[0]
    if "Y" not in pins:
        fail(f"no output net on {instance}")
    print(f"core clock: net {pins['Y']}, output of {cell} {instance.strip()}")
    return pins["Y"]


def reference(net):
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="final",
                        help="final (the routed netlist, default), synth (the synthesized "
                        "netlist) or the path of a netlist of ulsg")
    parser.add_argument("--results", default=RESULTS,
                        help="flow results folder that holds the final and synth netlists")
    parser.add_argument("--start", choices=("random", "x", "zero"), default="random",
                        help="netlist register and latch state at time zero: random from the "
                        "seed (default), unknown, or 0")
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the random start, drawn in netlist order")
    parser.add_argument("--rtl", metavar="FOLDER", help="run on the RTL in this folder instead")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "clock_switch"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--fr2-prbs", type=int, default=FR2_PRBS)
    parser.add_argument("--fr1-prbs", type=int, default=FR1_PRBS)
    parser.add_argument("--toggles", type=int, default=8,
                        help="extra switch pairs in the last burst")
    parser.add_argument("--return-rounds", type=int,
                        help="rounds of clk_sel returns both ways, each at other phases "
                        "(default 4 on the RTL, 1 on a netlist)")
    parser.add_argument("--return-every", type=int,
                        help="take every Nth gap of the returns, from the seed's own start "
                        "(default 1 on the RTL, 3 on a netlist)")
    parser.add_argument("--break-window", action="store_true",
                        help="switch the clock in the middle of an FFT symbol")
    parser.add_argument("--hold-reset-off", choices=sorted(RESET_FAULTS),
                        help="tie off the asynchronous reset of the clock mux synchronisers or "
                        "of the core reset synchroniser in the netlist")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    # Tools and inputs
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    if not os.environ.get("FLOW_HOME") or not cell_models:
        fail(f"no kit cell models in {kit}")
    memory_model = os.path.join(ROOT, "sim", "fakeram7_256x256.sv")
    bench = os.path.join(ROOT, "tests", "clock_switch", "clock_switch_tb.sv")
    for path in (memory_model, bench):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    if arguments.rtl and arguments.hold_reset_off:
        fail("--hold-reset-off needs a netlist")
    if arguments.rtl:
        design = sorted(glob.glob(os.path.join(os.path.abspath(arguments.rtl), "*.sv")))
        if not design:
            fail(f"no RTL in {arguments.rtl}")
        clock = "dut.clk"
        ahead = []
        print(f"design: RTL in {arguments.rtl}")
    else:
        netlist = arguments.netlist
        if netlist in NETLISTS:
            netlist = os.path.join(arguments.results, NETLISTS[netlist])
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} is missing")
        print(f"design: netlist {netlist}")
        with open(netlist) as file:
            netlist_text = file.read()
        cells = netlist_cells(netlist_text)
        ports, bodies = kit_models(kit)
        wrappers = os.path.join(build, "threshold_wrappers.v")
        mapped, physical = write_wrappers(cells, ports, wrappers)
        print(f"cell models: kit RVT models, {mapped} LVT and SLVT names mapped onto them, "
              f"{physical} physical cells empty")
        clock = reference(core_clock_net(netlist_text))
        design = [wrappers]
        ahead = []

        # Start state and planted faults
        # The x start uses the kit's primitives as they are, whose state is
        # unknown at time zero. Four-state gates never clear a register whose
        # synthesized reset reads its own output both ways (Q or not Q), so
        # that start shows unknowns which no start of zeros and ones gives,
        # and the random start is the one that is judged.
        primitives = os.path.join(build, "kit_primitives.v")
        if os.path.exists(primitives):
            os.remove(primitives)
        changed = False
        if arguments.start != "x":
            state_primitives = write_primitives(kit, primitives, arguments.start == "random")
            ahead.append(primitives)
        if arguments.start == "random":
            start_cells = os.path.join(build, "random_start_cells.v")
            netlist_text, counts = random_start(netlist_text, cells, bodies, state_primitives,
                                                arguments.seed, start_cells)
            design.append(start_cells)
            changed = True
            print(f"start: random, seed {arguments.seed}, {counts[0]} registers and latches "
                  f"at 0 and {counts[1]} at 1")
        elif arguments.start == "zero":
            print("start: every register and latch primitive at 0")
        else:
            print("start: every register and latch unknown (x)")
        if arguments.hold_reset_off:
            netlist_text, pins = hold_reset_off(netlist_text, arguments.hold_reset_off)
            changed = True
            print(f"planted fault: reset held off at {', '.join(pins)}")
        if changed:
            netlist = os.path.join(build, "netlist.v")
            with open(netlist, "w") as file:
                file.write(netlist_text)
        design.insert(0, netlist)
        del netlist_text
    with open(os.path.join(build, "core_clock.svh"), "w") as file:
        file.write(f"`define CORE_CLOCK {clock}\n")

    # Stimulus and expectations
    # A netlist run takes every third gap, and the seeds of make
    # clock-switch-seeds take different ones at different phases, since a
    # return costs about a second of simulation on the full netlist.
    return_rounds = arguments.return_rounds
    if return_rounds is None:
        return_rounds = 4 if arguments.rtl else 1
    return_every = arguments.return_every
    if return_every is None:
        return_every = 1 if arguments.rtl else 3
    run = Run(arguments.fr2_prbs, arguments.fr1_prbs, arguments.toggles, return_rounds,
              return_every, 0 if arguments.rtl else arguments.seed)
    run.build(not arguments.break_window)
    run_folder = os.path.join(build, "run")
    run.write_files(run_folder)
    sections = run.model.sections
    print(f"stimulus: {len(run.fft)} FFT beats, {len(run.cplane) // 3} descriptors, "
          f"{len(sections)} expected sections")

    # Compile
    # The netlist runs on Icarus, which builds it in seconds where Verilator's
    # C++ build takes the better part of ten minutes.
    started = time.time()
    if arguments.rtl:
        if shutil.which("verilator") is None:
            fail("verilator not found")
        image = os.path.join(build, "obj", "Vclock_switch_tb")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "--top-module", "clock_switch_tb", "--Mdir",
                   os.path.join(build, "obj"), "-j", str(arguments.threads), "--build-jobs",
                   str(arguments.threads), f"+incdir+{build}", bench, memory_model]
        command += design + cell_models
        simulate = [image, f"+run={run_folder}"]
    else:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail(f"{tool} not found")
        image = os.path.join(build, "clock_switch.vvp")
        command = ["iverilog", "-g2012", "-s", "clock_switch_tb", "-o", image, f"-I{build}"]
        command += ahead + [bench, memory_model] + design + cell_models
        simulate = ["vvp", "-n", image, f"+run={run_folder}"]
    if os.path.exists(image):
        os.remove(image)
    status = run_tool(command, os.path.join(build, "compile.log"), arguments.time_limit, "compile")
    if status != 0 or not os.path.exists(image):
        fail(f"compile, see {build}/compile.log")
    compile_seconds = time.time() - started

    # Simulate
    started = time.time()
    uplane = os.path.join(run_folder, "uplane.txt")
    if os.path.exists(uplane):
        os.remove(uplane)
    status = run_tool(simulate, os.path.join(build, "simulation.log"), arguments.time_limit,
                      "simulation")
    simulation_seconds = time.time() - started
    with open(os.path.join(build, "simulation.log")) as file:
        output = file.read().splitlines()
    for line in output:
        if re.match(r"(FAIL|PASS|clk_sel|clock switches|core clock phases|power-up|switch fr|"
                    r"cfg_clk_out|quiet window|U-plane beats)", line):
            print(line)
    print(f"run time: compile {compile_seconds:.0f} s, simulation {simulation_seconds:.1f} s")

    # Verdict
    problems = []
    if status != 0:
        problems.append(f"simulation exit {status}")
    if "PASS clock_switch bench" not in output:
        problems.append("no pass line from the bench")
    phase_line = next((line for line in output if line.startswith("core clock phases")), None)
    if phase_line is None:
        problems.append("no clock phase line")
    if not any(line.startswith("power-up:") for line in output):
        problems.append("no power-up line")
    shortest = {}
    for direction in ("fr2 to fr1", "fr1 to fr2"):
        line = next((line for line in output if line.startswith(f"switch {direction}:")), "")
        found = re.search(r": (\d+) switches, shortest high ([\d.]+) ns, shortest low ([\d.]+) ns",
                          line)
        if found is None or int(found.group(1)) == 0:
            problems.append(f"no switch {direction} measured")
        else:
            shortest[direction] = min(float(found.group(2)), float(found.group(3)))
    line = next((line for line in output if line.startswith("clk_sel returns")), "")
    found = re.search(r"returns (\d+), shortest high ([\d.]+) ns, shortest low ([\d.]+) ns, "
                      r"(\d+) high phases", line)
    if found is None or int(found.group(1)) != run.return_count:
        problems.append(f"clk_sel returns: {run.return_count} planned, line '{line}'")
    else:
        if run.return_count:
            shortest["returns"] = min(float(found.group(2)), float(found.group(3)))
        if int(found.group(4)):
            problems.append(f"{found.group(4)} core clock high phases of neither PLL")
    prbs_expected = prbs_good = 0
    if not os.path.isfile(uplane):
        problems.append("no U-plane beats file")
    else:
        found, prbs_expected, prbs_good = check_uplane(uplane, sections)
        problems.extend(found)
    start = arguments.start if arguments.rtl is None else "RTL"
    if start == "random":
        start = f"random, seed {arguments.seed}"
    phases = ", ".join(f"{direction} {value:.3f} ns" for direction, value in shortest.items())
    print(f"figures: start {start}, PRBs right {prbs_good} of {prbs_expected}, shortest core clock phase "
          f"{phases or 'not measured'}")
    if problems:
        for problem in problems[:10]:
            print(f"FAIL clock_switch: {problem}")
        sys.exit(1)
    print("clock_switch: pass")


if __name__ == "__main__":
    main()
