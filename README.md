# Boxtel-PIC

Boxtel-PIC is the pilot interference canceller of an NB-IoT/LTE-M modem. It
takes the FFT's resource grid one RE a cycle, estimates the pilots of up to
four neighbour-cell streams (two cells, two ports, CRS or NRS), accumulates
them over repetitions under eight Doppler hypotheses in four 512x64 SRAM
banks, picks the strongest hypothesis per stream, and subtracts the
reconstructed pilots from the stored subframe before it goes on to the
demodulator. It is one flat block on IHP SG13G2, clocked at 122.88 MHz
(`clk_pic`, 8.138 ns at the slow corner) with a configuration ring on a
20 MHz `clk_ring`.


![Routed layout of the current sign-off run, signal wiring on Metal2 to Metal5](runs/ring_reset/routed.png)

The specification is `doc/spec.rst`, what the ports and the ring show is in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and what
the modem top needs is in `doc/integration.rst`.

## Current layout

The current layout is release 2.0's outline and flow with a mend of the
register ring. Before the mend, the ring took `ring_capture` and
`ring_update` while `clk_pic` alone was in reset and completed them only
after the release: a capture then loaded the status field in the middle of
the controller's next write, and an update held the ring busy, so that the
next update was dropped and the older one applied. The ring now samples
`rst_pic_n` through a synchronizer of its own, refuses updates and drops a
transfer in flight while `clk_pic` is in reset, and loads a status of zeros
on a capture while `rst_pic_n` is low. Ring controls count from the third
`clk_ring` edge after `rst_pic_n` rises, as after `rst_ring_n` (interface,
Resets). The bench runs `resetcapture` and `resetupdate` fail on the RTL
before the mend and pass on it (`runs/ring_reset/record.rst`).

The layout is run C's: a fresh clone of 33403d3 with an empty `build/`
and HOME ran `make signoff THREADS=10 ROUTE_THREADS=10
SIGNOFF_FLAGS=--record`, which ended with `SIGNOFF PASS pic: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`, and every
project check after it passed (exit 0, 172 minutes from synthesis to the
last check). The figures below come from that run. Its stages up to the
ECO are byte for byte those of run A, the earlier build of 5f8af3a, and
they differ from the last fixes' shift round on, which in run C read no
false path from `rst_pic_n` (`runs/ring_reset/record.rst`).

Release 2.0 recovers the cell area that the flow added without need and
fixes a smaller outline at the specification's 56%, for the modem's die
cost (specification, Floorplan, Release 2.0 outline). Ties are shared by up
to eight neighbouring pins, and every hold cell is made the smallest that
keeps its hold. The core is 4,453 sites by 353 rows (2,137.44 by 1,334.34
um), fixed from a placed trial with its clock tree
(`runs/release_2_0/trials.rst`), and the review of the changed floorplan is
in rows PIC-R30 to PIC-R34 of the review table. The footprint changes, so
the top must place the block again. Release 2.0's own release work (its
release run from an empty `build/`, the area tables after the change, and
the figures that the integration notes mark as not measured) is deferred,
so release 1.4 (29f247e) stays the latest release. Release 1.4 has the
ring fault above: with it, the ring controller must not pulse `ring_update`
or `ring_capture` while `rst_pic_n` is low, and must write the
configuration again after a `clk_pic` reset.

