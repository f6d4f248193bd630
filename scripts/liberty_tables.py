#!/usr/bin/env python3
"""Tile Liberty with its checks and clock-to-output arcs from the routed tile's own timing tables."""

import argparse
import csv
import math
import re
import sys

TIME_UNITS = {"1ps": 1e-12, "10ps": 1e-11, "100ps": 1e-10, "1ns": 1e-9}


class ParseError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\n) |
    (?P<comment>/\*.*?\*/|//[^\n]*) |
    (?P<string>"(?:[^"\\]|\\.)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[^ \t\r\n(){}:;,"\\]+)
''', re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.groups = []
        self.attributes = {}
        self.complex = {}


def parse_liberty(text):
    tokens = tokenize(text)
    index = 0

    def where(i):
        offset = tokens[min(i, len(tokens) - 1)][2]
        return f"line {text.count(chr(10), 0, offset) + 1}"

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise ParseError(f"{where(index)}: expected {value!r}, found {found!r}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        args = []
        while True:
            if index >= len(tokens):
                raise ParseError("unclosed argument list at end of file")
            kind, value, start, end = tokens[index]
            index += 1
            if value == ")":
                return args
            if value == ",":
                continue
            if kind not in ("string", "word"):
                raise ParseError(f"{where(index - 1)}: unexpected {value!r} in an argument list")
            args.append((kind, value, start, end))

    def body(group):
        nonlocal index
        while True:
            if index >= len(tokens):
                raise ParseError(f"group {group.kind} is not closed")
            kind, value, start, end = tokens[index]
            if value == "}":
                index += 1
                group.end = end
                return
            if kind != "word":
                raise ParseError(f"{where(index)}: expected a name, found {value!r}")
            name = value
            index += 1
            if index >= len(tokens):
                raise ParseError(f"the file ends inside group {group.kind}")
            following = tokens[index][1]
            if following == ":":
                index += 1
                parts = []
                while index < len(tokens) and tokens[index][1] != ";":
                    if tokens[index][1] in "{}":
                        raise ParseError(f"{where(index)}: attribute {name} is not ended by ';'")
                    parts.append(tokens[index][1])
                    index += 1
                expect(";")
                group.attributes.setdefault(name, []).append(" ".join(parts).strip('"'))
            elif following == "(":
                args = arguments()
                if index < len(tokens) and tokens[index][1] == "{":
                    index += 1
                    child = Group(name, [a[1].strip('"') for a in args], start)
                    body(child)
                    group.groups.append(child)
                elif index < len(tokens) and tokens[index][1] == ";":
                    index += 1
                    group.complex.setdefault(name, []).append(args)
                else:
                    raise ParseError(f"{where(index)}: {name}(...) is neither a group nor ended by ';'")
            else:
                raise ParseError(f"{where(index)}: {name} is followed by {following!r}")

    root = Group("file", [], 0)
    kind, value, start, end = tokens[0] if tokens else (None, None, 0, 0)
    if value != "library":
        raise ParseError("the file does not begin with a library group")
    index = 1
    args = arguments()
    expect("{")
    library = Group("library", [a[1].strip('"') for a in args], start)
    body(library)
    if index != len(tokens):
        raise ParseError(f"{where(index)}: text after the library group")
    root.groups.append(library)
    return library



def cell_pins(library):
    """The one cell and its pin groups by name, bus members included."""
    cells = [g for g in library.groups if g.kind == "cell"]
    if len(cells) != 1:
        raise ParseError(f"expected one cell, found {len(cells)}")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else [g for g in group.groups if g.kind == "pin"] if group.kind == "bus" else []
        for pin in members:
            if len(pin.args) != 1:
                raise ParseError(f"pin group with arguments {pin.args}")
            pins[pin.args[0]] = pin
    return cells[0], pins


def timing_kinds(pin):
    kinds = []
    for timing in (g for g in pin.groups if g.kind == "timing"):
        related = timing.attributes.get("related_pin", [None])[0]
        kind = timing.attributes.get("timing_type", ["combinational"])[0]
        if related != "clk":
            raise ParseError(f"pin {pin.args[0]}: a {kind} arc related to {related} is not handled")
        kinds.append(kind)
    return kinds


# Tables

AXES = ("clock_slew", "data_slew_or_load")
CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
ARCS = ("max_rise", "max_fall", "min_rise", "min_fall",
        "max_rise_slew", "max_fall_slew", "min_rise_slew", "min_fall_slew")


def read_tables(path):
    """({pin: {column: {(clock slew, x): value}}} for inputs and outputs, clock axis, x axes)"""
    found = {"input": {}, "output": {}}
    axes = {"input": (set(), set()), "output": (set(), set())}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["direction", "pin", *AXES, *CHECKS, *ARCS]:
            raise ParseError(f"{path}: unexpected columns {reader.fieldnames}")
        for line, row in enumerate(reader, 2):
            direction = row["direction"]
            if direction not in found:
                raise ParseError(f"{path} line {line}: direction {direction!r}")
            try:
                point = tuple(float(row[a]) for a in AXES)
            except ValueError:
                raise ParseError(f"{path} line {line}: grid point {[row[a] for a in AXES]} is not a number")
            axes[direction][0].add(point[0])
            axes[direction][1].add(point[1])
            columns = CHECKS if direction == "input" else ARCS
            table = found[direction].setdefault(row["pin"], {})
            for column in columns:
                if row[column] == "none":
                    value = None
                else:
                    try:
                        value = float(row[column])
                    except ValueError:
                        raise ParseError(f"{path} line {line}: {column} {row[column]!r} is not a number")
                    if not math.isfinite(value):
                        raise ParseError(f"{path} line {line}: {column} {row[column]!r} is not finite")
                cells = table.setdefault(column, {})
                if point in cells:
                    raise ParseError(f"{path} line {line}: {row['pin']} at {point} twice")
                cells[point] = value
    if not found["input"] or not found["output"]:
        raise ParseError(f"{path}: no input or no output rows")
    if axes["input"][0] != axes["output"][0]:
        raise ParseError(f"{path}: inputs and outputs have different clock slews")
    clock_axis = sorted(axes["input"][0])
    slew_axis = sorted(axes["input"][1])
    load_axis = sorted(axes["output"][1])
    # Every pin at every grid point, and a column either everywhere or nowhere
    for direction, x_axis in (("input", slew_axis), ("output", load_axis)):
        grid = {(c, x) for c in clock_axis for x in x_axis}
        for pin, table in found[direction].items():
            for column, cells in table.items():
                if set(cells) != grid:
                    raise ParseError(f"{path}: {pin} {column} lacks grid points")
                present = {v is not None for v in cells.values()}
                if len(present) != 1:
                    raise ParseError(f"{path}: {pin} {column} is timed at some grid points only")
                if present == {False}:
                    table[column] = None
    return found, clock_axis, slew_axis, load_axis


def read_tree(path, clock_axis):
    """{side: {rise, fall: [values along the clock axis]}} of the clock pin's insertion delay"""
    columns = ["clock_slew", "min_rise", "max_rise", "min_fall", "max_fall"]
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            raise ParseError(f"{path}: unexpected columns {reader.fieldnames}")
        for line, row in enumerate(reader, 2):
            try:
                values = [float(row[c]) for c in columns]
            except ValueError:
                raise ParseError(f"{path} line {line}: {list(row.values())} are not all numbers")
            if not all(math.isfinite(v) for v in values):
                raise ParseError(f"{path} line {line}: a value is not finite")
            rows[values[0]] = values[1:]
    if sorted(rows) != clock_axis:
        raise ParseError(f"{path}: clock slews {sorted(rows)} are not those of the tables {clock_axis}")
    tree = {}
    for index, column in enumerate(columns[1:]):
        side, rf = column.split("_")
        tree.setdefault(side, {})[rf] = [rows[slew][index] for slew in clock_axis]
    return tree


# Liberty text

def numbers_text(values):
    return ", ".join(f"{v:.4f}" for v in values)


def table_text(name, template, cells, clock_axis, x_axis, indent):
    rows = ", \\\n".join(f'{indent}    "{numbers_text(cells[(c, x)] for x in x_axis)}"' for c in clock_axis)
    return f"{indent}{name}({template}) {{\n{indent}  values( \\\n{rows});\n{indent}}}\n"


def check_groups(table, clock_axis, slew_axis, indent):
    text = ""
    for kind, prefix in (("setup_rising", "setup"), ("hold_rising", "hold")):
        text += f'{indent}timing() {{\n{indent}  related_pin : "clk";\n{indent}  timing_type : {kind};\n'
        for rf in ("rise", "fall"):
            text += table_text(f"{rf}_constraint", "tile_check", table[f"{prefix}_{rf}"],
                               clock_axis, slew_axis, indent + "  ")
        text += f"{indent}}}\n"
    return text


def arc_groups(table, clock_axis, load_axis, indent):
    text = ""
    for side in ("max", "min"):
        text += f'{indent}timing() {{\n{indent}  related_pin : "clk";\n{indent}  timing_type : rising_edge;\n'
        if side == "min":
            text += f'{indent}  sdf_cond : "early";\n'
        for rf in ("rise", "fall"):
            text += table_text(f"cell_{rf}", "tile_delay", table[f"{side}_{rf}"], clock_axis, load_axis, indent + "  ")
            text += table_text(f"{rf}_transition", "tile_delay", table[f"{side}_{rf}_slew"],
                               clock_axis, load_axis, indent + "  ")
        text += f"{indent}}}\n"
    return text


def tree_groups(tree, indent):
    text = ""
    for side in ("min", "max"):
        text += f"{indent}timing() {{\n{indent}  timing_sense : positive_unate;\n{indent}  timing_type : {side}_clock_tree_path;\n"
        for rf in ("rise", "fall"):
            text += f'{indent}  cell_{rf}(tile_tree) {{\n{indent}    values("{numbers_text(tree[side][rf])}");\n{indent}  }}\n'
        text += f"{indent}}}\n"
    return text


def templates_text(clock_axis, slew_axis, load_axis):
    return (
        "  lu_table_template(tile_check) {\n"
        "    variable_1 : related_pin_transition;\n"
        "    variable_2 : constrained_pin_transition;\n"
        f'    index_1("{numbers_text(clock_axis)}");\n'
        f'    index_2("{numbers_text(slew_axis)}");\n'
        "  }\n"
        "  lu_table_template(tile_delay) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f'    index_1("{numbers_text(clock_axis)}");\n'
        f'    index_2("{numbers_text(load_axis)}");\n'
        "  }\n"
        "  lu_table_template(tile_tree) {\n"
        "    variable_1 : input_net_transition;\n"
        f'    index_1("{numbers_text(clock_axis)}");\n'
        "  }\n")


def line_start(text, offset):
    return text.rfind("\n", 0, offset) + 1


def rewrite(text, library, tables, tree, clock_axis, slew_axis, load_axis):
    """The model's text with every data pin's arcs replaced, and the problems found."""
    cell, pins = cell_pins(library)
    problems = []
    edits = []

    for pin, group in pins.items():
        if pin == "clk":
            kinds = sorted(g.attributes.get("timing_type", [""])[0] for g in group.groups if g.kind == "timing")
            if kinds != ["max_clock_tree_path", "min_clock_tree_path"]:
                problems.append(f"clk: arcs {kinds} are not handled")
            else:
                edits.append((group, tree_groups(tree, "      ")))
            continue
        kinds = timing_kinds(group)
        if group.attributes.get("direction", [None])[0] == "input":
            if sorted(kinds) not in ([], ["hold_rising", "setup_rising"]):
                problems.append(f"{pin}: input arcs {kinds} are not handled")
                continue
            table = tables["input"].get(pin)
            timed = table is not None and all(table[c] is not None for c in CHECKS)
            partly = table is not None and any(table[c] is not None for c in CHECKS) and not timed
            if partly:
                problems.append(f"{pin}: the tables time some of its checks only")
            elif bool(kinds) != timed:
                problems.append(f"{pin}: the model {'has' if kinds else 'lacks'} checks that the tables "
                                f"{'lack' if kinds else 'have'}")
            elif timed:
                edits.append((group, check_groups(table, clock_axis, slew_axis, "      ")))
        elif group.attributes.get("direction", [None])[0] == "output":
            if kinds not in ([], ["rising_edge"]):
                problems.append(f"{pin}: output arcs {kinds} are not handled")
                continue
            table = tables["output"].get(pin)
            timed = table is not None and all(table[c] is not None for c in ARCS)
            if bool(kinds) != timed:
                problems.append(f"{pin}: the model {'has' if kinds else 'lacks'} a clock-to-output arc that the "
                                f"tables {'lack' if kinds else 'have'} in full")
            elif timed:
                edits.append((group, arc_groups(table, clock_axis, load_axis, "      ")))
        elif kinds:
            problems.append(f"{pin}: arcs on a pin of direction {group.attributes.get('direction')}")
    for direction in ("input", "output"):
        for pin in sorted(set(tables[direction]) - set(pins)):
            problems.append(f"{pin}: in the tables but not in the model")

    # Each pin's timing groups give way to the new ones, at the place of the first
    replacements = []
    for group, new in edits:
        timings = [g for g in group.groups if g.kind == "timing"]
        begin = line_start(text, timings[0].start)
        end = timings[-1].end
        if text[end:end + 1] == "\n":
            end += 1
        replacements.append((begin, end, new))

    # The model's templates give way to the two of the tables
    templates = [g for g in library.groups if g.kind == "lu_table_template"]
    if templates:
        begin, end = line_start(text, templates[0].start), templates[-1].end
        if text[end:end + 1] == "\n":
            end += 1
    else:
        begin = end = line_start(text, next(g for g in library.groups if g.kind in ("type", "cell")).start)
    replacements.append((begin, end, templates_text(clock_axis, slew_axis, load_axis)))

    for begin, end, new in sorted(replacements, reverse=True):
        text = text[:begin] + new + text[end:]
    return text, problems, len([e for e in edits if "setup_rising" in e[1]]), len([e for e in edits if "rising_edge" in e[1]])


def values_of(group):
    """{table name: [numbers]} of one timing group"""
    found = {}
    for table in group.groups:
        values = table.complex.get("values")
        if not values or len(values) != 1:
            raise ParseError(f"{table.kind} has no single values()")
        numbers = []
        for arg in values[0]:
            numbers += [float(item) for item in arg[1].strip('"').split(",")]
        found[table.kind] = numbers
    return found


def read_back(text, tables, tree, clock_axis, slew_axis, load_axis):
    """Every table of the written file, read again, against the tables it was made from"""
    library = parse_liberty(text)
    _, pins = cell_pins(library)
    problems = []
    for group in (g for g in pins["clk"].groups if g.kind == "timing"):
        side = group.attributes["timing_type"][0].split("_")[0]
        values = values_of(group)
        for rf in ("rise", "fall"):
            got = values.get(f"cell_{rf}", [])
            if len(got) != len(clock_axis) or any(abs(a - b) > 1e-3 for a, b in zip(got, tree[side][rf])):
                problems.append(f"clk {side}_clock_tree_path {rf} does not read back")
    for direction, columns, x_axis in (("input", CHECKS, slew_axis), ("output", ARCS, load_axis)):
        for pin, table in tables[direction].items():
            if any(table[c] is None for c in columns):
                continue
            groups = [g for g in pins[pin].groups if g.kind == "timing"]
            read = {}
            for group in groups:
                kind = group.attributes["timing_type"][0]
                values = values_of(group)
                if kind in ("setup_rising", "hold_rising"):
                    prefix = kind.split("_")[0]
                    for rf in ("rise", "fall"):
                        read[f"{prefix}_{rf}"] = values[f"{rf}_constraint"]
                else:
                    side = "min" if group.attributes.get("sdf_cond") else "max"
                    for rf in ("rise", "fall"):
                        read[f"{side}_{rf}"] = values[f"cell_{rf}"]
                        read[f"{side}_{rf}_slew"] = values[f"{rf}_transition"]
            for column in columns:
                want = [table[column][(c, x)] for c in clock_axis for x in x_axis]
                got = read.get(column, [])
                if len(got) != len(want) or any(abs(a - b) > 1e-3 for a, b in zip(got, want)):
                    problems.append(f"{pin} {column} does not read back")
    return problems


def span(tables, direction, columns, x_index=None):
    values = [v for table in tables[direction].values() for c in columns if table[c] is not None
              for point, v in table[c].items() if x_index is None or point == x_index]
    return (min(values), max(values)) if values else (0.0, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty from write_timing_model, which gives the pins and their capacitance")
    parser.add_argument("tables", help="the tile's timing at each grid point (flow/views/liberty_tables.tcl)")
    parser.add_argument("tree", help="the clock pin's insertion delay at each clock slew (the same session)")
    parser.add_argument("output", help="Liberty to write")
    parser.add_argument("--source", action="append", default=[], help="file whose lines describe a session")
    parser.add_argument("--target", help="the make target that runs this, for the header")
    args = parser.parse_args()

    try:
        text = open(args.model).read()
        library = parse_liberty(text)
        unit = library.attributes.get("time_unit", [None])[0]
        if unit != "1ps":
            raise ParseError(f"time_unit {unit!r} is not handled (1ps)")
        load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
        if [a[1] for a in load_unit] != ["1", "fF"]:
            raise ParseError(f"capacitive_load_unit {[a[1] for a in load_unit]} is not handled (1, fF)")
        tables, clock_axis, slew_axis, load_axis = read_tables(args.tables)
        tree = read_tree(args.tree, clock_axis)
        written, problems, inputs, outputs = rewrite(text, library, tables, tree, clock_axis, slew_axis, load_axis)
        if not problems:
            problems = read_back(written, tables, tree, clock_axis, slew_axis, load_axis)
    except (OSError, ParseError) as error:
        print(f"liberty_tables: {error}", file=sys.stderr)
        return 2
    if problems:
        for problem in problems:
            print(f"liberty_tables: {problem}", file=sys.stderr)
        return 2

    setup = span(tables, "input", ("setup_rise", "setup_fall"))
    hold = span(tables, "input", ("hold_rise", "hold_fall"))
    late = span(tables, "output", ("max_rise", "max_fall"))
    early = span(tables, "output", ("min_rise", "min_fall"))
    made = f"make {args.target} (scripts/liberty_tables.py)" if args.target else "scripts/liberty_tables.py"
    lines = [f"Generated by {made} from {args.model} and {args.tables}. Do not edit."]
    for source in args.source:
        lines += [line.rstrip() for line in open(source) if line.strip()]
    lines += [
        "Pins and capacitances are those of write_timing_model. The clock pin's insertion delay",
        "and every data pin's arcs are replaced by tables of the tile's own timing from clk: setup and",
        "hold against the clock slew at clk and the data slew at the pin, with the 5% OCV of the",
        "paths inside; clock-to-output against the clock slew and the load, without derates. Each",
        "output has two rising_edge arcs, the latest and (sdf_cond \"early\") the earliest, so a",
        "timer takes the one for setup and the other for hold.",
        f"{inputs} inputs: setup {setup[0]:.2f} to {setup[1]:.2f} ps, hold {hold[0]:.2f} to {hold[1]:.2f} ps",
        f"{outputs} outputs: latest {late[0]:.2f} to {late[1]:.2f} ps, earliest {early[0]:.2f} to {early[1]:.2f} ps",
        f"clk insertion delay (rise): {min(tree['min']['rise']):.2f} to {max(tree['max']['rise']):.2f} ps",
    ]
    header = "/*\n" + "\n".join(" " + line.replace("*/", "* /") for line in lines) + "\n*/\n"
    with open(args.output, "w") as handle:
        handle.write(header + written)
    print(f"{args.output}: {inputs} inputs with checks, {outputs} outputs with arcs; "
          f"setup {setup[0]:.2f} to {setup[1]:.2f} ps, hold {hold[0]:.2f} to {hold[1]:.2f} ps, "
          f"clock-to-output {early[0]:.2f} to {late[1]:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
