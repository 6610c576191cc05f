#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh  Four-state reset simulation of mvm_top
# ============================================================================
# Icarus runs the RTL from its unknown start state. XCHECK_REPLACE names
# files that stand in for the RTL files of the same name, and XCHECK_WORK
# the build folder.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${XCHECK_WORK:-$PWD/build/checks/xcheck}
replace=${XCHECK_REPLACE:-}
mkdir -p "$work/cells"
rm -f "$work/sim.vvp" "$work/sim.log"

verdict() {
    echo "$1"
    echo "XCHECK FAIL"
    exit 1
}

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || verdict "check_reset_x: $tool is missing"
done

# ---------------------------------------------------------------- sources
sources=(rtl/mvm_pkg.sv)
for file in rtl/*.sv; do
    [ "$file" = rtl/mvm_pkg.sv ] && continue
    for other in $replace; do
        if [ "$(basename "$other")" = "$(basename "$file")" ]; then
            echo "replaced: $file by $other"
            file=$other
        fi
    done
    sources+=("$file")
done
sources+=(models/*.sv)

# ---------------------------------------------------------------- kit models
# Run-time copies only. The clock gate comes from the kit's RVT model
# renamed to LVT. The fakeram models OR each write into the old word, which
# leaves a never-written word unknown for ever, so the copies write the
# word whole like the macro does.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_*.v >"$work/cells/asap7_seq_lvt.v" ||
    verdict "check_reset_x: no sequential cell models under $stdcell"
for memory in fakeram_256x128 fakeram_256x64; do
    sed -e '/^ *specify/,/^ *endspecify/d' \
        -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$FLOW_HOME/platforms/asap7/verilog/$memory.v" >"$work/cells/$memory.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/cells/$memory.v" ||
        verdict "check_reset_x: the write of $memory.v was not corrected"
done

# ---------------------------------------------------------------- compile
# Icarus 13 skips concurrent assertions with -gsupported-assertions; the
# testbench under Verilator runs them.
iverilog -g2012 -gsupported-assertions -o "$work/sim.vvp" -s mvm_top_xcheck \
    "${sources[@]}" "$work"/cells/*.v tb/mvm_top_xcheck.sv >"$work/compile.log" 2>&1
if [ ! -f "$work/sim.vvp" ]; then
    grep -i error "$work/compile.log" | head -n 10
    verdict "check_reset_x: compile failed, see $work/compile.log"
fi

# ---------------------------------------------------------------- simulate
timeout 600 vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
grep -v '^warning: ce_in' "$work/sim.log" | grep -v '\$finish called' | tail -n 25
echo "memory accesses with an unknown address or write enable: $(grep -c '^warning: ce_in' "$work/sim.log")"
if [ "$(grep -c '^XCHECK PASS$' "$work/sim.log")" -ne 1 ] || grep -q '^ERROR' "$work/sim.log"; then
    grep -q '^XCHECK FAIL$' "$work/sim.log" || echo "XCHECK FAIL"
    exit 1
fi
