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

Placed design of the eighth pass (place-9), each cell coloured by the unit
it serves and the RAMs outlined (`make picture`). The routed layout of the
eighth pass, which sign-off judged, is in `runs/layout_routed_eighth_pass.png`
(final-13, `make final_picture`).

## Targets and results

Main is not signed off. Its RTL carries two repairs made after the eighth
pass was signed off (`runs/ninth_pass.rst`): the poison walk now sees in
F0 and F1 every entry that the marking of F1 takes, so a later fault's
orphans follow a running burst without a gap, and a first beat that waits
for an adapter credit no longer holds its spare bus against its partner.
The ninth pass lays out that RTL from synthesis inside the frozen outline,
with `NOR2xp33` freed to keep the starting utilization inside its window.
Its layout has not reached sign-off yet; the stages reached are under
Status.

The table gives the last signed-off design, the eighth pass: RTL of
`698453b`, which lacks the two repairs, laid out as final-13 and judged by
signoff-15 (`make signoff` at `698453b`, **SIGNOFF PASS**, own checks
own-16 all passing). Every figure comes from that run unless the row names
another. Runs are listed in `runs/runs.csv`; the sign-off run wrote
`runs/signoff.csv`. Figures through the SRAM macros rest on their
typical-only views with a 10% derate and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, each direction | at least 814 Gb/s | tx 814.3, rx 814.4 Gb/s | signoff-15 |
| Forward latency | at most 5 cycles | 4 | signoff-15 |
| Replay latency, one fault | at most 7 cycles | 3 | signoff-15 |
| Replay latency, six replays onto one module | at most 7 cycles, under the credit condition of interface, "Replay" | 7 | signoff-15 |
| Credit stop, all six channels | one cycle | 1 | signoff-15 |
| Poisoned responses per faulted module | one per cycle in each burst (interface, "Orphans and poison") | 1 | signoff-15 |
| Memories | 14 to 24 macros, no 256x128 | 18 (12 + 6), none withdrawn | signoff-15; own check `withdrawn`, own-16 |
| Size | about 50,000 cells, sign-off bar 150,000 | 141,483 cells after synthesis (127,871 buffers and ties aside) | signoff-15 |
| `TRACK_DEPTH` | 64 to 128 | 64 | `runs/trial_synthesis.rst` |
| Outline, 2:1, frozen at RTL freeze | 53,983 um2 | 326.16 x 165.51 um | own check `outline`, own-16 |
| Starting utilization | 56% | 56.98% | own check `outline`, own-16 |
| SLVT share | at most 35% | 10.10% | own check `vt_share`, own-16 |
| Setup at SS, 5% OCV | 0 ps | +9.2 ps | signoff-15 |
| Hold at FF, TT, SS | 0 ps | +5.7, +12.2, +22.3 ps | signoff-15 |
| Port registers' clock arrival | within 47.15 ps of the mean | 21.2 ps (FF), 20.1 ps (SS) | signoff-15 |
| Scan | 16 chains | 16 chains, 20,565 flops, shift simulation passes | own check `scan`, own-16 |
| Four-state check after reset | no unknown control output | passes, with a fault before and after the resets | own check `xcheck` (`scripts/sim_xcheck.sh`), own-16 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff-15 |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | signoff-15 |
| Power | measured | 216.2 mW (TT, bench workload) | signoff-15 |
| Static IR drop | at most 3% a rail | 1.76% VDD, 2.05% VSS | signoff-15 |
| DRC, LVS, routing | clean | pass; the DRC deck ran on 113 of the die's 561 windows and does not judge 73,343 markers in 17 rules that stock blocks break too; the kit has no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices | signoff-15 |

Main's RTL and the ninth pass so far, from the runs named:

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Bench goals (throughput, latencies, credit stop, poison rate) | as above | the same figures as signoff-15, 16 of 16 bench items | fn-9 at `bc69146` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (survivors 17 19 26 96 109) | fn-9 |
| Coverage | 90% of lines and branches | 99.47%, 99.16% | fn-9 |
| Size | about 50,000 cells, sign-off bar 150,000 | 147,801 cells after synthesis | synth-11 at `4ce64a5` |
| Starting utilization | 56% | 56.26% | own check `outline`, own-17 |
| SLVT share | at most 35% | 12.39% | own check `vt_share`, own-17 |
| Setup at SS, hold at FF (the flow's own extraction, not sign-off's) | 0 ps | +10.5 ps, +4.7 ps | eco_hold-6 |
| Scan | 16 chains | 16 chains, 20,565 flops, shift simulation passes | own check `scan`, own-17 |
| DRC markers of the detailed router | none | 0, and 0 antenna violations | route-11 |

## Status

**Main is not signed off.** The last design signed off is the eighth
pass: signoff-15, `make signoff` at `698453b`, ended SIGNOFF PASS (28
checks pass; frozen, antenna, rebuilt, levels, faults and record are not
applicable), and the own checks of own-16 all pass. Its RTL lacks the two
repairs of the ninth pass. The run took 3 h 0 min and peaked at 26.7 GB.

The ninth pass (`runs/ninth_pass.rst`, figures from the runs named):

* The three new port cases fail on the RTL of `8fafd19` (bench-old-4) and
  pass on main's RTL, where all function checks pass (fn-9).
* The first layout of main's RTL kept the eighth pass's flow. It closed
  the clock tree at -1.2 ps (cts-10) and the global route at +3.5 ps
  setup and hold without overflow (grt-14), but its starting utilization
  was 57.33%, outside the window of 55 to 57% (ci-local-13).
