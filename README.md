# yeppoon-lfu: link failover unit

The link failover unit (`lfu`) joins six fabric channels to six die-to-die
adapter modules on one edge of a compute die, on ASAP7 at 943 ps (1.06 GHz).
It numbers and keeps every beat it sends until the far adapter acknowledges
it, tracks every outstanding request, and when a module faults it stops
fabric credits, replays the module's unacknowledged beats on a healthy
module and answers requests of unknown fate with poisoned responses. Its
memories are 12 `fakeram_256x64` (replay banks, two per channel) and 6
`fakeregfile_128x64` (request trackers), since the 256x128 macro was
withdrawn.

![layout](doc/layout.png)

The picture shows the routed design (run route-3 with the ECO of run
eco-2), with supply straps and fill left out.

## Status

The design is **not signed off**. The full design is routed to GDS by a
scripted flow (`make signoff`). The whole run **signoff-4** (`signoff run
signoff/lfu.toml -j 8 --record`, commit `b83f00b`, the final database of
runs route-3 and eco-2) completed in both modes at every corner with
**SIGNOFF OPEN**: 23 checks pass, and `rtl`, `ir`, `drc`, `clocks` and
`electrical` fail with every item on the pending list. It wrote
`runs/signoff.csv`. Setup (+2.9 ps), hold (+1.3 ps), recovery, removal and
pulse width are met in both modes at every corner, and bench, coverage,
mutants, gatesim, size, equiv, structure, crossings, power, placement,
macros, grid, routing, LVS, parasitics, corners, sdc, constrained,
exceptions and goals pass. The earlier whole runs and their failures
(signoff-1 killed out of memory beside signoff-2; signoff-2 with the
router's patches lost in the ECO) are in `runs/signoff.rst`. What fails
is listed in `signoff/pending` with its figure:

| Check | Miss | Cause, and what it needs |
|---|---|---|
| `rtl` | 3,591 RTL registers unpaired, so 4,938 register states, 1,060 RAM inputs and 4 `reg_rdata` bits differ in the random runs (signoff-4) | synthesis renames widened array words; the canonicalize hook on the branch `next-synthesis` fixes it (rtl 7 of 7 on the second pass's final netlist, signoff-5) |
| `electrical` | slew over 320 ps on 125 pins at SS (worst 379 ps) | needs buffers, so new wires; the ECO's incremental route does not work yet on this database. A 20% slew margin in repair left 62 pins at SS on the second pass (signoff-5), mostly the loads of one far-placed repair buffer |
| `clocks` | port skew 48.1 ps against 47.15 ps on 8 of 5,318 port registers | the tree's spread at the receive queues; on the branch the ECO gives late port registers a faster clock buffer, and the second pass passes `clocks` (signoff-5) |
| `drc` | 12 V8.S.1-2 markers in the grid's M8 to M9 via arrays (signoff-3, signoff-4) | a rail's two-cut stack overlapping a RAM strap's via array; the branch removes such arrays, and signoff-5 has none |
| `ir` | 13.4% (VDD) and 11.5% (VSS) at the tracker RAMs' supply pins; cells at most 1.6% | only 6 of the 44 VDD pins of a tracker RAM had a via stack; M5 straps over the RAMs on the branch cure it (signoff-5), but moved the worst drop to a rail at a RAM halo's edge (4.0% VSS) |

A second pass through layout, with the fixes for these misses, is on the
branch `next-synthesis` (`runs/second_pass.rst`). Its whole run
**signoff-5** (commit `3f4ba0d` there, `--record`) ended **SIGNOFF
FAIL**: it cured `rtl` (7 of 7), `clocks` (16 of 16), the V8 spacing
markers and the tracker RAMs' drop, and raised setup to +11.8 ps, but
brought four new misses: a scan lockup latch fed by a reset
synchronizer's first stage (`crossings`), 48 M6 pads over the deck's
maximum width from the new RAM straps (`drc`), 4.0% VSS drop on the rail
beside the replay RAMs (`ir`) and hold at FF of -3.7 ps on three input
paths (`slack`); slew stays open (62 pins at SS). The branch has a change
for each of the four that has not been through layout. The main line
keeps the first pass, whose misses are all listed, until a pass with
fewer misses exists.

The power check
could not start in run signoff-1 because the workload named a run by its
test alone; with that fixed it passes in run signoff-2 (212.9 mW).

RTL freeze is declared at commit `6ae683e`, with the outline below; later
RTL changes need a reason from a report, a review finding or a failing
test. Open design findings are in `doc/design_review.rst`, among them the
second review's case 5 (a request can hang when its response is lost in a
failing adapter while its own flit is unacknowledged).

Flat timing across a hierarchy does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so there is no own clock-slew
check; the hand-off views report the worst slew at any clock-tree pin
(83.2 ps at the slow corner). CI (`bash .ci/run`) took 34.5 minutes
(2,072 s) on the landing of commit `0484687`, against an aim of 20: the
function checks with the mutants took about 9 minutes and synthesis and
placement most of the rest. The function checks and the flow now run side
by side: a local run of `.ci/run` on a clean clone of commit `cfed145`,
with an empty HOME, passed 4 of 4 in about 28.5 minutes (function checks
562 s beside the flow's 1,504 s, early run 206 s, floorplan 7 s). The
flow's congestion map, which runs a global route of 7.5 minutes, is the
next place to save time.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/runs.csv`
and the whole sign-off run in `runs/signoff.rst`. Figures through the SRAM
macros rest on their typical-only views with a 10% derate and are
estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, each direction | at least 814 Gb/s | tx 814.3, rx 814.4 Gb/s | bench `test=workload`, signoff-4 |
| Forward latency, fabric ingress to adapter egress | at most 5 cycles | 4 | bench, every run |
| Replay latency, registered fault to first replayed beat | at most 7 cycles | 3 (one fault), 7 (five faults onto one survivor) | bench `test=failover`, `test=multi_fault` |
| Credit stop, all six channels | one cycle | 1 | bench, every fault run |
| Poisoned responses per faulted module | one per cycle | 1.000 | bench `test=multi_fault`, `test=tracker` |
| Memories | 14 to 24 macros, no 256x128 | 12 `fakeram_256x64` + 6 `fakeregfile_128x64`; none of the withdrawn shape in the netlist or GDS | synth-2, own check `withdrawn` on the final GDS |
| Size | about 50,000 cells (sign-off bar 150,000 logic cells) | 121,571 logic cells, 20,120 flops | synth-2 |
| `TRACK_DEPTH` | 64 to 128 | 64 | `runs/trial_synthesis.rst` |
| Starting utilization, outline 2:1 | 56% | 56.00%; die 326.16 x 165.51 um, core 321.84 x 161.19 um | own check `outline`, final database |
| SLVT share | at most 35% | 11.19% | own check `vt_share`, final database (after eco-2) |
| Setup at SS, 943 ps, 5% OCV, 3% uncertainty | 0 ps | +2.9 ps, both modes, every corner (signoff `slack`); +7.3 ps in the flow's extraction | signoff-4, eco-2 |
| Hold at FF and SS | 0 ps | +1.3 ps (signoff `slack`); +1.3 ps at FF in the flow's extraction | signoff-4, eco-2 |
| Detailed route | no marker | 0 markers after 9 passes (route-3); signoff's router check passes on the final database | route-3, signoff-4 |
| Scan | 16 chains | 16 chains of 1,257 or 1,258 flops; shift simulation through every chain on the final netlist passes | own check `scan` |
| Four-state check after reset | no unknown control output | passes | own check `xcheck` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | signoff-4 |
| Coverage | 90% lines and branches | 99.4% lines, 98.8% branches | signoff-4 |
| Power | measured | 212.9 mW on `test=workload` | signoff-4 |
| Static IR drop | at most 3% per rail | 13.4% (VDD), 11.5% (VSS) at the tracker RAM pins; cells 1.6% (power run on the signoff-1 database) | signoff-4 |
| DRC, LVS | clean | DRC: 12 V8 markers in the grid (113 of 561 windows); LVS passes | signoff-4 |
| Antennas | clean | the kit has no antenna rules (N/A) | signoff-4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the macro simulation models |
| `tb/`, `model/lfu_ref_model.sv` | self-checking testbench and reference model |
| `model/` | Murphi models of the link protocol and the tracker pipeline (`make model`) |
| `flow/` | platform copy, synthesis, constraints by mode (`flow/sdc/`), floorplan, pin order, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks (withdrawn macro, floorplan and scan targets, four-state simulation, scan shift simulation) |
| `doc/` | specification, interface, sequencer diagrams, design review, integration notes, rebank memo |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/` | cases written by the project (`tests/cases/`) |

## Use

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `rumur`
(Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: function checks, flow through placement, early sign-off, floorplan and scan targets |
| `make bench` | `signoff run signoff/lfu.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages up to detailed placement |
| `make cts route eco final` | clock tree, routing, the timing ECO, fill and GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC of each mode |
| `make views-check` | the LEF and each corner's Liberty model in a top of their own, every port timed against its budget |
| `make pin-tables` | the pin order tables of the integration notes, from `flow/pins/lfu.pins` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the project's own scripts (`make own-checks`), then `signoff run signoff/lfu.toml` |
| `make model` | the protocol models (outside CI) |

`build/` is not committed; make it a link to a folder outside the checkout
if space is short.
