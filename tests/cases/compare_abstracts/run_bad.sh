#!/usr/bin/env bash
# ============================================================================
# run_bad.sh  Abstract comparison against broken final views
# ============================================================================
# Passes only when compare_abstracts.sh accepts the early views against
# themselves and rejects a final view with a moved pin and a missing one.
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/compare_abstracts
bad=$PWD/build/checks/compare_abstracts_bad
mkdir -p "$bad/missing"
verdict=0

if scripts/compare_abstracts.sh "$cases/early" "$cases/early" >"$bad/good.log" 2>&1; then
    echo "good: $(tail -1 "$bad/good.log")"
else
    echo "compare_abstracts_bad: the same views failed, see $bad/good.log"
    verdict=1
fi

# Arguments: name, final folder, message expected
expect_fail() {
    local name=$1 final=$2 message=$3
    if scripts/compare_abstracts.sh "$cases/early" "$final" >"$bad/$name.log" 2>&1; then
        echo "compare_abstracts_bad: $name passed"
        verdict=1
    elif ! grep -q "^FAIL: .*$message" "$bad/$name.log"; then
        echo "compare_abstracts_bad: $name failed without '$message', see $bad/$name.log"
        verdict=1
    else
        echo "$name: $(grep -m 1 '^FAIL' "$bad/$name.log")"
    fi
}

expect_fail pin_moved "$cases/pin_moved" "mvm_partition.lef differs"
expect_fail missing   "$bad/missing"     "does not exist"
exit $verdict
