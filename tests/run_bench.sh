#!/usr/bin/env bash
# Bonder testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=${ACB_BENCH_BUILD:-$root/build/verif/bench}
threads=${ACB_BENCH_THREADS:-4}
seed=${ACB_BENCH_SEED:-1}
runs=(workload mixed staggered loss rx_reset core_reset cfg_reset stall rate_change registers containers latency)
if [ $# -gt 0 ]; then
    runs=("$@")
fi
cd "$root"
mkdir -p "$build"

# Copy the SRAM model with plain writes, as sign-off simulates it
sram_model=$flow_home/platforms/asap7/verilog/fakeram_256x128.v
sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' "$sram_model" > "$build/fakeram_256x128.v"
if grep -q 'mem\[addr_in\]) *;' "$build/fakeram_256x128.v" || ! grep -q '<= wd_in;' "$build/fakeram_256x128.v"; then
    echo "run_bench: the write of $sram_model did not match the expected form" >&2
    exit 1
fi

# Find the clock gate cell model
icg_model=$(grep -l 'module ICGx1_ASAP7_75t_R' "$flow_home"/platforms/asap7/verilog/stdcell/* | head -n 1)
if [ -z "$icg_model" ]; then
    echo "run_bench: no model of ICGx1_ASAP7_75t_R under $flow_home" >&2
    exit 1
fi

# Build once, with the options and optimization that sign-off uses
rtl=(rtl/common/*.sv rtl/link/*.sv rtl/top/*.sv)
bench=(model/acb_model_pkg.sv tb/acb_cpri_source.sv tb/acb_pool_fabric.sv tb/acb_pool_monitor.sv tb/acb_tb.sv)
echo "run_bench: building in $build"
start=$(date +%s%N)
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --prefix Vbench --top-module acb_tb \
        -o bench --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
        --Mdir "$build/obj" "$build/fakeram_256x128.v" "$icg_model" "${rtl[@]}" "${bench[@]}" \
        > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log" >&2 || tail -n 20 "$build/build.log" >&2
    echo "run_bench: verilator failed, see $build/build.log" >&2
    exit 1
fi
if ! make -s -C "$build/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
        > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log" >&2
    echo "run_bench: compilation failed, see $build/compile.log" >&2
    exit 1
fi
echo "run_bench: built in $(( ($(date +%s%N) - start) / 1000000 )) ms"

# Run each test from the project root
failed=0
total=0
for name in "${runs[@]}"; do
    log=$build/$name.log
    start=$(date +%s%N)
    set +e
    "$build/obj/bench" "+verilator+seed+$seed" "+test=$name" +period_ns=1 > "$log" 2>&1
    code=$?
    set -e
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$((total + milliseconds))
    last=$(grep -v -E '^(FIGURE |- |SIGNOFF )' "$log" | grep -v '^\s*$' | tail -n 1 || true)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE ' "$log" | tr '\n' ' ' || true)
    echo "run_bench: $name $verdict $milliseconds ms $figures"
done
echo "run_bench: ${#runs[@]} runs, $failed failed, $total ms of runs"
[ $failed -eq 0 ]
