#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench/local
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD --Mdir "$out/obj" --top-module kahala_demap_tb -o bench \
    tb/kahala_demap_tb.sv tb/fakeram_256x128.v rtl/*.v "$cells" > "$out/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$out/build.log"; exit 1; }

# every run of design.json, or those whose name holds the first argument
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' |
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    [[ -n "${1:-}" && "$name" != *"$1"* ]] && continue
    start=$(date +%s.%N)
    "$out/obj/bench" $plusargs +period_ns=0.909 > "$out/$name.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
    printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
    grep '^FIGURE' "$out/$name.log" | sed 's/^/    /' || true
done
