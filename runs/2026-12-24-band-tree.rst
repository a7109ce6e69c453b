Top t10 and t11: the read-back exception, one band tree and the routed ECO
==========================================================================

This record covers three changes to the top that t9's sign-off run called for,
judged on t10 (the views of partition p16's route stage, as t9) and then built
as t11 on the views of p16e3, the partition after its three ECO passes, which
this pass rebuilt in its make state from p16e1's database. All runs are at
twelve threads.

The changes
-----------

- The read-back exception (commit ``1b49cd8``). t9's worst setup path ran from
  the bridge's ``read_select[7]`` beside the east end's table through the
  read-back OR into ``ack_rdata[13]`` at the west end: -61.0 ps at SS. IDLE
  sets ``read_select`` beside ``read_enable``, the table reads at the next
  edge, and WAIT_READ takes the word at the edge after that, so the select has
  two core periods. ``constraints/ilkn_switch/func.sdc`` now gives that path
  two periods for setup and keeps its hold check on the launch edge. An
  assertion in the bridge core fails any bench run in which ``read_select``
  moves at the edge before ``ack_rdata`` takes the table word; every RTL bench
  run carries it, and ``make bench-read-select`` shows it stopping the config
  run on a copy of the RTL that moves the select one edge early. The table's
  own read data keeps its one-cycle check. Sign-off's ``exceptions`` check
  passed in an early run on the synthesized top and names the two lines as in
  need of the project's proof; ``bench``, ``coverage`` and ``mutants`` passed
  on the changed RTL (mutants: all 100%, control 95%, the one survivor the
  claimed equivalent of ``doc/verification.rst``).

- One band tree (commit ``a342ba2``). t9 had a tap on each side branch of the
  trunk and a tree for each half of the band. The two trees shared no clock
  path below the trunk's split, so a path between the halves paid the 5%
  derates on about 420 ps of clock path at each end, and the routed trees'
  means stood 20 ps apart at SS (west 514.8 ps, east 494.6 ps, read on t9's
  final database midway between early and late): ``arb_grant[2]`` on the west tree into ``arb_grant[1]`` on the
  east one missed by 42.7 ps with 88.7 ps of skew and 15 ps of reconvergence
  credit. A third branch now runs up the channel from the trunk's split to one
  tap at the band's middle, and the tree builder balances all 5,847 band
  registers below it. The tables' read clocks hang on trunk buffer chains from
  that tap to each end, with delay buffers ahead of each end's read buffer for
  a 50 ps lead.

- The global route stage balances again. The tree stage balances the band to
  the partitions on its placement estimate; on t10 the band stood +10.1 ps
  after the partitions there and +20.1 ps on the global route, and the port
  budgets count from the band's mean arrival. The stage now routes the tree
  stage's database globally in a session of its own, reads the offset, and
  takes buffers out of the chain ahead of the tap (or puts them in) before its
  own route. Doing it in one session after the parasitics were estimated
  stopped the repair that follows (EST-0104). It also repairs slew to 20%
  below the limit, since t10's routed wires left 278 pins over it.

- The top's ECO (commit ``804e555``) takes the wires off the signal nets that
  router markers name and keeps those of clock nets and of the trunk's ruled
  nets. On t7 and t8 it routed every marker net again and diverged (315 to
  1,253 and 190 to 2,420 markers); it is now on by default.

Partition p16e3 again
---------------------

The build folder held p16's route stage and p16e1 from the last pass, with the
final database and views written with the ECO switched off. ``make final-port
gds-port views-port`` at the defaults ran the second and third ECO passes
again: 485 markers after the second pass and 337 after the third, setup -9.5 ps
at SS (TNS -17.7 ps) and hold +5.1 ps at FF (final stage), as p16e2's and
p16e3's records give. The second pass took 87 min and the third 45 min, with
t10 beside them. t11 is built on these views.

Top t10
-------

``make final-top PORT_ECO=off TOP_ECO=on`` from the floorplan on the views of
p16's route stage, with the exception and the band tree but before the global
route's balance and the slew margin. Times are with the partition's ECO passes
running beside it.

============================ ================== =================
Stage                        t9                 t10
============================ ================== =================
tree, band offset (estimate) +6.0 ps            +10.1 ps
tree, band spread at SS      -10.0 / +12.2 ps   -8.7 / +19.0 ps
tree, table lead at SS       51.8 ps            48.2 ps
global route overflow        250                251
global route setup at SS     -33.9 ps           -62.6 ps
global route hold at FF      +5.1 ps            -5.4 ps
route markers                167 (11 rounds)    110 (11 rounds)
route time, peak             46 min, 11.8 GB    52 min, 11.8 GB
ECO                          off                11 hold buffers,
                                                18 resizes, 92
                                                markers (20 min,
                                                12.7 GB)
============================ ================== =================

t10's global-route setup miss is at the partitions' ``tx_ready`` inputs, whose
input delay counts from the band's mean arrival: the band stood later on the
partitions than on t9. The band's internal paths met at +3.8 ps there.

The ECO's route went 1,515, 286, 220, 153, 131, 123, 118, 108 and 92 markers
over nine rounds, after taking the wires off 69 of the 78 nets that markers
named (the other nine are clock or trunk nets) and off the 8 nets that the
repair changed.

Sign-off on t10 (``--only slack,electrical,clocks,routing``, ``-j 4``):

=============================== ================== ==================
Sign-off at SS, func            t9                 t10
=============================== ================== ==================
setup                           -61.0 ps           -45.4 ps
endpoints failing, total        43, -816 ps        35, -411 ps
worst path                      ``read_select[7]`` ``p0_tx_ready``
                                into ``ack_rdata`` into ``u_port0``
hold at FF                      -7.0 ps            met
slew pins over at SS            211                278
router markers (sign-off)       159                139 (49 shorts)
clock skew, registers at SS     48.6 ps            39.2 ps
port-register skew at SS        18.2 ps            20.6 ps
clk_core arrival at SS          505.6 ps           520.0 ps
=============================== ================== ==================

The failing endpoints of t10 at SS in func, from sign-off's timing run:

- the four partitions' ``tx_ready`` inputs, -43.3 to -45.4 ps, on the route
  stage's views;
- ``u_fc_table0``'s read data into ``ack_rdata[11]``, -35.2 ps: the table's
  clock-to-output (240 ps with its 10% derate) and the read-back OR, whose
  gates the placer put away from the west end, so that the word of the west
  end's table runs east and back;
- 29 endpoints in ``u_arbiter``, all from ``arb_grant[2]``, -25.3 ps at worst.
  That register's leaf arrives at 566.9 ps late and the capture leaf of
  ``arb_grant_queue[6]`` at 470.5 ps early, with 40.0 ps of reconvergence
  credit (t9: 15.0 ps), so 56.4 ps of skew is left; about 800 ps of logic.

The deck, run alone on t10e (``--only drc``, ``-j 2``, 69 min beside t11),
found 28 markers in 5 judged rules on the 190 of 946 windows that it ran
(M4.W.3 14, M4.AUX.3 4, M4.S.2 4, M5.AUX.3 4, M6.W.3 2); t9: 25 in 9 rules.
Most lie on the partition-pin buffers' nets of the side branches
(``east_partitions_net`` at x 316.5 um, ``trunk_west_net`` at x 104.6 um) and
at x 153.6 to 153.9 um, y 122.3 to 123.6 um in the band.

Top t11
-------

``make final-top`` at the defaults of commit ``804e555`` on p16e3's views:
the exception, the band tree, the global route stage's balance and slew
margin, and the ECO on. Synthesis 47 s (netlist unchanged), floorplan 88 s,
placement 5 min 46 s, tree 2 min 42 s, global route 7 min 18 s, detailed
route 59 min 47 s (11.7 GB peak).

============================ ================== =================
Stage                        t8 (p16e3 views)   t11 (p16e3 views)
============================ ================== =================
tree, band offset (estimate) n/r                +8.8 ps
tree setup at SS             n/r                +5.1 ps
global route, band offset    n/r                +17.5 ps, one
                                                chain buffer out,
                                                then -7.2 ps
global route overflow        250                259
global route setup at SS     +6.8 ps            +5.4 ps
global route hold at FF      +5.3 ps            +5.1 ps
route markers                190 (11 rounds)    294 (11 rounds)
route setup at SS            -45.3 ps           -54.4 ps
route hold at FF             -1.4 ps            +3.1 ps
============================ ================== =================

The global route stage's slew repair, now against a limit 20% below the SDC's,
found 161 nets over it and put 295 buffers on 157 of them (t10: 33 buffers on
17 nets against the limit itself); the setup repair after it then worked on
170 endpoints. The route's count after each round was 36,492, 12,050, 11,057,
2,734, 1,540, 1,067, 941, 789, 645, 496 and 294.

On the routed wires the worst paths are no longer the arbiter's or the
partitions' ``tx_ready`` but the crossbar's output selects: of the 60 worst
endpoints at SS (182 fail), 58 run from ``u_xbar.input_port[0]`` and ``[1]``
into ``out_data``, -54.4 ps at worst, and two from ``u_fc_table0``'s read data
into ``ack_rdata`` (-35.5 ps), through a NOR2x1 that drives nine loads at
214 ps slew and a BUFx10 on 80 loads, with the launch leaf on the west half of
the band's tree and the capture leaf on the east half (44 ps of skew after
37.4 ps of reconvergence credit). At global route these paths met. Whether
the slew margin's buffers or the route's detours (294 markers against t10's
110) cost the difference was not separated: no run of this flow without the
margin was made.

