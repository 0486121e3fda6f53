#!/usr/bin/env python3
"""Chain definitions of one level, written from its final netlist, the stitch's chain list and its SDC."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift as scan  # noqa: E402

ROOT = scan.ROOT
MODES = ("func", "shift", "capture")
CONTROLS = ("test_mode", "scan_en")

# SDC reading
# Each mode's SDC runs in a Tcl interpreter of its own in which every timing command is a
# no-op, so only the clocks and the case analysis that the file sets are seen. Netlist
# queries return nothing, which the SDCs already allow for before stitching.
SDC_READER = r"""
set handle [open $sdc]
set text [read $handle]
close $handle
foreach mode {func shift capture} {
  set child [interp create]
  $child eval {
    proc unknown {args} { return "" }
    proc source {args} {}
    proc get_ports {args} {
      set names {}
      foreach arg $args {
        if {![string match -* $arg]} { lappend names {*}$arg }
      }
      return $names
    }
    proc create_clock {args} {
      set period ""
      set waveform ""
      set ports {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
          -name { incr i }
          -period { set period [lindex $args [incr i]] }
          -waveform { set waveform [lindex $args [incr i]] }
          -add {}
          default { lappend ports {*}[lindex $args $i] }
        }
      }
      if {$waveform eq ""} { set waveform [list 0 [expr {$period / 2.0}]] }
      foreach port $ports { puts "clock $::SIGNOFF_MODE $port $period [lindex $waveform 0]" }
    }
    proc set_case_analysis {value objects} {
      foreach object $objects { puts "case $::SIGNOFF_MODE $object $value" }
    }
  }
  $child eval [list set ::SIGNOFF_MODE $mode]
  set ::env(SIGNOFF_MODE) $mode
  $child eval $text
  if {[$child eval {info exists ::partition_phase}]} {
    puts "partition_phase $mode [$child eval {set ::partition_phase}]"
  }
  interp delete $child
}
"""


def sdc_settings(sdc):
    script = f"set sdc {{{Path(sdc).resolve()}}}\n" + SDC_READER
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=120)
    except FileNotFoundError:
        raise scan.CheckError("tclsh is not installed")
    if result.returncode != 0:
        raise scan.CheckError(f"{sdc} does not read: {result.stderr.strip()[:300]}")

    controls = {mode: {} for mode in MODES}
    clocks = {mode: {} for mode in MODES}
    partition_phase = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock":
            clocks[fields[1]][fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "case" and fields[2] in CONTROLS:
            controls[fields[1]][fields[2]] = int(fields[3])
        elif fields[0] == "partition_phase" and fields[1] == "shift":
            partition_phase = [int(value) for value in fields[2:]]
    for mode in MODES:
        for control in CONTROLS:
            if control not in controls[mode]:
                raise scan.CheckError(f"{sdc} leaves {control} free in {mode}")

    # A clock's phase is its rising edge in quarters of the shift period
    shift_clocks = {}
    for port, (period, rise) in clocks["shift"].items():
        quarter = period / 4
        if rise % quarter or not 0 <= rise < period:
            raise scan.CheckError(f"{sdc}: {port} rises at {rise:g} ps, not on a quarter of its {period:g} ps period")
        shift_clocks[port] = {"phase": int(rise // quarter), "period": period, "rise": rise}
    if not shift_clocks:
        raise scan.CheckError(f"{sdc} creates no clock in shift")
    return controls, shift_clocks, partition_phase


# Netlist against the chain list
def describe_level(args, library, problems):
    blocks = {}
    for name, netlist, chains_path in args.block:
        blocks[name] = scan.read_block(name, netlist, chains_path, library, problems, "the chain list")

    modules = scan.read_modules(args.netlist)
    if args.top not in modules:
        raise scan.CheckError(f"{args.netlist} has no module {args.top}")
    design = scan.Design(modules[args.top], library)
    chains = scan.read_chains(args.chains)
    defined_ports = scan.block_chains(design, blocks, chains, problems)
    chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1)))
    entries = scan.check_level(design, chains, blocks, problems, "the chain list")
    scan.coverage_problems(design, entries, problems)
    for port in scan.bit_names("scan_in", design.module.ranges):
        if port not in defined_ports:
            problems.append(f"{port} starts no chain")
    for entry in entries:
        if entry["length"] > args.limit:
            problems.append(f"chain {entry['index']} has {entry['length']} flops, over the limit of {args.limit}")
    return design, blocks, chains, entries


def port_bits(ports):
    bits = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in ports)
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{first}:{last}" for first, last in runs)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def source_line(name, path):
    shown = Path(path).absolute()
    try:
        shown = shown.relative_to(ROOT)
    except ValueError:
        pass
    return f"source {name} path {shown} sha256 {scan.file_digest(path)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's chain list of the level")
    parser.add_argument("--sdc", required=True, help="the level's SDC, read in every mode")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hardened block with its final netlist and its definition file or chain list")
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--limit", type=int, default=scan.CHAIN_LIMIT, help="most flops on one chain")
    parser.add_argument("--out", required=True, help="definition file to write")
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    problems = []
    try:
        for path in [args.netlist, args.chains, args.sdc, args.cells] + [path for block in args.block for path in block[1:]]:
            if not Path(path).is_file():
                raise scan.CheckError(f"{path} is missing")
        controls, clocks, partition_phase = sdc_settings(args.sdc)
        library = scan.read_modules(args.cells, structural=False)
        for model in sorted((ROOT / "models").glob("*.v")):
            library.update(scan.read_modules(model, structural=False))

        design, blocks, chains, entries = describe_level(args, library, problems)
        chain_clock, flops_per_clock = scan.chain_clocks(design, entries, clocks, blocks, problems)

        # The stitch's clock group names the scan clock first (scan_clk0/reg_clk)
        for chain in chains:
            group = chain.get("group")
            traced = chain_clock.get(chain["index"])
            if group and traced and group[0].split("/")[0] != traced:
                problems.append(f"chain {chain['index']}: shifts on {traced}, listed in the group {group[0]}")

        # Partitions, their clocks and ports
        partitions = {}
        memo = {}
        for instance, (cell, _) in design.module.instances.items():
            if cell not in blocks:
                continue
            net = design.pin_net.get((instance, blocks[cell]["clock_pin"]))
            clock = scan.shift_clock(scan.clock_sources(design, net, memo), clocks) if net else None
            if clock is None:
                problems.append(f"{instance}: its {blocks[cell]['clock_pin']} pin has no single shift clock")
            partitions[instance] = {"module": cell, "clock": clock, "scan_in": [], "scan_out": [], "flops": 0}
        for entry in entries:
            for step in entry["steps"]:
                if "block" in step:
                    partition = partitions[step["block"]]
                    partition["scan_in"].append(entry["scan_in"])
                    partition["scan_out"].append(entry["scan_out"])
                    partition["flops"] += step["length"]
        if partition_phase is not None:
            for instance, partition in partitions.items():
                number = re.fullmatch(r"u_partition(\d+)", instance)
                if number and partition["clock"] and int(number.group(1)) < len(partition_phase) and \
                        clocks[partition["clock"]]["phase"] != partition_phase[int(number.group(1))]:
                    problems.append(f"{instance} shifts on {partition['clock']}, and the SDC times it on phase "
                                    f"{partition_phase[int(number.group(1))]}")
    except scan.CheckError as error:
        problems.append(str(error))

    if problems:
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  and {len(problems) - 40} more")
        print(f"chain_definitions: FAIL {args.top}, no file written")
        sys.exit(1)

    # Definition file
    lines = [
        f"# {args.top} chain definitions, written by scripts/chain_definitions.py",
        "# One record a line: a keyword, a name, then pairs of field and value, with times in ps as",
        "# in the SDC. Each chain record is followed by its flops from scan_in to scan_out, one a",
        "# line, and 'end'. A flop inside a partition is named INSTANCE/FLOP.",
        f"design {args.top}",
        source_line("netlist", args.netlist),
        source_line("chains", args.chains),
        source_line("sdc", args.sdc),
    ]
    for name, netlist, chains_path in args.block:
        lines.append(source_line(f"{name}.netlist", netlist))
        lines.append(source_line(f"{name}.chains", chains_path))
    for mode in MODES:
        lines.append(f"mode {mode} " + " ".join(f"{control} {controls[mode][control]}" for control in CONTROLS))
    for port, clock in sorted(clocks.items(), key=lambda item: item[1]["phase"]):
        lines.append(f"clock {port} phase {clock['phase']} period {clock['period']:g} rise {clock['rise']:g}")
    for instance in sorted(partitions, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        partition = partitions[instance]
        lines.append(f"partition {instance} module {partition['module']} clock {partition['clock']} "
                     f"phase {clocks[partition['clock']]['phase']} scan_in {port_bits(partition['scan_in'])} "
                     f"scan_out {port_bits(partition['scan_out'])} chains {len(partition['scan_in'])} flops {partition['flops']}")

    summary = defaultdict(lambda: {"chains": 0, "own": 0, "flops": 0, "lengths": []})
    for number, entry in enumerate(entries):
        clock = chain_clock[entry["index"]]
        step = entry["steps"][0]
        through = f" block {step['block']} block_scan_in {step['inner']['scan_in']}" if "block" in step else ""
        lines.append(f"chain {number} scan_in {entry['scan_in']} scan_out {entry['scan_out']} clock {clock} "
                     f"phase {clocks[clock]['phase']} length {entry['length']} inversions {entry['parity']}{through}")
        if "block" in step:
            lines += [f"  {step['block']}/{name}" for name in scan.flop_names(step["inner"])]
        else:
            lines += [f"  {flop['name']}" for flop in entry["steps"]]
        lines.append("end")
        totals = summary[clock]
        totals["chains"] += 1
        totals["own"] += "block" not in step
        totals["flops"] += entry["length"]
        totals["lengths"].append(entry["length"])
    temporary = out.with_name(out.name + ".new")
    temporary.parent.mkdir(parents=True, exist_ok=True)
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(out)

    # Summary per phase
    print(f"chain_definitions: {args.top}: {len(entries)} chains, {sum(entry['length'] for entry in entries)} flops"
          + (f", {len(partitions)} partitions" if partitions else ""))
    for port, clock in sorted(clocks.items(), key=lambda item: item[1]["phase"]):
        totals = summary[port]
        if not totals["chains"]:
            print(f"chain_definitions: phase {clock['phase']} ({port}): no chain")
            continue
        shifted = " ".join(instance for instance, partition in partitions.items() if partition["clock"] == port)
        print(f"chain_definitions: phase {clock['phase']} ({port}): {plural(totals['chains'], 'chain')} ({totals['own']} of the level's own), "
              f"{totals['flops']} flops, length {min(totals['lengths'])} to {max(totals['lengths'])}"
              + (f", partitions {shifted}" if shifted else ""))
    print(f"chain_definitions: wrote {out}")


if __name__ == "__main__":
    main()
