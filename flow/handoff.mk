# Hand-off views of both levels

.PHONY: handoff handoff-port handoff-top

HANDOFF ?= $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF)/ilkn_port
HANDOFF_TOP := $(HANDOFF)/ilkn_switch

# Final databases and GDS, and the sign-off run whose extraction is handed off with them. Copies
# elsewhere can stand in for them, which the flow's stages then leave alone.
HANDOFF_PORT_DB ?= $(PORT)/6_final.odb
HANDOFF_PORT_GDS ?= $(PORT)/6_final.gds
HANDOFF_TOP_DB ?= $(TOP)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP)/6_final.gds
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan_shift

# Views against the layout. The view and the layout come from one timer, so an arc may differ by
# rounding only. The corner named for the gap also shows what the derates add to each kind of arc.
HANDOFF_CHECK_CORNERS ?= slow fast
HANDOFF_TOLERANCE_PS := 1.0
HANDOFF_GAP_CORNER ?= slow
HANDOFF_OPENROAD = openroad -no_init -threads $(THREADS) -exit
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Run a session with its log beside its output, and show the log's end when it fails
define handoff_run
	@mkdir -p $(@D)
	@echo "$(1): started $$(date +%T), log $(3)"
	@start=$$(date +%s); $(2) > $(3) 2>&1 || { tail -20 $(3); echo "$(1): FAILED"; exit 1; }; \
	  grep -hE "^(handoff|view-timing): .*(arrival|largest|derates add|note|misses|MISS)" $(3) | sed 's/^[a-z-]*: //; s/^/$(1): /'; \
	  echo "$(1): finished in $$(( $$(date +%s) - start )) s"
endef

# Take sign-off's extraction of one corner, only once its layout is shown to be this database
define signoff_spef
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb $(2) || \
	  { echo "handoff: $(HANDOFF_SIGNOFF)/$(1) was not run on $(2)"; exit 1; }
	cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_tag,$*).spef $@
endef

handoff: handoff-port handoff-top
	@echo "handoff: views of both levels in $(HANDOFF), checked at $(HANDOFF_CHECK_CORNERS)"

# Partition

handoff-port: $(HANDOFF_PORT)/ilkn_port.gds $(HANDOFF_PORT)/ilkn_port.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT)/ilkn_port_$(corner).lib $(HANDOFF_PORT)/ilkn_port_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PORT)/ilkn_port_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_PORT)/check_$(corner).ok) $(HANDOFF_PORT)/check_negative.ok

$(HANDOFF_PORT)/ilkn_port.gds: $(HANDOFF_PORT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/ilkn_port.lef: $(HANDOFF_PORT_DB) flow/lib/handoff.tcl
	$(call handoff_run,handoff ilkn_port layout,HANDOFF_LEVEL=ilkn_port HANDOFF_DB=$(HANDOFF_PORT_DB) HANDOFF_OUT=$(@D) \
	  HANDOFF_VIEW=layout $(HANDOFF_OPENROAD) flow/lib/handoff.tcl,$(@D)/layout.log)

$(HANDOFF_PORT)/ilkn_port_%.spef: $(HANDOFF_PORT_DB)
	$(call signoff_spef,ilkn_port,$(HANDOFF_PORT_DB))

$(HANDOFF_PORT)/ilkn_port_%.lib: $(HANDOFF_PORT)/ilkn_port_%.spef flow/lib/handoff.tcl constraints/ilkn_port/abstract.sdc
	$(call handoff_run,handoff ilkn_port $*,HANDOFF_LEVEL=ilkn_port HANDOFF_DB=$(HANDOFF_PORT_DB) HANDOFF_OUT=$(@D) \
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_LIBS= HANDOFF_SPEF=$< $(HANDOFF_OPENROAD) flow/lib/handoff.tcl,$(@D)/liberty_$*.log)

$(HANDOFF_PORT)/ilkn_port_%.sdc: $(HANDOFF_PORT)/ilkn_port_slow.spef flow/lib/handoff.tcl
	$(call handoff_run,handoff ilkn_port $*,HANDOFF_LEVEL=ilkn_port HANDOFF_DB=$(HANDOFF_PORT_DB) HANDOFF_OUT=$(@D) \
	  HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_CORNER=slow HANDOFF_LIBS= HANDOFF_SPEF=$< \
	  $(HANDOFF_OPENROAD) flow/lib/handoff.tcl,$(@D)/sdc_$*.log)

# Top, whose views read the partition's views of the same corner

handoff-top: $(HANDOFF_TOP)/ilkn_switch.gds $(HANDOFF_TOP)/ilkn_switch.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ilkn_switch_$(corner).lib $(HANDOFF_TOP)/ilkn_switch_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/ilkn_switch_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_TOP)/check_$(corner).ok)

