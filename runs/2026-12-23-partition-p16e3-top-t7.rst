Partition p16e2 and p16e3, tops t7 and t8
=========================================

This record covers two more ECO passes on p16's routed partition (p16e2, the
second pass of the stage as it was; p16e3, a third pass that routes only what
it changed), their sign-off runs, and the top rebuilt for the first time since
t6, on p16e1's views (t7, with its ECO pass t7e) and on p16e3's (t8). Partition runs are at twelve
threads (``THREADS=12 PORT_ROUTE_ROUNDS=9``); the top ran at twelve threads
with ten route rounds (``TOP_ROUTE_ROUNDS=10``) beside the partition's ECO.

p16e2: a second ECO pass
------------------------

``make final-port gds-port PORT_ECO_PASSES=2`` on p16e1's make state. The pass
read hold -15.7 ps at FF on its extraction, repaired it first (23 hold
buffers), then setup six times, each time on the extraction read again:

====== ========================== ===============================
Repair Repair's own reading (SS)  Extraction read again (SS, FF)
====== ========================== ===============================
1      0.0 ps                     -8.1 ps, hold +5.1 ps
2      +1.3 ps                    -7.2 ps
3      +0.4 ps                    -5.8 ps
4      +1.5 ps                    -5.5 ps
5      +0.7 ps                    -2.5 ps
6      +1.5 ps                    +1.3 ps, hold +5.1 ps
====== ========================== ===============================

32 cells were added. Its route of the whole partition again from the guides
ended at 485 markers after ten rounds (37,456, 14,217, 12,369, 3,305, 1,854,
1,158, 987, 805, 704, 485; 55 min for the stage, 24.7 GB peak). The final
stage read setup -8.6 ps at SS (TNS -28.4 ps) and hold -20.4 ps at FF,
-8.4 ps at TT.

Hold had read +5.1 ps at FF before the route and -20.4 ps after it. Each pass
that routes the whole partition again gives every net new wires, so the hold
repair's margin of 5 ps, timed on the wires that the route then replaces, does
not hold: p16e1's pass had also read +5.0 ps before its route and -15.7 ps
after it. The misses are scan-shift and neighbouring capture paths of a few
endpoints (sign-off below).

p16e3: a third pass that keeps the other wires
----------------------------------------------

The stage gains a third pass (``PORT_ECO_PASSES=3``, now the default), which
repairs the second pass's database on its own extraction as the others do, but
routes only the nets that it changed and the nets that router markers name
(``PORT_ECO3_ROUTE=changed``); every other wire stays, so hold and setup are
timed on the wires that remain. On p10 a route of only the changed nets did not
converge (710 changed nets and 884 marker nets, 10,712 markers after seven
rounds). Here the repair changed 66 nets and the markers named 303:

- Setup: one repair, read +7.3 ps by itself and +4.4 ps on the extraction read
  again, so the loop stopped; hold +5.2 ps at FF; 28 cells added.
- Route: 8,606, 2,456, 1,823, 1,182, 834, 611, 448, 407, 404 and 337 markers
  over ten rounds (35 min for the stage, 21.6 GB peak).
- Final stage: setup -9.5 ps at SS (TNS -17.7 ps), hold +5.1 ps at FF and
  +14.7 ps at TT, cell area 9,026 um2, 189,057 instances.

.. code-block:: text

   337 markers in build/ilkn_port/5_5_eco_drc.rpt
     y\x      0    20    40    60    80   100   120   140   160   180   200
       40     0     0     0     0     0     3     0     0     0     0     0
       32     0     0     0    30     3    41     0     0     0     0     0
       24     0     0     0     0     0     0     0     0     1     0     0
       16     0     0     0     0     0     8     0     0     0     0     0
        8     0     0     0     0     0    24     7     0     0     0     0
        0     0     0     0     0     0   142    78     0     0     0     0

