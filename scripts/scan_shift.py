#!/usr/bin/env python3
"""Scan shift check: trace every chain of a scan netlist, then shift patterns through it in Verilator."""

import argparse
import hashlib
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 5.0
SAMPLE_NS = 4.4
PEEK_PERIODS = 16
GATE_PERIODS = 4
CHAIN_LIMIT = 300
CHAIN_TARGET = 280


class CheckError(Exception):
    pass


# Netlist reading
# Only the flat structural subset that Yosys and OpenROAD write is read: declarations,
# assigns of nets and constants, and instances with named connections.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.match(r"(\d+)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        return ["1'b" + token[-1].lower()]
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), f"0{width}b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 1 << per_digit), f"0{per_digit}b")
        bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def bit_names(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def expression(self, ranges):
        token = self.take()
        if token == "{":
            bits = []
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(ranges)
                self.take("}")
                self.take("}")
                return inner * count
            while True:
                bits += self.expression(ranges)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return bit_names(name, ranges)

    def module(self):
        self.take("module")
        module = Module(name_of(self.take()))
        if self.peek() == "(":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token not in "(),":
                    module.ports.append(name_of(token))
                if depth == 0:
                    break
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                kind = self.take()
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                span = None
                if self.peek() == "[":
                    self.take("[")
                    high = self.number()
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    span = (high, low)
                while True:
                    name = name_of(self.take())
                    if span:
                        module.ranges[name] = span
                    if kind in ("input", "output", "inout"):
                        module.direction[name] = kind
                    if self.peek() == "=":
                        while self.peek() not in (",", ";"):
                            self.take()
                    if self.take() == ";":
                        break
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module.ranges)
                    self.take("=")
                    right = self.expression(module.ranges)
                    if len(left) != len(right):
                        right = (["1'b0"] * len(left) + right)[-len(left):]
                    module.assigns += list(zip(left, right))
                    if self.take() == ";":
                        break
            elif token in ("parameter", "localparam", "initial", "always", "specify", "function", "task"):
                raise CheckError(f"{self.path}: module {module.name} is not a structural netlist ('{token}')")
            else:
                cell = name_of(self.take())
                if self.peek() == "#":
                    raise CheckError(f"{self.path}: parameterized instance of {cell}")
                instance = name_of(self.take())
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = name_of(self.take())
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module.ranges)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[instance] = (cell, connections)


def read_modules(path, structural=True):
    text = strip_comments(Path(path).read_text(errors="replace"))
    modules = {}
    if structural:
        parser = Parser(TOKEN.findall(text), path)
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise CheckError(f"{path}: expected a module, found '{parser.peek()}'")
            module = parser.module()
            modules[module.name] = module
        return modules

    # Cell and macro models only give their port directions and widths
    for match in re.finditer(r"\bmodule\s+\\?([\w$]+)(.*?)\bendmodule\b", text, re.DOTALL):
        module = Module(match.group(1))
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w$,\s]+?)\s*(?=[;)]|\b(?:input|output|inout)\b)",
                                       match.group(2)):
            for name in re.split(r"[\s,]+", declaration.group(5).strip()):
                if not name:
                    continue
                module.direction[name] = declaration.group(1)
                if declaration.group(2):
                    module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
        modules[module.name] = module
    return modules


# Connectivity of one module
class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = {}
        for port in module.ports:
            for bit in bit_names(port, module.ranges):
                net = self.find(bit)
                if module.direction.get(port) == "input":
                    self.drivers[net].append(("port", bit))
                else:
                    self.loads[net].append(("port", bit))
        for instance, (cell, connections) in module.instances.items():
            definition = library.get(cell)
            if definition is None and not any(connections.values()):
                continue
            if definition is None:
                raise CheckError(f"no model for cell {cell} ({instance})")
            for pin, nets in connections.items():
                direction = definition.direction.get(pin)
                if direction is None:
                    raise CheckError(f"cell {cell} has no pin {pin} ({instance})")
                pins = bit_names(pin, definition.ranges)
                if len(nets) != len(pins):
                    raise CheckError(f"{instance}.{pin} connects {len(nets)} bits to a {len(pins)}-bit pin")
                for pin_bit, net in zip(pins, nets):
                    if net.startswith("1'b"):
                        continue
                    net = self.find(net)
                    self.pin_net[(instance, pin_bit)] = net
                    if direction == "output":
                        self.drivers[net].append((instance, pin_bit))
                    else:
                        self.loads[net].append((instance, pin_bit))

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            # A constant stays the representative, so a tied net is seen as such.
            if left.startswith("1'b"):
                left, right = right, left
            self.alias[left] = right

    def cell(self, instance):
        return self.module.instances[instance][0]


