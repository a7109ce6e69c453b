Partition p4 and top t3: both levels rebuilt, routability-driven placement, the top's grid and GDS
===================================================================================================

The build folder was empty at the start of this run, so both levels were
rebuilt from the committed files at ``THREADS=8``: synthesis gave the same
38,414 partition cells and 36,901 top cells as before. Three changes went in
before the rebuild, each from a diagnosis of the previous pass (run records
``2026-12-21-partition-clock-and-repair`` and
``2026-12-21-top-final-and-signoff``):

- the partition's global placement is routability-driven, with the routing
  layers and capacity reserves of its global route (``flow/ilkn_port/place_global.tcl``);
- the top's grid gives the calendar tables M7 straps of their own at 4.32 um,
  joined to the M8 mesh, and the floorplan stage stops when
  ``check_power_grid`` finds any shape of VDD or VSS cut off
  (``flow/ilkn_switch/pdn.tcl``);
- the top's GDS merge renames the top's own via cells before it reads the
  partition's GDS (``flow/ilkn_switch/gds.py``).

Partition p4
------------

Diagnosis of p3
~~~~~~~~~~~~~~~

p3's first round of detailed routing left 30,424 markers, most of them in
two strips: along the south edge from x = 60 to 140 um, where the 790
inner-edge pins stand two M5 tracks (0.096 um) apart from x = 63 to
139 um, and along the north edge from x = 60 to 100 um, west of the
channel where the two banks' macro pins face each other. The placed cells
reached 73 to 83% of the rows there against about 65% elsewhere, and the
partition's global placement had been timing-driven only.

Placement
~~~~~~~~~

p4 places routability-driven. Its first routability round read 5.4% of the
global router's tiles overflowed and raised the target density from 0.68 to
0.71:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 278.9580
   [INFO GPL-0042] Number of overflowed tiles: 2379 (5.39%)
   [INFO GPL-0063] New Target Density:             0.7102

A copy of p3's scripts was run beside it at six threads and stopped in
its global route; through the clock tree it reproduced p3's figures (setup
+10.8 ps, cell area 8,840 um2), so p3's recorded figures stand for it below.

