# Partition back end

.PHONY: cts-port grt-port route-port final-port gds-port eco-port route-on-port rc-fit-port

cts-port: $(PORT)/4_cts.odb
grt-port: $(PORT)/5_1_grt.odb
route-port: $(PORT)/5_2_route.odb
final-port: $(PORT)/6_final.odb
gds-port: $(PORT)/6_final.gds
views-port: $(VIEWS)/ilkn_port.lef $(VIEWS)/ilkn_port_slow.lib $(VIEWS)/ilkn_port_typical.lib $(VIEWS)/ilkn_port_fast.lib \
	$(VIEWS)/ilkn_port.v

PORT_BACKEND := flow/lib/kit.tcl flow/lib/backend.tcl flow/ilkn_port/setup.tcl flow/ilkn_port/rc.tcl
PORT_SDC := $(addprefix constraints/ilkn_port/,abstract.sdc budgets.sdc drivers.sdc func.sdc scan_shift.sdc) \
	constraints/common/margins.sdc

# Clock tree, with the macros hung on it ahead of the registers
$(PORT)/4_1_cts.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/ilkn_port/cts.tcl flow/ilkn_port/clock_gates.tcl $(PORT_SDC),$(THREADS))

$(PORT)/4_1_cts.odb: $(PORT)/4_1_cts.hash $(PORT)/3_place.odb
	$(call run,cts-port tree,FLOW_BUILD=$(PORT) $(OPENROAD) flow/ilkn_port/cts.tcl,$(PORT)/4_1_cts.log)
	@grep -E "^clock: (took|macro target|registers|ports|macros)" $(PORT)/4_1_cts.log | sed 's/^/cts-port: /'

# Timing repair on the tree
$(PORT)/4_cts.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/ilkn_port/cts_repair.tcl flow/ilkn_port/repair.tcl $(PORT_SDC),$(THREADS))

$(PORT)/4_cts.odb: $(PORT)/4_cts.hash $(PORT)/4_1_cts.odb
	$(call run,cts-port repair,FLOW_BUILD=$(PORT) $(OPENROAD) flow/ilkn_port/cts_repair.tcl,$(PORT)/4_cts.log)
	@sed 's/^/cts-port: /' $(PORT)/4_cts.rpt

# Clock arrivals set again on the global route's estimate
$(PORT)/5_0_clock.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/ilkn_port/clock_route.tcl flow/ilkn_port/clock_gates.tcl $(PORT_SDC),$(THREADS))

$(PORT)/5_0_clock.odb: $(PORT)/5_0_clock.hash $(PORT)/4_cts.odb
	$(call run,clock-port,FLOW_BUILD=$(PORT) $(OPENROAD) flow/ilkn_port/clock_route.tcl,$(PORT)/5_0_clock.log)
	@grep -E "^clock: (macros|ports|put|moved|a BUF)" $(PORT)/5_0_clock.log | sed 's/^/clock-port: /'

$(PORT)/5_1_grt.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/ilkn_port/grt.tcl flow/ilkn_port/repair.tcl $(PORT_SDC),$(THREADS))

$(PORT)/5_1_grt.odb: $(PORT)/5_1_grt.hash $(PORT)/5_0_clock.odb
	$(call run,grt-port,FLOW_BUILD=$(PORT) $(OPENROAD) flow/ilkn_port/grt.tcl,$(PORT)/5_1_grt.log)
	@grep -E "^Total +[0-9]" $(PORT)/5_1_grt.log | tail -1 | sed 's/^/grt-port: overflow /'
	@sed 's/^/grt-port: /' $(PORT)/5_1_grt.rpt

# Detailed route: PORT_ROUTE_ROUNDS=9 routes ten rounds (0 to 9), as the reference runs in runs/ did.
# Fewer rounds (PORT_ROUTE_ROUNDS=3) give a routed database with markers left in it.
PORT_ROUTE_ROUNDS ?= 9

$(PORT)/5_2_route.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/ilkn_port/route.tcl,$(THREADS) $(PORT_ROUTE_ROUNDS))

$(PORT)/5_2_route.odb: $(PORT)/5_2_route.hash $(PORT)/5_1_grt.odb
	$(call run,route-port,FLOW_BUILD=$(PORT) FLOW_ROUTE_ROUNDS=$(PORT_ROUTE_ROUNDS) $(OPENROAD) flow/ilkn_port/route.tcl,$(PORT)/5_2_route.log)
	@sed 's/^/route-port: /' $(PORT)/5_2_route.rpt

