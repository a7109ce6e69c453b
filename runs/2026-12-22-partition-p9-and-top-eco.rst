Partition p9 with the macros paired by slice, and the top's ECO on t6
=====================================================================

These runs rebuild the partition with its macro row along the north edge and
its macros paired by slice (p9), and take top t6 (on p6's views) through its
ECO stage three ways. All runs are at eight threads except the two top ECO
trials t6e and t6f, which ran at six beside p9's route.

Partition p9: where the long nets were
--------------------------------------

The last record found p6's and p8's router markers where the middle macros'
pin edges face the centre line. ``make partition-traffic`` (new,
``scripts/partition_traffic.tcl``) counts, on the database after global
route, the nets whose pins reach 15 um or more past a vertical cut line on
both sides, by driver and load type. On p6, at the centre line:

.. code-block:: text

   Nets reaching 15.0 um past each cut on both sides, by driver -> loads
                                      x=50  x=75 x=100 x=125 x=150
   TOTAL                               232   522   455   531   178
   macro.rdata_out -> AO21 XOR2         56   127   171   117    57
   BUF -> macro.wdata_in                 0   118   172   113    64

A slice holds the same 64 bits of the 256-bit word in both banks. With bank 0
west of the centre line and bank 1 east, every bit's read select (AO21) and
BIST compare (XOR2) joined a macro in each half, and every write bit fanned
out to a macro in each half: 192 read-data and 172 write-data nets crossed
the centre line at length, and more crossed the cuts between the slices.

p9 stands the row along the north edge, as p8 did, and pairs the macros by
slice from west to east (bank 0 slice k, MY, then bank 1 slice k, R0), so that
the pin edges of a pair face each other across one channel
(``flow/ilkn_port/floorplan.tcl``). On p9:

.. code-block:: text

                                      x=50  x=75 x=100 x=125 x=150
   TOTAL                               202   438   324   463    98
   BUF -> macro.wdata_in                 0     1    32     0     0

No read-data net crosses a cut at length any more; the 32 write nets are the
buffered word from the queues to the pairs east of the centre.

Partition p9: global route
--------------------------

====================================== ========= ========= =========
Figure (flow's timer, after the tree)  p6        p8        p9
====================================== ========= ========= =========
Global-route overflow                  111       74        81
Setup at SS                            -69.7 ps  -31.0 ps  -54.4 ps
Hold at FF                             +0.8 ps   -16.9 ps  +5.1 ps
Hold buffers from the tree's repair    1,945     2,446     2,107
Instances                              48,008    48,680    48,446
====================================== ========= ========= =========

The overflow stays at about the same small figure: 45 gcells, at the lower
corners of the pair channels' pin edges (x 66, 83 to 85 and 116 um, y 34 to
39 um) and along one M6 row over the macro ``u_bank1_slice1`` (y 53 um). The
worst setup paths at global route run from ``u_bist.bist_active``, which
selects the BIST word for all 512 write bits, into the two macros of slice 3
at the east end (-54.4 ps), and from ``u_rx.skid_count`` into
``u_rx.wr_channel`` (-11.4 ps). Port-register skew after the tree is 33.0 ps
at SS (-15.9 to +17.3 ps about the mean), within the 44.4 ps limit.

Partition p9: detailed route
----------------------------

``make route-port PORT_ROUTE_ROUNDS=9`` (ten rounds). Router's count after
each round:

====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6       7       8       9
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
p6     32,447  16,328  13,756  5,428   n/r     n/r     n/r     n/r     n/r     n/r
p8     31,242  14,214  13,614  4,386   n/r     n/r     n/r     n/r     n/r     n/r
p9     29,028  12,645  11,729  3,138   1,747   1,250   1,024   817     746     659
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The route took 2 hours 21 minutes at eight threads (the router's own count,
2 h 15 min for its rounds), with a peak of 17.3 GB. It leaves 659 markers,
a ninth of p6's four-round count, and they no longer gather at the inner
edge (bins of 20 by 8 um, x across, y up; the macro row spans 36.45 to
70.05 um):

.. code-block:: text

      y\x    0   20   40   60   80  100  120  140  160  180  200
        64    0    0    0    0    0    0    0    0    0    0    0
        56    0    0    0    0    0    0    0    0    0    0    0
        48    0    0    0    0    0    0    0    0    0    0    0
        40    0    0    0    2    0    0    0    0    0    0    0
        32    0    0    0   78  285   94    5    0    0    0    0
        24    0    0    0    4  102    2    0    0    0    0    0
        16    0    0    0    0    3    0    0    0    0    0    0
         8    0    0    0    0    0    0    0    0    0    0    0
         0    0    0    0    0    8    0   76    0    0    0    0

Most of them (M2 end-of-line keep-out 108, M2 shorts 91, M4 keep-out 72, M3
keep-out 60) lie just under the row from 60 to 120 um, below the pin edges of
slice 1's pair and the west side of slice 2's pair, where the read data of
those slices (``buf_read_data`` and the slices' ``read_data``, 120 marker
sources) turns south out of the pin channels. The router was still taking
about a hundred markers a round off when its ten rounds ended.

Partition p9: ECO, final database and sign-off
----------------------------------------------

p9's routed database was the first with few enough markers for the
partition's ECO stage to repair it. The repair went through (slew on 133
nets with 62 buffers, 200 hold buffers, setup to +0.3 ps on the extracted
wires), and 1,615 nets were unrouted for the incremental route. That route
then reported markers by the hundred thousand:

