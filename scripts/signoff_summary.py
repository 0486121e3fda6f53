#!/usr/bin/env python3
"""Summary of make signoff (scripts/signoff_all.sh), from its steps file and logs.

Each step is judged as follows, and any FAIL makes the exit status 1:
- partition-build, top-build: the flow must end with exit status 0;
- signoff-partition, signoff-top: the log's last verdict must be SIGNOFF PASS, or SIGNOFF OPEN
  (everything that failed is on the pending list); any other verdict, or none, fails;
- an own check (any other step) passes with exit status 0 and no row in signoff/pending. One
  that fails is a listed miss when signoff/pending has a row whose key is the step's name; the
  row holds its figure and reason. A row under which the check passes fails, as signoff treats
  its own rows, and so does a check that fails without a row;
- a step that could not run for want of an earlier one fails.
"""
import argparse
import re
import sys
from pathlib import Path

FLOW_STEPS = {"partition-build", "top-build"}
LEVEL_STEPS = {"signoff-partition", "signoff-top"}


def read_pending(path):
    """The project's own rows: key, two spaces, reason; keys without ':' are the project's."""
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, sep, reason = line.partition("  ")
        if not sep:
            raise SystemExit(f"signoff_summary: cannot run, {path} line {number} has no reason")
        if ":" not in key:
            rows[key.strip()] = reason.strip()
    return rows


def read_steps(path):
    steps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split(" ", 3)
        if len(fields) < 3 or not (fields[1] == "-" or fields[1].isdigit()):
            raise SystemExit(f"signoff_summary: cannot run, unparsed line {number} of {path}: {line}")
        name, status, seconds = fields[:3]
        steps.append((name, None if status == "-" else int(status), int(seconds),
                      fields[3] if len(fields) > 3 else ""))
    return steps


def failure_lines(log, limit=3):
    """The lines of a log that say what failed, for the figure of a miss."""
    if not log.exists():
        return ["(no log)"]
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if re.search(r"FAIL|failed|cannot run|^Error", line)]
    return [line[:240] for line in lines[:limit]] or ["(no failure line in the log)"]


def verdict(log):
    if not log.exists():
        return None
    found = re.findall(r"^(SIGNOFF (?:PASS|OPEN|PARTIAL|FAIL|ERROR).*)$",
                       log.read_text(errors="replace"), re.M)
    return found[-1] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--steps", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pending = read_pending(args.pending)
    logs = Path(args.logs)
    lines = []
    failed = []
    names = set()
    for name, status, seconds, reason in read_steps(args.steps):
        names.add(name)
        log = logs / f"{name}.log"
        if status is None:
            lines.append(f"FAIL  {name}: not run, {reason}")
            failed.append(name)
        elif name in FLOW_STEPS:
            if status == 0:
                lines.append(f"pass  {name} ({seconds} s)")
            else:
                lines.append(f"FAIL  {name}: exit status {status} after {seconds} s, log {log}")
                lines += [f"        {line}" for line in failure_lines(log)]
                failed.append(name)
        elif name in LEVEL_STEPS:
            line = verdict(log)
            if line and (line.startswith("SIGNOFF PASS") or line.startswith("SIGNOFF OPEN")):
                word = "pass" if line.startswith("SIGNOFF PASS") else "open"
                lines.append(f"{word}  {name} ({seconds} s): {line}")
            else:
                lines.append(f"FAIL  {name}: {line or 'no verdict'}, exit status {status} after {seconds} s, log {log}")
                failed.append(name)
        else:
            row = pending.get(name)
            if status == 0 and row is None:
                lines.append(f"pass  {name} ({seconds} s)")
            elif status == 0:
                lines.append(f"FAIL  {name}: passes, so its row in {args.pending} must go ({seconds} s)")
                failed.append(name)
            elif row is not None:
                lines.append(f"miss  {name} ({seconds} s), listed in {args.pending}:")
                lines += [f"        {line}" for line in failure_lines(log)]
                lines.append(f"        row: {row[:400]}")
            else:
                lines.append(f"FAIL  {name}: exit status {status} after {seconds} s, no row in {args.pending}, log {log}")
                lines += [f"        {line}" for line in failure_lines(log)]
                failed.append(name)
    for key in sorted(set(pending) - names):
        lines.append(f"FAIL  {key}: a row in {args.pending} names no step of make signoff")
        failed.append(key)
    if failed:
        lines.append(f"make signoff: FAIL ({len(failed)}: {', '.join(failed)})")
    else:
        misses = sum(line.startswith("miss") or line.startswith("open") for line in lines)
        lines.append(f"make signoff: every step ran; {misses} with misses, each listed in {args.pending}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
