#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing of both levels by mode and corner
# ============================================================================
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
outline=${OUTLINE:-base}
threads=2
top_results=$PWD/build/flow_top/results/asap7/mvm_top/$outline
partition_results=$PWD/build/flow/results/asap7/mvm_partition/$outline

usage() {
    cat <<EOF
usage: scripts/flat_timing.sh [--estimate] [--out DIR] [--modes "func shift"] [--corners "slow fast"]
         [--top-netlist V] [--top-spef SPEF] [--partition-netlist V] [--partition-spef SPEF]
         [--func-sdc SDC] [--shift-sdc SDC] [--top-odb ODB] [--partition-odb ODB]
EOF
    exit 2
}

# ---------------------------------------------------------------- arguments
estimate=0
out=""
modes="func shift"
corners="slow fast"
top_netlist="" top_spef="" partition_netlist="" partition_spef=""
top_odb="" partition_odb=""
declare -A sdc=([func]=$PWD/constraints/mvm_top_func.sdc [shift]=$PWD/constraints/mvm_top_shift.sdc)

# Paths on the command line count from the caller's folder
absolute() {
    case $1 in
        /*) echo "$1" ;;
        *)  echo "$caller/$1" ;;
    esac
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || [ "$1" = --estimate ] || usage
    case $1 in
        --estimate)          estimate=1; shift; continue ;;
        --out)               out=$(absolute "$2") ;;
        --modes)             modes=$2 ;;
        --corners)           corners=$2 ;;
        --top-netlist)       top_netlist=$(absolute "$2") ;;
        --top-spef)          top_spef=$(absolute "$2") ;;
        --partition-netlist) partition_netlist=$(absolute "$2") ;;
        --partition-spef)    partition_spef=$(absolute "$2") ;;
        --func-sdc)          sdc[func]=$(absolute "$2") ;;
        --shift-sdc)         sdc[shift]=$(absolute "$2") ;;
        --top-odb)           top_odb=$(absolute "$2") ;;
        --partition-odb)     partition_odb=$(absolute "$2") ;;
        *)                   usage ;;
    esac
    shift 2
done

if [ $estimate = 1 ]; then
    out=${out:-$PWD/build/flat/estimate}
else
    out=${out:-$PWD/build/flat/$outline}
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
summary=$out/summary.txt
: >"$summary"

note() {
    echo "$*" | tee -a "$summary"
}

fail_early() {
    note "flat_timing: $*"
    note "FLAT FAIL$label"
    exit 1
}

label=""
[ $estimate = 1 ] && label=" (estimate)"

# ---------------------------------------------------------------- kit and memory Liberty
# The top's flow settings list the LVT and SLVT cells that either level
# may use.
flow_setting() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$1/config.mk" \
        WORK_HOME="$out/make" "print-$2" 2>/dev/null | sed -n "s/^$2: //p"
}
declare -A libs=([slow]="$(flow_setting mvm_top WC_NLDM_LIB_FILES)" [fast]="$(flow_setting mvm_top BC_NLDM_LIB_FILES)")
memory_libs=""
for memory in fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do
    memory_libs="$memory_libs $PLATFORM_DIR/lib/NLDM/$memory.lib"
done

for corner in $corners; do
    [ -n "${libs[$corner]:-}" ] || fail_early "no Liberty list for corner $corner"
    for file in ${libs[$corner]} $memory_libs; do
        [ -r "$file" ] || fail_early "$file is missing"
    done
done

# ---------------------------------------------------------------- estimated inputs
# Without routed databases, the newest database of each level is written
# out with parasitics estimated from placement. Such figures are estimates
# and never sign-off figures.
# A run in progress leaves later stages of the run before it, so the
# database written last is taken.
newest_odb() {
    local found=()
    for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
        [ -f "$1/$stage.odb" ] && found+=("$1/$stage.odb")
    done
    [ ${#found[@]} -gt 0 ] && ls -t "${found[@]}" | head -1
}

export_level() {
    local odb=$1 rc=$2 name=$3
    cat >"$out/estimate_export.tcl" <<'TCL'
foreach library $::env(EXPORT_LIBS) {
  read_liberty $library
}
read_db $::env(EXPORT_ODB)
source $::env(EXPORT_RC)

# Filler, tap and decap cells have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_OUT).v
estimate_parasitics -placement -spef_file $::env(EXPORT_OUT).spef
TCL
    EXPORT_LIBS="${libs[slow]} $memory_libs" EXPORT_ODB=$odb EXPORT_RC=$rc EXPORT_OUT=$out/$name PLATFORM_DIR=$PLATFORM_DIR \
        openroad -no_init -no_splash -threads $threads -exit "$out/estimate_export.tcl" >"$out/${name}_export.log" 2>&1 \
        || fail_early "export of $odb failed, see $out/${name}_export.log"
}

# Each level's wire estimate is the one that its own flow uses
wire_rc() {
    local file
    file=$(flow_setting $1 LAYER_PARASITICS_FILE)
    echo "${file:-$PLATFORM_DIR/setRC.tcl}"
}

if [ $estimate = 1 ]; then
    note "ESTIMATE: parasitics estimated from placement, not a sign-off figure"
    if [ -z "$top_netlist" ] || [ -z "$top_spef" ]; then
        top_odb=${top_odb:-$(newest_odb "$top_results")}
        [ -n "$top_odb" ] || fail_early "no database of mvm_top under $top_results"
        note "  top       from $top_odb, wires as in $(wire_rc mvm_top)"
        export_level "$top_odb" "$(wire_rc mvm_top)" top
    fi
    if [ -z "$partition_netlist" ] || [ -z "$partition_spef" ]; then
        partition_odb=${partition_odb:-$(newest_odb "$partition_results")}
        [ -n "$partition_odb" ] || fail_early "no database of mvm_partition under $partition_results"
        note "  partition from $partition_odb, wires as in $(wire_rc mvm_partition)"
        export_level "$partition_odb" "$(wire_rc mvm_partition)" partition
    fi
    top_netlist=${top_netlist:-$out/top.v}
    top_spef=${top_spef:-$out/top.spef}
    partition_netlist=${partition_netlist:-$out/partition.v}
    partition_spef=${partition_spef:-$out/partition.spef}
fi

# ---------------------------------------------------------------- final inputs
top_netlist=${top_netlist:-$top_results/6_final.v}
top_spef=${top_spef:-$top_results/6_final.spef}
partition_netlist=${partition_netlist:-$partition_results/6_final.v}
partition_spef=${partition_spef:-$partition_results/6_final.spef}

missing=0
for file in "$top_netlist" "$top_spef" "$partition_netlist" "$partition_spef"; do
    if [ ! -r "$file" ]; then
        note "flat_timing: $file is missing"
        missing=1
    fi
done
for mode in $modes; do
    [ -n "${sdc[$mode]:-}" ] || fail_early "no SDC for mode $mode"
    if [ ! -r "${sdc[$mode]}" ]; then
        note "flat_timing: ${sdc[$mode]} is missing"
        missing=1
    fi
done
[ $missing = 0 ] || fail_early "an input is missing"

cat >"$out/inputs.txt" <<EOF
top_netlist $top_netlist
top_spef $top_spef
partition_netlist $partition_netlist
partition_spef $partition_spef
EOF

# ---------------------------------------------------------------- one session each
for mode in $modes; do
    for corner in $corners; do
        session=$out/$mode/$corner
        rm -rf "$session"
        mkdir -p "$session"
        start=$(date +%s)
        FLAT_OUT=$session FLAT_MODE=$mode FLAT_SDC=${sdc[$mode]} FLAT_LIBS="${libs[$corner]} $memory_libs" \
        FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
        FLAT_PARTITION_NETLIST=$partition_netlist FLAT_PARTITION_SPEF=$partition_spef \
            sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl >"$session/sta.log" 2>&1
        echo $? >"$session/status"
        echo $(( $(date +%s) - start )) >"$session/wall_s"
    done
done

# ---------------------------------------------------------------- judgement
verdict=PASS
sessions=""
problem() {
    note "FAIL $1/$2: $3"
    verdict=FAIL
}
number='^-?[0-9]+(\.[0-9]+)?$'

note ""
note "Flat timing of mvm_top with its partitions$label, slacks in ps"
note "  top       $top_netlist"
note "            $top_spef"
note "  partition $partition_netlist"
note "            $partition_spef"
note ""
note "$(printf '%-6s %-5s %-9s %10s %12s %10s %12s %10s %10s %10s %10s %6s' \
    mode corner clock setup_wns setup_tns hold_wns hold_tns into_setup out_setup into_hold out_hold wall_s)"

for mode in $modes; do
    for corner in $corners; do
        session=$out/$mode/$corner
        figures=$session/figures.txt
        declare -A got=()
        if [ -f "$figures" ]; then
            while read -r key values; do
                got[$key]=$values
            done <"$figures"
        fi

        if [ "$(cat "$session/status")" != 0 ] || [ "${got[complete]:-}" != 1 ]; then
            problem $mode $corner "sta stopped, last lines of $session/sta.log:"
            grep -v "Warning 1212" "$session/sta.log" | tail -3 | sed 's/^/    /' | tee -a "$summary"
            unset got
            continue
        fi

        # Files as read
        spef_warnings=$(grep -cE "^Warning [0-9]+: .*\.spef" "$session/sta.log")
        [ "$spef_warnings" = 0 ] || problem $mode $corner "$spef_warnings warnings while reading SPEF"
        [ "${got[partitions]:-}" = "u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5 u_partition_6 u_partition_7" ] \
            || problem $mode $corner "partitions found: ${got[partitions]:-none}"
        [ "${got[annotation_partial]:-x}" = 0 ] \
            || problem $mode $corner "${got[annotation_partial]:-?} partly annotated drivers"
        [ "${got[unannotated_unexplained]:-x}" = 0 ] \
            || problem $mode $corner "${got[unannotated_unexplained]:-?} unannotated drivers with loads, partly annotated ones included ($session/unexplained.txt)"

        # Partition scan inputs, eight chains in each of eight partitions
        if [ $mode = func ]; then
            [ "${got[scan_in_pins]:-x}" = 64 ] \
                || problem $mode $corner "${got[scan_in_pins]:-?} partition scan_in pins found, 64 expected"
            [ "${got[scan_in_faults]:-x}" = 0 ] \
                || problem $mode $corner "${got[scan_in_faults]:-?} partition scan_in endpoints are no SI pin held at 0 by scan_en ($session/scan_in_heads.txt)"
            [ "${got[scan_in_heads]:-x}" = 64 ] \
                || problem $mode $corner "scan_in false path set on ${got[scan_in_heads]:-?} SI pins, 64 expected ($session/scan_in_heads.txt)"
            [ "${got[scan_in_paths]:-x}" = 0 ] \
                || problem $mode $corner "${got[scan_in_paths]:-?} timed paths through partition scan_in pins"
        fi

        # Clocks
        for clock in clk_core clk_fab; do
            [[ "${got[clock_$clock]:-missing}" =~ ^[1-9][0-9]*$ ]] || problem $mode $corner "$clock reaches no register"
        done
        [ "${got[registers_unclocked]:-x}" = 0 ] \
            || problem $mode $corner "${got[registers_unclocked]:-?} registers without a clock"
        [ "${got[clock_pins_without_edge]:-x}" = 0 ] \
            || problem $mode $corner "${got[clock_pins_without_edge]:-?} clock pins without a rising clock edge"
        for level in clk_core_top clk_core_partitions clk_fab_top; do
            [ -n "${got[latency_$level]:-}" ] || problem $mode $corner "no clock latency for ${level/_top/ at the top}"
        done

        # Slack
        for key in setup_wns_all hold_wns_all setup_tns_all hold_tns_all; do
            value=${got[$key]:-}
            if ! [[ "$value" =~ $number ]]; then
                problem $mode $corner "$key unreadable: '$value'"
            elif awk "BEGIN { exit !($value < 0) }"; then
                problem $mode $corner "$key $value"
            fi
        done
        declare -A worst=()
        for check in setup hold; do
            for direction in into out; do
                read -r value rest <<<"${got[boundary_${check}_$direction]:-}"
                worst[${direction}_$check]=${value:-?}
                [[ "${value:-}" =~ $number|^none$ ]] || problem $mode $corner "boundary_${check}_$direction unreadable"
            done
        done
        for clock in clk_core clk_fab; do
            read -r setup_wns setup_tns setup_count <<<"${got[setup_$clock]:-}"
            read -r hold_wns hold_tns hold_count <<<"${got[hold_$clock]:-}"
            for value in "${setup_wns:-}" "${setup_tns:-}" "${hold_wns:-}" "${hold_tns:-}"; do
                [[ "$value" =~ $number ]] || { problem $mode $corner "$clock has no timed path or an unreadable slack"; break; }
            done
            note "$(printf '%-6s %-5s %-9s %10s %12s %10s %12s %10s %10s %10s %10s %6s' $mode $corner $clock \
                "${setup_wns:-?}" "${setup_tns:-?}" "${hold_wns:-?}" "${hold_tns:-?}" \
                "${worst[into_setup]}" "${worst[out_setup]}" "${worst[into_hold]}" "${worst[out_hold]}" "$(cat "$session/wall_s")")"
        done
        sessions="$sessions
$(printf '%-6s %-5s %8s cells, %6s register clock pins, %5s unannotated drivers (%s without load), %s gate test enables held at 0, %s chain heads untimed' \
    $mode $corner "${got[leaf_cells]:-?}" "${got[registers]:-?}" "${got[annotation_none]:-?}" \
    "${got[unannotated_unloaded]:-?}" "${got[gate_test_enables]:-?}" "${got[scan_in_heads]:-no}")"
        unset got worst
    done
done

note "$sessions"

# ---------------------------------------------------------------- clock levels
note ""
note "Clock arrival at register clock pins by level (late min, max, mean; early mean), in ps"
for mode in $modes; do
    for corner in $corners; do
        figures=$out/$mode/$corner/figures.txt
        [ -f "$figures" ] || continue
        awk -v mode=$mode -v corner=$corner '
            $1 ~ /^latency_/ {
                match($1, /^latency_clk_[a-z]+_/)
                clock = substr($1, 9, RLENGTH - 9); level = substr($1, RLENGTH + 1)
                printf "%-6s %-5s %-9s %-15s %6d %8s %8s %8s %8s\n", mode, corner, clock, level, $2, $3, $4, $5, $6
            }
            $1 ~ /^skew_/ {
                printf "%-6s %-5s %-9s %-15s partitions - top %s, worst copy %s, partition max - top min %s, top max - partition min %s\n",
                       mode, corner, substr($1, 6), "skew", $2, $3, $4, $5
            }' "$figures" | tee -a "$summary"
    done
done

note ""
note "Reports: $out/MODE/CORNER/{setup,hold,boundary_*,check_setup}.rpt, clock_levels.txt"
note "FLAT $verdict$label"
[ $verdict = PASS ]
