Integration notes
=================

``ilkn_switch`` is a hard block, about 417 x 209 um at the present RTL, that
joins four 200G Interlaken protocol layers. It has one supply, two
asynchronous clocks, an AHB-Lite slave for configuration, and full scan.

Clocks
------

=============== ========= ======================================================
Clock           Frequency Source and entry
=============== ========= ======================================================
``clk_core``    1.125 GHz From the chip's clock spine, at the southwest corner
``clk_fabric``  500 MHz   From the chip's AHB clock, on the west edge
=============== ========= ======================================================

The clocks are asynchronous to each other, and all crossings between them are
inside the block. In scan shift both run at 100 MHz. The block's timing
assumes 27 ps of setup and 8 ps of hold uncertainty on each clock, which must
cover the jitter of your source. The core tree inside the block has an
insertion delay of at most 600 ps from the ``clk_core`` pin.

Resets
------

``rst_core_n`` is asserted asynchronously and released synchronously inside
the block, so you can drive it from any source that is free of glitches. A
pulse of any width resets the whole core domain, because the synchronizer
holds its output low for two ``clk_core`` edges after the pin rises and the
registered reset tree behind it passes that on. ``clk_core`` must run while
the reset is low and after it rises.

The transmit side of each protocol layer must be reset by ``rst_core_n`` as
well. A core reset cuts a burst on the transmit stream without an end word,
and the block then sends nothing on that port until the start of a new burst.
A protocol layer that is not reset with the block would be left with an open
burst.

``ahb_hresetn`` is the AHB-Lite HRESETn of the bus that the block is on,
synchronous to ``clk_fabric``. Either reset can be asserted alone. The
interface description gives what each one does, and what happens to an AHB
access or a BIST run that a reset interrupts.

AHB attachment
--------------

The block is an AHB-Lite slave with a 16-bit byte address, 64 KB of address
space, and no interrupt. Connect ``ahb_hsel`` from your address decoder and
``ahb_hready`` from the bus's HREADY. It takes 32-bit word accesses only and
answers ERROR for any other size. Fabric registers and table writes complete
without wait states, while core-domain registers and table reads cross to
``clk_core`` and take wait states. ``ahb_hburst`` and ``ahb_hprot`` are
ignored.

After a core reset, software must wait until ``STATUS`` bit 0 reads 0 before
it accesses core-domain registers. It then writes the remap entries, the
calendar tables and lengths, and sets ``FC_ENABLE``.

Pins
----

================================================ ====================================
Pins                                             Side and layer
================================================ ====================================
``p0_*``                                         North edge, west half, M5
``p1_*``                                         North edge, east half, M5
``p2_*``                                         South edge, west half, M5
``p3_*``                                         South edge, east half, M5
``ahb_*``, ``clk_fabric``, ``rst_core_n``        West edge, level with the band, M4
``scan_en``, ``scan_in``, ``scan_out``           West edge, level with the band, M4
``test_mode``                                    West edge, level with the band, M4
``clk_core``                                     South edge at the southwest corner, M5
================================================ ====================================

Each Interlaken pin lies straight across the die margin from the partition pin
that it feeds. The signals of a port must therefore arrive from its side of
the block.

Port timing
-----------

========================================= =========== ============ ==========
Ports                                     Input delay Output delay Clock
========================================= =========== ============ ==========
``pN_*`` streams and calendar status      400 ps      400 ps       clk_core
``ahb_*``                                 1.0 ns      1.0 ns       clk_fabric
========================================= =========== ============ ==========

The delays count from the mean clock arrival at the block's registers. Inputs
are timed as driven by ``BUFx4_ASAP7_75t_L`` and outputs with a 5 fF load.
All ports are registered inside the block, except that ``pN_tx_ready`` and
``pN_cal_tx_ready`` drive the load enables of the transmit output registers
directly, which makes them the tightest port paths inside the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of its mesh, and it expects package bumps on a 50 um pitch for each rail
over the whole block. The top grid uses M7 to M9, and chip-level routing over
the block is not possible on those layers. The static drop is held to 3% at
1.25 times the power-virus power, from the bumps down, and the package is not
included.

Test
----

=============== ==========================================================
Port            Use
=============== ==========================================================
``scan_en``     1 during scan shift, 0 otherwise
``test_mode``   1 in scan test, bypasses the core reset synchronizer
``scan_in``     20 chain inputs
``scan_out``    20 chain outputs
=============== ==========================================================

Chains 0 to 15 run through the four partitions (four each), chains 16 to 18
hold the band's ``clk_core`` flip-flops and chain 19 its ``clk_fabric``
flip-flops. Memory BIST over all 40 macros is started and read through the
AHB port.

Hand-off views
--------------

The hand-off holds the views below, built by make from the final routed
database.

======== ======================================================
View     Use
======== ======================================================
GDS      Layout for chip assembly
LEF      Abstract for chip placement and routing
Liberty  Timing model of the block
Netlist  Verilog netlist with the four partitions
SPEF     Parasitics of the block
SDC      Constraints of both modes
======== ======================================================

The flow stops after global routing of the top for now, so none of these views
exists yet for the block. The partition's LEF abstract and Liberty models
(``make views-port``), which the top uses, are built.

Sign-off status
---------------

The block is not signed off. The twelve bench runs pass on the RTL. Neither
level has been through clock tree synthesis, detailed routing or a complete
sign-off run, so no timing, power, IR-drop, DRC or LVS figure of the finished
block exists yet.
