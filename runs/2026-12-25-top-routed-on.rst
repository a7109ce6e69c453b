Routing on: a partition probe, top t13r, and the top's drc and lvs
==================================================================

This record covers a probe that routed partition p18e2's database on for
more rounds, the top's ECO stage in a new mode that does the same on the
routed top (t13r, the default now), the top's drc and lvs on t13 and t13r,
the scan shift on t13 with p18e2, and the top's sign-off groups and own
checks on t13r. The partition was not changed. All layout runs used twelve
threads.

Routing on from a routed database
---------------------------------

The partition's ECO passes and the top's ECO stage took the wires off every
net that a router marker named, and their routes then rose from a few
hundred markers to thousands (p18e3: 4,643; t11: 1,112). A probe on
p18e2's routed database (``5_4_eco.odb``) changed nothing and ran
``detailed_route`` again with thirteen rounds, in a session of its own. The
router kept every wire and worked where the markers lay. It stopped three
times on DRT-1231 at the same scan-enable pins as the third ECO pass did
(``u_tx.fifo_word[6][43]``, ``u_voq.desc_channel[1][23]`` and
``u_tx.fifo_word[10][223]``), and each time the flow's retry took that
net's wires off (``detailed_route_on_routed``). The rounds then read:

::

   1,182  1,127  1,106  1,040  934  896  886  862  771  712  551  452  409

The probe took 80 minutes. Of its 409 markers, 207 lie within 2 um of one
point, the lowest pins of ``u_bank0_slice1``'s pin edge (x 67.2 um,
y 36.5 um). The 20 by 16 um bin round it held 53 of the route stage's 378
markers and 307 of the second ECO pass's 892, and no other bin along the
macros' lower edge holds more than 7 of the probe's. The cause at that
corner was not found.

The probe's database was not taken, because a new partition database would
change the views on which the top was built. Routing on is therefore a
stage of the top alone for now.

Top t13r
--------

``TOP_ECO=route``, now the default, makes the top's ECO stage repair
nothing and route the routed database on for ``TOP_ECO_ROUNDS`` (10, so
eleven rounds). ``make final-top`` ran it on t13's route stage (523
markers):

::

   eco: before slow setup -12.2 ps (23 paths), hold 10.8 ps (0 paths)
   eco: before fast setup 171.6 ps (0 paths), hold -0.2 ps (1 paths)
   eco: 232 violations after routing on
   eco: after slow setup -11.5 ps (21 paths), hold 10.5 ps (0 paths)
   eco: after fast setup 171.5 ps (0 paths), hold -0.4 ps (1 paths)

The rounds read 490, 490, 490, 467, 448, 418, 316, 301, 270, 250 and 232
markers, and the stage took 55 minutes. No DRT-1231 stop occurred. The final
stage and the GDS followed (163 s and 24 s). The netlist written by the
final stage is byte for byte t13's, so the cells and nets are unchanged.

=========================== ==================== ====================
Figure                      t13                  t13r
=========================== ==================== ====================
router markers              523                  232
setup at SS (final stage)   -12.2 ps, TNS -96.1  -11.5 ps, TNS -87.2
hold at FF (final stage)    -0.2 ps              -0.4 ps
instances (with fill)       186,171              186,171
=========================== ==================== ====================

.. image:: pictures/ilkn_switch_route_t13r.png
   :width: 100%

Top sign-off on t13r
--------------------

``signoff run signoff/ilkn_switch.toml --only
slack,electrical,clocks,routing,parasitics,corners,power,ir -j 3`` (42
minutes, beside the drc and lvs runs):

::

   SIGNOFF PARTIAL ilkn_switch (not signed off): 4 passed; open: routing, ir, slack, electrical

================ ======================================================================
Check            t13r
================ ======================================================================
slack            setup -11.5 ps at SS in func, ``u_arbiter.grant_history_valid[2][2]``
                 into ``u_arbiter.passed[0][5]``, 21 of 16,370 endpoints, -86.3 ps in
                 all; met at TT and FF; hold -0.4 ps at FF in both modes (one arbiter
                 scan input); t13: -12.2 ps and -0.2 ps
electrical       22 pins over the slew limit at SS (worst 399.5 ps at
                 ``place12590/A``), 1 at TT, 1 at FF, as on t13
routing          270 markers (t13: 524), 204 of them in the band at x 160 to 200 um,
                 y 80 to 120 um, and 19 on the clock trunk's ``east_partitions_net``
                 at x 316.5 um; 131 traced shorts; 110 of the 113 short markers on M3
                 join VDD or VSS to signal nets
parasitics,      pass
corners
power            passes: 509.94 mW at TT
clocks           passes: port-register skew 14.5 ps at SS
ir               fails: 9.05% on VDD at ``u_port0``, 8.70% on VSS at ``u_port2``, as on
                 t13 (``tool:`` row)
================ ======================================================================

