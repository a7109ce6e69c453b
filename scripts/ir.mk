# Static drop at the partitions' supply pins

.PHONY: ir-partition-pins

# Sign-off's ir check at the top draws each partition's whole current at the middle of each of its
# M6 pin shapes, so its figure is that of one or two vias a strap. This check stands in for it and
# reads the sign-off runs of both levels.
IR_SIGNOFF ?= build/signoff
IR_TOP_DIR ?= $(IR_SIGNOFF)/ilkn_switch
IR_PORT_DIR ?= $(IR_SIGNOFF)/ilkn_port
IR_TOP_DB ?= $(IR_TOP_DIR)/layout/final.odb
IR_OUT_DIR := $(BUILD)/own/ir_partition_pins
IR_OPENROAD := openroad -no_init -threads 2 -exit

# Limits. The specification's 3% at 1.25 times the power-virus power is 2.4% at the power-virus
# power, which is the power of the sign-off runs. The top's own share is its locked limit.
IR_LIMIT_PCT := 2.4
IR_TOP_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/ilkn_switch.limits.toml)

IR_ENV = IR_TOP_DIR=$(IR_TOP_DIR) IR_PORT_DIR=$(IR_PORT_DIR) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_TOP_LIMIT_PCT=$(IR_TOP_LIMIT_PCT)

ir-partition-pins: $(IR_OUT_DIR)/final.ok $(IR_OUT_DIR)/negative.ok
	@echo "ir-partition-pins: passed"

# The run takes about 4 minutes and 2 GB
$(IR_OUT_DIR)/final.ok: FORCE
	@mkdir -p $(IR_OUT_DIR)/final
	@echo "ir-partition-pins: started $$(date +%T), log $(IR_OUT_DIR)/final/check.log"
	@$(IR_ENV) IR_TOP_DB=$(IR_TOP_DB) IR_OUT=$(IR_OUT_DIR)/final $(IR_OPENROAD) scripts/ir_partition_pins.tcl \
	  > $(IR_OUT_DIR)/final/check.log 2>&1; status=$$?; \
	  grep -E "^(ir-partition-pins: |PASS|FAIL)" $(IR_OUT_DIR)/final/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS: ir-partition-pins" $(IR_OUT_DIR)/final/check.log; then \
	    grep -qE "^(PASS|FAIL)" $(IR_OUT_DIR)/final/check.log || tail -5 $(IR_OUT_DIR)/final/check.log; \
	    echo "ir-partition-pins: FAILED"; exit 1; fi
	@touch $@

# The doctored top has no M6-M7 via over u_port0, which is then cut off from the grid
$(IR_OUT_DIR)/negative.ok: FORCE
	@mkdir -p $(IR_OUT_DIR)/negative
	@echo "ir-partition-pins negative case: a top without the M6-M7 vias over u_port0, log $(IR_OUT_DIR)/negative/check.log"
	@IR_TOP_DB=$(IR_TOP_DB) IR_CUT_INSTANCE=u_port0 IR_CUT_DB=$(IR_OUT_DIR)/negative/cut.odb $(IR_OPENROAD) \
	  scripts/ir_cut_vias.tcl > $(IR_OUT_DIR)/negative/cut.log 2>&1 || \
	  { tail -5 $(IR_OUT_DIR)/negative/cut.log; echo "ir-partition-pins: FAILED, the top was not doctored"; exit 1; }
	@grep "^ir-cut-vias:" $(IR_OUT_DIR)/negative/cut.log
	@$(IR_ENV) IR_TOP_DB=$(IR_OUT_DIR)/negative/cut.odb IR_OUT=$(IR_OUT_DIR)/negative $(IR_OPENROAD) scripts/ir_partition_pins.tcl \
	  > $(IR_OUT_DIR)/negative/check.log 2>&1; status=$$?; rm -f $(IR_OUT_DIR)/negative/cut.odb; \
	  grep MISS $(IR_OUT_DIR)/negative/check.log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q "u_port0 has no M6-M7 via over it, MISS" $(IR_OUT_DIR)/negative/check.log; then \
	    echo "ir-partition-pins: FAILED, the negative case did not fail on the cut-off partition"; exit 1; fi
	@echo "ir-partition-pins: negative case failed as it must"
	@touch $@