| Target | Release 1.4 | Release 2.0 target | First full run on the 2.0 outline (ea1b07f) | Current layout (run C, 33403d3) |
|---|---|---|---|---|
| Utilization of the routed layout | 54.3% | 55.5 to 56.5% | 55.79% | 55.77% |
| Die area | 3,047,419 um2 | at most 2,927,906 um2 | 2,157.60 x 1,357.02 um, 2,927,906 um2 | 2,927,906 um2 |
| Standard cells, area | 64,592, 1,063,541 um2 | n/a | 60,088 placed, 1,026,910 um2 | 60,006 placed, 1,026,655 um2 |
| Power, typical, workload | 46.86 mW | at most 46.86 mW | 46.80 mW | 46.55 mW |
| Clock network power | 11.42 mW | at most 11.42 mW | 11.47 mW: missed | 11.18 mW |
| Setup, func, slow (0.1.3 / 0.1.4) | +0.450 / +0.199 ns | at least +0.399 / +0.167 ns | +0.509 ns / +0.290 ns (flow) | +0.603 / +0.318 ns |
| Hold (func / shift) | +0.069 / +0.069 ns | at least 0.04 ns | +0.065 / +0.031 ns: missed | +0.077 / +0.043 ns (+0.051 / +0.015 ns at 0.1.4) |
| Register spread, mean insertion at slow | 0.541 ns, 1.932 ns | 0.55 ns, 2.55 ns | 0.463 ns, 1.984 ns | 0.422 ns, 1.844 ns |
| Port skew, clock-pin slew | 0.183 ns, 87.4 ps | 0.5 ns, 150 ps | 0.271 ns, 82.7 ps | 0.242 ns, 88.1 ps |
| Static IR drop | 0.233% | the block's 1% of 2% | 0.287% | 0.100% (VSS), 0.075% (VDD) |
| DRC, LVS, routing | clean | clean | clean | clean (862 rules, 0 router violations) |
| Bench runs, coverage, mutants | 10 of 10, 99.42% / 98.22%, 30 of 30 and 18 of 20 | all pass, 90%, 26 of 30 and 14 of 20 | not read | 12 of 12 (gatesim 24 of 24), 99.42% / 98.22%, 30 of 30 and 18 of 20 |

## Release 1.4

Release 1.4 is the layout that commit 29f247e builds, and the latest
release. It stays buildable from that commit, since the commits after it
change the outline and the flow. It lowers the block's power at the
same outline, pins, power grid, function and timing margins, so that it
swaps in for release 1.3 at the modem top. Its targets were set in the
specification (Power) before the first full run and stand as goals in
`signoff/pic.toml`. Three levers carry it: a `clk_pic` tree designed from
the floorplan (specification, Clock tree), clock gates on `u_ctrl`'s
configuration, status and loss counter registers and on `u_re_out`'s FIFO
entries (6ee621a, 8dc6b2d), and hold cells that setup needs made faster in
the last fixes (ea03776). `runs/power` breaks the power down by kind, unit,
clock level and register group, for release 1.3 and for this release. The
`scan_out` gates of release 1.3 are built at scan stitching, so the release
1.3 ECO (`eco/`, `signoff/pic_eco.toml`) is no longer in the head.

The release run was a fresh clone of 29f247e with an empty `build/` and an
empty HOME: `make signoff THREADS=12 ROUTE_THREADS=12
SIGNOFF_FLAGS=--record`, 132 minutes on a 15-core machine, exit 0. It
ended with `SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`, and every project check after it passed
(`runs/release_1_4/release_run.rst`, with its layout in
`runs/release_1_4/routed.png` and its `clk_pic` tree as routed in
`clock_tree.png` there).

| Target | Release 1.3 | Release 1.4 target | Release 1.4 (release run, 29f247e) |
|---|---|---|---|
| Power, typical corner, workload | 57.47 mW | at most 51.7 mW | 46.86 mW |
| Clock network power | 18.67 mW | at most 11.6 mW | 11.42 mW |
| Setup, func, slow (0.1.3 / 0.1.4) | +0.399 / +0.167 ns | at least the same | +0.450 / +0.199 ns |
| Hold, fast (func, 0.1.3 / 0.1.4) | +0.058 / +0.042 ns | at least 0.04 ns | +0.069 / +0.046 ns |
| Register spread at slow (sign-off, all clocks) | 0.736 ns | at most 0.55 ns | 0.541 ns (`clk_ring`; `clk_pic` 0.352) |
| `clk_pic` mean insertion at slow | 2.285 ns | at most 2.55 ns | 1.932 ns |
| `clk_pic` buffers | 2,077, all `_8` and `_16` | at most 2,100, no `_8` or `_16` leaves | 2,073, 295 leaves `_8` or `_16`: missed |
| SRAM clock leads at slow | 0.487 to 0.606 ns | 0.35 to 0.65 ns | 0.426 to 0.558 ns |
| Port skew at slow, clock-pin slew at typical | 0.354 ns, 96.2 ps | 0.5 ns, 150 ps | 0.183 ns (`clk_pic`), 87.4 ps |
| Cells, utilization | 66,287, 56.2% | 56% | 64,592, 54.3% |
| Static IR drop | 0.096% | 2% | 0.233% |

