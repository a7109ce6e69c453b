Top: final database, GDS and the first sign-off runs
====================================================

Two top builds, both at ``THREADS=8`` with one round of detailed routing
(``TOP_ROUTE_ROUNDS=0``), and the top's first ``signoff run`` in full.

t1: the first pass carried to GDS
---------------------------------

The first pass (run record ``2026-12-21-top-back-end``, built on partition
views written from the partition's global-route database) had stopped in its
ECO stage:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7247/Y' and net
   'net7247' at grid (231705, 100605): found route to 1 pins, expected 4

Repair on the routed database starts an incremental global route, which
rebuilds each touched net from its wires, and a net that the router left
open cannot be rebuilt. The ECO stage (``flow/ilkn_switch/eco.tcl``) now
repairs only a database with at most 1,000 router markers, and otherwise
passes the routed database on unrepaired and says so in its log and report
(``eco: not run, the routed database has 47710 router markers``). Fill,
final database, DEF, netlist and extraction followed, the GDS merge (cells,
and the partition's final GDS under the four instances) wrote 148 cells with
no error, and ``make bumps-top`` wrote the bump source points: 68 pads a rail
on a 25 um checkerboard, 816 points a rail. The points now reach sign-off
through ``signoff/ilkn_switch.bumps.toml``, which the make stage writes and
sign-off's ``rebuilt`` check compares with the committed copy.

Final report of t1 (flow's timer): setup -105.7 ps at SS, hold -32.8 ps at
FF, 47,710 router markers. The scan shift simulation (``make scan-sim-top``)
passed on its final netlist with the partition's final netlist linked in: 20
chains and 39,410 flops shift (16 chains of 2,082 or 2,083 flops in the
partitions, three of 1,944 or 1,945 in the band on ``clk_core`` and one of
257 on ``clk_fabric``), and its three negative cases failed as they must.
It passed again, with the same chains, on t2's final netlist below with the
second-pass partition's netlist linked in.

The first ``signoff run signoff/ilkn_switch.toml -j 6`` on t1 ended without a
verdict after about 20 minutes: the kernel stopped the sign-off process at
43 GB of memory (``Out of memory: Killed process 24522 (python3)
total-vm:47767928kB, anon-rss:43211544kB``), while it traced the routed
wires (check ``routing``) and the DRC windows. Its checks that finished
before that showed two faults in the top's grid:

.. code-block:: text

   FAIL  grid         4 of 7 items passed, 472 s
     fail pins: 52 supply pins are on no net of their kind (global_connect ties cells
          that were added late): trunk_south_0/VDD, trunk_south_0/VSS, trunk_south_1/VDD, ...
     fail connected/VDD: 294 pins and shapes are cut off: u_fc_table0.u_macro/VDD, ...
   FAIL  macros       10 of 11 items passed, 1011 s
     fail supply/fakeregfile_128x64: 13 faults: u_fc_table0.u_macro/VDD does not reach
          the grid of VDD, ...

Diagnosis, read from the database: the trunk and band-tap buffers are set
``dont_touch`` to keep repair off them, and ``global_connect`` passes over
such cells, so the later calls never tied their supply pins. Over the tables
the grid had M5 straps joined to the M7 straps, but M5 and M7 both run
north, so they met only where an M7 strap happened to lie on an M5 one:
table 0 had 176 M4-to-M5 vias on VDD and no path from M5 upwards.

Fixes: ``global_connect`` right after the trunk is built, before the cells
are kept from repair (``flow/ilkn_switch/cts.tcl``); M6 straps of 0.288 um at
5.4 um across each table, joined to M5 below and to M7 above with the V6 cut
pitch of the partitions' connection (``flow/ilkn_switch/pdn.tcl``).

t2: the top rebuilt on the partition's final views
--------------------------------------------------

The top was then built again from its floorplan with both fixes, against the
final views of the first-pass partition (``build/ilkn_port/views``, written
from ``6_final.odb`` one corner per session). Memory for sign-off was capped
with a cgroup, so that the kernel could not stop the routers running beside
it.

=============================== ================ ================
Figure                          t1               t2
=============================== ================ ================
Partition latency in the views  258.9 ps (grt)   260.2 ps (final)
Band insertion, SS              542.5 ps         542.1 ps
Setup after the tree, SS        -94.1 ps         -136.9 ps
Overflow at global route        5,894            6,953
Setup at global route, SS       -102.2 ps        -143.6 ps
Hold at global route, FF        -34.7 ps         -25.9 ps
Router markers after one round  47,710           50,825
Final setup SS / hold FF        -105.7 / -32.8   -166.7 / -30.9
=============================== ================ ================

The overflow grew by about 1,000 because the new M6 straps over the tables
take M6 tracks at the band's ends (M6 630 against 576). Setup is worse on the
final views because they carry the partition's routed clock-to-output and
its ``tx_ready`` input arcs: the worst paths run from ``pN_tx_ready`` into the
partitions' ``tx_ready`` pins.

Sign-off of t2
--------------

``signoff run signoff/ilkn_switch.toml`` was started three times on t2, the
first two beside the partition's routers and sign-off, the last alone with
3 cores and a 45 GB cap. None reached a verdict: each time the sign-off
process grew after its ``ir`` item, while the routed wires were traced for
``routing`` and the deck ran, and was stopped by the kernel at the cap:

.. code-block:: text

   Memory cgroup out of memory: Killed process 7336 (python3) total-vm:48971260kB,
   anon-rss:45206836kB

   07:20:59 13 GB routing rtl ir
   07:22:59 32 GB routing drc rtl
   07:24:29 43 GB routing drc rtl

A run of the checks that had not been reached, without ``routing``
(``--only mutants,gatesim,rtl,drc,lvs,clocks,sdc,constrained,exceptions,record``,
own output folder), was stopped the same way at 43 GB while it ran the deck
and traced the wires for ``lvs``. The partition's full run, with 30,424
router markers, peaked at 14.9 GB. ``routing``, ``drc`` and ``lvs`` of the top
therefore stand in ``signoff/pending`` with reasons that start with
``tool:``, and the flow's own count of router markers (50,825 after one
round) stands in for them.

That run had finished ``gatesim`` first, and it failed all 24 items:

.. code-block:: text

   [0] %Error: port_rx.sv:325: Assertion failed in
       ilkn_switch_tb.dut.u_u_port0.u_rx.skid_overflow_check: 'assert' failed.
   [0] %Error: port_remap.sv:82: Assertion failed in
       ilkn_switch_tb.dut.u_u_port0.u_remap.write_spacing_check: 'assert' failed.

At the top, sign-off simulates the partitions as RTL from random starts, and
four concurrent assertions of the partition fired at time 0 on random
register values, before any reset (listed as a known weakness since the
first pass). They now wait for a first reset, as the arbiter's and the read
engine's checks already did (commit ``61e1f68``, listed in the plan's RTL
freeze section; simulation only). ``gatesim`` then passed 24 of 24 items
(``--only gatesim``, own output folder, 369 s), and CI passed on a clean
clone of that commit (``ci: 6 passed, 0 failed``, 12.6 minutes).

The results of the checks that finished, over these runs:

============ ====== ==========================================================
Check        Result Figure or reason
============ ====== ==========================================================
lock, design pass   and rebuilt passes: the bump sources equal the committed copy
size         pass   36,901 synthesized cells
structure    pass   listed constant outputs and unread inputs only
equiv, rtl   pass   6 of 6 items each
crossings    pass   9 of 9 items
placement    pass   4 of 4 items
bench        pass   16 of 16 runs
coverage     pass   3 of 3 items
gatesim      pass   24 of 24 items, after the assertion change
power        pass   4 of 4 items
corners      pass   and parasitics pass
grid         fail   three tables' pins cut off (110 on VDD, 56 on VSS)
macros       fail   3 faults, the same three tables
ir           error  VDD and VSS are not in one piece (check grid)
electrical   fail   561 pins over the slew limit at SS, worst 1,313 ps
slack        fail   setup -157.5 ps at SS (``p1_tx_ready`` to ``u_port1/tx_ready``),
                    hold -40.2 ps at FF (``p2_tx_ready`` to ``u_port2/tx_ready``)
mutants      pass   2 of 2 items, in CI (``make ci``)
clocks       pass   16 of 16 items (``--only rtl,clocks,sdc,constrained,exceptions``)
sdc          pass   23 of 23 items, and constrained and exceptions pass
routing      none   stopped at the machine's memory (``tool:``)
drc, lvs     none   stopped at the machine's memory (``tool:``)
============ ====== ==========================================================

The grid now leaves three tables cut off, against eight before. Where a
table's M6 straps find no M7 strap of a rail within the table's halo, that
rail stays cut off; the straps need to reach past the halo, or the tables
need M7 straps of both rails over them. Every miss stands in
``signoff/pending`` with its figure.

Own checks on the final databases
---------------------------------

``make own-checks`` read the top's final netlist and extraction as sign-off
wrote them in its run on t2 (kept aside, ``FLAT_TOP_DIR``), with the
partition's final netlist and extraction from its second-pass sign-off run
(run record ``2026-12-21-partition-clock-and-repair``), so the assembled
block is the t2 top around the second-pass partition, whose LEF is that of
the first pass. Two sessions at a time, about six minutes each.

.. code-block:: text

   flat-timing: func slow setup WNS -120.7 ps, limit 0.0 ps, MISS
   flat-timing: func slow hold WNS 10.7 ps, limit 0.0 ps, ok
   flat-timing: func fast setup WNS 59.9 ps, limit 0.0 ps, ok
   flat-timing: func fast hold WNS -19.1 ps, limit 0.0 ps, MISS
   flat-timing: scan_shift fast hold WNS -20.8 ps, limit 0.0 ps, MISS
   flat-clocks: func slow clk_core skew over registers alone 88.8 ps
   flat-clocks: func slow clk_core insertion 617.6 ps, limit 600.0 ps, MISS
   flat-clocks: func slow clk_core skew 198.5 ps, limit 100.0 ps, MISS
   flat-clocks: func slow clk_core port-register skew 50.2 ps, limit 35.0 ps, MISS
   flat-clocks: func fast clk_core insertion 424.0 ps, limit 600.0 ps, ok
   flat-clocks: func fast clk_core port-register skew 38.4 ps, limit 35.0 ps, MISS
   slvt-share: all 943 of 222952 cells SLVT, 0.42%, limit 35.0%, ok
   floorplan-figures: partition starting utilization 53.689 %, limits 52.500 to 54.000 %, ok

The flat setup miss is the partition's own (``u_port3/u_bist.bist_active``
into a macro's write data); the top's ``tx_ready`` paths are less bad flat
than on the views. The flat hold misses run from the top's ``pN_rx_data``
pins into the partitions' receive registers, which the partition's budget
(input delay 0 for hold at its pin) does not cover once the top's port
buffer and the top's tree are added. The skew figure counts the macros'
clock pins, which are clocked ahead on purpose; over the registers alone it
is 88.8 ps at SS. Insertion is 17.6 ps over the budget at SS, from the
trunk's 271.8 ps and the partition's 278.2 ps mean plus the spread. Each
check's negative case failed as it must. The misses stand in
``signoff/pending`` under ``flat_timing`` and ``flat_clocks``.
