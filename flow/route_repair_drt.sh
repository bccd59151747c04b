#!/bin/bash
# Detailed route of a repair round's changed nets on the top (make
# top-route-repair-drt). Where the router stops with DRT-1231 on a pin
# without an access point, the wires of that pin's net are destroyed in the
# round's database (route_repair_unwire.tcl) and the route runs again, at
# most TOP_UNWIRE_TRIES times. Any other stop ends the step with its status.
# Arguments: the make command of the top's flow, as one string for eval,
# and its log folder.
set -u
orfs=$1
log_dir=$2
tries=${TOP_UNWIRE_TRIES:-4}
for try in $(seq 0 "$tries"); do
  if eval "$orfs run RUN_SCRIPT=$PWD/flow/keta_mrp/route_repair_drt.tcl RUN_LOG_NAME_STEM=5_2_route_repair_drt"; then
    exit 0
  fi
  log=$log_dir/5_2_route_repair_drt.log
  cp "$log" "$log_dir/5_2_route_repair_drt.$try.log"
  # [ERROR DRT-1231] names the pin as instance/terminal
  pins=$(grep 'ERROR DRT-1231' "$log" | grep -o '[^ ]*/[^ .]*' | sort -u | tr '\n' ' ')
  if [ -z "$pins" ]; then
    echo "route_repair_drt: the route stopped without DRT-1231 (see $log)" >&2
    exit 1
  fi
  if [ "$try" = "$tries" ]; then
    echo "route_repair_drt: DRT-1231 again after $tries routes ($pins)" >&2
    exit 1
  fi
  echo "route_repair_drt: DRT-1231 on $pins: their nets lose their wires and the route runs again"
  eval "$orfs run RUN_SCRIPT=$PWD/flow/keta_mrp/route_repair_unwire.tcl RUN_LOG_NAME_STEM=5_2_route_repair_unwire_$try TOP_UNWIRE_PINS='$pins'" || exit 1
done
