# yeppoon-lfu: link failover unit

The link failover unit (`lfu`) joins six fabric channels to six die-to-die
adapter modules on one edge of a compute die, on ASAP7 at 943 ps (1.06 GHz).
It numbers and keeps every beat it sends until the far adapter acknowledges
it, tracks every outstanding request, and when a module faults it stops
fabric credits, replays the module's unacknowledged beats on a healthy
module and answers requests of unknown fate with poisoned responses. Its
memories are 12 `fakeram_256x64` (replay banks) and 6 `fakeregfile_128x64`
(request trackers), since the 256x128 macro was withdrawn.

![placement](doc/layout.png)

Placed design of the sixth pass (place-7), each cell coloured by the unit
it serves and the RAMs outlined (`make picture`). The routed layout is in
`runs/layout_routed_sixth_pass.png` (final-9).

## Targets and results

Figures come from rel-release-2, the sign-off run under the release bars
on the build of `make release` at commit `044ea7f` (run release-2), unless
the row names another run. They equal those of signoff-11, the clean
`make signoff` of the same stages at `652e38d`. Runs are listed in
`runs/runs.csv`. Figures through the SRAM macros rest on their
typical-only views with a 10% derate and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, each direction | at least 814 Gb/s | tx 814.3, rx 814.4 Gb/s | rel-release-2 |
| Forward latency | at most 5 cycles | 4 | rel-release-2 |
| Replay latency, one fault | at most 7 cycles | 3 | rel-release-2 |
| Replay latency, six replays onto one module | at most 7 cycles, under the credit condition of interface, "Replay" | 7 | rel-release-2 |
| Credit stop, all six channels | one cycle | 1 | rel-release-2 |
| Poisoned responses per faulted module | one per cycle | 1 | rel-release-2 |
| Memories | 14 to 24 macros, no 256x128 | 18 (12 + 6), none withdrawn | own check `withdrawn`, own-13 |
| Size | about 50,000 cells, sign-off bar 150,000 | 139,644 cells after synthesis | rel-release-2 |
| `TRACK_DEPTH` | 64 to 128 | 64 | `runs/trial_synthesis.rst` |
| Outline, 2:1, frozen at RTL freeze | 53,983 um2 | 326.16 x 165.51 um | own check `outline`, own-13 |
| Starting utilization | 56% | 56.64% | own check `outline`, own-13 |
| SLVT share | at most 35% | 10.55% | own check `vt_share`, own-13 |
| Setup at SS, 5% OCV | 0 ps | +10.2 ps | rel-release-2 |
| Hold at FF, TT, SS | 0 ps | +1.9, +7.3, +11.5 ps | rel-release-2 |
| Port registers' clock arrival | within 47.15 ps of the mean | passes | rel-release-2 |
| Scan | 16 chains | 16 chains, 20,558 flops, shift simulation passes | own check `scan`, own-13 |
| Four-state check after reset | no unknown control output | passes | own check `xcheck`, own-13 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | rel-release-2 |
| Coverage | 90% of lines and branches | 99.3%, 98.5% | rel-release-2 |
| Power | measured | 216.6 mW | rel-release-2 |
| Static IR drop | at most 3% a rail | 1.96% VDD, 2.02% VSS | rel-release-2 |
| DRC, LVS, routing | clean | pass, 0 markers | rel-release-2 |

## Status

**Main's layout is signed off under the release bars, and release 1.1
awaits its recorded run.**
`make release` in a clean clone of commit `044ea7f` with an empty build
folder, and the lock folder beside the clone, built every stage from the
committed files (run release-2, 4 h 37 min to the own checks) and passed
every own check (own-13). Its run under the release bars
ended SIGNOFF PASS (rel-release-2), with `lock` judged and passing. The recorded run
beside it was stopped by the kernel for lack of memory, twice
(rel-record-3 and rel-record-4): two sign-off runs side by side do not
fit in the machine's 47 GB. The recorded run is to be made alone on the
same build, and tag `release-1.1` follows it. `signoff/pending` is empty.

Open: the hold margin that a flat top needs. Hold at FF closes by 1.9 ps
in the block's own sign-off, and no flat-timing check of the block stands
in this repository yet.

Weaknesses that the runs show:

* Hold at FF closes by 1.9 ps (rel-release-2), through the ECO's Vt swaps and
  three flop swaps of the hold ECO. The flow's extraction and sign-off's
  differ by about 0.4 ps there (signoff-9).
* The ECO route relies on rerunning after DRT-1231, a router fault on a net
  that no change touched (eco_route-9 needed one rerun).
* The hand-off views' check reads outputs about 40 ps stricter than the
  block's constraints, and the ECO route keeps a 50 ps margin for it
  (views-8: worst fabric output +48.3 ps at SS).
* Six replays onto one module meet 7 cycles only under the credit
  condition; the bench checks three cases that miss it against F0+8.
* The views' own session, which times inputs without drivers, reads
  -25.4 ps hold at SS on one fabric input (views-7).
* The block takes 1.96% and 2.02% of the 3% IR budget, more than the 1.5%
  that the plan gave it.
* `make release` starts its recorded run and the run under the release
  bars side by side, and this machine's memory does not hold both at this
  size (rel-record-3, rel-record-4). The recorded run has to be made on
  its own.
* Five mutants survive (17, 19, 26, 96, 109; `tb/README.rst`). The reason
  for mutant 96 rests on reasoning and a monitor, not on a proof.

The history of the six passes is in `runs/README.rst`.

## Releases

| Release | Commit, tag | Recorded run | Release bars | Signed off |
|---|---|---|---|---|
| 1.0 | `d7653c7`, `release-1.0` | SIGNOFF OPEN (rel-record-2) | SIGNOFF FAIL (rel-release): six replays at F0+8 against 7 | no |
| 1.1 | `044ea7f`, not yet tagged | stopped twice by the kernel (rel-record-3, rel-record-4), to be made again | SIGNOFF PASS (rel-release-2), `lock` judged | not until the recorded run passes |

A release is built by `make release` in a clean clone of its tag with an
empty build folder. The hand-off views are in `build/lfu/views/` (LEF,
Liberty per corner, netlist, SPEF, SDC of each mode) beside the GDS and
final database in `build/lfu/final/`; `doc/integration.rst` says how a top
uses them.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `rumur`
(Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: function checks, flow through placement, early sign-off, floorplan and scan targets |
| `make bench` | `signoff run signoff/lfu.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages to detailed placement |
| `make cts route eco final` | clock tree, routing, the ECO stages, fill and GDS |
| `make views`, `make views-check` | hand-off views, and the views in a top of their own |
| `make signoff` | everything from a clean checkout, the own checks (`make own-checks`), then `signoff run signoff/lfu.toml --record` |
| `make release` | `make signoff` with a second sign-off run under the release bars |
| `make model` | the protocol models (outside CI) |

`rtl/` holds the RTL, `tb/` the testbench, `flow/` the constraints and
layout scripts, `signoff/` the sign-off configuration with the locked
limits, `scripts/` and `tests/` the own checks, `doc/` the specification
and integration notes, and `runs/` the run table and records. `build/` is
not committed.
