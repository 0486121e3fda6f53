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
# if memory runs out. The top's IR checks take up to 18 GB a session, so they follow the other
# own checks, still beside the whole run, one at a time, each once the machine has
# SIGNOFF_IR_MEMORY_GB free: check-ir-shift-top, check-top-ir-bad, then check-top-ir, whose
# functional mode reads the whole run's power and so waits for its power group. The kernel
# ends such a check first when memory runs out (oom_score_adj 1000 or 500). A check that fails
# while the kernel's count of such kills (oom_kill in /proc/vmstat) rose is not recorded: its
# log is kept as NAME.beside.log and it runs again after the whole run, on a machine with
# nothing else running.
set -u
out=${SIGNOFF_OUT:-build/signoff}
make=${MAKE:-make}
partition_jobs=${SIGNOFF_PARTITION_JOBS:-2}
top_jobs=${SIGNOFF_FULL_JOBS:-12}
check_memory_gb=${SIGNOFF_CHECK_MEMORY_GB:-16}
ir_memory_gb=${SIGNOFF_IR_MEMORY_GB:-20}
# the kernel's count of processes that it ended for memory (a test may name another file)
oom_counter=${SIGNOFF_OOM_COUNTER:-/proc/vmstat}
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
top_checks_after="check-ir-shift-top check-top-ir-bad check-top-ir"
top_checks="$top_checks_beside $top_checks_after"

# wait_for_memory [GB]: until the machine has GB (check_memory_gb by default) of memory available
wait_for_memory() {
  local gb=${1:-$check_memory_gb}
  while [ "$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)" -lt "$gb" ]; do
    sleep 60
  done
}

oom_kills() {
  awk '$1 == "oom_kill" { print $2 }' "$oom_counter"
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

# ir_check NAME [PREFIX...]: one of the top's IR checks; check-top-ir runs its shift mode, then
# its functional mode
ir_check() {
  local name=$1
  shift
  case $name in
    check-top-ir) step "$name" "$@" $make -k check-top-ir-shift check-top-ir-func ;;
    *) own_check "$name" "$@" ;;
  esac
}

# wait_for_power: until the top's whole run has reported its power group, or has ended
wait_for_power() {
  while kill -0 "$whole" 2> /dev/null \
      && ! grep -qE '^ *(PASS|FAIL|OPEN|N/A) +power ' "$logs/signoff-top.log" 2> /dev/null; do
    sleep 60
  done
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
    again=""
    for check in $top_checks_after; do
      [ "$check" = check-top-ir ] && wait_for_power
      wait_for_memory "$ir_memory_gb"
      kills=$(oom_kills)
      if ! ir_check "$check" choom -n 500 --; then
        if [ "$(oom_kills)" != "$kills" ]; then
          sed -i "/^$check /d" "$steps"
          mv "$logs/$check.log" "$logs/$check.beside.log"
          echo "$check ended while the kernel ended a process for memory; it runs again after the whole run"
          again="$again $check"
        fi
      fi
    done
    wait $whole
    for check in $again; do
      ir_check "$check"
    done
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
