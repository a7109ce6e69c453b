#!/usr/bin/env bash
# Build and run the switch testbench
#
# Usage: tb/run.sh [run ...]   (default: every run of design.json's bench)
# A run is a test name (bist) or a quoted list of plusargs ("+test=bist +seed=3"). A run written
# with a leading ! must end in BENCH FAIL, as a negative case does.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/T/bench}
jobs=${BENCH_JOBS:-4}
runs=()
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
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
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ilkn_switch_tb -Mdir "$build" "${sources[@]}" > "$build/verilator.log" 2>&1 || {
    grep -E '^%Error' "$build/verilator.log" | head -20
    echo "build failed, see $build/verilator.log"
    exit 1
}

# Run each test and keep its log, named as signoff names the run
failed=0
total=0
for run in "${runs[@]}"; do
    negative=0
    if [ "${run#!}" != "$run" ]; then
        negative=1
        run=${run#!}
    fi
    case "$run" in
        +*) plusargs=($run) ;;
        *) plusargs=("+test=$run") ;;
    esac
    name=$(printf '%s\n' "${plusargs[@]}" | sed 's/^+//' | paste -sd, -)
    log="$build/$(echo "$name" | tr '/:' '__').log"
    echo "running $name"
    start=$(date +%s.%N)
    set +e
    "$build/Vilkn_switch_tb" "${plusargs[@]}" +period_ns=0.888 > "$log" 2>&1
    set -e
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
    if [ "$verdict" = "BENCH PASS" ] && grep -qE '^%Error|Assertion failed' "$log"; then
        verdict="BENCH FAIL (error after the verdict)"
    fi
    if [ "$negative" -eq 1 ]; then
        case "$verdict" in
            "BENCH FAIL") grep -q '^%Error' "$log" || verdict="BENCH PASS (fails as it must)" ;;
            "BENCH PASS") verdict="BENCH FAIL (the negative case passed)" ;;
        esac
    fi
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
    printf '%-10s %-10s %6.1f s  %s\n' "${name#test=}" "${verdict#BENCH }" "$seconds" "$figures"
    case "$verdict" in
        "BENCH PASS"*) ;;
        *) failed=$((failed + 1)); grep -m 3 -E '^ERROR|^%Error' "$log" | sed 's/^/    /' || true ;;
    esac
done
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
