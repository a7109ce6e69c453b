Partition p18e2's final database and sign-off, and top t13 on its views
=======================================================================

This record covers the third ECO pass of partition p18 (the RTL of commit
``8e2f019``), the final database, views and GDS of p18e2 (the second pass's
database, now the flow's default), its whole sign-off run, ``make power-ir``
on it, and top t13 built on p18e2's views with its sign-off checks and the
own checks. All layout runs used twelve threads. The partition's build
folder of the earlier pass was kept; its stages up to the second ECO pass
were not run again, since their inputs' hashes were unchanged.

Partition p18, third ECO pass
-----------------------------

``make views-port gds-port`` ran the third pass again from its start on the
second pass's database (892 router markers). Its repairs read the same
figures as in the earlier attempt: six setup repairs each read -37.7 ps at SS
on the estimate and -44.4 ps on the extraction read again, 16 cells, hold
+4.5 ps at FF. Its route of the 334 changed nets and the 453 nets that
markers named stopped three times on DRT-1231 (scan-enable pins of
``u_voq.desc_channel[1][23]``, ``u_tx.fifo_word[6][43]`` and
``u_tx.fifo_word[10][223]`` without an access point). Each time the flow's
retry took that net's wires off; those nets are the buffered scan-enable
nets. The fourth attempt began its first round at 18,201 markers and ended
its tenth at 4,643, against the second pass's 892. The pass took 98 minutes.

The third pass's database was not taken. ``PORT_ECO_PASSES`` now defaults to
2, so the final stage starts from the second pass's database (p18e2), and
``PORT_ECO_PASSES=3`` runs the third pass.

Why the passes chased ``u_tx.fifo_count[4]``
--------------------------------------------

The second pass's database was timed again in a session of its own, with the
pass's extraction (``report_checks`` to ``u_tx.fifo_count[4]`` at SS). The
path runs from the input ``tx_ready`` through the output register's load
enable and the word count's adder, eleven cells and 345 ps after the port's
444 ps budget. Two things set its slack:

- The input budget counts from the register that ``at_mean_arrival`` picks
  nearest the mean clock arrival when the constraints are read. The ECO
  stage reads them before it reads its extraction, so it picked the register
  at the mean of a tree without wires (158.2 ps against a mean of 158.2 ps).
  On the extraction that register sits at 334.2 ps against a mean of
  309.7 ps at SS (214.8 ps against 194.6 ps at FF). The ECO therefore timed
  every input 24.5 ps tighter than sign-off, which picks its register on the
  extraction. Sign-off reads this path at -26.5 ps on p18e2, where the ECO
  read -52.3 ps.
- The transmit stage's count and output registers are clocked early: the
  capture edge of ``u_tx.fifo_count[4]`` arrives at 258.0 ps at SS, 51.7 ps
  before the mean.

The top's route, ECO and final stages now read the constraints after the
extraction (commit ``b74663c``); on t12's route stage the new order read the
same worst setup and hold. The partition's final stage already did. The
partition's ECO stage was not changed, since that runs its three passes
again.

Partition p18e2, final database
-------------------------------

``make views-port gds-port`` with ``PORT_ECO_PASSES=2``: the final stage
(191 s), the four views (one session a corner, from ``abstract.sdc``) and the
GDS (93.0 MB). The views give the mean clock arrival as 291.7 ps at SS,
224.7 ps at TT and 186.9 ps at FF.

=========================== ===================================================
Figure                      p18e2, final stage
=========================== ===================================================
setup at SS / TT / FF       -33.1 ps (TNS -649.1) / +83.7 ps / +137.5 ps
hold at SS / TT / FF        +9.8 ps / +3.7 ps / -3.2 ps (TNS -5.7)
router markers              892 (the second ECO pass's count)
instances                   189,137 with fill; cell area 9,029 um2; 65.4%
port registers' arrival     mean 309.7 ps at SS, -46.0 to +46.2 ps
macros' arrival             104.1 to 46.7 ps before that mean at SS
=========================== ===================================================

Of the second pass's 892 markers, 723 lie at x 60 to 140 um and y 0 to
48 um, above the inner-edge ``xbar_in_data`` pins and under slice 1's and
slice 2's pin edges, 307 of them at x 60 to 80 um and y 32 to 48 um (bins of
20 by 16 um of ``5_4_eco_drc.rpt``). By layer: M2 270, M3 229, M4 169, M5
78, M6 70, vias 123.

.. image:: pictures/ilkn_port_route_p18e2.png
   :width: 100%

Partition sign-off on p18e2
---------------------------

``signoff run signoff/ilkn_port.toml -j 3``, the whole run, at a lower
scheduling priority beside the top's flow (65 minutes):

::

   SIGNOFF FAIL ilkn_port (not signed off): 22 passed; failed: clocks;
   open: routing, drc, lvs, slack, electrical, record

================ ======================================================================
Check            p18e2
================ ======================================================================
slack            setup -33.1 ps at SS in func, ``u_read_engine.grant_queue_in[0]`` into
                 ``u_bank1_slice3``'s ``raddr_in[0]``, 53 of 17,882 endpoints, -647.3 ps
                 in all; the ``tx_ready`` paths from -26.5 ps; met at TT (+79.8 ps) and
                 FF; hold -3.2 ps at FF in both modes (2 endpoints), met at SS and TT
clocks           fails: port-register skew 46.2 ps at SS against 44.4 ps
                 (``u_tx.out_word[26]`` at 355.9 ps, mean 309.7 ps, 32 of 1,357 over);
                 40.4 ps at TT, 37.3 ps at FF
electrical       88 pins over the slew limit at SS, 51 at TT, 77 at FF; worst 495.3 ps
                 at the scan-enable input of ``u_bist.compare_expected[0][18]``
routing          884 markers; no open net
drc              18 markers in 7 judged rules on 36 of 168 windows
lvs              94 traced shorts
power            103.45 mW at TT under the workload, 69.80 mW of it in the macros
ir               0.470% on VDD at ``u_bank0_slice2``'s macro, 0.496% on VSS at
                 ``clkbuf_3_3_0_clk_core``, against 0.5%: passes
bench, coverage, pass
mutants, equiv,
gatesim, rtl,
grid, macros,
corners,
parasitics, sdc,
constrained,
exceptions
================ ======================================================================

The worst setup path has a 162.5 ps stage: an ``AO21x1`` driving a long wire
to a ``BUFx5`` in front of the macro's read address. The ECO's repairs did
not reach it, since their worst endpoint was the ``tx_ready`` path that they
timed 24.5 ps too tight.

The port-register skew passed on p16e3 (37.6 ps). Each ECO pass moves the
leaf of a port register more than 36 ps after the port registers' mean to an
earlier net of the tree, on its own extraction, and then routes the whole
partition again. The first pass found the latest at +52.5 ps and moved 38
leaves; the second found +66.0 ps after the first pass's route and moved 14;
after the second pass's route, sign-off reads +46.2 ps.

``make power-ir``'s partition part on p18e2 (each macro at its typical
view's power alone, the bench's workload run, TT):

