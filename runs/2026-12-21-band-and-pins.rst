Band placement, partition pins and port-register leaves (p5, p6, t4)
=====================================================================

These runs take the top's band from 7,222 overflow at global route to 751,
space the partition's inner-edge pins, strengthen the partition's grid, pull
the partition's late port registers forward and write the project's own
check for the top's drop at the partitions. All runs are at eight threads.

Band of t3
----------

The top's global route of t3 overflowed by 7,222, with the congestion map
hot along nearly the whole band. The nets of t3's placed band were counted at
three vertical cuts, at a quarter, half and three quarters of the die's
width, and at the centre each crossing net was traced back through buffers
to the register or partition pin that drives it:

.. code-block:: text

   nets across the centre of t3's placed band, by origin
      875 combinational cells (the crossbar's selects)
      512 u_port0 and u_port2 xbar_out_data (256 each)
      201 u_fc_map
      174 u_arbiter
      108 u_bridge_core
      107 u_xbar.out_data
       57 u_xbar.input_word
     2278 in all

The 512 nets from the west partitions' ``xbar_out_data`` pins cross the
centre before they reach a register: the placer had put the input registers
of ports 0 and 2 east of the centre, and their words then came back west to
the selects of the west outputs. Four input words of 271 bits need only
1,084 wires across the centre.

Top t4: crossbar registers at the pins
--------------------------------------

In t4 each of the crossbar's band registers starts beside the partition pin
that it serves (input registers at their source's ``xbar_out`` pins, output
registers at their destination's ``xbar_in`` pins), in stacks of 19 rows
along the band's edge, held in place through global placement and legalized
after it. Global placement and global routing also take the partition's
layer reserves (M4 and M6 keep 5% where they kept a quarter, M2 a quarter).
The top grid's M2-to-M7 via stacks get a cut pitch of 0.34 by 0.08 um. t4
is a trial on the views of partition p4, since p5 was not routed when it
ran; it was built from its floorplan in a scratch build folder with the top
scripts of this record.

.. code-block:: text

   place: 545 crossbar registers beside u_port0 in 19 rows
   [INFO GRT-0096] Final congestion report:
   M3             1141546        231676           20.29%             0 /  1 / 375
   M5              845508         91434           10.81%             0 /  1 / 375
   Total          5136818       1419399           27.63%             1 /  2 / 751

=============================== ============ ============
Figure (flow's timer, SS)       t3           t4
=============================== ============ ============
Overflow at the first GRT       5,938        501
Setup at the first GRT          -149.0 ps    -74.1 ps
Overflow after the tree         7,222        751
Setup after the tree's GRT      +5.7 ps      +6.8 ps
Hold after the tree's GRT (FF)  +3.0 ps      -0.3 ps
Router count after round 1      50,583       38,221
Nets across the west cut        2,287        1,925
Nets across the centre          2,276        2,239
Nets across the east cut        2,026        1,569
=============================== ============ ============

The global router's congestion maps after the tree are
``pictures/ilkn_switch_congestion_t3.png`` (t3) and
``pictures/ilkn_switch_congestion.png`` (t4), and t4's routed layout is
``pictures/ilkn_switch_route.png``. The west and east cuts lost about 400
nets each. The centre kept about 2,240:
1,442 of them are the crossbar's (581 input-word nets and 861 select outputs
that the placer built on the far side), 272 the flow-control map's and 205
the arbiter's. The overflow fell mostly because M4 and M6 keep less in
reserve, a capacity that the counts show the band needs. What overflow is
left lies on M3 and M5 (375 each), at the partitions' inner-edge pins, which
stand two tracks apart in p4's views.

A second trial, t5, kept half of M2 in reserve and left half a register
between the stacked registers, to take M2 wiring out of the band's cells. Its
first global route overflowed by 1,575 (M4 402, M6 423, M2 249): the band's
horizontal tracks cannot give up that much of M2, so t5 was not kept.

Detailed routing of t4
----------------------

t4 was routed with seven rounds (``make route-top TOP_ROUTE_ROUNDS=6``), in
109 minutes at eight threads, beside the partition's runs, with a peak of
10.7 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38221.
   [INFO DRT-0199]   Number of violations = 13206.
   [INFO DRT-0199]   Number of violations = 12168.
   [INFO DRT-0199]   Number of violations = 3275.
   [INFO DRT-0199]   Number of violations = 1753.
   [INFO DRT-0199]   Number of violations = 1121.
   [INFO DRT-0199]   Number of violations = 916.

t3 had been routed with one round only (50,583 markers), so this is the
top's first route through several rounds. It converges, and more rounds are
the next step; 916 markers remained after the seventh.

The ECO stage then stopped in its first repair on a net that a marker left
open:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9380/Y' and net 'net9380' at grid (246525, 118275): found route to 1 pins, expected 2

The stage now takes the wires off every net that a router marker names (533
nets) before its incremental global route, so that those nets are routed
again from scratch, and passes the routed database on unrepaired if a repair
still stops. With that, the repair added 29 cells and routed 234 changed
nets again.

Partition p5: inner-edge pins and grid
--------------------------------------

p4's first round of detailed routing left most of its markers along the
south edge, where the 790 inner-edge pins stood two M5 tracks apart. p5
spaces them four tracks apart, over 152 um of the 201.7 um edge, and halves
the M5 strap pitch to 2.7 um for the rails' drop (``ilkn_port:ir``, 1.14%
against 0.5%, most of it on the rails and at the macros' clock buffers). M5
carried only 18% of p4's signal demand.

A first try of p5 also held the rows along the inner pins, and the north
rows over the banks' facing pin edges, to 60% with partial placement
blockages. Global placement treated them as full blockages: the strips came
out empty and the rows next to them filled to 76 to 80%.

.. code-block:: text

   row fill in 20 x 8 um bins after global placement, south edge (%)
   y\x     0   20   40   60   80  100  120  140  160  180
     8    67   76   80   78   80   79   78   79   77   70
     0    68    0    0    0    0    0    0    0    0   71

That try was stopped at its clock tree and the blockages were removed.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M4              388428        199312           51.31%             2 /  0 / 50
   M6              302147        159301           52.72%             2 /  0 / 29
   Total          1802047        817614           45.37%             6 /  4 / 120

What overflow is left lies over ``u_bank0_slice3``'s west edge, where the
east bank's read data crosses to the read engine. The first round of
detailed routing then left 42,849 markers (p4: 35,273) in 37 minutes, and
the second round was at 28,657 with 60% of its area done when the run was
stopped for p6. The wider pin pitch did not lower the first round's count.

A trial that kept half of M2 in reserve at global route, to keep long M2
wires out from among the cells' pins, overflowed by 1,020: the partition's
M4 and M6 are already half full and cannot take M2's wires. It was not kept.

Partition p6: port-register leaves
----------------------------------

p5's tree put a few port registers 44.5 ps after the registers' mean at SS
(sign-off allows 44.4 ps between any port register and the mean). All of
them hang on six leaf buffers. p6 moves each of those leaves' inputs to an
earlier net of the tree within 100 um, so that its latest port register
lands about 10 ps after the mean:

.. code-block:: text

   clock: leaf clkbuf_leaf_639_clk_core from 231.7 to 198.3 ps at its input, latest port register +44.5 ps
   clock: moved 6 leaf buffers of late port registers
   clock: ports slow pins 1359 mean 236.8 min 220.6 (-16.2) max 252.6 (+15.8) ps
   clock: ports fast pins 1359 mean 141.1 min 129.2 (-11.9) max 152.6 (+11.5) ps

p6 ran from its tree to the end of a bounded detailed route
(``make route-port PORT_ROUTE_ROUNDS=3``), then the final stages (the ECO
stage passed the database on unrepaired above 1,000 markers):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40903.
   [INFO DRT-0199]   Number of violations = 16863.
   [INFO DRT-0199]   Number of violations = 14213.
   [INFO DRT-0199]   Number of violations = 5552.
   [INFO DRT-0267] cpu time = 11:54:47, elapsed time = 01:40:41, memory = 14851.11 (MB), peak = 17496.09 (MB)

=============================== ============= ============= =============
Figure (flow's timer)           p4            p5            p6
=============================== ============= ============= =============
Overflow at global route        168           120           111
Setup at global route, SS       -41.5 ps      -174.5 ps     -69.7 ps
Hold at global route, FF        -5.7 ps       -5.0 ps       +0.8 ps
Router count after round 1      35,273        42,849        40,903
Router count after round 2      not run       not finished  16,863
Router count after round 4      not run       not run       5,552
Final setup SS / hold FF        -86.7 / -9.7  not reached   -162.4 / see sign-off
Cell area at global route       8,898 um2     8,954 um2     8,914 um2
=============================== ============= ============= =============

p5's setup at global route was set by one scan flop's output with 61 fF and
805 ps of slew on an unbuffered scan net (-174.5 ps); the next path read
-31.7 ps. p6's worst paths at global route run from ``tx_ready``, which
drives the load enables of the transmit output registers directly. At p6's
final database the receive path from ``u_rx.skid_count`` into
``u_rx.wr_channel`` misses by 162.4 ps through an INVx11 with 24 loads and
an OA211 on routed wires that no repair has reached. p6's routed layout is
``pictures/ilkn_port_route.png``.

Top IR: what the sign-off analysis draws at a partition
--------------------------------------------------------

t3's sign-off ``ir`` read 9.06% on VDD and 8.71% on VSS, each peak at the
middle of a partition. Its ``VDD.voltage.csv`` holds one row a partition, at
the partition's centre:

.. code-block:: text

   u_port0,VDD,M1,104.9040,169.7070,0.636578
   u_port1,VDD,M1,316.6320,169.7070,0.665289

OpenROAD's analysis (``src/psm``, ``ir_network.cpp`` and ``ir_solver.cpp``)
makes one node for each supply pin of an instance at the mean of its shapes,
joins it to the middle of each pin rectangle through 1 mOhm, and draws the
instance's whole current at that node. For a partition, each of the 13 M6
straps of a rail takes 11.4 mA at its middle, between two of the top's via
points, and reaches the top through 6 to 8 Ohm of M6 and one via stack. The
top's grid reaches each partition through 234 to 247 M6-M7 via arrays a
rail, so the figure is the model's and not the top's metal. The row
``ilkn_switch:ir`` now starts with ``tool:``.

The own check ``ir-partition-pins`` stands in. In a scratch copy of the
top's database it turns each partition's M6 pins into wires of the top and
loads them at the 481 points where the partition's own sign-off run draws
its current from its M6 pins (its M5-M6 vias), each with the current of the
partition's own map, at the power that the top's run gives the partition
(103.6 mW). The bumps, layer resistances and the other instances' power are
those of the sign-off run. On t3 with p4:

========= ===================== ================== ===============
Rail      Top at the partition  Partition's own    Sum (2.4%)
========= ===================== ================== ===============
VDD       1.51 to 1.65%         0.93%              2.58%
VSS       1.52 to 1.80%         1.14%              2.94%
========= ===================== ================== ===============

The top's own share stays within its 1.9%, and the band's cells read at most
1.28% (VSS, at ``u_fc_table7``). The sum misses the 2.4% at power-virus power
mostly through the partition's own drop, which p5 and p6 address with M5
straps every 2.7 um. Adding the two worst drops is pessimistic, since they
do not lie at one place. The check's negative case takes the M6-M7 vias off
``u_port0`` and fails as it must.

Flat timing: the scan inputs in func
------------------------------------

Flat timing's worst setup path (-166.4 ps) ran from ``scan_in[15]`` into a
partition's first scan flop's SI pin in func, where ``scan_en`` is held low.
The case value does reach the flop's SE pin, but the SDFHx1 Liberty gives SI
one setup and one hold check with no condition beside the two that depend on
SE, and OpenSTA keeps the unconditional one. Flat timing now reads a
func-mode false path from the ``scan_in`` ports to exactly the 20 SI pins
that they reach, after ``scan-inputs`` proves on the same netlists that each
scan input reaches only buffers, inverters and an SI pin whose SE is driven
from ``scan_en`` through buffers and an even number of inverters. On t3 with
p4, flat setup at SS is now -86.7 ps, inside the partitions as in the
partition's own run, and flat hold is unchanged at -13.6 ps at FF
(``p2_tx_ready`` into ``u_port2``).

Sign-off of p6 and t4
---------------------

p6 ran without drc, lvs and the RTL checks (``signoff run
signoff/ilkn_port.toml --only ...``, 24 minutes):

.. code-block:: text

   SIGNOFF FAIL ilkn_port (not signed off): 16 passed; failed: power, clocks; open: routing, ir, slack, electrical

``clocks`` failed only on its pending row, which no longer had anything to
cover: the port registers now sit within 43.6 ps of the mean at SS (p4:
56.3 ps), so the row ``ilkn_port:clocks`` was removed. The skew over all
registers rose to 125.5 ps (p4: 94.3 ps). ``power`` and ``ir`` stopped before
any analysis on the locked limits' new ``power.macro_mw = 0.0``:

.. code-block:: text

   power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

The command refuses a macro power of zero, so neither the drop of p6's
denser M5 straps nor the macros' own power under the workload was read. Both
rows start with ``tool:``. p4's run, with 2.5 mW added to each macro, read
0.93% and 1.14%.

========================== ======================== ========================
Check (sign-off)           p4                       p6
========================== ======================== ========================
Setup, SS                  -86.7 ps                 -162.4 ps
Setup, TT                  not read                 -33.4 ps
Hold, FF                   -9.2 ps                  -1.8 ps
Port registers, SS         56.3 ps                  43.6 ps
Slew over 320 ps, SS       333 pins                 373 pins
Router markers             27,147                   5,416
Traced shorts              5,710                    1,300
========================== ======================== ========================

t4's sign-off ran in groups from its own build folder, with p4's views and
p4's sign-off run beside it (``--only`` with its own ``--out``). The deck was
first started with one job and stopped after its first 23 windows (window0
to window22), which are the same windows as the first 23 of t3's run. Counted
in the deck's raw reports of those windows:

========================== =========== ===========
Deck rule, windows 0 to 22 t3          t4
========================== =========== ===========
V6.S.1-2-3                 6,454       0
M4.S.2                     466         2
M4.AUX.3                   140         0
M4.S.1                     132         4
M6.S.1                     104         2
========================== =========== ===========

The cut pitch on the core grid's M2-to-M7 stacks removed the V6 spacing
faults there, and the converged route removed most of the routing faults.

========================== ======================== ========================
Check (sign-off)           t3 (one round)           t4 (seven, then ECO)
========================== ======================== ========================
Setup, SS, func            -51.7 ps                 -46.0 ps
Setup, SS, scan_shift      -20.0 ps                 +42.3 ps
Hold, FF                   -13.4 ps                 -11.5 ps
Router markers (flow)      50,583                   498
========================== ======================== ========================

t4's worst setup path runs inside the arbiter (``u_arbiter.arb_grant[0]``
into ``u_arbiter.input_open[3]``), and its worst hold path from
``p0_tx_ready`` into ``u_port0``, as in t3. ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` pass, with the top's port registers within
19.7 ps of the mean and 40.2 ps of skew over its registers. ``power`` and ``ir`` stop on
``power.macro_mw = 0.0`` as at p6, 498 pins exceed the slew limit at SS (14
at TT and FF), ``levels`` fails on the partition's run, and ``goals`` could
not read the bench figures, since the group left the bench out. The deck was
started again with four jobs (``--only drc -j 4``, 48 minutes) and ran on
190 of the die's 946 windows:

.. code-block:: text

   OPEN  drc          3 of 22 items passed, 2894 s
   figures: drc_violations 1113, drc_stock_markers 158691

t3's run had 43,041 markers on its 190 windows, 35,832 of them V6.S.1-2-3;
t4 has none of that rule. The 1,113 left are M4.S.2 (373), M4.AUX.3 (303),
M4.S.1 (284), V4.S.1-2-3 (41) and smaller counts, at the router's remaining
markers.

What was not run
----------------

- The top was not built on p6's views: t4 ran while p5 and p6 were routing,
  on p4's. The next top build takes p6's views and the pins four tracks
  apart, which should clear the overflow left at the inner-edge pins.
- Neither level was routed to convergence. p6 stopped after four rounds by
  choice (``PORT_ROUTE_ROUNDS=3``), t4 after seven and the ECO's seven.
- The ECO stage's repair did not run on p6, which has more than 1,000 router
  markers, so the receive path's unrepaired routed nets set its setup.
- p6's sign-off left out drc and lvs (the layout has 5,552 router markers),
  and bench, coverage, mutants and gatesim, which CI and earlier whole runs
  cover on the unchanged RTL. t4's sign-off ran drc and a group of the layout
  and timing checks; routing, lvs and the RTL checks were not run on it.
- The own checks (flat timing, flat clocks, SLVT, scan shift, the top's drop
  at the partitions) were not run on t4 or p6; their figures are from t3 with
  p4.
- The clock trunk was not replanned.

Flat checks on t4 with p4
-------------------------

``make flat-timing flat-clocks`` on t4's sign-off netlist and extraction with
p4's: func setup -86.7 ps at SS (inside the partitions, as in p4) and hold
-11.1 ps at FF; ``clk_core`` insertion 594.2 ps at SS (t3: 610.5 ps), skew
110.7 ps over the registers alone and port registers 66.8 ps at SS (p4's
tree). scan_shift was not run, since make stopped on the func misses.
