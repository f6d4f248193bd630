#!/usr/bin/env python3
"""Static IR drop of the tile and the top together against the 3% total.

The drops of the two levels add, so the worst drop that sign-off reports for the
tile and the worst for the top must sum to at most 3% of the supply. Both sign-off
runs must have run their ir check and passed it.

usage: check_ir_total.py TILE_REPORT TOP_REPORT [--limit PCT]
       check_ir_total.py --self-test
"""

import argparse
import json
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 3.0


class ReportError(Exception):
    pass


def drop_of(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot read ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ReportError(f"{path}: no ir check")
    if check.get("status") != "pass":
        raise ReportError(f"{path}: ir check is '{check.get('status')}', not pass")
    figure = check.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path}: no ir_drop_pct figure in the ir check")
    return report.get("name", path), float(value)


def check(tile_report, top_report, limit):
    try:
        tile_name, tile = drop_of(tile_report)
        top_name, top = drop_of(top_report)
    except ReportError as error:
        print(f"IR TOTAL FAIL: {error}")
        return False
    total = tile + top
    verdict = "PASS" if total <= limit else "FAIL"
    print(f"{tile_name} {tile:.3f}% + {top_name} {top:.3f}% = {total:.3f}% (limit {limit}%)")
    print(f"IR TOTAL {verdict}")
    return total <= limit


def self_test():
    def report(folder, name, status, value):
        path = Path(folder) / f"{name}.json"
        figures = {} if value is None else {"ir_drop_pct": {"value": value}}
        path.write_text(json.dumps({"name": name, "checks": {"ir": {"status": status, "figures": figures}}}))
        return path

    with tempfile.TemporaryDirectory() as folder:
        cases = [
            ("within", report(folder, "tile_ok", "pass", 0.5), report(folder, "top_ok", "pass", 0.9), True),
            ("over the total", report(folder, "tile_hi", "pass", 0.9), report(folder, "top_hi", "pass", 2.2), False),
            ("ir not passed", report(folder, "tile_failed", "fail", 0.5), report(folder, "top_ok2", "pass", 0.9), False),
            ("no figure", report(folder, "tile_bare", "pass", None), report(folder, "top_ok3", "pass", 0.9), False),
            ("no report", Path(folder) / "missing.json", report(folder, "top_ok4", "pass", 0.9), False),
        ]
        good = True
        for name, tile, top, expected in cases:
            if check(tile, top, LIMIT_PCT) != expected:
                print(f"self-test: case '{name}' judged wrongly")
                good = False
    print("self-test: " + ("passed" if good else "FAILED"))
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if len(args.reports) != 2:
        parser.error("give the tile's and the top's report.json")
    return 0 if check(args.reports[0], args.reports[1], args.limit) else 1


if __name__ == "__main__":
    sys.exit(main())
