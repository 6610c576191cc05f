#!/usr/bin/env bash
# ============================================================================
# check_reset_x_bad.sh  Four-state reset simulation against unreset copies
# ============================================================================
# Passes only when check_reset_x.sh fails on each copy of one RTL unit with
# one control register's reset removed, and names the output that went
# unknown. The copies are made under build/checks; rtl/ is not touched.
set -uo pipefail
cd "$(dirname "$0")/.."

bad=$PWD/build/checks/xcheck_bad
mkdir -p "$bad"
verdict=0

# ---------------------------------------------------------------- one broken copy and its run
# Arguments: name, RTL unit, register, output expected in the error
try_copy() {
    local name=$1 unit=$2 register=$3 output=$4
    local copy=$bad/$name/$(basename "$unit")
    mkdir -p "$bad/$name"
    REGISTER=$register perl -0pe \
        's/if \(!rst_n\)\s*\n\s*\Q$ENV{REGISTER}\E <= [^;]+;\s*\n\s*else\s*\n\s*(\Q$ENV{REGISTER}\E <= )/$1/' \
        "$unit" >"$copy"
    if cmp -s "$unit" "$copy"; then
        echo "check_reset_x_bad: the reset of $register was not found in $unit"
        verdict=1
        return
    fi
    diff "$unit" "$copy" | sed 's/^/  /'

    if XCHECK_WORK=$bad/$name XCHECK_REPLACE=$copy scripts/check_reset_x.sh >"$bad/$name.log" 2>&1; then
        echo "check_reset_x_bad: $name passed"
        verdict=1
    elif ! grep -q "^ERROR.*$output" "$bad/$name.log"; then
        echo "check_reset_x_bad: $name failed without naming $output, see $bad/$name.log"
        verdict=1
    else
        echo "$name: failed as it must"
        grep -m 3 '^ERROR' "$bad/$name.log" | sed 's/^/  /'
    fi
}

try_copy result_count  rtl/mvm_result_fifo.sv count        res_tvalid
try_copy lane_credit   rtl/mvm_lane_stage.sv  credit_count req_tready

exit $verdict
