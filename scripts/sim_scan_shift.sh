#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL sim_scan_shift: $1"
    exit 1
}

[[ $# -eq 1 ]] || fail "usage: $0 NETLIST.v|DATABASE.odb"
design=$1
name=$(basename "$design")
work=build/own/sim_scan_shift/${name%.*}
limit=1800

# tools and models
# The kit's flops are primitives whose outputs move in the same time step as the clock tree's
# gates, so a flop behind a deeper branch of the tree takes its neighbour's new value. The
# sequential cells are modelled here with non-blocking assignments instead.
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
models_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(
    "$models_dir"/asap7sc7p5t_AO_RVT_TT_201020.v
    "$models_dir"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    "$models_dir"/asap7sc7p5t_OA_RVT_TT_201020.v
    "$models_dir"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    "$models_dir"/empty.v
    scripts/sim_scan_cells.v
)
for model in "${models[@]}" tb/fakeram_256x128.v; do
    [[ -f "$model" ]] || fail "$model is missing"
done
[[ -f "$design" ]] || fail "$design is missing"

rm -rf "$work"
mkdir -p "$work"

# netlist
netlist=$design
if [[ "$design" == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad is not installed"
    netlist=$work/design.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    timeout 600 openroad -no_splash -exit -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "openroad could not write a netlist from $design (see $work/write_netlist.log)"
fi

# chains, traced from scan_in through SI and QN to scan_out
python3 scripts/sim_scan_chains.py "$netlist" "$work/chains.txt" | tee "$work/chains.log"
case ${PIPESTATUS[0]} in
    0) traced=complete ;;
    3) traced=broken ;;
    *) fail "the netlist could not be read" ;;
esac
[[ -s "$work/chains.txt" ]] || fail "no scan_in reaches a scan_out through scan flops: $design has no stitched chains"

# shift
# The kit's models are written for RVT only, and the other flavours have the same function.
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$work/netlist.v"
if ! iverilog -g2012 -o "$work/shift.vvp" -s sim_scan_shift scripts/sim_scan_shift.v "$work/netlist.v" \
    tb/fakeram_256x128.v "${models[@]}" > "$work/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/build.log" | head -n 5
    fail "the netlist does not compile with the cell models (see $work/build.log)"
fi
timeout "$limit" vvp -n "$work/shift.vvp" +chains="$work/chains.txt" > "$work/shift.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "shift simulation timed out after $limit s"
[[ $status -eq 0 ]] || fail "shift simulation stopped with status $status (see $work/shift.log)"
grep '^chain' "$work/shift.log"
grep -q '^end of shift run' "$work/shift.log" || fail "shift simulation did not reach its end (see $work/shift.log)"
unflushed=$(sed -n 's/^chains not flushed: \([0-9]*\)$/\1/p' "$work/shift.log")
[[ -n "$unflushed" ]] || fail "shift simulation gave no count of chains"
echo "FIGURE scan_chains_not_flushed $unflushed"

failures=()
[[ "$unflushed" -eq 0 ]] || failures+=("$unflushed chains do not flush")
if [[ "$traced" == broken ]]; then
    failures+=("$(grep -m 1 -E '^chain [0-9]+ (breaks|forks|reaches|stops|holds)' "$work/chains.log" \
        || echo 'registers lie outside every chain')")
fi
if [[ ${#failures[@]} -gt 0 ]]; then
    fail "$(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
fi
echo "PASS sim_scan_shift"
