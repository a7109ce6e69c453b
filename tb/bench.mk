# Memory BIST fault runs, on the RTL and on the synthesized netlists

BENCH_BUILD_DIR ?= $(BUILD)/bench
NETLIST_BENCH_DIR ?= $(BUILD)/netlist_bench
NETLIST_BENCH_JOBS ?= 2
NETLIST_BENCH_SEEDS ?= 1 2 3

.PHONY: bench-faults bench-netlist bench-read-select bench-repairs

# The BIST run of design.json's bench, with its faults in one partition's buffer and in one table
BIST_FAULT_RUN := $(shell python3 -c 'import json; print(next(entry for entry in json.load(open("design.json"))["bench"]["plusargs"] if entry.startswith("+test=bist ")))')

# Every fault kind in a buffer macro and in a table, one at a time. A table's BIST writes every row
# in ascending order before it reads, so its address faults are put where a later write spoils an
# earlier row. The negative cases expect BIST failures with no fault or with one of the two removed,
# and a starvation bound below the waits that the starve run measures.
BIST_FAULTS := \
	"+test=bist +mem_fault=u_port0.u_buffer.u_bank0_slice1:stuck1:0:0 +bist_expect=100" \
	"+test=bist +mem_fault=u_port1.u_buffer.u_bank0_slice0:alias:90:5 +bist_expect=200" \
	"+test=bist +mem_fault=u_port1.u_buffer.u_bank0_slice3:alias:5:90 +bist_expect=200" \
	"+test=bist +mem_fault=u_port3.u_buffer.u_bank1_slice2:coupling:64:33:12 +bist_expect=800" \
	"+test=bist +mem_fault=u_fc_table0:stuck1:3:63 +bist_expect=001" \
	"+test=bist +mem_fault=u_fc_table6:stuck0:127:31 +bist_expect=040" \
	"+test=bist +mem_fault=u_fc_table7:coupling:90:7:10 +bist_expect=080"
BENCH_NEGATIVES := \
	"!+test=starve +starve_several_bound=20" \
	"!+test=bist +bist_expect=420" \
	"!+test=bist +mem_fault=u_port2.u_buffer.u_bank1_slice3:stuck0:37:12 +bist_expect=420" \
	"!+test=bist +mem_fault2=u_fc_table5:alias:100:20 +bist_expect=420"

bench-faults:
	BENCH_BUILD=$(BENCH_BUILD_DIR) tb/run.sh bist "$(BIST_FAULT_RUN)" $(BIST_FAULTS) $(BENCH_NEGATIVES)

# Both levels' synthesized netlists with the kit's cell models and the project's macro model
bench-netlist: $(PORT)/1_synth.v $(TOP)/1_synth.v
	python3 tb/netlist_bench.py --netlist $(TOP)/1_synth.v --netlist $(PORT)/1_synth.v \
	  --work $(NETLIST_BENCH_DIR) --jobs $(NETLIST_BENCH_JOBS) $(foreach seed,$(NETLIST_BENCH_SEEDS),--seed $(seed)) \
	  --run "+test=bist" --run "$(BIST_FAULT_RUN)" --fail "+test=bist +bist_expect=420" \
	  --fail "+test=bist +mem_fault2=u_fc_table5:alias:100:20 +bist_expect=420"

# The bridge core's read_select assertion, on which the top's two-cycle path from read_select into
# ack_rdata rests, shown to stop the config run on a copy of the RTL that moves read_select early
bench-read-select:
	READ_SELECT_BUILD=$(BUILD)/read_select tb/read_select_negative.sh

# The held_start and slot_overlap runs shown to fail on copies of the RTL with the receive stage's
# and the received calendar's repairs undone, and with the receive stage's idle count alone undone
bench-repairs:
	REPAIRS_BUILD=$(BUILD)/repairs tb/repair_negative.sh
