#!/usr/bin/env python3
"""Scan chains of the tile and the top: lengths against the stitch and a shift in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 4
TILES = [f"u_tile{t}" for t in range(8)]
BROKEN = 1
BALANCE = 0.01
REGISTER_CLOCK = "reg_clk"


class ChainError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group()), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group()), text)
    return [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(text)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}   # pin -> list of bits, most significant first
        self.spans = {}  # pin -> (start, end) of the connection text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> (direction, msb, lsb)
        self.ranges = {}
        self.assigns = {}
        self.instances = []


def parse_range(tokens, i):
    """[msb:lsb] at tokens[i], or None"""
    if tokens[i][0] != "[":
        return None, i
    msb = int(tokens[i + 1][0])
    lsb = int(tokens[i + 3][0])
    return (msb, lsb), i + 5


def bits_of(module, name, rng):
    if rng is None:
        return [name]
    msb, lsb = rng
    step = -1 if msb >= lsb else 1
    return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]


def parse_expression(module, tokens, i):
    """One connection expression; returns its bits (MSB first) and the next index"""
    word = tokens[i][0]
    if word == "{":
        bits = []
        i += 1
        while tokens[i][0] != "}":
            if tokens[i][0] == ",":
                i += 1
                continue
            part, i = parse_expression(module, tokens, i)
            bits.extend(part)
        return bits, i + 1
    if word == ")":
        return [], i
    if "'" in word:
        return [word], i + 1
    if tokens[i + 1][0] == "[":
        if tokens[i + 3][0] == ":":
            rng = (int(tokens[i + 2][0]), int(tokens[i + 4][0]))
            return bits_of(module, word, rng), i + 6
        return [f"{word}[{tokens[i + 2][0]}]"], i + 4
    return bits_of(module, word, module.ranges.get(word)), i + 1


def parse_netlist(path):
    tokens = tokenize(path.read_text())
    modules = {}
    i = 0
    while i < len(tokens):
        if tokens[i][0] != "module":
            i += 1
            continue
        module = Module(tokens[i + 1][0])
        modules[module.name] = module
        while tokens[i][0] != ";":
            i += 1
        i += 1
        while tokens[i][0] != "endmodule":
            word = tokens[i][0]
            if word in ("input", "output", "inout", "wire"):
                rng, i = parse_range(tokens, i + 1)
                while tokens[i][0] != ";":
                    if tokens[i][0] != ",":
                        module.ranges[tokens[i][0]] = rng
                        if word != "wire":
                            module.ports[tokens[i][0]] = (word, rng)
                    i += 1
                i += 1
            elif word == "assign":
                left, i = parse_expression(module, tokens, i + 1)
                i += 1
                right, i = parse_expression(module, tokens, i)
                for lhs, rhs in zip(left, right):
                    module.assigns[lhs] = rhs
                i += 1
            else:
                instance = Instance(word, None)
                i += 1
                if tokens[i][0] == "#":
                    depth = 0
                    i += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[i][0], 0)
                        i += 1
                        if depth == 0:
                            break
                instance.name = tokens[i][0]
                i += 2
                while tokens[i][0] != ")":
                    if tokens[i][0] == ",":
                        i += 1
                        continue
                    pin = tokens[i + 1][0]
                    start = tokens[i + 3][1]
                    bits, i = parse_expression(module, tokens, i + 3)
                    instance.pins[pin] = bits
                    instance.spans[pin] = (start, tokens[i][1])
                    i += 1
                module.instances.append(instance)
                i += 2
        i += 1
    return modules


def cell_outputs(models):
    """Output pins of every cell model"""
    outputs = {}
    text = models.read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M):
        names = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), flags=re.M):
            names.update(n.strip() for n in declaration.split(","))
        outputs[match.group(1)] = names
    return outputs


# Chain tracing

def resolve(module, net):
    seen = set()
    while net in module.assigns and net not in seen:
        seen.add(net)
        net = module.assigns[net]
    return net


def drivers(module, outputs):
    driven = {}
    for instance in module.instances:
        pins = outputs.get(instance.cell)
        if pins is None:
            continue
        for pin, bits in instance.pins.items():
            if pin in pins:
                if len(bits) == 1:
                    driven[bits[0]] = (instance, pin)
                else:
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        driven[bit] = (instance, f"{pin}[{width - 1 - position}]")
    return driven


def pin_bit(instance, name):
    """The net on one bit of a pin written as NAME or NAME[i]"""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if name in instance.pins and len(instance.pins[name]) == 1:
        return instance.pins[name][0]
    if match and match.group(1) in instance.pins:
        bits = instance.pins[match.group(1)]
        return bits[len(bits) - 1 - int(match.group(2))]
    raise ChainError(f"{instance.name} has no pin {name}")


def single(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"{instance.name} ({instance.cell}) has nothing on {pin}")
    return bits[0]


def trace(module, outputs, chain, blocks=None):
    """Walk chain k back from scan_out[k] to scan_in[k]. Returns its elements
    from scan_in on, its flop count and whether it inverts."""
    driven = drivers(module, outputs)
    start = resolve(module, f"scan_in[{chain}]")
    net = resolve(module, f"scan_out[{chain}]")
    elements = []
    length = 0
    invert = 0
    while net != start:
        if len(elements) > 200000:
            raise ChainError(f"chain {chain} does not end at scan_in[{chain}]")
        if net not in driven:
            raise ChainError(f"chain {chain}: net {net} has no cell driving it")
        instance, pin = driven[net]
        cell = instance.cell
        if cell.startswith("SDF"):
            elements.append((instance, "SI"))
            length += 1
            invert ^= pin == "QN"
            net = single(instance, "SI")
        elif cell.startswith(("BUF", "HB")):
            elements.append((instance, "A"))
            net = single(instance, "A")
        elif cell.startswith("INV"):
            elements.append((instance, "A"))
            invert ^= 1
            net = single(instance, "A")
        elif cell.startswith(("DLL", "DHL")):
            elements.append((instance, "D"))
            net = single(instance, "D")
        elif blocks and cell in blocks and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            inner_length, inner_invert = blocks[cell][inner]
            elements.append((instance, f"scan_in[{inner}]"))
            length += inner_length
            invert ^= inner_invert
            net = pin_bit(instance, f"scan_in[{inner}]")
        else:
            raise ChainError(f"chain {chain}: {net} comes from {instance.name} ({cell}).{pin}, not a chain element")
        net = resolve(module, net)
    elements.reverse()
    return elements, length, invert


def clock_port(module, driven, instance):
    """The input port behind a flop's CLK pin through buffers and inverters, or None"""
    inputs = {name for name, (direction, _) in module.ports.items() if direction == "input"}
    net = resolve(module, single(instance, "CLK"))
    for _ in range(64):
        if net in inputs:
            return net
        if net not in driven:
            return None
        source, _ = driven[net]
        if not source.cell.startswith(("BUF", "HB", "INV", "CKINV")):
            return None
        net = resolve(module, single(source, "A"))
    return None


