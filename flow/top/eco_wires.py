# Helpers of the ECO's Python sessions (eco_route.py, eco_drc.py, eco_patches.py): a Tcl
# runner that stops on an error, and each routed net's wire shapes and patches

import hashlib

import odb


def tcl_runner(design, name):
    """A function that runs one Tcl command in design's session and stops the script on its error.

    evalTclString reports a Tcl error but does not raise it, so every command is caught here.
    """
    def tcl(command):
        design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
        result = design.evalTclString("set ::eco_result")
        if design.evalTclString("set ::eco_status") != "0":
            raise SystemExit(f"{name}: {command.split()[0]} failed: {result}")
        return result
    return tcl


def wires(path):
    """Per routed signal net of the database at path: a hash of its wire's shapes, and its patches."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    result = block_wires(db.getChip().getBlock())
    odb.dbDatabase.destroy(db)
    return result


def block_wires(block):
    """Per routed signal net of a loaded block: a hash of its wire's shapes, and its patches."""
    result = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        # The wire's shapes, in any order: an extraction encodes a wire again
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                    shapes.append((via.getName(),) + tuple(shape.getViaXY()))
                else:
                    shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                   shape.xMax(), shape.yMax()))
        digest = hashlib.sha1(repr(sorted(set(shapes))).encode())
        patches = 0
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code == odb.dbWireDecoder.RECT:
                patches += 1
        result[net.getName()] = (digest.hexdigest(), patches)
    return result