* Freeing `NAND2xp5` brings the starting utilization to 56.21% for
  145,506 cells (synth-10), and CI passes (ci-local-14). The second
  layout, on that netlist, placed at -440.0 ps (place-11) and left
  -59.0 ps after the global route's repairs (grt-15). Its cause is not
  found, and the run was stopped before the detailed route.
* With `NOR2xp33` freed instead (synth-11, `4ce64a5`), the starting
  utilization is 56.26% for 147,801 cells, and placement reads -108.6 ps
  (place-12), better than either earlier layout.
* The third layout, rebuilt from `c4004ac` on an empty build folder, gives
  the same figures through the clock tree (synth-12, place-13, cts-13:
  -2.2 ps setup, +9.0 ps hold), and its global route ends at +5.5 ps setup
  and +1.8 ps hold without overflow (grt-16).
* Its detailed route (route-11) ends with no marker and no antenna
  violation, but took 205 minutes against 109 for the eighth pass's
  route-10: its first three passes left 64,365, 11,259 and 10,481
  markers, on M2 and M3 and at cell pins on M1. The pin access of the
  29,444 `NOR2xp33` cells is suspected and not tested.
* The ECO's Vt swaps take the routed -47.0 ps setup to +10.5 ps, with
  hold at +4.7 ps (eco-12), and the ECO route leaves the database
  unchanged (eco_route-16: +10.5 ps setup, +3.5 ps hold, no pin over a
  limit). The hold ECO swaps nothing (eco_hold-6).
* Fill, GDS and the hand-off views are written (final-14, views-13), and
  the own checks all pass on them (own-17): SLVT share 12.39%, starting
  utilization 56.26%, 16 scan chains, views at every corner. Its routed
  layout is `runs/layout_routed_ninth_pass.png` (final-14,
  `make final_picture`).
* Sign-off has not run on the third layout, so main is not signed off.

The eighth pass (`runs/eighth_pass.rst`): synthesis 141,501 cells
(synth-8), 56.98% starting utilization, placement -208.1 ps (place-9), the
clock tree -23.8 ps (cts-9), the global route -1.5 ps without overflow
(grt-13), the detailed route with no marker (route-10), the ECO's Vt and
clock skew swaps -5.4 ps (eco-11). The ECO route's setup step then made
eleven launching and capturing flops SLVT, which keeps every wire, and
took setup to +9.2 ps (eco_route-15); no cell was resized, so nothing was
routed again. The hold ECO needed no swap (eco_hold-5). All ECO stages are
part of the make flow, and no ECO script or metal patch of an earlier
layout is left outside it.

`doc/integration.rst` gives the eighth pass's clock insertion delays,
views-check slacks and scan chains (views-12, own-16) and its block
timing and IR drop (signoff-15); `doc/rebank_memo.rst` gives the eighth
pass's memory figures. Release 1.1 was not tagged, and no release has been
made of the signed-off design.

Weaknesses that the runs show:

* A later fault's orphans join a running poison burst only where it still
  sends poisoned responses up to F3 of that fault. Otherwise the burst
  pauses, and their own burst starts some cycles later (interface,
  "Orphans and poison").
* `reg_ack` can still rise in the first two `reg_clk` cycles of a core
  reset, for an access done before it, and a write acknowledged in the
  first `core_clk` cycle after `core_rst_n` falls may be undone or done
  again. The power-up order of the two resets is a rule for the top
  (interface, "Resets").
* The model checks the order of first beats on a module only where it
  has held an adapter credit since the channel's F0. Short of credit, the
  order is checked only in the directed case first beat order, and there
  only for channel 1 (`tb/README.rst`).
* A request taken after the last fault whose entry lies behind the poison
  walk leaves one cycle late, which leaves one empty cycle in the burst
  (directed run, seen by a monitor in a trial outside the repository). The
  model does not count such late orphans, so the bench does not judge it.
* The third layout's detailed route needs about twice the eighth pass's
  time (route-11). The
  netlist with `NAND2xp5` (synth-10) placed 300 ps worse than the ones
  without it (place-11 against place-10 and place-12), for a reason not
  found.
* In spare bus credit wait the bench judges the pass-over limit and the
  first beat's delay, not whether channel 3 has spare bus 1 in every
  cycle that channel 2's first beat cannot use (`tb/README.rst`).
* Setup closes by 9.2 ps and hold at FF by 5.7 ps (signoff-15), through the
  ECO's Vt and clock skew swaps and the ECO route's eleven SLVT flops, and a
  flat top can read hold inside a block a few ps worse. No flat-timing
  check of the block stands in this repository yet.
* The DRT-1231 stops of eco_route-13 came from trial swaps inside the
  incremental global route, which took the wires of the tried cells' nets;
  the rounds now run before it, and routed stages stop on a net without
  wires (`flow/pnr/wired.tcl`). The sixth pass's stop (eco_route-9) has not
  been traced to this cause. Where cells are
  resized, the rerouted nets can still meet DRT-1231, and the make rule
  then reruns the stage with the swaps of its first run. Larger cells are
  timed on the old extraction, and sign-off's is the first to see their
  new wires; the eighth pass needed none.
* The egress's live grant feeds the spare buses, so the adapter credit
  register of one module starts the worst paths into the others (eighth
  pass: -208.1 ps at placement, -5.4 ps after the ECO's swaps, closed only
  by SLVT flops in the ECO route).
* The hand-off views' check reads outputs about 40 ps stricter than the
  block's constraints, and the ECO route keeps a 50 ps margin for it
  (views-8: worst fabric output +48.3 ps at SS).
* Six replays onto one module meet 7 cycles only under the credit
  condition; the bench checks three cases that miss it against F0+8.
* The block takes 1.76% and 2.05% of the 3% IR budget (signoff-15), more
  than the 1.5% that the plan gave it.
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
