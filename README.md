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

![placement](doc/layout.png)

The picture shows the placed design of the sixth pass (run place-7, on
main's RTL), with the RAMs outlined and each standard cell coloured by the
unit of the registers it connects to (`make picture`). Routed pictures are
in `runs/layout_routed_sixth_pass.png` (final-9),
`runs/layout_routed_fifth_pass.png` (final-7),
`runs/layout_routed_fourth_pass.png` (final-6b) and
`runs/layout_routed_first_pass.png`.

## Targets and results

Each figure names its run and the commit it ran at; runs are listed in
`runs/runs.csv`, and the sixth pass is recorded in `runs/sixth_pass.rst`
(the fifth in `runs/fifth_pass.rst`). Figures come from signoff-11, the
sign-off run of `make signoff` in a clean clone of main at commit
`652e38d`, whose build folder was filled from the committed files alone
(Status gives how). Its final database is byte for byte final-9, the
stage-by-stage build that signoff-10 signed off at `7a38c41`.
Figures through the SRAM macros rest on their typical-only views with a
10% derate and are estimates.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, each direction | at least 814 Gb/s | tx 814.3, rx 814.4 Gb/s | bench `test=workload`, signoff-11 (`652e38d`) |
| Forward latency, fabric ingress to adapter egress | at most 5 cycles | 4 | bench, every run, signoff-11 |
| Replay latency, registered fault to first replayed beat | at most 7 cycles | 3 for one fault (2 where one fault moves all six channels onto one module); F0+3 to F0+6 for five replays onto one module from spread faults; six replays onto one module at most 7 after their own F0 (`bench_six_replay_latency_cycles` 7) in the seven bench cases whose adapter credits meet the precondition of the interface specification, F0+8 in the three that miss it | bench `test=failover`, `test=directed`, `test=multi_fault`, signoff-11 |
| Credit stop, all six channels | one cycle | 1 | bench, every fault run, signoff-11 |
| Poisoned responses per faulted module | one per cycle | 1.0 | bench `test=multi_fault`, `test=tracker`, signoff-11 |
| Memories | 14 to 24 macros, no 256x128 | 12 `fakeram_256x64` + 6 `fakeregfile_128x64`; none of the withdrawn shape in the netlist or GDS | util-1 synthesis; own check `withdrawn` (own-12, `652e38d`) |
| Size | about 50,000 cells (sign-off bar 150,000 logic cells) | 139,644 cells in synthesis (`synth_cells`, the fifth pass 139,721), 20,558 scan flops | signoff-11; own check `scan` (own-12) |
| `TRACK_DEPTH` | 64 to 128 | 64 | `runs/trial_synthesis.rst` |
| Outline 2:1, frozen at RTL freeze | die area at most 53,983 um2 | die 326.16 x 165.51 um (53,983 um2) from `flow/outline.txt` | signoff-11 (`die_area_um2`); own check `outline` (own-12) |
| Starting utilization | 56% (the own checks allow 1 point) | 56.64%, with `XOR2xp5` and `XNOR2xp5` freed (the fifth pass had 57.36%) | own check `outline` (own-12, `652e38d`) |
| SLVT share | at most 35% | 10.55% | own check `vt_share` (own-12, `652e38d`) |
| Setup at SS, 943 ps, 5% OCV, 3% uncertainty | 0 ps | +10.2 ps at SS (`setup_slack_ns`, both modes); the flow's extraction read +10.2 ps (eco_hold-1) | signoff-11 (`652e38d`) |
| Hold at FF, TT and SS | 0 ps | +1.9 ps at FF, +7.3 ps at TT, +11.5 ps at SS, in both modes | signoff-11 |
| Port registers' clock arrival | within 5% of the period of the mean | `clocks` passes (16 of 16 items); the ECO read at most 22.8 ps from the mean at SS (eco-8), against 47.15 ps | signoff-11 |
| Detailed route | no marker | 0 markers; `routing` passes | detailed route and ECO route of the clean build (route-8, eco_route-9); signoff-11 |
| Scan | 16 chains | 16 chains, 20,558 scan flops, 12 chains inverting; shift simulation through every chain on the final netlist passes | own check `scan` (own-12) |
| Four-state check after reset | no unknown control output | passes | own check `xcheck` (own-12) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (one and two equivalent mutants left out) | signoff-11 |
| Coverage | 90% lines and branches | 99.3% lines, 98.5% branches; `coverage` passes | signoff-11 |
| Power | measured | 216.6 mW on `test=workload` | signoff-11 |
| Static IR drop | at most 3% per rail | 1.96% (VDD, 13.7 mV), 2.02% (VSS, 14.1 mV) at the cells; 0.98% (VDD) and 0.89% (VSS) at the RAMs' supply pins, read from the `ir` reports | signoff-11 |
| DRC, LVS | clean | `drc` and `lvs` pass (the deck on 113 of 561 windows, as sign-off draws them) | signoff-11 |
| Antennas | clean | the kit has no antenna rules (N/A) | signoff-11 |

## Status

**Main's design is signed off by the tool, and every own check passes;
`signoff/pending` is empty.** A clean clone of main with an empty build
folder built every stage from the committed files. It was made at
`7a38c41` and built synthesis through the global route (repro-6). `make
signoff` then built the detailed route, the ECO stages, GDS and the
hand-off views, ran the own checks (own-12: all six pass, `outline` at
56.64% starting utilization) and ran `signoff run signoff/lfu.toml -j 12
--record` (signoff-11), which ended **SIGNOFF PASS** in 2 h 19 min.
27 checks pass, and `lock`, `frozen`, `antenna`, `rebuilt`, `levels`,
`faults` and `record` are not applicable (`lock` because the run was made
in a clone outside the project's folder; `signoff lock` passes in the
working copy). The first `make signoff` was stopped in the detailed route
and a second one started that stage again. The clone was moved forward
to main's head before the detailed route (`ffca52b`) and again before
`signoff run` (`652e38d`); the commits after `7a38c41` change only documents, records
and the testbench, which no layout stage reads (`runs/sixth_pass.rst`,
"Clean make signoff"). The final database is byte for byte that of the
stage-by-stage build (final-9), which signoff-10 had signed off at
`7a38c41`.

**How the sixth pass closed** (`runs/sixth_pass.rst`). The fifth pass
had closed at 57.36% starting utilization, over the specification's 56%
with its one point. Freeing `XOR2xp5` and `XNOR2xp5` in synthesis and
layout brought it to 56.64% (util-1), and the layout then placed at
-157.3 ps (against -182.4 ps), routed with 0 markers (route-7) and reached
+10.1 ps setup and +0.3 ps hold by the ECO's Vt swaps (eco-8). Three
stages were added or changed on the way:

* The ECO route splits each net with a pin over the slew limit on the
  extraction, moving the farther half of its loads onto a new buffer:
  22 loads of one 96-load net were over 320 ps at FF, and no driver size
  cured them (342 ps with `BUFx10`, 334 ps with `BUFx24`).
* It also repairs outputs with 50 ps added to their outside delay, since
  the hand-off views' check captures an output at the reference
  register's early clock arrival, about 40 ps ahead of the block's
  constraints; one Vt swap took `fab_out_data[521]` from -4.9 ps in the
  views' check (views-5) to a pass (views-7: the worst fabric output
  +48.3 ps).
