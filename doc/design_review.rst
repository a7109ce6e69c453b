Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had taken no part in it and who read only the requirements and the plan. They
worked concrete cases through it and reported the faults that they could
show. The plan was fixed for every finding below. A second review of the
fixed plan found six more cases, listed after the table.

Bench runs are named by their ``+test`` plusarg. Sign-off checks are named as
the ``signoff`` command names them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The arbiter sees requests about three cycles old, so a 1-word burst is
       granted again from the same stale request and the next burst collides
       with another input's at the output select.
     - serious
     - Requests carry the number and word counts of the complete bursts
       waiting. The arbiter tracks grants not yet reflected, grants only
       against bursts still shown waiting, and grants an open head only with
       none outstanding.
     - ``short`` and ``workload``, every word checked against the model
   * - R2
     - Uniform 256-byte bursts at full rate keep each output busy only about
       88% of cycles, because a full queue blocks its whole input.
     - serious
     - Requests carry an occupancy class, and grant and accept prefer the
       highest class with round-robin among equals.
     - ``uniform``, with its goal of at least 90% busy on the lowest output
   * - R3
     - A 12-word burst, or a new start inside a burst, leaves the read engine
       waiting for words that never come and locks the output.
     - serious
     - Only bursts rejected at their start word are dropped whole. The receive
       stage closes an over-long or cut burst at that word with ``end`` and
       the error flag and discards the rest.
     - ``malformed``
   * - R4
     - A one-cycle fabric reset during a core access lets the core's late
       acknowledge complete the next access, which never took place.
     - serious
     - The core side abandons an access whose request falls first. After its
       own reset, or an access that it ended because the core was in reset,
       the fabric side waits until the synchronized acknowledge has been low
       for four ``clk_fabric`` cycles in a row before its next request, since
       a late acknowledge of the cut access can still be in the synchronizer.
       A reset of either side aborts BIST with a status bit.
     - ``resets``
   * - R5
     - A table row rewritten while the core reads it sends mixed status, and
       the tables hold random data at power-up.
     - serious
     - Each table has an enable and a length, cleared by a core reset. The
       core never reads a disabled table, AHB table access is allowed only
       while disabled, and disabling is acknowledged once reading has
       stopped.
     - ``flowctl``, ``config``, and the ``gatesim`` check from random starts
   * - R6
     - Gate-level simulation from all ones keeps a remap entry enabled through
       reset, because its clock gate opens only on a configuration write.
     - serious
     - Every clock gate's enable includes its domain's synchronous reset.
     - ``gatesim`` check from all ones and random starts, in which ``config``
       reads every remap entry as disabled after reset
   * - R7
     - The crossbar buses need more tracks than a 40 um band has, and tables
       in the bus span block the lower layers.
     - serious
     - A 60 um band, tables at the band's ends outside the bus span, and band
       straps on M7 to M9 only.
     - The top's global-route congestion report (``make grt-top``)
   * - R8
     - At the power-virus density the top mesh drops more than its 1.6%
       share, while the partition was given 0.8%, far more than it needs.
     - serious
     - The split is 0.5% for the partition and 1.9% for the top, bumps are
       modelled as 20 um pads, and the M8 and M9 straps are sized for the
       top's share.
     - ``ir`` at both levels on the ``workload`` activity
   * - R9
     - A tree with 80 ps of skew meets its budget but leaves transmit
       registers 58 ps from the mean, against the 44 ps port bar.
     - serious
     - A 35 ps budget for port registers at SS and FF, port registers on
       ungated or balanced leaves, and the band's tree balanced to the
       partitions' mean.
     - ``clocks`` at both levels and the flat skew script
   * - R10
     - At one received calendar word every two cycles the table's read port is
       busy every cycle, so an AHB read of it hangs or drops a word.
     - moderate
     - Tables are read over AHB only while disabled, and words beyond the
       length or before the first ``first`` are counted and ignored.
     - ``flowctl``
   * - R11
     - A queue fills one word a cycle while the scanner needs up to 64 cycles
       to turn ``voq_above`` into XOFF.
     - moderate
     - The scanner keeps each channel's output port, and ``voq_above`` is
       applied as each transmit word is formed, within 8 cycles.
     - ``flowctl``, stalled output raising XOFF within the stated time
   * - R12
     - A core reset in mid-burst leaves the protocol layer with a start and no
       end.
     - moderate
     - ``rst_core_n`` must also reset the transmit side of each protocol layer
       (integration notes), and nothing leaves after the reset until a new
       start.
     - ``resets``
   * - R13
     - The kit's macro model has one clock and other pins than the Liberty, and
       BIST would fail on every macro.
     - moderate
     - The project's own two-clock model with the bit mask, returning X on a
       same-row read and write, named in sign-off's macro entry.
     - ``bist`` on RTL, and the ``gatesim`` check on both netlists
   * - R14
     - The size table under-counts port buffers, hold buffers, the tree and
       the transmit buffer.
     - moderate
     - Physical lines derived from port counts and hold ratios, totals about
       25,500 and 20,600.
     - The first synthesis count in the plan, and the ``size`` check
   * - R15
     - A 40 ps early macro clock at SS shrinks to about 23 ps at FF and leaves
       each macro input about 15 ps short of 50 ps hold.
     - moderate
     - Macros clocked about 70 ps early at SS, and one hold buffer allowed per
       macro input.
     - ``slack``, hold at FF on both levels

Second review
-------------

1. **Open burst freed early.** An 8-word burst arrives with gaps in
   ``rx_valid`` and is granted after two words. The read engine sends both
   and idles, but the arbiter's word count pauses only for stalls, so it
   frees the pair with six words unread. The arbiter now counts only the
   words still unread once the burst's end word is written. Covered by
   ``random`` and ``malformed``.
