#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh  Scan shift simulation of the partition netlist
# ============================================================================
# Usage: scripts/scan_shift_sim.sh [ODB] [CHAIN_REPORT]
# ODB defaults to the routed partition, else the placed one. BREAK_CHAIN=k
# cuts chain k at its first flop in a scratch copy of the netlist, and the
# run must then fail. Icarus runs the kit's cell and memory models, in a run-time copy with
# the cells renamed from the RVT to the LVT suffix, and the project's
# register file model.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
outline=${OUTLINE:-base}
results=$PWD/build/flow/results/asap7/mvm_partition/$outline
reports=$PWD/build/flow/reports/asap7/mvm_partition/$outline
odb=${1:-}
if [ -z "$odb" ]; then
    odb=$results/6_final.odb
    [ -f "$odb" ] || odb=$results/3_place.odb
fi
chain_report=${2:-$reports/scan_chains.rpt}
break_chain=${BREAK_CHAIN:-}
work=$PWD/build/backend/scan_sim${break_chain:+_broken}
mkdir -p "$work/cells"

for file in "$odb" "$chain_report"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift_sim: $file is missing"
        echo "SCAN SHIFT FAIL"
        exit 1
    fi
done

# ---------------------------------------------------------------- netlist
cat >"$work/netlist.tcl" <<'TCL'
read_db $::env(SIM_ODB)
set block [ord::get_db_block]

# The first flop of chain k takes its own output on SI, which cuts the
# chain there.
if {$::env(BREAK_CHAIN) ne ""} {
  set inst [$block findInst $::env(BREAK_FLOP)]
  set si [$inst findITerm SI]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  puts "broken: chain $::env(BREAK_CHAIN) cut at [$inst getName]"
}
write_verilog $::env(SIM_NETLIST)
TCL
break_flop=""
if [ -n "$break_chain" ]; then
    break_flop=$(awk -v k="$break_chain" '$1 == "chain" && $2 == k { print $6 }' "$chain_report")
fi
SIM_ODB=$odb SIM_NETLIST=$work/netlist.v BREAK_CHAIN=$break_chain BREAK_FLOP=$break_flop \
    openroad -exit -no_init -no_splash "$work/netlist.tcl" >"$work/netlist.log" 2>&1
if [ ! -s "$work/netlist.v" ]; then
    echo "scan_shift_sim: no netlist from $odb, see $work/netlist.log"
    echo "SCAN SHIFT FAIL"
    exit 1
fi
grep '^broken' "$work/netlist.log"

# ---------------------------------------------------------------- cell models
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell"/empty.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >"$work/cells/$(basename "$file")"
done

# Icarus takes no edge-sensitive path in the memories' specify blocks,
# which carry no delay anyway.
for memory in fakeram_256x128 fakeram_256x64; do
    sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/$memory.v" >"$work/cells/$memory.v"
done

# ---------------------------------------------------------------- chain lengths
lengths=$(awk '$1 == "chain" { printf "%s%s", sep, $4; sep = "," }' "$chain_report")
chains=$(awk '$1 == "chain"' "$chain_report" | wc -l)
listed=$(awk '$1 == "chain" { sum += $4 } END { print sum + 0 }' "$chain_report")
flops=$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* ' "$work/netlist.v")
echo "netlist: $flops scan flops; report: $chains chains, $listed flops ($lengths)"
if [ "$chains" -ne 8 ] || [ "$listed" -ne "$flops" ]; then
    echo "scan_shift_sim: the chain report does not cover the netlist's scan flops"
    echo "SCAN SHIFT FAIL"
    exit 1
fi

# ---------------------------------------------------------------- simulate
iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_sim -DLENGTHS="$lengths" \
    "$work"/cells/*.v \
    models/fakeregfile_64x64.sv \
    "$work/netlist.v" scripts/scan_shift_sim.sv >"$work/compile.log" 2>&1
if [ ! -f "$work/sim.vvp" ]; then
    echo "scan_shift_sim: compile failed, see $work/compile.log"
    tail -n 5 "$work/compile.log"
    echo "SCAN SHIFT FAIL"
    exit 1
fi
vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
grep -v '^warning: ce_in' "$work/sim.log" | grep -v '\$finish called' | tail -n 14
if [ "$(grep -c '^SCAN SHIFT PASS$' "$work/sim.log")" -ne 1 ] || grep -q '^SCAN SHIFT FAIL$' "$work/sim.log"; then
    grep -q '^SCAN SHIFT FAIL$' "$work/sim.log" || echo "SCAN SHIFT FAIL"
    exit 1
fi
