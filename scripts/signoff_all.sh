#!/usr/bin/env bash
# make signoff: both levels from a clean checkout to GDS, the whole signoff run of each level,
# the own checks and the hand-off views, in that order, and a summary of them all.
#
# Every step runs even when one before it fails, unless it needs that step's output; a step
# left out for that is listed as not run. A step's log is in $SIGNOFF_OUT/logs. Each step's
# exit status goes to $SIGNOFF_OUT/steps.txt, which scripts/signoff_summary.py judges at the
# end (summary.txt): a level's run must end in SIGNOFF PASS or SIGNOFF OPEN (every miss on the
# pending list), and an own check that fails must have its row in signoff/pending, which holds
# its figure and reason. make signoff exits 1 otherwise.
#
# The partition's whole run and its own checks run beside the top's flow, which needs the
# partition's views only: the top's stages use 11 to 14 threads, the partition's side 2 to 3.
# The top's whole run (12 jobs, near 28 GB at its peak) then runs beside the top's own checks,
# which start once the partition's side has ended, one at a time, each once the machine has
# SIGNOFF_CHECK_MEMORY_GB free; the operating system ends such a check before the whole run
# if memory runs out. The top's IR checks take up to 18 GB a session, for which the whole
# run leaves no room (it was once killed for memory beside check-ir-shift-top), and
# check-top-ir reads its power, so they follow it: check-top-ir's two modes side by side, then
# check-ir-shift-top beside check-top-ir-bad.
set -u
out=${SIGNOFF_OUT:-build/signoff}
make=${MAKE:-make}
partition_jobs=${SIGNOFF_PARTITION_JOBS:-2}
top_jobs=${SIGNOFF_FULL_JOBS:-12}
check_memory_gb=${SIGNOFF_CHECK_MEMORY_GB:-16}
# SIGNOFF_RECORD names the levels whose run records its figures in runs/signoff.csv
# (--record), after a change that moves them; by default each run compares with that file.
record() {
  case " ${SIGNOFF_RECORD:-} " in
    *" $1 "*) echo --record ;;
  esac
}
logs=$out/logs
mkdir -p "$logs"
steps=$out/steps.txt
: > "$steps"

# step NAME COMMAND...: runs COMMAND with its output in logs/NAME.log and records its status
step() {
  local name=$1 start rc
  shift
  start=$(date +%s)
  echo "$name started $(date -u +%H:%M:%S)"
  "$@" > "$logs/$name.log" 2>&1
  rc=$?
  echo "$name $rc $(( $(date +%s) - start ))" >> "$steps"
  echo "$name ended with exit status $rc after $(( $(date +%s) - start )) s"
  return $rc
}

# skip NAME REASON: records a step that could not run
skip() {
  echo "$1 - 0 $2" >> "$steps"
  echo "$1 not run: $2"
}

# The partition's own checks, which need its final database only
partition_checks="check-reset-partition check-reset-top check-reset-final check-scan-partition check-sim-bad \
check-cells-partition check-clock-partition check-ir-shift-partition model-ocv-check \
check-top-global-route-cases"
# The top's own checks beside its whole run, and those after it
top_checks_beside="check-top-global-route check-reset-top-netlist check-scan-top \
check-cells-top check-clock-top check-flat-timing check-shift-hold check-layout-bad handoff-check-bad \
handoff-top-lef-bad top-floorplan-check-bad top-floorplan-rails-bad top-eco-patches-bad \
handoff-check"
top_checks_after="check-top-ir check-ir-shift-top check-top-ir-bad"
top_checks="$top_checks_beside $top_checks_after"

# wait_for_memory: until the machine has check_memory_gb of memory available
wait_for_memory() {
  while [ "$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)" -lt "$check_memory_gb" ]; do
    sleep 60
  done
}

# own_check NAME [PREFIX...]: runs one own check with the makefile that holds it; make -k runs
# every part of the check even when one fails. PREFIX goes before make (for example choom).
own_check() {
  local name=$1
  shift
  case $name in
    check-reset-*|check-scan-*|check-sim-bad) step "$name" "$@" $make -k -f scripts/sim_checks.mk "$name" ;;
    check-cells-*|check-clock-*|check-flat-timing|check-ir-shift-*|check-shift-hold|check-layout-bad)
      step "$name" "$@" $make -k -f scripts/layout_checks.mk "$name" ;;
    *) step "$name" "$@" $make -k "$name" ;;
  esac
}

partition_side() {
  step signoff-partition signoff run signoff/mirror_partition.toml $(record mirror_partition) \
    --out "$out/mirror_partition" -j "$partition_jobs"
  for check in $partition_checks; do
    own_check "$check"
  done
}

# A make run parses the partition's views once, at its start, so the top's flow runs in a
# make of its own after the views exist.
if step partition-build $make partition-final partition-views; then
  partition_side &
  side=$!
  step top-build $make top-final
  top_built=$?
  if [ $top_built -eq 0 ]; then
    step signoff-top signoff run signoff/mirror_top.toml $(record mirror_top) \
      --out "$out/mirror_top" -j "$top_jobs" &
    whole=$!
    wait $side
    for check in $top_checks_beside; do
      wait_for_memory
      own_check "$check" choom -n 500 --
    done
    wait $whole
    # The machine is free again: both modes of check-top-ir side by side (make -j 2), then
    # check-ir-shift-top beside check-top-ir-bad
    step check-top-ir $make -k -j 2 check-top-ir
    own_check check-ir-shift-top &
    shift_ir=$!
    own_check check-top-ir-bad
    wait $shift_ir
  else
    wait $side
    skip signoff-top "the top's flow failed"
    for check in $top_checks; do skip "$check" "the top's flow failed"; done
  fi
else
  for name in top-build signoff-partition signoff-top $partition_checks $top_checks; do
    skip "$name" "the partition's flow failed"
  done
fi

python3 scripts/signoff_summary.py --steps "$steps" --logs "$logs" --pending signoff/pending \
  --out "$out/summary.txt"
