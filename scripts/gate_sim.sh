#!/usr/bin/env bash
# Netlist simulations in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: [SCAN_CHAINS=LIST] [GATE_WORK=FOLDER] scripts/gate_sim.sh reset|shift NETLIST|DATABASE [plusargs]"
mode=${1:?$usage}
netlist=${2:?$usage}
shift 2
case $mode in
    reset) bench=scripts/gate_reset_tb.sv; top=gate_reset_tb; verdict="GATE RESET" ;;
    shift) bench=scripts/gate_shift_tb.sv; top=gate_shift_tb; verdict="SCAN SHIFT" ;;
    *) echo "$usage"; exit 2 ;;
esac
[ -f "$netlist" ] || { echo "FAIL: no netlist at $netlist"; exit 1; }
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || { echo "FAIL: no cell models at $kit"; exit 1; }
name=$(basename "$netlist")
work=${GATE_WORK:-build/checks/gate_${mode}_${name%.*}}
mkdir -p "$work"

# Scan shift: each chain's length and polarity as stitching lists them, by default from the
# list beside the database or netlist, for the bench to compare with what it measures
plusargs=()
if [ "$mode" = shift ]; then
    chains=${SCAN_CHAINS:-$(dirname "$netlist")/scan_chains.txt}
    [ -f "$chains" ] || { echo "FAIL: no chain list at $chains"; exit 1; }
    expected=$(awk '/^#/ || NF == 0 {next}
                    NF != 4 || $1 !~ /^[0-7]$/ || $4 !~ /^[01]$/ {bad = 1; next}
                    {count[$1]++; last[$1] = $4}
                    END {
                        if (bad) exit 1
                        for (c = 0; c < 8; c++) {
                            if (!(c in count)) exit 1
                            printf "+expect_%d=%d +expect_inverted_%d=%d ", c, count[c], c, last[c]
                        }
                    }' "$chains") \
        || { echo "FAIL: $chains does not list 8 chains in rows of chain, position, instance and inversion"; exit 1; }
    read -ra plusargs <<<"$expected"
    echo "gate shift: listed chains from $chains: ${plusargs[*]}"
fi

# Write a database out as a netlist, without its physical-only cells
if [[ $netlist == *.odb ]]; then
    echo "gate $mode: writing the netlist of $netlist"
    echo "read_db $netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v" >"$work/write_netlist.tcl"
    openroad -no_splash -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
        || { echo "FAIL: cannot write a netlist from $netlist, see $work/write_netlist.log"; exit 1; }
    netlist=$work/netlist.v
fi

# Derive LVT and SLVT models from the kit's RVT ones
# The kit ships its behavioural models for RVT only, and the cells of one function are
# alike in every flavour, so the copies differ from the kit's files only in the cell names,
# in an optional starting value for the flops and latches, and in a 20 ps delay on each
# flip-flop's output. Without SDF every cell switches in zero time, and a flop whose clock
# passes fewer buffers of the clock tree then updates its output within the same time step
# as a later-clocked neighbour samples it, which shortened one scan chain by a flop.
models=()
for source in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    for flavour in R L SL; do
        target=$work/$(basename "$source" .v)_$flavour.v
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e '/^module \(DFF\|SDF\)/,/^endmodule/ s/^\tbuf (\(QN\?\), /\tbuf #(0.02) (\1, /' \
            -e '/^primitive altos_\w* (q, v, /,/^endprimitive/ s/^\ttable$/`ifdef GATE_POWER_UP\n\tinitial q = `GATE_POWER_UP;\n`endif\n&/' \
            "$source" >"$target"
        models+=("$target")
    done
done
echo "gate $mode: $netlist with ${#models[@]} cell model files from $kit"

# Run from unknown flops, then from both binary starting values
# The verdict is the run from unknown flops. Reconvergent logic can keep a reset flop unknown there
# although either binary value resets it, so the reset check also starts every flop at 0, then at 1,
# and compares the two runs' control outputs, to tell such a case from a reset hole.
case $mode in
    reset) power_ups=(x 0 1) ;;
    shift) power_ups=(x) ;;
esac
passed=1
binary_passed=1
for power_up in "${power_ups[@]}"; do
    define=()
    suffix=
    if [ "$power_up" != x ]; then
        define=(-D"GATE_POWER_UP=1'b$power_up")
        suffix=_$power_up
        echo "gate $mode: every flop and latch model starts in state $power_up"
    else
        echo "gate $mode: every flop and latch model starts unknown"
    fi

    # Compile
    start=$(date +%s)
    iverilog -g2012 "${define[@]}" -o "$work/sim$suffix.vvp" -s "$top" \
        "$bench" "$netlist" tb/models/fakeram_32x46.v tb/models/fakeregfile_32x46.v "${models[@]}" \
        >"$work/compile$suffix.log" 2>&1
    status=$?
    grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile$suffix.log" | grep -i "error" | head -5
    if [ $status -ne 0 ] || [ ! -f "$work/sim$suffix.vvp" ]; then
        echo "FAIL: iverilog exit $status, see $work/compile$suffix.log"
        exit 1
    fi
    echo "compiled in $(( $(date +%s) - start )) s"

    # Run
    start=$(date +%s)
    timeout 1800 vvp -n "$work/sim$suffix.vvp" "${plusargs[@]}" "$@" | tee "$work/run$suffix.log"
    status=${PIPESTATUS[0]}
    echo "ran in $(( $(date +%s) - start )) s"
    if [ $status -ne 0 ] || ! grep -q "^$verdict PASS" "$work/run$suffix.log"; then
        if [ "$power_up" = x ]; then passed=0; else binary_passed=0; fi
    fi
done

# Compare the binary runs' control outputs
if [ "$mode" = reset ]; then
    if [ $binary_passed -eq 1 ] && diff <(grep "^trace " "$work/run_0.log") <(grep "^trace " "$work/run_1.log") >"$work/trace.diff"; then
        echo "gate reset: both binary starting values pass, with alike control outputs ($(grep -c "^trace " "$work/run_0.log") changes)"
    else
        echo "FAIL: the binary starting values fail or differ in their control outputs, see $work/run_0.log, run_1.log and trace.diff"
        passed=0
        binary_passed=0
    fi
fi

# Hold a listed miss open instead of failing
pending=${PENDING_FILE:-signoff/pending}
row=$(grep -s "^gate_$mode[[:space:]]" "$pending")
if [ $passed -eq 1 ]; then
    if [ -n "$row" ]; then
        echo "FAIL: gate $mode passes, so its row in $pending must go"
        exit 1
    fi
    exit 0
fi
if [ -n "$row" ]; then
    if [ "$mode" = reset ] && [ $binary_passed -eq 0 ]; then
        echo "FAIL binary starting values: gate reset fails from them too, which its pending row does not cover"
        exit 1
    fi
    echo "OPEN: gate $mode fails, pending: ${row#gate_$mode}"
    exit 0
fi
echo "FAIL: gate $mode (exit $status), see $work/run*.log"
exit 1
