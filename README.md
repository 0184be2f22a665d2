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


![Routed layout of the release, signal wiring on Metal2 to Metal5](runs/release/routed.png)

The specification is `doc/spec.rst`, what the ports and the ring show is in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and what
the modem top needs is in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit 9cb1c26. From a fresh clone of it with an empty
`build/` and an empty HOME, `make signoff THREADS=12 ROUTE_THREADS=12
SIGNOFF_FLAGS=--record` rebuilt the layout from the frozen RTL in 107
minutes and ended the sign-off with `SIGNOFF PASS pic: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`, the outline goal
`die_area_um2` included. The lock check had nothing to compare in the
clone; run in the project's working tree it passes with the outline goal. The hand-off set, its checks and their
planted faults passed in the same run (`runs/release`).

It contains the RTL (frozen at c25c345), the flow that builds the layout
and the hand-off set (`make handoff`: GDS, LEF with antenna figures,
netlists with and without supplies, SPEF at slow, typical and fast, SDC of
both modes, slow and fast Liberty), the specification, interface and
integration notes, the testbench and model, and the run records. All figures
below come from that run unless a row names another.

One of the project's own checks missed, and it is listed in
`signoff/pending`: the clock check holds each SRAM's clock lead to 0.35 to
0.65 ns at the slow corner, and `u_acc_bank[2]` leads by 0.343 ns. Its
branch was tapped for 0.499 ns on placement estimates and its routed wire
arrives 0.16 ns later. Sign-off's setup and hold on that bank's paths pass.
The release is therefore signed off by the sign-off command, with that
project check open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.138 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | setup slack +0.060 ns (func), +6.214 ns (shift at 25 MHz) | release |
| Hold | 50 ps uncertainty | +0.044 ns at the fast corner in both modes | release |
| Flow against sign-off | within 25 ps on the worst endpoints | 0.0 ps on the three worst setup and hold endpoints | `runs/correlation` |
| Outline | die at most 3,047,420 um2 (goal) | 2,202.72 x 1,383.48 um, 3,047,419 um2 | release |
| Cells | about 31,000 (size limit 93,000 at synthesis) | 50,988 at synthesis, 66,035 placed and routed | release |
| Utilization | 56% as the plan defines it | 56.0% (1,096,897 of 1,958,703 um2) | release |
| Pilots dropped, sustained four-stream CRS | 0 (`bench_pilots_dropped`) | 0 | release |
| Bench and gate-level runs | all pass | 10 of 10 on RTL, gatesim 20 of 20 | release |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches | release |
| Mutants | 85% of all, 70% of control | 100% (30 of 30), control 90% (18 of 20) | release |
| Equivalence, RTL match, crossings | proved, clean | PASS | release |
| Scan | 8 chains, 7 on `clk_pic`, 1 on `clk_ring` | 7 x 1,163 to 1,164 and 373 flops, all flushed on `final.v` | release |
| Clock tree | clock-pin slew at typical at most 150 ps; port registers within 0.5 ns of the mean | 141.1 ps; port skew 0.462 ns (`clk_pic`, slow) | release |
| Clock insertion, `clk_pic` | reported | 2.025 to 2.752 ns at slow (mean 2.287), 0.859 to 1.157 ns at fast | release, clock check |
| SRAM clock lead | about 0.5 ns ahead of the register mean (check: 0.35 to 0.65 ns) | 0.343 to 0.628 ns at slow, **u_acc_bank[2] under by 7 ps** | release, clock check |
| Slew, load, fanout | Liberty's limits, fanout 8 | PASS | release |
| Static IR drop | 2% per rail | 0.095% (VDD), 0.111% (VSS) | release |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held; the GDS has no TopMetal2 shape | release |
| Routing, antennas, LVS | clean | PASS, 0 router violations | release |
| DRC | clean, no waiver | PASS (the kit's KLayout deck, 862 rules, 1,953 s) | release |
| Power | from the workload at 8.138 ns | 57.29 mW (typical corner) | release |
| Hand-off set | LEF against GDS, read-back within 25 ps, models within 5 ps of flat timing | PASS; read-back 0.0 to 4.2 ps, models within 0.5 ps | release |

The block is flat, so flat timing across a hierarchy does not arise.

## Closed and open

Closed: the specification, interface and review table; the RTL of every
unit and its freeze; the reference model and the ten bench runs; coverage
and mutant bars; the constraints of both modes; the floorplan on the final
outline, the power grid, placement, scan chains, the clock tree with the
SRAM branch, routing, the ECO and the last stage's repairs; the flow's
figures, which now equal sign-off's because the flow reads the same cell
Liberty (`runs/correlation`); the hand-off set with its checks and the
integration notes; the project's own checks of the final layout, each seen
to fail once on a planted fault (`make flow-faults final-faults
check-scan-fault handoff-faults`).

Open:

- The SRAM clock lead of `u_acc_bank[2]` is 0.343 ns at the slow corner, 7
  ps under the clock check's band (`signoff/pending`). The branch taps are
  chosen on placement estimates. The next step is to choose them again in
  the last stage on extracted arrivals.
- Setup is met by 60 ps, on `u_grid[0]`'s read data, where the SRAM's 6.78
  ns clock-to-output and three wire buffers across the grid strip leave
  little. The clock tree costs setup on 78 of the 100 worst paths
  (launching registers on late leaves, capturing registers behind the lane
  and metric clock gates), described in the specification's clock tree
  section.
- The layout was closed with revision 0.1.3 of the kit's cell Liberty, which
  sign-off reads. The kit's newer revision 0.1.4 reads an earlier layout of
  this block 158 ps slower at setup.
- The block has no density fill, and alone it is below the kit's window
  density on Metal2 to Metal5. The integration notes ask the top to fill
  over it and to time the block again with that fill.
- Two control mutants survive (`pic_cancel.sv` abort on a strobe while a
  pick waits, `pic_bank_sched.sv` slot logic that is equivalent with two
  lanes). No accepted input reaches the first, because of the
  specification's spacing and deadline rules. The second changes slot
  logic that behaves the same with two lanes as the mutant does; no
  equivalence proof was run on it.
- The overload run asked for by the review (a full register file with
  dropped pilots, compared exactly) cannot be built at the top: under the
  spacing and deadline rules the file peaks at 30 of 32 entries. The drop
  path is run by the file's unit bench (`tests/unit`), and the top-level
  miss is listed in the review table (PIC-R5).
- `scan_out[0]`, `scan_out[1]` and `scan_out[6]` are unknown after reset in
  functional mode, because their chains end on data registers without
  reset. The four-state check judges `m_axis_re_tvalid`, `m_axis_re_tlast`
  and `ring_out`.
- The clock tree is the tool's tree, with its root beside the south clock
  pin, its first branch in the center corridor, buffers moved to their
  loads across the center strip, and the SRAM branch. It is not a
  hand-built trunk.
- The RTL is 1.64 times the planned cell count (50,988 cells at synthesis
  against 31,000), within the size limit.

## Tools

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS counts), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python parts.

