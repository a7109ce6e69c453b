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
come from `signoff run --only bench` on the RTL. Layout figures come from partition p4 and top t3,
both rebuilt from their floorplans at eight threads (run record
[2026-12-21-partition-p4-top-t3](runs/2026-12-21-partition-p4-top-t3.rst)). Both levels have a
routed database and GDS after one round of detailed routing, and neither routes clean yet. Slow-corner
slack rests on the macro's typical-only Liberty derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lowest output's busy share, uniform 256-byte bursts | at least 90% | 93.98% | bench `test=uniform` |
| First word out after it arrives, uncontended | at most 16 cycles | 12 cycles | bench `test=latency` |
| Output rate with `tx_ready` high two cycles in three | at least 60% of cycles | 66.67% | bench `test=rate` |
| Coverage of lines and branches | at least 90% at each level | 99.4% and 99.4% partition, 99.0% and 98.6% top | `signoff run --only coverage` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; failed clocks (port-register skew, now listed in `signoff/pending`) and record (whose row that run wrote with `--record`); open routing, drc, lvs, slack, electrical and ir | `signoff run signoff/ilkn_port.toml --record` |
| Partition setup and hold, final database | met at SS and FF | setup -86.7 ps SS; hold -9.2 ps FF | `signoff run signoff/ilkn_port.toml` |
| Partition router markers and DRC | 0 | 27,147 router markers and 5,710 traced shorts; 873 deck markers; 1,381 LVS shorts | `signoff run signoff/ilkn_port.toml` |
| Partition static IR drop | 0.5% | 1.14% (VSS), counting the macros' own power plus 2.5 mW each | `signoff run signoff/ilkn_port.toml` |
| Partition clock skew, all registers and port registers | 100 ps; 35 ps (sign-off's bar 44.4 ps) | 94.3 ps; 56.3 ps at SS | `signoff run signoff/ilkn_port.toml` |
| Top sign-off | SIGNOFF PASS | no whole run: the sign-off process outgrows the machine's memory (stopped at 32 and 44 GB caps). Run in groups: routing open, lvs stopped at 12, 30 and 40 GB (`tool:` row), drc open (43,041 markers on a fifth of the die, 35,832 of them V6 spacing in the grid's via stacks); of the rest, 23 pass, levels fails on the partition's run, ir, slack and electrical are open | `signoff run signoff/ilkn_switch.toml --only ...` |
| Top setup and hold, final database | met at SS and FF | setup -51.7 ps SS (band's table BIST), hold -13.4 ps FF (`pN_tx_ready`) | `signoff run signoff/ilkn_switch.toml --only ...` |
| Top router markers after one round | 0 | 42,989 router markers and 6,942 traced shorts (flow's count 50,583) | `signoff run signoff/ilkn_switch.toml --only routing` |
| Top global-route overflow | 0 | 7,222 | `make route-grt-top` |
| Top clock: root to partition pin, band insertion, band skew | 300 ps, 600 ps, 100 ps | 269.0 ps, 518.3 ps, 16.6 ps (SS, flow's timer after the tree) | `make cts-top` |
| Top static IR drop | 1.9% | 9.06% (VDD), at one point in the middle of each partition, where the run draws the partition's whole current | `signoff run signoff/ilkn_switch.toml --only ...` |
| Flat timing of the assembled block | met at SS and FF | setup -166.4 ps SS (a scan input into a partition's first scan flop, which func holds in capture), -86.7 ps inside the partitions; hold -13.6 ps FF | `make own-checks` |
| Flat clock insertion and skew; port registers | 600 ps and 100 ps; 35 ps | insertion 610.5 ps SS; skew 197.1 ps with the early macros, 112.0 ps over the registers alone; port registers 66.8 ps SS | `make own-checks` |
| SLVT share of cells | at most 35% | 0.34% of the assembled block (0.75% band, 0.24% partition) | `make own-checks` |
| Scan shift through every chain | all chains shift | 20 chains, 39,410 flops shift on the top's final netlist | `make scan-sim-top` |
| Partition instances | about 24,000 (ceiling 48,000) | 47,900 placed and routed | `make final-port` |
| Top cells | about 17,000 (ceiling 34,000) | 36,901 synthesized, within the size check's 51,000 | `make synth-top` |
| Partition starting utilization | 54% | 53.7% | `make floorplan-figures` |
| Top outline | 2:1 | 421.536 x 210.66 um (2.001) | `make floorplan-top` |
| Channels between partitions | at most 10 um | 9.984 um | `make floorplan-top` |
| Memory BIST over all 40 macros | passes | passes on RTL and on the synthesized partition | bench `test=bist`, `signoff --only gatesim` |

## What is closed and what is open

Closed: the RTL of both levels, frozen, with twelve bench runs, coverage and mutant checks at both
levels in CI; the four-state simulation; the flow to GDS at both levels as make stages; `signoff run`
in full at the partition; the top's grid and macro supply checks; the scan shift simulation, flat
timing, flat clock, SLVT and floorplan checks, each seen to fail on its negative case and run on the
final databases of partition p4 and top t3.

Open, each with its figure in the table above or in `signoff/pending`:
- Neither level routes clean. The partition leaves 32,034 router markers after the first round,
  most of them along its south edge, where the 790 inner-edge pins stand two M5 tracks apart, and
  near the centre line of the north edge. A trial with the pins four tracks apart cut the first
  round's markers by a tenth and the global-route overflow from 168 to 54; it changes both levels
  and was not kept. The top's band overflows (7,222 at global route).
- No whole `signoff run` of the top finishes: the sign-off process grows past the machine's memory
  (it was stopped at caps of 32 and 44 GB). Its checks were run in groups, each with its own output
  folder: `routing` alone (9.5 GB) gives 42,989 router markers and 6,942 traced shorts; `lvs` alone
  was stopped at 12, 30 and 40 GB, so its pending row starts with `tool:` and the routing check's shorts and the
  partition's own lvs stand in; `drc` alone gives 43,041 markers on the 190 of 946 windows that the
  deck ran, 35,832 of them V6 spacing faults in the top grid's via stacks from the M2 rails to the M7
  straps, whose connection has no cut pitch yet.
- Setup misses by 86.7 ps in the partition (an unrepaired routed net with 88 loads) and 51.7 ps in
  the top's band; hold misses by 9.2 ps in the partition and 13.4 ps on `pN_tx_ready` at the top.
  Repair on the routed databases waits for a clean route.
- The partition's port-register skew is 56.3 ps against sign-off's 44.4 ps, and flat clock skew and
  insertion miss at the assembled block.
- The top's static drop reads 9.06% at one point in the middle of each partition, where the run
  draws the partition's whole current; the band and the tables lie in the map's lowest colours
  (`runs/pictures/ilkn_switch_ir.png`).
- Flat timing's worst setup path runs from a top scan input into a partition's first scan flop in
  the functional mode, where `scan_en` is held low; it has no exception, and none is written yet.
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
On a machine of 47 GB the top's whole `signoff run` is stopped at the memory limit; its checks then
run in groups with `--only` and their own `--out` (run record
[2026-12-21-partition-p4-top-t3](runs/2026-12-21-partition-p4-top-t3.rst)), and its `lvs` does not
finish alone either.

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
