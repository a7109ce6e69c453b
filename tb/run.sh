#!/usr/bin/env bash
# Build and run the switch testbench
#
# Usage: tb/run.sh [run ...]   (default: every run)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/T/bench}
runs=(workload uniform latency random short malformed flowctl config resets bist starve rate)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# Collect the sources, packages first
sources=()
for file in rtl/common/*_pkg.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv model/*.sv tb/*.sv; do
    [ -f "$file" ] || continue
    case " ${sources[*]} " in
        *" $file "*) ;;
        *) sources+=("$file") ;;
    esac
done

# Build
mkdir -p "$build"
echo "building $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ilkn_switch_tb -Mdir "$build" "${sources[@]}" > "$build/verilator.log" 2>&1 || {
    grep -E '^%Error' "$build/verilator.log" | head -20
    echo "build failed, see $build/verilator.log"
    exit 1
}

# Run each test and keep its log
failed=0
total=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    set +e
    "$build/Vilkn_switch_tb" "+test=$run" +period_ns=0.888 > "$log" 2>&1
    set -e
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
    printf '%-10s %-10s %6.1f s  %s\n' "$run" "${verdict#BENCH }" "$seconds" "$figures"
    case "$verdict" in
        "BENCH PASS") ;;
        *) failed=$((failed + 1)); grep -m 3 '^ERROR' "$log" | sed 's/^/    /' || true ;;
    esac
done
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