def is_flop(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def buffer_kind(cell):
    if re.match(r"(BUF|HB\d)", cell):
        return 0
    if cell.startswith("INV"):
        return 1
    return None


# Chain definitions
# Two layouts are read: a header line 'chain N scan_in[i] scan_out[i] FLOPS INVERSIONS' with
# one flop a line up to 'end', and one line a chain 'N scan_in[i] scan_out[i] ... FLOPS names'.
def read_chains(path):
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if current is not None:
            if fields == ["end"]:
                chains.append(current)
                current = None
            elif len(fields) == 1:
                current["flops"].append(fields[0].replace("\\", ""))
            else:
                raise CheckError(f"{path}:{number}: expected a flop name or 'end'")
            continue
        if fields[0] == "chain":
            if len(fields) < 5:
                raise CheckError(f"{path}:{number}: short chain header")
            current = {"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                       "declared": int(fields[4]), "inversions": int(fields[5]) if len(fields) > 5 else None,
                       "flops": [], "line": number}
            continue
        if not re.fullmatch(r"\d+", fields[0]) or len(fields) < 4:
            raise CheckError(f"{path}:{number}: cannot read '{text[:60]}'")
        for split in range(3, len(fields)):
            if re.fullmatch(r"\d+", fields[split]) and len(fields) - split - 1 == int(fields[split]):
                chains.append({"index": int(fields[0]), "scan_in": fields[1], "scan_out": fields[2],
                               "group": fields[3:split], "declared": int(fields[split]), "inversions": None,
                               "flops": [name.replace("\\", "") for name in fields[split + 1:]], "line": number})
                break
        else:
            raise CheckError(f"{path}:{number}: the flop count does not match the names")
    if current is not None:
        raise CheckError(f"{path}: chain {current['index']} has no 'end'")
    if not chains:
        raise CheckError(f"{path} defines no chain")
    for chain in chains:
        if chain["declared"] != len(chain["flops"]):
            raise CheckError(f"{path}:{chain['line']}: chain {chain['index']} declares {chain['declared']} flops and lists {len(chain['flops'])}")
    return chains


# Definition files of scripts/chain_definitions.py
# A record a line: keyword, name, then pairs of field and value. A chain record is followed by its
# flops, scan_in side first, one a line up to 'end'. Flops inside a block are named BLOCK/FLOP.
def read_definitions(path):
    definitions = {"design": None, "sources": {}, "modes": {}, "clocks": {}, "partitions": {}, "chains": []}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if current is not None:
            if fields == ["end"]:
                definitions["chains"].append(current)
                current = None
            elif len(fields) == 1:
                current["flops"].append(fields[0])
            else:
                raise CheckError(f"{path}:{number}: expected a flop name or 'end'")
            continue
        if len(fields) < 2 or len(fields) % 2:
            raise CheckError(f"{path}:{number}: cannot read '{text[:60]}'")
        keyword, name = fields[:2]
        values = dict(zip(fields[2::2], fields[3::2]))
        try:
            if keyword == "design":
                definitions["design"] = name
            elif keyword == "source":
                definitions["sources"][name] = values
            elif keyword == "mode":
                definitions["modes"][name] = {control: int(value) for control, value in values.items()}
            elif keyword == "clock":
                definitions["clocks"][name] = {"phase": int(values["phase"]), "period": float(values["period"]),
                                               "rise": float(values["rise"])}
            elif keyword == "partition":
                definitions["partitions"][name] = values
            elif keyword == "chain":
                current = {"index": int(name), "scan_in": values["scan_in"], "scan_out": values["scan_out"],
                           "clock": values["clock"], "phase": int(values["phase"]), "declared": int(values["length"]),
                           "inversions": int(values["inversions"]), "flops": [], "line": number}
                if "block" in values:
                    current["block_ref"] = (values["block"], values["block_scan_in"])
            else:
                raise CheckError(f"{path}:{number}: unknown record '{keyword}'")
        except (KeyError, ValueError) as error:
            raise CheckError(f"{path}:{number}: {keyword} record without a readable {error}")
    if current is not None:
        raise CheckError(f"{path}: chain {current['index']} has no 'end'")
    if definitions["design"] is None or not definitions["chains"]:
        raise CheckError(f"{path} names no design or defines no chain")
    for chain in definitions["chains"]:
        if chain["declared"] != len(chain["flops"]):
            raise CheckError(f"{path}:{chain['line']}: chain {chain['index']} declares {chain['declared']} flops and lists {len(chain['flops'])}")
        clock = definitions["clocks"].get(chain["clock"])
        if clock is None or clock["phase"] != chain["phase"]:
            raise CheckError(f"{path}:{chain['line']}: chain {chain['index']} is on {chain['clock']} phase {chain['phase']}, "
                             f"which no clock record gives")
    return definitions


def is_definitions(path):
    for line in Path(path).read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if text:
            return text.split()[0] == "design"
    return False


def load_chains(path):
    # Chains of a stitch's list or of a definition file, and the definitions if it is one
    if is_definitions(path):
        definitions = read_definitions(path)
        return definitions["chains"], definitions
    return read_chains(path), None


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def note_source(definitions, netlist):
    # A file written from another netlist is only noted, because the trace and the simulation judge it anyway.
    written = definitions["sources"].get("netlist", {}).get("sha256")
    if written and written != file_digest(netlist):
        print(f"scan_shift: note the {definitions['design']} definitions were written from another netlist than {netlist}")


# Structural trace
def enable_nets(design):
    # Nets that carry scan_en unchanged: the port's net and those behind its buffers
    start = design.find("scan_en")
    nets = set()
    pending = [start]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in design.loads[net]:
            if instance != "port" and buffer_kind(design.cell(instance)) == 0:
                pending += outputs_of(design, instance)
    return nets


def follow(design, net, inversions, blocks):
    # Endpoints reached from a net through buffers and inverters, and through an AND2 gate
    # whose other input is scan_en (each scan_out's gate), which passes the chain in shift
    if not hasattr(design, "enables"):
        design.enables = enable_nets(design)
    found = []
    pending = [(net, inversions)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads[net]:
            if instance == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, parity))
                continue
            cell = design.cell(instance)
            kind = buffer_kind(cell)
            if kind is not None:
                for out_net in outputs_of(design, instance):
                    pending.append((out_net, parity + kind))
            elif cell.startswith("AND2") and pin in ("A", "B") and \
                    design.pin_net.get((instance, "B" if pin == "A" else "A")) in design.enables:
                for out_net in outputs_of(design, instance):
                    pending.append((out_net, parity))
            elif is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif cell in blocks and pin.startswith("scan_in"):
                found.append(("block", (instance, pin), parity))
    return found


