#!/usr/bin/env python3
"""Flat timing check: fails on tile models with a planted fault, against an earlier run's flat session."""

import argparse
import csv
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from liberty_tables import cell_pins, line_start, parse_liberty  # noqa: E402


# Planted faults in the tile's Liberty

def single_arc(text):
    """Each output keeps its latest clock-to-output arc only, as write_timing_model writes it"""
    _, pins = cell_pins(parse_liberty(text))
    spans = []
    for group in pins.values():
        for timing in (g for g in group.groups if g.kind == "timing"):
            if timing.attributes.get("sdf_cond"):
                end = timing.end + 1 if text[timing.end:timing.end + 1] == "\n" else timing.end
                spans.append((line_start(text, timing.start), end))
    if not spans:
        raise SystemExit("check_flat_timing: the model has no early arcs to take out")
    for begin, end in sorted(spans, reverse=True):
        text = text[:begin] + text[end:]
    return text


def shifted_setup(text, pin, amount):
    """One input's setup tables moved by amount (ps)"""
    _, pins = cell_pins(parse_liberty(text))
    edits = []
    for timing in (g for g in pins[pin].groups if g.kind == "timing"):
        if timing.attributes.get("timing_type", [""])[0] != "setup_rising":
            continue
        for table in timing.groups:
            for _, quoted, start, end in table.complex["values"][0]:
                values = ", ".join(f"{float(v) + amount:.4f}" for v in quoted.strip('"').split(","))
                edits.append((start, end, f'"{values}"'))
    if not edits:
        raise SystemExit(f"check_flat_timing: {pin} has no setup tables")
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


# One model run against the saved flat one

def run(args, name, lib_text=None, spoil=None):
    work = tempfile.mkdtemp(prefix=f"flat_{name}_", dir=args.scratch)
    for stem in ("flat", "clock", "reference_flat"):
        source = os.path.join(args.out, f"{stem}_{args.corner}.tsv")
        if not os.path.isfile(source):
            raise SystemExit(f"check_flat_timing: {source} is missing; run make flat-timing-{args.corner} first")
        shutil.copy(source, work)
    if spoil:
        spoil(work)
    lib = args.tile_lib
    if lib_text is not None:
        lib = os.path.join(work, "cgra_tile.lib")
        with open(lib, "w") as handle:
            handle.write(lib_text)
    command = [sys.executable, os.path.join(ROOT, "scripts/flat_timing.py"), "--corner", args.corner,
               "--jobs", "1", "--reuse-flat", "--out", work,
               "--top-netlist", args.top_netlist, "--top-spef", args.top_spef,
               "--tile-netlist", args.tile_netlist, "--tile-spef", args.tile_spef, "--tile-lib", lib]
    result = subprocess.run(command, capture_output=True, text=True)
    rows = []
    compare = os.path.join(work, f"compare_{args.corner}.tsv")
    if result.returncode in (0, 1) and os.path.isfile(compare):
        with open(compare) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    last = result.stdout.strip().splitlines()[-1:] or ["(no output)"]
    print(f"    {name}: exit {result.returncode}, {last[0]}")
    return result.returncode, rows


def over(rows, limit, pin=None, direction=None, check=None):
    found = []
    for row in rows:
        if row["difference"] == "one view only" or abs(float(row["difference"])) <= limit:
            continue
        if pin and row["pin"] != pin or direction and row["direction"] != direction or check and row["check"] != check:
            continue
        found.append(row)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--out", required=True, help="the flat-timing folder of an earlier run")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as scratch:
        args.scratch = scratch
        return checks(args)


def checks(args):
    text = open(args.tile_lib).read()
    misses = 0

    def expect(ok, label):
        nonlocal misses
        print(f"{'ok  ' if ok else 'MISS'}  {label}")
        misses += 0 if ok else 1

    code, built = run(args, "as_built")
    expect(code in (0, 1) and built, "the models as built are compared")
    hold = len(over(built, args.limit, direction="output", check="hold"))

    code, rows = run(args, "single_arc", single_arc(text))
    found = len(over(rows, args.limit, direction="output", check="hold"))
    expect(code == 1 and found > hold,
           f"one clock-to-output arc for setup and hold fails on output hold ({found} over, {hold} as built)")

    pin = "ctx_count[0]"
    code, rows = run(args, "setup_shift", shifted_setup(text, pin, 25.0))
    found = len(over(rows, args.limit, pin=pin, check="setup"))
    before = len(over(built, args.limit, pin=pin, check="setup"))
    expect(code == 1 and found > before, f"{pin} setup 25 ps off fails ({found} over, {before} as built)")

    def garbage(work):
        path = os.path.join(work, f"flat_{args.corner}.tsv")
        lines = open(path).read().splitlines(True)
        fields = lines[1].rstrip("\n").split("\t")
        fields[5] = "n/a"
        lines[1] = "\t".join(fields) + "\n"
        open(path, "w").writelines(lines)

    code, _ = run(args, "unread_slack", spoil=garbage)
    expect(code == 2, "a flat slack that is not a number stops the comparison")

    def no_reference(work):
        os.remove(os.path.join(work, f"reference_flat_{args.corner}.tsv"))

    code, _ = run(args, "no_reference", spoil=no_reference)
    expect(code == 2, "a missing reference file stops the comparison")

    return misses


if __name__ == "__main__":
    sys.exit(main())