def register_flops(module, outputs):
    driven = drivers(module, outputs)
    return [instance for instance in module.instances
            if instance.cell.startswith("SDF") and clock_port(module, driven, instance) == REGISTER_CLOCK]


def positions(traced, blocks):
    """Chain and position from scan_in (first flop 1) of each of the top's own flops"""
    found = {}
    for k, (elements, _, _) in enumerate(traced):
        position = 0
        for instance, pin in elements:
            if instance.cell.startswith("SDF"):
                position += 1
                found[instance.name] = (k, position)
            elif blocks and instance.cell in blocks:
                position += blocks[instance.cell][int(pin[len("scan_in["):-1])][0]
    return found


def spans(numbers):
    ranges = []
    for number in sorted(numbers):
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ", ".join(f"{first}-{last}" if first != last else f"{first}" for first, last in ranges)


def break_chain(netlist, elements, broken):
    """Copy of the netlist in which the middle flop of the chain is skipped: the
    flop after it takes the skipped flop's scan input"""
    flops = [e[0] for e in elements if e[0].cell.startswith("SDF")]
    if len(flops) < 3:
        raise ChainError("chain too short to break")
    middle = len(flops) // 2
    skipped = flops[middle - 1]
    start, end = flops[middle].spans["SI"]
    text = netlist.read_text()
    broken.write_text(text[:start] + single(skipped, "SI") + " " + text[end:])
    return skipped.name


def cut_scan_input(netlist, flop, cut):
    """Copy of the netlist with one flop's SI tied low"""
    start, end = flop.spans["SI"]
    text = netlist.read_text()
    cut.write_text(text[:start] + "1'b0 " + text[end:])


# Tools

def run(command, log, **kwargs):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, **kwargs)
    return result.returncode


