#!/usr/bin/env bash
# check-top-global-route: judges the overflow figures that flow/top/overflow.tcl wrote after
# the top's global route. Any gcell left over capacity fails, with its figure; a missing or
# unreadable file fails as a check that cannot run.
file=$1
if [ ! -s "$file" ]; then
  echo "check-top-global-route: cannot run, no $file"
  exit 1
fi
field() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print; found++ } END { exit found != 1 }' "$file"
}
if ! overflow=$(field global_route_overflow) || ! gcells=$(field global_route_overflow_gcells) ||
   ! worst=$(field global_route_overflow_worst) || ! box=$(field global_route_overflow_box) ||
   ! [[ $overflow =~ ^[0-9]+$ && $gcells =~ ^[0-9]+$ && $worst =~ ^[0-9]+$ ]]; then
  echo "check-top-global-route: cannot run, unreadable $file"
  exit 1
fi
if [ "$overflow" -eq 0 ] && [ "$gcells" -eq 0 ]; then
  echo "check-top-global-route: ok, no gcell over capacity after the repair ($file)"
else
  echo "check-top-global-route: FAIL $overflow over capacity in $gcells gcells after the repair, worst $worst, within ($box) um ($file)"
  exit 1
fi