* When the ECO route's detailed router stops with DRT-1231 (a pin without
  an access point, on a net that no change touched), the make rule routes
  that pin's net again and reruns the stage; eco_route-8 needed one rerun
  and ended with 0 markers.
* A hold ECO after the ECO route (`flow/pnr/eco_hold.tcl`) moves the
  capturing flop of any endpoint under 2 ps at FF one Vt step slower,
  where its outputs keep 30 ps of setup; it changes no wire. signoff-9,
  on the database before it, failed `slack` by -0.3 ps of hold at FF on
  `fab_in_data[558]` and was stopped; eco_hold-1 swapped three flops and
  signoff-10 reads +1.9 ps there.

**The six-replay fix.** Six first replayed beats waiting on one egress
sent the sixth at F0+8, one past the specification's bound of 7. Where
that happens, the target now grants a second first beat in F0 from
another spare bus, and that beat goes from the bus straight into the
`adp_tx` register in F1, so the six leave at F0+2 to F0+7
(`doc/spec.rst`, "Six first beats on one egress"; the review of the
change in `doc/design_review.rst`). The bound then holds where the
survivor's adapter has returned three credits by F0-2 and one in each
cycle after (a system rule in `doc/integration.rst`). Of the other two
fixes weighed, the re-armed module taking its home channel back was tried
in the message model, which loses an acknowledged request with it
(`runs/home_channel_back.rst`).

