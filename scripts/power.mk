# Partition power and static drop

.PHONY: power-ir

# A check beside sign-off's power and ir. It simulates each routed level under the bench's workload
# run, sums the partition's power at TT with each macro at its view's power and solves its grid from
# the M6 supply pins, and adds the top's own cells to four partitions.
POWER_PORT_ODB ?= $(PORT)/6_final.odb
POWER_PORT_SPEF ?= $(PORT)/6_final.spef
POWER_PORT_VIEW ?= $(PORT)/views/ilkn_port_typical.lib
POWER_TOP_ODB ?= $(TOP)/6_final.odb
POWER_TOP_SPEF ?= $(TOP)/6_final.spef
POWER_OUT_DIR ?= $(BUILD)/own/power_ir
POWER_RUN ?= +test=workload
POWER_JOBS ?= 2
POWER_OPENROAD := openroad -no_init -threads 2 -exit

# Limits. The locked drop limit holds at the workload's power, and the rest is reported. The
# supply is the TT corner's.
POWER_IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/ilkn_port.limits.toml)
POWER_SUPPLY_V := 0.7
POWER_MACRO_BUDGET_MW := 2.5
POWER_MIN_ANNOTATED_PCT := 95

POWER_ENV = POWER_SPEF=$(POWER_PORT_SPEF) POWER_VCD=$(POWER_OUT_DIR)/partition/activity/workload.vcd \
	POWER_SCOPE=power_trace/bench/dut/u_port0 POWER_IR_LIMIT_PCT=$(POWER_IR_LIMIT_PCT) POWER_SUPPLY_V=$(POWER_SUPPLY_V) \
	POWER_MACRO_BUDGET_MW=$(POWER_MACRO_BUDGET_MW) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT)
POWER_SOURCES := scripts/power_activity.py $(RTL) rtl/common/fakeregfile_128x64.sv tb/ilkn_switch_tb.sv model/ilkn_model_pkg.sv

# The negative case runs ahead of the verdict, so that it is seen even when the partition misses
power-ir: $(POWER_OUT_DIR)/top.ok $(POWER_OUT_DIR)/negative.ok $(POWER_OUT_DIR)/final.ok
	@echo "power-ir: passed"

# Hash each database rather than depend on it, so that this check never starts a flow stage
$(POWER_OUT_DIR)/partition/activity/activity.hash: FORCE
	$(call hash,$(POWER_PORT_ODB) $(POWER_SOURCES),$(POWER_RUN))

$(POWER_OUT_DIR)/top/activity/activity.hash: FORCE
	$(call hash,$(POWER_TOP_ODB) $(POWER_SOURCES),$(POWER_RUN))

# Each level's netlist build takes 15 to 30 minutes at two jobs, and its run under a minute. Keep
# POWER_JOBS as it was, because Verilator counts it among its options and builds anew on a change.
$(POWER_OUT_DIR)/%/activity/workload.vcd: $(POWER_OUT_DIR)/%/activity/activity.hash
	@echo "power-ir $* activity: started $$(date +%T), log $(@D)/activity.log"
	@python3 scripts/power_activity.py --level $* --odb $(if $(filter top,$*),$(POWER_TOP_ODB),$(POWER_PORT_ODB)) \
	  --work $(@D) --run "$(POWER_RUN)" --jobs $(POWER_JOBS) > $(@D)/activity.log 2>&1; status=$$?; \
	  grep "^power-activity:" $(@D)/activity.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then echo "power-ir: FAILED, no $* activity"; rm -f $@; exit 1; fi

# The run takes about 4 minutes at two threads. Its verdict is read by final.ok.
$(POWER_OUT_DIR)/partition/check.log: $(POWER_OUT_DIR)/partition/activity/workload.vcd FORCE
	@mkdir -p $(@D)
	@echo "power-ir: started $$(date +%T), log $@"
	@$(POWER_ENV) POWER_ODB=$(POWER_PORT_ODB) POWER_OUT=$(@D) $(POWER_OPENROAD) scripts/power_ir.tcl > $@ 2>&1; \
	  echo $$? > $(@D)/status
	@grep -E "^(power-ir: |PASS|FAIL)" $@