=============================== ============= =============
Figure (flow's timer)           p3            p4
=============================== ============= =============
Setup after the tree, SS        +10.8 ps      +10.6 ps
Hold after the tree, FF         +13.7 ps      +14.9 ps
Overflow at global route        288           168
Setup at global route, SS       -79.6 ps      -41.5 ps
Hold at global route, FF        +7.1 ps       -5.7 ps
Router markers, first round     30,424        32,034
Final setup SS / hold FF        -120.7 / +1.0 -86.7 / -9.7
Cell area                       8,877 um2     8,898 um2
=============================== ============= =============

The overflow left at global route sits over ``u_bank0_slice3``, where the
east bank's read data crosses west (x = 83 to 88 um). The lower overflow
did not carry into the detailed route: its first round (``make route-port
PORT_ROUTE_ROUNDS=0``, 33 minutes) left about as many markers as p3's, in
the same two strips. Counted in 20 x 8 um bins, the bins from x = 60 to
100 um at the south edge hold 1,393 to 2,334 markers each, against 50 to
250 in the middle rows:

.. code-block:: text

   y\x     0    20    40    60    80   100   120   140   160   180
    64   193   465   343   724   835   351   307   158   239   114
    56   299   359   375  1017  1441   505   591   266   279   229
    48    74   229   305   606   678   237   252   193   206   136
    40     1   240   215   226    79    70   132   112    83    57
    32     6   212   182   105   103    81   167    85   100    53
    24    55   115    78   146    61    71   162   160    78     3
    16    76   325   199   605   582   247   335   141   245    61
     8   279   362   332  1396  2334   817   848   255   332   186
     0   153   297   220  1393  1855  1127  1259   198   254    77

The routability mode spreads cells against the global router's estimate,
which does not see the pin access of the crowded inner-edge pins, so the
south strip stayed as dense as before. p4 became the partition's final
database (``make final-port gds-port views-port PORT_ROUTE_ROUNDS=0``). Its
views' mean clock arrival is 261.6, 199.7 and 165.1 ps at SS, TT and FF.

The worst setup path at the final database runs through one BUFx10 that
drives 88 loads, 172 ps on its routed wire at SS, into
``u_rx.wr_channel``; repair on routed parasitics (``make eco-port``) would
take it, but the ECO's detailed route does not start on a database with
32,034 markers.

Trial of wider inner-edge pin spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To test the cause, a trial build (not committed) spaced the inner-edge pins
four M5 tracks apart instead of two (``pin_pitch_tracks 4`` in
``flow/ilkn_port/setup.tcl``), which spreads them over 152 um of the
201.7 um edge instead of 76, at six threads beside the top's runs:

=============================== ============= =============
Figure (flow's timer)           p4            trial
=============================== ============= =============
Overflow at global route        168           54
Setup at global route, SS       -41.5 ps      -37.3 ps
Hold at global route, FF        -5.7 ps       +4.8 ps
Cell area at global route       8,898 um2     8,939 um2
Router count after round 1      35,273        31,844
Second round at 60% of its area not run       19,815
=============================== ============= =============

The router counts are the router's own ``Number of violations`` line after
the first round, before the markers are written. The trial's second round
was stopped at 60% of its area to give sign-off of the top the machine's
memory. The wider pitch cut the first round's markers by a tenth and the
overflow by two thirds, and the second round was converging at about the
rate p3's did (30,424 to 21,528 at 80%), so pin spacing is one cause of the
crowded strip but not the only one. The wider pitch also moves the
partition's pins under the top's band, so it is a change to both levels
that waits for a decision; the trial's build was not kept.

Sign-off of p4
~~~~~~~~~~~~~~

``signoff run signoff/ilkn_port.toml -j 4`` ran in full in 45 minutes:

.. code-block:: text

   SIGNOFF FAIL ilkn_port (not signed off): 20 passed; failed: clocks; open: routing, ir,
   drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults
   fail port_skew/func/SS/clk_core: 0.056334 ns (at most 0.0444),
        u_read_engine.xbar_out_data[245]$_DFF_P_/CLK at 0.3332, mean 0.2768; 42 of 1359
        port registers over
   fail setup/func/SS: -0.086737 ns (at least 0), _66679_/QN to u_rx.wr_channel[4]$_DFFE_PP_/D;
        92 of 17876 endpoints miss, by 2.467 ns in all

=========================== ===================== =====================
Figure (sign-off)           p3                    p4
=========================== ===================== =====================
Setup, SS                   -120.7 ps             -86.7 ps
Hold, worst corner          +0.8 ps               -9.2 ps (FF)
Skew over all registers     67.8 ps               94.3 ps
Port registers, SS          39.8 ps (bar 44.4)    56.3 ps
Pins over the slew limit    266                   333
Router markers              29,893 in 32 items    27,147 in 32 items
Traced shorts (routing)     6,455                 5,710
DRC deck markers            1,218                 873
LVS shorts                  1,428                 1,381
IR drop VDD / VSS           0.99% / 1.14%         0.93% / 1.14%
Power at the workload       103.66 mW             103.59 mW
=========================== ===================== =====================

``clocks`` fails on the port registers: 42 of 1,359 stand more than 44.4 ps
from the mean, the latest ``u_read_engine.xbar_out_data[245]`` 56.3 ps after
it. After the tree the port registers spread from -16.2 to +32.2 ps at SS
(p3: -14.2 to +24.4); the routed clock wires widened that. The miss now
stands in ``signoff/pending`` as ``ilkn_port:clocks``, with the other misses
and their new figures.

Top t3
------

The top was built on p4's final views (``make final-top THREADS=8
TOP_ROUTE_ROUNDS=0 PORT_ROUTE_ROUNDS=0``, then ``make bumps-top``), from its
floorplan with the tables' M7 straps. The floorplan stage's new check found
both rails in one piece:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

=============================== ================ ================
Figure (flow's timer)           t2               t3
=============================== ================ ================
Partition latency in the views  260.2 ps (p1)    261.6 ps (p4)
Band insertion, SS              542.1 ps         518.3 ps
Setup after the tree, SS        -136.9 ps        +5.6 ps
Overflow at global route        6,953            7,222
Setup at global route, SS       -143.6 ps        +5.7 ps
Hold at global route, FF        -25.9 ps         +3.0 ps
Router markers after one round  50,825           50,583
Final setup SS / hold FF        -166.7 / -30.9   -51.7 / -17.2
=============================== ================ ================

The first round of detailed routing took 36 minutes. The ECO stage passed
the routed database on unrepaired, as it does above 1,000 router markers
(``eco: not run, the routed database has 50583 router markers``), and the
GDS merge wrote 162 cells with no error. The bump source points that
``make bumps-top`` wrote equal the committed ``signoff/ilkn_switch.bumps.toml``.

Sign-off of t3
~~~~~~~~~~~~~~

``signoff run signoff/ilkn_switch.toml -j 4`` was started twice in full, in
a memory cgroup so that the kernel stops only the sign-off process. Both
runs were stopped at the cap while the routed wires were traced and the
deck ran, the first at 32 GB, the second at 44 GB, which is all the
machine can give:

.. code-block:: text

   Memory cgroup out of memory: Killed process 20865 (python3) total-vm:49170600kB,
   anon-rss:42878156kB

   12:54:15 10334 MB drc routing activity
   12:56:45 22732 MB drc activity rtl
   12:58:15 39512 MB power activity drc

The checks were then run in groups, each in a cgroup of its own and, but
the first, with an output folder of its own (``--out``):

- every check but ``routing``, ``drc`` and ``lvs``, with ``--record``
  (``--only lock,design,bench,...,record --record -j 4``), 35 minutes,
  9.7 GB at most;
- ``--only routing``, 13 minutes, 9.5 GB;
- ``--only lvs``, stopped by the kernel at a 12 GB cap, at 30 GB
  (``anon-rss:31393788kB``) and, run with the other groups finished, at
  40 GB (``anon-rss:41858832kB``);
- ``--only drc``, 28 minutes, 8.2 GB; the deck ran on 190 of the die's 946
  windows.

.. code-block:: text

   SIGNOFF FAIL ilkn_switch (not signed off): 23 passed; failed: levels, record; open: ir,
   slack, electrical; not applicable: frozen, antenna, faults; not run: routing, drc, lvs
   fail setup/func/SS: -0.051681 ns (at least 0), u_table_bist.compare_expected[57]$_SDFF_PN0_/QN
        to u_table_bist.row_mismatch[3]$_DFF_P_/D; 185 of 15818 endpoints miss
   fail hold/func/FF: -0.013414 ns (at least 0), p2_tx_ready to u_port2/tx_ready; 13 of 15810
        endpoints miss
   fail drop/VDD: 9.0603 % (at most 1.9), 63.4 mV at u_port0 (104.904, 169.707)
   fail ilkn_port: build/signoff/ilkn_port/report.json says FAIL

   OPEN  routing      4 of 45 items passed, 774 s
   fail rules/Lef58EolKeepOut/M2: 11559 in .../routing/violations.txt

   OPEN  drc          3 of 32 items passed, 1694 s
   fail rule/V6.S.1-2-3: 35832 of 'Min. spacing between V6 : 45nm' at (262.24, 123.93) in
        ilkn_switch, ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   note: the deck ran on 190 of the die's 946 windows; --seed draws others

============ ====== ==========================================================
Check        Result Figure or reason
============ ====== ==========================================================
lock, design pass   and rebuilt passes: the bump sources equal the committed copy
size         pass   36,889 synthesized cells
structure    pass
equiv, rtl   pass   6 of 6 items each
crossings    pass   9 of 9 items
placement    pass   4 of 4 items
grid         pass   7 of 7 items, with the tables' M7 straps (3 tables cut off in t2)
macros       pass   12 of 12 once the pending row was removed
bench        pass   16 of 16 runs
coverage     pass   3 of 3 items
gatesim      pass   24 of 24 items
mutants      pass   2 of 2 items
power        pass   509.6 mW at the workload
ir           open   9.06% on VDD and 8.71% on VSS against 1.9%
electrical   open   695 pins over the slew limit at SS, worst 1,247 ps
slack        open   setup -51.7 ps SS (func), -20.0 ps SS (scan_shift), hold -13.4 ps FF
clocks, sdc  pass   16 of 16 and 23 of 23 items; constrained and exceptions pass
goals        pass   2 of 2 items
levels       fail   the partition's run ended SIGNOFF FAIL (now listed)
record       fail   only on its pending row: the run wrote the top's row
routing      open   42,989 router markers in 40 items and 6,942 traced shorts
lvs          none   stopped at the machine's memory (``tool:``)
drc          open   43,041 markers in 29 rules on 190 of 946 windows
============ ====== ==========================================================

Setup at the top improved from -157.5 to -51.7 ps, because the partition's
``tx_ready`` inputs no longer bind: the top's worst paths now run inside the
band, from the table BIST's expected data into its mismatch flags, and in
scan shift across the AHB bridge. The same band misses in the flow's own
final report (-51.7 ps), so the views and sign-off agree at the top.

Five in six of the deck's markers are V6 spacing faults, spread evenly over
the band (about 518 in each 20 x 10 um bin): they sit at the rail pitch
under every M7 strap, in the V6 cuts of the core grid's via stacks from the
M2 rails up to the M7 straps. That connection
(``add_pdn_connect -grid core -layers {M2 M7}``) has no ``-cut_pitch``,
unlike the partitions' and tables' M6-to-M7 connections. The others are the
detailed route's spacing and bend faults. This is the first deck run on
the top; the grid fix waits for the next top build.

The static drop map (``pictures/ilkn_switch_ir.png``, ``make ir-maps``)
shows the peak at a single point in the middle of each partition: the run
draws each partition's whole current at one node there, while the band's
cells and the tables lie in the map's lowest colours. The partition's own
map (``pictures/ilkn_port_ir.png``) gives 0.93% and 1.14% inside it.

Own checks
----------

``make scan-sim-port scan-sim-top xcheck`` passed on the final netlists:
4 chains and 8,330 flops shift in the partition, 20 chains and 39,410 flops
at the top, and each negative case failed as it must (scan enable dropped
in cycle 1000, a scan input moved, a scan enable tied low). ``make
own-checks`` read each level's sign-off netlist and extraction (the top from
the group run above, the partition from its ``--record`` run):

.. code-block:: text

   flat-timing: func slow setup WNS -166.4 ps, limit 0.0 ps, MISS
   flat-timing: func fast hold WNS -13.6 ps, limit 0.0 ps, MISS
   flat-timing: scan_shift slow setup WNS -20.0 ps, limit 0.0 ps, MISS
   flat-timing: scan_shift fast hold WNS -14.5 ps, limit 0.0 ps, MISS
   flat-clocks: func slow clk_core insertion 610.5 ps, limit 600.0 ps, MISS
   flat-clocks: func slow clk_core skew 197.1 ps, limit 100.0 ps, MISS
   flat-clocks: func slow clk_core port-register skew 66.8 ps, limit 35.0 ps, MISS
   slvt-share: all 761 of 223766 cells SLVT, 0.34%, limit 35.0%, ok
   floorplan-figures: partition starting utilization 53.689 %, limits 52.500 to 54.000 %, ok

The worst flat setup path runs from ``scan_in[15]`` at the west edge into
the scan input of ``u_port3``'s first flop in a chain, in the functional
mode, where ``scan_en`` is held low by case analysis and the path never
shifts; the next (-87.7 ps) is of the same kind, and the partitions' own
-86.7 ps follows. The sign-off runs of each level do not see these paths,
because each level meets the other only through its budgets. No exception
is written for them: it needs its reason and a proof, and is listed as open.

Next
----

- Partition: spread the inner-edge pins (the trial above) together with the
  top's band, and find the second cause of the crowded south strip (the
  port registers that the pins pull to the edge); then route to the end
  and repair on the routed database.
- Top: the band's overflow, which needs one of the decisions listed in run
  record ``2026-12-21-top-back-end``.
- Top grid: a cut pitch for the M2-to-M7 via stacks, for V6.S.1-2-3.
- Sign-off of the top in full, and its lvs, need more memory than this
  machine has.
