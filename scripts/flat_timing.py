#!/usr/bin/env python3
"""Flat timing of cgra_top against its timing on the tile models, at one corner.

Exit 0 when every tile-boundary slack agrees within the limit, 1 when some do
not, 2 when the comparison cannot be made.
"""

import argparse
import csv
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))


class Trouble(Exception):
    pass


def run_view(view, args, out):
    table = os.path.join(out, f"{view}_{args.corner}.tsv")
    log = os.path.join(out, f"{view}_{args.corner}.log")
    for stale in (table, log):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ,
               FLAT_VIEW=view, FLAT_CORNER=args.corner, FLAT_OUT=table,
               FLAT_CLOCK_OUT=os.path.join(out, f"clock_{args.corner}.tsv"),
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
        if reader.fieldnames != ["clock", "pin", "latency"]:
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
        clock_within = array_clock(os.path.join(args.out, f"clock_{args.corner}.tsv"),
                                   args.latency_limit, args.skew_limit)
    except (Trouble, OSError, subprocess.TimeoutExpired) as error:
        print(f"flat_timing: cannot compare: {error}")
        return 2

    # Table of every compared slack
    with open(os.path.join(args.out, f"compare_{args.corner}.tsv"), "w") as handle:
        handle.write("tile\tpin\tdirection\tcheck\tflat\tmodel\tdifference\tfrom_port\n")
        for (tile, pin), direction, check, a, b, difference, port in results:
            shown = "one view only" if difference is None else f"{difference:.3f}"
            handle.write(f"{tile}\t{pin}\t{direction}\t{check}\t{a}\t{b}\t{shown}\t{int(port)}\n")

    # Paths from a top input port count from the mean clock arrival, which in the
    # flat session takes in the tiles' registers as well, so they are listed apart.
    judged = [r for r in results if not r[6]]
    ported = [r for r in results if r[6]]
    compared = [r for r in judged if r[5] is not None]
    lonely = [r for r in judged if r[5] is None]
    over = [r for r in compared if abs(r[5]) > args.limit]

    print(f"Flat against model timing at {args.corner}, {args.tile_lib}")
    print(f"{'pins':>8} {'check':>6} {'compared':>9} {'worst':>9} {'mean':>8} {'over':>6}")
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            found = [r[5] for r in compared if r[1] == direction and r[2] == check]
            if not found:
                print(f"{direction:>8} {check:>6} {0:>9}")
                continue
            worst = max(found, key=abs)
            count = sum(1 for d in found if abs(d) > args.limit)
            print(f"{direction:>8} {check:>6} {len(found):>9} {worst:>9.2f} {sum(found) / len(found):>8.2f} {count:>6}")
    print("Worst differences (model - flat, ps):")
    for (tile, pin), direction, check, a, b, difference, _ in sorted(compared, key=lambda r: -abs(r[5]))[:12]:
        print(f"  {tile}/{pin:<18} {direction:<6} {check:<5} flat {a:9.2f}  model {b:9.2f}  {difference:+8.2f}")
    for (tile, pin), direction, check, a, b, _, _ in lonely[:12]:
        print(f"  {tile}/{pin:<18} {direction:<6} {check:<5} constrained in one view only (flat {a}, model {b})")
    for (tile, pin), direction, check, a, b, difference, _ in ported:
        shown = "one view only" if difference is None else f"{difference:+.2f}"
        print(f"  not judged, from a top port: {tile}/{pin} {check} flat {a} model {b} ({shown})")
    if not compared:
        print("flat_timing: no slack compared")
        return 2
    worst = max(compared, key=lambda r: abs(r[5]))
    print(f"worst difference {worst[5]:+.2f} ps at {worst[0][0]}/{worst[0][1]} {worst[2]}; "
          f"{len(over)} of {len(compared)} over {args.limit:g} ps; {len(lonely)} in one view only; "
          f"{len(ported)} from top ports not judged")
    return 1 if over or lonely or not clock_within else 0


if __name__ == "__main__":
    sys.exit(main())