The ECO resized cells on 60 nets (no cells added) and routed them again with
the 180 signal nets that markers named (12 of 192 named nets are clock or
trunk nets and kept their wires): 3,590, 1,561, 1,424, 1,287, 1,206, 1,187,
1,152, 1,127 and 1,112 markers over nine rounds (35 min). Its route did not
converge back to the route stage's 294, as t10e's did; its repair took setup
from -54.4 to -8.0 ps at SS on the extraction after the route.

Sign-off on t11 (``--only slack,electrical,clocks,routing``, ``-j 4``):

=============================== ================== ================== ==================
Sign-off                        t9                 t10e               t11
=============================== ================== ================== ==================
setup at SS, func               -61.0 ps           -45.4 ps           -8.0 ps
endpoints failing, total        43, -816 ps        35, -411 ps        13, -59 ps
setup at TT                     met                +52.1 ps           +118.6 ps
hold (worst corner)             -7.0 ps FF         +2.0 ps            +3.1 ps FF
slew pins over at SS / FF       211 / 25           278 / 6            63 / 58
router markers (sign-off)       159                139                378 (148 shorts)
clock skew, registers at SS     48.6 ps            39.2 ps            36.3 ps
port-register skew at SS        18.2 ps            20.6 ps            13.7 ps
clk_core arrival at SS          505.6 ps           520.0 ps           490.9 ps
=============================== ================== ================== ==================

