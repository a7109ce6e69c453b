# Interlaken channel switch

# The reference runs in runs/ use twelve threads; each stage keeps its thread count in its hash, and
# a run repeats exactly at the same count
THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
PORT := $(BUILD)/ilkn_port
TOP := $(BUILD)/ilkn_switch
export FLOW_HOME THREADS
export TMPDIR ?= /tmp

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL := $(call rtl_files,design.json)
PORT_RTL := $(call rtl_files,designs/ilkn_port.json)

.DELETE_ON_ERROR:
.PHONY: FORCE partition-traffic synth-port floorplan-port place-global-port place-port views-port \
	synth-top floorplan-top place-top grt-top check-floorplan pictures pictures-routed ir-maps ci-flow clean-flow

# Yosys keeps merged Liberty files in a cache under TMPDIR, shared by every run on the machine, and
# has been seen to read a stale one there, so each synthesis gets a cache of its own.

# Stages restart from the first whose inputs changed. Each stage keeps a hash of its input files'
# contents and settings, and the hash file is rewritten only when the hash differs, because the
# checkout is laid anew each session while build/ survives.
define hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run a tool with its log in the build folder, and show the log's end when it fails. The tool holds
# a lock on its level's folder, because build/ is shared and two flows writing one stage break both.
define run
	@echo "$(1): started $$(date +%T), log $(3)"
	@start=$$(date +%s); ( flock 9; $(2) ) 9>$(dir $(3)).flow.lock > $(3) 2>&1 || { tail -30 $(3); echo "$(1): FAILED"; exit 1; }; \
	  echo "$(1): finished in $$(( $$(date +%s) - start )) s"
endef

OPENROAD = openroad -no_init -threads $(THREADS) -exit

# A netlist that comes out of synthesis unchanged (an RTL edit that only simulation reads) keeps its
# old date, and so does its hash, so that the stages after it are not run again
define keep_unchanged
	@if [ -f $@.prev ] && cmp -s $@ $@.prev; then touch -r $@.prev $@ $(@D)/1_synth.hash; \
	  echo "$(1): netlist unchanged, later stages kept"; fi; rm -f $@.prev
endef
LIB := flow/lib/kit.tcl flow/lib/pins.tcl flow/lib/scan.tcl

# Partition

synth-port: $(PORT)/1_synth.v
floorplan-port: $(PORT)/2_floorplan.odb
place-global-port: $(PORT)/3_1_place_global.odb
place-port: $(PORT)/3_place.odb
VIEWS := $(PORT)/views

# The BIST engine's bist_active has one copy for each slice's macro pair
PORT_KEEP := u_bist.bist_active

$(PORT)/1_synth.hash: FORCE
	$(call hash,$(PORT_RTL) flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/clock_gate_icg.v,ilkn_port $(PORT_KEEP))

$(PORT)/1_synth.v: $(PORT)/1_synth.hash
	@if [ -f $@ ]; then cp -p $@ $@.prev; fi
	$(call run,synth-port,cache=$$(mktemp -d /tmp/ys.XXXXXX); FLOW_TOP=ilkn_port FLOW_OUT=$(PORT) FLOW_LIB=$(CURDIR)/flow/lib FLOW_BLACKBOX= FLOW_KEEP="$(PORT_KEEP)" \
	  FLOW_PERIOD_PS=888 FLOW_FILES="$(PORT_RTL)" TMPDIR=$$cache yosys -q -l $(PORT)/1_synth.log -c flow/lib/synth.tcl; status=$$?; rm -rf $$cache; exit $$status,$(PORT)/1_synth.out)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(PORT)/1_synth_stat.txt | awk '{print "synth-port: " $$1 " cells"}'
	$(call keep_unchanged,synth-port)

$(PORT)/2_floorplan.hash: FORCE
	$(call hash,$(LIB) flow/ilkn_port/setup.tcl flow/ilkn_port/floorplan.tcl flow/ilkn_port/pdn.tcl,$(THREADS))

$(PORT)/2_floorplan.odb: $(PORT)/2_floorplan.hash $(PORT)/1_synth.v
	$(call run,floorplan-port,FLOW_BUILD=$(PORT) $(OPENROAD) flow/ilkn_port/floorplan.tcl,$(PORT)/2_floorplan.log)
	@grep -E "^(floorplan|scan):" $(PORT)/2_floorplan.log | grep -v " at " | sed 's/^/floorplan-port: /'

$(PORT)/3_1_place_global.hash: FORCE
	$(call hash,$(LIB) flow/ilkn_port/setup.tcl flow/ilkn_port/rc.tcl flow/ilkn_port/place_global.tcl $(PORT_SDC),$(THREADS))

$(PORT)/3_1_place_global.odb: $(PORT)/3_1_place_global.hash $(PORT)/2_floorplan.odb
	$(call run,place-global-port,FLOW_BUILD=$(PORT) $(OPENROAD) flow/ilkn_port/place_global.tcl,$(PORT)/3_1_place_global.log)
	@grep -E "^scan:" $(PORT)/3_1_place_global.log | sed 's/^/place-global-port: /'

