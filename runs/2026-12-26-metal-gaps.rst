Metal gaps at short edges, and routing the partition on
=======================================================

This record covers partition p18e2 built again from an empty build folder,
the new own check ``make metal-gaps`` on that build's GDS and on GDS streamed
from its route stage and first ECO pass, and the new routing-on stage of the
partition (``5_6_route_on``), whose database is called p18e2r here. All
layout runs used twelve threads. The top was not built for this record: its
figures in the README are t13r's, built on p18e2's views.

Partition p18e2 from an empty build folder
------------------------------------------

``make gds-port`` on an empty build folder, at the flow of commit
``1e21525`` (the flow of ``3c604ad`` with the check added), nothing else
running beside it but the probes below. The stages took:

=================== ========== =====================================
Stage               Time       Result
=================== ========== =====================================
synthesis to        16 min     38,336 cells after synthesis
global route
route stage         46 min     378 router markers
ECO pass 1          55 min     two setup repairs, 219 cells, 677
ECO pass 2          61 min     892
final stage, GDS    2 min      93,018,906 bytes
=================== ========== =====================================

The final stage read what p18e2's record gives: setup -33.1 ps at SS (TNS
-649.1), hold -3.2 ps at FF (TNS -5.7), 189,137 instances, cell area
9,029 um2. The build repeats p18e2 in every figure that it prints, so its
GDS stands for p18e2's. It took three hours from synthesis to GDS.

The check
---------

Sign-off's ``drc`` check runs the flow's ASAP7 KLayout deck on 36 of the
partition's 168 windows of 10 um. The deck's M2.S.1 and M3.S.1 rules
(18 nm) drop every marker that touches an edge shorter than 36 nm, and its
other M2 and M3 spacing rules filter by edge length in the same way; M4 to
M7 are measured along one axis with the projection metric.
``scripts/metal_gaps.py`` reads the whole GDS flat with KLayout's Python
module and reports every gap on M2 to M7 below the layer's least spacing
(18, 18, 24, 24, 32 and 32 nm, the values of the deck's M2.S.1 to M7.S.1
texts), between shapes and inside one, with the Euclidean metric and no
filter on edge length. Edge pairs whose boxes touch are counted as one
place. ``make metal-gaps-port`` reads ``build/ilkn_port/6_final.gds`` in
43 s.