The figures of the first full run and of runs A and B, which decided the
third tree and the last fixes, are in `runs/release_1_4/first_run.rst` and
`release_run.rst`.

The table gives release 1.4's figures from its release run unless a row
names another.

| Target | Specification | Measured |
|---|---|---|
| Clock | 8.138 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | setup slack +0.450 ns (func), +6.610 ns (shift at 25 MHz) |
| Hold | 50 ps uncertainty | +0.069 ns (func) and +0.069 ns (shift) at the fast corner |
| Timing at the kit's cell Liberty revision 0.1.4 | setup and hold at or above zero in both modes at slow and fast (project target) | `LIBERTY-0.1.4 PASS`: setup +0.199 ns (func, slow), hold +0.0460 ns (func) and +0.0459 ns (shift) at fast (`make check-liberty`) |
| Flow against sign-off | within 25 ps on the worst endpoints | the flow's final report +0.450 and +0.069 ns against sign-off's +0.4495 and +0.0687 ns; hand-off read-back within 0.4 ps |
| SRAM read registers | at the macro's pin edge | at most 44.4 um from their `A_DOUT` pins (`make sram-read`) |
| Outline | die at most 3,047,420 um2 (goal) | 2,202.72 x 1,383.48 um, 3,047,419 um2 |
| Cells | about 31,000 (size limit 93,000 at synthesis) | 49,571 at synthesis, 64,592 placed and routed |
| Utilization | 56% as the plan defines it | 54.3% (1,063,541 of 1,958,703 um2) |
| Pilots dropped, sustained four-stream CRS | 0 (`bench_pilots_dropped`) | 0 |
| Bench and gate-level runs | all pass | 10 of 10 on RTL, gatesim 20 of 20 |
| Coverage | 90% lines and branches | 99.42% lines, 98.22% branches |
| Mutants | 85% of all, 70% of control | 100% (30 of 30), control 90% (18 of 20) |
| Equivalence, RTL match, crossings | proved, clean | PASS |
| Scan | 8 chains, 7 on `clk_pic`, 1 on `clk_ring` | 7 x 1,163 to 1,164 and 373 flops, all flushed on `final.v` |
| Clock tree | clock-pin slew at typical at most 150 ps; port registers within 0.5 ns of the mean | 87.4 ps; port skew 0.183 ns (`clk_pic`) and 0.309 ns (`clk_ring`, goal 1.5 ns) at slow |
| Clock insertion, `clk_pic` | reported | 1.763 to 2.115 ns at slow (mean 1.932), 0.733 to 0.914 ns at fast (clock check) |
| SRAM clock lead | about 0.5 ns ahead of the register mean (check: 0.35 to 0.65 ns) | 0.426 to 0.558 ns at slow (clock check) |
| Slew, load, fanout | Liberty's limits, fanout 8 | PASS |
| Static IR drop | 2% per rail | 0.233% (VDD), 0.145% (VSS) |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held; the GDS has no TopMetal2 shape |
| Routing, antennas, LVS | clean | PASS, 0 router violations |
| DRC | clean, no waiver | PASS (the kit's KLayout deck, 862 rules) |
| Power | from the workload at 8.138 ns | 46.86 mW (typical corner) |
| Hand-off set | LEF against GDS, read-back within 25 ps, models within 5 ps of flat timing | PASS; read-back within 0.4 ps, models within 0.4 ps |
| `scan_out` in functional mode | no control output unknown after reset (four-state check) | all eight `scan_out` known and low in 400 of 400 cycles on `final.v` |

The block is flat, so flat timing across a hierarchy does not arise.

The repository contains the RTL (frozen at c25c345, with release 1.4's
clock gates since 6ee621a and 8dc6b2d), the flow, the hand-off set that
`make signoff` builds from the final database (`make handoff`: GDS, LEF
with antenna figures, netlists with and without supplies, SPEF at slow,
typical and fast, SDC of both modes, slow and fast Liberty), the
specification, interface and integration notes, the testbench and model,
and the run records.

## Release 1.3

Release 1.3 is commit 3422a3b and stays buildable from that commit, as do
releases 1.1 (1fe33d3) and 1.2 (bffa405). What it ships is the database of
its ECO, which gates every `scan_out` with `scan_mode` on release 1.2's
routed database. The ECO's scripts, patches and sign-off configuration are
kept in `eco/release_1_3` as they ran at 3422a3b (where `eco.mk` was
included by the Makefile and `pic_eco.toml` stood in `signoff/`). Since
release 1.4 the gates are made at stitching, so neither the build nor CI
uses them. From a fresh clone with an empty `build/` and an empty HOME,
`make signoff THREADS=12 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` at that
commit ended both sign-off runs with SIGNOFF PASS in 122 minutes
(`runs/release_1_3`): 57.47 mW, setup +0.399 ns and hold +0.058 ns, 17
cells added by the ECO and 26 nets rerouted.

## Closed and open

Closed: the specification, interface and review table; the RTL of every
unit, its freeze and release 1.4's clock gates; the reference model and the
twelve bench runs; coverage and mutant bars; the constraints of both modes;
the floorplan on the final outline, the power grid, placement with the SRAM
read registers fixed at their pin edges, scan chains with the `scan_out`
gates made at stitching, routing, the ECO stage and the last stage's
repairs at both cell Liberty revisions and, for hold, in both modes; the
flow's figures, which equal sign-off's (`runs/correlation`); timing at
revision 0.1.4 as the project's own target; the hand-off set with its
checks and the integration notes; the project's own checks of the final
layout, each seen to fail once on a planted fault (`make flow-faults
final-faults check-scan-fault handoff-faults xcheck-fault`,
`runs/liberty_revision`); releases 1.0 to 1.3; for release 1.4, the power
breakdown of release 1.3 (`runs/power`), the power section and targets of
the specification, the reviews of the new plan and of the RTL gates and
third tree (PIC-R19 to PIC-R29), the RTL clock gates, the designed clock
tree in its third version, and the release run of 29f247e from an empty
`build/`, which signs off with SIGNOFF PASS, passes every project check and
meets every target of the release but the leaf sizes (below); for release
2.0, release 1.4's area by kind and stage (`runs/area`), the levers and the
outline derived in the specification, the ties, outline and trim trials,
the review of the changed floorplan (PIC-R30 to PIC-R34), shared ties,
hold cells made the smallest that hold, the outline of 4,453 sites by 353
rows with the pins in release 1.4's order and the straps centred, and the
first full run with the cause of both its misses; the ring's requests during a `clk_pic`
reset, with the mend, the bench runs `resetcapture` and `resetupdate`, the
constraints of its synchronizer, the documents' rule for a capture at the
first two edges after the release, and the current layout signed off with
SIGNOFF PASS and every project check passing.

Open:

- Release 2.0's own release work is deferred: its release run from an
  empty `build/` and HOME with `--record`, the area tables after the change
  (`runs/area`), and the figures that the integration notes mark as not
  measured. Release 1.4 stays the latest release, and it has the ring
  fault that the current layout mends.
- The current layout's shift-mode hold is +0.043 ns at fast (+0.015 ns at
  0.1.4), on the removal check of the tester's `rst_pic_n` at the reset
  synchronizer's first stage. It meets the target of 0.04 ns with little
  to spare. Run A read +0.077 ns in shift mode, and which of its shift
  round's changes made the difference was not traced.
