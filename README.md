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
section RTL freeze, which lists the one later change, to simulation-only assertions). Bench figures
come from `signoff run --only bench` on the RTL. Layout figures come from the runs named, with eight
threads: the partition's second pass (run record
[2026-12-21-partition-clock-and-repair](runs/2026-12-21-partition-clock-and-repair.rst)) and the top
built on the first pass's partition views (run record
[2026-12-21-top-final-and-signoff](runs/2026-12-21-top-final-and-signoff.rst)). Both levels have a
routed database and GDS after one round of detailed routing, and neither routes clean yet. Slow-corner
slack rests on the macro's typical-only Liberty derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lowest output's busy share, uniform 256-byte bursts | at least 90% | 93.98% | bench `test=uniform` |
| First word out after it arrives, uncontended | at most 16 cycles | 12 cycles | bench `test=latency` |
| Output rate with `tx_ready` high two cycles in three | at least 60% of cycles | 66.67% | bench `test=rate` |
| Coverage of lines and branches | at least 90% at each level | 99.4% and 99.4% partition, 99.0% and 98.6% top | `signoff run --only coverage` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; routing, drc, lvs, slack, electrical, ir and record open; clocks failed only on its pending row, since removed | `signoff run signoff/ilkn_port.toml` |
| Partition setup and hold, final database | met at SS and FF | setup -120.7 ps SS; hold met (+0.8 ps) | `signoff run signoff/ilkn_port.toml` |
| Partition router markers and DRC | 0 | 29,893 router markers and 6,455 traced shorts; 1,218 deck markers | `signoff run signoff/ilkn_port.toml` |
| Partition static IR drop | 0.5% | 1.14% (VSS), counting the macros' own power plus 2.5 mW each | `signoff run signoff/ilkn_port.toml` |
| Partition clock skew, all registers and port registers | 100 ps; 35 ps (sign-off's bar 44.4 ps) | 67.8 ps; 39.8 ps at SS | `signoff run signoff/ilkn_port.toml` |
| Top sign-off | SIGNOFF PASS | no verdict: the sign-off process outgrows the machine's memory while it traces the routed wires, so routing, drc and lvs stand as `tool:` rows in `signoff/pending`; of the other checks, grid, macros, electrical and slack fail and ir could not run | `signoff run signoff/ilkn_switch.toml` |
| Top setup and hold, final database | met at SS and FF | setup -157.5 ps SS (`pN_tx_ready`), hold -40.2 ps FF | `signoff run signoff/ilkn_switch.toml` |
| Top router markers after one round | 0 | 50,825 | `make route-top TOP_ROUTE_ROUNDS=0` |
| Top global-route overflow | 0 | 6,953 | `make route-grt-top` |
| Top clock: root to partition pin, band insertion, band skew | 300 ps, 600 ps, 100 ps | 271.8 ps, 542.1 ps, 20.8 ps (SS, flow's timer after the tree) | `make cts-top` |
| Flat timing of the assembled block | met at SS and FF | setup -120.7 ps SS (inside the partition), hold -19.1 ps FF (top pins into the partitions) | `make own-checks` |
| Flat clock insertion and skew; port registers | 600 ps and 100 ps; 35 ps | insertion 617.6 ps SS; skew 198.5 ps with the early macros, 88.8 ps over the registers alone; port registers 50.2 ps SS | `make own-checks` |
| SLVT share of cells | at most 35% | 0.42% of the assembled block (0.94% band, 0.29% partition) | `make own-checks` |
| Scan shift through every chain | all chains shift | 20 chains, 39,410 flops shift on the top's final netlist | `make scan-sim-top` |
| Partition instances | about 24,000 (ceiling 48,000) | 47,676 placed and routed | `make final-port` |
| Top cells | about 17,000 (ceiling 34,000) | 36,901 synthesized, within the size check's 51,000 | `make synth-top` |
| Partition starting utilization | 54% | 53.7% | `make floorplan-figures` |
| Top outline | 2:1 | 421.536 x 210.66 um (2.001) | `make floorplan-top` |
| Channels between partitions | at most 10 um | 9.984 um | `make floorplan-top` |
| Memory BIST over all 40 macros | passes | passes on RTL and on the synthesized partition | bench `test=bist`, `signoff --only gatesim` |

## What is closed and what is open

Closed: the RTL of both levels, frozen, with twelve bench runs, coverage and mutant checks at both
levels in CI; the four-state simulation; the flow to GDS at both levels as make stages; `signoff run`
in full at the partition; the scan shift simulation, flat timing, flat clock, SLVT and floorplan checks,
each seen to fail on its negative case and run on the final databases.

Open, each with its figure in the table above or in `signoff/pending`:
- Neither level routes clean. The partition leaves 30,424 router markers after the first round; a
  second round brought them to about 21,500 at 80% of its area in 33 minutes before it was stopped,
  so that the sign-off runs had the cores. Its overflow at global route is 288, with the horizontal layers short across the row of
  macros.
- The top's band overflows (6,953 at global route), and the partitions' `tx_ready` inputs miss setup
  at the top. The top's grid still leaves three tables' supply pins cut off.
- The top's `signoff run` gives no verdict: it is stopped at the machine's memory (43 GB) while it
  traces the routed wires of the top's 50,825 router markers. The pending rows of `routing`, `drc` and
  `lvs` start with `tool:`, and the flow's marker count stands in; the other checks ran in runs of
  their own, and their misses stand in `signoff/pending`.
  The top's IR drop at the bump sources was not computed while three tables are cut off from the grid,
  so only the partition's IR map is committed (`runs/pictures/ilkn_port_ir.png`).
- Partition setup misses by 120.7 ps into the macros' write data on unrepaired routed wires; repair
  on the routed database waits for a clean route.
- The clock trunk runs along the south margin and north over the southern partitions instead of up
  the channel and along the band, for the reason given in the plan's Clock section.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow
through global placement with its constraint, placement and supply checks and the floorplan and scan
check, `signoff run --early` on the placed partition and on the synthesized top, and the four-state
simulation (`make xcheck`). It takes about 15 minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` at each level and
then the own checks (`scan-sim-port`, `scan-sim-top`, `xcheck`, `own-checks`). It takes hours, and
the detailed route's default of 40 rounds at the partition and 20 at the top may take longer still.

Stage targets: `make synth-port floorplan-port place-port cts-port grt-port route-port final-port
gds-port views-port` for the partition, and `make synth-top floorplan-top place-top cts-top
route-grt-top route-top eco-top final-top bumps-top` for the top. Each stage saves its database under
`build/` and is redone only when the content of its inputs changes. `make pictures pictures-routed`
draws the layouts, `make ir-maps` the static drop of each level from its sign-off run, and
`tb/run.sh [run ...]` builds the bench in Verilator and runs it.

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