$(POWER_OUT_DIR)/final.ok: $(POWER_OUT_DIR)/partition/check.log
	@if [ "$$(cat $(POWER_OUT_DIR)/partition/status)" != 0 ] || ! grep -q "^PASS: power-ir" $<; then \
	  grep -qE "^(PASS|FAIL)" $< || tail -5 $<; echo "power-ir: FAILED"; exit 1; fi
	@touch $@

# The top reads the partition's power from its run
$(POWER_OUT_DIR)/top.ok: $(POWER_OUT_DIR)/top/activity/workload.vcd $(POWER_OUT_DIR)/partition/check.log FORCE
	@mkdir -p $(POWER_OUT_DIR)/top
	@echo "power-ir top: started $$(date +%T), log $(POWER_OUT_DIR)/top/check.log"
	@POWER_TOP_ODB=$(POWER_TOP_ODB) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TOP_VCD=$< POWER_TOP_SCOPE=power_trace/bench/dut \
	  POWER_PORT_VIEW=$(POWER_PORT_VIEW) POWER_PORT_LOG=$(POWER_OUT_DIR)/partition/check.log POWER_OUT=$(POWER_OUT_DIR)/top \
	  POWER_MACRO_BUDGET_MW=$(POWER_MACRO_BUDGET_MW) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	  $(POWER_OPENROAD) scripts/power_top.tcl > $(POWER_OUT_DIR)/top/check.log 2>&1; status=$$?; \
	  grep -E "^(power-ir: top: |PASS|FAIL)" $(POWER_OUT_DIR)/top/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS: power-ir top" $(POWER_OUT_DIR)/top/check.log; then \
	    grep -qE "^(PASS|FAIL)" $(POWER_OUT_DIR)/top/check.log || tail -5 $(POWER_OUT_DIR)/top/check.log; \
	    echo "power-ir: FAILED at the top"; exit 1; fi
	@touch $@

# The doctored partition has no M5 straps, so its rails reach no M6 pin
$(POWER_OUT_DIR)/negative.ok: $(POWER_OUT_DIR)/partition/activity/workload.vcd FORCE
	@mkdir -p $(POWER_OUT_DIR)/negative
	@echo "power-ir negative case: a partition without its M5 straps, log $(POWER_OUT_DIR)/negative/check.log"
	@POWER_ODB=$(POWER_PORT_ODB) POWER_CUT_LAYER=M5 POWER_CUT_DB=$(POWER_OUT_DIR)/negative/cut.odb $(POWER_OPENROAD) \
	  scripts/power_cut_straps.tcl > $(POWER_OUT_DIR)/negative/cut.log 2>&1 || \
	  { tail -5 $(POWER_OUT_DIR)/negative/cut.log; echo "power-ir: FAILED, the partition was not doctored"; exit 1; }
	@grep "^power-cut-straps:" $(POWER_OUT_DIR)/negative/cut.log
	@$(POWER_ENV) POWER_ODB=$(POWER_OUT_DIR)/negative/cut.odb POWER_OUT=$(POWER_OUT_DIR)/negative $(POWER_OPENROAD) \
	  scripts/power_ir.tcl > $(POWER_OUT_DIR)/negative/check.log 2>&1; status=$$?; rm -f $(POWER_OUT_DIR)/negative/cut.odb; \
	  grep -E "^(power-ir: .*(grid|MISS)|FAIL)" $(POWER_OUT_DIR)/negative/check.log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q "^power-ir: VDD grid is not connected" $(POWER_OUT_DIR)/negative/check.log; then \
	    echo "power-ir: FAILED, the negative case did not fail on the cut grid"; exit 1; fi
	@echo "power-ir: negative case failed as it must"
	@touch $@