**How the fifth pass closed** (`runs/fifth_pass.rst`, signed off in signoff-8 at `0c1565d`). Placement read
-182.4 ps (place-6) and the clock tree -0.8 ps setup and +10.0 ps hold
(cts-6). The global route's repairs first stopped inside the global
router: GRT-0183 under `repair_design` when the session ran on from the
route, and GRT-0228 under `repair_timing`, at the same iteration in every
run. The electrical and setup repairs now start from the saved route in
sessions of their own, and the setup repair leaves out buffer removal;
it aims at the layer capacitance scaled by 1.085, the ratio measured on
the fourth pass's routed database. The stage ended at +3.6 ps setup and
+7.9 ps hold with no pin over a limit (grt-10). Detailed routing ended
with 0 markers at -51.9 ps, against -100.1 ps in the fourth pass, so the
scale took about 40 ps of the routing loss. The ECO's Vt and clock skew
swaps took it to +5.2 ps setup and +5.1 ps hold (eco-7), and the slew
ECO repaired 10 pins with 2 cells and 4 rerouted nets (eco_route-6).
Sign-off reads +5.2 ps setup and +5.0 ps hold at FF, against +0.4 ps on
release 1.0.

Weaknesses that the runs show:

* Hold at FF closes by 1.9 ps and setup at SS by 10.2 ps (signoff-11),
  through the ECO's Vt swaps and the hold ECO's three flop swaps. The
  worst setup path runs from `u_sequencer.carrier_q[3][1]` to
  `g_channel[3].u_replay_bank.sent_q[0]` (views-7). The flow's
  extraction read the hold endpoint at +0.1 ps where sign-off read -0.3 ps
  (signoff-9), so a margin under 1 ps is within the two extractions'
  difference.
* The ECO route relies on rerunning after DRT-1231, a router fault on
  nets that no change touched; at most four runs are made, and a fifth
  stop fails the stage.
* The views' check is stricter than the block's constraints on outputs
  by about 40 ps (`runs/sixth_pass.rst` gives why); the ECO route keeps
  a 50 ps margin for it, so a larger gap on another layout would fail
  `views`.
* The six-replay bound holds only under the credit rule above; the bench
  checks three cases that miss it against F0+8.
* The views' own session, which times inputs without drivers, reads
  -25.4 ps hold at SS on one fabric input (views-7; the views' check and
  sign-off, with drivers, pass).
* The block takes 1.96% (VDD) and 2.02% (VSS) of the 3% IR budget, more
  than the 1.5% that the plan gave it (`doc/integration.rst`).
* Five mutants survive (three of 30 over all modules, two of 20 in
  control); `tb/README.rst` gives each one's reason. One of them, an
  inverted term of the tracker's retirement, was judged invisible at the
  ports by reasoning and by a monitor over the twelve bench runs, not by
  a proof.

**RTL and verification.** The failover protocol changed after the first
three passes, from the second review's case 5 and a third review of that
change (`doc/design_review.rst`), and again for the six-replay bound. The
message and pipeline models pass (`model/README.rst`), all nine model
counterexamples are bench cases, and the bench passes 16 of 16 runs
(signoff-11). Both timing modes are constrained (`flow/sdc/`); in shift
both clocks are timed together, so that every lockup latch is timed for
setup and hold.

**Earlier runs.** signoff-4 (commit `b83f00b`, the first pass) ended
SIGNOFF OPEN with `rtl`, `electrical`, `drc`, `ir` and `clocks` on the
pending list (`runs/signoff.rst`). The second pass, made on a branch that
did not land, ended SIGNOFF FAIL in run signoff-5
(`runs/second_pass.rst`). The third pass (`runs/third_pass.rst`) stopped
at global route. The fourth pass (`runs/fourth_pass.rst`) closed timing
by its ECO, and signoff-7 on it ended SIGNOFF FAIL on an `rtl` session
that the kernel stopped for lack of memory, with the then listed
six-replay miss open; it is release 1.0 (below).

