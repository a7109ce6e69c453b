# Interlaken channel switch

`ilkn_switch` is a four-port Interlaken channel switch for a line-card aggregation chip, in ASAP7
at 1.125 GHz. Each port moves one 32-byte word per cycle in each direction (288 Gb/s). Bursts of
1 to 8 words are remapped per channel, held in four virtual output queues per input, matched by a
request, grant and accept arbiter and sent through a 4x4 burst crossbar. A flow-control map turns
each output's received calendar into channel status and sends each input's transmit calendar
upstream, and an AHB-Lite port programs the remap entries, calendar tables and thresholds. The
port partition `ilkn_port` is hardened once and placed four times around the top level's central
band. The block has 40 two-port 128x64 macros: eight buffer macros in each partition and the eight
calendar tables in the band.

![Routed top level (t11): four partitions around the band, calendar tables at its ends](runs/pictures/ilkn_switch_route_t11.png)

![Routed partition ilkn_port (p16e3): eight buffer macros along the north edge, paired by slice](runs/pictures/ilkn_port_route_p16e3.png)

## Targets and results

The design is not signed off. The RTL is frozen at commit `877c63a` (see [doc/plan.rst](doc/plan.rst),
section RTL freeze, which lists the later changes with their reasons: simulation-only code, one
register of the partition's BIST engine given a copy for each slice's macro pair, the band's
one-hot table read select, and at commit `8e2f019` the receive stage's `rx_ready` while a start word
is held and the received calendar's two rows applied at one edge). Bench figures come from
`signoff run --only bench` on the RTL.

The layout of the RTL of `8e2f019` is not finished: partition p18 has passed its route stage
(378 router markers, setup -75.9 ps at SS and hold -4.9 ps at FF on its extraction) and two of its
three ECO passes (892 markers after the second; the third pass's repairs left setup at -44.4 ps at
SS by the flow's timer, and its route did not finish), and top t12 is routed to a final database on
p18's route-stage views (setup -14.1 ps at SS, hold -2.7 ps at FF by the flow's own timer, 339
markers, its ECO off), which stands for no layout to hand off. Sign-off `power` and `ir` ran on
p18's route stage and on t12 (run records
[2026-12-24-receive-calendar-repair](runs/2026-12-24-receive-calendar-repair.rst) and
[2026-12-25-eco-and-top-power](runs/2026-12-25-eco-and-top-power.rst)). Every other
layout figure below is of the RTL before `8e2f019`. The partition's figures come from
p16e3, the flow of this commit at twelve threads with placement blockages under the macros'
pin-edge corners, a clock stage at global route, ten rounds of detailed routing and three ECO
passes whose repairs each read the extraction again, the third routing only the nets that it
changed (run records [2026-12-23-partition-p16](runs/2026-12-23-partition-p16.rst) and
[2026-12-23-partition-p16e3-top-t7](runs/2026-12-23-partition-p16e3-top-t7.rst)), and from a whole
sign-off run on it; beside them the table gives p16e1 (one ECO pass) and p16e2 (two).
Top figures come from top t11, the top of the RTL before `8e2f019` with this commit's flow, built on p16e3's
views with the read-back exception, one clock tree for the band and its ECO stage on, and from t10,
the same changes on the views of p16's route stage before the global route stage's balance and slew
margin (run record [2026-12-24-band-tree](runs/2026-12-24-band-tree.rst)), for the top's global
route, routing, timing and clock figures, with t9 and t8 beside them; top t4 on partition p4's views for the other top
sign-off figures; `make power-ir` on p9 and, for the block, on t4 with four partitions of p6; and
the own checks on top t3 or t4 with partition p4 where a figure says so. These runs used twelve threads, ten rounds of detailed routing at the partition and eleven at the top,
which are the Makefile's defaults (`THREADS=12 PORT_ROUTE_ROUNDS=9 TOP_ROUTE_ROUNDS=10`); t9 and t8 ran
with the top's ECO stage switched off, t10 and t11 with it on, now the default (`TOP_ECO=on`). Slow-corner slack rests on
the macro's typical-only Liberty derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lowest output's busy share, uniform 256-byte bursts | at least 90% | 93.98% | bench `test=uniform` |
| First word out after it arrives, uncontended | at most 16 cycles | 12 cycles | bench `test=latency` |
| Output rate with `tx_ready` high two cycles in three | at least 60% of cycles | 66.67% | bench `test=rate` |
| Coverage of lines and branches | at least 90% at each level | 99.4% and 99.4% partition, 99.1% and 98.8% top | `signoff run --only coverage` |
| Memory BIST over all 40 macros | passes, and fails on a faulty macro | passes on RTL and both synthesized netlists; fails with the right status on a faulty buffer macro and a faulty table | bench `test=bist`, `make bench-faults bench-netlist` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN on p16e3, whole run: 21 checks pass (among them bench, coverage, mutants, equiv, rtl, gatesim, structure, placement, grid, macros, parasitics, corners, clocks, sdc, constrained, exceptions, goals); routing (322 markers), drc (10 markers in 5 judged rules on 36 of 168 windows), lvs (40 traced shorts), slack, electrical and record open; power and ir stopped on the earlier limit of 0.0 mW a macro, and pass on p18's route stage with the locked 2.5 mW. p16e2: routing 475, drc 14, lvs 68; p16e1: 511, 36 and 70 | `signoff run signoff/ilkn_port.toml` on p16e3, p16e2 and p16e1 |
| Partition setup and hold | met at SS and FF | setup -9.5 ps SS (`u_voq.stream_open` into a slice-3 macro's read address, 3 endpoints), met at TT and FF; hold met at every corner and mode (+5.1 ps FF); 55 slew pins at SS (p16e2: setup -8.6 ps, hold -20.4 ps FF; p16e1: -17.8 ps and -15.7 ps) | `signoff run signoff/ilkn_port.toml` on p16e3 |
| Partition routing | 0 router markers | 337 router markers after the third ECO pass's ten rounds on the nets that it changed (p16e2: 485, p16e1: 522 after routing the whole partition again; the route stage 684 after ten rounds, 48 min at twelve threads, 19.3 GB peak); sign-off's routing check counts 322, its lvs traces 40 shorts and its deck finds 10 markers in judged rules on the 36 windows that it ran | `make final-port THREADS=12 PORT_ROUTE_ROUNDS=9` and `signoff run` (p16e3) |
| Partition static IR drop | 0.5% | sign-off `ir` passes: 0.470% (VDD) and 0.492% (VSS) at 103.29 mW; `make power-ir` reads 0.452% and 0.501% at 87.31 mW, each macro at its view's power alone, and misses on VSS (p9: 0.629% and 0.507%) | `signoff run --only power,ir` and `make power-ir`'s partition part on p18's route stage |
| Power at the workload | (no limit; plan estimate 180 mW) | partition 103.29 mW at TT, 69.80 mW of it in the macros with the locked 2.5 mW added to each macro's view (p18 route stage, sign-off `power`); block 509.15 mW by the top's sign-off `power` on t12 with each partition at that 103.29 mW (`power.macro_mw.ilkn_port` in the top's configuration, since the check otherwise counts a partition at 0 W: `tool:` row) and 95.99 mW in the top's own cells and tables; `make power-ir` gives 430.98 mW, 87.31 mW a partition and 81.74 mW in the top's own cells and tables, each macro at its view's power alone (6.19 mW a buffer macro, 4.50 mW a table) | `signoff run --only power` (p18 route stage, t12); `make power-ir` (t12 with p18's route stage) |
| Partition port-register skew | within 44.4 ps of the mean (plan: 35 ps) | 37.6 ps at SS on p16e3, none of 1,357 port registers over (p16e1: 36.2 ps; p12e2: 47.8 ps, failed) | `signoff run` on p16e3, p16e1 and p12e2 |
| Top global-route overflow | 0 | 259 on t11, nearly all on the two clock trunk branches on M5 over the southern partitions, where the partitions leave no capacity (t10: 251, t8: 250; t6: 751, of which 501 on one tie-low net, now a tie cell for each constant pin; t3: 7,222) | `make route-grt-top` (t11, t10, t8) |
| Top routing | 0 router markers | t11: 294 after the route stage's eleven rounds (59 min at twelve threads, 11.7 GB peak), 1,112 after its ECO's route of the 60 nets that the repair changed and the 180 that markers named; sign-off's routing check counts 378, 148 of them traced shorts in the band at x 163 to 166 um. t10: 110 after the route stage and 92 after its ECO (sign-off 139); t9: 167 (sign-off 159), ECO off | `make final-top` and `signoff run --only routing` (t11, t10e, t9) |
| Top sign-off | SIGNOFF PASS | not finished: on t11 slack, electrical and routing open, clocks passes (port-register skew 13.7 ps at SS); drc 28 markers in 5 judged rules on 190 of 946 windows on t10e (t9: 25 in 9; t4: 1,113 in 19), not run on t11; on t4 placement, grid, macros, structure, size, parasitics, corners, clocks, sdc, constrained and exceptions pass, power passes and ir fails (9.04%, `tool:` row) on t12, which is built on p18's route-stage views, levels fails on the partition's run; exceptions passed on t11's synthesized top in an early run | `signoff run signoff/ilkn_switch.toml --only ...` on t11, t10e, t9, t4 and t12 |
| Top setup and hold | met at SS and FF | t11: setup -8.0 ps SS in func on 13 endpoints (-59 ps in all), 12 in `u_arbiter` and one from `u_fc_table0`'s read data into `ack_rdata`; met at TT (+118.6 ps); hold met at every corner and mode (+3.1 ps FF); 63 slew pins at SS, 58 at FF. t10e (p16's route-stage views): -45.4 ps at the partitions' `tx_ready`, hold met, 278 slew pins; t9: -61.0 ps on the bridge's read-back, now given two cycles, hold -7.0 ps FF | `signoff run signoff/ilkn_switch.toml --only slack,electrical,clocks` on t11, t10e and t9 |
| Top static IR drop | 1.9% on the top, 2.4% with the partition | misses on VSS: 1.98% on the top's metal at `u_port2`'s pins, 2.47% with the partition's own 0.49%; VDD 1.84% and 2.31%; the band 1.71% (t3 with p4: 1.80% and 2.94%); sign-off's `ir` reads 9.04% on t12, where its analysis draws each partition's whole current at the middle of its pin shapes (`tool:` row) | `make ir-partition-pins` (t12 on p18's route-stage views, with p18's route-stage sign-off `ir`) |
| Flat timing of the assembled block | met at SS and FF | setup -9.5 ps SS in func (TNS -144.9 ps), the partitions' own `u_voq.stream_open` path, then the top's arbiter at -8.0 ps; hold met in both modes at SS and FF (+3.1 ps FF); scan_shift met; the scan-input paths are excepted in func, proven by `scan-inputs` (t8 with p16e3: setup -46.6 ps, hold -1.4 ps) | `make flat-timing` (t11 with p16e3) |
| Flat clock insertion and skew; port registers | 600 ps and 100 ps; 35 ps | insertion 625.7 ps SS (t8: 641.5; t4 with p4: 594.2); skew 129.0 ps over the registers (175.5 ps with the macros, which are clocked early by design); port registers 38.6 ps SS (t8: 46.9); `clk_fabric` 7.7 ps over the registers, 259.9 ps with the tables' write clocks | `make flat-clocks` (t11 with p16e3, SS; FF not run after the SS miss) |
| SLVT share of cells | at most 35% | 0.34% of the assembled block | `make own-checks` (t3 with p4) |
| Scan shift through every chain | all chains shift | 20 chains, 39,410 flops | `make scan-sim-top` (t3) |
| Partition starting utilization | 54% | 53.7% | `make floorplan-figures` |
| Outlines | die area at most 14,381 um2 (partition) and 88,801 um2 (top), the project's own goal from the outline at RTL freeze, not the specification's; 2:1 as specified | 14,380 um2 and 88,801 um2, 2.001 | `make floorplan-port floorplan-top` |
| Size | the requirements' estimate: about 24,000 instances a partition, 17,000 at the top, 113,000 as placed | partition 48,954 instances at global route (p18; its final database's 189,949 include fill); top 54,674 at global route (t12), the four partitions among them; block 250,486 as placed (four partitions and the top's own 54,670) | run record [2026-12-24-receive-calendar-repair](runs/2026-12-24-receive-calendar-repair.rst) |
| Channels between partitions | at most 10 um | 9.984 um | `make floorplan-top` |

`DESC_DEPTH` is 8, the lowest value that the requirements accept, since every accepted value leaves the
partition far above its estimate (plan, section Descriptor depth and size). Short-burst throughput scales
with it.

## What is closed and what is open

Closed: the RTL of both levels, frozen, with fourteen bench runs, coverage and mutant checks at both
levels in CI (30 of 30 mutants caught at the top); memory BIST shown to find stuck-at, address and
coupling faults on RTL and netlists; the four-state simulation; the flow to GDS at both levels as
make stages, with a routed-database ECO stage at each level; the top's band (global-route overflow
from 7,222 to none in the band on t8 and t9, and a top route stage that converges to 167 markers in eleven rounds on t9); the top's read-back path given two cycles on a bench assertion that `make bench-read-select` shows failing on a broken core; one clock tree for the band (clocks pass on t11, port-register skew 13.7 ps); the top grid's V6 cut pitch (no V6 spacing fault left in t4's deck run);
the own checks (scan shift, flat timing with its proven scan-input exception, flat clocks, SLVT,
floorplan figures, the top's drop at the partitions, the hand-off views, power and the partition's
drop under the workload), each seen to fail on its negative case; the hand-off views by `make handoff`.

Open, each with its figure in the table above or in `signoff/pending`:
- Neither level routes clean. The partition (p16e3) leaves 337 markers after its third ECO pass
  (p16e1: 522, p12e2: 846); the clusters under slice 1's pin-edge corners are gone with the corner
  blockages, and most markers now lie at the inner edge between x 100 and 140 um, above the
  `xbar_in_data[100]` to `[130]` pins, and up a column to slice 2's bank 0 pin edge. The markers
  there name mostly the buffered address bits of the remap table's flow-control lookup and its
  entries' write value, while fill and pin density are no higher than in the strips beside it; the
  cause is narrowed to that lookup mux and is not fixed. The top on p16e1's views (t7) reaches 315 after its route stage's eleven rounds and
  1,253 after its ECO (t7e), whose route did not converge.
- The partition misses setup by 9.5 ps at SS on p16e3 (3 endpoints) and meets hold. Its first two
  ECO passes each routed the whole partition again, which moved hold to -15.7 and -20.4 ps at FF;
  the third routes only the nets that it changed (plan, section Wire estimates). The slew misses
  (55 pins at SS) are the BIST compare gates driven from one expected-data register a bit across
  all four slices. A copy of that register for each slice shortens the trees as intended but adds
  enough cells to grow the outline that the floorplan derives past the die-area goal (plan,
  section RTL freeze), so it was not taken.
- The top (t11) misses setup by 8.0 ps at SS on 13 endpoints: 12 in the arbiter, whose registers
  sit on both halves of the band's one tree (the arbiter path of t10e had 56 ps of skew left after
  40 ps of reconvergence credit), and one from the west end's table through the read-back OR, which
  the placer put away from that end. Hold is met, 63 pins miss the slew limit at SS. Its ECO (now on
  by default) repaired the route stage's -54.4 ps in the crossbar's output selects, but its route of
  the changed and marker nets went from 294 to 1,112 markers (sign-off: 378, 148 shorts in the
  band), where on t10 it went from 110 to 92. The global route stage's slew margin put 295 buffers
  on 157 nets on t11 against 33 on t10; whether they or the route's detours cost the crossbar paths
  was not separated. The clock trunk's branches still overflow on M5 over the southern partitions.
- No whole `signoff run` of the top has finished on this machine; its checks run in groups with
  `--only` and their own `--out`. Its lvs stays a `tool:` row, last seen running out of memory on
  t3's layout with 6,942 traced shorts, and was not tried again on a layout that is still not clean.
- The top's sign-off `ir` check draws each partition's whole current at one node (`tool:` row),
  still in signoff 1.6d (9.04% on t12); `make ir-partition-pins` stands in and misses 2.4% on VSS
  at `u_port2` on t12 by 0.07 points (2.47%), on a top built on p18's route-stage views and p18's
  route stage. The top's sign-off `power` check counts a hardened partition at 0 W unless
  `power.macro_mw` names it (`tool:` row), so the top's configuration gives the partition's own
  sign-off power, a figure that must follow the partition's latest run by hand.
- Sign-off's `power` and `ir` pass on p18's route stage (103.29 mW; 0.470% on VDD and 0.492% on
  VSS against 0.5%). They have not run on a final partition database. `make power-ir`'s partition
  part, which counts each macro at its view's power alone, misses 0.5% on VSS by 0.001 points on
  the same database (0.501%).
- The layout of the present RTL has reached p18's second ECO pass and t12, a top on p18's
  route-stage views. The figures of p16e3 and t11 are of the RTL before `8e2f019`; the
  partition's and the top's RTL both changed, so neither earlier layout stands for the present
  design.
- Flat insertion (625.7 ps on t11 with p16e3; 594.2 ps on t4 with p4), flat register skew (129.0 ps)
  and port-register skew (38.6 ps) miss at the assembled block; the trunk gained a branch to the
  band's one tap, and its buffers were not spread along it.
- The band's table BIST writes all rows before it reads them, so an address fault that copies
  a write into a higher row goes unseen (documented in [doc/verification.rst](doc/verification.rst)).

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow
through global placement with its constraint, placement and supply checks and the floorplan and scan
check, `signoff run --early` on the placed partition and on the synthesized top, and the four-state
simulation (`make xcheck`). It takes about 15 minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` at each level and
then the own checks (`scan-sim-port`, `scan-sim-top`, `xcheck`, `bench-read-select`, `own-checks`, `ir-partition-pins`,
`power-ir`) and `handoff`. It has not yet been run start to end, and its parts add up to more than
eight hours. Rebuilt from an empty build folder at the default twelve threads, the
partition reached the end of its route stage in 92 minutes (run record
[2026-12-23-rebuild-and-bridge](runs/2026-12-23-rebuild-and-bridge.rst)); its three ECO passes,
the first two of which route the whole partition again, took 57, 55 and 35 minutes on p16, and the
top's flow took about an hour on t8 and 86 minutes on t11 (route stage 60 minutes, ECO 35). The top's `signoff run` is started with one job
(`SIGNOFF_TOP_JOBS=1`), since with routing, drc and lvs side by side it outgrew the machine's 47 GB;
its checks can also run in groups with `--only` and their own `--out`.

No script or patch of an earlier ECO or metal change lies outside the flow: each level's ECO on
the routed database is a make stage (`flow/ilkn_port/eco.tcl`, `flow/ilkn_switch/eco.tcl`) that
runs on the present layout, and no metal-only change has been made at either level, so there is
no older script to keep beside them.

`make handoff` writes, for each level under `build/handoff/LEVEL/`, the GDS, the abstract LEF, Liberty
at SS, TT and FF (each corner written in a session of its own, from constraints without the clock
port's driving cell), the netlist, SPEF for each corner (sign-off's extraction; the kit has one RC
set, so the three are equal) and the SDC of each mode, and compares every port arc of each Liberty
view with the routed database at SS and FF, within 1 ps. The views are not committed.

Stage targets: `make synth-port floorplan-port place-port cts-port grt-port route-port final-port
gds-port views-port` for the partition (`make rc-fit-port` fits the partition's wire estimates to
its final database's extraction and prints them beside the committed ones), and `make synth-top floorplan-top place-top cts-top
route-grt-top route-top eco-top final-top bumps-top` for the top. Each stage saves its database under
`build/` and is redone only when the content of its inputs changes. `make pictures pictures-routed`
draws the layouts, `make ir-maps` the static drop of each level from its sign-off run,
`make partition-traffic` the partition's nets across its cut lines and its fill per bin,
`python3 scripts/marker_bins.py build/ilkn_port/5_5_eco_drc.rpt` a route's markers per bin, and
`tb/run.sh [run ...]` builds the bench in Verilator and runs it, `make bench-faults` runs the BIST
fault cases on RTL and `make bench-netlist` on both synthesized netlists, and `make bench-read-select`
shows the bridge core's `read_select` assertion, on which the top's one multicycle path rests
([doc/plan.rst](doc/plan.rst), section Own checks), stopping the bench on a core that breaks it.

Tools that the project needs, used where they are installed:

| Tool | Used for |
|---|---|
| `signoff` 1.6 | the project's sign-off checks (only `SIGNOFF PASS` is signed off) |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock trees, routing, timing, flat timing |
| Verilator 5 | the bench and the scan shift simulation |
| Icarus Verilog | the four-state simulation |
| KLayout | layout pictures and GDS |
| ImageMagick | reducing the pictures for the repository |
| GNU make, Python 3.11, bash | the flow and CI |
| OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME` | cells, macros, technology |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `port/` the partition, `top/` the band, `common/` wrappers and the macro model |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing, fill, GDS and views scripts, by level |
| `scripts/` | the floorplan and scan check, and the own checks (scan shift, four-state, flat timing and clocks, SLVT, floorplan figures, drop at the partitions' pins, power and partition drop) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification ([plan](doc/plan.rst)), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst) |
| `runs/` | the runs table and a record of each run that decided something |
