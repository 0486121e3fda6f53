#!/usr/bin/env python3
"""Hand-off views of one level read back: LEF against GDS, Liberty against the netlist."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_UM = 0.001
# DIEAREA in the platform's KLayout layer map, the die outline that the DEF reader draws
OUTLINE_LAYER = "235/0"

failures = 0


def say(verdict, message):
    global failures
    if verdict == "FAIL":
        failures += 1
    print(f"check_views: {verdict} {message}", flush=True)


class CannotRun(Exception):
    pass


def listed(names, limit=8):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{path} does not exist or is empty")


# LEF
# Only the statements that an abstract holds are known. Any other line stops the
# check, so that a pin or a size in an unexpected form is never passed over.
LEF_STATEMENTS = {
    "library": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "MACRO", "END"},
    "units": {"DATABASE", "END"},
    "macro": {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "END"},
    "pin": {"DIRECTION", "USE", "SHAPE", "PORT", "END"},
    "port": {"LAYER", "RECT", "POLYGON", "VIA", "CLASS", "END"},
    "obs": {"LAYER", "RECT", "POLYGON", "VIA", "END"},
}
LEF_BLOCKS = {"UNITS", "MACRO", "PIN", "PORT", "OBS", "END"}


def read_lef(path, cell):
    readable(path)
    state = "library"
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            known = keyword in LEF_STATEMENTS[state] or (state == "pin" and keyword.startswith("ANTENNA"))
            if not known or (keyword not in LEF_BLOCKS and words[-1] != ";"):
                raise CannotRun(f"{path} line {number} unparsed: {line.strip()}")
            try:
                if state == "library":
                    if keyword == "UNITS":
                        state = "units"
                    elif keyword == "MACRO":
                        macro = words[1]
                        state = "macro"
                    elif keyword == "END" and words[1:] != ["LIBRARY"]:
                        raise ValueError
                elif state == "units":
                    if keyword == "END":
                        state = "library"
                elif state == "macro":
                    if keyword == "SIZE":
                        if words[2] != "BY":
                            raise ValueError
                        size = (float(words[1]), float(words[3]))
                    elif keyword == "ORIGIN":
                        origin = (float(words[1]), float(words[2]))
                    elif keyword == "PIN":
                        pin = words[1]
                        pins[pin] = {"direction": None, "use": "SIGNAL"}
                        state = "pin"
                    elif keyword == "OBS":
                        state = "obs"
                    elif keyword == "END":
                        if words[1] != macro:
                            raise ValueError
                        state = "library"
                elif state == "pin":
                    if keyword == "DIRECTION":
                        pins[pin]["direction"] = words[1]
                    elif keyword == "USE":
                        pins[pin]["use"] = words[1]
                    elif keyword == "PORT":
                        state = "port"
                    elif keyword == "END":
                        if words[1] != pin:
                            raise ValueError
                        state = "macro"
                elif state in ("port", "obs") and keyword == "END":
                    state = "pin" if state == "port" else "macro"
            except (IndexError, ValueError):
                raise CannotRun(f"{path} line {number} unparsed: {line.strip()}")
    if state != "library":
        raise CannotRun(f"{path} ends inside a {state.upper()} section")
    if macro != cell:
        raise CannotRun(f"{path} holds MACRO {macro}, not {cell}")
    if size is None:
        raise CannotRun(f"{path} gives {cell} no SIZE")
    return size, origin, pins


# GDS
def read_gds(path, cell):
    readable(path)
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("klayout's Python module is missing (run with $PYTHON_EXE)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} unreadable: {error}")
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        raise CannotRun(f"{path} has the top cells {tops}, not {cell} alone")
    top = layout.cell(cell)
    box = top.dbbox()
    extents = {}
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if not extent.empty():
            info = layout.get_info(index)
            extents[f"{info.layer}/{info.datatype}"] = (extent.left, extent.bottom, extent.right, extent.top)
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    return (box.left, box.bottom, box.right, box.top), extents, labels


# Netlist
def read_netlist(path, cell):
    readable(path)
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*module\s+" + re.escape(cell) + r"\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no module {cell}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declared = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", " ".join(words))
        if not found:
            raise CannotRun(f"{path} declaration unparsed: {' '.join(words)}")
        direction, high, low, names = found.groups()
        for name in names.split(","):
            declared[name.strip()] = (direction, high, low)
    ports = {}
    for name in header:
        if name not in declared:
            raise CannotRun(f"{path} port {name} of {cell} has no direction")
        direction, high, low = declared[name]
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


# Liberty, in a fresh openroad session
LIBERTY_DIRECTIONS = {"input": "input", "output": "output", "bidirect": "inout", "tristate": "output"}


def read_liberty(path, cell, threads):
    readable(path)
    environment = dict(os.environ, CHECK_LIBERTY=path, CHECK_CELL=cell)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(ROOT, "scripts", "check_views.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "views_done" not in lines:
        reason = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line][:1]
        raise CannotRun(f"openroad could not read {path} (exit {result.returncode}) {' '.join(reason)}")
    cells = []
    pins = {}
    supplies = []
    for line in lines:
        words = line.split()
        if not words or not words[0].startswith("views_"):
            continue
        if words[0] == "views_cell":
            cells.append(words[2])
        elif words[0] == "views_pin":
            if words[2] not in LIBERTY_DIRECTIONS:
                raise CannotRun(f"{path} pin {words[1]} has direction {words[2]}")
            pins[words[1]] = LIBERTY_DIRECTIONS[words[2]]
        elif words[0] == "views_supply":
            supplies.append(words[1])
    if cell not in cells:
        raise CannotRun(f"{path} has no cell {cell} (cells: {', '.join(cells) or 'none'})")
    return pins, supplies


def check_layout(arguments):
    name = arguments.cell
    try:
        size, origin, pins = read_lef(arguments.lef, name)
        say("ok", f"lef {os.path.basename(arguments.lef)}: {len(pins)} pins, SIZE {size[0]:.3f} x {size[1]:.3f} um")
    except CannotRun as error:
        say("FAIL", f"cannot run, {error}")
        return None
    try:
        box, extents, labels = read_gds(arguments.gds, name)
        say("ok", f"gds {os.path.basename(arguments.gds)}: top cell {name}, {len(labels)} pin labels")
    except CannotRun as error:
        say("FAIL", f"cannot run, {error}")
        return pins

    # Die size and origin
    # The LEF's outline runs from -ORIGIN to SIZE - ORIGIN, in the GDS's coordinates.
    outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])

    def matches(extent):
        return all(abs(extent[i] - outline[i]) <= TOLERANCE_UM for i in range(4))

    left, bottom, right, top = box
    text = f"LEF {size[0]:.3f} x {size[1]:.3f} um, GDS {right - left:.3f} x {top - bottom:.3f} um"
    if not matches(box):
        say("FAIL", f"size: {text}, GDS corner at ({left:.3f}, {bottom:.3f}), LEF ORIGIN {origin[0]:.3f} {origin[1]:.3f}")
        for layer, extent in sorted(extents.items()):
            beyond = max(outline[0] - extent[0], outline[1] - extent[1], extent[2] - outline[2], extent[3] - outline[3])
            if beyond > TOLERANCE_UM:
                say("note", f"size: GDS layer {layer} reaches {beyond:.3f} um beyond the LEF's outline, "
                    f"to ({extent[0]:.3f}, {extent[1]:.3f}) ({extent[2]:.3f}, {extent[3]:.3f})")
    else:
        say("ok", f"size: {text}")

    # Die outline, where the DEF reader drew one
    if OUTLINE_LAYER in extents:
        left, bottom, right, top = extents[OUTLINE_LAYER]
        text = f"LEF {size[0]:.3f} x {size[1]:.3f} um, GDS outline {OUTLINE_LAYER} {right - left:.3f} x {top - bottom:.3f} um"
        say("ok" if matches(extents[OUTLINE_LAYER]) else "FAIL", f"outline: {text}")

    # Pin names and count
    unlabelled = set(pins) - labels
    unknown = labels - set(pins)
    if unlabelled or unknown:
        if unlabelled:
            say("FAIL", f"pins: LEF pins without a label in the GDS ({len(unlabelled)}): {listed(unlabelled)}")
        if unknown:
            say("FAIL", f"pins: GDS labels without a LEF pin ({len(unknown)}): {listed(unknown)}")
    else:
        say("ok", f"pins: the LEF's {len(pins)} pins are the GDS's {len(labels)} labels")
    return pins


def check_timing(arguments, lef_pins):
    name = arguments.cell
    try:
        ports = read_netlist(arguments.netlist, name)
        say("ok", f"netlist {os.path.basename(arguments.netlist)}: {len(ports)} port bits of {name}")
    except CannotRun as error:
        say("FAIL", f"cannot run, {error}")
        return

    # write_timing_model lists the supply pins as plain inputs, and the netlist has no
    # supply ports, so pins that the LEF calls POWER or GROUND are left out.
    supplies = {pin for pin, fields in (lef_pins or {}).items() if fields["use"] in ("POWER", "GROUND")}
    for path in arguments.liberty:
        label = os.path.basename(path)
        try:
            pins, pg_pins = read_liberty(path, name, arguments.threads)
        except CannotRun as error:
            say("FAIL", f"cannot run, {error}")
            continue
        left_out = sorted((supplies & set(pins)) | set(pg_pins))
        if left_out:
            say("skipped", f"liberty {label}: supply pins {', '.join(left_out)} are not compared, the netlist has no supply ports")
        pins = {pin: direction for pin, direction in pins.items() if pin not in supplies}
        missing = set(ports) - set(pins)
        extra = set(pins) - set(ports)
        turned = {pin for pin in set(ports) & set(pins) if ports[pin] != pins[pin]}
        if missing:
            say("FAIL", f"liberty {label}: netlist ports missing from {name} ({len(missing)}): {listed(missing)}")
        if extra:
            say("FAIL", f"liberty {label}: pins that are no netlist port ({len(extra)}): {listed(extra)}")
        if turned:
            say("FAIL", f"liberty {label}: pins whose direction differs from the netlist ({len(turned)}): "
                + listed(f"{pin} {pins[pin]} against {ports[pin]}" for pin in turned))
        if not (missing or extra or turned):
            say("ok", f"liberty {label}: {len(pins)} pins, the netlist's ports in name and direction")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    lef_pins = check_layout(arguments)
    check_timing(arguments, lef_pins)
    if failures:
        print(f"check_views: {arguments.cell} FAIL, {failures} item{'' if failures == 1 else 's'} failed")
        return 1
    print(f"check_views: {arguments.cell} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