2. **Queue-fill term inverted.** XON is 1 and a full queue raises
   ``voq_above``, so a slot bit formed as status AND ``voq_above`` sends XOFF
   for empty queues and XON for full ones. The bit is now the status AND NOT
   ``voq_above``. Covered by ``flowctl``.
3. **Starvation.** Strict occupancy priority lets two heavily filled queues
   keep an output while a lightly filled queue waits without limit. A queue
   passed over by 16 bursts now ranks above every class, and its input and
   output are reserved as each becomes free until they are matched. Covered
   by ``starve``. Still open: the bound of 18 bursts holds for one waiting
   queue. With several waiting queues on one input, under 1- and 2-word
   bursts and ``tx_ready`` high half the time, a unit run of the arbiter
   measured waits of up to 32 bursts, and no bench run checks that case.
4. **Receive link lost in mid-burst.** The read engine waits for the rest of
   the burst and holds its output for ever. An open burst that gets no word
   for 65 cycles in which ``rx_ready`` is high is now closed by a filler end
   word with the error flag, and its remaining words are discarded. Covered
   by ``malformed``.
5. **Transmit buffer of one stall loop.** With ``tx_ready`` high about two
   cycles in three, a 200G output carries about 123 Gb/s where the link
   accepts 192 Gb/s, because the buffer runs dry while new words travel
   after each stall. The buffer is now two stall loops deep with the
   nearly-full flag one loop below full. Covered by ``rate`` (at least 60% of
   cycles).
6. **Tables turned 90 degrees.** In a FinFET process every gate must run in
   one direction, and R90 turns the macro's M4 supply stripes parallel to M5.
   The tables are now placed upright (R0, MX, MY or R180) at the band's ends.
   Covered by ``make check-floorplan``, which rejects R90 and R270.

Status
------

All twelve bench runs pass on the RTL with seed 1, and ``random``, ``short``,
``malformed``, ``resets``, ``workload``, ``flowctl`` and ``starve`` also with
seeds 2 to 7. The runs that carry a goal give these figures.

============ ===================================== ========= ==========
Run          Figure                                Result    Goal
============ ===================================== ========= ==========
``uniform``  Busy share of the lowest output       93.98%    90% or more
``latency``  Uncontended first-word latency        12 cycles 16 or less
``rate``     Busy share at ``tx_ready`` 2 in 3     66.67%    60% or more
``starve``   Bursts ahead of the lone burst        18        18 or less
``flowctl``  Queue crossing to XOFF at the pins    10 cycles 24 or less
============ ===================================== ========= ==========

``make check-floorplan`` passes on both placed levels, with every table
upright (second review, case 6). The top's global-route congestion report
(R7) shows that the fix is not yet enough. The band overflowed by 17,807 on
M2, M4 and M6 at the first placement, by 5,894 with the frozen RTL and a
routability-driven placement (run record of the top's first pass), and by
6,953 once M6 straps crossed the tables (run record
``2026-12-21-top-final-and-signoff``), and by 7,222 in t3. In t4 (run record
``2026-12-21-band-and-pins``) the crossbar's band registers start beside the
partition pins that they serve and M4 and M6 keep 5% in reserve, and the
top's detailed route converges to 498 markers after its ECO. Global routing
still reports 751 overflow, but the congestion report names only three nets
for all but one of them, none in the band: the one tie-low net that drives
the four partitions' ``cfg_addr[1:0]`` pins (500), which crosses the
partitions where no track is free below M7, and the two clock-trunk branches
over the southern partitions (250), which the global router puts on M5
while the detailed router takes them on M7. The top's placement now gives
each constant pin a tie cell of its own. In t8 (run record
``2026-12-23-partition-p16e3-top-t7``) the tie-low net's overflow is gone
and no overflow is left in the band; all 250 gcells that remain lie on the
two trunk branches over the southern partitions. R7 stays open until the
overflow is zero. The ``size`` check passes at both levels on the synthesized
netlists (38,406 cells in the partition, 36,901 at the top, R14).

The partition's full sign-off run (run record
``2026-12-21-partition-clock-and-repair``) gives these covering results.
``gatesim`` passes on the synthesized and the final netlist (R5, R6, R13).
``ir`` fails at 1.14% against the partition's 0.5% (R8), counting each
macro's own typical power plus 2.5 mW. ``clocks`` passes every item: port
registers sit within 39.8 ps of the mean at SS against sign-off's 44.4 ps
(R9), though not yet within the plan's 35 ps. p4 then read 56.3 ps, and p6
pulls the leaves of the latest port registers forward after the tree, which
brings them within 43.6 ps at SS in its sign-off run (run record
``2026-12-21-band-and-pins``), still short of the plan's 35 ps. p11e passed
at 42.7 ps; p12e2, placed with the fitted wire figures, reads 47.8 ps at SS
and fails the item again (run record ``2026-12-23-partition-p12``). p16e1 and
p16e3 pass at 36.2 and 37.6 ps (run records ``2026-12-23-partition-p16`` and
``2026-12-23-partition-p16e3-top-t7``); at the assembled block, t8 with p16e3,
the flat script reads 46.9 ps at SS against the plan's 35 ps, so R9 stays
open there. Hold is met at every corner,
macro inputs included (R15), with the macros clocked 83 to 127 ps ahead of
the registers at SS at global route; setup misses by 120.7 ps into the
macros' write data, on the unrepaired route. The top's sign-off run and the
flat checks are in run record ``2026-12-21-top-final-and-signoff``.