- The reset runs leave some cases out (`runs/ring_reset/record.rst`): the
  chain's status field is zero before every capture in the locked
  testbench, so a capture inside a reset is judged through the write after
  it; the load within 3 cycles of a capture at the first edges after a fall
  is checked only as done before the read; an update and a capture on one
  edge after a release are not run.
- A capture at the first or second `clk_ring` edge after `rst_pic_n` rises
  loads either the reset values or a snapshot taken after the release,
  depending on where the rise falls in the `clk_ring` cycle (interface,
  Resets). No bench run puts a capture there: in the model's events of the
  twelve runs at 95b7d15, the earliest capture after a release comes 2.42
  `clk_ring` cycles after it. The reference model predicts the reset values
  for such a capture, so a run that put one there with traffic after the
  release would need the model to learn the snapshot first.
- A capture whose acknowledge meets the start of a `clk_pic` reset can load
  a mix of the snapshot and zeros (specification, Clocks, resets and modes). No
  test drives it.
- CI (`.ci/run` on a clean clone with an empty HOME) passed at 550d65a in
  11 minutes 53 seconds on an otherwise idle machine (mutants 179 s), at
  33403d3 in 16 minutes 51 seconds beside run C's first stages (mutants
  246 s), and at 1e93618 in 18 minutes 31 seconds. The spread is wide, and
  its longest time is close to the 20-minute aim, since the twelve bench
  runs lengthen the mutant check. The cause of the spread was not traced.
