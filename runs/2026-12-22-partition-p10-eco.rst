Partition p10: the routed-database ECO with the routed cells held in place
=========================================================================

p10 is the partition of commit d62880f rebuilt from an empty build folder at
twelve threads (``THREADS=12``; every other run record of the partition is at
eight), to try the ECO stage that p9 could not use. Up to global route it
repeats p9's figures exactly: overflow 81, setup -54.4 ps at SS (tns
-269.4 ps), hold +5.1 ps at FF, 48,446 instances, 64.8% utilization.

Detailed route
--------------

``make route-port THREADS=12 PORT_ROUTE_ROUNDS=4`` (five rounds, 34 min 50 s,
18.9 GB peak). The router's count at the end of each round (DRT-0199):

====== ======= ======= ======= ======= =======
Round  0       1       2       3       4
====== ======= ======= ======= ======= =======
p10    36,969  13,232  12,126  3,275   1,798
====== ======= ======= ======= ======= =======

p9's ten rounds at eight threads ended at 659 (run record ``p9 and top
ECO``). Markers per bin of 20 by 8 um, ``python3 scripts/marker_bins.py
build/ilkn_port/5_2_route_drc.rpt``:

.. code-block:: text

   1798 markers in build/ilkn_port/5_2_route_drc.rpt
     y\x      0    20    40    60    80   100   120   140   160   180   200
       40     0     0     0     0     0     0     0     0     0     0     0
       32     0     7     0   161   299   196    17     0     0     0     0
       24     0     0     0   103   211   126    21     0     0     0     0
       16     0     0     0    37    66     8     8     0     0     0     0
        8     0     0     0    21    64    32    42     0     0     0     0
        0     0     0     0     0    74    33   272     0     0     0     0

(rows from 48 um up hold none.)

ECO, first form: only the changed nets routed again
---------------------------------------------------

The ECO stage of this commit's parent holds every routed cell in place while
the new and resized cells are legalised, and takes the wires off only the
nets whose pins, cells or places changed (on p9 the stage legalised every
cell, and 1,615 nets were routed again). On p10's routed database:

.. code-block:: text

   eco: took the wires off 884 nets named by router markers
   repair_design: 60 buffers on 128 nets over the slew limit
   repair_timing -hold: 189 hold buffers, worst hold -28.4 -> +5.1 ps
   repair_timing -setup: 124 resized, 7 cloned, 26 pin swaps, worst setup -102.2 -> +0.4 ps
   eco: 256 cells added, 45317 held in place
   eco: unrouted 710 nets

Its route then did not converge (count at the end of each round):

====== ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6
====== ======= ======= ======= ======= ======= ======= =======
ECO    33,514  15,045  13,622  12,019  11,302  11,036  10,712
====== ======= ======= ======= ======= ======= ======= =======

where the route stage's own fourth round had dropped to 3,275. It was
stopped after the seventh round. Fewer changed nets (710 against 1,615) cut
the first round from p9f's 49,955 to 33,514, but the rounds after it take off
only a few hundred markers each.

ECO, second form: the whole partition routed again from its guides
------------------------------------------------------------------

``PORT_ECO_ROUTE=all`` (now the default) repairs as above, routes the changed
nets globally, then takes the wires off every signal net and routes the
partition again from its guides, with ``PORT_ECO_ROUNDS=9`` (ten rounds). The
stage took 80 min (76 min of route, 21.1 GB peak):

====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6       7       8       9
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
ECO    39,994  15,293  13,368  5,469   4,178   3,523   3,336   3,066   2,754   2,377
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The route converges, but to 2,377 markers after ten rounds where p9's route
of the unrepaired netlist reached 659. The markers gather further in the
strip under the macro row west of the centre, and at the south edge near
x = 130 um:

.. code-block:: text

   2377 markers in build/ilkn_port/5_3_eco_drc.rpt
     y\x      0    20    40    60    80   100   120   140   160   180   200
       40     0     0     0     0     0     1     0     0     0     0     0
       32     0     0     0   485   958   120     8     0     1     0     0
       24     0     0     0    10   119    45     0     0     0     0     0
       16     0     0     0     0     0     0     0     0     0     0     0
        8     0     0     0     0     0     4    54     0     0     0     0
        0     0     0     0     0     0    88   484     0     0     0     0
   by type and layer: Short on M2 323, EOL keep-out on M2 291, on M4 268,
   on M3 225, Short on M4 180, Short on M3 174

The repair's new buffers sit where the route was already crowded: the strip
from y 32 to 40 um under the pin edges of slices 0 to 2 went from 656 markers
to 1,563.

Final database and sign-off
---------------------------

``make final-port`` on the ECO database (flow's timer): setup -104.2 ps at SS,
hold -24.4 ps at FF and -0.2 ps at TT. ``signoff run signoff/ilkn_port.toml
--only slack,electrical,clocks,power -j 4``:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 146 pins over; worst _39650_/B 0.7683 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _43282_/Y 23.39 fF (at most 23.04)
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.10424 ns, u_rx.skid_count[1]$_SDFF_PP0_/QN to u_rx.wr_channel[3]$_DFFE_PP_/D; 147 of 17876 endpoints miss
         fail hold/func/TT: -0.000205 ns, u_remap.g_entry[38].value[1]$_DFF_P_/QN to u_remap.g_entry[36].value[1]$_DFF_P_/SI; 1 of 17876 endpoints miss
         fail hold/func/FF: -0.024383 ns, same path; 60 of 17876 endpoints miss
   OPEN  power        error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   PASS  clocks       10 of 10 items passed

Against p9 (no ECO): slew pins at SS 146 (p9 425), setup endpoints missing
147 (217), hold endpoints 60 (95), the rx_ready output met (p9 -20.0 ps); the
worst setup and hold are no better (-104.2 against -102.4 ps, -24.4 against
-28.4 ps). The repair had met setup (+0.4 ps) and hold (+5.1 ps) on the
extracted wires before the reroute. The worst setup path now runs through a
cell that the repair cloned (``clone10438``, a BUFx8 into 24 loads, 208 ps)
and an AOI21 driving 23.4 fF at 252 ps slew: nets that the repair made and
that the routing made longer than the repair had assumed. The stage's repair
warns ``EST-0027 no estimated parasitics. Using wire load models``, so every
net it changes is timed without wire until the next extraction; this is the
likely cause of the loss and was not tried further in this run.

One way to give the repair wires was probed on p10's routed database
(``/tmp`` script, not part of the flow): with the extracted wires read, the
worst setup is -102.19 ps; after ``global_route -start_incremental`` still
-102.19 ps; after ``estimate_parasitics -global_routing`` -54.27 ps, with
1,001 warnings of pins that the global route misses. That command replaces
the extracted wires of every net with the global route's estimate, which is
about 48 ps optimistic here, so it is not the fix.

Sign-off's power check still stops on the locked ``power.macro_mw = 0.0``
(signoff 1.6d, tried again here).

The routed layout is ``pictures/ilkn_port_route_p10.png``.

Conclusion
----------

p10 is not kept as the partition's reference: its final database has more
router markers than p9's (2,377 against 659) and no better worst slack. The
README and the pending rows keep p9's figures. The ECO stage now routes the
whole partition again (``PORT_ECO_ROUTE=all``), which converges where the
changed-net route did not; what is open is a repair that times its own
changes on estimated wires, and room for its buffers in the strip under the
macro row.