$(HANDOFF_TOP)/ilkn_switch.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/ilkn_switch.lef: $(HANDOFF_TOP_DB) flow/lib/handoff.tcl
	$(call handoff_run,handoff ilkn_switch layout,HANDOFF_LEVEL=ilkn_switch HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(@D) \
	  HANDOFF_VIEW=layout $(HANDOFF_OPENROAD) flow/lib/handoff.tcl,$(@D)/layout.log)

$(HANDOFF_TOP)/ilkn_switch_%.spef: $(HANDOFF_TOP_DB)
	$(call signoff_spef,ilkn_switch,$(HANDOFF_TOP_DB))

$(HANDOFF_TOP)/ilkn_switch_%.lib: $(HANDOFF_TOP)/ilkn_switch_%.spef $(HANDOFF_PORT)/ilkn_port_%.lib flow/lib/handoff.tcl \
	constraints/ilkn_switch/abstract.sdc
	$(call handoff_run,handoff ilkn_switch $*,HANDOFF_LEVEL=ilkn_switch HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(@D) \
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_LIBS=$(HANDOFF_PORT)/ilkn_port_$*.lib HANDOFF_SPEF=$< \
	  $(HANDOFF_OPENROAD) flow/lib/handoff.tcl,$(@D)/liberty_$*.log)

$(HANDOFF_TOP)/ilkn_switch_%.sdc: $(HANDOFF_TOP)/ilkn_switch_slow.spef $(HANDOFF_PORT)/ilkn_port_slow.lib flow/lib/handoff.tcl
	$(call handoff_run,handoff ilkn_switch $*,HANDOFF_LEVEL=ilkn_switch HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(@D) \
	  HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_CORNER=slow HANDOFF_LIBS=$(HANDOFF_PORT)/ilkn_port_slow.lib HANDOFF_SPEF=$< \
	  $(HANDOFF_OPENROAD) flow/lib/handoff.tcl,$(@D)/sdc_$*.log)

# Views against the layout. Each check corner measures the port arcs on the routed database with
# its extraction and the view's own constraints, then times the view in a probe and compares.

define view_check
	$(call handoff_run,view-timing $(1) $(2) layout,VIEW_SIDE=layout VIEW_CORNER=$(2) VIEW_TABLE=$(@D)/check_$(3).arcs \
	  VIEW_DB=$(4) VIEW_SPEF=$(@D)/$(1)_$(2).spef VIEW_SDC=constraints/$(1)/abstract.sdc VIEW_LIBS="$(5)" \
	  VIEW_DERATE_GAP=$(if $(filter $(2),$(HANDOFF_GAP_CORNER)),1,0) \
	  $(HANDOFF_OPENROAD) scripts/view_timing.tcl,$(@D)/check_$(3)_layout.log)
	$(call handoff_run,view-timing $(1) $(2) view,VIEW_SIDE=view VIEW_CORNER=$(2) VIEW_TABLE=$(@D)/check_$(3).arcs \
	  VIEW_LIBERTY=$(6) VIEW_CELL=$(1) VIEW_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  sta -no_init -exit scripts/view_timing.tcl,$(@D)/check_$(3)_view.log)
	@touch $@
endef

$(HANDOFF_PORT)/check_%.ok: $(HANDOFF_PORT)/ilkn_port_%.lib $(HANDOFF_PORT)/ilkn_port_%.spef scripts/view_timing.tcl
	$(call view_check,ilkn_port,$*,$*,$(HANDOFF_PORT_DB),,$<)

$(HANDOFF_TOP)/check_%.ok: $(HANDOFF_TOP)/ilkn_switch_%.lib $(HANDOFF_TOP)/ilkn_switch_%.spef scripts/view_timing.tcl
	$(call view_check,ilkn_switch,$*,$*,$(HANDOFF_TOP_DB),$(HANDOFF_PORT)/ilkn_port_$*.lib,$<)

# The negative case holds the slow view against the fast layout, which is what a fast view written
# with both corners loaded looks like, and must fail
$(HANDOFF_PORT)/check_negative.ok: $(HANDOFF_PORT)/check_fast.ok $(HANDOFF_PORT)/ilkn_port_slow.lib
	@echo "view-timing negative case: the slow view against the fast layout, log $(@D)/check_negative.log"
	@VIEW_SIDE=view VIEW_CORNER=fast VIEW_TABLE=$(@D)/check_fast.arcs VIEW_LIBERTY=$(@D)/ilkn_port_slow.lib VIEW_CELL=ilkn_port \
	  VIEW_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) sta -no_init -exit scripts/view_timing.tcl > $(@D)/check_negative.log 2>&1; status=$$?; \
	  grep -E "MISS" $(@D)/check_negative.log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q MISS $(@D)/check_negative.log; then \
	    echo "view-timing: FAILED, the negative case did not fail on a figure"; exit 1; fi
	@echo "view-timing: negative case failed as it must"
	@touch $@
