#!/usr/bin/env bash
# ============================================================================
# check_slvt_bad.sh  SLVT share check against broken netlists
# ============================================================================
# Passes only when check_slvt.py rejects each case for its own reason: a
# share over the limit once taps, fill and decap are left out, a statement
# that is not an instance, and a missing netlist.
set -uo pipefail
cd "$(dirname "$0")/.."

bad=$PWD/build/checks/slvt_bad
mkdir -p "$bad"
verdict=0

# Arguments: name, netlist, message expected
expect_fail() {
    local name=$1 netlist=$2 message=$3
    if python3 scripts/check_slvt.py "$netlist" >"$bad/$name.log" 2>&1; then
        echo "check_slvt_bad: $name passed"
        verdict=1
    elif ! grep -q "^FAIL: .*$message" "$bad/$name.log"; then
        echo "check_slvt_bad: $name failed without '$message', see $bad/$name.log"
        verdict=1
    else
        echo "$name: $(grep -m 1 '^FAIL' "$bad/$name.log")"
    fi
}

expect_fail over_share   tests/cases/slvt/over_share.v   "SLVT share 30.0%"
expect_fail behavioural  tests/cases/slvt/behavioural.v  "cannot read the statement"
expect_fail missing      "$bad/missing.v"                "No such file"

exit $verdict
