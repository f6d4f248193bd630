#!/usr/bin/env python3
"""Flat timing of cgra_top against its timing on the tile models, at one corner.

Exit 0 when every tile-boundary slack and each tile's insertion delay agree within
the limit and the array's clock keeps its bounds, 1 when not, 2 when the comparison
cannot be made.
"""

import argparse
import csv
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from liberty_tables import ParseError, cell_pins, parse_liberty

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))


class Trouble(Exception):
    pass


def run_view(view, args, out):
    table = os.path.join(out, f"{view}_{args.corner}.tsv")
    log = os.path.join(out, f"{view}_{args.corner}.log")
    reference = os.path.join(out, f"reference_{view}_{args.corner}.tsv")
    for stale in (table, log, reference):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ,
               FLAT_VIEW=view, FLAT_CORNER=args.corner, FLAT_OUT=table,
               FLAT_CLOCK_OUT=os.path.join(out, f"clock_{args.corner}.tsv"), FLAT_REFERENCE_OUT=reference,
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=args.top_spef,
               FLAT_TILE_NETLIST=args.tile_netlist or "", FLAT_TILE_SPEF=args.tile_spef or "",
               FLAT_TILE_LIB=args.tile_lib or "", PROJECT_ROOT=ROOT)
    env.setdefault("PLATFORM_DIR", os.path.join(env.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    with open(log, "w") as handle:
        result = subprocess.run([args.sta, "-no_splash", "-exit", os.path.join(ROOT, "scripts/flat_timing.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    text = open(log).read()
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors or "boundary pins written" not in text:
        raise Trouble(f"{view} session failed (exit {result.returncode}): "
                      f"{errors[0] if errors else 'no boundary report'}; see {log}")
    return read_table(table)


def read_table(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["tile", "pin", "direction", "port", "pins", "setup", "hold"]:
            raise Trouble(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            key = (row["tile"], row["pin"])
            if key in rows:
                raise Trouble(f"{path}: {key} twice")
            for check in ("setup", "hold"):
                if row[check] != "none":
                    try:
                        row[check] = float(row[check])
                    except ValueError:
                        raise Trouble(f"{path}: {key} {check} slack {row[check]!r} is not a number")
            rows[key] = row
    if not rows:
        raise Trouble(f"{path}: no boundary pins")
    return rows


def compare(flat, model):
    """(pin, direction, check, flat, model, difference or None, from a top port)"""
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise Trouble(f"the views list different boundary pins, e.g. {only[:3]}")
    results = []
    for key in sorted(flat):
        port = flat[key]["port"] == "1" or model[key]["port"] == "1"
        for check in ("setup", "hold"):
            a, b = flat[key][check], model[key][check]
            direction = flat[key]["direction"]
            if a == "none" and b == "none":
                continue
            difference = None if "none" in (a, b) else b - a
            results.append((key, direction, check, a, b, difference, port))
    return results


def array_clock(path, latency_limit, skew_limit):
    """Latency and skew of clk over every register of the array, from the flat session"""
    if not os.path.isfile(path):
        raise Trouble(f"{path} is missing")
    values = {"top": [], "tiles": []}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["clock", "pin", "latency", "early", "late"]:
            raise Trouble(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            if row["clock"] != "clk":
                continue
            try:
                latency = float(row["latency"])
            except ValueError:
                raise Trouble(f"{path}: latency {row['latency']!r} is not a number")
            values["tiles" if row["pin"].startswith("u_tile") else "top"].append((latency, row["pin"]))
    if not values["top"] or not values["tiles"]:
        raise Trouble(f"{path}: no clk sinks in the top or in the tiles")
    every = values["top"] + values["tiles"]
    for part, found in list(values.items()) + [("array", every)]:
        low, high = min(found), max(found)
        print(f"clk {part:>5}: {len(found):6d} sinks, latency {low[0]:6.1f} to {high[0]:6.1f} ps, "
              f"skew {high[0] - low[0]:5.1f} ps (earliest {low[1]}, latest {high[1]})")
    low, high = min(every), max(every)
    within = high[0] <= latency_limit and high[0] - low[0] <= skew_limit
    print(f"array clock {'within' if within else 'misses'} {latency_limit:g} ps latency and {skew_limit:g} ps skew")
    return within


def read_references(path):
    """{(kind, clock, pin): (early, late, slew)} in ps"""
    if not os.path.isfile(path):
        raise Trouble(f"{path} is missing")
    found = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["kind", "clock", "pin", "early", "late", "slew"]:
            raise Trouble(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            try:
                found[(row["kind"], row["clock"], row["pin"])] = tuple(float(row[c]) for c in ("early", "late", "slew"))
            except ValueError:
                raise Trouble(f"{path}: {row['pin']} has an arrival or slew that is not a number")
    return found


def reference_shift(flat, model, clock):
    """(early, late) arrival of the model's port reference less the flat one's"""
    pick = {}
    for view, found in (("flat", flat), ("model", model)):
        chosen = [(pin, times) for (kind, name, pin), times in found.items() if kind == "reference" and name == clock]
        if len(chosen) != 1:
            raise Trouble(f"the {view} session names {len(chosen)} references of {clock}")
        pick[view] = chosen[0]
    shift = tuple(m - f for m, f in zip(pick["model"][1][:2], pick["flat"][1][:2]))
    return pick, shift


def tree_paths(path):
    """{min, max: (slews, delays)}: the tile model's insertion delay of a rising clock edge, ps"""
    try:
        library = parse_liberty(open(path).read())
        _, pins = cell_pins(library)
    except ParseError as error:
        raise Trouble(f"{path}: {error}")
    if "clk" not in pins:
        raise Trouble(f"{path}: no clk pin")
    templates = {g.args[0]: g for g in library.groups if g.kind == "lu_table_template" and g.args}
    found = {}
    for timing in (g for g in pins["clk"].groups if g.kind == "timing"):
        kind = timing.attributes.get("timing_type", [""])[0]
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        tables = [g for g in timing.groups if g.kind == "cell_rise"]
        if len(tables) != 1 or not tables[0].args:
            raise Trouble(f"{path}: {kind} has no single cell_rise")
        table = tables[0]
        try:
            delays = [float(v) for v in table.complex["values"][0][0][1].strip('"').split(",")]
            if table.args[0] == "scalar":
                slews = [0.0]
            else:
                index = table.complex.get("index_1") or templates[table.args[0]].complex["index_1"]
                slews = [float(v) for v in index[0][0][1].strip('"').split(",")]
        except (KeyError, IndexError, ValueError):
            raise Trouble(f"{path}: {kind} cell_rise cannot be read")
        if len(slews) != len(delays):
            raise Trouble(f"{path}: {kind} has {len(delays)} values on {len(slews)} slews")
        found[kind.split("_")[0]] = (slews, delays)
    if set(found) != {"min", "max"}:
        raise Trouble(f"{path}: clk lacks a min or max clock tree path")
    return found


def at_slew(table, slew):
    """A one-axis table at a slew, linear between points and beyond the ends as a timer takes it"""
    slews, delays = table
    if len(slews) == 1:
        return delays[0]
    index = max(1, min(len(slews) - 1, sum(1 for s in slews if s < slew)))
    low, high = slews[index - 1], slews[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (slew - low) / (high - low)


def insertion_delays(clock_path, pins, stated, derate):
    """[(tile, side, flat insertion delay, the model's)]: the earliest and latest arrival at
    each tile's registers in the flat session less that at its clock pin on the models,
    with the derate taken off as the model's clock tree paths are written without it"""
    arrivals = {}
    with open(clock_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["clock"] == "clk" and row["pin"].startswith("u_tile"):
                try:
                    times = (float(row["early"]), float(row["late"]))
                except ValueError:
                    raise Trouble(f"{clock_path}: {row['pin']} early {row['early']!r} or late {row['late']!r}")
                arrivals.setdefault(row["pin"].split("/")[0], []).append(times)
    found = []
    for (kind, clock, pin), (early, late, slew) in sorted(pins.items()):
        if kind != "clock_pin":
            continue
        tile = pin.split("/")[0]
        if tile not in arrivals:
            raise Trouble(f"{clock_path}: no register of {tile}")
        earliest = (min(a[0] for a in arrivals[tile]) - early) / (1 - derate)
        latest = (max(a[1] for a in arrivals[tile]) - late) / (1 + derate)
        found.append((tile, "min", earliest, at_slew(stated["min"], slew)))
        found.append((tile, "max", latest, at_slew(stated["max"], slew)))
    if not found:
        raise Trouble("the model session wrote no tile clock pins")
    return found


def pin_class(pin, direction, check):
    if pin.startswith("scan_"):
        return f"scan {check}"
    return f"{direction} {check}"


CLASSES = ["input setup", "input hold", "output setup", "output hold", "scan setup", "scan hold",
           "clock pin min", "clock pin max"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["ss", "tt", "ff"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    parser.add_argument("--latency-limit", type=float, default=595.0, help="ps, clk port to any register")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps, over the whole array")
    parser.add_argument("--derate", type=float, default=0.05,
                        help="the constraints' OCV derate, taken off the flat insertion delays")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse-flat", action="store_true",
                        help="take the flat table of an earlier run in --out instead of timing it again")
    args = parser.parse_args()

    try:
        for name in ("top_netlist", "top_spef", "tile_netlist", "tile_spef", "tile_lib"):
            path = getattr(args, name)
            if not os.path.isfile(path):
                raise Trouble(f"{name.replace('_', '-')} {path} is missing")
            setattr(args, name, os.path.abspath(path))
        os.makedirs(args.out, exist_ok=True)
        views = ["model"] if args.reuse_flat else ["flat", "model"]
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
            futures = {view: pool.submit(run_view, view, args, args.out) for view in views}
            tables = {view: future.result() for view, future in futures.items()}
        if args.reuse_flat:
            tables["flat"] = read_table(os.path.join(args.out, f"flat_{args.corner}.tsv"))
        results = compare(tables["flat"], tables["model"])
        clock_path = os.path.join(args.out, f"clock_{args.corner}.tsv")
        references = {view: read_references(os.path.join(args.out, f"reference_{view}_{args.corner}.tsv"))
                      for view in ("flat", "model")}
        picked, shift = reference_shift(references["flat"], references["model"], "clk")
        insertion = insertion_delays(clock_path, references["model"], tree_paths(args.tile_lib), args.derate)
        clock_within = array_clock(clock_path, args.latency_limit, args.skew_limit)
    except (Trouble, OSError, subprocess.TimeoutExpired) as error:
        print(f"flat_timing: cannot compare: {error}")
        return 2

    # Paths from a top input port count from each view's register nearest the mean
    # clock arrival, so the model's lead or lag there is taken out of their difference.
    adjusted = []
    for key, direction, check, a, b, difference, port in results:
        if port and difference is not None:
            difference += shift[1] if check == "setup" else -shift[0]
        adjusted.append((key, direction, check, a, b, difference, port))
    results = adjusted

    # Table of every compared slack
    with open(os.path.join(args.out, f"compare_{args.corner}.tsv"), "w") as handle:
        handle.write("tile\tpin\tdirection\tcheck\tflat\tmodel\tdifference\tfrom_port\n")
        for (tile, pin), direction, check, a, b, difference, port in results:
            shown = "one view only" if difference is None else f"{difference:.3f}"
            handle.write(f"{tile}\t{pin}\t{direction}\t{check}\t{a}\t{b}\t{shown}\t{int(port)}\n")

    compared = [r for r in results if r[5] is not None]
    lonely = [r for r in results if r[5] is None]
    over = [r for r in compared if abs(r[5]) > args.limit]

    # Tile clock pins, model insertion delay against the flat registers
    tree = [(tile, side, flat, model, model - flat) for tile, side, flat, model in insertion]
    tree_over = [r for r in tree if abs(r[4]) > args.limit]

    print(f"Flat against model timing at {args.corner}, {args.tile_lib}")
    for view in ("flat", "model"):
        pin, (early, late, _) = picked[view]
        print(f"clk port reference, {view}: {pin} at {early:.2f} to {late:.2f} ps")
    print(f"{'class':>14} {'compared':>9} {'worst':>9} {'mean':>8} {'over':>6}")
    for name in CLASSES:
        if name.startswith("clock pin"):
            found = [r[4] for r in tree if r[1] == name.split()[-1]]
        else:
            found = [r[5] for r in compared if pin_class(r[0][1], r[1], r[2]) == name]
        if not found:
            print(f"{name:>14} {0:>9}")
            continue
        worst = max(found, key=abs)
        count = sum(1 for d in found if abs(d) > args.limit)
        print(f"{name:>14} {len(found):>9} {worst:>9.2f} {sum(found) / len(found):>8.2f} {count:>6}")
    print("Worst differences (model - flat, ps):")
    for (tile, pin), direction, check, a, b, difference, port in sorted(compared, key=lambda r: -abs(r[5]))[:12]:
        note = "  from a top port" if port else ""
        print(f"  {tile}/{pin:<18} {direction:<6} {check:<5} flat {a:9.2f}  model {b:9.2f}  {difference:+8.2f}{note}")
    for (tile, pin), direction, check, a, b, _, _ in lonely[:12]:
        print(f"  {tile}/{pin:<18} {direction:<6} {check:<5} constrained in one view only (flat {a}, model {b})")
    for tile, side, flat, model, difference in tree:
        if abs(difference) > args.limit:
            print(f"  {tile}/clk insertion delay {side}: flat {flat:.2f}, model {model:.2f} ({difference:+.2f})")
    if not compared:
        print("flat_timing: no slack compared")
        return 2
    worst = max(compared, key=lambda r: abs(r[5]))
    print(f"worst difference {worst[5]:+.2f} ps at {worst[0][0]}/{worst[0][1]} {worst[2]}; "
          f"{len(over)} of {len(compared)} over {args.limit:g} ps; {len(lonely)} in one view only; "
          f"{len(tree_over)} of {len(tree)} insertion delays over {args.limit:g} ps")
    return 1 if over or lonely or tree_over or not clock_within else 0


if __name__ == "__main__":
    sys.exit(main())
