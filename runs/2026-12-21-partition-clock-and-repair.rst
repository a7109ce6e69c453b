Partition: clock gates, hold cells and repair at global route
=============================================================

Three runs of the partition from its placement of the first pass (the
placement itself was not run again), each judged at global route before the
third was routed. All at ``THREADS=8``.

What the first pass showed
--------------------------

Sign-off of the first pass (run record ``2026-12-21-partition-signoff``)
measured 142.6 ps of skew over all registers of the partition and a hold miss
of 71.8 ps at FF, from a remap entry's gated register into the scan input of
an ungated one. Its path report gives the cause:

.. code-block:: text

   delaybuf_1_clk_core/Y ... clkbuf_leaf_9_clk_core/Y        0.0862
   u_remap.g_entry[41].u_gate/GCLK (ICGx1_ASAP7_75t_L)        0.0971
   u_remap.g_entry[41].value[2]$_DFF_P_/CLK (SDFHx1)          0.1261   launch, FF
   ...
   clkbuf_leaf_621_clk_core_regs/Y (BUFx8_ASAP7_75t_L)        0.2537
   u_cfg.counter[43]$_SDFFE_PP0P_/CLK (SDFHx1)                0.2542   capture, FF

The tree builder had put the 64 clock gates on a tree of their own (its log:
``Clock net "clk_core" for macros has 64 sinks``, ``Clock net
"clk_core_regs" for registers has 7754 sinks``) and balanced that tree to the
registers' one by estimate: the gates' registers were 36 ps early after the
tree and about 130 ps early once routed, since the short tree did not slow
down with the long one. The builder's ``-balance_levels`` is obsolete in the
installed version (``CTS-0132``) and changed nothing (run p2 below). Hold
repair after the tree had also put in 4,165 buffers, almost all on input port
registers (input delay 0 for hold) and on scan shift paths, because the
platform bars the kit's delay cells with the other ``*xp*`` cells.

Changes
-------

- p2: hold repair may use HB1xp67 to HB4xp67 (``flow/ilkn_port/repair.tcl``);
  repair of slew, setup and hold on global-route parasitics, then legalization
  and an incremental global route (``flow/ilkn_port/grt.tcl``).
- p3: as p2, and the clock gates taken off the net before the tree, sized
  ICGx3 and hung by script where their registers arrive with the others
  (``flow/ilkn_port/clock_gates.tcl``); repair may size scan flops up to
  SDFHx4, since the first pass left an SDFHx1 driving 39 fF at a slew of
  515 ps.

Figures
-------

=============================== ============= ============= =============
Figure                          first pass    p2            p3
=============================== ============= ============= =============
Hold buffers after the tree     4,165         2,133         1,976
Instances after the tree        49,882        47,850        47,468
Utilization after the tree      65.2%         64.5%         64.1%
Registers after the tree, SS    -36.1/+14.0   -36.1/+14.0   -16.1/+29.1
Port registers at global route  -34.4/+48.7   -24.0/+33.9   -17.5/+31.8
Overflow at global route        511           417           288
Setup at global route, SS       -122.6        -53.8         -79.6
Hold at global route, FF        -70.0         -1.3          +7.1
=============================== ============= ============= =============

Arrivals are ps from the mean of the registers at SS (placement parasitics
after the tree, global-route parasitics after global route). The setup and
hold of p2 and p3 are after the repair at global route; before it, p3 read
-218.6 ps and -9.9 ps. p3's worst setup paths at global route end on the
macros' write data (``u_bist.bist_active`` through a 449 ps slew into
``wdata_in``) and on ``tx_ready``; its macros are clocked 83 to 127 ps ahead of
the registers' mean at SS once globally routed, against about 70 ps at the
tree, because their taps lie high in the tree.

Detailed route
--------------

p3 was routed with five rounds allowed (``make route-port
PORT_ROUTE_ROUNDS=4``) and, beside it, a copy with one round
(``PORT_ROUTE_ROUNDS=0``), so that a routed database would exist in time.
Both gave the same first round, as runs at a fixed thread count do:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 30424 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 38230 violations.
       Completing 80% with 21528 violations.

The first round took 29 minutes (39 in the first pass, with 34,142). The
second round was stopped at 80% of its area after 33 minutes, with 21,528
markers left. It was converging, but at that pace, with three routers
sharing the cores, five rounds would have taken over two hours, and the
sign-off runs needed the cores. The copy with one round became the partition's final
database (``make final-port gds-port views-port PORT_ROUTE_ROUNDS=0``):
setup -120.7 ps at SS, hold +1.0 ps at FF by the flow's timer, 47,676
instances, 64.3% utilization. Its views' mean clock arrival is 278.2, 216.9
and 182.2 ps at SS, TT and FF, and its LEF is byte for byte that of the first
pass.

Sign-off
--------

``signoff run signoff/ilkn_port.toml -D port_build=build/p3b/ilkn_port -j 6``
(the trial's build folder given through the configuration's ``port_build``
variable) ran in full in about 37 minutes:

.. code-block:: text

   SIGNOFF FAIL ilkn_port (not signed off): 20 passed; failed: clocks; open: routing, ir,
   drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults
   fail pending/*: nothing fails under the pending row ilkn_port:clocks: remove the row
   fail setup/func/SS: -0.12072 ns (at least 0), u_bist.bist_active$_SDFF_PP0_/QN to
        u_buffer.u_bank1_slice3.u_macro/wdata_in[11]; 292 of 17876 endpoints miss

=========================== ===================== =====================
Figure (sign-off)           first pass            this run
=========================== ===================== =====================
Setup, SS                   -196.5 ps             -120.7 ps
Hold, worst corner          -71.8 ps (FF)         +0.8 ps
Skew over all registers     142.6 ps              67.8 ps
Port registers, SS          48.6 ps               39.8 ps (bar 44.4)
Pins over the slew limit    494                   266
Router markers              41,072 in 33 items    29,893 in 32 items
Traced shorts (routing)     not read              6,455
DRC deck markers            1,160                 1,218
LVS shorts                  1,636                 1,428
IR drop VDD / VSS           0.92% / 1.15%         0.99% / 1.14%
Power at the workload       104.75 mW             103.66 mW
=========================== ===================== =====================

Every clock item passed, so ``clocks`` failed only on its pending row, which
is now removed. The other misses stand in ``signoff/pending`` with these
figures. The static drop map of this run is ``pictures/ilkn_port_ir.png``
(``make ir-maps``): the drop gathers at the macros' pins and at the clock
tree's first buffers.

Next
----

The horizontal layers run short where wires cross the row of macros (M4 and
M6 take most of the overflow, at the macros' edges near the middle of the
block). A placement that leaves the channels between the macros to the
wires, and a repair on the routed database once the route is clean, come
next.
