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

![Routed top level: four partitions around the band, calendar tables at its ends](runs/pictures/ilkn_switch_route.png)

![Routed partition ilkn_port: eight buffer macros in a row across the middle](runs/pictures/ilkn_port_route.png)

## Targets and results

The design is not signed off. The RTL is frozen at commit `877c63a` (see [doc/plan.rst](doc/plan.rst),
section RTL freeze, which lists the later changes, to simulation-only code). Bench figures come from
`signoff run --only bench` on the RTL. Layout figures come from three runs of this commit's flow
scripts, all at eight threads (run record [2026-12-21-band-and-pins](runs/2026-12-21-band-and-pins.rst)):
partition p6, routed with three rounds of detailed routing; top t4, built on the views of the routed
partition p4 (run record [2026-12-21-partition-p4-top-t3](runs/2026-12-21-partition-p4-top-t3.rst)),
since p6 was not routed when it ran, and routed with seven; and the own checks on top t3 with
partition p4 where a figure says so. Slow-corner slack rests on the macro's typical-only Liberty
derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lowest output's busy share, uniform 256-byte bursts | at least 90% | 93.98% | bench `test=uniform` |
| First word out after it arrives, uncontended | at most 16 cycles | 12 cycles | bench `test=latency` |
| Output rate with `tx_ready` high two cycles in three | at least 60% of cycles | 66.67% | bench `test=rate` |
| Coverage of lines and branches | at least 90% at each level | 99.4% and 99.4% partition, 99.1% and 98.8% top | `signoff run --only coverage` |
| Memory BIST over all 40 macros | passes, and fails on a faulty macro | passes on RTL and both synthesized netlists; fails with the right status on a faulty buffer macro and a faulty table | bench `test=bist`, `make bench-faults bench-netlist` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL on p6, in a run without drc, lvs and the RTL checks: 16 checks pass, clocks now passes (its pending row was removed), power and ir stop on the locked limits' `power.macro_mw = 0.0`, which the command refuses (`tool:` rows); routing, slack and electrical open | `signoff run signoff/ilkn_port.toml` on p6 |
| Partition setup and hold | met at SS and FF | setup -162.4 ps SS (receive path, unrepaired on routed wires), hold -1.8 ps FF | `signoff run signoff/ilkn_port.toml` on p6 |
| Partition routing | 0 router markers | 5,416 router markers and 1,300 traced shorts after four rounds (40,903 after the first) | `make route-port PORT_ROUTE_ROUNDS=3` (p6) |
| Partition static IR drop | 0.5% | not read on p6 (the power run stops on `power.macro_mw = 0.0`); p4 read 1.14% (VSS) with 2.5 mW added to each macro and M5 straps every 5.4 um | `signoff run signoff/ilkn_port.toml` on p6 |
| Partition port-register skew | within 44.4 ps of the mean (plan: 35 ps) | 43.6 ps at SS (p4: 56.3 ps); all registers 125.5 ps | `signoff run signoff/ilkn_port.toml` on p6 |
| Top global-route overflow | 0 | 751 (t3: 7,222) | `make route-grt-top` (t4) |
| Top routing | 0 router markers | 916 after seven rounds (38,221 after the first; t3: 50,583 after one) | `make route-top TOP_ROUTE_ROUNDS=6` (t4) |
| Top sign-off | SIGNOFF PASS | not finished on t4: run in groups, placement, grid, macros, structure, size, parasitics, corners, clocks, sdc, constrained and exceptions pass; power and ir stop on the locked `power.macro_mw = 0.0` (`tool:` rows), slack and electrical (498 slew pins at SS) open, levels fails on the partition's run; drc 1,113 markers on 190 windows (t3: 43,041), none of them the V6 spacing faults of t3's grid | `signoff run signoff/ilkn_switch.toml --only ...` on t4 |
| Top setup and hold | met at SS and FF | setup -46.0 ps SS in func (inside the arbiter), +42.3 ps in scan_shift; hold -11.5 ps FF (`p0_tx_ready`) | `signoff run signoff/ilkn_switch.toml --only ...` on t4 |
| Top static IR drop | 1.9% on the top, 2.4% with the partition | 1.80% on the top's metal at the partitions' pins (VSS), 2.94% with the partition's own 1.14%; sign-off's `ir` reads 9.06%, where its analysis draws each partition's whole current at the middle of its pin shapes (`tool:` row) | `make ir-partition-pins` (t3 with p4) |
| Flat timing of the assembled block | met at SS and FF | setup -86.7 ps SS inside the partitions; hold -11.1 ps FF in func; the scan-input paths are excepted in func, proven by `scan-inputs` | `make flat-timing` (t4 with p4) |
| Flat clock insertion and skew; port registers | 600 ps and 100 ps; 35 ps | insertion 594.2 ps SS; skew 110.7 ps over the registers; port registers 66.8 ps SS | `make flat-clocks` (t4 with p4) |
| SLVT share of cells | at most 35% | 0.34% of the assembled block | `make own-checks` (t3 with p4) |
| Scan shift through every chain | all chains shift | 20 chains, 39,410 flops | `make scan-sim-top` (t3) |
| Partition starting utilization | 54% | 53.7% | `make floorplan-figures` |
| Outlines | die area at most 14,381 um2 (partition) and 88,801 um2 (top), 2:1 | 14,380 um2 and 88,801 um2, 2.001 | `make floorplan-port floorplan-top` |
| Channels between partitions | at most 10 um | 9.984 um | `make floorplan-top` |