Its negative case (``make metal-gaps-negative``, also in ``make ci``)
writes a small GDS with ten gaps: the side of an M3 wire 15 nm from an
18 nm line end (a gap at a short edge that M3.S.1's filter drops), two M2
wires 15 nm apart corner to corner, a notch 10 nm wide inside one M2 shape,
two M5 line ends 20 nm apart, and on each of M2 to M7 two long wires a
quarter nanometre closer than the layer's least spacing. On each layer it
also holds two wires at exactly that spacing, which must pass. The check
finds the ten places and no other, and exits with 1, as it must.

Gaps on p18 and where they lie
------------------------------

The route stage's and the first ECO pass's databases were written to DEF
and streamed as the flow's ``gds-port`` does, in probes outside the flow.
Each place was then looked up among the router markers of the same stage
(``*_drc.rpt``), on the same layer within 50 nm.

============== ======== ==== ==== ==== ==== ==== ====== ==================
Database       Markers  M2   M3   M4   M5   M6   Places At a router marker
============== ======== ==== ==== ==== ==== ==== ====== ==================
route stage    378      8    44   14   0    0    66     66
ECO pass 1     677      19   47   12   2    1    81     81
p18e2          892      20   59   8    4    5    96     96
============== ======== ==== ==== ==== ==== ==== ====== ==================

On p18e2 the smallest gaps are 2 nm (M3 to M6) and 8 nm (M2). Of the 96
places, 89 lie at the router's Metal Spacing markers and 4 at its Short
markers on the same layer. Among them are M2 at (69.039, 36.567) um, 8 nm, and
M3 at (66.897, 35.657), (90.009, 6.849), (118.737, 27.876) and
(120.033, 4.797) um, 5, 8, 14 and 8 nm. Every place lies at x 66 to 131 um and y 3 to 39 um, the band
above the inner-edge pins and under slice 1's and slice 2's pin edges where
the router's markers gather (README, open items).

The stock ORFS design ``gcd`` on the ASAP7 platform, built with the flow's
own scripts in a folder outside the project, routed with no marker and has
no gap on M2 to M6 by the same script. So the gaps are the router's
unresolved spacing markers, not shapes that the GDS adds to the database.
They are in sign-off's own figures too: its ``routing`` check counts the
markers (884 on p18e2), while its ``drc`` check, on its windows and with
its filters, did not report them.

Routing on
----------

The new stage ``5_6_route_on`` (``flow/ilkn_port/route_on.tcl``) reads the
last ECO pass's database, repairs nothing, and runs ``detailed_route`` on it
for twenty rounds (``PORT_ROUTE_ON_ROUNDS=19``), keeping every wire, as the
top's ECO stage does by default. The final stage then reads its database.
``make gds-port views-port`` ran it on p18e2. The router stopped three times
on DRT-1231 at the scan-enable pins that the earlier probe met
(``u_tx.fifo_word[6][43]``, ``u_voq.desc_channel[1][23]`` and
``u_tx.fifo_word[10][223]``), and each time the flow's retry took that
net's wires off. The rounds then read:

::

   1,161  1,110  1,106  1,023  928  896  886  862  768  709
     522    437    369    385  361  340  314  402  247  243

The stage took 92 minutes, and its report counts 253 markers. Of them, 133
lie in the 20 by 16 um bin at x 60 to 80 um and y 32 to 48 um, round the
lowest pins of ``u_bank0_slice1``'s pin edge, and 120 elsewhere along the
band at y 0 to 32 um. By type: 89 end-of-line keep-out, 72 short, 43 metal
spacing, 18 end-of-line spacing, 18 cut spacing, 10 recheck and 3 cut short.

==================== ============================ ============================
Figure               p18e2                        p18e2r (routed on)
==================== ============================ ============================
router markers       892                          253
metal gaps           96 places (M2 20, M3 59,     15 places (M3 14, M4 1),
                     M4 8, M5 4, M6 5)            smallest 3 nm
setup at SS          -33.1 ps (TNS -649.1)        -32.2 ps (TNS -653.7)
setup at TT / FF     +83.7 / +137.5 ps            +83.1 / +136.3 ps
hold at SS / TT / FF +9.8 / +3.7 / -3.2 ps        +9.7 / +3.2 / -3.2 ps
                     (TNS -5.7)                   (TNS -6.3)
instances            189,137                      189,137
GDS                  93,018,906 bytes             93,336,136 bytes
views' mean clock    291.7 / 224.7 / 186.9 ps     298.1 / 231.3 / 193.3 ps
arrival SS/TT/FF     (earlier record)
==================== ============================ ============================

The timing figures are the final stage's own timer on its extraction. Each
of the 15 places left lies at a metal spacing marker of the stage, on the
same layer within 50 nm:

::

   M3 14 nm (68.909, 36.744)   M3 15 nm (68.933, 36.163)   M3 15 nm (68.933, 36.703)
   M3  3 nm (71.819, 35.910)   M3 15 nm (82.433,  6.480)   M3 15 nm (117.532, 25.396)
   M3 15 nm (117.532, 25.904)  M3 15 nm (117.532, 27.524)  M3 14 nm (120.177, 30.216)
   M3 15 nm (120.233, 24.823)  M3 15 nm (120.233, 25.380)  M3  3 nm (120.419, 25.650)
   M3 15 nm (125.633, 18.343)  M3 15 nm (125.633, 21.044)  M4 18 nm (114.972, 27.249)

The five places named above for p18e2 are gone, and no M2 gap is left. The
check does not see a short: two shapes of different nets that overlap merge
into one shape, with no gap between them. The stage's 72 short markers are
judged by sign-off's ``routing`` check and traced by its ``lvs``.

The views' clock arrival moved by 6.4 ps in each corner against the figures
that p18e2's views gave in the earlier record. The cause was not looked for,
and the top was not built again on these views.

.. image:: pictures/ilkn_port_route_p18e2r.png
   :width: 100%

Sign-off on p18e2r
------------------

Sign-off ran on p18e2r in three runs with their own ``--out``, side by
side: ``--only routing,slack,electrical,clocks -j 4`` (routing 405 s,
clocks 591 s), ``--only drc -j 2`` (708 s) and ``--only lvs -j 1`` (71 s).
No whole run was made on p18e2r.

=========== ======================================= ==========================
Check       p18e2r                                  p18e2 (whole run)
=========== ======================================= ==========================
routing     21 markers, 2 traced shorts             884 markers
lvs         2 traced shorts                         94 traced shorts
drc         2 markers, M4.S.1, on 36 of 168         18 markers in 7 judged
            windows                                 rules
slack       setup -32.2 ps at SS (55 endpoints,     -33.1 ps (53), -3.2 ps
            -671.7 ps in all), hold -3.2 ps at FF
            (2 endpoints)
electrical  87 slew pins at SS, 49 at TT, 74 at FF  88, 51, 77
clocks      port-register skew 46.0 ps at SS        46.2 ps (32 over)
            against 44.4 ps (31 of 1,357 over)
=========== ======================================= ==========================

Sign-off's routing check counts 21 markers where the stage's report counts
253; on p18e2 the two counts were 884 and 892. The reason for the gap
between the counts on p18e2r was not looked for. Of the 21, 18 lie between a
signal net and VDD or VSS: 14 metal spacing markers on M3, which are the 14
M3 places of ``metal-gaps``, one end-of-line keep-out on M3 at one of them,
one metal spacing marker on M4 at the M4 place, and the two shorts
(``VDD`` to ``net6798`` on M3 at (85.228, 25.110) um, ``VSS`` to
``_04072_`` on M4 at (117.480, 25.368) um), which lvs traces too. The other
three are metal spacing markers on M3 between a signal net and the M3
obstruction of ``u_bank0_slice1``'s or ``u_bank0_slice2``'s macro at its
lower edge (y 36.472 um). The macro model has no layout, so the GDS holds no
shape there and ``metal-gaps`` cannot see them. The deck's two M4.S.1
markers lie at the M4 place, (114.97, 27.25) um.

A fourth run, ``--only drc --seed 4 -j 2`` (749 s), drew the deck's other
windows, among them the one round (69.039, 36.567) um. It found 2 markers of
M4.AUX.3 (M4 may not bend) at (117.43, 25.37) and (117.53, 25.37) um, at the
M4 short between ``VSS`` and ``_04072_``, and no M2 or M3 spacing marker.

The check's own negative case and three hand-made changes of the script were
also run: with the projection metric, with a limit one database unit lower,
and with the gaps inside one shape left out (``isolated_check``), the
negative case's comparison failed each time, on the corner gap, on M7's gap
a quarter nanometre under 32 nm and on the notch. The changed scripts are
not kept.

What was not done
-----------------

- No whole sign-off run was made on p18e2r; its bench, coverage, mutants,
  power, ir and the static checks rest on p18e2's whole run.
- The top was not built for this record. Its GDS,
  which holds the four partitions' GDS, was not measured by
  ``make metal-gaps-top``, and ``power.macro_mw.ilkn_port`` in the top's
  configuration still gives p18e2's 103.45 mW.
- The own checks that read both levels (flat timing and clocks, the drop at
  the partitions' pins, power-ir, SLVT share, scan shift) and
  ``make handoff`` were not run on p18e2r.
- Why sign-off counts 21 markers on p18e2r where the stage's report counts
  253, and why the views' clock arrival moved by 6.4 ps, was not looked for.
- The check does not measure the deck's larger spacing values for short
  edges (25 to 31 nm on M2 and M3), nor M1, nor shorts, nor shapes of the
  macros, which have no layout.
