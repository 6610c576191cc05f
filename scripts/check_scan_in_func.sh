#!/usr/bin/env bash
# ============================================================================
# check_scan_in_func.sh  Partition scan inputs untimed in functional mode
# ============================================================================
# Usage: scripts/check_scan_in_func.sh [--bad] [NETLIST]
# The top's functional SDC sets a false path to the partitions' scan_in
# pins. This shows, on the partition netlist, that those ports reach only
# SI pins of scan flops whose SE comes from scan_en alone, which the
# functional mode holds at 0. With --bad the check asks for test_mode in
# place of scan_en, and must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
outline=${OUTLINE:-base}
enable=scan_en
if [ "${1:-}" = "--bad" ]; then
    enable=test_mode
    shift
fi
netlist=${1:-$PWD/build/flow/results/asap7/mvm_partition/$outline/6_final.v}

if [ ! -r "$netlist" ]; then
    echo "check_scan_in_func: FAIL, no netlist at $netlist"
    exit 1
fi
command -v sta >/dev/null || { echo "check_scan_in_func: FAIL, sta not found"; exit 1; }

# Slow-corner kit Liberty (LVT) and the memories' typical views
libs=""
for file in "$PLATFORM_DIR"/lib/NLDM/*LVT_SS_nldm*.lib*; do
    case $file in *SLVT*|*FAKE*) continue ;; esac
    libs="$libs $file"
done
for memory in fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do
    libs="$libs $PLATFORM_DIR/lib/NLDM/$memory.lib"
done

log=$(mktemp)
CHECK_LIBS="$libs" CHECK_NETLIST="$netlist" CHECK_ENABLE="$enable" \
    sta -no_init -no_splash -exit scripts/check_scan_in_func.tcl >"$log" 2>&1
status=$?
grep -E "check_scan_in_func|timed path|Error" "$log"
if [ $status -ne 0 ] || ! grep -q "check_scan_in_func: PASS" "$log"; then
    tail -5 "$log"
    rm -f "$log"
    exit 1
fi
rm -f "$log"
exit 0
