First placement of both levels
==============================

Both levels were synthesized at full size and placed on the floorplan of the
plan with the real clocks, scan flops, clock gates, OCV derates and
uncertainty in (``make place-port place-top grt-top pictures``, eight
threads). The partition was placed first, its LEF and its Liberty views were
written one corner per session, and the top was placed with the four
partitions as blocks.

Partition size and DESC_DEPTH
-----------------------------

The first mapped synthesis of ``ilkn_port`` at ``DESC_DEPTH`` 16 gave 37,233
cells and 43,552 placed instances. Each descriptor entry costs about 250
instances, so the value nearest the 24,000-instance estimate within 8 to 32
is 8. At 8 the partition has 34,067 synthesized cells and 40,460 placed
instances. The transmit buffer (16 words of 272 bits, two stall loops deep)
and the remap table's three 64-way read ports are most of the difference
from the estimate, and the plan's size table is corrected instead of the
design being cut.

========================== ================== =================
Figure                     ``DESC_DEPTH`` 16   ``DESC_DEPTH`` 8
========================== ================== =================
Synthesized cells          37,233              34,067
Placed instances           43,552              40,460
Setup WNS after placement  +1.8 ps             +1.0 ps
========================== ================== =================

Placement results
-----------------

====================== ================ ================ ================
Figure                 ``ilkn_port``    ``ilkn_switch``  ``ilkn_switch``
                       placement        placement        global route
====================== ================ ================ ================
Outline (um)           199.6 x 70.2     417.2 x 208.5    417.2 x 208.5
Synthesized cells      34,067           31,161           31,161
Placed instances       40,460           45,223           45,223
Setup WNS (ps)         +1.0             -0.4             -91.7
Setup TNS (ps)         0                -0.6             -16,034
SLVT share of cells    0.0%             0.2%             0.2%
Global-route overflow  not run          not run          17,807
====================== ================ ================ ================

The partition's outline comes from 54% utilization of its synthesized cells
plus the eight macros (4,956 um2 of cells, 2,247 um2 of macros, a core of
13,339 um2). The top's outline follows from the partitions, the 10 um channel
and the 60 um band at a ratio of 2.001.

The partition's worst path runs from the skid-buffer count of the receive
stage to its burst-event register (+1.0 ps), and the next ones from the
``tx_ready`` pin to the transmit output register (+1.9 ps), which is the one
partition input that reaches a register through logic.

The top's worst placed paths are the arbiter's pass counters, from
``u_arbiter.input_open[1]`` and ``u_arbiter.tx_full[1]`` to
``u_arbiter.passed`` (-0.4 ps), so both levels are within the 44 ps allowed
at placement. An earlier placement of the top missed by 106.6 ps on its
``scan_out`` ports, which the functional mode held to the 400 ps stream
budget. The scan ports now have their own budget of 10% of their chain's
clock period in every mode, which the sign-off configuration states.

Global route of the top
-----------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              782980        404301           51.64%             4 /  1 / 8702
   M3              928995        307441           33.09%             1 /  4 / 1256
   M4              774681        450955           58.21%             4 /  1 / 5457
   M5              719646        126969           17.64%             1 /  3 / 124
   M6              569799        295650           51.89%             4 /  0 / 2266
   M7              496175          7125            1.44%             0 /  1 /  2
   Total          4272276       1592441           37.27%            14 / 10 / 17807

.. image:: pictures/ilkn_switch_congestion.png
   :width: 100%

The overflow lies in the band, over its whole length between the table
groups, and almost all of it on the horizontal layers M2, M4 and M6. M7,
the only layer above the partitions, is vertical and carries 1.4% of its
resource. The band holds the crossbar buses that the plan counted (finding
R7) and also 31,161 cells of its own, of which the flow-control map is about
three times its planned size. The 60 um band therefore does not yet route,
and the wire delay along the band costs 91 ps of setup slack between
placement and global route. The worst path at global route is the transmit
calendar's status lookup, from ``u_fc_map.remap_rdata[15]`` to
``u_fc_map.g_tx[1].u_tx_calendar.channel_xon[59]`` (-91.7 ps), where one
remap read-back register drives 106 loads across the band:

.. code-block:: text

   106   85.98   91.32   50.43  280.51 v place11928/Y (BUFx10_ASAP7_75t_L)
    20   17.13   63.21  165.74  446.25 v place11927/Y (BUFx3_ASAP7_75t_L)
                                 -91.75   slack (VIOLATED)

The table BIST's compare, which serves the tables at both ends of the band
from one block, is next. Detailed routing was not started.

Next steps, each justified by the report above: pipeline the table BIST
compare at each band end and the transmit calendars' status lookup, shrink
the flow-control map's per-slot lookups, bias the flow-control logic towards
the tables at the band's ends, and measure again at global route before the
band's height is reconsidered.

Pictures
--------

.. image:: pictures/ilkn_port_place.png
   :width: 100%

.. image:: pictures/ilkn_switch_place.png
   :width: 100%

Not run
-------

Clock trees, hold repair, detailed routing, IR drop and sign-off at either
level. The figures rest on the macro's typical-only Liberty, derated by 10%.