- The scan order lever (ungated registers of each chain before its gated
  ones, about 4,540 um2 of hold cells) was priced but not taken.
- The block's share of the static drop (1% of the 2% per rail) is held by
  the release records only, since sign-off judges the locked 2% and an
  included file cannot tighten it.

- Release 1.4's leaf target is missed: 295 of the 1,640 `clk_pic` leaf
  buffers are `sg13g2_buf_8` or `_16` (262 of them behind clock gates),
  against the target of none. The best figure was the first full run's 290.
  Three trees were tried (`sg13g2_buf_2` leaves under the tool's levels,
  `sg13g2_buf_4` leaves and then every level sized by its load, and a wider
  cluster diameter, `runs/release_1_4/trial.rst` and `third_tree.rst`).
  What limits it: the gated groups spread wide, so their leaf clusters
  carry more than 45 fF of wire and pins, where the sizing table takes a
  larger cell to hold the slew and the balance. The figure is not one that
  sign-off reports, so it has no row in `signoff/pending`, which sign-off
  fails for a row under which nothing fails.
- The register spread that sign-off reports is `clk_ring`'s, 0.541 ns at
  slow, 9 ps inside the 0.55 ns goal. The ring keeps the tool's tree, and
  its spread rose from 0.328 ns with the new placement.
- The ECO added 228 hold cells in the release run, as in run A (42 in the
  first full run), on a routed tree that started it at -0.063 ns of hold,
  and the last fixes make faster only those on paths under 0.5 ns of
  setup.
- The flow's sessions write their scaled parasitic copies (`final_fast.spef`
  and the like) in place, so a session started by hand in a run's folder
  can break a check that reads them at that moment, as in run A's clock
  check.
- `duplicates` still pairs the tree stage's walk of the builder's buffers
  with the shared register walk in `flow/clock.tcl`.
- The worst setup paths still drive fanout through chains of
  `sg13g2_buf_1` (the release run's worst: five of them from
  `u_re_in.re_kdiv6[0]`). A load sizing pass at global route fixed such
  paths but lost setup and hold overall and was dropped.