::

   power-ir: total 87.51 mW (internal 70.12, switching 16.30, leakage 1.099, clock network 8.72)
   power-ir: macros 49.56 mW (6.19 mW a macro, 56.6% of the total), the rest 37.96 mW
   power-ir: VDD 0.453% at 1x and 0.566% at 1.25x, limit 0.50% at 1x (0.625% at 1.25x), ok
   power-ir: VSS 0.505% at 1x and 0.632% at 1.25x, limit 0.50% at 1x (0.625% at 1.25x), MISS

It misses on VSS at ``clkbuf_3_3_0_clk_core`` (57.24, 48.06 um), as on p18's
route stage (0.501%). Sign-off's ``ir``, with 2.5 mW added to each macro's
view, passes at the same node (0.496%).

Top t13 on p18e2's views
------------------------

``make final-top THREADS=12`` on p18e2's views, with the route, ECO and
final stages reading the constraints after the extraction (commit
``b74663c``). Its stages before routing ran beside the partition's sign-off
run, which had a lower scheduling priority. After the route stage the flow
was stopped and finished with ``TOP_ECO=off`` (the ECO stage passes the
routed database on unrepaired), since the ECO's route of t11 had taken its
markers from 294 to 1,112 and the time left did not allow both it and the
sign-off runs. ``TOP_ECO=off`` is now the Makefile's default, so that
``make`` rebuilds t13 as it was made: a later ``make handoff`` with the
earlier default began the top's ECO stage again and was stopped before it
wrote anything but its log.

=========================== =========================== ==================
Stage                       t13 (p18e2 views)           t12 (p18 route-stage
                                                        views, ECO off)
=========================== =========================== ==================
placement                   521 s                       727 s
clock tree, setup SS        +5.0 ps, hold FF -1.9 ps    n/r
global route overflow       259, setup -1.2 ps SS,      251, -11.0 ps
                            hold +1.7 ps FF
route stage                 108 min, 523 markers after  136 min, 339
                            eleven rounds
final setup at SS           -12.2 ps, TNS -96.1         -14.1 ps, TNS -203.1
final hold at FF            -0.2 ps                     -2.7 ps
instances (with fill)       186,171                     186,335
=========================== =========================== ==================

The route stage's rounds read 37,675, 12,909, 12,433, 3,435, 2,230, 1,612,
1,239, 1,054, 905, 772 and 523 markers (t12: 339 after its eleventh).

.. image:: pictures/ilkn_switch_route_t13.png
   :width: 100%

Top sign-off on t13
-------------------

``power.macro_mw.ilkn_port`` in the top's configuration took p18e2's
103.45 mW, and p18e2's whole run lay under ``build/signoff/ilkn_port``.
``signoff run signoff/ilkn_switch.toml --only
slack,electrical,clocks,routing,parasitics,corners,power,ir -j 3``:

