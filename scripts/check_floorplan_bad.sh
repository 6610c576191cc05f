#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh  Floorplan check against two broken inputs
# ============================================================================
# Passes only when check_floorplan.tcl rejects both a copy of the placed
# partition with one stash turned R90 and the flow's settings with M6 as
# the top routing layer. Needs build/flow from make partition-place.
set -uo pipefail
cd "$(dirname "$0")/.."

outline=${OUTLINE:-base}
results=$PWD/build/flow/results/asap7/mvm_partition/$outline
bad=$PWD/build/flow/bad
mkdir -p "$bad"

if [ ! -f "$results/3_place.odb" ]; then
    echo "check_floorplan_bad: $results/3_place.odb is missing"
    exit 1
fi

# ---------------------------------------------------------------- stash turned R90
cat >"$bad/turn_stash.tcl" <<'TCL'
read_db $::env(SOURCE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(TARGET_ODB)
TCL
SOURCE_ODB=$results/3_place.odb TARGET_ODB=$bad/3_place_r90.odb \
    openroad -exit -no_init "$bad/turn_stash.tcl" >"$bad/turn_stash.log" 2>&1 || {
    echo "check_floorplan_bad: could not write the R90 copy"
    exit 1
}

verdict=0
if CHECK_ODB=$bad/3_place_r90.odb make --no-print-directory -f flow/partition.mk \
       partition-check-floorplan >"$bad/check_r90.log" 2>&1; then
    echo "check_floorplan_bad: the R90 copy passed"
    verdict=1
elif ! grep FAIL "$bad/check_r90.log"; then
    echo "check_floorplan_bad: the check did not run, see $bad/check_r90.log"
    verdict=1
fi

# ---------------------------------------------------------------- routing layer M6
if make --no-print-directory -f flow/partition.mk partition-check-floorplan \
       MAX_ROUTING_LAYER=M6 >"$bad/check_m6.log" 2>&1; then
    echo "check_floorplan_bad: MAX_ROUTING_LAYER=M6 passed"
    verdict=1
elif ! grep FAIL "$bad/check_m6.log"; then
    echo "check_floorplan_bad: the check did not run, see $bad/check_m6.log"
    verdict=1
fi

exit $verdict
