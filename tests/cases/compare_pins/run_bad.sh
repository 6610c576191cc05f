#!/usr/bin/env bash
# ============================================================================
# run_bad.sh  Pin comparison against broken layouts
# ============================================================================
# Passes only when compare_pins.py accepts the good pair and rejects each
# broken layout for its own reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/compare_pins
bad=$PWD/build/checks/compare_pins_bad
mkdir -p "$bad"
verdict=0

# ---------------------------------------------------------------- good pair
if python3 scripts/compare_pins.py "$cases/base.def" "$cases/narrow.def" >"$bad/good.log" 2>&1; then
    echo "good: $(tail -1 "$bad/good.log")"
else
    echo "compare_pins_bad: the good pair failed, see $bad/good.log"
    verdict=1
fi

# ---------------------------------------------------------------- broken layouts
# Arguments: name, narrowed layout, message expected
expect_fail() {
    local name=$1 narrow=$2 message=$3
    if python3 scripts/compare_pins.py "$cases/base.def" "$narrow" >"$bad/$name.log" 2>&1; then
        echo "compare_pins_bad: $name passed"
        verdict=1
    elif ! grep -q "^FAIL: .*$message" "$bad/$name.log"; then
        echo "compare_pins_bad: $name failed without '$message', see $bad/$name.log"
        verdict=1
    else
        echo "$name: $(grep -m 1 '^FAIL' "$bad/$name.log")"
    fi
}

expect_fail north_moved  "$cases/north_moved.def"  "north pin fab_in_data\[1\] moved"
expect_fail east_swapped "$cases/east_swapped.def" "east pin order differs"
expect_fail missing      "$bad/missing.def"        "does not exist"

exit $verdict
