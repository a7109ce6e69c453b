Top t6 on p6, the partition's reroute and macro row, and the own power check
=============================================================================

These runs rebuild the top on the views of partition p6, try to carry the
partition's detailed route on from p6's routed database, move the partition's
macro row to its north edge, and add the project's own power and drop check.
All runs are at eight threads.

Top t6 on p6's views
--------------------

t6 is the top of commit d2915db (the top scripts of t4, with ``repair_design``
added to the ECO stage) built from its floorplan in a scratch build folder on
the final views of p6, whose inner-edge pins are four M5 tracks apart. Its
ECO stage runs with the DRT-1231 retry of commit 7920747 and the eight ECO
rounds of commit dd2951a.

Global routing after the tree again reports 751 overflow, as t4 did. The
congestion report names the nets, and only one of the 751 lies in the band:

.. code-block:: text

   501 net:_34085_          (tie-low to cfg_addr[1:0] of all four partitions)
   125 net:trunk_west_net
   125 net:trunk_east_net
     1 net:u_xbar.out_data[549] (and one cfg, fc and bridge net each)

Synthesis leaves a single tie-low cell for the whole top. Its net joins the
``cfg_addr[1:0]`` pins of the four partitions (the bridge writes words only)
and crosses the partitions, where no track is free below M7, so every gcell
on its path over a partition overflows by one. The two trunk branches run
north over the southern partitions; the global router assigns them to M5,
where the partitions leave no capacity, and the detailed router takes them
on M7, as t4's routed database shows (about 75 um of M7 each). The earlier
record put t4's 751 at the partitions' inner-edge pins, which the report does
not bear out. The top's placement now gives each constant pin a tie cell of
its own (``repair_tie_fanout``, tried on t6's placed database: 16 tie-low and
3 tie-high cells in place of one each). t6 was started before that change.

Detailed routing converged faster than t4's (router's count after each
round):

=============== ======= ======= ======= ======= ======= ======= ======= =======
Round           0       1       3       6       9       12      17      19
=============== ======= ======= ======= ======= ======= ======= ======= =======
t4 on p4        34,621  12,889  3,268   916     n/r     n/r     n/r     n/r
t6 on p6        33,448  11,981  2,398   505     214     134     187     98
=============== ======= ======= ======= ======= ======= ======= ======= =======

.. code-block:: text

   [INFO DRT-0195] Start 20th guides tiles iteration.
       Completing 100% with 74 violations.
   route: 74 violations after detailed routing

From the ninth round on, each round took six to twenty minutes for a few
markers, most of it in one worker (one core busy): t6's route ran for more
than four hours at the flow's 20 rounds. The ECO's route therefore has a
bound of its own, eight rounds (``TOP_ECO_ROUNDS``).

Setup at the global route after the tree is -92.3 ps at SS, where t4 had
+6.8 ps. The failing paths enter the partitions at ``tx_ready``:

.. code-block:: text

   Startpoint: p2_tx_ready (input port clocked by clk_core)
   Endpoint: u_port2 (rising edge-triggered flip-flop clocked by clk_core)
                           400.00  957.43 v input external delay
                          -203.73  885.04   library setup time
                                   -92.28   slack (VIOLATED)

p6's view asks for ``tx_ready`` 105 ps earlier than p4's did (its setup
arc at SS is 195.1 ps, p4's 90.2 ps), because p6's own
paths from ``tx_ready`` into the transmit output registers were not
repaired: its ECO stage passed the routed database on at 5,552 markers
(``ilkn_port:slack``, -33.4 ps at TT on that path). The top cannot
recover that inside its 400 ps pin budget. It needs the partition's ECO.

The route ended at 74 markers after 4 hours 13 minutes, too late for the
ECO, final database and sign-off run of t6 to be part of this record. Its
figures are those of the route and of the global route. Its routed layout
is ``pictures/ilkn_switch_route.png``, where the trunk branches and the
tie-low net show as vertical M7 wires over the partitions. On the routed
wires the flow's timer reads setup -104.8 ps at SS (TNS -4,446 ps) and hold
-8.0 ps at FF, before any ECO.

Partition: routing on from p6's routed database
-----------------------------------------------

p6's route stopped after four rounds with 5,552 markers. A stage that ran
the router again on that routed database (``detailed_route`` on the routed
wires, up to 20 rounds) first stopped after six minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_read_engine.xbar_out_data\[30\]$_DFF_P_/SE does not have access point

The stage then took that pin's net off and started again, which went
through. But the router's rounds did not converge from the routed database:

================= ========== ========== ========== ==========
Round             0          1          2          3
================= ========== ========== ========== ==========
Markers           9,174      9,164      9,163      8,031
================= ========== ========== ========== ==========

where the first route's fourth round had taken 14,213 to 5,552. The run was
stopped and the stage taken out of the flow. The retry on DRT-1231 stays in
both levels' ECO stages (``flow/lib/droute.tcl``), and the partition's ECO now
takes the wires off the nets that markers name, as the top's does, so that it
can repair a database with up to 3,000 markers.

Partition: where the markers are
--------------------------------

p6's 5,552 markers, counted in bins of 20 by 8 um (x across, y up; the
inner-edge pins are on the south edge from 25.1 to 176.6 um, the macro row
from 18.9 to 52.5 um):

