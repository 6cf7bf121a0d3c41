#!/usr/bin/env bash
# Bonder testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=${ACB_BENCH_BUILD:-$root/build/verif/bench}
threads=${ACB_BENCH_THREADS:-4}
seed=${ACB_BENCH_SEED:-1}
runs=(workload mixed staggered loss rx_reset core_reset cfg_reset stall rate_change registers containers skips
      latency auto_align readmit_late collect_span advance_wait readmit_near readmit_uneven flag_collect bond_midway reserve_kept bond_rewrite flag_kept collect_fail clock_return flag_reset flag_release_stop stale_start link_words
      link_sync_losses link_withdraw)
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

# Build a bench once, with the options and optimization that sign-off uses
build_bench() {
    local top=$1 dir=$2
    shift 2
    echo "run_bench: building $top in $dir"
    start=$(date +%s%N)
    if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --prefix Vbench --top-module "$top" \
            -o bench --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
            --Mdir "$dir/obj" "$@" > "$dir/build.log" 2>&1; then
        grep -m 5 '%Error' "$dir/build.log" >&2 || tail -n 20 "$dir/build.log" >&2
        echo "run_bench: verilator failed, see $dir/build.log" >&2
        exit 1
    fi
    if ! make -s -C "$dir/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
            > "$dir/compile.log" 2>&1; then
        tail -n 20 "$dir/compile.log" >&2
        echo "run_bench: compilation failed, see $dir/compile.log" >&2
        exit 1
    fi
    echo "run_bench: built $top in $(( ($(date +%s%N) - start) / 1000000 )) ms"
}

# Top bench, and the partition's own bench for the runs named link_*
common=(rtl/common/acb_sync_bit.sv rtl/common/acb_reset_sync.sv rtl/common/acb_clock_gate.sv)
model=(model/acb_model_pkg.sv tb/acb_cpri_source.sv)
if printf '%s\n' "${runs[@]}" | grep -q -v '^link_'; then
    build_bench acb_tb "$build" "$build/fakeram_256x128.v" "$icg_model" rtl/common/*.sv rtl/link/*.sv rtl/top/*.sv \
        "${model[@]}" tb/acb_pool_fabric.sv tb/acb_pool_monitor.sv tb/acb_tb.sv
fi
if printf '%s\n' "${runs[@]}" | grep -q '^link_'; then
    mkdir -p "$build/link"
    build_bench acb_link_tb "$build/link" "$icg_model" "${common[@]}" rtl/link/*.sv "${model[@]}" tb/acb_link_tb.sv
fi

# Run each test from the project root
failed=0
total=0
for name in "${runs[@]}"; do
    log=$build/$name.log
    binary=$build/obj/bench
    test=$name
    if [[ $name == link_* ]]; then
        binary=$build/link/obj/bench
        test=${name#link_}
    fi
    start=$(date +%s%N)
    set +e
    "$binary" "+verilator+seed+$seed" "+test=$test" +period_ns=1 > "$log" 2>&1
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
