#!/usr/bin/env bash
# Top-level testbench runner
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period=${BENCH_PERIOD_NS:-0.8889}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=(workload half_load idle gaps swap park overrun core_reset axi_reset bist loop registers)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# Collect the sources, packages first
sources=(rtl/cdpd_datapath_pkg.sv rtl/cdpd_pkg.sv)
for file in rtl/*.sv; do
    case "$file" in
        rtl/cdpd_datapath_pkg.sv | rtl/cdpd_pkg.sv) ;;
        *) sources+=("$file") ;;
    esac
done
sources+=(tb/models/fakeregfile_64x64.v "$cells" tb/cdpd_tb.sv)

# Build once
mkdir -p "$build"
echo "run_bench: building cdpd_tb in $build"
if ! verilator --binary --timing -Wno-fatal -j 2 --top-module cdpd_tb -Mdir "$build/obj" "${sources[@]}" >"$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "run_bench: build failed, see $build/build.log"
    exit 1
fi

# Run each test; a run passes when its last own line is BENCH PASS
passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
    log="$build/$run.log"
    start=$(date +%s%N)
    "$build/obj/Vcdpd_tb" "+test=$run" "+period_ns=$period" >"$log" 2>&1
    code=$?
    seconds=$(awk "BEGIN { printf \"%.2f\", ($(date +%s%N) - $start) / 1e9 }")
    last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^%Error|^%Fatal' "$log"; then
        passed=$((passed + 1))
        printf 'run_bench: %-11s PASS %6s s\n' "$run" "$seconds"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 -E '^ERROR|^%Error|^%Fatal' "$log")
        printf 'run_bench: %-11s FAIL %6s s  %s\n' "$run" "$seconds" "${reason:-$last}"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/run_bench:             /'
done
total=$(awk "BEGIN { printf \"%.1f\", ($(date +%s%N) - $total_start) / 1e9 }")
printf 'run_bench: %s s for all runs\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
