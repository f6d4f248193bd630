# Threshold swaps of an ECO on the routed database (run by ORFS's run target with
# -python), at either level
#
# eco.tcl lists each swap in eco_swaps.txt ("instance old_master new_master") and,
# when the ECO changed nothing else, leaves eco_swaps_only. The swaps are applied
# here to RESULTS_DIR/6_final.odb, the ECO's input, in a database of its own, outside
# any router, so every wire stays: a swap between threshold flavours keeps the
# cell's footprint, pins and blockages (the kit's three cell LEFs differ only in the
# implant layers' names). Inside an incremental global route the same swaps took the
# wires of 224 nets (run tile_eco_3). The result is 6_1_fill.odb. An instance or
# master that is not found, an old master that differs, or a swap that changes the
# cell's size stops the step.

import os
import sys

import odb

results = os.environ["RESULTS_DIR"]


def fail(text):
    print(f"[ERROR eco_swaps] {text}", flush=True)
    sys.exit(1)


if not os.path.exists(os.path.join(results, "eco_swaps_only")):
    fail("eco_swaps_only is absent: the ECO changed more than threshold flavours")
swaps = [line.split() for line in open(os.path.join(results, "eco_swaps.txt")) if line.strip()]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(results, "6_final.odb"))
block = db.getChip().getBlock()
wired_before = sum(1 for net in block.getNets() if net.getWire() is not None)
for fields in swaps:
    if len(fields) != 3:
        fail(f"swap line not understood: {' '.join(fields)}")
    name, old, new = fields
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    if inst.getMaster().getName() != old:
        fail(f"{name} is {inst.getMaster().getName()}, not {old}")
    master = db.findMaster(new)
    if master is None:
        fail(f"no master {new}")
    if (master.getWidth(), master.getHeight()) != (inst.getMaster().getWidth(), inst.getMaster().getHeight()):
        fail(f"{old} and {new} differ in size")
    if not inst.swapMaster(master):
        fail(f"{name} could not take {new}")
wired_after = sum(1 for net in block.getNets() if net.getWire() is not None)
if wired_after != wired_before:
    fail(f"{wired_before - wired_after} nets lost their wires")
odb.write_db(db, os.path.join(results, "6_1_fill.odb"))
print(f"[eco_swaps] {len(swaps)} swaps applied, {wired_after} nets keep their wires; 6_1_fill.odb written", flush=True)