============================ ========== ========== ==========
Flow's final stage           p16e1      p16e2      p16e3
============================ ========== ========== ==========
ECO passes                   1          2          3
Setup at SS                  -17.4 ps   -8.6 ps    -9.5 ps
Setup TNS at SS              -290.9 ps  -28.4 ps   -17.7 ps
Hold at FF                   -15.7 ps   -20.4 ps   +5.1 ps
Hold at TT                   -2.6 ps    -8.4 ps    +14.7 ps
Router markers               522        485        337
Cell area                    9,021 um2  9,024 um2  9,026 um2
============================ ========== ========== ==========

The marker column at x 115 to 121 um
------------------------------------

Probed on p16e1's final database and its 522 markers (``5_3_eco_drc.rpt``):
356 lie between x 113 and 123 um, 131 of them at y 4 to 8 um and 124 at
y 36 to 40 um, the lower corner of ``u_bank0_slice2``'s pin edge. Below the
column the inner edge carries ``xbar_in_data[100]`` to ``[130]`` on M5, every
0.192 um from x 116.3 um; the M5 straps start at y 1.06 um, above the pins.
In 4 x 4 um bins at y 4 to 8 um, the cells fill 83 to 91% of the rows from
x 112 to 128 um, but also 85 to 92% from x 132 to 144 um, where there are no
markers, so the fill alone does not explain the column. Its cause is still
not found; p16e3 keeps 220 of its 337 markers at y 0 to 16 um between x 100
and 140 um.

The slew misses
---------------

The worst slew pins at SS (p16e2's sign-off, 413.1 ps at ``_40436_/B``) are
the B inputs of the BIST's compare gates. ``u_bist.compare_expected[0][19]``
drives, through one BUFx5 at x 29 um, seven XOR gates at x 29, 76 and 122 to
127 um along the macro row's lower edge (y 36 to 39 um), one for each slice's
read data; ``compare_expected[0][11]`` the same through a BUFx5 at x 59 um.
The repair splits these nets on the extraction in each pass, and the route
that follows gives them new wires.

Top t7 and t7e on p16e1's views
-------------------------------

``make final-top`` on p16e1's views (the flow's top scripts of this commit,
unchanged since t6 but for the tie cells and the buffered ``test_mode``, which
no routed top had before). Times at twelve threads: floorplan 1 min, placement
4 min, tree 3 min, global route 16 min, detailed route 49 min, ECO 35 min.

