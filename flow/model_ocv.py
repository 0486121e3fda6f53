#!/usr/bin/env python3
"""Add each input's OCV cost to its setup and hold tables in a written timing model.

Usage: model_ocv.py RAW_LIB COSTS_CSV OUT_LIB

COSTS_CSV comes from model_ocv.tcl: per input port, what the level's derates take from its setup
and hold slack, for a rising and a falling input (ps). Fails when a pin with a check arc has no
cost, when no table changes, or when the written file does not read back with every cost in place.
"""

import csv
import re
import sys

CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\s*\(")
VALUES = re.compile(r'^(\s*values\s*\()(.*)(\)\s*;\s*)$', re.DOTALL)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_costs(path):
    costs = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            entry = {}
            for kind in ("setup", "hold"):
                for edge in ("rise", "fall"):
                    text = row[f"{kind}_{edge}"].strip()
                    entry[(kind, edge)] = float(text) if text else None
            costs[row["port"]] = entry
    return costs


def walk(lines):
    """Yield (text, pin, check, edge) for each line, or for each whole values group of a check table."""
    pin = None
    check = None
    edge = None
    pending = []
    for line in lines:
        if pending:
            pending.append(line)
            if ");" in line:
                yield "".join(pending), pin, check, edge
                pending = []
                edge = None
            continue
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            check = None
        match = TIMING_TYPE.match(line)
        if match:
            check = match.group(1) if match.group(1) in CHECKS else None
        match = CONSTRAINT.match(line)
        if match:
            edge = match.group(1)
        if check and edge and re.match(r"^\s*values\s*\(", line):
            if ");" in line:
                yield line, pin, check, edge
                edge = None
            else:
                pending = [line]
            continue
        yield line, None, None, None
    if pending:
        sys.exit("model OCV: a values group does not end")


def shift(line, cost):
    head, body, tail = VALUES.match(line).groups()
    body = NUMBER.sub(lambda number: f"{float(number.group(0)) + cost:.5f}", body)
    return head + body + tail


def main():
    raw_path, costs_path, out_path = sys.argv[1:4]
    with open(raw_path) as stream:
        raw = stream.read().splitlines(keepends=True)
    if not any(re.match(r'^\s*time_unit\s*:\s*"1ps"', line) for line in raw):
        sys.exit(f"model OCV: {raw_path} is not in ps")
    costs = read_costs(costs_path)

    written = []
    expected = []
    missing = set()
    clamped = 0
    tables = 0
    pins = set()
    for line, pin, check, edge in walk(raw):
        if pin is None:
            written.append(line)
            continue
        kind = check.split("_")[0]
        cost = costs.get(pin, {}).get((kind, edge))
        if cost is None:
            missing.add(pin)
            written.append(line)
            continue
        if cost < 0:
            clamped += 1
            cost = 0.0
        written.append(shift(line, cost))
        expected.append((line, cost))
        tables += 1
        pins.add(pin)

    if missing:
        sys.exit(f"model OCV: {len(missing)} pins with check arcs but no cost, first: {sorted(missing)[:5]}")
    if tables == 0:
        sys.exit("model OCV: no setup or hold table in the model")
    with open(out_path, "w") as stream:
        stream.writelines(written)

    # Read back
    with open(out_path) as stream:
        back = [line for line, pin, _, _ in walk(stream.read().splitlines(keepends=True)) if pin]
    if len(back) != len(expected):
        sys.exit(f"model OCV: {len(back)} check tables read back against {len(expected)} written")
    for read, (line, cost) in zip(back, expected):
        before = [float(value) for value in NUMBER.findall(VALUES.match(line).group(2))]
        after = [float(value) for value in NUMBER.findall(VALUES.match(read).group(2))]
        if len(before) != len(after) or any(abs(b + cost - a) > 1e-3 for b, a in zip(before, after)):
            sys.exit(f"model OCV: a table of {out_path} does not carry its cost of {cost} ps")

    worst = max((max(c for c in entry.values() if c is not None) for entry in costs.values()
                 if any(c is not None for c in entry.values())), default=0.0)
    print(f"model OCV: {tables} setup and hold tables on {len(pins)} pins raised, "
          f"largest cost {worst:.1f} ps, {clamped} negative costs taken as 0")


if __name__ == "__main__":
    main()
