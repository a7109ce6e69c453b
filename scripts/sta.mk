# Flat timing, clock, Vt and floorplan checks

.PHONY: own-checks flat-timing scan-inputs flat-clocks slvt-share floorplan-figures own-views-placed

OWN := $(BUILD)/own
STA := sta -no_init -exit
OPENROAD_CHECK := openroad -no_init -threads 1 -exit

# Read sign-off's layout and parasitics of each level, or with OWN_FROM=placed the netlists and
# estimated parasitics written from the placed databases. A placed database has no clock tree, so
# its timing uses ideal clocks. Set FLAT_TREE=1 for a database that has one.
OWN_FROM ?= signoff
SIGNOFF_OUT ?= build/signoff
PLACED_PORT_DB ?= $(PORT)/3_place.odb
PLACED_TOP_DB ?= $(TOP)/3_place.odb
PLACED_PORT_LIB ?= $(VIEWS)/ilkn_port_slow.lib
ifeq ($(OWN_FROM),placed)
FLAT_TOP_DIR ?= $(OWN)/placed/ilkn_switch
FLAT_PORT_DIR ?= $(OWN)/placed/ilkn_port
FLAT_TREE ?= 0
OWN_VIEWS := $(FLAT_TOP_DIR)/layout/final.v $(FLAT_PORT_DIR)/layout/final.v
else
FLAT_TOP_DIR ?= $(SIGNOFF_OUT)/ilkn_switch
FLAT_PORT_DIR ?= $(SIGNOFF_OUT)/ilkn_port
FLAT_TREE ?= 1
OWN_VIEWS :=
endif
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_PORT_NETLIST ?= $(FLAT_PORT_DIR)/layout/final.v
FLAT_SPEF_slow ?= SS.spef
FLAT_SPEF_fast ?= FF.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_DIR)/parasitics/$(FLAT_SPEF_slow)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_DIR)/parasitics/$(FLAT_SPEF_fast)
FLAT_PORT_SPEF_slow ?= $(FLAT_PORT_DIR)/parasitics/$(FLAT_SPEF_slow)
FLAT_PORT_SPEF_fast ?= $(FLAT_PORT_DIR)/parasitics/$(FLAT_SPEF_fast)

# Floorplan figures come from the synthesized partition and the placed databases
FLOOR_PORT_SYNTH ?= $(PORT)/1_synth.v
FLOOR_PORT_DB ?= $(PORT)/3_place.odb
FLOOR_TOP_DB ?= $(TOP)/3_place.odb

# Limits. The fabric clock's port registers are held to 90 ps, which leaves room for its 5% derate
# inside sign-off's 100 ps. The outline is rounded up to whole rows and tracks, so the starting
# utilization may fall up to 1.5 points below 54%.
FLAT_SETUP_LIMIT := 0
FLAT_HOLD_LIMIT := 0
FLAT_INSERTION_LIMIT := 600
FLAT_SKEW_LIMIT := 100
FLAT_PORT_SKEW_LIMITS := clk_core 35 clk_fabric 90
SLVT_LIMIT_PCT := 35
FLOOR_UTILIZATION_PCT := 52.5 54.0
FLOOR_CHANNEL_LIMIT := 10

FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF_$(1))

# Run a check with its log beside the stamp, show its figures, and fail with it
define own_check
	@mkdir -p $(@D)
	@echo "$(1): started $$(date +%T), log $(basename $@).log"
	@$(2) > $(basename $@).log 2>&1; status=$$?; \
	  grep -E "^($(1): .*(ok|MISS|stopped|missing|unparsed|found|TNS|alone)|PASS|FAIL)" $(basename $@).log; \
	  if [ $$status -ne 0 ]; then grep -qE "^(PASS|FAIL)" $(basename $@).log || tail -5 $(basename $@).log; \
	    echo "$(1): FAILED"; exit 1; fi
	@touch $@
endef