t11's 13 failing endpoints are 12 in ``u_arbiter``, from
``grant_history_queue[2][0]`` and ``arb_grant[2]`` (-8.0 ps at worst), and
``u_fc_table0``'s read data into ``ack_rdata[11]`` (-6.0 ps). No partition
``tx_ready`` path misses on p16e3's views. Clocks pass in every item.

Most of t11's router markers lie in the band at x 163 to 166 um, y 87 to
110 um (M2 and M3 shorts, VDD among the nets), where the ECO routed its nets
again, and 48 are not rectangular on ``east_partitions_net`` at x 316.5 um,
the partition-pin branch, as on t9 and t10.

Flat timing of the assembled block (``make flat-timing flat-clocks`` on t11's
and p16e3's sign-off runs):

- func at SS: setup -9.5 ps (TNS -144.9 ps), the partitions' own
  ``u_voq.stream_open`` into slice 3's read address in all four, then the
  top's arbiter at -8.0 ps; hold +14.2 ps. t8 with p16e3: -46.6 ps.
- func at FF: hold +3.1 ps; scan_shift: setup +3.6 ps at SS, hold +3.1 ps at
  FF. The scan-input proof found 20 scan inputs and 20 chain heads.
- clocks at SS: ``clk_core`` insertion 625.7 ps against 600 (t8: 641.5),
  skew 175.5 ps with the macros and 129.0 ps over the registers alone (t8:
  188.4 and 141.9), port registers 38.6 ps against 35 (t8: 46.9);
  ``clk_fabric`` 7.7 ps over its registers. The FF corner of ``flat-clocks``
  was not run after the SS corner missed.

Not run on t11: drc (run on t10e above), lvs, the whole sign-off run, the
scan shift simulation and the hand-off views. Not run on t10: the flat checks.

Open after this pass
--------------------

- The arbiter's 12 endpoints (-8.0 ps): its registers sit on both halves of
  the band's tree, below ``clkbuf_1_0_*`` and ``clkbuf_1_1_*``, whose leaves
  stood up to 45 ps apart on t10's routed wires.
- The read-back from ``u_fc_table0`` (-6.0 ps on t11, -35.2 ps on t10e): the
  table's read is a true one-cycle path, and the OR's gates lie away from
  the west end.
- t11's ECO route (294 to 1,112 markers), and whether the slew margin's 295
  buffers cost t11's crossbar paths before the ECO; a run of this flow without
  the margin would separate them.
- 63 slew pins at SS after the route; the top still runs no slew repair after
  routing.

Pictures: ``runs/pictures/ilkn_switch_route_t11.png`` (``flow/lib/pictures.tcl``
on t11's final database) and ``runs/pictures/ilkn_switch_congestion_t11.png``
(the global route stage's congestion map of t11).
