#!/usr/bin/env bash
# Bonder testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=${ACB_BENCH_BUILD:-$root/build/verif/bench}
threads=${ACB_BENCH_THREADS:-4}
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

# Build once
rtl=(rtl/common/*.sv rtl/link/*.sv rtl/top/*.sv)
bench=(model/acb_model_pkg.sv tb/acb_cpri_source.sv tb/acb_pool_fabric.sv tb/acb_pool_monitor.sv tb/acb_tb.sv)
echo "run_bench: building in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique -j "$threads" --Mdir "$build/obj" --top-module acb_tb -o bench \
        -CFLAGS -O1 "$build/fakeram_256x128.v" "$icg_model" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log" >&2 || tail -n 20 "$build/build.log" >&2
    echo "run_bench: build failed, see $build/build.log" >&2
    exit 1
fi
printf 'run_bench: built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each test from the project root
failed=0
total=0
for name in "${runs[@]}"; do
    log=$build/$name.log
    start=$(date +%s.%N)
    set +e
    "$build/obj/bench" +verilator+seed+1 "+test=$name" +period_ns=1 > "$log" 2>&1
    code=$?
    set -e
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v -E '^(FIGURE |- |SIGNOFF )' "$log" | grep -v '^\s*$' | tail -n 1 || true)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE ' "$log" | tr '\n' ' ' || true)
    printf 'run_bench: %-12s %s %6.1f s %s\n' "$name" "$verdict" "$seconds" "$figures"
done
printf 'run_bench: %d runs, %d failed, %.1f s of runs\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