# Run a negative case, which must stop on a missed figure
define own_negative
	@mkdir -p $(@D)
	@echo "$(1) negative case: $(3), log $(basename $@).log"
	@$(2) > $(basename $@).log 2>&1; status=$$?; \
	  grep -E "MISS" $(basename $@).log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q MISS $(basename $@).log; then \
	    echo "$(1): FAILED, the negative case did not fail on a figure"; exit 1; fi
	@echo "$(1): negative case failed as it must"
	@touch $@
endef

# Run the checks side by side. Each flat session takes about 3 GB and a few minutes.
OWN_JOBS ?= 4

own-checks:
	@$(MAKE) --no-print-directory -k -j$(OWN_JOBS) flat-timing scan-inputs flat-clocks slvt-share floorplan-figures
	@echo "own-checks: flat timing, scan inputs, clocks, SLVT share and floorplan figures passed"

# Views of the placed levels. They are written on every run, because the databases belong to the
# levels' own flows and are never rebuilt from here.

own-views-placed: $(OWN)/placed/ilkn_switch/layout/final.v $(OWN)/placed/ilkn_port/layout/final.v

$(OWN)/placed/ilkn_port/layout/final.v: FORCE
	@mkdir -p $(OWN)/placed
	$(call run,own-views ilkn_port,VIEW_LEVEL=ilkn_port VIEW_DB=$(PLACED_PORT_DB) VIEW_OUT=$(OWN)/placed/ilkn_port \
	  VIEW_SPEF_NAMES="$(FLAT_SPEF_slow) $(FLAT_SPEF_fast)" $(OPENROAD_CHECK) scripts/flat_views.tcl,$(OWN)/placed/views_ilkn_port.log)

$(OWN)/placed/ilkn_switch/layout/final.v: FORCE
	@mkdir -p $(OWN)/placed
	$(call run,own-views ilkn_switch,VIEW_LEVEL=ilkn_switch VIEW_DB=$(PLACED_TOP_DB) VIEW_OUT=$(OWN)/placed/ilkn_switch VIEW_LIBS=$(PLACED_PORT_LIB) \
	  VIEW_SPEF_NAMES="$(FLAT_SPEF_slow) $(FLAT_SPEF_fast)" $(OPENROAD_CHECK) scripts/flat_views.tcl,$(OWN)/placed/views_ilkn_switch.log)

# Flat timing, one session for each mode and corner

FLAT_TIMING := $(foreach mode,func scan_shift,$(foreach corner,slow fast,$(OWN)/flat_timing/$(mode)/$(corner).ok))

flat-timing: $(FLAT_TIMING) $(OWN)/flat_timing/negative.ok
	@echo "flat-timing: passed in both modes at both corners"

$(OWN)/flat_timing/%.ok: FORCE $(OWN_VIEWS)
	$(call own_check,flat-timing,$(call FLAT_ENV,$(*F)) FLAT_MODE=$(*D) FLAT_CORNER=$(*F) FLAT_TREE=$(FLAT_TREE) \
	  FLAT_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) FLAT_HOLD_LIMIT=$(FLAT_HOLD_LIMIT) FLAT_REPORT=$(basename $@).rpt \
	  $(STA) scripts/flat_timing.tcl)

$(OWN)/flat_timing/negative.ok: FORCE $(OWN_VIEWS)
	$(call own_negative,flat-timing,$(call FLAT_ENV,fast) FLAT_MODE=func FLAT_CORNER=fast FLAT_TREE=$(FLAT_TREE) \
	  FLAT_SETUP_LIMIT=10000 FLAT_HOLD_LIMIT=10000 FLAT_REPORT=$(basename $@).rpt \
	  $(STA) scripts/flat_timing.tcl,func at fast with 10 ns of slack required)

# Scan inputs. Flat timing in func drops their paths into the chain heads, and proves this in the
# same session too; this check runs without parasitics, so that its negative case is quick.

scan-inputs: $(OWN)/scan_inputs/final.ok $(OWN)/scan_inputs/negative.ok
	@echo "scan-inputs: passed"

$(OWN)/scan_inputs/final.ok: FORCE $(OWN_VIEWS)
	$(call own_check,scan-inputs,FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	  $(STA) scripts/scan_inputs.tcl)

