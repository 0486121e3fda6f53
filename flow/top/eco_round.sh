#!/bin/bash
# mirror_top: one round of the routed-database ECO, from TOP_BUILD/<input> to TOP_BUILD/<output>
#
# Usage: flow/top/eco_round.sh <tag> <input.odb> <output.odb>, with TOP_BUILD, TOP_SETTINGS,
# TOP_SDC, TOP_PARTITION_VIEWS and TOP_PARTITION_GDS set (flow/top.mk exports them).
# A round is, each step a session of its own with its log in TOP_BUILD/logs:
#   1. the clock split (eco_clock.tcl) in func, then in shift on an extraction of the first
#      split, since the test clocks' balance strings carry no functional clock;
#   2. repair in func (slew, setup, hold) and hold in shift and capture (eco_repair.tcl), each
#      on the SPEF of a session that writes nothing (eco_extract.tcl), with hold mend;
#   3. the first route of the changed nets, every other net held (eco_route.py);
#   4. marker passes: drt::check_drc of the restored database (eco_drc.py) names the markers
#      on the nets that the ECO routed, with the router's own, and their nets are routed
#      again (with TOP_ECO_RELEASE_MARGIN, also every net with a wire that close to a marker),
#      every other net held. The router sees the held wires as special wires and
#      judges no rule between two of them, and a held wire's model can differ from the
#      restored net's merged shape (T17), so the passes go on until the check finds no marker
#      on the ECO's nets, at most TOP_ECO_MARKER_PASSES.
# The round fails if markers are left. The last database is copied to <output>, and
# reports/eco_<tag>_held_*.txt name the nets that each route run held, for eco_patches.py.
# TOP_ECO_INPUT_MARKERS, when set, names a check report of the input whose nets the first
# route takes with the changed ones (an input left with markers by an earlier ECO).

set -u -o pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 <tag> <input.odb> <output.odb>"
  exit 2
fi
tag=$1
input=$2
output=$3
B=$TOP_BUILD
R=$B/reports
L=$B/logs
passes=${TOP_ECO_MARKER_PASSES:-6}
# Nets with wires this close to a marker (um) are routed again in the marker passes (eco_route.py).
# Off by default: on t17 a margin of 3 um routed 7,906 nets and left 624 markers against 135.
margin=${TOP_ECO_RELEASE_MARGIN:-0}
OR="openroad -exit -no_splash"
PY="openroad -python -exit -no_splash"
mkdir -p $R $L
test -s $B/$input || { echo "eco_round $tag: cannot run, no $B/$input"; exit 1; }

# A step: log, run time and the log's tail on failure, as top.mk's top_run
run() {
  local name=$1
  shift
  echo "$name started"
  local start
  start=$(date +%s)
  if env "$@" > $L/$name.log 2>&1; then
    echo "$name $(( $(date +%s) - start )) s" | tee -a $R/stage_times.txt
  else
    tail -n 30 $L/$name.log
    echo "$name failed, log in $L/$name.log"
    exit 1
  fi
}

sig=$B/eco_signature_$tag.txt
rm -f $sig $R/eco_${tag}_held_*.txt $R/eco_${tag}_markers_*.rpt $R/eco_${tag}_check_*.rpt \
  $R/eco_${tag}_route_drc_*.rpt $B/5_3_eco_${tag}_*.odb

# 1. Clock split, func then shift
run eco_${tag}_extract_clock_func TOP_INPUT=$input TOP_ECO_SPEF=$B/eco_${tag}.spef $OR flow/top/eco_extract.tcl
run eco_${tag}_clock_func SIGNOFF_MODE=func TOP_INPUT=$input TOP_OUTPUT=5_2_eco_${tag}_clock_func.odb \
  TOP_ECO_SPEF=$B/eco_${tag}.spef TOP_ECO_SIGNATURE=$sig TOP_ECO_CLOCK_REPORT=$R/eco_${tag}_clock_func.txt \
  $OR flow/top/eco_clock.tcl
run eco_${tag}_extract_clock_shift TOP_INPUT=5_2_eco_${tag}_clock_func.odb TOP_ECO_SPEF=$B/eco_${tag}.spef \
  $OR flow/top/eco_extract.tcl
