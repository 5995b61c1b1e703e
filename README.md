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

The picture shows the placed design of the fourth pass (run place-5, on
the RTL of release 1.0, before the second first beat described below), with the RAMs outlined and each standard cell coloured by
the unit of the registers it connects to (`make picture`). Routed pictures
are in `runs/layout_routed_fourth_pass.png` (final-6b) and
`runs/layout_routed_first_pass.png`.

## Targets and results

Each figure names its run and the commit it ran at; runs are listed in
`runs/runs.csv`, and the fourth pass is recorded in `runs/fourth_pass.rst`.
Layout figures come from the fourth pass's final database after the
clock-skew ECO (final-6b: synthesis to detailed route built from commits
`a2bcf08` and `a6a2154`, the ECO from `dfa54dd`), judged by the whole
sign-off run signoff-7 at commit `15db9bc`. Figures through the SRAM
macros rest on their typical-only views with a 10% derate and are
estimates. Main has since changed the RTL for six replays on one egress
(the second first beat, `doc/spec.rst`); rows marked *new RTL* come from
it, and its layout is the fifth pass, which has not reached routing yet.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, each direction | at least 814 Gb/s | tx 814.3, rx 814.4 Gb/s | bench `test=workload`, signoff-7 (`15db9bc`) |
| Forward latency, fabric ingress to adapter egress | at most 5 cycles | 4 | bench, every run, signoff-7 |
| Replay latency, registered fault to first replayed beat | at most 7 cycles | 3 for one fault (2 where one fault moves all six channels onto one module); F0+3 to F0+6 for five replays onto one module from spread faults; six replays onto one module at most 7 after their own F0 in the seven bench cases whose adapter credits meet the precondition of the interface specification, F0+8 in the three that miss it | bench `test=failover`, `test=directed`, signoff-7; bench `test=multi_fault` at `6f8712c` (run ci-fn3) |
| Credit stop, all six channels | one cycle | 1 | bench, every fault run, signoff-7 |
| Poisoned responses per faulted module | one per cycle | 1.0 | bench `test=multi_fault`, `test=tracker`, signoff-7 |
| Memories | 14 to 24 macros, no 256x128 | 12 `fakeram_256x64` + 6 `fakeregfile_128x64`; none of the withdrawn shape in the netlist or GDS | synth-5 (`a2bcf08`); own check `withdrawn` on final-6b (own-7) |
| Size | about 50,000 cells (sign-off bar 150,000 logic cells) | 123,518 logic cells, 20,528 flops and latches; *new RTL*: 126,688 and 20,558 | synth-5, `a2bcf08`; synth-6 (fifth pass) |
| `TRACK_DEPTH` | 64 to 128 | 64 | `runs/trial_synthesis.rst` |
| Outline 2:1, frozen at RTL freeze | die area at most 53,983 um2 | die 326.16 x 165.51 um (53,983 um2) from `flow/outline.txt`; 56.5% utilization at the floorplan | fourth pass floorplan, `a2bcf08`; own check `outline` (own-7) |
| Starting utilization | 56% | 56.46% (fourth pass); *new RTL*: **57.36%**, listed in `signoff/pending` | fourth pass floorplan; fifth pass floorplan |
| SLVT share | at most 35% | 9.73% | own check `vt_share` on final-6b (own-7, `15db9bc`) |
| Setup at SS, 943 ps, 5% OCV, 3% uncertainty | 0 ps | +5.4 ps in func at SS (shift +4.3 ns); the flow's extraction read +5.4 ps (eco-6b) | signoff-7 (`15db9bc`) |
| Hold at FF, TT and SS | 0 ps | +0.4 ps at FF, +5.5 ps at TT, +12.4 ps at SS, in both modes | signoff-7 (`15db9bc`) |
| Port registers' clock arrival | within 5% of the period of the mean | at most 20.9 ps from the mean, against 47.15 ps (flow's measure, eco-6b); `clocks` passes | signoff-7 |
| Detailed route | no marker | 0 markers | route-5, fourth pass (`a6a2154`) |
| Scan | 16 chains | 16 chains of 1,283 flops (20,528), each inverting; shift simulation through every chain on the final netlist passes | own check `scan` on final-6b (own-7) |
| Four-state check after reset | no unknown control output | passes | own check `xcheck` (own-7) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | signoff-7 |
| Coverage | 90% lines and branches | 99.2% lines, 98.5% branches | ci-local-4 (`60f33cf`); `coverage` passes in signoff-7 |
| Power | measured | 216.0 mW on `test=workload` | signoff-7 |
| Static IR drop | at most 3% per rail | 1.60% (VDD), 2.09% (VSS) at the cells; the RAM pins at most 0.98% | signoff-6b (final-5, whose grid final-6b keeps); `ir` passes in signoff-7 |
| DRC, LVS | clean | `drc` and `lvs` pass (the deck on 113 of 561 windows, as sign-off draws them) | signoff-7 |
| Antennas | clean | the kit has no antenna rules (N/A) | signoff-7 |

