#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL sim_reset_x: $1"
    exit 1
}

rtl_dir=rtl
while getopts r: option; do
    case $option in
        r) rtl_dir=$OPTARG ;;
        *) fail "usage: $0 [-r RTL_DIR] [NETLIST]" ;;
    esac
done
shift $((OPTIND - 1))
netlist=${1:-}
work=build/own/sim_reset_x
limit=900

# tools and models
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
    "$models_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
    "$models_dir"/empty.v
)
for model in "${models[@]}" tb/fakeram_256x128.v; do
    [[ -f "$model" ]] || fail "$model is missing"
done
if [[ -n "$netlist" && ! -f "$netlist" ]]; then
    fail "$netlist is missing"
fi
rtl=("$rtl_dir"/*.v)
[[ -f "${rtl[0]}" ]] || fail "$rtl_dir holds no Verilog"

rm -rf "$work"
mkdir -p "$work"

# one design, with its registers dumped when a dump file is named
run() {
    local name=$1
    local dump=$2
    shift 2
    if ! iverilog -g2012 -o "$work/$name.vvp" -s sim_reset_x scripts/sim_reset_x.v "$@" \
        > "$work/$name.build.log" 2>&1; then
        grep -v 'sorry: ifnone' "$work/$name.build.log" | head -n 5
        fail "$name does not compile (see $work/$name.build.log)"
    fi
    timeout "$limit" vvp -n "$work/$name.vvp" ${dump:++dump=$dump} > "$work/$name.log" 2>&1
    local status=$?
    [[ $status -eq 124 ]] && fail "$name simulation timed out after $limit s"
    [[ $status -eq 0 ]] || fail "$name simulation stopped with status $status (see $work/$name.log)"
    grep '^unknown\|^last values' "$work/$name.log"
    grep -q '^end of reset run' "$work/$name.log" || fail "$name simulation did not reach its end"
    local count
    count=$(sed -n 's/^control outputs: \([0-9]*\) unknown samples.*/\1/p' "$work/$name.log")
    [[ -n "$count" ]] || fail "$name simulation gave no count of unknown outputs"
    echo "FIGURE unknown_output_samples_$name $count"
    [[ "$count" -eq 0 ]] || failures+=("$name control outputs are unknown after reset")
}

failures=()

# rtl
run rtl "$work/rtl.vcd" "${rtl[@]}" tb/fakeram_256x128.v "${models[@]}"

python3 scripts/sim_reset_x.py "$work/rtl.vcd"
case $? in
    0) ;;
    3) failures+=("carrier control registers are unknown after reset") ;;
    *) fail "the control registers of the RTL could not be read from $work/rtl.vcd" ;;
esac

# netlist
# The kit's models are written for RVT only, and the other flavours have the same function.
if [[ -n "$netlist" ]]; then
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$work/netlist.v"
    run netlist "" "$work/netlist.v" tb/fakeram_256x128.v "${models[@]}"
else
    echo "no netlist given: the RTL alone was simulated"
fi

if [[ ${#failures[@]} -gt 0 ]]; then
    fail "$(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
fi
echo "PASS sim_reset_x"