run eco_${tag}_clock_shift SIGNOFF_MODE=shift TOP_INPUT=5_2_eco_${tag}_clock_func.odb \
  TOP_OUTPUT=5_2_eco_${tag}_clock.odb TOP_ECO_SPEF=$B/eco_${tag}.spef TOP_ECO_SIGNATURE=$sig \
  TOP_ECO_CLOCK_REPORT=$R/eco_${tag}_clock_shift.txt $OR flow/top/eco_clock.tcl
grep -v '^left' $R/eco_${tag}_clock_func.txt $R/eco_${tag}_clock_shift.txt

# 2. Repair, func then the test modes
previous=5_2_eco_${tag}_clock.odb
for mode in func shift capture; do
  run eco_${tag}_extract_$mode TOP_INPUT=$previous TOP_ECO_SPEF=$B/eco_${tag}.spef $OR flow/top/eco_extract.tcl
  run eco_${tag}_$mode SIGNOFF_MODE=$mode TOP_ECO_TAG=$tag TOP_INPUT=$previous TOP_OUTPUT=5_2_eco_${tag}_$mode.odb \
    TOP_ECO_SPEF=$B/eco_${tag}.spef TOP_ECO_SIGNATURE=$sig TOP_ECO_REPAIR_REPORT=eco_${tag}_repair_$mode \
    $OR flow/top/eco_repair.tcl
  previous=5_2_eco_${tag}_$mode.odb
done
rm -f $B/eco_${tag}.spef

# A trial of the repairs alone (TOP_ECO_REPAIR_ONLY=1) stops here: <output> is the repaired,
# unrouted database, which no later stage takes.
if [ "${TOP_ECO_REPAIR_ONLY:-0}" = 1 ]; then
  cp $B/$previous $B/$output
  echo "eco_round $tag: repairs only, $B/$output is not routed"
  exit 0
fi

# 3. First route of the changed nets, allowed over capacity at the global route
current=5_3_eco_${tag}_0.odb
run eco_${tag}_route_0 TOP_ECO_ALLOW_CONGESTION=1 TOP_ROUTE_ALLOW_DRC=1 TOP_ECO_DRC=eco_${tag}_route_drc_0.rpt \
  TOP_ECO_SUMMARY=eco_${tag}_summary_0.txt TOP_INPUT=$previous TOP_OUTPUT=$current TOP_ECO_SIGNATURE=$sig \
  $PY flow/top/eco_route.py
cat $R/eco_${tag}_summary_0.txt

# 4. Marker passes
clean=0
for pass in $(seq 1 $passes); do
  run eco_${tag}_check_$pass TOP_INPUT=$current TOP_ECO_BEFORE=$B/5_route.odb \
    TOP_ECO_CHECK_REPORT=$R/eco_${tag}_check_$pass.rpt $PY flow/top/eco_drc.py
  grep '^eco_drc: [0-9]' $L/eco_${tag}_check_$pass.log
  cat $R/eco_${tag}_route_drc_$((pass - 1)).rpt $R/eco_${tag}_check_$pass.rpt > $R/eco_${tag}_markers_$pass.rpt
  if ! grep -q 'violation type' $R/eco_${tag}_markers_$pass.rpt; then
    clean=1
    break
  fi
  next=5_3_eco_${tag}_$pass.odb
  run eco_${tag}_route_$pass TOP_ECO_ALLOW_CONGESTION=1 TOP_ROUTE_ALLOW_DRC=1 TOP_ECO_RELEASE_MARGIN=$margin \
    TOP_ECO_REPORT=$R/eco_${tag}_markers_$pass.rpt TOP_ECO_DRC=eco_${tag}_route_drc_$pass.rpt \
    TOP_ECO_SUMMARY=eco_${tag}_summary_$pass.txt TOP_INPUT=$current TOP_OUTPUT=$next $PY flow/top/eco_route.py
  cat $R/eco_${tag}_summary_$pass.txt
  current=$next
done
if [ $clean -ne 1 ]; then
  echo "eco_round $tag: FAIL markers left after $passes marker passes, in $R/eco_${tag}_markers_$passes.rpt"
  exit 1
fi
cp $B/$current $B/$output
echo "eco_round $tag: $B/$output after $((pass - 1)) marker passes, no marker on the ECO's nets"
