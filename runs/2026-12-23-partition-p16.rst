Partition p16: pin-edge corners, clock arrivals at global route, ECO on the extraction
=====================================================================================

This record covers the cause found for the router markers that every
partition routed so far left under the macro row, the changes made for them
and for the macros' clock lead and the port registers' skew at global route,
the trial p15 at global route, a change to the ECO stage tried on p12's routed
database, and p16 routed, repaired and signed off. All runs are at twelve
threads (``THREADS=12 PORT_ROUTE_ROUNDS=9``).

Router markers at the pin-edge corners
--------------------------------------

p12's markers, counted in 4 x 2 um bins from the route stage's report, lie in
three small clusters at the lower corners of three macros' pin edges
(``u_bank0_slice1`` east at x 67.2 um, ``u_bank1_slice1`` west at 84.1 um,
``u_bank0_slice2`` east at 117.7 um; the macro row's lower edge is at
y 36.48 um):

=========================== ===================== ============================
Report                      Markers in all        Within 4 um of those corners
=========================== ===================== ============================
p12 route stage             839                   614 (151, 251, 211)
p12e2, after two ECO passes 846                   636 (99, 233, 304)
=========================== ===================== ============================

At ``u_bank0_slice2``'s corner 304 markers lie in one 4 x 4 um box, on every
layer from M2 to M6. The macros block M1 to M4 over their whole outline, and
their lowest pins are the read data (``rdata_out[0]`` at 48 nm above the
lower edge, then every 144 nm). The nets named in the cluster are that
macro's read data, read data of the neighbouring slices, and buffered write
data and selects that run from one pair channel to the next (for example
``place6050``, from x 73 um in slice 1's channel to both slice 2 macros'
``wdata_in[0]``), which pass under the macro row at the same corner. The
global route's overflow of p9 to p12 sat at the same corners (run record
``2026-12-22-partition-p9-and-top-eco``). The rows there were filled to 63 to
70%, as under the other five corners, which stayed clean; the M5 straps stand
at the same pitch everywhere, one of them across ``u_bank0_slice2``'s pin
edge and one 28 nm from ``u_bank0_slice3``'s, which is clean.

Corner blockages
----------------

The floorplan now puts a placement blockage under the lower corner of each
pin edge (``keep_pin_corner`` in ``flow/lib/pins.tcl``): from 3 um in under
the macro to 1.08 um past its 4.32 um pin channel, over twelve rows (3.24 um)
below the rows that the macro's halo cuts (y 32.13 to 35.37 um). Made over
those cut rows, first before and then after the taps, the blockages left
40 end caps outside any row, and placement stopped at its row check
(DPL-0004, DPL-0033). The eight blockages take 218 um2 of rows.

Clock arrivals at global route
------------------------------

The tree stage hangs the macros about 70 ps ahead of the registers' mean and
pulls the latest port registers' leaves forward by the placement estimate,
with the clock wires on M5 without vias. By p12's global route the macros
stood 57.9 to 107.7 ps ahead, and its latest port register 43.2 ps after the
mean; sign-off read 47.8 ps on p12e2, and its worst setup path went into
slice 2's read addresses with that macro about 118 ps ahead.

A new stage, ``5_0_clock`` (``flow/ilkn_port/clock_route.tcl``), routes the
tree stage's database globally and, on that estimate, puts one BUFx12 before
each macro more than 10 ps ahead of its lead, and moves the leaf of each port
register more than 30 ps after the port registers' mean to an earlier tap
within 40 um (``hang_late_port_leaves``, now with a cost of 1.5 ps for each
um of the new stub). The global route stage reads its database in a session
of its own. What was tried first:

- Moving each macro's buffer to a later tap. The buffers hang on the tree's
  first nets (``clknet_1_*``) along the north edge, at 138 to 175 ps; the
  nearest later taps arrive at 190 ps and more, and a stub of 52 um to one of
  them put the macro 94 ps after the tap. No move was better than staying.