## Test command

    make ci

This runs the model's unit tests, checks that the committed vectors equal
what `tests/gen_cases.py` generates, runs the unit benches of the register
file and the update engine, runs `signoff run signoff/pic.toml --only
lock,design,bench,coverage,mutants`, and takes the flow through placement
and scan stitching, failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. It then runs the
floorplan check, the scan shift simulation, `signoff run --early` on the
placed database and the four-state check of the synthesized netlist.

`make signoff` rebuilds everything to the GDS and the hand-off set (clock
tree, routing, ECO, last fixes, fill, stream, views, `make handoff`), runs
the project's own checks on the final layout and netlist (TopMetal2, clock
tree figures and SRAM clock lead, floorplan, scan shift, four-state), then
the whole `signoff run`, and then the checks of the hand-off set (`make
handoff-check`: LEF against GDS, pin table, read-back in plain OpenSTA,
Liberty against flat timing) and their planted faults (`make
handoff-faults`). Every check runs even after one fails. It takes about two
and a half hours at 12 threads and runs outside CI. `make worst-paths`
prints the three worst setup and hold paths of the last sign-off run.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pic.sv` is the top |
| `tb/`, `tests/cases/` | top-level testbench and its vectors (generated by `tests/gen_cases.py`) |
| `model/` | bit-exact reference model and its tests |
| `tests/unit/`, `tests/xcheck/` | register file unit bench, four-state gate-level check (Icarus) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's Tcl library and stage scripts, driven by the Makefile |
| `scripts/` | project checks: floorplan, scan shift, clock, TopMetal2, hand-off set, pin table, worst paths, pictures |
| `signoff/` | sign-off configuration; `pic.limits.toml` is the locked specification |
| `runs/` | run table, records, pictures and report excerpts |
| `doc/` | specification, interface, design review, integration notes and the generated pin table |

`build/` holds everything that is built, and `make` rebuilds it from the
committed files.