.. code-block:: text

   eco: unrouted 1615 nets
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 935712 violations.
       Completing 60% with 1494220 violations.
       Completing 100% with 2427949 violations.

with the router warning 'marker bloat 4x width but could not find two grids
to add marker cost' on the same few nets again and again. The stage's script
of commit b8784d5, which ran the incremental global route before setting the
routing layers, gave the same 935,712 at 30% on the same database (run
stopped), so the change of commit 43270c9 is not the cause. The cause was
found afterwards: the stage extracted the routed wires in its own session,
which drops the router's patches, as the top's flow already notes. With the
extraction in a session of its own (commit 0d2a2fe, trial p9f on the same
database) the first round stood at 18,624 at 30% and ended at 49,955, and the
second round was at 39,195 at 20% when the trial was stopped for lack of
time; the ECO route still does not converge, and p9f gave no database. The stage was stopped and p9 went on from its routed
database with ``PORT_ECO=off`` (commit e79ae3c), so its final database is
unrepaired.

On the final database (flow's timer): setup -102.4 ps at SS, hold -28.4 ps
at FF. Sign-off on p9 (``signoff run signoff/ilkn_port.toml -j 4``):

.. code-block:: text

   PASS  design, size, structure, equiv, crossings, placement, grid, parasitics,
         corners, macros, coverage, exceptions, constrained, clocks, sdc, bench,
         rtl, mutants, goals (19 checks)
   OPEN  lvs          6 of 7 items passed
         fail shorts: 58 shorts: VDD to _15408_ to _26935_ to net4742, VSS to _05649_ ...
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 425 pins over; worst _39650_/B 0.7937 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
         fail setup/func/SS: -0.10242 ns, u_bist.bist_active$_SDFF_PP0_/QN to u_buffer.u_bank1_slice3.u_macro/wdata_in[17]; 217 of 17876 endpoints miss
         fail output_setup/func/SS: -0.019973 ns, u_rx.rx_ready$_SDFF_PP0_/QN to rx_ready
         fail hold/func/FF: -0.028383 ns, u_remap.g_entry[44].value[3]$_DFF_P_/QN to u_remap.g_entry[19].value[8]$_DFF_P_/SI; 95 of 17876 endpoints miss
   OPEN  routing      4 of 32 items passed
   OPEN  drc          3 of 8 items passed
         M4.S.2 14, M4.AUX.3 4, M4.S.1 4, M5.S.2 2, V5.S.1-2-3 2 on 36 of 168 windows
   OPEN  power, ir    stop on the locked power.macro_mw = 0.0 (tool: rows)
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=bist,mem_fault=u_port2.u_buffer.u_bank1_slice3 ...: BENCH FAIL
   FAIL  record       14 of 18 items passed
   SIGNOFF FAIL ilkn_port (not signed off): 19 passed; failed: gatesim, record;
         open: routing, power, ir, drc, lvs, slack, electrical

The clocks check passes; the port registers' clock arrivals on the final
database span -28.4 to +35.5 ps about their mean at SS (p6: +43.6 ps).

The gatesim miss was the bench, not the netlist. In the BIST run with two
faults, the partition's macro fault was never injected (BIST_RESULT 0x20
where 0x420 was expected): sign-off's netlist simulation flattens the
partition netlist under a level of its own (``signoff_place``) and renames
its instances (``u_buffer.u_bank1_slice3.u_macro`` becomes
``u_u_buffer.u_bank1_slice3.u_macro``), so the macro model's contiguous
match of ``u_port2.u_buffer.u_bank1_slice3`` found nothing. The model now
matches the names of the fault's path in order, each a whole name, and the
bench names the macro by partition and slice (``u_port2.u_bank1_slice3``).
On the RTL the fault run and its negative case pass as before; on p9's
netlists, ``signoff run signoff/ilkn_port.toml --only gatesim``:

