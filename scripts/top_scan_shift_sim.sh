#!/usr/bin/env bash
# ============================================================================
# top_scan_shift_sim.sh  Scan shift simulation of the top with its partitions
# ============================================================================
# Usage: scripts/top_scan_shift_sim.sh [TOP_ODB] [PARTITION_ODB]
#
# Shifts random bits through all 70 chains of mvm_top at once: the top's
# own six chains (scan_in[69:64]) and the partitions' 64 chains, which run
# from scan_in[8p+j] through chain j of partition p to scan_out[8p+j]. The
# netlists are written from the routed databases (TOP_ODB defaults to the
# top's 6_final.odb, PARTITION_ODB to the partition's), so the eight
# partitions are simulated at gate level inside the top. Chain lengths come
# from the two stitch reports (scan_chains.rpt of each level); a bit driven
# on scan_in[k] ahead of edge e must come out of scan_out[k] ahead of edge
# e + length[k], unchanged.
#
# BREAK_CHAIN=k (64 to 69) cuts the top's chain k at its first flop (its SI
# takes the flop's own QN) in the netlist copy, and the run must then fail.
#
# Icarus runs the kit's cell models in a run-time copy, renamed from the
# RVT suffix to each suffix that the netlists use (L and SL), the kit's
# memory models without their specify blocks, and the project's register
# file model. The models have no delays, and the top's clock runs through
# tree buffers, delay cells and clock gates of different depths, so that a
# flop could see its neighbour's new value on the edge that made it; the
# copy gives every flop's output a delay of 10 ps (a clock-to-output
# delay, well below the 10 ns clock period) so that each flop samples its
# input as it was before the edge.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
outline=${OUTLINE:-base}
top_results=$PWD/build/flow_top/results/asap7/mvm_top/$outline
top_reports=$PWD/build/flow_top/reports/asap7/mvm_top/$outline
partition_results=$PWD/build/flow/results/asap7/mvm_partition/$outline
partition_reports=$PWD/build/flow/reports/asap7/mvm_partition/$outline
top_odb=${1:-$top_results/6_final.odb}
partition_odb=${2:-$partition_results/6_final.odb}
top_chains=${TOP_CHAIN_REPORT:-$top_reports/scan_chains.rpt}
partition_chains=${PARTITION_CHAIN_REPORT:-$partition_reports/scan_chains.rpt}
break_chain=${BREAK_CHAIN:-}
work=$PWD/build/backend/top_scan_sim${break_chain:+_broken}
rm -rf "$work"
mkdir -p "$work/cells"

fail() {
    echo "top_scan_shift_sim: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

for file in "$top_odb" "$partition_odb" "$top_chains" "$partition_chains"; do
    [ -f "$file" ] || fail "$file is missing"
done

# ---------------------------------------------------------------- chain lengths
# Top report: chain K CLOCK flops N first NAME ...; partition report:
# chain K flops N first NAME ...
top_count=$(awk '$1 == "chain"' "$top_chains" | wc -l)
partition_count=$(awk '$1 == "chain"' "$partition_chains" | wc -l)
[ "$top_count" -eq 6 ] || fail "$top_chains lists $top_count chains, not 6"
[ "$partition_count" -eq 8 ] || fail "$partition_chains lists $partition_count chains, not 8"
declare -A length
while read -r k n; do length[$k]=$n; done < <(awk '$1 == "chain" && $4 == "flops" { print $2, $5 }' "$top_chains")
declare -A part_length
while read -r k n; do part_length[$k]=$n; done < <(awk '$1 == "chain" && $3 == "flops" { print $2, $4 }' "$partition_chains")
for k in 64 65 66 67 68 69; do
    [ -n "${length[$k]:-}" ] || fail "no length of top chain $k in $top_chains"
done
for j in 0 1 2 3 4 5 6 7; do
    [ -n "${part_length[$j]:-}" ] || fail "no length of partition chain $j in $partition_chains"
done
lengths=""
for k in $(seq 0 69); do
    if [ "$k" -lt 64 ]; then n=${part_length[$((k % 8))]}; else n=${length[$k]}; fi
    lengths+="${lengths:+,}$n"
done

break_flop=""
if [ -n "$break_chain" ]; then
    [ "$break_chain" -ge 64 ] && [ "$break_chain" -le 69 ] || fail "BREAK_CHAIN must be a top chain, 64 to 69"
    break_flop=$(awk -v k="$break_chain" '$1 == "chain" && $2 == k { print $7 }' "$top_chains")
    [ -n "$break_flop" ] || fail "no first flop of chain $break_chain"
fi

# ---------------------------------------------------------------- netlists
cat >"$work/netlist.tcl" <<'TCL'
read_db $::env(SIM_ODB)
set block [ord::get_db_block]
if {$::env(BREAK_FLOP) ne ""} {
  set inst [$block findInst $::env(BREAK_FLOP)]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $::env(BREAK_FLOP)]] }
  if {$inst eq "NULL"} {
    puts "no flop $::env(BREAK_FLOP)"
    exit 1
  }
  set si [$inst findITerm SI]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  puts "broken: chain $::env(BREAK_CHAIN) cut at [$inst getName]"
}
write_verilog $::env(SIM_NETLIST)
TCL
SIM_ODB=$top_odb SIM_NETLIST=$work/top.v BREAK_CHAIN=$break_chain BREAK_FLOP=$break_flop \
    openroad -exit -no_init -no_splash "$work/netlist.tcl" >"$work/top_netlist.log" 2>&1
