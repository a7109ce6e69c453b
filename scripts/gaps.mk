# Metal gaps over the whole die of each level's GDS
#
# Sign-off's drc check runs the flow's ASAP7 deck on some windows of a large die, and that deck drops
# M2 and M3 spacing markers that touch an edge shorter than 36 nm and holds M4 to M6 along one axis
# only. This check stands in for the gaps that it misses: it reads the whole GDS and holds every gap
# on each routing layer to the layer's least spacing, with the Euclidean metric (scripts/metal_gaps.py).
# The partition has M1 to M6 and the top M1 to M7; M1 holds the cells' own layout and is not measured.

.PHONY: metal-gaps metal-gaps-port metal-gaps-top metal-gaps-negative

GAPS_OUT := $(BUILD)/own/metal_gaps
GAPS_PORT_GDS ?= $(PORT)/6_final.gds
GAPS_TOP_GDS ?= $(TOP)/6_final.gds
GAPS_PORT_LAYERS := M2,M3,M4,M5,M6
GAPS_TOP_LAYERS := M2,M3,M4,M5,M6,M7

metal-gaps: metal-gaps-negative
	@status=0; \
	$(MAKE) --no-print-directory metal-gaps-port || status=1; \
	$(MAKE) --no-print-directory metal-gaps-top || status=1; \
	if [ $$status -ne 0 ]; then echo "metal-gaps: FAILED"; exit 1; fi
	@echo "metal-gaps: passed"

# Each level reads its GDS as it is; a missing GDS fails the check and builds nothing. The partition
# takes about a minute and 3 GB.
metal-gaps-port: metal-gaps-negative
	$(call gaps_run,ilkn_port,$(GAPS_PORT_GDS),$(GAPS_PORT_LAYERS))

metal-gaps-top: metal-gaps-negative
	$(call gaps_run,ilkn_switch,$(GAPS_TOP_GDS),$(GAPS_TOP_LAYERS))

define gaps_run
	@mkdir -p $(GAPS_OUT)/$(1)
	@echo "metal-gaps $(1): started $$(date +%T) on $(2), log $(GAPS_OUT)/$(1)/check.log"
	@python3 scripts/metal_gaps.py $(2) --top $(1) --layers $(3) --out $(GAPS_OUT)/$(1) \
	  > $(GAPS_OUT)/$(1)/check.log 2>&1; status=$$?; \
	  grep -E "^(metal-gaps: M[0-9]|PASS|FAIL)" $(GAPS_OUT)/$(1)/check.log | sed 's/^/metal-gaps $(1): /'; \
	  if [ $$status -ne 0 ]; then grep -qE "^(PASS|FAIL)" $(GAPS_OUT)/$(1)/check.log || tail -5 $(GAPS_OUT)/$(1)/check.log; \
	    echo "metal-gaps $(1): FAILED"; exit 1; fi
endef

# The negative case: a small GDS with ten gaps that the check must find, one of them at a line end
# that the deck's M3.S.1 drops and one on each layer a quarter nanometre under its least spacing,
# and on each layer a pair of wires at exactly that spacing, which it must pass
metal-gaps-negative:
	@mkdir -p $(GAPS_OUT)/negative
	@python3 scripts/metal_gaps_negative.py write $(GAPS_OUT)/negative/gaps.gds
	@python3 scripts/metal_gaps.py $(GAPS_OUT)/negative/gaps.gds --layers M2,M3,M4,M5,M6,M7 --out $(GAPS_OUT)/negative \
	  > $(GAPS_OUT)/negative/check.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL: metal-gaps 10 places" $(GAPS_OUT)/negative/check.log; then \
	    tail -5 $(GAPS_OUT)/negative/check.log; echo "metal-gaps: FAILED, the negative case did not fail on its ten gaps"; exit 1; fi
	@python3 scripts/metal_gaps_negative.py verify $(GAPS_OUT)/negative/gaps.csv
	@echo "metal-gaps: negative case failed as it must"