## Status

The design is **not signed off**. Release 1.0 is cut at `d7653c7` (below): its `make signoff` from a clean clone ended SIGNOFF OPEN on the one listed miss, and the release bars fail on it.

**Main's RTL is ahead of the layout.** Six first replayed beats waiting
on one egress sent the sixth at F0+8, one past the specification's bound
of 7. Where that happens, the target now grants a second first beat in
F0 from another spare bus, and that beat goes from the bus straight into
the `adp_tx` register in F1, so the six leave at F0+2 to F0+7
(`doc/spec.rst`, "Six first beats on one egress"; the review of the
change in `doc/design_review.rst`). The bound then holds where the
survivor's adapter has returned three credits by F0-2 and one in each
cycle after (a system rule in `doc/integration.rst`). Of the other two
fixes weighed, the re-armed module taking its home channel back was tried
in the message model, which loses an acknowledged request with it
(`runs/home_channel_back.rst`). On the new RTL the bench passes 16 of 16
with `bench_six_replay_latency_cycles` 7, coverage passes, and the mutants
check catches 27 of 30 and 16 of 20 (`signoff run signoff/lfu.toml --only
lock,design,bench,coverage,mutants -j 4`, run ci-fn3 in `runs/runs.csv`), so
the replay-latency goal row has left `signoff/pending`. The change costs
466 um2 of standard cells, which takes the starting utilization in the
frozen outline from 56.46% to 57.36% (listed below). Its layout is the
fifth pass, which also scales the global route's layer capacitance to the
fourth pass's routed extraction (`runs/fifth_pass.rst`); it is routed
and at its ECO (below), so no sign-off figure of the new RTL exists.

**Release 1.0** is the fourth pass's design at commit `d7653c7` (RTL
before the second first beat), made by `make release` in a clean clone
with an empty build folder: run release-1. Its stages repeat the fourth
pass exactly (placement -269.6 ps and 148,141 instances, clock tree -18.3
and +8.3 ps, global route -7.5 and +0.4 ps, as place-5, cts-5 and grt-8)
and took 7 minutes to the floorplan, 47 for global placement, 3 for
detailed placement, 17 for the clock tree, 27 for global routing and 79
for detailed routing; its ECO's swap list is identical to eco-6b's. The
run was interrupted while writing the views and resumed in the same
folder after `git pull` from `f18d32c` to `d7653c7`, which changed only
the Makefile's release target, documents and records; make rebuilt the
views, which equal views-3, and every own check passed. The release run
(`--release`) ended **SIGNOFF FAIL** with 27 checks passing and `goals`
failing on the listed miss. The recorded run beside it was stopped by the
kernel for lack of memory, because a synthesis had been started on the
same machine, so `make signoff` was run again alone in that folder: **SIGNOFF
OPEN**, 26 checks pass and `goals` is open with the listed miss (runs
rel-release and rel-record-2). Both give the figures of signoff-7 to the
last digit.