[ -s "$work/top.v" ] || fail "no netlist from $top_odb, see $work/top_netlist.log"
grep '^broken' "$work/top_netlist.log"
if [ -n "$break_chain" ] && ! grep -q '^broken' "$work/top_netlist.log"; then
    fail "chain $break_chain was not cut, see $work/top_netlist.log"
fi
SIM_ODB=$partition_odb SIM_NETLIST=$work/partition.v BREAK_CHAIN= BREAK_FLOP= \
    openroad -exit -no_init -no_splash "$work/netlist.tcl" >"$work/partition_netlist.log" 2>&1
[ -s "$work/partition.v" ] || fail "no netlist from $partition_odb, see $work/partition_netlist.log"

# The top's netlist must hold the six chains' flops and instantiate the
# partition eight times
top_flops=$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* ' "$work/top.v")
listed=$(awk '$1 == "chain" && $4 == "flops" { sum += $5 } END { print sum + 0 }' "$top_chains")
partitions=$(grep -c '^ *mvm_partition ' "$work/top.v")
echo "top netlist: $top_flops scan flops, $partitions partitions; report: $listed flops"
[ "$top_flops" -eq "$listed" ] || fail "the top's chain report does not cover its netlist's scan flops"
[ "$partitions" -eq 8 ] || fail "the top's netlist instantiates mvm_partition $partitions times"

# ---------------------------------------------------------------- cell models
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for suffix in L SL; do
    for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell"/empty.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "$file" >"$work/cells/${suffix}_$(basename "$file")"
    done
done
# Every flop's output buffer gets 10 ps (timescale 1ns/10ps)
for file in "$work"/cells/*_SEQ_*.v; do
    sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$file"
done
delayed=$(grep -c 'buf #0.01' "$work"/cells/L_*_SEQ_*.v)
[ "$delayed" -gt 0 ] || fail "no flop output found in the sequential cell models"

for memory in fakeram_256x128 fakeram_256x64; do
    sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/$memory.v" >"$work/cells/$memory.v"
done

# ---------------------------------------------------------------- simulate
iverilog -g2012 -o "$work/sim.vvp" -s top_scan_shift_sim -DLENGTHS="$lengths" \
    "$work"/cells/*.v \
    models/fakeregfile_64x64.sv \
    "$work/partition.v" "$work/top.v" scripts/top_scan_shift_sim.sv >"$work/compile.log" 2>&1
compiled=$?
if [ "$compiled" -ne 0 ] || [ ! -f "$work/sim.vvp" ]; then
    tail -n 5 "$work/compile.log"
    fail "compile failed, see $work/compile.log"
fi
# A run that has not ended within SIM_TIMEOUT seconds (default two hours)
# fails.
timeout "${SIM_TIMEOUT:-7200}" vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
ran=$?
if [ "$ran" -eq 124 ]; then
    grep -v '^warning: ce_in' "$work/sim.log" | tail -n 5
    fail "the simulation did not end within ${SIM_TIMEOUT:-7200} s"
fi
grep -v '^warning: ce_in' "$work/sim.log" | grep -v '\$finish called' | tail -n 76
if [ "$(grep -c '^SCAN SHIFT PASS$' "$work/sim.log")" -ne 1 ] || grep -q '^SCAN SHIFT FAIL$' "$work/sim.log"; then
    grep -q '^SCAN SHIFT FAIL$' "$work/sim.log" || echo "SCAN SHIFT FAIL"
    exit 1
fi