def write_netlist(odb, netlist):
    """Verilog of a database, and the chain lengths its stitch script stored"""
    netlist.parent.mkdir(parents=True, exist_ok=True)
    properties = netlist.with_suffix(".chains")
    properties.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist), SCAN_PROPERTIES=str(properties))
    log = netlist.with_suffix(".openroad.log")
    code = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                str(ROOT / "tests/scan/write_netlist.tcl")], log, env=env, timeout=900)
    if code != 0 or not netlist.exists() or not properties.exists():
        raise ChainError(f"openroad could not write {netlist} (see {log})")
    stored = properties.read_text().split()
    if not stored:
        raise ChainError(f"{odb} holds no cgra_scan_chains property")
    if len(stored) != CHAINS or not all(s.isdigit() for s in stored):
        raise ChainError(f"{odb}: cgra_scan_chains is '{' '.join(stored)}', not {CHAINS} lengths")
    return [int(s) for s in stored]


def simulate(work, sources, chains, defines=(), timeout=3600, watch=None):
    work.mkdir(parents=True, exist_ok=True)
    name = work.name
    binary = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-s", "cgra_scan_tb", "-o", str(binary)]
    command += [f"-D{d}" for d in defines]
    if watch is not None:
        (work / "reg_clk_flops.svh").write_text(watch)
        command += ["-DSCAN_WATCH", f"-I{work}"]
    command += [str(ROOT / "tests/scan/cgra_scan_tb.sv")] + [str(s) for s in sources]
    if run(command, work / "iverilog.log", timeout=1800) != 0:
        print(f"{name}: does not compile, see {work / 'iverilog.log'}")
        return False
    plusargs = []
    for k, (length, invert) in enumerate(chains):
        plusargs += [f"+length{k}={length}", f"+invert{k}={invert}"]
    try:
        run(["vvp", "-n", str(binary)] + plusargs, work / "sim.log", timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{name}: SCAN FAIL (simulation ran past {timeout // 60} minutes)")
        return False
    lines = [line for line in (work / "sim.log").read_text().splitlines()
             if line.strip() and "$finish called" not in line]
    for line in lines:
        if line.startswith("SCAN"):
            print(f"{name}: {line}")
    if watch is not None and not any(line.startswith("SCAN reg_clk flops:") for line in lines):
        print(f"{name}: SCAN FAIL (no count of the reg_clk flops' changes in {work / 'sim.log'})")
        return False
    return bool(lines) and lines[-1] == "SCAN PASS"


def watch_file(netlist, flops, placed, outputs):
    """Bench include with the output of every scan flop on reg_clk, in chain order"""
    order = sorted(flops, key=lambda flop: placed.get(flop.name, (CHAINS, 0)))
    lines = [f"// Generated by tests/scan/run.py from {netlist}: the top's scan flops on {REGISTER_CLOCK}",
             f"localparam int WATCHED = {len(order)};",
             "",
             "wire [WATCHED-1:0] watched;"]
    for index, flop in enumerate(order):
        pin = sorted(outputs[flop.cell])[0]
        reference = f"{flop.name} " if flop.name.startswith("\\") else flop.name
        lines.append(f"assign watched[{index}] = dut.{reference}.{pin};")

    lines += ["", "function automatic string watched_name(int index);", "  case (index)"]
    for index, flop in enumerate(order):
        text = flop.name.removeprefix("\\").replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'    {index}: return "{text}";')
    lines += ["  endcase", '  return "";', "endfunction"]

    lines += ["", "function automatic int watched_chain(int index);", "  case (index)"]
    for k in range(CHAINS + 1):
        members = [str(index) for index, flop in enumerate(order) if placed.get(flop.name, (CHAINS,))[0] == k]
        if members:
            lines.append(f"    {', '.join(members)}: return {k};")
    lines += ["  endcase", f"  return {CHAINS};", "endfunction"]
    return "\n".join(lines) + "\n"


def trace_all(module, outputs, blocks=None):
    return [trace(module, outputs, k, blocks) for k in range(CHAINS)]


def scan_flops(module):
    return sum(1 for instance in module.instances if instance.cell.startswith("SDF"))


# Checks of a traced netlist against the stored lengths; each returns a list of faults

def tile_faults(tile, traced, stored):
    faults = []
    lengths = [length for _, length, _ in traced]
    if lengths != stored:
        faults.append(f"traced lengths {lengths}, stored {stored}")
    if sum(lengths) != scan_flops(tile):
        faults.append(f"{sum(lengths)} flops on chains, {scan_flops(tile)} scan flops in the tile")
    return faults


def top_faults(top, traced, stored):
    """Chain k must pass u_tile0 to u_tile7 in order, then only the top's own segment"""
    faults = []
    own = []
    for k, (elements, _, _) in enumerate(traced):
        tiles = [e[0].name for e in elements if e[0].cell == "cgra_tile"]
        if tiles != TILES:
            faults.append(f"chain {k} passes {' '.join(tiles) or 'no tile'}")
        last_tile = max((i for i, e in enumerate(elements) if e[0].cell == "cgra_tile"), default=-1)
        early = sum(1 for e in elements[:last_tile] if e[0].cell.startswith("SDF"))
        if early:
            faults.append(f"chain {k} has {early} of the top's flops ahead of its last tile")
        own.append(sum(1 for e in elements if e[0].cell.startswith("SDF")))
    if own != stored:
        faults.append(f"traced top segments {own}, stored {stored}")
    if sum(own) != scan_flops(top):
        faults.append(f"{sum(own)} top flops on chains, {scan_flops(top)} scan flops in the top")
    spread = imbalance(traced)
    if spread > BALANCE:
        faults.append(f"the longest chain is {100 * spread:.2f}% longer than the shortest, "
                      f"more than {100 * BALANCE:.0f}%")
    return faults


def imbalance(traced):
    lengths = [length for _, length, _ in traced]
    return max(lengths) / min(lengths) - 1 if min(lengths) > 0 else float("inf")


def register_faults(traced, flops, placed):
    """Per chain, the top's scan flops on reg_clk and where they sit"""
    for k, (elements, length, _) in enumerate(traced):
        here = sorted(placed[flop.name][1] for flop in flops if placed.get(flop.name, (None,))[0] == k)
        text = f"top chain {k}: {len(here)} flops on {REGISTER_CLOCK}"
        if here:
            ahead = length - sum(1 for e in elements if e[0].cell.startswith("SDF"))
            text += (f", positions {spans(here)} of {length} from scan_in "
                     f"({spans(p - ahead for p in here)} of the top's own {length - ahead})")
        print(text)
    loose = [flop.name for flop in flops if flop.name not in placed]
    if loose:
        print(f"top: {len(loose)} scan flops on {REGISTER_CLOCK} on no chain, such as {loose[0]}")
    if len(loose) == len(flops):
        return [f"no scan flop on {REGISTER_CLOCK} on any chain"]
    return []


def describe(level, traced):
    for k, (elements, length, invert) in enumerate(traced):
        own = sum(1 for e in elements if e[0].cell.startswith("SDF"))
        latches = sum(1 for e in elements if e[0].cell.startswith(("DLL", "DHL")))
        tiles = sum(1 for e in elements if e[0].cell == "cgra_tile")
        others = len(elements) - own - latches - tiles
        text = f"{level} chain {k}: {length} flops"
        if tiles:
            text += f" ({tiles} tiles and {own} of the top's own)"
        print(f"{text}, {latches} lockup latches, {others} buffers or inverters, "
              f"{'inverting' if invert else 'not inverting'}")


# Databases

def database(explicit, flow, design, stage):
    """The given database, or the stage's database in a flow's work folder.
    Stage auto takes 6_final when it is there and 3_place otherwise."""
    if explicit:
        chosen = Path(explicit)
    else:
        results = Path(flow) / "results/asap7" / design / "base"
        chosen = results / f"{stage}.odb"
        if stage == "auto":
            final = results / "6_final.odb"
            chosen = final if final.exists() else results / "3_place.odb"
    chosen = chosen.absolute()
    return chosen.relative_to(ROOT) if chosen.is_relative_to(ROOT) else chosen


def arguments():
    environment = os.environ.get
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-flow", type=Path, default=environment("TILE_FLOW", ROOT / "build/flow_tile"),
                        help="the tile flow's work folder (env TILE_FLOW, default build/flow_tile)")
    parser.add_argument("--top-flow", type=Path, default=environment("TOP_FLOW", ROOT / "build/flow_top"),
                        help="the top flow's work folder (env TOP_FLOW, default build/flow_top)")
    parser.add_argument("--stage", default=environment("FLOW_STAGE", "auto"),
                        help="database stage in both folders, such as 3_place or 6_final; auto takes "
                             "6_final when present, else 3_place (env FLOW_STAGE)")
    parser.add_argument("--tile-odb", type=Path, default=environment("TILE_ODB"),
                        help="the tile's database, in place of the stage's (env TILE_ODB)")
    parser.add_argument("--top-odb", type=Path, default=environment("TOP_ODB"),
                        help="the top's database, in place of the stage's (env TOP_ODB)")
    parser.add_argument("--top", action="store_true",
                        help="the top must run: a missing top database fails")
    parser.add_argument("--build", type=Path, default=environment("SCAN_BUILD", ROOT / "build/checks_sim/scan"),
                        help="work folder (env SCAN_BUILD, default build/checks_sim/scan)")
    parser.add_argument("--self-test", nargs="?", const="tile", choices=("tile", "top", "top-new"),
                        help="break chain 1 of the tile (default) or of the top's own segment, or cut the "
                             "scan input of its middle flop on reg_clk (top-new), and pass only if both "
                             "the length check and the simulation fail")
    args = parser.parse_args()
    if args.self_test in ("top", "top-new"):
        args.top = True
    args.tile_odb = database(args.tile_odb, args.tile_flow, "cgra_tile", args.stage)
    args.top_odb = database(args.top_odb, args.top_flow, "cgra_top", args.stage)
    args.build = args.build.absolute()
    os.chdir(ROOT)
    return args


def self_test(level, netlist, name, outputs, blocks, stored, faults_of, simulated_ok, change=None):
    """Verdict on a copy with one flop skipped or cut off: the length check and the simulation must both fail"""
    change = change or f"{name} skipped"
    print(f"{level} chain {BROKEN} broken in {netlist}: {change}")
    module = parse_netlist(netlist)[f"cgra_{level}"]
    try:
        faults = faults_of(module, trace_all(module, outputs, blocks), stored)
    except ChainError as error:
        faults = [str(error)]
    for fault in faults:
        print(f"{level} length check on the broken copy: {fault}")
    caught = bool(faults) and not simulated_ok
    if faults and simulated_ok:
        print(f"scan self-test: FAIL (the simulation passed a chain with {change})")
    elif not faults:
        print(f"scan self-test: FAIL (the length check passed a chain with {change})")
    else:
        print("scan self-test: PASS (the length check and the simulation both caught the broken chain)")
    return caught


def main():
    args = arguments()
    build = args.build
    checking = args.self_test is None
    if args.self_test == "top-new":
        print(f"scan self-test: chain {BROKEN} of the top with one {REGISTER_CLOCK} flop's scan input cut must fail")
    elif not checking:
        print(f"scan self-test: chain {BROKEN} of the {args.self_test} with one flop skipped must fail")
    started = time.monotonic()

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"scan: {tool} not found")
            return 1
    if not args.tile_odb.exists():
        print(f"scan tile: FAIL (no {args.tile_odb})")
        return 1
    if args.top and not args.top_odb.exists():
        print(f"scan top: FAIL (no {args.top_odb})")
        return 1

    build.mkdir(parents=True, exist_ok=True)
    models = build / "asap7_cells.v"
    if run([str(ROOT / "tests/models/kit_cells.sh"), str(models)], build / "kit_cells.log") != 0:
        print(f"scan: the kit's cell models could not be prepared, see {build / 'kit_cells.log'}")
        return 1
    outputs = cell_outputs(models)

    # Tile
    print(f"scan tile: {args.tile_odb}")
    tile_netlist = build / "tile/cgra_tile.v"
    try:
        tile_stored = write_netlist(args.tile_odb, tile_netlist)
        tile = parse_netlist(tile_netlist)["cgra_tile"]
        traced = trace_all(tile, outputs)
    except (ChainError, subprocess.TimeoutExpired) as error:
        print(f"scan tile: FAIL ({error})")
        return 1
    tile_chains = [(length, invert) for _, length, invert in traced]
    describe("tile", traced)
    print(f"tile lengths stored in the database: {tile_stored}")
    faults = tile_faults(tile, traced, tile_stored)
    for fault in faults:
        print(f"scan tile: {fault}")
    status = int(bool(faults))

    # Self-test on a tile copy with one flop of chain 1 skipped, the expected
    # lengths and polarities staying as traced on the original
    if args.self_test == "tile":
        if faults:
            print("scan self-test: FAIL (the unbroken tile already fails its length check)")
            return 1
        broken = build / "tile_broken/cgra_tile.v"
        broken.parent.mkdir(parents=True, exist_ok=True)
        name = break_chain(tile_netlist, traced[BROKEN][0], broken)
        simulated_ok = simulate(build / "tile_broken", [broken, models], tile_chains)
        return 0 if self_test("tile", broken, name, outputs, None, tile_stored, tile_faults, simulated_ok) else 1

    if checking:
        passed = simulate(build / "tile", [tile_netlist, models], tile_chains)
        print(f"scan tile: {'PASS' if passed and not faults else 'FAIL'} ({args.tile_odb}, "
              f"{time.monotonic() - started:.0f} s)")
        status |= not passed

    # Top, through chain k of every tile and the top's own segment
    if not args.top_odb.exists():
        print(f"scan top: not run (no {args.top_odb})")
        return status
    print(f"scan top: {args.top_odb}, with the tile of {args.tile_odb}")
    top_netlist = build / "top/cgra_top.v"
    outputs["cgra_tile"] = {port for port, (direction, _) in tile.ports.items() if direction == "output"}
    blocks = {"cgra_tile": tile_chains}
    try:
        top_stored = write_netlist(args.top_odb, top_netlist)
        top = parse_netlist(top_netlist)["cgra_top"]
        top_traced = trace_all(top, outputs, blocks)
    except (ChainError, subprocess.TimeoutExpired) as error:
        print(f"scan top: FAIL ({error})")
        return 1
    describe("top", top_traced)
    print(f"top segment lengths stored in the database: {top_stored}")
    print(f"top chain lengths: {' '.join(str(length) for _, length, _ in top_traced)} "
          f"(longest {100 * imbalance(top_traced):.2f}% over the shortest)")
    faults = top_faults(top, top_traced, top_stored)
    flops = register_flops(top, outputs)
    placed = positions(top_traced, blocks)
    new_faults = register_faults(top_traced, flops, placed)
    for fault in faults + new_faults:
        print(f"scan top: {fault}")
    top_chains = [(length, invert) for _, length, invert in top_traced]
    sources = [tile_netlist, ROOT / "rtl/sim/fakeram_256x64.sv", models]
    watch = watch_file(top_netlist, flops, placed, outputs) if flops else None

    # Self-test on a top copy with the scan input of chain 1's middle reg_clk flop tied low
    if args.self_test == "top-new":
        if faults or new_faults:
            print("scan self-test: FAIL (the unbroken top already fails its checks)")
            return 1
        chain = sorted((placed[f.name][1], f) for f in flops if placed.get(f.name, (None,))[0] == BROKEN)
        if not chain:
            print(f"scan self-test: FAIL (top chain {BROKEN} has no flop on {REGISTER_CLOCK})")
            return 1
        middle = len(chain) // 2
        position, flop = chain[middle]
        cut = build / "top_cut/cgra_top.v"
        cut.parent.mkdir(parents=True, exist_ok=True)
        cut_scan_input(top_netlist, flop, cut)
        change = (f"the scan input of {flop.name} cut ({REGISTER_CLOCK} flop {middle + 1} of {len(chain)}, "
                  f"position {position}, SI tied to 1'b0)")
        simulated_ok = simulate(build / "top_cut", [cut] + sources, top_chains,
                                defines=["SCAN_TOP"], timeout=7200, watch=watch)
        return 0 if self_test("top", cut, flop.name, outputs, blocks, top_stored, top_faults, simulated_ok,
                              change) else 1

    # Self-test on a top copy with one flop of its own segment 1 skipped
    if args.self_test == "top":
        if faults:
            print("scan self-test: FAIL (the unbroken top already fails its length check)")
            return 1
        broken = build / "top_broken/cgra_top.v"
        broken.parent.mkdir(parents=True, exist_ok=True)
        name = break_chain(top_netlist, top_traced[BROKEN][0], broken)
        simulated_ok = simulate(build / "top_broken", [broken] + sources, top_chains,
                                defines=["SCAN_TOP"], timeout=7200, watch=watch)
        return 0 if self_test("top", broken, name, outputs, blocks, top_stored, top_faults, simulated_ok) else 1

    passed = simulate(build / "top", [top_netlist] + sources, top_chains, defines=["SCAN_TOP"], timeout=7200,
                      watch=watch)
    faults += new_faults
    print(f"scan top: {'PASS' if passed and not faults else 'FAIL'} ({args.top_odb}, "
          f"{time.monotonic() - started:.0f} s)")
    status |= bool(faults) or not passed
    return status


if __name__ == "__main__":
    sys.exit(main())