**The fifth pass is at its ECO.** Placement reads -182.4 ps
(place-5: -269.6) at 59.7% utilization, and the clock tree -0.8 ps setup
and +10.0 ps hold (cts-5: -18.3 ps). The first global route has no
overflow and reads -43.8 ps. Its repairs first stopped inside the global
router: GRT-0183 (heap underflow in the 3D maze route) under
`repair_design` when the session ran on from the route, and GRT-0228
(edge usage 65533 against 3300, on gcell row 10 along the adapter edge)
under `repair_timing`, at the same iteration in every run. The electrical
and setup repairs now start from the saved route in sessions of their
own, and the setup repair leaves out buffer removal, whose undo drove the
usage below zero. The global route stage then ends at +3.6 ps setup and
+7.9 ps hold with no pin over a limit (grt-10; grt-8 read -7.5 and +0.4
ps), with the setup repair aimed at the capacitance scaled by 1.085
(-3.0 ps there). Detailed routing ended with 0 markers at -51.9 ps
(route-5: -100.1 ps), and the ECO's swaps read +0.5 ps setup and +5.1 ps
hold on the flow's extraction at its sixth round (eco-7, still running
when this was written). No final database, view or sign-off figure of the
new RTL exists yet (`runs/fifth_pass.rst`).

**signoff-7**, the last whole run before release-1 (`signoff run signoff/lfu.toml -j 12
--record`, at commit `15db9bc`, on final-6b, 2 h 5 min). It ended
**SIGNOFF FAIL**: 25 checks pass, `goals` was open with the then listed
replay-latency miss, and `rtl` could not run: its Yosys session was
stopped by the kernel when memory ran out, so the check reported an
error, not a design miss. `rtl` passed 7 of 7 when run alone on the same
database (signoff-7r: `signoff run signoff/lfu.toml --only rtl -j 8`;
1,008 of 65,152 compare points rest on 20,000 random cycles rather than
a proof). `lock` was not applicable in a clone outside the project's
folder; `signoff lock` passes in the working copy. Every other check
passed, among them `slack` (setup +5.4 ps, hold +0.4 ps), `clocks`, `ir`,
`drc`, `lvs`, `electrical`, `crossings`, `gatesim`, `equiv`, `mutants`,
`coverage`, `power` (216.0 mW), `routing` and `macros`;
`runs/signoff.csv` holds its figures.

**How the fourth pass closed.** The current RTL, with the failover
protocol changes of the second and third reviews
(`doc/design_review.rst`), went through layout from synthesis in an
empty build folder (`runs/fourth_pass.rst`). Synthesis gave 123,518
logic cells (synth-5); placement read -269.6 ps (place-5) and the clock
tree's repair -18.3 ps (cts-5). Global routing is resistance-aware,
which took the first route from -294 to -26 ps on the third pass's tree
(trial grt-7b); the stage ended at -7.5 ps with no pin over a limit
(grt-8). Detailed routing ended with 0 markers but at -100.1 ps
(route-5): the routed nets carry 8.5% more capacitance than the global
route's estimate on the worst paths (30 to 40% on long ones). The ECO's
Vt swaps took it to -11.8 ps (eco-5), which sign-off confirmed (signoff-6:
5 endpoints, all from one register whose paths were already all SLVT).
The ECO now ends with clock skew swaps (eco-6b): four clock buffers move
one Vt step, two on the launching register's side faster and two on the
capturing side slower, each kept only if setup improves with hold and
the port budgets held. A first version read +1.5 ps but sign-off found
-4.9 ps on two input ports (check-6a), because the SDC had been read
before the extraction and picked the port delays' reference register by
delays without wires; the ECO now reads it on the extracted parasitics
and leaves that register's clock path alone, and reads +5.4 ps.

What still fails on main stands in `signoff/pending` with its figure. Release 1.0 still has the replay-latency miss (8 cycles against 7, bench `multi_fault` at `d7653c7`), which its RTL cannot meet.

