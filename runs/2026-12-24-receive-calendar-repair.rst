Receive stage and received calendar repairs, partition p18 and top t12
======================================================================

This record covers two RTL repairs (commit ``8e2f019``), the first layout of
the repaired partition (p18) up to its route stage, sign-off ``power`` and
``ir`` on that route stage with the locked macro power of 2.5 mW, and the top
t12 built on p18's route-stage views as far as this pass reached. The build
folder was empty at the start, so every stage ran from synthesis. All runs used
twelve threads unless a line says otherwise.

Cause and repair
----------------

The receive stage computed ``rx_ready`` from its skid count alone. While the
stage held a start word that its queue could not admit, ``rx_ready`` stayed
high with an empty skid buffer and toggled every cycle with one word in it, so
the input did not wait as the interface description asks. The stage's idle
count also ran from the start word's acceptance, not from its admission. A
sender that paused after a long hold then lost the rest of its burst: the
time-out fired at the admission and closed the burst with a filler, and its
later words were discarded. ``port_rx`` now lowers ``rx_ready`` from the cycle
after the stage holds an unadmitted start word (for room or for a BIST run)
and holds the idle count at zero until the admission.

The received calendar wrote each row of a calendar word into the channel
status as the row arrived from the table, one cycle apart. A channel named in
both rows of one word held the lower slot's bit for one cycle, and a transmit
calendar's lookup could read it. ``fc_rx_calendar`` now keeps the status that
the first row gives in a 64-bit register and applies the second row over it, so
both rows take effect at one edge. One row decoder serves both rows. A first
version with a decoder of its own for the held row gave 40,926 cells at the
top and was replaced before any layout.

=================================== ============ ============
Synthesis                           before       after
=================================== ============ ============
partition cells                     38,487       38,336
partition die (um)                  201.744 x    201.744 x
                                    71.28        71.28
top cells                           36,633       38,928
top flops                           6,104        6,368
top cell area (um2)                 6,782.9      7,051.1
=================================== ============ ============

The bench runs ``held_start`` and ``slot_overlap`` check both cases, and
``make bench-repairs`` shows each failing on a copy of the RTL with the repair
undone. The twelve earlier bench runs passed on the repaired RTL.

Partition p18
-------------

``make views-port gds-port`` on an empty build folder.

======================== ==================================== ==================
Stage                    p18                                  p16 (rebuilt)
======================== ==================================== ==================
placement                setup +1.0 ps, 8,516 um2             +1.2 ps, 8,543 um2
clock tree and repair    setup +10.2 ps, hold +12.5 ps FF     +8.8 ps, +13.5 ps
global route             setup -52.1 ps (TNS -219.2),         -38.5 ps
                         hold -5.7 ps FF, overflow 32         (-1,166.9), 47
detailed route           378 markers, 122 min                 684, 71 min
route stage, extraction  setup -75.9 ps SS (TNS -3,835.0),    -64.8 ps
                         hold -4.9 ps FF                      (-3,295.9), -4.6
======================== ==================================== ==================

The router's count after each round was 36,574, 14,998, 13,625, 3,940, 2,127,
1,357, 1,026, 805, 595 and 378 (p16: 37,928 to 684), with a peak of 19.3 GB.
The stage took 122 min beside the top's run and the bench builds. The first
ECO pass was still running when this record was written. Its two setup
repairs read 0.0 ps at SS on the estimate and -2.0 ps, then 0.0 ps, on the
extraction read again, with hold +1.0 ps at FF and 219 cells added, and it
then took the wires off every signal net to route the whole partition again.
Its route, the second and third ECO passes and the partition's final database
were not reached.

.. image:: pictures/ilkn_port_route_p18.png
   :width: 100%

Sign-off power and IR drop on p18's route stage
-----------------------------------------------

The final stage's fill and extraction were run on the route stage's database
in a folder of its own, and ``signoff run signoff/ilkn_port.toml -D
port_build=FOLDER --only power,ir -j 2`` was run on it. Both checks now run
with the locked 2.5 mW a macro, which the command adds to each macro's view,
and both pass::

   PASS  power        3 of 3 items passed, 914 s
   PASS  ir           2 of 2 items passed, 1073 s
     drop/VDD  0.46971 % (at most 0.5), 3.29 mV at u_buffer.u_bank0_slice2.u_macro (113.476, 53.424)
     drop/VSS  0.49214 % (at most 0.5), 3.45 mV at clkbuf_3_3_0_clk_core (57.24, 48.06)

The power is 103.29 mW at TT under the bench's workload run (100% of 165,021
pins annotated), of which 69.80 mW is in the eight macros, 8.7 mW in the clock
network and 1.1 mW leakage. ``make power-ir``'s partition part on the same
database counts each macro at its view's power alone and reads 87.31 mW, with
a drop of 0.452% on VDD and 0.501% on VSS at 1x, so it misses 0.5% on VSS by
0.001 points at the same buffer that sets sign-off's worst VSS drop. These
figures are of the route stage, before the ECO passes add cells.

The top's ``power`` and ``ir`` checks and ``make ir-partition-pins`` need a
routed top on a partition of this RTL, and were not run.

Top t12 on p18's route-stage views
----------------------------------

``make final-top THREADS=12 TOP_ECO=off`` in a separate checkout, on views
written from p18's route-stage database. The top's flow is that of t11.

============================ ================== ==================
Stage                        t11 (p16e3 views)  t12 (p18 route-stage views)
============================ ================== ==================
placement setup              n/r                +0.5 ps
tree setup at SS             +5.1 ps            +5.3 ps
tree hold at FF              n/r                +5.0 ps
global route, band offset    +17.5 ps, then     +7.3 ps, no buffer
                             -7.2 ps            trimmed
global route overflow        259                251
global route setup at SS     +5.4 ps            -11.0 ps
global route hold at FF      +5.1 ps            -1.4 ps
============================ ================== ==================

The four worst global-route paths run from ``pN_tx_ready`` into the
partitions (-11.0 to -9.2 ps), which the route-stage views time with the
partition's unrepaired inner paths, as on t10. The received calendars' new
logic is not among the failing paths. The detailed route was still running
when this record was written.

.. image:: pictures/ilkn_switch_congestion_t12.png
   :width: 100%

Not run
-------

The partition's ECO passes, final database, GDS and views of the final
database, its whole sign-off run, the top's detailed route, ECO and sign-off,
the flat checks, drc, lvs and the hand-off views were not reached in this pass.
The figures of p16e3 and t11 in the README are of the RTL before commit
``8e2f019``.
