Partition p18's ECO passes, and the top's power and IR drop on t12
==================================================================

This record covers the ECO passes and final database of partition p18 (the
RTL of commit ``8e2f019``), the detailed route and final database of top t12
on p18's route-stage views, and the top's sign-off ``power`` and ``ir``
checks and ``make ir-partition-pins`` on t12. The build folders of the
earlier pass were kept, so the partition resumed at its first ECO pass. All
layout runs used twelve threads. The top ran in a separate checkout at a
lower scheduling priority beside the partition.

Partition p18, ECO passes
-------------------------

``make views-port gds-port``, from p18's route stage (378 router markers,
setup -75.9 ps at SS and hold -4.9 ps at FF on its extraction).

========================= ======================================== ==========================
Pass                      p18                                      p16 (RTL before 8e2f019)
========================= ======================================== ==========================
ECO 1, repairs            setup 0.0 ps at SS after two repairs     -64.8 to -17.4 ps
                          (-2.0 ps on the first extraction read
                          again), hold +1.0 ps FF, 219 cells
ECO 1, route of the whole 677 markers after ten rounds, 120 min    522
partition                 for the pass
ECO 2, repairs            first repair -15.6 ps at SS on its       -8.6 ps
                          estimate, -24.7 ps on the extraction
                          read again; six repairs end at -33.7 ps,
                          hold +3.2 ps FF, 163 cells
ECO 2, route of the whole 892 markers after ten rounds, 134 min    485
partition                 for the pass
ECO 3, repairs            six repairs end at -44.4 ps at SS on     -9.5 ps
                          the extraction read again, hold +4.5 ps
                          FF, 16 cells
ECO 3, route of 334       stopped three times on DRT-1231 (a pin   337 markers
changed and 453 marker    without an access point); still routing
nets                      its fourth attempt when this record was
                          written
========================= ======================================== ==========================

The second and third passes' repairs did not converge: each read the
extraction again and found setup worse than the estimate that the repair had
judged (-24.7 to -33.7 ps in the second, -44.4 ps in the third), and the later
repairs changed nothing. The second pass's hold repair, which runs first,
found -40.3 ps on scan inputs after the first pass's route of the whole
partition and added 125 buffers. Every setup repair of the second and third
passes names ``u_tx.fifo_count[4]`` (the transmit buffer's word count) as its
worst endpoint; the paths into it and the cause of the loss were not read. The third pass's route stopped three times on a scan enable pin without
an access point, and the flow's retry took that net's wires off and routed
again each time, as its route script provides.

Top t12 on p18's route-stage views
----------------------------------

``make final-top THREADS=12 TOP_ECO=off`` in a separate checkout at commit
``8e2f019``, on views written from p18's route-stage database, at a lower
scheduling priority beside the partition's ECO routes. The route stage took
136 min for eleven rounds, against 59 min for t11.

=========================== ================== ==========================
Stage                       t11 (p16e3 views)  t12 (p18 route-stage views)
=========================== ================== ==========================
global route setup at SS    +5.4 ps            -11.0 ps
route stage markers         294                339
final setup at SS           -8.0 ps (ECO on)   -14.1 ps (ECO off), TNS -203.1
final hold at FF            +3.1 ps            -2.7 ps, TNS -6.6
instances (with fill)       n/r                186,335
=========================== ================== ==========================

The setup figures are the flow's own on the final extraction, with the
partitions timed by views of a partition that its ECO passes had not yet
repaired. They are not sign-off figures, and t12 is no layout to hand off:
the top of the present RTL must be built again on the views of p18's final
database.

.. image:: pictures/ilkn_switch_route_t12.png
   :width: 100%

The top's power and IR drop on t12
----------------------------------

The partition's sign-off ``power`` and ``ir`` run on p18's route stage (run
record ``2026-12-24-receive-calendar-repair``) was put where the top's run
looks for it, under ``build/signoff/ilkn_port`` of t12's build folder, and
the route-stage database's GDS was streamed there. Three runs of
``signoff run --only power,ir -j 2`` (or ``power`` alone) on t12 followed.

1. The top's configuration as committed before this record:

   ::

      PASS  power        4 of 4 items passed, 408 s
        note: the power of fakeregfile_128x64, ilkn_port is only what Liberty
              and power.macro_mw state, if anything, so power and IR drop
              are estimates
      PASS  ir           2 of 2 items passed, 723 s
        drop/VDD: 1.5086 % (at most 1.9), 10.6 mV at west_table_write
        drop/VSS: 1.6819 % (at most 1.9), 11.8 mV at place12173
      figures: power_mw=95.991

   The check's instance table gives ``u_port0`` to ``u_port3`` 0.0 W. The
   95.99 mW are the top's own cells (39.5 mW) and its eight tables (56.46 mW
   with the locked 2.5 mW each), and the drop is that of the top's own
   current alone. 'signoff help levels' says that each copy of a hardened
   block counts with its own run's power; here it did not.