# The doctored top has the D pin of its first scan flop on scan_in[19]
$(OWN)/scan_inputs/negative.ok: FORCE $(OWN_VIEWS)
	@mkdir -p $(@D)
	@awk '!done && /^ SDFH/ { flop = 1 } flop && !done && /^    \.D\(/ { sub(/\.D\([^)]*\)/, ".D(scan_in[19])"); done = 1 } { print }' \
	  $(FLAT_TOP_NETLIST) > $(@D)/doctored_ilkn_switch.v
	$(call own_negative,scan-inputs,FLAT_TOP_NETLIST=$(@D)/doctored_ilkn_switch.v FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	  $(STA) scripts/scan_inputs.tcl,a top netlist with scan_in[19] on a flop's D pin)

# Flat clocks at both corners

flat-clocks: $(OWN)/flat_clocks/func/slow.ok $(OWN)/flat_clocks/func/fast.ok $(OWN)/flat_clocks/negative.ok
	@echo "flat-clocks: passed at both corners"

$(OWN)/flat_clocks/%.ok: FORCE $(OWN_VIEWS)
	$(call own_check,flat-clocks,$(call FLAT_ENV,$(*F)) FLAT_MODE=$(*D) FLAT_CORNER=$(*F) \
	  FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	  FLAT_PORT_SKEW_LIMITS="$(FLAT_PORT_SKEW_LIMITS)" $(STA) scripts/flat_clocks.tcl)

$(OWN)/flat_clocks/negative.ok: FORCE $(OWN_VIEWS)
	$(call own_negative,flat-clocks,$(call FLAT_ENV,fast) FLAT_MODE=func FLAT_CORNER=fast \
	  FLAT_INSERTION_LIMIT=0 FLAT_SKEW_LIMIT=0 FLAT_PORT_SKEW_LIMITS="clk_core 0 clk_fabric 0" \
	  $(STA) scripts/flat_clocks.tcl,func at fast with every limit at 0 ps)

# SLVT share of each level and of the block

slvt-share: $(OWN)/slvt_share/final.ok $(OWN)/slvt_share/negative.ok
	@echo "slvt-share: passed"

$(OWN)/slvt_share/final.ok: FORCE $(OWN_VIEWS)
	$(call own_check,slvt-share,SLVT_TOP_NETLIST=$(FLAT_TOP_NETLIST) SLVT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD_CHECK) scripts/slvt_share.tcl)

# The doctored partition has every LVT cell swapped for its SLVT twin
$(OWN)/slvt_share/negative.ok: FORCE $(OWN_VIEWS)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /g' $(FLAT_PORT_NETLIST) > $(@D)/doctored_ilkn_port.v
	$(call own_negative,slvt-share,SLVT_TOP_NETLIST=$(FLAT_TOP_NETLIST) SLVT_PORT_NETLIST=$(@D)/doctored_ilkn_port.v \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD_CHECK) scripts/slvt_share.tcl,a partition netlist with all cells SLVT)

# Floorplan figures

floorplan-figures: $(OWN)/floorplan/figures.ok $(OWN)/floorplan/negative.ok
	@echo "floorplan-figures: passed"

FLOOR_ENV = FLOOR_PORT_SYNTH=$(FLOOR_PORT_SYNTH) FLOOR_PORT_DB=$(FLOOR_PORT_DB) FLOOR_TOP_DB=$(FLOOR_TOP_DB)

$(OWN)/floorplan/figures.ok: FORCE
	$(call own_check,floorplan-figures,$(FLOOR_ENV) FLOOR_UTILIZATION_PCT="$(FLOOR_UTILIZATION_PCT)" \
	  FLOOR_CHANNEL_LIMIT=$(FLOOR_CHANNEL_LIMIT) $(OPENROAD_CHECK) scripts/floorplan_figures.tcl)

$(OWN)/floorplan/negative.ok: FORCE
	$(call own_negative,floorplan-figures,$(FLOOR_ENV) FLOOR_UTILIZATION_PCT="40 45" FLOOR_CHANNEL_LIMIT=5 \
	  $(OPENROAD_CHECK) scripts/floorplan_figures.tcl,utilization held to 40 to 45% and channels to 5 um)