- One BUFx2 before a macro's two clock pins (25 fF each) added 131.8 ps at SS.
- Trial p15: rounds of changes with a global route after each, in one
  session with the repair. ``repair_design`` then stopped with EST-0104
  (inconsistent parasitics state), with incremental and with full routes
  between the rounds. With the rounds in a stage of their own, the second
  route's estimate put the registers' mean 8 ps earlier (303.2 ps) than the
  first (311.4 ps), and the port registers' latest at +25.7 ps, where the
  next session's global route read +48.9 ps; no leaf had moved on that
  reading. p15's global route was stopped there. p16 judges both changes on
  the stage's one estimate.

================================ ========== ========== ==========
Global route (flow's timer, SS)  p12        p15 trial  p16
================================ ========== ========== ==========
Overflow                         74         43         47
Setup                            -40.0 ps   -40.1 ps   -38.5 ps
Setup TNS                        -79.7 ps   -1,324.7   -1,166.9
Hold at FF                       +7.4 ps    +8.7 ps    +6.4 ps
Macros ahead of registers' mean  57.9-107.7 70.4-78.0  58.9-84.7
Port registers about their mean  n/r        -22.0/+48.9 -35.1/+45.7
Cell area                        8,999 um2  8,998 um2  9,010 um2
================================ ========== ========== ==========

p12's port registers read -28.4/+43.2 ps about all registers' mean (not
their own) at global route. p16's stage moved seven leaves: on its estimate
the latest port register went from +53.3 ps to +45.7 ps by the global route
stage's reading, still over 44.4. Five of the seven took the two slice 3
macros' clock nets as taps, since the stage counts every buffered clock net
as a tap. The worst setup paths at global route run from ``u_rx.skid_count``
into ``u_rx.wr_data`` and from ``u_bist.compare_expected`` into
``u_bist.bist_fail``; the setup TNS is fifteen times p12's.

ECO repairs on the extraction read again
----------------------------------------

The ECO stage's repair times the nets that it changes without wires
(EST-0027, wire-load models, which the kit leaves empty). On p12 each pass
read its repair as met (+0.4 ps), and the route after it missed by 38 to
43 ps. The stage now reads the extraction again after each setup repair,
which gives back the routed wires of every net whose pins stayed (those of a
resized, Vt-swapped or pin-swapped cell among them), and repairs again, up to
``PORT_ECO_REPAIRS`` (6) times, then repairs hold once more on the extraction.
Tried on p12's routed database (the repair only, without its route):

====== ========================== ===============================
Repair Repair's own reading (SS)  Extraction read again (SS, FF)
====== ========================== ===============================
before n/a                        -78.0 ps, hold -1.2 ps
1      +0.4 ps                    -67.4 ps, +5.7 ps
2      +1.8 ps                    -43.8 ps
3      +0.4 ps                    -28.3 ps
4      +0.4 ps                    -12.8 ps
5      +0.4 ps                    -4.7 ps
6      +0.4 ps                    +0.4 ps, +5.7 ps
====== ========================== ===============================

The repairs after the first were mostly resizes, Vt swaps and pin swaps
(27, 11 and 7 cells in repairs 2 to 4). What the extraction read again still
leaves out is the wire of each new buffer's net and of the nets that the
route moves.

The ECO stage also moves the leaves of port registers more than 36 ps after
the port registers' mean once more, on the extracted clock that sign-off
reads, to a tap within 15 um. Tried on p12's database with a reach of 40 um,
one leaf took a tap 33 um away, and since that session times a new stub
without its wire, its registers read 50.9 ps before the mean; with 15 um, seven
leaves moved and the port registers read -32.8/+31.0 ps about their mean
(from -34.9/+50.0).

p16: detailed route
-------------------

``make route-port`` (ten rounds, 47 min 55 s, 19.3 GB peak). Router's count
after each round:

====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Round  0       1       2       3       4       5       6       7       8       9
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
p16    37,928  15,058  14,064  4,461   2,633   1,845   1,455   1,126   854     684
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

684 markers (p12: 839 in 58 min 34 s). The clusters at the corners of
``u_bank0_slice1`` and ``u_bank1_slice1`` fell from 413 to 39 markers in
their 20 x 8 um bins. 497 of the 684 now lie in one column at x 115 to
121 um, from the south edge up to the corner of ``u_bank0_slice2``'s pin edge
at y 37 um, on M2 to M5 and including 30 with VSS. The global route showed no
overflow in that column below the macro row, the rows there are filled as
their neighbours (63 to 80% in 4 x 8 um bins), and the nets named cross the
column in both directions; its cause was not found. A VSS/VDD pair of M5
straps runs at x 117.42 to 117.73 um, across that macro's pin edge.

Extraction of the routed database before the ECO (the ECO's own report):
setup -64.8 ps at SS (p12: -78.0), TNS -2,815.8 ps (p12: -2,508.7), hold
-4.6 ps at FF (p12: -1.2).

p16e1: one ECO pass
-------------------

``make final-port gds-port`` with one ECO pass (``PORT_ECO_PASSES=1``, now
the default). On the extracted clock the port registers read -32.3/+35.4 ps
about their mean, so no leaf moved. Four setup repairs, each followed by the
extraction read again: -22.6, -13.2, -8.8 and +2.3 ps at SS; hold +5.0 ps at
FF. 94 cells were added. The route of the whole partition again ended at 522
markers after ten rounds (36,632, 13,756, 12,073, 3,399, 1,860, 1,141, 901,
714, 649, 522; 57 min in all for the stage).

.. code-block:: text

   522 markers in build/ilkn_port/5_3_eco_drc.rpt
     y\x      0    20    40    60    80   100   120   140   160   180   200
       40     0     0     0    15     0     1     0     0     0     0     0
       32     0     0     2   100     2   128     1     0     1     0     0
       24     0     0     0     0     0    53     3     0     0     0     0
       16     0     0     0     0     0     1     0     0     0     0     0
        8     0     0     0     0    13    12    16     0     0     0     0
        0     0     0     0     1     0    98    75     0     0     0     0

The final stage's timer reads setup -17.4 ps at SS (TNS -290.9 ps), hold
-15.7 ps at FF and -2.6 ps at TT; cell area 9,021 um2. A second ECO pass was
started and stopped at the end of the session's time; it was not run.

Whole sign-off run on p16e1
---------------------------

``signoff run signoff/ilkn_port.toml -D port_build=FOLDER -j 3`` on a copy of
p16e1's synthesis netlist, final database, extraction and GDS. Verdict
SIGNOFF FAIL, with only the clocks check failing, on the pending row
``ilkn_port:clocks``: nothing is left under it, and this commit removes the
row. 20 checks pass (lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, corners,
parasitics, sdc, constrained, exceptions, goals), and with the row removed the
clocks check passes on the same figures:

=========== ================================================ ======================
Check       p16e1                                            p12e2
=========== ================================================ ======================
clocks      port-register skew 36.2 ps at SS, 29.2 at TT,    47.8 ps at SS (fail)
            29.0 at FF, none of 1,357 over 44.4
slack       setup -17.8 ps at SS in func (``tx_ready`` into  -42.6 ps, 8 endpoints;
            ``u_tx.out_word[168]``, 29 of 17,882 endpoints,  hold met
            -300.1 ps in all); hold -15.7 ps at FF and
            -2.6 ps at TT (read-engine output register into
            a transmit FIFO word's scan input, 4 endpoints)
electrical  66 slew pins at SS, 14 at TT and FF, worst       31 at SS
            406.2 ps at ``_40411_/B``
routing     511 router markers by sign-off's count,          841
            142 shorts traced
drc         36 markers in 8 judged rules on 36 of 168        57 in 9 rules
            windows (M5.S.2 14, V5.S.1-2-3 9, V4.S.1-2-3 3,
            M4.AUX.3 2, M4.S.1 2, M4.S.2 2, M5.S.1 2,
            M6.S.2 2)
lvs         70 traced shorts                                 66
power, ir   stop on the locked ``power.macro_mw = 0.0``      same
record      ``runs/signoff.csv`` holds p9's figures          same
=========== ================================================ ======================

The power check was also run alone on p12e2's final database in this
session (``--only power``, 584 s) and stopped on the same message.

Not done
--------

- The second ECO pass on p16e1 (hold at FF and the last setup paths) was not
  run.
- The cause of the marker column at x 115 to 121 um was not found.
- The top was not rebuilt on p16e1's views, and the hand-off views were not
  rebuilt on it; the release run and its tag were not started.

Picture: ``runs/pictures/ilkn_port_route_p16e1.png`` (``flow/lib/pictures.tcl``
on p16e1's final database).
