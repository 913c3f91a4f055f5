#!/usr/bin/env bash
# Project checks on damaged inputs
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/global_place.odb}
netlist=${2:-build/flow/synth/urtica_ren.v}
config=${3:-flow/config.mk}
pin_order=${4:-flow/pin_order.txt}
stitched=${5:-}
start=${6:-build/flow/scan.odb}
clock_tree=${7:-build/flow/cts.odb}

# Keep the damaged copies apart, and let no pending row hide a planted fault
work=build/checks/faults
export PENDING_FILE=/dev/null
mkdir -p "$work"
misses=0
caught=0

expect_failure() {
    local label=$1 item=$2 log=$3
    shift 3
    "$@" >"$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "FAIL $item" "$log"; then
        echo "caught $label: $(grep -m1 "FAIL $item" "$log" | sed 's/^ *//')"
        caught=$((caught + 1))
    else
        echo "MISSED $label: exit $status, no 'FAIL $item' in $log"
        misses=$((misses + 1))
    fi
}

# Floorplan check on damaged databases
for kind in pin fence orient outline macro; do
    copy=$work/$kind.odb
    rm -f "$copy"
    openroad -no_splash -exit -python scripts/break_floorplan.py "$database" "$copy" "$kind" >"$work/$kind.damage.log" 2>&1
    if [ $? -ne 0 ] || [ ! -f "$copy" ]; then
        echo "MISSED $kind: no damaged copy, see $work/$kind.damage.log"
        misses=$((misses + 1))
        continue
    fi
    echo "damage $kind: $(grep -v '^\[\(INFO\|WARNING\)' "$work/$kind.damage.log" | tail -1)"
    base=()
    case $kind in
        pin) item=pins/order ;;
        fence) item=fence/u_checker_cells ;;
        orient) item=macros/orientation ;;
        outline) item=outline/die_ratio ;;
        macro) item=base/macros; base=(--base "$database") ;;
    esac
    expect_failure "$kind" "$item" "$work/$kind.log" \
        openroad -no_splash -exit -python scripts/check_floorplan.py "$copy" --config "$config" --pin-order "$pin_order" --scan none --global-placement "${base[@]}"
done

# Starting utilization with larger scan flops in the floorplan database
copy=$work/crowd.odb
rm -f "$copy"
openroad -no_splash -exit -python scripts/break_floorplan.py "$start" "$copy" crowd >"$work/crowd.damage.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$copy" ]; then
    echo "MISSED crowd: no damaged copy, see $work/crowd.damage.log"
    misses=$((misses + 1))
else
    echo "damage crowd: $(grep -v '^\[\(INFO\|WARNING\)' "$work/crowd.damage.log" | tail -1)"
    expect_failure "crowd" "utilization/die" "$work/crowd.log" \
        openroad -no_splash -exit -python scripts/check_floorplan.py "$database" --config "$config" --pin-order "$pin_order" --scan none --global-placement --start "$copy"
fi

# Floorplan check on a missing database
expect_failure "missing database" "readable" "$work/missing.log" \
    openroad -no_splash -exit -python scripts/check_floorplan.py "$work/none.odb" --config "$config" --pin-order "$pin_order"

# Clock tree with one flop taken off its clock, and with a block skew limit of 1 ps
copy=$work/clock.odb
rm -f "$copy"
openroad -no_splash -exit -python scripts/break_floorplan.py "$clock_tree" "$copy" clock >"$work/clock.damage.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$copy" ]; then
    echo "MISSED cut clock: no damaged copy, see $work/clock.damage.log"
    misses=$((misses + 1))
else
    echo "damage clock: $(grep -v '^\[\(INFO\|WARNING\)' "$work/clock.damage.log" | tail -1)"
    expect_failure "cut clock" "slow/arrivals" "$work/clock.log" \
        openroad -no_splash -exit -python scripts/clock_tree.py "$copy" --corner slow
fi
expect_failure "skew limit" "slow/skew/block" "$work/skew.log" \
    openroad -no_splash -exit -python scripts/clock_tree.py "$clock_tree" --corner slow --max-block-skew 1

# Loop slack without the views folder, and with a map flop pattern that matches no register
rm -rf "$work/no_views"
expect_failure "missing SPEF" "readable" "$work/loop_spef.log" \
    openroad -no_splash -exit -python scripts/loop_slack.py "$database" --spef-dir "$work/no_views" --min-slack 100
expect_failure "no map flops" "endpoints/map_flops" "$work/loop_pattern.log" \
    openroad -no_splash -exit -python scripts/loop_slack.py "$database" --estimate --map-flops "u_main/u_rename_stage.no_such_register*"

# Vt mix with every LVT cell turned SLVT
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' "$netlist" >"$work/slvt.v"
expect_failure "all SLVT" "slvt_share" "$work/slvt.log" python3 scripts/vt_mix.py "$work/slvt.v"

# Cell count with one checkpoint macro turned into a free-list macro
sed '0,/^\( *\)fakeram_32x46 /s//\1fakeregfile_32x46 /' "$netlist" >"$work/macro.v"
expect_failure "wrong macro" "macros/" "$work/macro.log" python3 scripts/cell_count.py "$work/macro.v"

# Reset X check with the core reset pin cut from its synchronizer
sed "s/\.D(core_rst_n)/.D(1'bx)/" "$netlist" >"$work/no_reset.v"
if cmp -s "$netlist" "$work/no_reset.v"; then
    echo "MISSED no reset: no flop samples core_rst_n directly in $netlist"
    misses=$((misses + 1))
else
    expect_failure "no reset" "" "$work/no_reset.log" scripts/gate_sim.sh reset "$work/no_reset.v"
    # Check the binary starting values under a pending row for the reset check. signoff/pending holds no such row
    # while the check passes, so the fault brings a row of its own.
    printf 'gate_reset   planted row: the four-state run may fail, the binary starting values may not\n' \
        >"$work/no_reset_pending.rows"
    PENDING_FILE=$work/no_reset_pending.rows expect_failure "no reset, under the pending row" "binary starting values" \
        "$work/no_reset_pending.log" scripts/gate_sim.sh reset "$work/no_reset.v"
fi

# Scan shift with the first scan data input tied low, and with a chain list that holds one flop fewer
if [ -n "$stitched" ]; then
    chains=$(dirname "$start")/scan_chains.txt
    sed "0,/\.SI(\([^)]*\))/s//.SI(1'b0)/" "$stitched" >"$work/broken_chain.v"
    export SCAN_CHAINS=$chains
    expect_failure "broken chain" "chain" "$work/broken_chain.log" scripts/gate_sim.sh shift "$work/broken_chain.v"
    awk '!/^#/ && $1 == 1 && !dropped {dropped = 1; next} {print}' "$chains" >"$work/short_list.txt"
    export SCAN_CHAINS=$work/short_list.txt
    expect_failure "chain list one flop short" "chain 1" "$work/short_list.log" scripts/gate_sim.sh shift "$stitched"
    unset SCAN_CHAINS
fi

# ECO footprint comparison on two sizes of one cell
DATABASE=$database FIRST=INVx1_ASAP7_75t_L SECOND=INVx2_ASAP7_75t_L \
    expect_failure "resized cell" "footprint" "$work/footprint.log" openroad -no_init -exit scripts/footprint_check.tcl

echo "fault checks: $caught passed, $misses failed"
[ $misses -eq 0 ]
