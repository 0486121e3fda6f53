# Probe of the ECO route's model of held wires (T17): drt::check_drc in one window of an ECO'd
# top, with the nets whose wires equal the routed database's held as special wires of shape
# type PROBE_SHAPE, or with every net as it is (PROBE_SHAPE=RESTORED).
#
# eco_route.py holds each kept net as special boxes. The router reads a special box of shape
# type NONE as a path whose ends extend half its width past the box, so its model of a held
# wire is longer than the metal, and the checks of corner spacing and end-of-line rules run
# against corners and ends that are not where the metal is. Run once per shape type and
# compare the markers. Used for runs/top_eco.rst; it writes nothing but its report.
# Usage: PROBE_DB=build/top_t17/5_3_eco_r1.odb PROBE_BEFORE=build/top_t17/5_route.odb
#        PROBE_WINDOW="720 175 750 200" PROBE_SHAPE=NONE|COREWIRE|RESTORED PROBE_REPORT=out.rpt
#        openroad -python -exit -no_splash scripts/eco_held_probe.py

import collections
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "top"))
from eco_wires import block_wires, tcl_runner, wires  # noqa: E402

tech = Tech()
design = Design(tech)
tcl = tcl_runner(design, "eco_held_probe")
shape_type = os.environ["PROBE_SHAPE"]
report = os.environ["PROBE_REPORT"]
before = wires(os.environ["PROBE_BEFORE"])
if not before:
    raise SystemExit("eco_held_probe: cannot run, the routed database has no routed net")
tcl("source flow/top/settings.tcl")
tcl("set_thread_count $thread_count")
tcl(f"read_db {os.environ['PROBE_DB']}")
block = openroad.get_db().getChip().getBlock()
after = block_wires(block)
changed = {name for name, (digest, _) in after.items() if name not in before or before[name][0] != digest}
dbu = block.getDbUnitsPerMicron()
window = [int(float(value) * dbu) for value in os.environ["PROBE_WINDOW"].split()]
print(f"eco_held_probe: {len(changed)} nets differ from the routed database")

if shape_type != "RESTORED":
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    held = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        shapes = odb.dbWirePathItr()
        shapes.begin(wire)
        while shapes.getNextPath(path):
            while shapes.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                    odb.dbSBox_create(swire, via, x, y, shape_type)
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), shape_type)
        net.setSpecial()
        wire.detach()
        held += 1
    print(f"eco_held_probe: {held} nets held as special boxes of type {shape_type}")

# As eco_drc.py reads a database
tcl("[ord::get_db_block] setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]")
for net in block.getNets():
    net.clearGuides()
tcl("if {[[ord::get_db_block] getGCellGrid] eq \"NULL\"} { odb::dbGCellGrid_create [ord::get_db_block] }")
step = int(17 * dbu / 7)
die = block.getDieArea()
grid = block.getGCellGrid()
grid.resetGrid()
grid.addGridPatternX(die.xMin(), die.dx() // step, step)
grid.addGridPatternY(die.yMin(), die.dy() // step, step)
tcl(f"drt::check_drc -box {{{window[0]} {window[1]} {window[2]} {window[3]}}} "
    f"-output_file {report} -marker_name eco_held_probe")
with open(report) as handle:
    kinds = re.findall(r"violation type: (.*)", handle.read())
print(f"eco_held_probe: {shape_type} {len(kinds)} markers {collections.Counter(kinds).most_common()}")
