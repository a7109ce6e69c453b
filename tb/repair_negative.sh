#!/usr/bin/env bash
# Negative cases of the receive stage and received calendar repairs
#
# Usage: tb/repair_negative.sh [original|timeout ...]   (work folder: $REPAIRS_BUILD, default build/T/repairs)
set -euo pipefail
cd "$(dirname "$0")/.."

work=$(realpath -m "${REPAIRS_BUILD:-build/T/repairs}")
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(original timeout)

# Replace each anchor, which must occur exactly once, in a copy of the RTL
undo() {
    python3 - "$@" <<'PYTHON'
import sys
case, tree = sys.argv[1], sys.argv[2]
ready_new = "      rx_ready <= !start_held && 3'(skid_count_next) + 3'(rx_ready) <= 3'(SKID_DEPTH - 1);\n"
ready_old = "      rx_ready <= 3'(skid_count_next) + 3'(rx_ready) <= 3'(SKID_DEPTH - 1);\n"
idle_new = "    if (reset || in_valid || start_held) begin\n"
idle_old = "    if (reset || in_valid) begin\n"
rows_new = """    end else if (row_valid && row_second) begin
      channel_status <= (row_write & row_status) | (~row_write & first_row_status);
"""
rows_old = """    end else if (row_valid) begin
      channel_status <= (row_write & row_status) | (~row_write & channel_status);
"""
# original: both repairs undone, so that rx_ready follows the skid count alone, idle cycles count
# from the start word and each received row is applied on its own. timeout: the idle count alone.
edits = {
    "original": [("rtl/port/port_rx.sv", ready_new, ready_old), ("rtl/port/port_rx.sv", idle_new, idle_old),
                 ("rtl/top/fc_rx_calendar.sv", rows_new, rows_old)],
    "timeout": [("rtl/port/port_rx.sv", idle_new, idle_old)],
}[case]
for name, anchor, replacement in edits:
    path = f"{tree}/{name}"
    text = open(path).read()
    if text.count(anchor) != 1:
        sys.exit(f"repairs: {name} holds {text.count(anchor)} copies of {anchor.splitlines()[0].strip()!r}, not one")
    open(path, "w").write(text.replace(anchor, replacement))
PYTHON
}

# Each run and the line that its log must hold
checks=(
    "original held_start high at the third edge after its start word"
    "original slot_overlap shows XOFF in slot [0-9]* for channel 5 of output"
    "timeout held_start closed by a filler"
)

failed=0
for case in "${cases[@]}"; do
    case "$case" in
        original|timeout) ;;
        *) echo "repairs: unknown case $case"; exit 1 ;;
    esac

    # Copy the tree and put the old logic back
    echo "repairs: case $case"
    rm -rf "$work/$case"
    mkdir -p "$work/$case/tree"
    cp -r rtl model tb design.json "$work/$case/tree/"
    undo "$case" "$work/$case/tree"

    # Each run must fail on its own check
    runs=()
    for check in "${checks[@]}"; do
        read -r name run message <<< "$check"
        if [ "$name" = "$case" ]; then
            runs+=("$run")
        fi
    done
    BENCH_BUILD="$work/$case/bench" "$work/$case/tree/tb/run.sh" "${runs[@]}" > "$work/$case/run.log" 2>&1 || true
    for check in "${checks[@]}"; do
        read -r name run message <<< "$check"
        [ "$name" = "$case" ] || continue
        log="$work/$case/bench/test=$run.log"
        if [ ! -f "$log" ]; then
            tail -5 "$work/$case/run.log"
            echo "repairs: FAILED, $run did not run with the $case logic"
            failed=1
        elif grep -q '^BENCH PASS' "$log"; then
            echo "repairs: FAILED, $run passed with the $case logic"
            failed=1
        elif ! grep -q "$message" "$log"; then
            grep -m 3 '^ERROR' "$log" | sed 's/^/    /' || true
            echo "repairs: FAILED, $run failed with the $case logic, but not on its check"
            failed=1
        else
            grep -m 1 "$message" "$log" | sed 's/^/    /'
            echo "repairs: $run fails with the $case logic, as it must"
        fi
    done
done
exit $failed
