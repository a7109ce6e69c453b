# Top back end

.PHONY: grt-top cts-top route-grt-top route-top eco-top final-top bumps-top

grt-top: $(TOP)/4_grt.odb
cts-top: $(TOP)/4_cts.odb
route-grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds
bumps-top: $(TOP)/bumps.toml

TOP_BACKEND := flow/lib/kit.tcl flow/lib/backend.tcl flow/ilkn_switch/setup.tcl flow/ilkn_switch/backend.tcl
TOP_SDC := $(addprefix constraints/ilkn_switch/,budgets.sdc crossings.sdc drivers.sdc func.sdc scan_shift.sdc) \
	constraints/common/margins.sdc
PORT_GDS ?= $(PORT)/6_final.gds

# Global route of the placement, to judge the band's congestion
$(TOP)/4_grt.hash: FORCE
	$(call hash,flow/lib/kit.tcl flow/ilkn_switch/setup.tcl flow/ilkn_switch/grt.tcl,$(THREADS))

$(TOP)/4_grt.odb: $(TOP)/4_grt.hash $(TOP)/3_place.odb
	$(call run,grt-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/ilkn_switch/grt.tcl,$(TOP)/4_grt.log)
	@sed 's/^/grt-top: /' $(TOP)/4_grt.rpt
	@grep -E "^Total +[0-9]" $(TOP)/4_grt.log | tail -1 | sed 's/^/grt-top: overflow /'

# Clock trunk, band trees and repair at both corners
$(TOP)/4_cts.hash: FORCE
	$(call hash,$(TOP_BACKEND) flow/ilkn_switch/cts.tcl $(TOP_SDC),$(THREADS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.hash $(TOP)/3_place.odb $(VIEWS)/ilkn_port_slow.lib $(VIEWS)/ilkn_port_fast.lib
	$(call run,cts-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) $(OPENROAD) flow/ilkn_switch/cts.tcl,$(TOP)/4_cts.log)
	@grep -E "^clock:" $(TOP)/4_cts.log | sed 's/^/cts-top: /'
	@sed 's/^/cts-top: /' $(TOP)/4_cts.rpt

# Global route of the tree, with repair on its parasitics
$(TOP)/5_1_grt.hash: FORCE
	$(call hash,$(TOP_BACKEND) flow/ilkn_switch/route_global.tcl $(TOP_SDC),$(THREADS))

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.hash $(TOP)/4_cts.odb
	$(call run,route-grt-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/ilkn_switch/route_global.tcl,$(TOP)/5_1_grt.log)
	@grep -E "^Total +[0-9]" $(TOP)/5_1_grt.log | tail -1 | sed 's/^/route-grt-top: overflow /'
	@sed 's/^/route-grt-top: /' $(TOP)/5_1_grt.rpt

# Detailed route: TOP_ROUTE_ROUNDS=10 routes eleven rounds, as the reference runs did. Fewer rounds
# (TOP_ROUTE_ROUNDS=0) give a routed database with markers left in it.
TOP_ROUTE_ROUNDS ?= 10

$(TOP)/5_2_route.hash: FORCE
	$(call hash,$(TOP_BACKEND) flow/ilkn_switch/route.tcl $(TOP_SDC),$(THREADS) $(TOP_ROUTE_ROUNDS))

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.hash $(TOP)/5_1_grt.odb
	$(call run,route-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) FLOW_ROUTE_ROUNDS=$(TOP_ROUTE_ROUNDS) $(OPENROAD) flow/ilkn_switch/route.tcl,$(TOP)/5_2_route.log)
	@sed 's/^/route-top: /' $(TOP)/5_2_route.rpt

# Last repair on the routed database
# Routing rounds of the stage. The router's last rounds on the top take seven to ten minutes each.
TOP_ECO_ROUNDS ?= 10
# TOP_ECO=route, the default, repairs nothing and routes the routed database on, keeping its wires
# (t13r: 523 to 232 markers in eleven rounds and 55 minutes, setup -12.2 to -11.5 ps at SS).
# TOP_ECO=on repairs setup and hold on the routed database and routes again the nets that it changed
# and the signal nets that markers name (t10e: 110 to 92 markers, hold met; t11: 294 to 1,112).
# TOP_ECO=off passes the routed database on unrepaired, as for t13 (523 markers, setup -12.2 ps at
# SS and hold -0.2 ps at FF at sign-off) and for t7 to t9, whose ECO routes did not converge.
TOP_ECO ?= route

$(TOP)/5_3_eco.hash: FORCE
	$(call hash,$(TOP_BACKEND) flow/lib/droute.tcl flow/ilkn_switch/eco.tcl $(TOP_SDC),$(THREADS) $(TOP_ECO_ROUNDS) $(TOP_ECO))

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.hash $(TOP)/5_2_route.odb
	$(call run,eco-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) FLOW_ECO=$(TOP_ECO) FLOW_ROUTE_ROUNDS=$(TOP_ECO_ROUNDS) $(OPENROAD) flow/ilkn_switch/eco.tcl,$(TOP)/5_3_eco.log)
	@grep -E "^eco:" $(TOP)/5_3_eco.log | sed 's/^/eco-top: /'
	@sed 's/^/eco-top: /' $(TOP)/5_3_eco.rpt

# Fill, final database and DEF
$(TOP)/6_final.hash: FORCE
	$(call hash,$(TOP_BACKEND) flow/ilkn_switch/final.tcl $(TOP_SDC),$(THREADS))

$(TOP)/6_final.odb: $(TOP)/6_final.hash $(TOP)/5_3_eco.odb
	$(call run,final-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) $(OPENROAD) flow/ilkn_switch/final.tcl,$(TOP)/6_final.log)
	@sed 's/^/final-top: /' $(TOP)/6_final.rpt

# GDS of the cells and the partitions merged under the top. The tables have no layout in the kit.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PORT_GDS) flow/ilkn_switch/gds.py
	$(call run,gds-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) FLOW_PORT_GDS=$(PORT_GDS) klayout -zz -r flow/ilkn_switch/gds.py,$(TOP)/6_final_gds.log)
	@grep -E "^gds:" $(TOP)/6_final_gds.log | sed 's/^/gds-top: /'

# Bump source points for the supply analysis
$(TOP)/bumps.toml: $(TOP)/6_final.odb flow/ilkn_switch/bumps.tcl flow/ilkn_switch/backend.tcl
	$(call run,bumps-top,FLOW_BUILD=$(TOP) FLOW_PORT=$(PORT) $(OPENROAD) flow/ilkn_switch/bumps.tcl,$(TOP)/bumps.log)
	@grep -E "^bumps:" $(TOP)/bumps.log | sed 's/^/bumps-top: /'