=============================== ============== ============== ==============
Top (flow's timer)              t6 (p6 views)  t7 (p16e1)     t7e (ECO)
=============================== ============== ============== ==============
Global-route overflow           751            254            n/a
Setup at SS, global route       -92.3 ps       -18.8 ps       n/a
Setup at SS, routed             -104.8 ps      -39.4 ps       -62.7 ps
Setup TNS at SS, routed         -4,446 ps      -3,905 ps      -6,636 ps
Hold at FF, routed              -8.0 ps        -13.3 ps       +3.9 ps
Router markers                  74 (20 rounds) 315 (ten)      1,253
=============================== ============== ============== ==============

Global route: the tie-low net to every partition's ``cfg_addr[1:0]`` (501 of
t6's 751) is gone with a tie cell for each constant pin; 250 of the 254 are the
two clock trunk branches over the southern partitions on M5, where the
partitions leave no capacity, and four are single gcells in the band.

Detailed route: 37,286, 12,817, 12,350, 3,186, 1,707, 1,148, 803, 674, 536,
460 and 315 markers (11.7 GB peak). The ECO stage repaired hold (16 cells) and
routed again the 165 nets that changed and the 164 that markers named, over
eight rounds: 4,350, 1,126, 5,373, 2,141, 1,920, 1,625, 1,467, 1,412, 1,366,
1,300, 1,253. That route did not converge, and it took setup from -39.4 to
-62.7 ps. t7e is therefore not better than t7's route stage except in hold.

Sign-off on t7e (``--only slack,electrical,clocks``):

- slack: setup -62.7 ps at SS in func, from ``u_arbiter.grant_history_queue``
  into ``u_arbiter.passed`` (166 of 15,818 endpoints, -6,646 ps in all); hold
  met at every corner and mode. No path at the partitions' ``tx_ready`` is
  among the misses any more (t6e: -91.2 ps there, on p6's view).
- The worst path starts on a register clocked from the band's west tap
  (clock at 560.6 ps) and ends on one from the east tap (464.7 ps): the
  capture clock is 96 ps earlier. The west trunk branch and its balance chain
  reach the west tap 62 ps after the east ones reach theirs on the routed
  wires (``trunk_west`` 60.2 ps against ``trunk_east`` 37.4 ps at its stage);
  the tree stage balanced the band to within 9 ps on the placement estimate.
- electrical: 619 pins over the slew limit at SS (12 at TT, 17 at FF), worst
  464 ps at ``u_table_bist.table_fail[0]``'s scan input; the ECO does not
  repair slew at the top.
- clocks: passes (16 of 16 items): port-register skew 16.1 ps at SS on
  ``clk_core`` and 5.7 ps on ``clk_fabric``, clock slew 20.7 ps at TT; its
  figures give 36.7 ps of clock skew and 511.9 ps of ``clk_core`` arrival at
  SS.

Top t8 on p16e3's views
-----------------------

``make final-top`` on p16e3's views, as t7 (twelve threads, ten route rounds).
Floorplan 1 min, placement 5 min, tree 2 min, global route 5 min, detailed
route 38 min (11.6 GB peak).

- Global route: overflow 250, all of it the two trunk branches on M5 over the
  southern partitions; setup +6.8 ps at SS (TNS 0), hold +5.3 ps at FF.
- Detailed route: 36,510, 12,478, 11,627, 2,578, 1,334, 836, 596, 468, 339,
  284 and 190 markers. On the routed wires setup -45.3 ps at SS (TNS
  -2,810.6 ps), hold -1.4 ps at FF on one path.
- ECO: the stage repaired hold (3 cells) and routed again the 80 nets that
  changed and the 140 that markers named: 5,773, 3,041, 2,860, 2,675, 2,613,
  2,528, 2,492, 2,450 and 2,420 markers over nine rounds. The stage then
  stopped with a Tcl error, because its script (``flow/ilkn_switch/eco.tcl``)
  was changed on disk while it ran, and left no database. Its route was not
  converging either way.
- The ECO stage now has a switch, ``TOP_ECO=off``, which passes the routed
  database on unrepaired and says so in its report. t8's final database was
  made with it (``make final-top TOP_ECO=off``), so it is the route stage's:
  190 markers, setup -45.3 ps at SS, hold -1.4 ps at FF.

Sign-off on t8 (``--only slack,electrical,clocks`` and, in a run of its own,
``--only routing,drc``):

- slack: setup -45.3 ps at SS in func, inside ``u_bridge_core``
  (``pending_table[1]`` into ``ack_rdata[4]``, both on one leaf of the band's
  west tree, 872 ps of logic; 174 of 15,818 endpoints, -2,805 ps in all);
  hold -1.4 ps at FF in both modes on one scan input
  (``u_fc_map.g_rx[3].u_rx_calendar.ignored_count[9]``); met at TT. No
  partition ``tx_ready`` path misses.
- electrical: 559 pins over the slew limit at SS (44 at TT, 60 at FF), worst
  446.5 ps at a receive calendar register's scan input.
- clocks: passes (16 of 16 items): port-register skew 9.6 ps at SS on
  ``clk_core`` and 3.7 ps on ``clk_fabric``, clock skew 28.2 ps, ``clk_core``
  arrival 509.2 ps at SS, clock slew 21.6 ps at TT.
- routing: 190 markers (122 shorts, 102 of them on M3; 26 M3 spacing; 36 not
  rectangular on M4 to M6, on the clock root and trunk nets); 64 of them lie
  in the band at x 170 to 180 um, y 90 to 120 um.
- drc: 25 markers in 5 judged rules on the 190 of 946 windows that the deck
  ran (M5.AUX.3 10, M4.W.3 8, M6.W.3 3, M5.W.3 2, M6.AUX.3 2; t4: 1,113 in 19
  rules), in a run of 40 minutes beside routing.

The own flat checks on t8 with p16e3 (``make flat-timing flat-clocks`` on
these two sign-off runs' layouts and extraction):

- flat-timing: setup -46.6 ps at SS in func (TNS -3,044 ps), hold -1.4 ps at
  FF in both modes; scan_shift at SS passes; the 20 scan inputs reach their 20
  chain heads. Its negative case failed as it must.
- flat-clocks: ``clk_core`` insertion 641.5 ps at SS against 600 (t4 with p4:
  594.2), skew 188.4 ps (141.9 over the registers alone) against 100, port
  registers 46.9 ps against 35; at FF 444.5 ps, 151.0 ps and 36.1 ps.
  ``clk_fabric``: skew 276.0 ps with the tables' write clocks (7.3 ps over
  the registers alone), port registers 3.7 ps. Its negative case failed as
  it must.

================================ ============== ============== ==============
Top (sign-off, SS unless named)  t6e (p6)       t7e (p16e1)    t8 (p16e3)
================================ ============== ============== ==============
Setup                            -91.2 ps       -62.7 ps       -45.3 ps
Failing setup endpoints          169            166            174
Hold at FF                       met            met            -1.4 ps
Slew pins over                   547            619            559
Router markers                   88 (flow)      1,253 (flow)   190
================================ ============== ============== ==============

Whole sign-off runs of the partition
------------------------------------

``signoff run signoff/ilkn_port.toml -D port_build=FOLDER -j 3`` on each
partition's build folder.

Both runs end SIGNOFF OPEN with 21 checks passing (lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, corners, parasitics, clocks, sdc, constrained, exceptions,
goals):

=========== ================================ ================================ ======================
Check       p16e3                            p16e2                            p16e1
=========== ================================ ================================ ======================
slack       setup -9.5 ps at SS in func      setup -8.6 ps at SS (4           setup -17.8 ps (29
            (``u_voq.stream_open`` into      endpoints, same path); hold      endpoints); hold
            ``u_bank1_slice3``'s read        -20.4 ps at FF and -8.4 ps at    -15.7 ps at FF
            address, 3 of 17,882             TT (``u_tx.fifo_word[14][169]``
            endpoints, -17.7 ps in all);     into the scan input of
            hold met: +5.1 ps at FF,         ``u_voq.buf_write_data[224]``,
            +14.7 ps at TT                   3 endpoints)
electrical  55 slew pins at SS, 15 at TT,    54 at SS, 14 at TT and FF,       66 at SS
            14 at FF, worst 413.2 ps at      worst 413.1 ps at
            ``_40436_/B``                    ``_40436_/B``
clocks      port-register skew 37.6 ps at    37.9 ps                          36.2 ps
            SS, none of 1,357 over 44.4
routing     322 router markers               475                              511
drc         10 markers in 5 judged rules on  14 in 4 rules (M5.S.2 6,         36 in 8 rules
            36 of 168 windows (M4.S.1 4,     V5.S.1-2-3 5, M6.S.2 2,
            V3.S.2 2, M6.S.2 2, V3.S.1 1,    V4.S.1-2-3 1)
            V5.S.1-2-3 1), all at x 114.7
            to 117.1 um
lvs         40 traced shorts                 68                               70
power, ir   stop on the locked               same                             same
            ``power.macro_mw = 0.0``
record      ``runs/signoff.csv`` holds p9's  same                             same
            figures
=========== ================================ ================================ ======================

The power check was also run alone on p16e1 (``--only power``, 753 s) and
stopped on the locked ``power.macro_mw = 0.0`` as before.

Not done
--------

- The partition's cause of the marker column and its slew misses on the
  BIST compare nets were not fixed.
- The top's trunk branches still overflow on M5 over the southern partitions,
  the west branch arrives late on the routed wires, and the top ECO's route did
  not converge.
- The top's ECO does not converge in its route on t7 and t8 and is switched
  off for t8; the top's setup (-45.3 ps in ``u_bridge_core``), its slew
  misses and its router markers were not repaired, and no whole run of the
  top was made.

Pictures: ``runs/pictures/ilkn_port_route_p16e3.png``,
``runs/pictures/ilkn_switch_route_t7e.png`` and
``runs/pictures/ilkn_switch_route_t8.png`` (``flow/lib/pictures.tcl`` on the
final databases), ``runs/pictures/ilkn_switch_congestion_t7.png`` and
``ilkn_switch_congestion_t8.png`` (the global routes).
