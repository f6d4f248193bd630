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


def simulate(work, sources, chains, defines=(), timeout=3600):
    work.mkdir(parents=True, exist_ok=True)
    name = work.name
    binary = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-s", "cgra_scan_tb", "-o", str(binary)]
    command += [f"-D{d}" for d in defines]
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
    return bool(lines) and lines[-1] == "SCAN PASS"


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
    return faults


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
    parser.add_argument("--self-test", nargs="?", const="tile", choices=("tile", "top"),
                        help="break chain 1 of the tile (default) or of the top's own segment, and pass "
                             "only if both the length check and the simulation fail")
    args = parser.parse_args()
    if args.self_test == "top":
        args.top = True
    args.tile_odb = database(args.tile_odb, args.tile_flow, "cgra_tile", args.stage)
    args.top_odb = database(args.top_odb, args.top_flow, "cgra_top", args.stage)
    args.build = args.build.absolute()
    os.chdir(ROOT)
    return args


def self_test(level, netlist, name, outputs, blocks, stored, faults_of, simulated_ok):
    """Verdict on a copy with one flop skipped: the length check and the simulation must both fail"""
    print(f"{level} chain {BROKEN} broken in {netlist}: {name} skipped")
    module = parse_netlist(netlist)[f"cgra_{level}"]
    try:
        faults = faults_of(module, trace_all(module, outputs, blocks), stored)
    except ChainError as error:
        faults = [str(error)]
    for fault in faults:
        print(f"{level} length check on the broken copy: {fault}")
    caught = bool(faults) and not simulated_ok
    if faults and simulated_ok:
        print(f"scan self-test: FAIL (the simulation passed a chain with {name} skipped)")
    elif not faults:
        print(f"scan self-test: FAIL (the length check passed a chain with {name} skipped)")
    else:
        print("scan self-test: PASS (the length check and the simulation both caught the broken chain)")
    return caught


def main():
    args = arguments()
    build = args.build
    checking = args.self_test is None
    if not checking:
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
    faults = top_faults(top, top_traced, top_stored)
    for fault in faults:
        print(f"scan top: {fault}")
    top_chains = [(length, invert) for _, length, invert in top_traced]
    sources = [tile_netlist, ROOT / "rtl/sim/fakeram_256x64.sv", models]

    # Self-test on a top copy with one flop of its own segment 1 skipped
    if args.self_test == "top":
        if faults:
            print("scan self-test: FAIL (the unbroken top already fails its length check)")
            return 1
        broken = build / "top_broken/cgra_top.v"
        broken.parent.mkdir(parents=True, exist_ok=True)
        name = break_chain(top_netlist, top_traced[BROKEN][0], broken)
        simulated_ok = simulate(build / "top_broken", [broken] + sources, top_chains,
                                defines=["SCAN_TOP"], timeout=7200)
        return 0 if self_test("top", broken, name, outputs, blocks, top_stored, top_faults, simulated_ok) else 1

    passed = simulate(build / "top", [top_netlist] + sources, top_chains, defines=["SCAN_TOP"], timeout=7200)
    print(f"scan top: {'PASS' if passed and not faults else 'FAIL'} ({args.top_odb}, "
          f"{time.monotonic() - started:.0f} s)")
    status |= bool(faults) or not passed
    return status


if __name__ == "__main__":
    sys.exit(main())
