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

Placed design of the seventh pass (place-8), each cell coloured by the unit
it serves and the RAMs outlined (`make picture`). The routed layout of the
sixth pass is in `runs/layout_routed_sixth_pass.png` (final-9).

## Targets and results

Main's RTL carries nine repairs made at the ports after the sixth pass was
signed off (`runs/seventh_pass.rst`). Function figures come from the
repaired RTL: fn-7, the function checks of sign-off at commit `762c167`.
Outline, SLVT share and scan come from the own checks of the seventh
pass, the repaired design's layout (own-14). Timing, power, IR drop, DRC
and LVS figures are still those of the sixth pass, whose RTL is that of
`044ea7f` without the repairs: rel-release-2, the sign-off run under the
release bars on the build of `make release` at `044ea7f` (run release-2).
The seventh pass has not yet passed sign-off. Runs are listed in `runs/runs.csv`. Figures through the
SRAM macros rest on their typical-only views with a 10% derate and are
estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, each direction | at least 814 Gb/s | tx 814.3, rx 814.4 Gb/s | fn-7 |
| Forward latency | at most 5 cycles | 4 | fn-7 |
| Replay latency, one fault | at most 7 cycles | 3 | fn-7 |
| Replay latency, six replays onto one module | at most 7 cycles, under the credit condition of interface, "Replay" | 7 | fn-7 |
| Credit stop, all six channels | one cycle | 1 | fn-7 |
| Poisoned responses per faulted module | one per cycle | 1 | fn-7 |
| Memories | 14 to 24 macros, no 256x128 | 18 (12 + 6), none withdrawn | synth-7 |
| Size | about 50,000 cells, sign-off bar 150,000 | 141,151 cells after synthesis | synth-7 |
| `TRACK_DEPTH` | 64 to 128 | 64 | `runs/trial_synthesis.rst` |
| Outline, 2:1, frozen at RTL freeze | 53,983 um2 | 326.16 x 165.51 um | own check `outline`, own-14 |
| Starting utilization | 56% | 56.93% | own check `outline`, own-14 |
| SLVT share | at most 35% | 9.64% | own check `vt_share`, own-14 |
| Setup at SS, 5% OCV | 0 ps | +10.2 ps | rel-release-2 (sixth pass) |
| Hold at FF, TT, SS | 0 ps | +1.9, +7.3, +11.5 ps | rel-release-2 (sixth pass) |
| Port registers' clock arrival | within 47.15 ps of the mean | passes | rel-release-2 (sixth pass) |
| Scan | 16 chains | 16 chains, 20,565 flops, shift simulation passes | own check `scan`, own-14 |
| Four-state check after reset | no unknown control output | passes, with a fault before and after the resets | `scripts/sim_xcheck.sh` on `11a4404` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | fn-7 |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | fn-7 |
| Power | measured | 216.6 mW | rel-release-2 (sixth pass) |
| Static IR drop | at most 3% a rail | 1.96% VDD, 2.02% VSS | rel-release-2 (sixth pass) |
| DRC, LVS, routing | clean | pass, 0 markers | rel-release-2 (sixth pass) |

## Status