# Timing repair on the routed database
# PORT_ECO=off passes the routed database on unrepaired
# PORT_ECO_ROUTE=changed routes only the nets that the repair changed (it did not converge on p10);
# all routes the whole partition again from its guides. PORT_ECO_ROUNDS bounds that route.
# PORT_ECO_PASSES=2 repairs the first pass's database once more, on its own extraction. With one
# repair a pass, timed without the changed nets' wires, the second pass was needed (p11e: +32 ps at
# the repair, -60.4 ps at sign-off); with the extraction read again after each repair (eco.tcl),
# one pass took p16 from -64.8 to -17.4 ps at SS and the second to -8.6 ps, while hold at FF went
# to -15.7 and -20.4 ps with each route of the whole partition. The third pass (below) routes only
# what it changed and met hold: p16e3, setup -9.5 ps at SS, 337 router markers. On p18 it changed 16
# cells and left setup where it was, and its route stopped three times on scan-enable pins without an
# access point (DRT-1231); the retry took those nets' wires off, and the route ended at 4,643 markers
# against the second pass's 892. The final database therefore comes from the second pass, and
# PORT_ECO_PASSES=3 runs the third.
PORT_ECO ?= on
PORT_ECO_ROUTE ?= all
PORT_ECO_ROUNDS ?= 9
PORT_ECO_PASSES ?= 2
# A third pass repairs the second's database once more and routes only the nets that it changed and
# those that router markers name (PORT_ECO3_ROUTE), so that the other wires, on which its hold repair
# was timed, stay. Each pass that routed the whole partition again moved hold: p16e2 read hold +5.1 ps
# at FF before its route and -20.4 ps after it.
PORT_ECO3_ROUTE ?= changed
# Setup repairs in each ECO pass, each timed on the extraction read again (eco.tcl)
PORT_ECO_REPAIRS ?= 6
ifeq ($(filter 1 2 3,$(PORT_ECO_PASSES)),)
$(error PORT_ECO_PASSES is '$(PORT_ECO_PASSES)', not 1, 2 or 3)
endif
PORT_ECO_VARS = FLOW_BUILD=$(PORT) FLOW_ECO=$(PORT_ECO) FLOW_ECO_ROUTE=$(PORT_ECO_ROUTE) FLOW_ECO_ROUNDS=$(PORT_ECO_ROUNDS) \
	FLOW_ECO_REPAIRS=$(PORT_ECO_REPAIRS)

$(PORT)/5_3_eco.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/lib/droute.tcl flow/ilkn_port/eco.tcl flow/ilkn_port/clock_gates.tcl $(PORT_SDC),$(THREADS) $(PORT_ECO) $(PORT_ECO_ROUTE) $(PORT_ECO_ROUNDS) $(PORT_ECO_REPAIRS))

$(PORT)/5_3_eco.odb: $(PORT)/5_3_eco.hash $(PORT)/5_2_route.odb
	$(call run,eco-port,$(PORT_ECO_VARS) FLOW_ECO_IN=5_2_route FLOW_ECO_OUT=5_3_eco $(OPENROAD) flow/ilkn_port/eco.tcl,$(PORT)/5_3_eco.log)
	@grep -E "^eco:" $(PORT)/5_3_eco.log | sed 's/^/eco-port: /'

$(PORT)/5_4_eco.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/lib/droute.tcl flow/ilkn_port/eco.tcl flow/ilkn_port/clock_gates.tcl $(PORT_SDC),$(THREADS) $(PORT_ECO) $(PORT_ECO_ROUTE) $(PORT_ECO_ROUNDS) $(PORT_ECO_REPAIRS))

$(PORT)/5_4_eco.odb: $(PORT)/5_4_eco.hash $(PORT)/5_3_eco.odb
	$(call run,eco-port pass 2,$(PORT_ECO_VARS) FLOW_ECO_IN=5_3_eco FLOW_ECO_OUT=5_4_eco $(OPENROAD) flow/ilkn_port/eco.tcl,$(PORT)/5_4_eco.log)
	@grep -E "^eco:" $(PORT)/5_4_eco.log | sed 's/^/eco-port pass 2: /'

$(PORT)/5_5_eco.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/lib/droute.tcl flow/ilkn_port/eco.tcl flow/ilkn_port/clock_gates.tcl $(PORT_SDC),$(THREADS) $(PORT_ECO) $(PORT_ECO3_ROUTE) $(PORT_ECO_ROUNDS) $(PORT_ECO_REPAIRS))

$(PORT)/5_5_eco.odb: $(PORT)/5_5_eco.hash $(PORT)/5_4_eco.odb
	$(call run,eco-port pass 3,$(PORT_ECO_VARS) FLOW_ECO_ROUTE=$(PORT_ECO3_ROUTE) FLOW_ECO_IN=5_4_eco FLOW_ECO_OUT=5_5_eco $(OPENROAD) flow/ilkn_port/eco.tcl,$(PORT)/5_5_eco.log)
	@grep -E "^eco:" $(PORT)/5_5_eco.log | sed 's/^/eco-port pass 3: /'

eco-port: $(PORT)/5_3_eco.odb

# The last ECO pass's database
PORT_ROUTED := $(if $(filter 3,$(PORT_ECO_PASSES)),$(PORT)/5_5_eco.odb,$(if $(filter 2,$(PORT_ECO_PASSES)),$(PORT)/5_4_eco.odb,$(PORT)/5_3_eco.odb))