.. code-block:: text

   y\x  0   20   40   60   80  100  120  140  160  180  200
    64    0    2    1  102   99   10    0    0   11    0    0
    56    0    1    0  143  284   10    4   10   11    1    0
    48    0    2    4  115  191    0    4    0    0    2    0
    40    0    0   10    1    0    0    0    0    0    0    0
    32    0    0    3    0    0    1    0    0    0    0    0
    24    0    0    0    1    0    0    1    0    0    0    0
    16    0    2    0  501  465   23   41    0    4    0    0
     8    0   18    0  497  469  299  478   18    2    0    0
     0    0    0    0  179  391  439  662   32    8    0    0

Cell fill of the same bins after placement is even, 56 to 66% along both
strips, so the markers follow routing demand and not density: the centre of
the south strip is where the inner-edge pins' nets and the macros' data
buses, whose pins face the centre line, meet. With the macros centred the
logic has two strips of 19 um each.

Trial p8 puts the macro row along the north edge (36.45 to 70.05 um), so the
logic south of it is one region of 35 um:

================================ ============ ============
Figure (flow's timer)            p6           p8
================================ ============ ============
Overflow after the tree          111          74
Setup at that global route (SS)  -69.7 ps     -31.0 ps
Hold at that global route (FF)   +0.8 ps      -16.9 ps
Markers after rounds 0 to 3      32,447       31,242
                                 16,328       14,214
                                 13,756       13,614
                                 5,428        4,386
Markers left (router's count)    5,552        4,521
================================ ============ ============

p8's 4,521 markers, in the same bins:

.. code-block:: text

   y\x  0   20   40   60   80  100  120  140  160  180  200
    64    0    0    0    6    0    0    0    0    0    0    0
    56    0    0    0    0    0    0    0    0    0    0    0
    48    0    0    1    0    1    0    1    0    0    0    0
    40    0    0    0    2    0    0    0    0    2    0    0
    32    0    7    8  405  742   36  152    3    1    0    0
    24   11   15    1  276  744   46  136    1    2    1    0
    16    0    6    1  131  430   50   37    0    8    3    0
     8    0    0    1  142  234   89   86    6    2    1    0
     0    0    0    0   27  162   84  412    4    4    1    0

The north strip is clean now, but the markers moved with the macros instead of
leaving: they sit under the four middle macros, from 60 to 140 um, where the
pins of slices 2 and 3 of both banks face the centre line and the logic that
they serve meets the middle of the inner-edge pin group. The macro row's
height was not the cause; the pins that all face one place are. The next
floorplan to try turns the middle macros' pins away from the centre, or
spreads the inner-edge pins that those slices serve. p8 was not taken further
than its route and is not in the flow. Its routed layout is
``pictures/ilkn_port_route_p8.png``.

Own power and drop check
------------------------

signoff 1.6d still refuses the locked ``power.macro_mw = 0.0``. ``make
power-ir`` stands in: it simulates each routed level under the bench's
workload run (Verilator, a VCD over the measurement window), sums the
partition's power at TT with each macro at its view's power, solves both
rails from the partition's M6 supply pins at 1 and 1.25 times that power,
and adds the top's own cells to four partitions. Every pin of the partition
takes its activity from the simulation, except 9,574 clock pins (the
clock's) and 1,556 pins on the macros' read data, which the VCD reader does
not annotate (under 1 mW).

.. code-block:: text

   power-ir: total 87.27 mW (internal 69.92, switching 16.25, leakage 1.100, clock network 8.35)
   power-ir: macros 49.56 mW (6.19 mW a macro, 56.8% of the total), the rest 37.71 mW
   power-ir: VDD 0.748% at 1x and 0.935% at 1.25x, limit 0.50% at 1x (0.625% at 1.25x), MISS
   power-ir: VSS 0.693% at 1x and 0.866% at 1.25x, limit 0.50% at 1x (0.625% at 1.25x), MISS
   power-cut-straps: removed 148 M5 straps
   power-ir: VDD grid is not connected: PSM-0069
   power-ir: negative case failed as it must

The drop is 0.5 to 2 mV over most of the partition, with a few spikes. The
worst, 5.2 mV at x 57.5 um, y 36.5 um, lies in the gap between macros
``u_bank0_slice1`` and ``u_bank0_slice2``, on a cluster of ten BUFx10 and six
BUFx3 repair buffers within 3 um, which drive the write-data registers
``u_voq.buf_write_data`` toward the macros. Spreading those buffers (padding
on the large repair buffers) is the fix, and it needs the partition placed
again; it is not in p6 or p8.

At the top, t4's own cells and tables draw 81.17 mW (the eight tables
36.03 mW). With four partitions of p6 the block draws 430.25 mW, where the
plan estimated 180 mW; at 2.5 mW a macro it would be 295.99 mW.

What was not run
----------------

- t6's sign-off run, its flat timing and clocks, its deck and lvs, and its
  pictures: the route's last rounds took the time.
- The partition's ECO on p6 or p8: both routed databases keep more than
  3,000 markers, so the stage passes them on unrepaired, and p6's setup
  misses (-162.4 ps at SS) stand.
- The tie-cell change of the top's placement was tried on t6's placed
  database only, not in a run of the flow.
- ``power-ir`` at the top solves no drop. The top's own drop is still the
  t3 figure of ``ir-partition-pins``, which cannot run while sign-off's ``ir``
  stops on the locked macro power.
- The partition's IR hot spot was found, not fixed.