**Main's design is not signed off.** The port repairs changed the RTL after
freeze, so the layout signed off at `044ea7f` (rel-release-2, SIGNOFF PASS
under the release bars) no longer matches main. The repairs, each with a
directed case that fails on the RTL of `044ea7f` and passes on main
(bench-old-2, bench-2), are in `runs/seventh_pass.rst`, and the changed
rules are in the interface specification. The seventh pass lays out the
repaired RTL from synthesis with the sixth pass's flow, inside the frozen
outline: synthesis adds 149 um2 of cells (synth-7) and the floorplan reads
56.93% starting utilization, inside the one-point window. Its placement
(place-8, -145.0 ps before the clock tree, no overflow), global route
(grt-12, +1.3 ps) and detailed route (route-9, 0 markers) are on course
with the sixth pass's, and the timing ECO on the flow's extraction reads
+8.6 ps setup at SS and +3.4 ps hold at FF (eco-10). The ECO route and
hold ECO changed nothing, and `make signoff` at `319c6b5` built the GDS and
views and passed every own check (own-14: SLVT 9.64%, starting utilization
56.93%, 16 chains of 20,565 flops, views at every corner). Its recorded sign-off
run (signoff-14, `make signoff SIGNOFF_ARGS=--record` at `b6a3c65`) ends
**SIGNOFF FAIL**: 27 checks pass and `goals` fails, since the slowest
poison burst of the bench reads 0.667 poisoned responses a cycle against
at least 1 (`bench_min_poison_per_cycle`, directed run). That burst is
the one that the qualification of case 7 lets pause, so the mend of case 7
is incomplete and the qualification does not meet the requirement of one
poisoned response per cycle per faulted module. Its other figures are in
`runs/signoff.csv` and `runs/seventh_pass.rst` (setup +8.3 ps, hold
+3.2 ps, 215.5 mW). Two earlier sign-off runs on this build ended without
a verdict (signoff-12, signoff-13). `doc/integration.rst` gives the seventh pass's clock insertion delays,
views-check slacks (views-10) and scan chains (own-15), and still the
sixth pass's block timing and IR drop; `doc/rebank_memo.rst` still gives
the sixth pass's figures. Release 1.1 was not tagged: its recorded run was not made, and the
port repairs came first.

Weaknesses that the runs show:

* **Open, fails sign-off (signoff-14, `goals`):** case 7 of the repairs is met only where a running burst still has
  poisoned responses for F1 to F3 of a later fault; otherwise the burst
  pauses before that fault's orphans start a burst of their own
  (interface, "Orphans and poison"; bench-2).
* `reg_ack` can still rise in the first two `reg_clk` cycles of a core
  reset, for an access done before it, and the power-up order of the two
  resets is now a rule for the top (interface, "Resets").
* A request taken after the last fault whose entry lies behind the poison
  walk leaves one cycle late, which leaves one empty cycle in the burst
  (directed run, seen by a monitor in a trial outside the repository). The
  model does not count such late orphans, so the bench does not judge it.
* Hold at FF closed by 1.9 ps in the sixth pass (rel-release-2), through
  the ECO's Vt swaps and three flop swaps of the hold ECO, and a flat top
  can read hold inside a block a few ps worse. No flat-timing check of the
  block stands in this repository yet.
* The ECO route relies on rerunning after DRT-1231, a router fault on a net
  that no change touched (eco_route-9 needed one rerun).
* The hand-off views' check reads outputs about 40 ps stricter than the
  block's constraints, and the ECO route keeps a 50 ps margin for it
  (views-8: worst fabric output +48.3 ps at SS).
* Six replays onto one module meet 7 cycles only under the credit
  condition; the bench checks three cases that miss it against F0+8.
* The block took 1.96% and 2.02% of the 3% IR budget in the sixth pass,
  more than the 1.5% that the plan gave it.
* `make release` starts its recorded run and the run under the release
  bars side by side, and this machine's memory does not hold both at this
  size (rel-record-3, rel-record-4).
* Five mutants survive (17, 19, 26, 96, 109; `tb/README.rst`). The reason
  for mutant 96 rests on reasoning and a monitor, not on a proof.

The history of the passes is in `runs/README.rst`.

## Releases

| Release | Commit, tag | Recorded run | Release bars | Signed off |
|---|---|---|---|---|
| 1.0 | `d7653c7`, `release-1.0` | SIGNOFF OPEN (rel-record-2) | SIGNOFF FAIL (rel-release): six replays at F0+8 against 7 | no |
| 1.1 | `044ea7f`, not tagged | stopped twice by the kernel (rel-record-3, rel-record-4), not made again | SIGNOFF PASS (rel-release-2), `lock` judged | no: set aside for the port repairs |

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
