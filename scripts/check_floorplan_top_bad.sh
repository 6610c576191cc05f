#!/usr/bin/env bash
# ============================================================================
# check_floorplan_top_bad.sh  Top floorplan check against broken inputs
# ============================================================================
# Passes only when check_floorplan_top.tcl rejects each fault with the
# message that belongs to it, and that message is absent from its run on
# the unchanged database. Faults: P3 moved east to leave a 12 um channel,
# fab_in_data[0] moved out of the pass-through window, P5 turned to R0,
# and M8 as the top routing layer. CHECK_ODB names the database, by
# default the top's detailed placement.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
outline=${OUTLINE:-base}
odb=${CHECK_ODB:-$PWD/build/flow_top/results/asap7/mvm_top/$outline/3_place.odb}
bad=$PWD/build/checks/floorplan_top_bad
mkdir -p "$bad"

if [ ! -f "$odb" ]; then
    echo "check_floorplan_top_bad: $odb is missing"
    exit 1
fi

# Arguments: database, log, extra make settings
run_check() {
    local database=$1 log=$2
    shift 2
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/mvm_top/config.mk" \
        WORK_HOME="$bad/work" OUTLINE="$outline" NUM_CORES=2 run \
        RUN_SCRIPT="$PWD/scripts/check_floorplan_top.tcl" RUN_LOG_NAME_STEM=check_floorplan_top \
        CHECK_ODB="$database" "$@" >"$log" 2>&1
}

# ---------------------------------------------------------------- unchanged database
run_check "$odb" "$bad/unchanged.log"
if ! grep -q '^check_floorplan_top: ' "$bad/unchanged.log" ||
   ! grep -Eq '^check_floorplan_top: (pass|[0-9]+ check)' "$bad/unchanged.log"; then
    echo "check_floorplan_top_bad: the check did not run on $odb, see $bad/unchanged.log"
    exit 1
fi
echo "unchanged: $(grep -E '^check_floorplan_top: (pass|[0-9]+ check)' "$bad/unchanged.log")"

# ---------------------------------------------------------------- faulted copies
cat >"$bad/fault.tcl" <<'TCL'
read_db $::env(SOURCE_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc replace {inst x y orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

switch $::env(FAULT) {
  channel {
    set west [$block findInst u_partition_2]
    set east [$block findInst u_partition_3]
    set x [expr {[[$west getBBox] xMax] + 12 * $micron}]
    replace $east $x [[$east getBBox] yMin] [$east getOrient]
  }
  orient {
    set inst [$block findInst u_partition_5]
    replace $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin] R0
  }
  pin {
    set bpin [lindex [[$block findBTerm {fab_in_data[0]}] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set x    [expr {[$die xMin] + round(0.05 * [$die dx])}]
    set x    [expr {$x - $x % ([$box xMax] - [$box xMin])}]
    set layer [$box getTechLayer]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $width}] $y1
  }
}
write_db $::env(TARGET_ODB)
TCL

verdict=0

# Arguments: fault, message expected, extra make settings
try_fault() {
    local fault=$1 message=$2
    shift 2
    local database=$odb
    if [ "$fault" != layer ]; then
        database=$bad/3_place_$fault.odb
        rm -f "$database"
        FAULT=$fault SOURCE_ODB=$odb TARGET_ODB=$database \
            openroad -exit -no_init -no_splash -threads 2 "$bad/fault.tcl" >"$bad/fault_$fault.log" 2>&1
        if [ ! -f "$database" ]; then
            echo "check_floorplan_top_bad: could not write the $fault copy, see $bad/fault_$fault.log"
            verdict=1
            return
        fi
    fi
    if run_check "$database" "$bad/check_$fault.log" "$@"; then
        echo "check_floorplan_top_bad: the $fault fault passed"
        verdict=1
    elif grep -q "^FAIL: $message" "$bad/unchanged.log"; then
        echo "check_floorplan_top_bad: the unchanged database already fails with '$message'"
        verdict=1
    elif ! grep -q "^FAIL: $message" "$bad/check_$fault.log"; then
        echo "check_floorplan_top_bad: the $fault fault failed without '$message', see $bad/check_$fault.log"
        verdict=1
    else
        echo "$fault: $(grep -m 1 "^FAIL: $message" "$bad/check_$fault.log")"
    fi
}

try_fault channel "channel 12.00 um between P2 and P3"
try_fault pin     "pin fab_in_data\[0\] at x"
try_fault orient  "u_partition_5 stands in R0"
try_fault layer   "MAX_ROUTING_LAYER is M8" MAX_ROUTING_LAYER=M8

exit $verdict