$(PORT)/3_place.hash: FORCE
	$(call hash,$(LIB) flow/ilkn_port/setup.tcl flow/ilkn_port/rc.tcl flow/ilkn_port/place.tcl $(PORT_SDC),$(THREADS))

$(PORT)/3_place.odb: $(PORT)/3_place.hash $(PORT)/3_1_place_global.odb
	$(call run,place-port,FLOW_BUILD=$(PORT) $(OPENROAD) flow/ilkn_port/place.tcl,$(PORT)/3_place.log)
	@sed 's/^/place-port: /' $(PORT)/3_place.rpt

# Top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

# The reset tree has one register for the band and one for each partition, fed alike, and each
# received calendar keeps its own copy of the status lookup requests
TOP_KEEP := u_reset.core_reset u_reset.port_rst_n u_fc_map.g_rx*.lookup_request

$(TOP)/1_synth.hash: FORCE
	$(call hash,$(RTL) flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/clock_gate_icg.v,ilkn_switch $(TOP_KEEP))

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	@if [ -f $@ ]; then cp -p $@ $@.prev; fi
	$(call run,synth-top,cache=$$(mktemp -d /tmp/ys.XXXXXX); FLOW_TOP=ilkn_switch FLOW_OUT=$(TOP) FLOW_LIB=$(CURDIR)/flow/lib FLOW_BLACKBOX=ilkn_port \
	  FLOW_KEEP="$(TOP_KEEP)" \
	  FLOW_PERIOD_PS=888 FLOW_FILES="$(RTL)" TMPDIR=$$cache yosys -q -l $(TOP)/1_synth.log -c flow/lib/synth.tcl; status=$$?; rm -rf $$cache; exit $$status,$(TOP)/1_synth.out)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(TOP)/1_synth_stat.txt | awk '{print "synth-top: " $$1 " cells"}'
	$(call keep_unchanged,synth-top)

$(TOP)/2_floorplan.hash: FORCE
	$(call hash,$(LIB) flow/ilkn_switch/setup.tcl flow/ilkn_switch/floorplan.tcl flow/ilkn_switch/pdn.tcl,$(THREADS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash $(TOP)/1_synth.v $(VIEWS)/ilkn_port.lef $(VIEWS)/ilkn_port_slow.lib
	$(call run,floorplan-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) $(OPENROAD) flow/ilkn_switch/floorplan.tcl,$(TOP)/2_floorplan.log)
	@grep -E "^(floorplan|scan):" $(TOP)/2_floorplan.log | grep -v " at " | sed 's/^/floorplan-top: /'

$(TOP)/3_place.hash: FORCE
	$(call hash,$(LIB) flow/ilkn_switch/setup.tcl flow/ilkn_switch/place.tcl $(TOP_SDC),$(THREADS))

$(TOP)/3_place.odb: $(TOP)/3_place.hash $(TOP)/2_floorplan.odb
	$(call run,place-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) $(OPENROAD) flow/ilkn_switch/place.tcl,$(TOP)/3_place.log)
	@grep -E "^scan:" $(TOP)/3_place.log | sed 's/^/place-top: /'
	@sed 's/^/place-top: /' $(TOP)/3_place.rpt

# Back-end stages of each level, and the project's own checks
include flow/ilkn_port/backend.mk
include flow/ilkn_switch/backend.mk
include scripts/checks.mk
include scripts/ir.mk
include scripts/power.mk
include flow/handoff.mk
include tb/bench.mk

# Checks and pictures

check-floorplan: $(PORT)/3_place.odb $(TOP)/3_place.odb
	$(call run,check-floorplan ilkn_port,CHECK_LEVEL=ilkn_port CHECK_DB=$(PORT)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl,$(PORT)/check_floorplan.log)
	@grep -E "^(check|PASS|FAIL)" $(PORT)/check_floorplan.log
	$(call run,check-floorplan ilkn_switch,CHECK_LEVEL=ilkn_switch CHECK_DB=$(TOP)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)
	@grep -E "^(check|PASS|FAIL)" $(TOP)/check_floorplan.log

