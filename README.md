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
sixth pass is in `runs/layout_routed_sixth_pass.png` (final-9).

## Targets and results

Main's RTL carries ten repairs made after the sixth pass was signed off:
nine at the ports (`runs/seventh_pass.rst`) and the order of first beats
whose F0 grant is dropped for want of a credit (`runs/eighth_pass.rst`).
Function figures come from main's RTL and bench: fn-8, the function
checks of sign-off at commit `84b5afe`. Layout figures are still those of
the seventh pass, whose RTL lacks the last repair: its recorded sign-off
run signoff-14 (`make signoff SIGNOFF_ARGS=--record` at `b6a3c65`) and
its own checks (own-14). The eighth pass lays out main's RTL and has not
been signed off. Runs are listed in `runs/runs.csv`. Figures through the
SRAM macros rest on their typical-only views with a 10% derate and are
estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, each direction | at least 814 Gb/s | tx 814.3, rx 814.4 Gb/s | fn-8 |
| Forward latency | at most 5 cycles | 4 | fn-8 |
| Replay latency, one fault | at most 7 cycles | 3 | fn-8 |
| Replay latency, six replays onto one module | at most 7 cycles, under the credit condition of interface, "Replay" | 7 | fn-8 |
| Credit stop, all six channels | one cycle | 1 | fn-8 |
| Poisoned responses per faulted module | one per cycle in each burst (interface, "Orphans and poison") | 1 | fn-8 |
| Memories | 14 to 24 macros, no 256x128 | 18 (12 + 6), none withdrawn | signoff-14 (seventh pass) |
| Size | about 50,000 cells, sign-off bar 150,000 | 141,133 cells after synthesis | signoff-14 (seventh pass) |
| `TRACK_DEPTH` | 64 to 128 | 64 | `runs/trial_synthesis.rst` |
| Outline, 2:1, frozen at RTL freeze | 53,983 um2 | 326.16 x 165.51 um | own check `outline`, own-14 |
| Starting utilization | 56% | 56.93% | own check `outline`, own-14 |
| SLVT share | at most 35% | 9.64% | own check `vt_share`, own-14 |
| Setup at SS, 5% OCV | 0 ps | +8.3 ps | signoff-14 (seventh pass) |
| Hold at FF, TT, SS | 0 ps | +3.2, +13.4, +23.4 ps | signoff-14 (seventh pass) |
| Port registers' clock arrival | within 47.15 ps of the mean | 20.5 ps | signoff-14 (seventh pass) |
| Scan | 16 chains | 16 chains, 20,565 flops, shift simulation passes | own check `scan`, own-14 |
| Four-state check after reset | no unknown control output | passes, with a fault before and after the resets | `scripts/sim_xcheck.sh` on `11a4404` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | fn-8 |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | fn-8 |
| Power | measured | 215.5 mW | signoff-14 (seventh pass) |
| Static IR drop | at most 3% a rail | 1.95% VDD, 2.03% VSS | signoff-14 (seventh pass) |
| DRC, LVS, routing | clean | pass, 0 markers | signoff-14 (seventh pass) |

## Status

**Main's design is not signed off.** The layout signed off at `044ea7f`
(rel-release-2, SIGNOFF PASS under the release bars) predates the ten
repairs. The seventh pass laid out the nine port repairs, and its sign-off
run signoff-14 passed 27 checks and failed `goals`: the model then joined
a burst that ends before F3 of a later fault with that fault's orphans,
and read the pause as 0.667 poisoned responses a cycle. The interface lets
those orphans start a burst of their own, since they cannot be known
before their F0, and the model now measures the rate over each burst so
defined (bench-4: 1 in every run). The tenth repair, in the egress, came
after the seventh pass, so its layout no longer matches main.

The eighth pass lays out main's RTL from synthesis with the seventh
pass's flow, inside the frozen outline (`runs/eighth_pass.rst`).
Synthesis gives 141,501 cells (synth-8), the floorplan 56.98% starting
utilization, placement -208.1 ps (place-9) with the egress's live grant
on the worst paths, the clock tree -23.8 ps after its repair (cts-9) and
the global route -1.5 ps (grt-13). The detailed route ends with no marker
(route-10), and the ECO's swaps leave setup at -5.4 ps on six egress
endpoints (eco-11). The resizer's repair stops on the routed database
(RSZ-0074, eco_route-11), so the ECO route now sizes data cells and makes
launching and capturing flops SLVT on the worst paths itself. Sizing alone
reached -3.9 ps in three rounds (eco_route-12, stopped). With the flops,
seven SLVT flops and three larger cells bring setup to +9.9 ps on the
extraction before rerouting (eco_route-13). Its first run stopped in the
detailed router with DRT-1231 on a net it did not touch, the second on
another such net, and the third had not ended when these figures were
written. The hold ECO, the views and
sign-off follow. The
worst paths cross between modules through the spare buses from each
egress's adapter credit register, and a lasting fix would take that
register off them in the RTL (`runs/eighth_pass.rst`).
`doc/integration.rst` gives the seventh pass's
clock insertion delays, views-check slacks (views-10) and scan chains
(own-15), and still the sixth pass's block timing and IR drop;
`doc/rebank_memo.rst` still gives the sixth pass's figures. Release 1.1
was not tagged.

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
* Hold at FF closes by 3.2 ps in the seventh pass (signoff-14) and closed
  by 1.9 ps in the sixth (rel-release-2), through the ECO's Vt swaps, and a
  flat top can read hold inside a block a few ps worse. No flat-timing check of the
  block stands in this repository yet.
* The ECO route relies on rerunning after DRT-1231, a router fault on a net
  that no change touched (eco_route-9 and eco_route-13 needed one rerun),
  and a rerun repeats the setup step's rounds. Its setup step
  times the cells it sizes on the old extraction, and sign-off's
  extraction is the first to see their new wires.
* The egress's live grant feeds the spare buses, so the adapter credit
  register of one module starts the worst paths into the others (eighth
  pass: -208.1 ps at placement, -5.4 ps after the ECO's swaps).
* The hand-off views' check reads outputs about 40 ps stricter than the
  block's constraints, and the ECO route keeps a 50 ps margin for it
  (views-8: worst fabric output +48.3 ps at SS).
* Six replays onto one module meet 7 cycles only under the credit
  condition; the bench checks three cases that miss it against F0+8.
* The block takes 1.95% and 2.03% of the 3% IR budget in the seventh pass
  (signoff-14), more than the 1.5% that the plan gave it.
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
