# Self-test of flow/common/wires.py (run with: openroad -python -exit tests/wires/run.py)
#
# Builds a small wire on the kit's technology (three paths, a via and a patch), then checks that copy_wire reproduces it in a second database, that
# hold_as_special keeps every shape, patch included, and that the geometry
# comparison that guards both fails on a planted fault: a shifted point, a lost
# patch, a lost via. It also checks the rule-check boxes around guides, and that
# router reports are read, compared with a base, and refused on a line not understood.
# Exits 1 on any failure.

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "common"))
import wires  # noqa: E402

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
failures = []


def check(name, condition):
    print(f"{'pass' if condition else 'FAIL'}  {name}")
    if not condition:
        failures.append(name)


def database():
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, "wires")
    block.setDieArea(odb.Rect(0, 0, 40000, 40000))
    return db, block


def draw(block, net_name, shift=0, patch=True, via=True, branch=False):
    tech = block.getDb().getTech()
    net = odb.dbNet.create(block, net_name)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M2"), "ROUTED")
    encoder.addPoint(1000, 2000)
    corner = encoder.addPoint(9000 + shift, 2000)
    if patch:
        encoder.addRect(-40, -9, 0, 9)
    if via:
        encoder.addTechVia(tech.findVia("VIA23"))
        encoder.addPoint(9000 + shift, 8000)
    if branch:
        encoder.newPath(corner, "ROUTED")
        encoder.addPoint(15000, 2000)
    else:
        encoder.newPath(tech.findLayer("M2"), "ROUTED")
        encoder.addPoint(9000 + shift, 2000)
        encoder.addPoint(15000, 2000)
    encoder.end()
    return net


if not os.path.exists(tech_lef):
    print(f"FAIL  technology LEF {tech_lef} not found")
    sys.exit(1)

source_db, source_block = database()
target_db, target_block = database()
source = draw(source_block, "n")
target = odb.dbNet.create(target_block, "n")

found = wires.patches(source.getWire())
check("patch read from the wire's data", len(found) == 1 and tuple(found[0][1:]) == (8960, 1991, 9000, 2009))
wires.copy_wire(source, target, target_block)
check("copy equals the source", wires.geometry(target.getWire()) == wires.geometry(source.getWire()))

# A branch from a junction is refused
branched = draw(source_block, "branched", branch=True)
try:
    wires.copy_wire(branched, odb.dbNet.create(target_block, "branched"), target_block)
    check("a junction is refused", False)
except wires.Fail:
    check("a junction is refused", True)

# Planted faults: each drawing differs from the source in one shape
for label, arguments in (("shifted point", {"shift": 36}), ("lost patch", {"patch": False}),
                         ("lost via", {"via": False})):
    other = draw(target_block, "fault_" + label.replace(" ", "_"), **arguments)
    check(f"comparison sees a {label}", wires.geometry(other.getWire()) != wires.geometry(source.getWire()))

# Held as special wires: same shapes, patch included
expected = wires.geometry(target.getWire())
count = wires.hold_as_special(target)
check("held net is special without a wire", target.isSpecial() and target.getWire() is None)
check("special wires equal the wire", wires.special_geometry(target) == expected and count == len(expected))

# Window: a box far from the net holds nothing of it
window = wires.Window(source_block, [(30000, 30000, 31000, 31000)], 1.0)
check("window covers its box", window.covers(30500, 30500, 30600, 30600))
check("window misses a far box", not window.covers(1000, 1000, 2000, 2000))

# Check boxes: a guide is inside a box, rows overlap, a far corner is not boxed
boxes = wires.check_boxes(source_block, {"a": [(1000, 1000, 3000, 25000, "M2")],
                                         "b": [(33000, 1000, 34000, 2000, "M3")]})
inside = lambda x, y: any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)
check("check boxes cover the guides", inside(2000, 24000) and inside(33500, 1500) and inside(2000, 20000))
check("check boxes leave a far corner out", not inside(20000, 35000))
sliced = wires.check_boxes(source_block, {"long": [(1000, 1000, 39000, 2000, "M2")]}, slice_um=10.0)
check("a long guide is cut into overlapping columns", len(sliced) == 4
      and all(sliced[k][2] > sliced[k + 1][0] for k in range(3)))

# Router markers: read, compared with a base, and a bad line refused
import tempfile  # noqa: E402
report = """violation type: Corner Spacing
\tsrcs: net:_10865_ net:spine_cf\\[99\\]
\tbbox = (15.8320, 66.7800) - (15.8350, 66.7980) on Layer M2
violation type: Metal Spacing
\tsrcs: net:_02976_
\tbbox = (8.4110, 67.8420) - (8.4190, 67.8600) on Layer M2
"""
base_report = report.split("violation type: Metal")[0]
folder = tempfile.mkdtemp()
for name, text in (("changed.rpt", report), ("base.rpt", base_report),
                   ("bad.rpt", report.replace("on Layer M2\n", "on M2\n", 1)),
                   ("stray.rpt", report + "total 2\n")):
    with open(os.path.join(folder, name), "w") as sink:
        sink.write(text)
changed_markers = wires.read_markers(os.path.join(folder, "changed.rpt"))
check("markers read", len(changed_markers) == 2 and changed_markers[0][3] == ("_10865_", "spine_cf\\[99\\]")
      and changed_markers[0][2] == (15.832, 66.78, 15.835, 66.798))
fresh = wires.new_markers(changed_markers, wires.read_markers(os.path.join(folder, "base.rpt")))
check("a marker absent from the base is new, a shared one is not",
      [marker[0] for marker in fresh] == ["Metal Spacing"])
for name in ("bad.rpt", "stray.rpt"):
    try:
        wires.read_markers(os.path.join(folder, name))
        check(f"{name} refused", False)
    except wires.Fail:
        check(f"{name} refused", True)

print(f"wires self-test: {len(failures)} failed")
sys.exit(1 if failures else 0)