# Routing on: PORT_ROUTE_ON_ROUNDS more rounds of detailed route on the last ECO pass's database,
# with no repair and every wire kept (flow/ilkn_port/route_on.tcl), so that the router works on the
# markers that the pass's route of the whole partition left. PORT_ROUTE_ON_ROUNDS=19 routes twenty.
PORT_ROUTE_ON_ROUNDS ?= 19

$(PORT)/5_6_route_on.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/lib/droute.tcl flow/ilkn_port/route_on.tcl,$(THREADS) $(PORT_ECO_PASSES) $(PORT_ROUTE_ON_ROUNDS))

$(PORT)/5_6_route_on.odb: $(PORT)/5_6_route_on.hash $(PORT_ROUTED)
	$(call run,route-on-port,FLOW_BUILD=$(PORT) FLOW_ROUTED=$(PORT_ROUTED) FLOW_ROUTE_ON_ROUNDS=$(PORT_ROUTE_ON_ROUNDS) \
	  $(OPENROAD) flow/ilkn_port/route_on.tcl,$(PORT)/5_6_route_on.log)
	@sed 's/^/route-on-port: /' $(PORT)/5_6_route_on.rpt

route-on-port: $(PORT)/5_6_route_on.odb

$(PORT)/6_final.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/ilkn_port/final.tcl $(PORT_SDC),$(THREADS) $(PORT_ECO_PASSES) $(PORT_ROUTE_ON_ROUNDS))

$(PORT)/6_final.odb: $(PORT)/6_final.hash $(PORT)/5_6_route_on.odb
	$(call run,final-port,FLOW_BUILD=$(PORT) FLOW_ROUTED=$(PORT)/5_6_route_on.odb $(OPENROAD) flow/ilkn_port/final.tcl,$(PORT)/6_final.log)
	@sed 's/^/final-port: /' $(PORT)/6_final.rpt

# Stream out with the cell layouts. The macro model has no layout, so its cell may stay empty.
PORT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
PORT_CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(PORT)/6_final.gds: $(PORT)/6_final.odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(PORT)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(PORT)
	$(call run,gds-port,GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=ilkn_port -rd in_def=$(PORT)/6_final.def \
	  -rd in_files="$(PORT_CELL_GDS)" -rd seal_file="" -rd out_file=$(PORT)/6_final.gds -rd tech_file=$(PORT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,$(PORT)/6_final_gds.log)
	@if grep -E "WARNING|ERROR" $(PORT)/6_final_gds.log | grep -v "GDS_ALLOW_EMPTY"; then echo "gds-port: FAILED, see $(PORT)/6_final_gds.log"; rm -f $@; exit 1; fi
	@ls -l $@ | awk '{print "gds-port: " $$5 " bytes"}'

# Views for the top from the final database
$(PORT)/views.hash: FORCE
	$(call hash,$(PORT_BACKEND) flow/ilkn_port/views.tcl $(PORT_SDC),$(THREADS))

$(VIEWS)/ilkn_port.lef: $(PORT)/views.hash $(PORT)/6_final.odb
	$(call run,views-port lef,FLOW_BUILD=$(PORT) FLOW_VIEW=lef $(OPENROAD) flow/ilkn_port/views.tcl,$(PORT)/7_views_lef.log)

$(VIEWS)/ilkn_port.v: $(PORT)/views.hash $(PORT)/6_final.odb
	$(call run,views-port netlist,FLOW_BUILD=$(PORT) FLOW_VIEW=netlist $(OPENROAD) flow/ilkn_port/views.tcl,$(PORT)/7_views_netlist.log)

# One corner per session, so that no view takes another corner's clock-to-output
$(VIEWS)/ilkn_port_%.lib: $(PORT)/views.hash $(PORT)/6_final.odb
	$(call run,views-port $*,FLOW_BUILD=$(PORT) FLOW_VIEW=$* $(OPENROAD) flow/ilkn_port/views.tcl,$(PORT)/7_views_$*.log)
	@grep -E "^views:" $(PORT)/7_views_$*.log | sed 's/^/views-port: /'

# Fit the signal-wire figures of the estimates to the final database's extraction and print them
# beside the committed ones (flow/ilkn_port/rc.tcl). RC_RUN names the run for the file's header;
# RC_WRITE=1 writes the file.
RC_RUN ?= current
rc-fit-port: $(PORT)/6_final.odb
	$(call run,rc-table-port,FLOW_BUILD=$(PORT) FLOW_RC_DB=$(PORT)/6_final.odb FLOW_RC_SPEF=$(PORT)/6_final.spef \
	  FLOW_RC_TABLE=$(PORT)/rc_table.csv $(OPENROAD) flow/ilkn_port/rc_table.tcl,$(PORT)/rc_table.log)
	python3 scripts/rc_fit.py $(PORT)/rc_table.csv --run $(RC_RUN) $(if $(filter 1,$(RC_WRITE)),--out flow/ilkn_port/rc.tcl)
	@echo "rc-fit-port: committed figures:"; grep -E "^set_" flow/ilkn_port/rc.tcl