def outputs_of(design, instance):
    cell, connections = design.module.instances[instance]
    definition = design.library[cell]
    nets = []
    for pin, bits in connections.items():
        if definition.direction.get(pin) == "output":
            nets += [design.find(bit) for bit in bits if not bit.startswith("1'b")]
    return nets


def trace_chain(design, chain, blocks):
    # Returns the path from scan_in to scan_out: flops with the inversions up to each,
    # and whole block chains.
    start = design.find(chain["scan_in"])
    if not any(driver == ("port", chain["scan_in"]) for driver in design.drivers[start]):
        raise CheckError(f"chain {chain['index']}: no input port {chain['scan_in']}")
    steps = []
    net = start
    parity = 0
    visited = set()
    while True:
        found = follow(design, net, parity, blocks)
        if not found:
            after = steps[-1]["name"] if steps else chain["scan_in"]
            raise CheckError(f"chain {chain['index']}: broken after {after}, its output reaches no scan input or port")
        if len(found) > 1:
            places = ", ".join(f"{kind} {place}" for kind, place, _ in found[:4])
            after = steps[-1]["name"] if steps else chain["scan_in"]
            raise CheckError(f"chain {chain['index']}: {after} feeds {len(found)} scan inputs or ports ({places})")
        kind, place, parity = found[0]
        if kind == "port":
            if place != chain["scan_out"]:
                raise CheckError(f"chain {chain['index']}: ends on {place}, not {chain['scan_out']}")
            return steps, parity
        if kind == "flop":
            if place in visited:
                raise CheckError(f"chain {chain['index']}: loops back to {place}")
            visited.add(place)
            parity += 1
            steps.append({"name": place, "parity": parity, "length": 1})
            net = design.pin_net.get((place, "QN"))
            if net is None:
                raise CheckError(f"chain {chain['index']}: {place} has no QN net")
        else:
            instance, pin = place
            block = blocks[design.cell(instance)]
            inner = block["by_in"].get(pin)
            if inner is None:
                raise CheckError(f"chain {chain['index']}: {instance}.{pin} starts no chain of {design.cell(instance)}")
            parity += inner["parity"]
            steps.append({"name": f"{instance}.{pin}", "parity": parity, "length": inner["length"],
                          "block": instance, "inner": inner})
            net = design.pin_net.get((instance, inner["scan_out"]))
            if net is None:
                raise CheckError(f"chain {chain['index']}: {instance}.{inner['scan_out']} is open")
        if len(steps) > 100000:
            raise CheckError(f"chain {chain['index']}: runs on past 100000 steps")


def defined_chain(design, chain):
    # The chain as its definition gives it, for a chain whose trace failed. The simulation
    # then holds the netlist against the definition alone.
    if "block" in chain:
        instance, inner = chain["block"]
        steps = [{"name": f"{instance}.{inner['scan_in']}", "parity": inner["parity"], "length": inner["length"],
                  "block": instance, "inner": inner}]
        return {"length": inner["length"], "parity": inner["parity"], "steps": steps, "peek": inner.get("peek", True)}
    steps = [{"name": name, "parity": position + 1, "length": 1} for position, name in enumerate(chain["flops"])]
    parity = chain["inversions"] if chain["inversions"] is not None else len(steps)
    peek = all(step["name"] in design.module.instances for step in steps)
    return {"length": len(steps), "parity": parity, "steps": steps, "peek": peek}


