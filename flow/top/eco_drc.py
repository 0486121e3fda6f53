# mirror_top ECO: the router's rule check of the ECO's routed database with every wire as it is
#
# eco_route.py holds each kept net as special wires, and the router judges neither corner
# spacing nor end-of-line rules between its new wires and special ones: its report after
# t16h's route counted no marker, while sign-off's DRC read 320 M2 and 683 M3 corner-spacing
# markers and 174 edge-spacing markers on M4 and M5 along the spine. This session reads
# TOP_INPUT with every wire back on its net and runs drt::check_drc over the area of the nets
# whose wires differ from TOP_ECO_BEFORE (the routed database before the ECO). Markers that
# touch such a net go to TOP_ECO_CHECK_REPORT, in the router's format, whose nets eco_route.py
# routes again (TOP_ECO_REPORT); eco_round.sh alternates the two until no marker is left.
# Markers between unchanged nets alone were there before the ECO and are counted apart.
# With TOP_ECO_CHECK_STRICT=1 any marker on a changed net fails.
# Usage: TOP_INPUT=5_3_eco_r1_0.odb TOP_ECO_BEFORE=build/.../5_route.odb
#        TOP_ECO_CHECK_REPORT=report openroad -python -exit flow/top/eco_drc.py

import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import block_wires, tcl_runner, wires  # noqa: E402

tech = Tech()
design = Design(tech)
tcl = tcl_runner(design, "eco_drc")

build = os.environ["TOP_BUILD"]
report = os.environ["TOP_ECO_CHECK_REPORT"]
strict = os.environ.get("TOP_ECO_CHECK_STRICT") == "1"
before = wires(os.environ["TOP_ECO_BEFORE"])
if not before:
    raise SystemExit("eco_drc: cannot run, the database before the ECO has no routed net")

tcl("source $::env(TOP_SETTINGS)")
tcl("set_thread_count $thread_count")
tcl(f"read_db {build}/{os.environ['TOP_INPUT']}")
block = openroad.get_db().getChip().getBlock()
after = block_wires(block)
changed = sorted(name for name, (digest, _) in after.items()
                 if name not in before or before[name][0] != digest)
if not changed:
    raise SystemExit("eco_drc: cannot run, no net's wire differs from the database before the ECO")

# The area of the changed wires, in one box: the ECO works along the spine
x1 = y1 = float("inf")
x2 = y2 = float("-inf")
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in changed:
    shapes = odb.dbWirePathItr()
    shapes.begin(block.findNet(name).getWire())
    while shapes.getNextPath(path):
        while shapes.getNextShape(path_shape):
            shape = path_shape.shape
            x1, y1 = min(x1, shape.xMin()), min(y1, shape.yMin())
            x2, y2 = max(x2, shape.xMax()), max(y2, shape.yMax())
x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
dbu = block.getDbUnitsPerMicron()
print(f"eco_drc: {len(changed)} nets with new wires, checked from ({x1 / dbu:.1f}, {y1 / dbu:.1f}) "
      f"to ({x2 / dbu:.1f}, {y2 / dbu:.1f}) um")

# As sign-off's routing check reads a database: no guides, every layer open, gcells of
# 2.4 um, and the area in strips of 120 um: one check over the whole spine (983 by 124 um)
# took 46.8 GB before the kernel stopped it.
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
raw = f"{report}.all"
strip = 120 * dbu
text = ""
start = x1
while start < x2:
    end = min(start + strip, x2)
    part = f"{report}.{start // dbu}"
    tcl(f"drt::check_drc -box {{{start} {y1} {end} {y2}}} -output_file {part} -marker_name eco_check")
    with open(part) as handle:
        text += handle.read()
    os.remove(part)
    print(f"eco_drc: strip from x {start / dbu:.0f} um checked")
    start = end
with open(raw, "w") as handle:
    handle.write(text)

changed_set = set(changed)
kept_markers = 0
selected = []
entries = re.split(r"(?m)^(?=violation type)", text)
for entry in entries:
    if not entry.startswith("violation type"):
        continue
    nets = set(re.findall(r"net:(\S+)", entry))
    if nets & changed_set:
        selected.append(entry)
    else:
        kept_markers += 1
with open(report, "w") as handle:
    handle.write("".join(selected))
print(f"eco_drc: {len(selected)} markers on changed nets, in {report}; "
      f"{kept_markers} markers between unchanged nets alone")
if strict and selected:
    print(f"eco_drc: FAIL {len(selected)} markers on the ECO's nets")
    sys.exit(1)
print("eco_drc: ok" if not selected else "eco_drc: markers listed for the next route pass")
