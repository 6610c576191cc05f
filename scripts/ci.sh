#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous-integration checks in order
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# ---------------------------------------------------------------- step runner
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "---- $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -n 15 "$log"
}

# ---------------------------------------------------------------- tools
for tool in signoff yosys openroad verilator iverilog python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        exit 1
    fi
done

step lock_design_bench_top       signoff run signoff/mvm_top.toml --only lock,design,bench --out build/ci/signoff_bench_top
step lock_design_bench_partition signoff run signoff/mvm_partition.toml --only lock,design,bench --out build/ci/signoff_bench_partition
step mutants_top                 signoff run signoff/mvm_top.toml --only mutants --out build/ci/signoff_mutants_top
step coverage_top                signoff run signoff/mvm_top.toml --only coverage --out build/ci/signoff_coverage_top
step reset_x                     make check-reset-x
step reset_x_bad_input           make check-reset-x-bad
step slvt_bad_input              make check-slvt-bad
step ir_split_bad_input          make check-ir-split-bad
step compare_pins_bad_input      make compare-pins-bad
step compare_abstracts_bad_input make compare-abstracts-bad
step partition_place             make partition-place
step floorplan_check_bad_input   make check-floorplan-bad
step early_partition             make early-partition
step top_synth                   make top-synth
step early_top                   make early-top
step slvt_synth                  make check-slvt-synth

echo
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