================ ======================================================================
Check            t13
================ ======================================================================
slack            setup -12.2 ps at SS in func, ``u_arbiter.grant_history_valid[2][2]``
                 into ``u_arbiter.passed[0][5]``, 23 of 16,370 endpoints, -93.8 ps in
                 all; met at TT and FF; hold -0.2 ps at FF in both modes (one arbiter
                 scan input)
electrical       22 pins over the slew limit at SS (worst 399.5 ps at
                 ``place12590/A``), 1 at TT, 1 at FF
routing          524 markers, 452 of them in the band at x 160 to 200 um, y 80 to
                 120 um
parasitics,      pass
corners
power            passes: 509.94 mW at TT (96.14 mW in the
                 top's own cells and tables, 103.45 mW a partition)
ir               fails: 9.05% on VDD at ``u_port0``'s pin centre, 8.70% on VSS at
                 ``u_port2``'s (``tool:`` row)
clocks           passes: port-register skew 14.5 ps at SS on ``clk_core``,
                 4.5 ps on ``clk_fabric``
================ ======================================================================

``make power-ir``'s top part (each macro at its view's power alone) passed:
the top's own cells and tables 81.93 mW (36.03 mW in the tables), the
assembled block 431.97 mW (297.71 mW with 2.5 mW a macro in place of the
views' power). Its negative case (a partition without its M5 straps) failed
as it must, and its partition part missed as above.

Own checks on t13 with p18e2
----------------------------

Each ran on the two sign-off runs above (``make -k``, so that every negative
case ran after a miss).

``make ir-partition-pins`` (each partition at 103.45 mW over 962 points of
its M6 pins):

::

   VDD u_port2 vias 1.31%, pins 1.84% at (40.6320, 13.9530 um), limit 1.9%, with the partition 2.31%, limit 2.4%, ok
   VDD band 1.62%, 11.3 mV at west_table_write (33.0480, 124.4700 um), limit 1.9%, ok
   VSS u_port2 vias 1.50%, pins 1.98% at (16.2120, 8.9370 um), limit 1.9%, with the partition 2.48%, limit 2.4%, MISS
   VSS band 1.50%, 10.5 mV at place12176 (71.7660, 129.6000 um), limit 1.9%, ok
   ir-partition-pins: negative case failed as it must

``make flat-timing`` (func and scan_shift at SS and FF):

::

   flat-timing: func slow setup WNS -35.9 ps, limit 0.0 ps, MISS
   flat-timing: func slow hold WNS 0.5 ps, limit 0.0 ps, ok
   flat-timing: func fast hold WNS -7.9 ps, limit 0.0 ps, MISS
   flat-timing: scan_shift slow setup WNS 96.8 ps, limit 0.0 ps, ok
   flat-timing: scan_shift fast hold WNS -7.9 ps, limit 0.0 ps, MISS
   flat-timing: 20 scan inputs, 20 chain heads found, 0 misses
   flat-timing: negative case failed as it must

The worst setup paths run from the top's ``p0_tx_ready`` to
``p3_tx_ready`` pins into each partition's ``u_tx.fifo_count[4]`` (-34.0 to
-35.9 ps), then the partitions' own read-engine path (-33.0 ps). The worst
hold path runs from ``u_port2/u_remap.fc_remap_rdata[4]`` into the band's
``u_fc_map.remap_rdata[22]`` (-7.9 ps): the partition's views and the top's
sign-off do not show it.

``make flat-clocks``:

::

   flat-clocks: func slow clk_core insertion 610.2 ps, limit 600.0 ps, MISS
   flat-clocks: func slow clk_core skew 174.6 ps, limit 100.0 ps, MISS
   flat-clocks: func slow clk_core skew over registers alone 117.3 ps
   flat-clocks: func slow clk_core port-register skew 48.4 ps, limit 35.0 ps, MISS
   flat-clocks: func slow clk_fabric skew 265.4 ps, limit 100.0 ps, MISS
   flat-clocks: func fast clk_core insertion 407.2 ps, limit 600.0 ps, ok
   flat-clocks: func fast clk_core skew 130.0 ps, limit 100.0 ps, MISS
   flat-clocks: func fast clk_core port-register skew 36.7 ps, limit 35.0 ps, MISS
   flat-clocks: negative case failed as it must

``make slvt-share``: 1,275 of 232,595 cells SLVT (0.55%; 0.58% a
partition, 0.41% the band) against 35%; its negative case failed as it
must.

A further group, ``signoff run signoff/ilkn_switch.toml --only
placement,grid,macros,structure,size,sdc,constrained,exceptions -j 3`` with
its own ``--out``, passed all eight (sdc after 36 minutes: 12 exceptions,
1,148 excepted endpoints, 3 multicycle paths).

Not run on t13: top drc, top lvs (``tool:`` row) and ``make
scan-sim-top``.

``make handoff`` wrote both levels' views under ``build/handoff`` (the
first attempt, with the earlier ``TOP_ECO=on`` default, began the top's ECO
stage and was stopped; the second ran with ``TOP_ECO=off``). Every port arc
of each level's SS and FF Liberty agreed with its routed database within
0.01 ps (tolerance 1 ps), and the partition's negative case (the slow view
against the fast layout) failed as it must.
