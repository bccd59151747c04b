#!/bin/bash
# Detailed route of a repair round's changed nets on the top (make
# top-route-repair-drt). Before the first route, the test enable nets of
# scan flops within TOP_UNWIRE_NEAR um of a changed cell lose their wires
# too (route_repair_unwire.tcl; 0 leaves them). With TOP_UNWIRE_ALL=1 every
# signal and clock net loses its wires instead, and the router routes the
# whole top again from the round's guides. Where the router stops with
# DRT-1231 on a pin without an access point, the wires of that pin's net
# are destroyed in the round's database and the route runs again, at most
# TOP_UNWIRE_TRIES times. Any other stop ends the step with its status.
# Arguments: the make command of the top's flow, as one string for eval,
# and its log folder.
set -u
orfs=$1
log_dir=$2
tries=${TOP_UNWIRE_TRIES:-4}
near=${TOP_UNWIRE_NEAR:-3}
all=${TOP_UNWIRE_ALL:-0}
unwire() {
  eval "$orfs run RUN_SCRIPT=$PWD/flow/keta_mrp/route_repair_unwire.tcl RUN_LOG_NAME_STEM=5_2_route_repair_unwire_$1 \
    TOP_REPAIR_INPUT=5_2_route_unrepaired.odb TOP_UNWIRE_NEAR=$2 TOP_UNWIRE_LOG=$3 TOP_UNWIRE_ALL=$4"
}
if [ "$all" = 1 ]; then
  unwire all 0 "" 1 || exit 1
elif [ "$near" != 0 ]; then
  unwire near "$near" "" 0 || exit 1
fi
for try in $(seq 0 "$tries"); do
  if eval "$orfs run RUN_SCRIPT=$PWD/flow/keta_mrp/route_repair_drt.tcl RUN_LOG_NAME_STEM=5_2_route_repair_drt"; then
    exit 0
  fi
  log=$log_dir/5_2_route_repair_drt.$try.log
  cp "$log_dir/5_2_route_repair_drt.log" "$log"
  if ! grep -q 'ERROR DRT-1231' "$log"; then
    echo "route_repair_drt: the route stopped without DRT-1231 (see $log)" >&2
    exit 1
  fi
  if [ "$try" = "$tries" ]; then
    echo "route_repair_drt: DRT-1231 again after $tries routes (see $log)" >&2
    exit 1
  fi
  echo "route_repair_drt: DRT-1231 (see $log): the named pins' nets lose their wires and the route runs again"
  unwire "$try" 0 "$log" 0 || exit 1
done