| Item | Miss | Cause, and what it needs |
|---|---|---|
| `utilization` (own checks `outline` and `check_floorplan`) | 57.36% starting utilization at the fifth pass's floorplan against 56% (the checks allow 1 point) | the second first beat adds 466 um2 (synth-6 against synth-5), most of it a second CRC unit in each egress, inside the frozen outline; the die is unchanged. The checks print it as OPEN while it is listed, and fail if the row stays once it passes |

Weaknesses that the runs show, beside the pending list:

* Setup closes by 5.4 ps at SS on final-6b, and only through the ECO's
  swaps: the global route repair did not see the routed capacitance. The
  fifth pass scales the estimate's layer capacitance by the measured
  ratio (1.085) before that repair; whether that holds after detailed
  routing is not yet known.
* The second first beat puts new logic on the egress's grant and credit
  paths (the fourth pass's worst path runs from `credit_in_q` to
  `inflight_q`) and a bus-to-`adp_tx` path beside the replay read. Their
  slack comes from the fifth pass and is not measured yet.
* The six-replay bound holds only under the credit rule above; the bench
  checks three cases that miss it against F0+8.
* Hold at FF is +0.4 ps at sign-off (signoff-7), after the 8 ps hold
  uncertainty: the ECO aims at 20 ps, but its swaps could not move the
  worst endpoint. The views' own session, which times inputs without
  drivers, reads -7.4 ps at SS on one fabric input.
* The block takes 1.60% (VDD) and 2.09% (VSS) of the 3% IR budget, more
  than the 1.5% that the plan gave it (`doc/integration.rst`).
* Seven mutants survive on the new RTL (three of 30 over all modules, four
  of 20 in control; eight on release 1.0's); `tb/README.rst` gives each
  one's reason.

**RTL and verification.** The failover protocol changed after the first
three passes, from the second review's case 5 and a third review of that
change (`doc/design_review.rst`). The message and pipeline models pass
(`model/README.rst`), all nine model counterexamples are bench cases, and
the bench passes 16 of 16 runs (signoff-7). Both timing modes are
constrained (`flow/sdc/`); in shift both clocks are timed together, so
that every lockup latch is timed for setup and hold.

**Earlier runs.** signoff-4 (commit `b83f00b`, the first pass) ended
SIGNOFF OPEN with `rtl`, `electrical`, `drc`, `ir` and `clocks` on the
pending list (`runs/signoff.rst`). The second pass, made on a branch that
did not land, ended SIGNOFF FAIL in run signoff-5
(`runs/second_pass.rst`). The third pass (`runs/third_pass.rst`) stopped
at global route. signoff-6, the first whole run on the fourth pass, gave
no verdict: it was stopped after 100 minutes, and signoff-6b ran the checks
that it had left.

**CI.** `bash .ci/run` runs the function checks beside the flow through
placement, then the early sign-off run and the floorplan and scan
targets. A local run on a clean clone of commit `d836ae2` (the RTL with
the second first beat) with an empty HOME passed 4 of 4 in 17.2 minutes
(run ci-local-5: function checks 590 s beside the flow's 892 s, early run
136 s, floorplan 5 s, where the utilization miss reads OPEN as listed),
against an aim of 20.

Flat timing across a hierarchy does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so there is no own clock-slew check;
the worst clock tree pin slew at SS is 63.5 ps on final-6b (views-3).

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
first beat at F0+8 against the specification's 7. Main's RTL closes it
(status above) but has no layout yet. In both runs `lock` is not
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
| `make cts route eco final` | clock tree, routing, the timing ECO, the slew ECO with its incremental route, fill and GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC of each mode |
| `make views-check` | the LEF and each corner's Liberty model in a top of their own, every port timed against its budget |
| `make pin-tables` | the pin order tables of the integration notes, from `flow/pins/lfu.pins` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the project's own scripts (`make own-checks`), then `signoff run signoff/lfu.toml --record` |
| `make release` | what `make signoff` does, with a second sign-off run under the release bars (`--release`) beside the recorded one |
| `make model` | the protocol models (outside CI) |

`build/` is not committed; make it a link to a folder outside the checkout
if space is short.
