#!/usr/bin/env bash
# Negative case of the bridge core's read_select assertion, which the top's two-cycle path from
# read_select into ack_rdata rests on (constraints/ilkn_switch/func.sdc). A copy of the RTL whose
# bridge moves read_select at the edge before ack_rdata takes the table word must stop the bench's
# config run on that assertion.
#
# Usage: tb/read_select_negative.sh   (work folder: $READ_SELECT_BUILD, default build/T/read_select)
set -euo pipefail
cd "$(dirname "$0")/.."

work=$(realpath -m "${READ_SELECT_BUILD:-build/T/read_select}")
message="read_select changed one edge before ack_rdata took the table word"
rm -rf "$work"
mkdir -p "$work/tree"
cp -r rtl model tb design.json "$work/tree/"

# Move the select to the next table in the cycle before the table word is taken
core="$work/tree/rtl/top/switch_cfg_bridge_core.sv"
python3 - "$core" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
anchor = "        WAIT_READ: begin\n"
if text.count(anchor) != 1:
    sys.exit(f"read-select: {path} has {text.count(anchor)} WAIT_READ branches, not one")
text = text.replace(anchor, anchor + "          if (!read_data_valid) read_select <= {read_select[6:0], read_select[7]};\n")
open(path, "w").write(text)
PYTHON

if BENCH_BUILD="$work/bench" "$work/tree/tb/run.sh" +test=config > "$work/run.log" 2>&1; then
    echo "read-select: FAILED, the config run passed on a core that moves read_select early"
    exit 1
fi
log="$work/bench/test=config.log"
if [ ! -f "$log" ] || ! grep -q "$message" "$log"; then
    tail -5 "$work/run.log"
    echo "read-select: FAILED, the config run failed, but not on the read_select assertion"
    exit 1
fi
echo "read-select: the assertion stopped the config run on a core that moves read_select early, as it must"
