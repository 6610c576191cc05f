#!/usr/bin/env bash
# ============================================================================
# check_ir_split_bad.sh  IR split check against hand-made reports
# ============================================================================
# Passes only when check_ir_split.py accepts the good pair of reports in
# tests/cases/ir_split and rejects each broken one for its own reason.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/ir_split
bad=$PWD/build/checks/ir_split_bad
mkdir -p "$bad"
verdict=0

# ---------------------------------------------------------------- good pair
if ! python3 scripts/check_ir_split.py "$cases/partition.json" "$cases/top.json" >"$bad/good.log" 2>&1; then
    echo "check_ir_split_bad: the good pair failed, see $bad/good.log"
    verdict=1
fi

# ---------------------------------------------------------------- broken inputs
# Arguments: name, partition report, top report, message expected
expect_fail() {
    local name=$1 partition=$2 top=$3 message=$4
    if python3 scripts/check_ir_split.py "$partition" "$top" >"$bad/$name.log" 2>&1; then
        echo "check_ir_split_bad: $name passed"
        verdict=1
    elif ! grep -q "^FAIL: .*$message" "$bad/$name.log"; then
        echo "check_ir_split_bad: $name failed without '$message', see $bad/$name.log"
        verdict=1
    else
        echo "$name: $(grep -m 1 '^FAIL' "$bad/$name.log")"
    fi
}

expect_fail over      "$cases/partition.json"          "$cases/top_over.json"    "add up to 3.230%"
expect_fail not_run   "$cases/partition.json"          "$cases/top_not_run.json" "did not run"
expect_fail one_rail  "$cases/partition_one_rail.json" "$cases/top.json"         "rails differ"
expect_fail swapped   "$cases/top.json"                "$cases/partition.json"   "not of mvm_partition"
expect_fail missing   "$cases/partition.json"          "$bad/missing.json"       "No such file"

exit $verdict
