#!/usr/bin/env bash
# ============================================================================
# run_bad.sh  Flat timing check against broken inputs
# ============================================================================
# Every broken input must end in FLAT FAIL for its own reason. Arguments go
# to scripts/flat_timing.sh unchanged (for example --estimate). Each case
# runs the functional mode at the slow corner only.
set -uo pipefail
cd "$(dirname "$0")/../../.."

bad=$PWD/build/flat/bad
rm -rf "$bad"
mkdir -p "$bad"
failures=0

run_case() {
    local name=$1
    shift
    scripts/flat_timing.sh "$@" --modes func --corners slow --out "$bad/$name" >"$bad/$name.log" 2>&1
    echo "$name: $(tail -1 "$bad/$name.log")"
}

expect_fail() {
    local name=$1 reason=$2
    if ! tail -1 "$bad/$name.log" | grep -q "^FLAT FAIL"; then
        echo "$name: expected FLAT FAIL"
        failures=$((failures + 1))
    elif ! grep -qE "$reason" "$bad/$name.log"; then
        echo "$name: failed, but not for '$reason' (see $bad/$name.log)"
        failures=$((failures + 1))
    else
        grep -E "$reason" "$bad/$name.log" | head -2 | sed "s/^/$name:   /"
    fi
}

setup_wns() {
    awk '$1 == "setup_clk_core" { print $2 }' "$bad/$1/func/slow/figures.txt" 2>/dev/null
}

# ---------------------------------------------------------------- reference run
run_case reference "$@"
[ -f "$bad/reference/inputs.txt" ] || { echo "reference: no inputs resolved, see $bad/reference.log"; exit 1; }
partition_spef=$(awk '$1 == "partition_spef" { print $2 }' "$bad/reference/inputs.txt")

# ---------------------------------------------------------------- clk_core cut to 0.3 ns
sed 's/^set core_period  1111$/set core_period  300/' constraints/mvm_top_func.sdc >"$bad/mvm_top_func_300ps.sdc"
if [ "$(diff constraints/mvm_top_func.sdc "$bad/mvm_top_func_300ps.sdc" | grep -c '^>')" != 1 ]; then
    echo "period_300ps: the period line of mvm_top_func.sdc was not found"
    exit 1
fi
run_case period_300ps "$@" --func-sdc "$bad/mvm_top_func_300ps.sdc"
expect_fail period_300ps "FAIL func/slow: setup_wns_all"

# With a reference that fails as well, the cut period must still cost
# about its 811 ps.
reference_wns=$(setup_wns reference)
cut_wns=$(setup_wns period_300ps)
echo "period_300ps: clk_core setup WNS ${reference_wns:-?} ps with 1111 ps, ${cut_wns:-?} ps with 300 ps"
if ! tail -1 "$bad/reference.log" | grep -q "^FLAT PASS" &&
   ! awk -v before="${reference_wns:-x}" -v after="${cut_wns:-x}" \
        'BEGIN { exit !(before ~ /^-?[0-9.]+$/ && after ~ /^-?[0-9.]+$/ && before - after > 700) }'; then
    echo "period_300ps: the cut period did not show in clk_core setup"
    failures=$((failures + 1))
fi

# ---------------------------------------------------------------- missing SPEF
run_case missing_spef "$@" --partition-spef "$bad/mvm_partition_missing.spef"
expect_fail missing_spef "mvm_partition_missing.spef is missing"

# ---------------------------------------------------------------- SPEF without every tenth net
awk '/^\*D_NET/ { count++; skip = (count % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
    "$partition_spef" >"$bad/mvm_partition_thinned.spef"
run_case thinned_spef "$@" --partition-spef "$bad/mvm_partition_thinned.spef"
expect_fail thinned_spef "unannotated drivers with loads"

# ---------------------------------------------------------------- clk_fab not defined
grep -v "^create_clock -name clk_fab" constraints/mvm_top_func.sdc >"$bad/mvm_top_func_no_fab.sdc"
run_case no_clk_fab "$@" --func-sdc "$bad/mvm_top_func_no_fab.sdc"
expect_fail no_clk_fab "sta stopped|clk_fab reaches no register"

# ---------------------------------------------------------------- scan_en free in the functional mode
sed 's/^set_case_analysis 0 \[get_ports {scan_en test_mode}\]$/set_case_analysis 0 [get_ports test_mode]/' \
    constraints/mvm_top_func.sdc >"$bad/mvm_top_func_scan_en_free.sdc"
if [ "$(diff constraints/mvm_top_func.sdc "$bad/mvm_top_func_scan_en_free.sdc" | grep -c '^>')" != 1 ]; then
    echo "scan_en_free: the case analysis line of mvm_top_func.sdc was not found"
    exit 1
fi
run_case scan_en_free "$@" --func-sdc "$bad/mvm_top_func_scan_en_free.sdc"
expect_fail scan_en_free "no SI pin held at 0 by scan_en|false path set on 0 SI pins"

echo "reference: $(tail -1 "$bad/reference.log")"
if [ $failures = 0 ]; then
    echo "run_bad: every broken input failed for its own reason"
else
    echo "run_bad: $failures case(s) did not fail as expected"
fi
[ $failures = 0 ]