.. code-block:: text

   fakeregfile_128x64: u_port2.u_bank1_slice3:stuck0:37:12 fault in ilkn_switch_tb.dut.u_port2.u_u_buffer.u_bank1_slice3.u_macro
   [7333] BIST_RESULT 0x00000420
   PASS  gatesim      24 of 24 items passed, 503 s

``record`` fails because ``runs/signoff.csv`` holds the figures of an
earlier run; ``--record`` is kept for a passing run.

``make power-ir`` on p9 (the partition's part; the top was not run):

.. code-block:: text

   power-ir: total 86.66 mW (internal 69.66, switching 15.90, leakage 1.094, clock network 8.36)
   power-ir: macros 49.56 mW (6.19 mW a macro, 57.2% of the total), the rest 37.10 mW
   power-ir: VDD 0.629% at 1x and 0.787% at 1.25x, limit 0.50% at 1x (0.625% at 1.25x), MISS
   power-ir: VSS 0.507% at 1x and 0.634% at 1.25x, limit 0.50% at 1x (0.625% at 1.25x), MISS

The drop fell from p6's 0.748% and 0.693%. The cluster of BUFx10 repair
buffers on the write data that was p6's worst spot is gone with the pairs;
the worst spot is now at x 18.1, y 68.0 um, among the input and hold
buffers of the receive pins in the channel between the macros of slice 0.
Its cause was not analysed; it was found, not fixed.

The routed layout is ``pictures/ilkn_port_route_p9.png``.

Top t6: the ECO stage
---------------------

t6's routed database (74 markers, setup -104.8 ps at SS and hold -8.0 ps at
FF on the flow's timer) went through the ECO stage of commit dd2951a, which
ran ``repair_design`` before setup and hold repair:

.. code-block:: text

   eco: before slow setup -104.8 ps (188 paths), hold 16.8 ps (0 paths)
   eco: before fast setup 28.5 ps (0 paths), hold -8.0 ps (10 paths)
   eco: 216 cells added
   eco: 582 nets to route again
   eco: 68 violations after routing
   eco: after slow setup -1069.8 ps (218 paths), hold 23.9 ps (0 paths)
   eco: after fast setup -812.0 ps (187 paths), hold 3.3 ps (0 paths)

The worst paths after it have wire delays of 0.6 to 1.2 ns. Comparing the
extracted nets before and after, 22 of the rerouted nets grew to twice their
capacitance or more; ``net8885`` (a BUFx24 in the band driving two cells
105 um east of it) went from 28.8 fF and 2.9 kOhm to 72.1 fF and 15.7 kOhm,
and its new route runs north out of the band and round the northern
partitions through the die's margin to x = 4 um, y = 207 um, mostly on M2 and
M3. ``repair_design`` had warned that it has no parasitic estimate and uses
wire-load models (EST-0027), and it added 204 of the 216 cells; and the
stage's incremental global route ran without the capacity reserves that the
global route stage sets.

Both were changed at once (commit 43270c9): the top's ECO no longer runs
``repair_design``, and both levels' ECO stages route the changed nets with
the layers and reserves of their global route stage. The same routed
database through that stage (t6e):

.. code-block:: text

   eco: 12 cells added
   eco: 229 nets to route again
   eco: 88 violations after routing
   eco: after slow setup -104.3 ps (169 paths), hold 23.7 ps (0 paths)
   eco: after fast setup 29.0 ps (0 paths), hold 2.9 ps (0 paths)

No rerouted net grew more than about half again. The remaining setup misses
all enter the partitions at ``tx_ready`` (p6's view, as in the last record);
the repair cannot move them from the top's side. Sign-off's slack and
electrical checks on t6e's final database (``--only
slack,electrical,clocks``):

.. code-block:: text

   OPEN  slack        40 of 42 items passed
         fail setup/func/SS: -0.091209 ns (at least 0), p3_tx_ready to u_port3/tx_ready; 169 of 15818 endpoints miss
         fail setup/func/TT: -0.00194 ns (at least 0), p3_tx_ready to u_port3/tx_ready; 1 of 15818 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 547 pins over; worst _64815_/B 0.8713 ns (at most 0.32)
         fail slew/func/TT: 9 pins over; worst _64815_/B 0.8034 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

Hold now passes at every corner and mode at the top. The worst slew is on
the ``test_mode`` input, which drives the four partitions and two band cells
with no buffer: the flow's constraints hold ``test_mode`` at 0 by case
analysis, and ``buffer_ports`` and ``repair_design`` skip such a net. The
other 545 pins at SS are long band nets (scan inputs, table mask outputs)
that the global route's estimate had met and that the routed wires miss by
up to 130 ps; without ``repair_design`` the ECO leaves them.

A third pass (t6f) ran ``repair_design`` again, with the reserves set: it
added the same 216 cells, routed the same 582 nets again and ended at the
same -1069.8 ps, so the reserves make no difference and ``repair_design``
on the routed database is the cause. The slew misses need a repair that
sees the routed wires, or buffers placed before routing: the next top run
buffers ``test_mode`` at placement, and the ECO's slew repair is open.

The top's placement now frees ``scan_en`` and ``test_mode`` from their case
analysis while it buffers the ports and repairs slew (commit 30a39d9). Placed
again from t6's floorplan with that script (t6p, placement only),
``test_mode`` drives a BUFx4 input buffer, then a BUFx16f and a BUFx24 into
the four partitions, where t6 left the partitions' pins on the port's own
net. t6p was not routed.

Open after these runs
---------------------

- The partition's ECO route: 49,955 markers after its first round with the
  extraction in its own session (2.4 million before); until it converges,
  p9's final database has no repair:
  setup -102.4 ps at SS (``u_bist.bist_active`` into the slice-3 macros),
  hold -28.4 ps at FF (scan inputs of the remap entries), 425 slew pins.
- p9's 659 router markers under the pairs of slices 1 and 2.
- The top on p9's views: not built in these runs. Its ``tx_ready`` misses
  wait for a repaired partition.
- The top's slew misses on routed band nets: the ECO no longer runs
  ``repair_design``, and nothing else repairs them.
- The partition's drop (``make power-ir``): 0.629% on VDD against 0.5%.