pictures: $(PORT)/3_place.odb $(TOP)/3_place.odb $(TOP)/4_grt.odb
	$(call run,pictures ilkn_port,PICTURE_LEVEL=ilkn_port PICTURE_DB=$(PORT)/3_place.odb PICTURE_DIR=$(BUILD)/pictures \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/lib/pictures.tcl,$(PORT)/pictures.log)
	$(call run,pictures ilkn_switch,PICTURE_LEVEL=ilkn_switch PICTURE_DB=$(TOP)/3_place.odb PICTURE_DIR=$(BUILD)/pictures \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/lib/pictures.tcl,$(TOP)/pictures.log)
	@cp $(TOP)/4_grt_congestion.png $(BUILD)/pictures/ilkn_switch_congestion.png
	@ls $(BUILD)/pictures/*.png

# Pictures of the routed levels, with the wires shown
pictures-routed: $(PORT)/6_final.odb $(TOP)/6_final.odb
	$(call run,pictures ilkn_port routed,PICTURE_LEVEL=ilkn_port PICTURE_DB=$(PORT)/6_final.odb PICTURE_STAGE=route \
	  PICTURE_DIR=$(BUILD)/pictures QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/lib/pictures.tcl,$(PORT)/pictures_routed.log)
	$(call run,pictures ilkn_switch routed,PICTURE_LEVEL=ilkn_switch PICTURE_DB=$(TOP)/6_final.odb PICTURE_STAGE=route \
	  PICTURE_DIR=$(BUILD)/pictures QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/lib/pictures.tcl,$(TOP)/pictures_routed.log)
	@ls $(BUILD)/pictures/*_route.png

# Nets across the partition's cut lines, utilization and hold buffers per bin (floorplan run records)
TRAFFIC_DB ?= $(PORT)/5_1_grt.odb
partition-traffic: $(TRAFFIC_DB)
	@TRAFFIC_DB=$(TRAFFIC_DB) $(OPENROAD) scripts/partition_traffic.tcl > $(BUILD)/partition_traffic.log 2>&1 \
	  || { tail -5 $(BUILD)/partition_traffic.log; echo "partition-traffic: FAILED"; exit 1; }
	@grep -v -E "^(OpenROAD|This program|Features|Components|\[INFO ORD)" $(BUILD)/partition_traffic.log

# Static IR drop maps from each level's sign-off run (make signoff-port signoff-top first), at TT's 0.7 V
ir-maps:
	@mkdir -p $(BUILD)/pictures
	python3 scripts/ir_map.py --ir $(BUILD)/signoff/ilkn_port/ir --supply 0.7 --def $(PORT)/6_final.def --bin 1 \
	  --title ilkn_port --out $(BUILD)/pictures/ilkn_port_ir.png
	python3 scripts/ir_map.py --ir $(BUILD)/signoff/ilkn_switch/ir --supply 0.7 --def $(TOP)/6_final.def --bin 2 \
	  --title ilkn_switch --out $(BUILD)/pictures/ilkn_switch_ir.png

# Flow through the partition's global placement, held to its constraints, placement and supplies
ci-flow: $(PORT)/3_1_place_global.odb
	@for mode in func scan_shift; do \
	  log=$(PORT)/ci_checks_$$mode.log; echo "ci-flow: checking $$mode, log $$log"; \
	  CHECK_LEVEL=ilkn_port CHECK_DB=$(PORT)/3_1_place_global.odb CHECK_MODE=$$mode $(OPENROAD) flow/lib/ci_checks.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(ci|PASS|FAIL)" $$log; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $$log; then echo "ci-flow: FAILED, a constraint matches nothing"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; echo "ci-flow: FAILED"; exit 1; fi; \
	done
	$(call run,check-floorplan ilkn_port,CHECK_LEVEL=ilkn_port CHECK_DB=$(PORT)/3_1_place_global.odb $(OPENROAD) scripts/check_floorplan.tcl,$(PORT)/check_floorplan_ci.log)
	@grep -E "^(check|PASS|FAIL)" $(PORT)/check_floorplan_ci.log

# Continuous integration: function checks with coverage and mutants at both levels, the partition's
# flow through global placement, early sign-off at both levels, the floorplan check, the
# four-state simulation and the metal-gap check's negative case
SIGNOFF_JOBS ?= 4
CI := $(BUILD)/ci

.PHONY: ci ci-function-port ci-function-top ci-early-port ci-early-top

ci: ci-function-port ci-function-top ci-early-port ci-early-top xcheck metal-gaps-negative
	@echo "ci: 7 passed, 0 failed"

ci-function-port:
	signoff run signoff/ilkn_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/ilkn_port

ci-function-top:
	signoff run signoff/ilkn_switch.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/ilkn_switch

ci-early-port: ci-flow
	signoff run signoff/ilkn_port.toml --early $(PORT)/3_1_place_global.odb -j $(SIGNOFF_JOBS) --out $(CI)/ilkn_port_early

ci-early-top: $(TOP)/1_synth.v
	signoff run signoff/ilkn_switch.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI)/ilkn_switch_early

# Sign-off from a clean checkout: both levels to GDS, the sign-off command at each level, and the
# project's own checks. Every step runs even when an earlier one fails, and the target fails at the
# end if any did. The partition's run must come first, because the top's levels check reads it.
.PHONY: signoff signoff-port signoff-top
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-port gds-port views-port || status=1; \
	$(MAKE) --no-print-directory signoff-port || status=1; \
	$(MAKE) --no-print-directory final-top || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	for check in scan-sim-port scan-sim-top xcheck bench-read-select bench-repairs own-checks metal-gaps ir-partition-pins power-ir handoff; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "signoff: finished, status $$status"; exit $$status

signoff-port:
	signoff run signoff/ilkn_port.toml -j $(SIGNOFF_JOBS)

# The top's checks run one at a time: with routing, drc and lvs side by side the run outgrew the
# machine's 47 GB
SIGNOFF_TOP_JOBS ?= 1

signoff-top:
	signoff run signoff/ilkn_switch.toml -j $(SIGNOFF_TOP_JOBS)

clean-flow:
	rm -rf $(PORT) $(TOP) $(BUILD)/pictures