2. The same with the partition's run also named as the macro's ``report``:
   the same 95.991 mW, with the partitions at 0.0 W. Whether a whole
   passing run of the partition would be read was not seen, since the
   partition has none.

3. The same with ``power.macro_mw.ilkn_port = 103.29``, the partition's own
   sign-off power, added to the top's configuration:

   ::

      PASS  power        4 of 4 items passed, 402 s
      FAIL  ir           0 of 2 items passed, 750 s
        fail drop/VDD: 9.0386 % (at most 1.9), 63.3 mV at u_port0 (104.904, 169.707)
        fail drop/VSS: 8.6894 % (at most 1.9), 60.8 mV at u_port2 (104.904, 41.337)
      figures: power_mw=509.15

   The power is the top's 95.99 mW and four partitions at 103.29 mW. The
   ``ir`` check's worst nodes are again the partitions' pin centres, with
   9.04% and 8.69% against t3's 9.06% and 8.71% on signoff 1.5: signoff 1.6d
   still draws a hardened block's whole current at the middle of its pin
   shapes. The top's configuration now carries this entry, so that its
   ``power`` check counts the partitions, and the ``ir`` row stays a
   ``tool:`` row.

``make ir-partition-pins`` read the third run and the partition's route-stage
run. It counts each partition at 103.29 mW over 962 points of its M6 pins,
and misses on VSS at ``u_port2``:

::

   VDD u_port2 vias 1.31%, pins 1.84% at (40.6320, 13.9530 um), limit 1.9%, with the partition 2.31%, limit 2.4%, ok
   VDD band 1.52%, 10.6 mV at west_table_read (33.0480, 124.4700 um), limit 1.9%, ok
   VSS u_port2 vias 1.50%, pins 1.98% at (16.2120, 8.9370 um), limit 1.9%, with the partition 2.47%, limit 2.4%, MISS
   VSS band 1.71%, 12.0 mV at FILLER_476_1297 (71.2800, 129.6000 um), limit 1.9%, ok

The worst VDD pin is 2.31% with the partition's 0.47%, and the worst VSS pin
2.47% with its 0.49%, both at the southwest partition's corner pins nearest
the die's edge. On t3 with p4 the check read 2.94% on VSS. Its negative case
did not run, since make stops at the first failure. These figures are of a
top on route-stage views and of the partition's route stage, and stand until
both are built again on the final database.

``make -k power-ir`` with t12 and p18's route stage (each macro at its view's
power alone) read the partition at 87.31 mW with 0.452% on VDD and 0.501% on
VSS, the same miss on VSS as before, and the top's own cells and tables at
81.74 mW (36.03 mW in the tables), 430.98 mW for the assembled block with four
partitions (296.71 mW with 2.5 mW a macro in place of the views' power). Its
top part passed, and its negative case (a partition without its M5 straps)
failed as it must.

Not run
-------

The partition's third ECO pass was still running when this record was
written, so its final database, GDS and views, its sign-off and ``make
power-ir`` on it are not in this record. The top of the present RTL on the
final views, its sign-off, the flat checks, drc, lvs and the hand-off views
were not reached. Top lvs (a ``tool:`` row) was not tried again.