## What is closed and what is open

Closed: the RTL of both levels, frozen, with twelve bench runs, coverage and mutant checks at both
levels in CI (30 of 30 mutants caught at the top); memory BIST shown to find stuck-at, address and
coupling faults on RTL and netlists; the four-state simulation; the flow to GDS at both levels as
make stages, with a routed-database ECO stage at each level; the top's band (global-route overflow
from 7,222 to 751, and a top that now converges in detailed routing); the top grid's V6 cut pitch (no V6 spacing fault left in t4's deck run);
the own checks (scan shift, flat timing with its proven scan-input exception, flat clocks, SLVT,
floorplan figures, the top's drop at the partitions, the hand-off views), each seen to fail on its
negative case; the hand-off views by `make handoff`.

Open, each with its figure in the table above or in `signoff/pending`:
- Neither level routes clean. The partition's first round leaves about 41,000 router markers and
  converges slowly (p6: 40,903, 16,863, 14,213 and 5,552 over four rounds in 101 minutes); the wider inner-edge pin pitch did not lower the first round's
  count. The top converges: 916 markers after seven rounds, where more rounds are the next step.
- The top has not been rebuilt on a partition with the present pins and grid: t4 uses p4's views.
- No whole `signoff run` of the top has finished on this machine; its checks run in groups with
  `--only` and their own `--out`. Its lvs stays a `tool:` row, last seen running out of memory on
  t3's layout with 6,942 traced shorts, and was not tried again on a layout that is still not clean.
- Setup and hold misses at both levels wait for a clean route and the ECO stage's repair.
- The top's sign-off `ir` check draws each partition's whole current at one node (`tool:` row);
  `make ir-partition-pins` stands in and misses 2.4% by 0.54 points, mostly through the partition's
  own drop.
- Flat register skew and port-register skew miss at the assembled block (insertion now meets
  600 ps on t4); the clock trunk was not replanned.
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
then the own checks (`scan-sim-port`, `scan-sim-top`, `xcheck`, `own-checks`, `ir-partition-pins`)
and `handoff`. It takes hours, and the detailed route's default of 40 rounds at the partition and 20
at the top may take longer still. The top's `signoff run` is started with one job
(`SIGNOFF_TOP_JOBS=1`), since with routing, drc and lvs side by side it outgrew the machine's 47 GB;
its checks can also run in groups with `--only` and their own `--out`.

`make handoff` writes, for each level under `build/handoff/LEVEL/`, the GDS, the abstract LEF, Liberty
at SS, TT and FF (each corner written in a session of its own, from constraints without the clock
port's driving cell), the netlist, SPEF for each corner (sign-off's extraction; the kit has one RC
set, so the three are equal) and the SDC of each mode, and compares every port arc of each Liberty
view with the routed database at SS and FF, within 1 ps. The views are not committed.

Stage targets: `make synth-port floorplan-port place-port cts-port grt-port route-port final-port
gds-port views-port` for the partition, and `make synth-top floorplan-top place-top cts-top
route-grt-top route-top eco-top final-top bumps-top` for the top. Each stage saves its database under
`build/` and is redone only when the content of its inputs changes. `make pictures pictures-routed`
draws the layouts, `make ir-maps` the static drop of each level from its sign-off run, and
`tb/run.sh [run ...]` builds the bench in Verilator and runs it, `make bench-faults` runs the BIST
fault cases on RTL and `make bench-netlist` on both synthesized netlists.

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
| `scripts/` | the floorplan and scan check, and the own checks (scan shift, four-state, flat timing and clocks, SLVT, floorplan figures) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification ([plan](doc/plan.rst)), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst) |
| `runs/` | the runs table and a record of each run that decided something |