def check_level(design, chains, blocks, problems, listed_in="the definitions"):
    # Trace each chain and hold it against its definition
    entries = []
    for chain in chains:
        entry = {"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "traced": False}
        entries.append(entry)
        try:
            steps, parity = trace_chain(design, chain, blocks)
        except CheckError as error:
            problems.append(str(error))
            entry.update(defined_chain(design, chain))
            continue
        flops = [step["name"] for step in steps if "block" not in step]
        length = sum(step["length"] for step in steps)
        if any("block" in step for step in steps):
            if len(steps) != 1:
                problems.append(f"chain {chain['index']}: mixes a block chain with other flops")
            elif "block" in chain and (steps[0]["block"], steps[0]["inner"]["scan_in"]) != \
                    (chain["block"][0], chain["block"][1]["scan_in"]):
                problems.append(f"chain {chain['index']}: passes {steps[0]['name']}, defined through "
                                f"{chain['block'][0]}.{chain['block'][1]['scan_in']}")
                entry.update(defined_chain(design, chain))
                continue
            elif "block" not in chain and chain["flops"]:
                problems.append(f"chain {chain['index']}: passes {steps[0]['name']}, defined with flops of its own")
                entry.update(defined_chain(design, chain))
                continue
        elif flops != chain["flops"]:
            position = next((index for index, (net, listed) in enumerate(zip(flops, chain["flops"])) if net != listed),
                            min(len(flops), len(chain["flops"])))
            netlist_name = flops[position] if position < len(flops) else "the end of the chain"
            listed_name = chain["flops"][position] if position < len(chain["flops"]) else "the end of the chain"
            problems.append(f"chain {chain['index']}: position {position} is {netlist_name} in the netlist "
                            f"and {listed_name} in {listed_in} ({len(flops)} flops against {len(chain['flops'])})")
            entry.update(defined_chain(design, chain))
            continue
        # Without a count in the definitions only the polarity is known: one inversion a flop.
        expected_parity = chain["inversions"] if chain["inversions"] is not None else length
        if (parity != expected_parity) if chain["inversions"] is not None else (parity % 2 != length % 2):
            problems.append(f"chain {chain['index']}: {parity} inversions from {chain['scan_in']} to {chain['scan_out']}, "
                            f"{expected_parity} defined")
            entry.update(defined_chain(design, chain))
            continue
        entry.update({"length": length, "parity": parity, "steps": steps, "traced": True, "peek": True})
    return entries


def clock_sources(design, net, memo, depth=0):
    # Input ports that reach a clock net through its tree and muxes
    if net in memo:
        return memo[net]
    sources = set()
    memo[net] = sources
    if depth > 64:
        return sources
    for instance, pin in design.drivers[net]:
        if instance == "port":
            sources.add(re.sub(r"\[\d+\]$", "", pin))
            continue
        cell = design.cell(instance)
        if is_flop(cell) or cell not in design.library or design.library[cell].instances:
            continue
        _, connections = design.module.instances[instance]
        definition = design.library[cell]
        for input_pin, bits in connections.items():
            if definition.direction.get(input_pin) == "input":
                for bit in bits:
                    if not bit.startswith("1'b"):
                        sources |= clock_sources(design, design.find(bit), memo, depth + 1)
    return sources


def shift_clock(sources, clocks):
    hits = [source for source in sources if source in clocks]
    return hits[0] if len(hits) == 1 else None


def read_block(name, netlist, chains_path, library, problems, listed_in="the definitions"):
    # A hardened block's chains, traced in its own netlist. Its module joins the library.
    modules = read_modules(netlist)
    if name not in modules:
        raise CheckError(f"{netlist} has no module {name}")
    block_problems = []
    listed, definitions = load_chains(chains_path)
    traced = check_level(Design(modules[name], library), listed, {}, block_problems, listed_in)
    problems += [f"{name}: {problem}" for problem in block_problems]
    library[name] = modules[name]
    clock_pin = "clk"
    if definitions:
        block_clocks = {chain["clock"] for chain in definitions["chains"]}
        if len(block_clocks) != 1:
            raise CheckError(f"{chains_path}: {name} shifts on {sorted(block_clocks)}, not one clock port")
        clock_pin = block_clocks.pop()
    scan_flops = [instance for instance, (cell, _) in modules[name].instances.items() if is_scan_flop(cell)]
    return {"by_in": {chain["scan_in"]: chain for chain in traced}, "flops": len(scan_flops), "netlist": netlist,
            "clock_pin": clock_pin, "definitions": definitions, "chains_path": chains_path}


def block_chains(design, blocks, chains, problems):
    # Block chains that the level's own definitions leave out, at the ports that feed them
    defined_ports = {chain["scan_in"] for chain in chains}
    for instance, (cell, connections) in design.module.instances.items():
        if cell not in blocks:
            continue
        for pin in blocks[cell]["by_in"]:
            net = design.pin_net.get((instance, pin))
            drivers = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for driver, driver_pin in design.drivers[current]:
                    if driver == "port":
                        drivers.append(driver_pin)
                    elif buffer_kind(design.cell(driver)) is not None:
                        _, driver_connections = design.module.instances[driver]
                        pending += [design.find(bit) for bit in driver_connections.get("A", [])]
            if len(drivers) != 1:
                problems.append(f"{instance}.{pin} is not fed from one scan_in port")
                continue
            port = drivers[0]
            if port in defined_ports:
                continue
            inner = blocks[cell]["by_in"][pin]
            scan_out = port.replace("scan_in", "scan_out")
            chains.append({"index": f"{instance}:{inner['index']}", "scan_in": port, "scan_out": scan_out,
                           "declared": None, "inversions": None, "flops": [], "line": 0,
                           "block": (instance, inner)})
            defined_ports.add(port)
    return defined_ports


def coverage_problems(design, entries, problems):
    # Every scan flop on one chain, and no other flop
    on_chain = set()
    for chain in entries:
        for step in chain["steps"]:
            if "block" not in step:
                if step["name"] in on_chain:
                    problems.append(f"{step['name']} is on two chains")
                on_chain.add(step["name"])
    own_flops = [name for name, (cell, _) in design.module.instances.items() if is_scan_flop(cell)]
    missed = [name for name in own_flops if name not in on_chain]
    if missed:
        problems.append(f"{len(missed)} scan flops are on no chain, {', '.join(missed[:3])}")
    plain = [f"{name} ({cell})" for name, (cell, _) in design.module.instances.items()
             if is_flop(cell) and not is_scan_flop(cell) and not cell.startswith("ICG")]
    if plain:
        problems.append(f"{len(plain)} flops or latches without scan, {', '.join(plain[:3])}")


def chain_clocks(design, entries, clocks, blocks, problems):
    # The shift clock port of each chain, traced from every flop's clock pin, and flops per port
    memo = {}
    flops_per_clock = defaultdict(int)
    chain_clock = {}
    for chain in entries:
        seen_clocks = set()
        for step in chain["steps"]:
            if "block" not in step and step["name"] not in design.module.instances:
                continue
            if "block" in step:
                pin = blocks[design.cell(step["block"])].get("clock_pin", "clk")
                net = design.pin_net.get((step["block"], pin))
                count = step["length"]
            else:
                net = design.pin_net.get((step["name"], "CLK"))
                count = 1
            clock = shift_clock(clock_sources(design, net, memo), clocks) if net else None
            if clock is None:
                problems.append(f"chain {chain['index']}: {step['name']} has no single shift clock")
                break
            seen_clocks.add(clock)
            flops_per_clock[clock] += count
        if len(seen_clocks) > 1:
            problems.append(f"chain {chain['index']}: crosses clocks {sorted(seen_clocks)}")
        chain_clock[chain["index"]] = min(seen_clocks) if seen_clocks else None
    return chain_clock, flops_per_clock


# Shift simulation
def bench_text(top, design, chains, clock_offsets, controls, peek_blocks, gate_check=False):
    module = design.module
    width = len(bit_names("scan_in", module.ranges))
    periods = max(chain["length"] for chain in chains) + 168
    lines = []
    add = lines.append
    add("`timescale 1ns / 1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int PERIODS = {periods};")
    add("")
    add("  // Clocks")
    for port in module.ports:
        if module.direction.get(port) == "input" and port not in ("scan_in",):
            size = len(bit_names(port, module.ranges))
            add(f"  logic [{size - 1}:0] {port} = '0;" if size > 1 else f"  logic {port} = 1'b0;")
    for port, offset in clock_offsets.items():
        add("")
        add("  initial begin")
        if offset > 0:
            add(f"    #{offset};")
        add("    forever begin")
        add(f"      {port} = 1'b1;")
        add(f"      #{SHIFT_PERIOD_NS / 2};")
        add(f"      {port} = 1'b0;")
        add(f"      #{SHIFT_PERIOD_NS / 2};")
        add("    end")
        add("  end")
    add("")
    add(f"  logic [{width - 1}:0] scan_in = '0;")
    add(f"  wire  [{width - 1}:0] scan_out;")
    add("")
    add(f"  {top} dut (")
    connections = [f"    .{port} ({port})" for port in module.ports if module.direction.get(port) == "input" or port == "scan_out"]
    add(",\n".join(connections))
    add("  );")
    add("")
    add("  // Test mode and shift")
    add("  initial begin")
    for control in ("test_mode", "scan_en"):
        add(f"    {control} = 1'b{controls[control]};")
    add("  end")
    add("")

    add("  // Chains")
    add("  int  chain_port [CHAINS];")
    add("  int  chain_length [CHAINS];")
    add("  bit  chain_parity [CHAINS];")
    add("  initial begin")
    for index, chain in enumerate(chains):
        port = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        add(f"    chain_port[{index}] = {port};")
        add(f"    chain_length[{index}] = {chain['length']};")
        add(f"    chain_parity[{index}] = 1'b{chain['parity'] % 2};")
    add("  end")
    add("")

    add("  // Patterns")
    add("  // Alternating bits, then one walking one, then a scrambled stream. Each chain gets its")
    add("  // own offset, so two chains of one length that swap their ports do not agree.")
    add("  function automatic bit pattern(int chain, int period);")
    add("    int unsigned mixed;")
    add("    if (period < 0) return 1'b0;")
    add("    if (period < 32) return 1'((period + chain) & 1);")
    add("    if (period < 96) return 1'(period == 40 + chain % 48);")
    add("    mixed = 32'(period) * 32'd2654435761 + 32'(chain) * 32'd40503;")
    add("    mixed = mixed ^ (mixed >> 15);")
    add("    return mixed[7];")
    add("  endfunction")
    add("")

    # Flop states for the load check, one vector a chain in scan_in order
    add("  // Flop states")
    peeked = []
    for index, chain in enumerate(chains):
        references = []
        parities = []
        usable = chain.get("peek", True) and chain["length"] <= 512
        for step in chain["steps"]:
            if "block" in step:
                usable = usable and peek_blocks and step["inner"].get("peek", True)
                prefix = f"dut.{step['block']}."
                for inner in step["inner"]["steps"]:
                    references.append(prefix + escaped(inner["name"]) + " .QN")
                    parities.append((step["parity"] - step["inner"]["parity"] + inner["parity"]) % 2)
            else:
                references.append("dut." + escaped(step["name"]) + " .QN")
                parities.append(step["parity"] % 2)
        if not usable or not references:
            continue
        peeked.append(index)
        add(f"  wire [{len(references) - 1}:0] state_{index} = {{{', '.join(reversed(references))}}};")
        add(f"  localparam logic [{len(parities) - 1}:0] PARITY_{index} = {len(parities)}'b{''.join(str(bit) for bit in reversed(parities))};")
    add("")
    add("  int errors = 0;")
    add("  int reported [CHAINS];")
    add("")
    add("  task automatic load_check(int chain, logic [511:0] state, logic [511:0] parity, int period);")
    add("    for (int flop = 0; flop < chain_length[chain]; flop++) begin")
    add("      if (state[flop] !== (pattern(chain, period - 1 - flop) ^ parity[flop])) begin")
    add("        errors++;")
    add("        if (reported[chain] < 3) begin")
    add("          reported[chain]++;")
    add("          $display(\"LOAD MISMATCH chain %0d flop %0d period %0d state %b expected %b\", chain, flop, period,")
    add("                   state[flop], pattern(chain, period - 1 - flop) ^ parity[flop]);")
    add("        end")
    add("      end")
    add("    end")
    add("  endtask")
    add("")
    add("  task automatic load_check_all(int period);")
    if not peeked:
        add("    $display(\"LOAD none\");")
    for index in peeked:
        add(f"    load_check({index}, 512'(state_{index}), 512'(PARITY_{index}), period);")
    add("  endtask")
    add("")

    add("  // Edge times of each scan_out, for the phase of its chain")
    add(f"  logic [{width - 1}:0] previous_out = '0;")
    add(f"  real  change_time [{width}];")
    add("  always @(scan_out) begin")
    add(f"    for (int port = 0; port < {width}; port++) begin")
    add("      if (scan_out[port] !== previous_out[port]) change_time[port] = $realtime;")
    add("    end")
    add("    previous_out = scan_out;")
    add("  end")
    add("")

    add("  // Shift")
    add("  // Every period each chain moves by one flop, whatever its phase, because scan_out is")
    add("  // sampled and scan_in changed after the last phase's edge and before the next period.")
    add("  initial begin")
    add("    int expected;")
    add("    int compared;")
    add("    real offset;")
    add("    compared = 0;")
    add("    for (int chain = 0; chain < CHAINS; chain++) reported[chain] = 0;")
    add(f"    #{SAMPLE_NS};")
    add("    for (int period = 0; period < PERIODS; period++) begin")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        if (period >= chain_length[chain]) begin")
    add("          expected = pattern(chain, period - chain_length[chain]) ^ chain_parity[chain];")
    add("          compared++;")
    add("          if (scan_out[chain_port[chain]] !== 1'(expected)) begin")
    add("            errors++;")
    add("            if (reported[chain] < 3) begin")
    add("              reported[chain]++;")
    add("              $display(\"SHIFT MISMATCH chain %0d period %0d scan_out %b expected %0d\", chain, period,")
    add("                       scan_out[chain_port[chain]], expected);")
    add("            end")
    add("          end")
    add("        end")
    add("      end")
    add(f"      if (period >= PERIODS - {PEEK_PERIODS}) load_check_all(period);")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        scan_in[chain_port[chain]] = pattern(chain, period);")
    add("      end")
    add(f"      #{SHIFT_PERIOD_NS};")
    add("    end")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add(f"      offset = change_time[chain_port[chain]] - {SHIFT_PERIOD_NS} * $floor(change_time[chain_port[chain]] / {SHIFT_PERIOD_NS});")
    add("      $display(\"PHASE chain %0d edge %0.3f\", chain, offset);")
    add("    end")
    if gate_check:
        add("    // Gate check: with scan_en at 0 every scan_out must read 0, whatever the chains hold.")
        add("    // The top's SDC leaves setup to the partitions' scan outputs out of functional timing on it.")
        add("    scan_en = 1'b0;")
        add(f"    for (int period = 0; period < {GATE_PERIODS}; period++) begin")
        add(f"      #{SHIFT_PERIOD_NS};")
        add("      for (int chain = 0; chain < CHAINS; chain++) begin")
        add("        compared++;")
        add("        if (scan_out[chain_port[chain]] !== 1'b0) begin")
        add("          errors++;")
        add("          if (reported[chain] < 3) begin")
        add("            reported[chain]++;")
        add("            $display(\"GATE MISMATCH chain %0d period %0d scan_out %b with scan_en 0\", chain, period,")
        add("                     scan_out[chain_port[chain]]);")
        add("          end")
        add("        end")
        add("      end")
        add("    end")
    add("    $display(\"SHIFT DONE periods %0d compared %0d errors %0d\", PERIODS, compared, errors);")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n", periods


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="scan netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain list of the level, as the stitch writes it")
    parser.add_argument("--definitions", help="chain definition file of the level, in place of --chains and --clock")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hardened block with its own netlist and chain list or definition file")
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT:PHASE",
                        help="shift clock and its phase, 0 to 3, a quarter period apart")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--trace-only", action="store_true", help="skip the simulation")
    parser.add_argument("--gate-check", action="store_true",
                        help="after the shift, drop scan_en and require every scan_out to read 0")
    parser.add_argument("--peek-blocks", action="store_true",
                        help="also read every block flop in the load check, which makes the build slow")
    args = parser.parse_args()
    if bool(args.chains) == bool(args.definitions):
        parser.error("give either --chains or --definitions")
    if args.definitions and args.clock:
        parser.error("--definitions gives the clocks, so --clock goes without it")

    started = time.time()
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    try:
        # Inputs
        level_chains = args.chains or args.definitions
        for path in [args.netlist, level_chains, args.cells] + [path for block in args.block for path in block[1:]]:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        library = read_modules(args.cells, structural=False)
        for model in sorted((ROOT / "models").glob("*.v")):
            library.update(read_modules(model, structural=False))

        # Blocks first, so that the level sees each block's chains as whole segments
        blocks = {}
        for block_name, block_netlist, block_chains_path in args.block:
            blocks[block_name] = read_block(block_name, block_netlist, block_chains_path, library, problems)
            if blocks[block_name]["definitions"]:
                note_source(blocks[block_name]["definitions"], block_netlist)
            print(f"scan_shift: {block_name} from {block_netlist}: {len(blocks[block_name]['by_in'])} chains, "
                  f"{blocks[block_name]['flops']} scan flops")

        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        design = Design(modules[args.top], library)

        # Level chains
        # A definition file names the block chain that each pass-through chain takes, with
        # that chain's flops, so both are held against the block's own trace.
        definitions = None
        if args.definitions:
            definitions = read_definitions(args.definitions)
            if definitions["design"] != args.top:
                raise CheckError(f"{args.definitions} defines {definitions['design']}, not {args.top}")
            note_source(definitions, args.netlist)
            chains = []
            for chain in definitions["chains"]:
                if "block_ref" in chain:
                    instance, pin = chain["block_ref"]
                    cell = design.module.instances.get(instance, (None, None))[0]
                    if cell not in blocks or pin not in blocks[cell]["by_in"]:
                        raise CheckError(f"chain {chain['index']}: {instance}.{pin} starts no chain of a given block")
                    inner = blocks[cell]["by_in"][pin]
                    inner_flops = [f"{instance}/{name}" for name in flop_names(inner)]
                    if chain["flops"] != inner_flops:
                        position = next((index for index, (defined, traced) in enumerate(zip(chain["flops"], inner_flops))
                                         if defined != traced), min(len(chain["flops"]), len(inner_flops)))
                        problems.append(f"chain {chain['index']}: position {position} differs from {instance}'s own chain at {pin}")
                    if (chain["declared"], chain["inversions"]) != (inner["length"], inner["parity"]):
                        problems.append(f"chain {chain['index']}: {chain['declared']} flops and {chain['inversions']} inversions defined, "
                                        f"{inner['length']} and {inner['parity']} in {instance}'s own chain at {pin}")
                    chain = dict(chain, block=(instance, inner), flops=[])
                chains.append(chain)
        else:
            chains = read_chains(args.chains)
        defined_ports = block_chains(design, blocks, chains, problems)

        chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1)))
        entries = check_level(design, chains, blocks, problems)
        coverage_problems(design, entries, problems)
        for port in bit_names("scan_in", design.module.ranges):
            if port not in defined_ports:
                problems.append(f"{port} starts no defined chain")

        # Phases
        phases = {}
        clock_offsets = {}
        controls = {"test_mode": 1, "scan_en": 1}
        if definitions:
            for port, clock in definitions["clocks"].items():
                if clock["period"] != SHIFT_PERIOD_NS * 1000:
                    raise CheckError(f"{port} has a period of {clock['period']:g} ps, and the bench shifts at {SHIFT_PERIOD_NS * 1000:g} ps")
                phases[port] = clock["phase"]
                clock_offsets[port] = clock["rise"] / 1000
            if "shift" not in definitions["modes"]:
                raise CheckError(f"{args.definitions} gives no shift mode")
            controls = definitions["modes"]["shift"]
        for item in args.clock:
            port, _, phase = item.partition(":")
            phases[port] = int(phase)
            clock_offsets[port] = int(phase) * SHIFT_PERIOD_NS / 4
        if not phases:
            raise CheckError("no shift clock given")
        chain_clock, flops_per_clock = chain_clocks(design, entries, phases, blocks, problems)
        chain_phase = {index: phases.get(port) for index, port in chain_clock.items()}
        flops_per_phase = defaultdict(int)
        for port, count in flops_per_clock.items():
            flops_per_phase[phases[port]] += count
        if definitions:
            for chain in chains:
                traced_clock = chain_clock.get(chain["index"])
                if "clock" in chain and traced_clock is not None and traced_clock != chain["clock"]:
                    problems.append(f"chain {chain['index']} shifts on {traced_clock} but is defined on {chain['clock']}")

        # Report of the structure
        lengths = [chain["length"] for chain in entries]
        traced_count = sum(chain["traced"] for chain in entries)
        if lengths:
            longest = max(lengths)
            print(f"scan_shift: {len(entries)} chains, {traced_count} traced as defined, {sum(lengths)} flops, "
                  f"length {min(lengths)} to {longest} (limit {CHAIN_LIMIT}, target {CHAIN_TARGET})")
            over_limit = [chain["index"] for chain in entries if chain["length"] > CHAIN_LIMIT]
            if over_limit:
                problems.append(f"chains over {CHAIN_LIMIT} flops: {over_limit[:8]}")
            over_target = [chain["index"] for chain in entries if CHAIN_TARGET < chain["length"] <= CHAIN_LIMIT]
            if over_target:
                print(f"scan_shift: note {len(over_target)} chains over the target of {CHAIN_TARGET}: {over_target[:8]}")
            for port, phase in sorted(phases.items(), key=lambda item: item[1]):
                chain_count = sum(1 for value in chain_phase.values() if value == phase)
                print(f"scan_shift: phase {phase} ({port}): {flops_per_phase[phase]} flops in {chain_count} chains")
            with open(work / "chains.txt", "w") as handle:
                for chain in entries:
                    handle.write(f"{chain['index']} {chain['scan_in']} {chain['scan_out']} phase {chain_phase.get(chain['index'])} "
                                 f"flops {chain['length']} inversions {chain['parity']}\n")
        # A chain that does not trace as defined is still simulated against its definition.
        structure_problems = len(problems)
        print(f"scan_shift: structure checked in {time.time() - started:.1f} s, {structure_problems} problems")
        if args.trace_only:
            if problems:
                raise CheckError("the structure does not match the chain definitions")
            print("scan_shift: PASS (structure only)")
            return

        # Bench
        text, periods = bench_text(args.top, design, entries, clock_offsets, controls, args.peek_blocks,
                                      args.gate_check)
        bench = work / "scan_shift_tb.sv"
        bench.write_text(text)
        known = set(library) | set(modules)
        stubs = []
        for netlist_modules in [modules] + [read_modules(block[1]) for block in args.block]:
            for module in netlist_modules.values():
                for instance, (cell, connections) in module.instances.items():
                    if cell not in known and cell not in stubs:
                        stubs.append(cell)
        (work / "physical_stubs.v").write_text("".join(f"module {cell}();\nendmodule\n" for cell in stubs))

        # Verilator
        netlists = [args.netlist] + [block[1] for block in args.block if block[1] != args.netlist]
        sources = [args.cells] + [str(path) for path in sorted((ROOT / "models").glob("*.v"))] + \
                  [str(work / "physical_stubs.v")] + netlists + [str(bench)]
        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "--Mdir", str(build),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + sources
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except FileNotFoundError:
            raise CheckError("verilator is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"verilator took more than {args.timeout} s")
        (work / "build.log").write_text(result.stdout + result.stderr)
        binary = build / "Vscan_shift_tb"
        if result.returncode != 0 or not binary.is_file():
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
            raise CheckError("verilator: " + "; ".join(errors[:4]) + f" (log {work / 'build.log'})")
        print(f"scan_shift: built in {time.time() - start:.1f} s")

        start = time.time()
        try:
            result = subprocess.run([str(binary), "+verilator+seed+7", "+verilator+rand+reset+2"],
                                    capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation took more than {args.timeout} s")
        output = result.stdout + result.stderr
        (work / "run.log").write_text(output)
        print(f"scan_shift: {periods} shift periods simulated in {time.time() - start:.1f} s")
        done = re.search(r"SHIFT DONE periods (\d+) compared (\d+) errors (\d+)", output)
        if result.returncode != 0 or not done:
            raise CheckError(f"the simulation stopped early, see {work / 'run.log'}")

        for line in output.splitlines():
            match = re.match(r"(SHIFT|LOAD|GATE) MISMATCH chain (\d+) (.*)", line)
            if match:
                chain = entries[int(match.group(2))]
                detail = match.group(3)
                flop = re.match(r"flop (\d+)", detail)
                if flop:
                    names = flop_names(chain)
                    detail += f" ({names[int(flop.group(1))]})"
                problems.append(f"{match.group(1).lower()} chain {chain['index']} ({chain['scan_out']}): {detail}")
        for match in re.finditer(r"PHASE chain (\d+) edge ([\d.]+)", output):
            chain = entries[int(match.group(1))]
            measured = round(float(match.group(2)) / (SHIFT_PERIOD_NS / 4)) % 4
            if chain_phase.get(chain["index"]) is not None and measured != chain_phase[chain["index"]]:
                problems.append(f"chain {chain['index']}: scan_out moves on phase {measured}, its flops are on phase {chain_phase[chain['index']]}")
        print(f"scan_shift: {done.group(2)} scan_out bits compared, {done.group(3)} mismatches"
              + (f", the last {GATE_PERIODS} periods with scan_en at 0" if args.gate_check else ""))
        if len(problems) > structure_problems:
            raise CheckError("the shift simulation failed")
        if problems:
            raise CheckError("the structure does not match the chain definitions")
    except CheckError as error:
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  and {len(problems) - 40} more")
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)

    print(f"scan_shift: PASS in {time.time() - started:.1f} s")


def flop_names(chain):
    names = []
    for step in chain["steps"]:
        if "block" in step:
            names += [f"{step['block']}.{inner['name']}" for inner in step["inner"]["steps"]]
        else:
            names.append(step["name"])
    return names


if __name__ == "__main__":
    main()