The placement, grid, macros, structure, size, sdc, constrained and
exceptions checks were not run again: they passed on t13, and t13r keeps its
cells, nets and placement.

The top's lvs
-------------

The pending list held the top's lvs as a ``tool:`` row: on t3 the
process that traces the top's GDS grew past 40 GB. ``signoff run
signoff/ilkn_switch.toml --only lvs -j 1``, in a memory group capped at
32 GB, now finishes. It traces the partitions to their pins and leaves
their insides to the partition's own lvs.

================ =============== ===============
Figure           t13             t13r
================ =============== ===============
time             669 s           615 s
memory at most   5.8 GB          5.9 GB
items passed     6 of 7          6 of 7
traced shorts    28              20
================ =============== ===============

Both list VDD to VSS through signal nets among the shorts (on t13r, VDD to
VSS to ``_00104_`` to ``_00120_``). The row is now an open item with these
figures, and no longer a ``tool:`` row.

The top's drc on t13
--------------------

``signoff run signoff/ilkn_switch.toml --only drc`` on t13 (``-j 2``, 95
minutes, beside the probe) and on t13r (``-j 4``, 57 minutes):

============== ==== =====
Rule           t13  t13r
============== ==== =====
M4.S.2         14   4
M4.W.3         8    8
V4.S.1-2-3     3    0
M4.AUX.3       2    0
M4.S.1         2    0
M5.AUX.3       2    2
M5.S.2         2    0
V3.S.2         1    0
total          34   14
============== ==== =====

On t13 most markers lie at x 164 to 176 um and y 103 to 112 um, in the band
where the route left its markers. The M4.W.3 markers, among them those at
(104.9, 104.9) and (210.2, 105.1) um, and the two M5.AUX.3 markers at
(310.4, 3.9) um stand on both layouts. 166,198 and 166,264 markers lie in 18 rules that stock blocks
also break, and are not judged.

Scan shift
----------

``make scan-sim-port scan-sim-top`` on p18e2's netlist and t13's: 4 chains
and 8,333 flops shift in the partition, 20 chains and 39,698 flops at the
top, and each negative case failed as it must (scan enable dropped in cycle
1000, a scan input moved, a scan enable tied low in the partition). The
route-on stage changes no cell or net, so t13r's netlist is t13's.

Own checks on t13r
------------------

Each ran on the two sign-off runs (p18e2's whole run and t13r's groups),
with ``make -k`` so that every negative case ran after a miss. Each
negative case failed as it must.

::

   flat-timing: func slow setup WNS -35.9 ps, limit 0.0 ps, MISS
   flat-timing: func fast hold WNS -8.0 ps, limit 0.0 ps, MISS
   flat-timing: scan_shift slow setup WNS 95.8 ps, limit 0.0 ps, ok
   flat-timing: scan_shift fast hold WNS -8.0 ps, limit 0.0 ps, MISS
   flat-clocks: func slow clk_core insertion 610.1 ps, limit 600.0 ps, MISS
   flat-clocks: func slow clk_core skew 174.6 ps, limit 100.0 ps, MISS
   flat-clocks: func slow clk_core port-register skew 48.4 ps, limit 35.0 ps, MISS
   flat-clocks: func fast clk_core port-register skew 36.6 ps, limit 35.0 ps, MISS
   slvt-share: all 1275 of 232595 cells SLVT, 0.55%, limit 35.0%, ok
   ir-partition-pins: VSS u_port2 vias 1.50%, pins 1.98% at (16.2120, 8.9370 um), limit 1.9%, with the partition 2.48%, limit 2.4%, MISS
   power-ir: top: assembled block 431.98 mW, of which the 40 macros 234.27 mW

The worst flat paths are t13's: setup from ``p3_tx_ready`` into
``u_port3/u_tx.fifo_count[4]`` (TNS -4,149.7 ps), hold from
``u_port2/u_remap.fc_remap_rdata[4]`` into ``u_fc_map.remap_rdata[22]``
(TNS -31.3 ps). The drop at the partitions' pins is t13's, since the grid
did not change. ``make power-ir``'s partition part ran again on p18e2 with
the same figures (VSS 0.505%, a miss), and its top part gives the top's own
cells and tables 81.94 mW.

``make handoff`` wrote the top's views again from t13r. Every port arc of
its SS and FF Liberty agreed with the routed top within 0.01 ps (tolerance
1 ps). The partition's views and the check's negative case were up to date
from p18e2 and did not run again.

Not run on t13r
---------------

The top's placement, grid, macros, structure, size, sdc, constrained and
exceptions checks (passed on t13, whose cells and placement t13r keeps), and
no whole ``signoff run`` of either level. The partition was not built
again: the correction of its ECO stage's constraint order, the routing-on
stage and the hotspot at ``u_bank0_slice1``'s corner are left for the next
partition build, which also means building the top again on its views.