- The block has no density fill, and alone it is below the kit's window
  density on Metal2 to Metal5. The integration notes ask the top to fill
  over it and to time the block again with that fill.
- Two control mutants survive sign-off's mutant check (`pic_cancel.sv`
  line 175, an early winner pick in WAIT_IDLE, and `pic_bank_sched.sv`
  line 94, read slot 1 always open), because the top-level testbench
  reaches neither. The unit benches of the canceller and the bank
  scheduler catch both (`runs/mutants/survivors.rst`), but sign-off counts
  only benches of the top, so its figure stays at 18 of 20.
- The overload run asked for by the review (a full register file with
  dropped pilots, compared exactly) cannot be built at the top: under the
  spacing and deadline rules the file peaks at 30 of 32 entries. The drop
  path is run by the file's unit bench (`tests/unit`), and the top-level
  miss is listed in the review table (PIC-R5).
- The RTL is 1.60 times the planned cell count (49,571 cells at synthesis
  against 31,000; 50,988 before release 1.4's clock gates), within the
  size limit.

## Tools

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS counts), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python parts.

## Test command

    make ci

This runs the model's unit tests, checks that the committed vectors equal
what `tests/gen_cases.py` generates, runs the unit benches of the register
file, the update engine, the bank scheduler and the canceller, runs `signoff run signoff/pic.toml --only
lock,design,bench,coverage,mutants`, and takes the flow through placement
and scan stitching, failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. It then runs the
floorplan check, the scan shift simulation, `signoff run --early` on the
placed database and the four-state check of the synthesized and the
stitched netlists, with all eight `scan_out` ports judged, and a copy of
the stitched netlist with one `scan_out` gate bypassed must fail that check
on `scan_out` alone.

`make signoff` rebuilds the layout (synthesis, floorplan, power grid,
placement, scan stitching, clock tree, routing, ECO, last fixes, fill,
stream) and signs it off with `signoff/pic.toml` in the background. Beside
it, on three threads of its own, it builds the views and the hand-off set
and runs the project's own checks of the final layout and netlist
(TopMetal2, clock tree figures and SRAM clock lead, floorplan, scan shift,
four-state, SRAM read registers, and the planted faults of these checks).
After the sign-off run it times the layout at the kit's cell Liberty
revision 0.1.4 (`make check-liberty`, which fails on any negative slack),
checks the hand-off set (`make handoff-check`: LEF against GDS, pin table,
read-back in plain OpenSTA, Liberty against flat timing) with its planted
faults (`make handoff-faults`), compares flat timing with derates and at
revision 0.1.4 against the models (`make handoff-derates`), and breaks the
sign-off power down (`make power-breakdown`). Every check runs even after
one fails. `make signoff` runs outside CI; release 1.4's release run took
132 minutes at 12 threads on a 15-core machine. `make worst-paths` prints the
three worst setup and hold paths of the last sign-off run.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pic.sv` is the top |
| `tb/`, `tests/cases/` | top-level testbench and its vectors (generated by `tests/gen_cases.py`) |
| `model/` | bit-exact reference model and its tests |
| `tests/unit/`, `tests/xcheck/` | register file unit bench, four-state gate-level check (Icarus) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's Tcl library and stage scripts, driven by the Makefile |
| `scripts/` | project checks: floorplan, scan shift, clock, TopMetal2, timing at Liberty revision 0.1.4, SRAM read registers, hand-off set, pin table, worst paths, pictures, power breakdown and the flow's power estimate |
| `signoff/` | sign-off configuration (`pic.toml`, with the release 1.4 goals); `pic.limits.toml` is the locked specification |
| `runs/` | run table, records, pictures and report excerpts |
| `eco/release_1_3/` | release 1.3's ECO, kept as it ran at 3422a3b and used by neither the build nor CI |
| `doc/` | specification, interface, design review, integration notes and the generated pin table |

`build/` holds everything that is built, and `make` rebuilds it from the
committed files.
