# mirror_top ECO: the router's patches of every kept net, from TOP_PATCH_BEFORE (the
# routed database) to TOP_PATCH_AFTER (the ECO's routed database)
#
# A net whose wire paths are the same in both databases was kept, and it must keep each
# of its patches (the wire's RECT shapes), which the router put there for via enclosure
# and minimum area. An extraction drops them all (eco_extract.tcl), and t16e's ECO
# database had lost 95,361 of t16's 116,440 that way; t16e is this check's bad case.
# Usage: TOP_PATCH_BEFORE=a.odb TOP_PATCH_AFTER=b.odb [TOP_PATCH_HELD="held lists"]
#        openroad -python -exit flow/top/eco_patches.py

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import wires  # noqa: E402


before_path = os.environ["TOP_PATCH_BEFORE"]
after_path = os.environ["TOP_PATCH_AFTER"]
before = wires(before_path)
after = wires(after_path)
if not before or sum(count for _, count in before.values()) == 0:
    sys.exit(f"eco_patches: cannot run, {before_path} has no routed net with a patch")
kept = [name for name, (digest, _) in before.items() if name in after and after[name][0] == digest]
# TOP_PATCH_HELD names eco_route.py's lists of the nets that each of its runs held. A net
# that a run routed again may come back on the same paths with fewer patches, since the
# router places patches for its new neighbours too (t16h: 341 routed nets matched their old
# paths, and 3 of them came back with one patch fewer), so only held nets are checked then.
held_files = os.environ.get("TOP_PATCH_HELD", "").split()
if held_files:
    held = None
    for held_file in held_files:
        with open(held_file) as handle:
            names = {line.strip() for line in handle if line.strip()}
        if not names:
            sys.exit(f"eco_patches: cannot run, {held_file} names no net")
        held = names if held is None else held & names
    matched = len(kept)
    kept = [name for name in kept if name in held]
    print(f"eco_patches: {len(held)} nets held in every ECO route run, {matched - len(kept)} "
          f"nets with unchanged paths were routed again and are not checked")
lost = [(name, before[name][1], after[name][1]) for name in kept if after[name][1] < before[name][1]]
had = sum(before[name][1] for name in kept)
print(f"eco_patches: {len(kept)} of {len(before)} routed nets kept, {had} patches on them in "
      f"{before_path}, {sum(after[name][1] for name in kept)} in {after_path}")
if not kept:
    sys.exit("eco_patches: cannot run, no net was kept")
if lost:
    print(f"eco_patches: FAIL {len(lost)} kept nets lost patches, first {lost[:5]}")
    sys.exit(1)
print("eco_patches: ok every kept net keeps its patches")
