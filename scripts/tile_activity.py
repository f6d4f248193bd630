#!/usr/bin/env python3
"""Per-tile switching activity of the top's workload, from an RTL simulation of its bench."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILES = 8
WINDOWS = ('run', 'kernel', 'steady')


def fail(message):
    print('tile_activity: FAIL (%s)' % message)
    sys.exit(1)


def sources():
    design = json.loads((ROOT / 'design.json').read_text())
    tile = json.loads((ROOT / 'designs/cgra_tile.json').read_text())
    bench = [f for f in tile['bench']['files'] if f.startswith('tb/')]
    return (['tests/activity/icg_model.sv', 'rtl/sim/fakeram_256x64.sv'] + design['files'] + bench
            + ['tests/activity/cgra_activity_top.sv']), design['clocks'][0]['period_ns']


def build(work, files, threads):
    command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '--trace',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP',
               '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '--top-module', 'cgra_activity_top',
               '-j', str(threads), '--Mdir', str(work / 'obj'), '-o', 'activity', '-Irtl'] + files
    with open(work / 'build.log', 'w') as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail('Verilator build, see %s' % (work / 'build.log'))


def simulate(work, test, period_ns):
    dump = work / ('%s.vcd' % test)
    command = [str(work / 'obj/activity'), '+verilator+seed+1', '+test=%s' % test,
               '+period_ns=%s' % period_ns, '+dump=%s' % dump]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / ('%s.log' % test)).write_text(result.stdout + result.stderr)
    if 'BENCH PASS' not in result.stdout or 'BENCH FAIL' in result.stdout:
        fail('the bench run +test=%s did not pass, see %s' % (test, work / ('%s.log' % test)))
    marks = dict((name, float(ns)) for name, ns in
                 re.findall(r'^ACTIVITY mark (\w+) ([\d.]+)', result.stdout, re.M))
    for name, ns in re.findall(r'^FIGURE (steady_\w+)_ns ([\d.]+)', result.stdout, re.M):
        marks[name] = float(ns)
    return dump, marks


def tile_ports():
    text = (ROOT / 'rtl/cgra_tile.sv').read_text()
    header = text[text.index('module cgra_tile'):text.index(');')]
    ports = {}
    for direction, name in re.findall(r'\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)', header):
        ports[name] = direction
    if not ports:
        fail('no port list found in rtl/cgra_tile.sv')
    return ports


def parse_header(stream, ports):
    """Signals of each tile: id -> (width, kind) per tile, kind input, output, clock or other."""
    scope = []
    signals = [dict() for _ in range(TILES)]
    timescale_ps = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == '$timescale':
            unit = words[1] if len(words) > 2 else next(stream).split()[0]
            number, suffix = re.match(r'(\d+)(\w+)', unit).groups()
            timescale_ps = int(number) * {'ps': 1, 'ns': 1000, 'fs': 0.001}[suffix]
        elif words[0] == '$scope':
            scope.append(words[2])
        elif words[0] == '$upscope':
            scope.pop()
        elif words[0] == '$var':
            if len(scope) < 4 or scope[:3] != ['cgra_activity_top', 'bench', 'dut']:
                continue
            match = re.fullmatch(r'u_tile(\d)', scope[3])
            if not match:
                continue
            tile = int(match.group(1))
            width, code, name = int(words[2]), words[3], words[4]
            if len(scope) == 4 and name in ports:
                kind = ports[name]
            elif name == 'gated_clk':
                kind = 'clock'
            else:
                kind = 'other'
            # a net seen at several levels of one tile counts once, as its port if it is one
            previous = signals[tile].get(code)
            if previous is None or previous[1] == 'other':
                signals[tile][code] = (width, kind)
        elif words[0] == '$enddefinitions':
            break
    if timescale_ps is None:
        fail('no timescale in the dump')
    return signals, timescale_ps


def count(dump, ports, windows_ps):
    """Bit toggles per tile, kind and window; gated clocks count rising edges."""
    with open(dump) as stream:
        signals, scale = parse_header(stream, ports)
        owners = {}
        for tile, table in enumerate(signals):
            for code, (width, kind) in table.items():
                owners.setdefault(code, []).append((tile, kind))
        totals = {(tile, kind, window): 0 for tile in range(TILES)
                  for kind in ('input', 'output', 'clock', 'other') for window in windows_ps}
        values = {}
        now = 0
        active = []
        for line in stream:
            head = line[0]
            if head == '#':
                now = int(line[1:]) * scale
                active = [name for name, (start, end) in windows_ps.items() if start <= now < end]
                continue
            if head == 'b':
                value, code = line[1:].split()
            elif head in '01xz':
                value, code = head, line[1:].strip()
            else:
                continue
            if code not in owners:
                continue
            old = values.get(code)
            values[code] = value
            if old is None or not active:
                continue
            if len(value) == 1 and len(old) == 1:
                rise = old == '0' and value == '1'
                flips = int(old != value)
            else:
                width = max(len(old), len(value))
                old, value = old.rjust(width, '0'), value.rjust(width, '0')
                flips = sum(1 for a, b in zip(old, value) if a != b)
                rise = False
            if flips == 0:
                continue
            for tile, kind in owners[code]:
                amount = int(rise) if kind == 'clock' else flips
                for window in active:
                    totals[(tile, kind, window)] += amount
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default='build/activity', help='build and dump folder')
    parser.add_argument('--test', default='workload', help='bench case')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--no-build', action='store_true', help='reuse the simulator in WORK/obj')
    parser.add_argument('--json', help='write the table here too')
    options = parser.parse_args()

    work = (ROOT / options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files, period_ns = sources()
    if not options.no_build:
        build(work, files, options.threads)
    dump, marks = simulate(work, options.test, period_ns)
    for name in ('kernel_start', 'kernel_end', 'steady_start', 'steady_end'):
        if name not in marks:
            fail('the run +test=%s printed no %s' % (options.test, name))

    windows_ns = {
        'run': (0.0, None),
        'kernel': (marks['kernel_start'], marks['kernel_end']),
        'steady': (marks['steady_start'], marks['steady_end']),
    }
    ports = tile_ports()
    windows_ps = {name: (start * 1000, float('inf') if end is None else end * 1000)
                  for name, (start, end) in windows_ns.items()}
    totals = count(dump, ports, windows_ps)

    # the run window ends at the last value change in the dump
    last_ps = 0
    with open(dump, 'rb') as stream:
        stream.seek(0, 2)
        stream.seek(max(0, stream.tell() - 65536))
        for line in stream.read().decode(errors='replace').splitlines():
            if line.startswith('#'):
                last_ps = int(line[1:])
    windows_ns['run'] = (0.0, last_ps / 1000)

    print('windows (ns): ' + ', '.join('%s %.3f to %.3f' % (name, start, end)
                                        for name, (start, end) in windows_ns.items()))
    print('toggles per clk cycle, bits of all RTL signals of each tile; clock: gated clock edges')
    print('%-8s %-7s %9s %9s %9s %9s' % ('tile', 'window', 'inputs', 'outputs', 'internal', 'clock'))
    table = []
    for window in WINDOWS:
        start, end = windows_ns[window]
        cycles = (end - start) / period_ns
        for tile in range(TILES):
            row = {'tile': 'u_tile%d' % tile, 'window': window, 'cycles': round(cycles)}
            for kind, label in (('input', 'inputs'), ('output', 'outputs'), ('other', 'internal'),
                                ('clock', 'clock')):
                row[label] = totals[(tile, kind, window)] / cycles
            table.append(row)
            print('%-8s %-7s %9.1f %9.1f %9.1f %9.2f' % (row['tile'], window, row['inputs'],
                                                        row['outputs'], row['internal'], row['clock']))
    steady = [row for row in table if row['window'] == 'steady']
    busiest = max(steady, key=lambda row: row['internal'] + row['inputs'] + row['outputs'])
    print('busiest tile in the steady window: %s' % busiest['tile'])
    if options.json:
        Path(options.json).write_text(json.dumps({'windows_ns': windows_ns, 'rows': table}, indent=1))
    print('tile_activity: PASS')


if __name__ == '__main__':
    main()