**CI.** `bash .ci/run` runs the function checks beside the flow through
placement, then the early sign-off run and the floorplan and scan
targets. A local run on a clean clone of commit `652e38d` with an empty
HOME passed 4 of 4 in 17.0 minutes (run ci-local-8: function checks
460 s beside the flow's 870 s, early run 141 s, floorplan 7 s, where
utilization reads 56.64% and passes), against an aim of 20.

Flat timing across a hierarchy does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so there is no own clock-slew check;
the worst clock tree pin slew at SS is 65.8 ps on final-9 (views-7), and
`clocks` passes sign-off's limits (signoff-10).

## Release 1.0

Release 1.0 is commit `d7653c7` (tag `release-1.0`): the fourth pass's
design, before the second first beat. `make release` in a clean clone of
it with an empty build folder (run release-1) builds everything below
from the committed files, and its verdicts are those of that run.

| Part | Where | Figures |
|---|---|---|
| RTL, bench, models, constraints, flow, sign-off configuration | the commit | bench 16 of 16; mutants 27 of 30 and 15 of 20 |
| GDS and final database | `build/lfu/final/6_final.gds`, `6_final.odb` | 0 routing markers; `drc` and `lvs` pass |
| LEF abstract, netlist | `build/lfu/views/lfu.lef`, `lfu.v` | `views-check` passes at SS, TT and FF |
| Liberty models | `build/lfu/views/lfu_slow.lib`, `lfu_typical.lib`, `lfu_fast.lib` | one session per corner, without input drivers |
| SPEF, SDC of each mode | `build/lfu/views/lfu_*.spef`, `lfu_func.sdc`, `lfu_shift.sdc` | |
| Integration notes, rebank memo | `doc/integration.rst`, `doc/rebank_memo.rst` at the commit | figures of views-3, equal to release-1's views |

Verdicts, both on release-1's final database (the figures are those of
signoff-7 to the last digit: setup +5.382 ps, hold +0.352 ps, power
216.04 mW, cell area 21,074 um2):

| Run | Command | Verdict |
|---|---|---|
| release-1, `make signoff` | own checks, then `signoff run signoff/lfu.toml -j 12 --record` | **SIGNOFF OPEN** (exit 0, 130 min with the own checks): 26 checks pass, `goals` is open with the listed replay-latency miss, and every own check passes |
| release-1, release bars | `signoff run signoff/lfu.toml -j 6 --release --out build/signoff/release` | **SIGNOFF FAIL**: 27 checks pass; `goals` fails on the replay-latency miss that the pending list carried (8 cycles against 7) |

Release 1.0 is therefore **not signed off**. Its one open item is the
six-replay latency: six replays onto one re-armed module send the sixth
first beat at F0+8 against the specification's 7. Main's RTL closes it,
and its layout is signed off in signoff-8 (fifth pass) and signoff-10 (sixth pass, status above). In both runs `lock` is not
applicable, because the clone stands outside the project's folder;
`signoff lock` passes in the working copy. The recorded run was run a
second time: its first run, started beside the release run by `make
release`, was stopped by the kernel for lack of memory when a synthesis
was started on the same machine.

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
| `make picture` | the placement picture at the top of this page |
| `make cts route eco final` | clock tree, routing, the timing ECO, the ECO route (slew nets, outputs to the views' budget) with its incremental route, the hold ECO by flop swaps, fill and GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC of each mode |
| `make views-check` | the LEF and each corner's Liberty model in a top of their own, every port timed against its budget |
| `make pin-tables` | the pin order tables of the integration notes, from `flow/pins/lfu.pins` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the project's own scripts (`make own-checks`), then `signoff run signoff/lfu.toml --record` |
| `make release` | what `make signoff` does, with a second sign-off run under the release bars (`--release`) beside the recorded one |
| `make model` | the protocol models (outside CI) |

`build/` is not committed; make it a link to a folder outside the checkout
if space is short.
