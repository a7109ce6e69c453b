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

![Placed top level: four partitions around the band, calendar tables at its ends](runs/pictures/ilkn_switch_place.png)

## Targets and results

The design is not signed off. Bench figures come from `signoff run signoff/ilkn_switch.toml --only
bench` on the RTL. Layout figures come from `make place-port place-top grt-top` with eight threads
(run record [runs/2026-12-20-placement.rst](runs/2026-12-20-placement.rst)). Slow-corner slack
rests on the macro's typical-only Liberty derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lowest output's busy share, uniform 256-byte bursts | at least 90% | 93.98% | bench `test=uniform` |
| First word out after it arrives, uncontended | at most 16 cycles | 12 cycles | bench `test=latency` |
| Output rate with `tx_ready` high two cycles in three | at least 60% of cycles | 66.67% | bench `test=rate` |
| Partition setup slack at SS after placement | 888 ps period met | +1.0 ps | `make place-port` |
| Top setup slack at SS after placement | 888 ps period met | -0.4 ps | `make place-top` |
| Top setup slack at SS after global route | 888 ps period met | -91.7 ps | `make grt-top` |
| Top global-route overflow | 0 | 17,807 | `make grt-top` |
| Partition instances | about 24,000 (ceiling 48,000) | 40,460 placed | `make place-port` |
| Top cells | about 17,000 (ceiling 34,000) | 31,161 synthesized, 45,211 placed | `make synth-top place-top` |
| Synthesized cells against 1.5 times the planned ceiling | at most 72,000 partition, 51,000 top | 34,059 and 31,149, size check passes | `signoff run --only size` |
| Partition starting utilization | 54% | 54% | `make floorplan-port` |
| Top outline | 2:1 | 417.2 x 208.5 um (2.001) | `make floorplan-top` |
| Channels between partitions | at most 10 um | 9.98 um | `make floorplan-top` |
| SLVT share of cells | at most 35% | 0.0% partition, 0.2% top | `make place-port place-top` |
| Clock insertion and skew | 600 ps and 100 ps | not measured | no clock tree yet |
| Static IR drop | 0.5% partition, 1.9% top | not measured | no grid analysis yet |
| Memory BIST over all 40 macros | passes | passes on RTL | bench `test=bist` |

## What is closed and what is open

Closed: the full RTL of both levels at `DESC_DEPTH` 8, its twelve bench runs, the mutant check of
the partition, the floorplans of both levels, placement of both levels within 44 ps of the
period, and the early sign-off of the constraints at both levels.

Open, each with its figure in the table above or in `signoff/pending`:
- The top's global route overflows in the band, and the band's wires cost 91 ps of setup slack after placement.
  The run record gives the paths and the congestion map.
- Clock trees, routing, GDS, IR drop and the full `signoff run` at both levels have not been run.
- The partition is 69% above its size estimate in placed instances, and the top is 83% above its own in synthesized cells. The top's own placed cells (45,211 with taps and port buffers) are above the 34,000-cell planned ceiling of the limits, which the sign-off size check applies to the synthesized netlist (31,161 cells). The plan's size
  table is corrected in [doc/plan.rst](doc/plan.rst).

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow
through global placement with its constraint, placement and supply checks and the floorplan and
scan check, and `signoff run --early` on the placed partition and on the synthesized top. It
takes about 15 minutes on 15 cores.

Other targets: `make synth-port floorplan-port place-port views-port` for the partition,
`make synth-top floorplan-top place-top grt-top` for the top, `make check-floorplan` and
`make pictures`. Each stage saves its database under `build/` and is redone only when the content
of its inputs changes. `tb/run.sh [run ...]` builds the bench in Verilator and runs it.

Tools that the project needs, used where they are installed:

| Tool | Used for |
|---|---|
| `signoff` 1.6 | the project's sign-off checks (only `SIGNOFF PASS` is signed off) |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, routing, timing |
| Verilator 5 | the bench |
| KLayout | layout pictures and GDS |
| GNU make, Python 3.11, bash | the flow and CI |
| OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME` | cells, macros, technology |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `port/` the partition, `top/` the band, `common/` wrappers and the macro model |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, views and routing scripts, by level |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification ([plan](doc/plan.rst)), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst) |
| `runs/` | the runs table and a record of each run that decided something |

The figures above come from commit aa0a806, whose RTL, constraints and flow the later commits leave unchanged.
