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

![Trial placement, cells coloured by unit](runs/trial/placed.png)

The specification is `doc/spec.rst`, what the ports and the ring show is in
`doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Status

Figures come from commit 3cc07a2 (RTL, flow and placement) and the runs
named in the table. The block is **not signed off**: it has been placed with
its scan chains, and the clock tree, routing, GDS and the whole sign-off run
are still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.138 ns at slow, 1.08 V, 125 C | WNS +0.454 ns placed, ideal clocks | `runs/trial` |
| Hold | 50 ps uncertainty, fast corner | -0.282 ns placed, before hold repair | `runs/trial` |
| Cells | about 31,000 (limit 1.5 x 62,000 at synthesis) | 50,781 at synthesis, 62,610 placed | `runs/synth`, `runs/trial` |
| Utilization | 56% final | 50.3% placed (target 50.9% before the tree) | `runs/trial` |
| Outline | near 1.6:1, fixed at RTL freeze | 2,204.16 x 1,375.92 um trial core | `runs/outline` |
| Pilots dropped, sustained four-stream CRS | 0 (`bench_pilots_dropped`) | 0 | bench `+test=workload` |
| Register file read slack | reported in every run | +2.176 ns placed, 119,378 um2 | `runs/trial` |
| Bench runs | all pass | 10 of 10 | `make bench-signoff` |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches | `make bench-signoff` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | `make bench-signoff` |
| Scan | 8 chains, 7 on clk_pic, 1 on clk_ring | 7 x 1,153 and 373, all flush | `make check-scan` |
| Static IR drop | 2% per rail | not measured yet | |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held by the floorplan check | `make check-floorplan` |
| DRC, LVS, antennas | clean | not run yet | |

## Closed and open

Closed: the specification, interface and review table; the RTL of every
unit; the reference model and the ten bench runs, which compare every
output beat and the status with the model; coverage and mutant bars; the
constraints of both modes (`signoff --early` passes); the floorplan, power
grid, placement and scan chains on the trial outline; the placed timing.

Open, in the order they will be taken:

- The clock tree with the SRAM clock lead, routing, the GDS and the hand-off
  views (`flow/backend.mk`). A first tree on the old, 77% full outline
  overflowed at global route; it has not been run to the end on this outline.
- The whole `signoff run signoff/pic.toml` in both modes, with every miss in
  `signoff/pending`, and `make signoff`.
- RTL freeze and the final outline, derived from the area after the tree.
- Two control mutants survive (`pic_cancel.sv` abort on a strobe while a
  pick waits, `pic_bank_sched.sv` slot logic that is equivalent with two
  lanes). No accepted input reaches the first; the specification's spacing
  and deadline rules prevent it.
- The overload run asked for by the review (a full register file with
  dropped pilots, compared exactly) cannot be built at the top: under the
  spacing and deadline rules the file peaks at 30 of 32 entries. The drop
  path is run by the file's unit bench (`tests/unit`), and the top-level
  miss is listed in the review table.
- Units are not steered to their planned places within the bands yet.

The block is flat, so flat timing across a hierarchy does not arise.

## Tools

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS counts), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python parts.

## Test command

    make ci

This runs the model's unit tests, checks that the committed vectors equal
what `tests/gen_cases.py` generates, runs the register file's unit bench,
runs `signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants`,
and takes the flow through placement and scan stitching, failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply. It then runs the floorplan check, the scan shift
simulation and `signoff run --early` on the placed database.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pic.sv` is the top |
| `tb/`, `tests/cases/` | top-level testbench and its vectors (generated by `tests/gen_cases.py`) |
| `model/` | bit-exact reference model and its tests |
| `tests/unit/`, `tests/xcheck/` | register file unit bench, four-state gate-level check (Icarus) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's Tcl library and stage scripts, driven by the Makefile |
| `scripts/` | project checks: floorplan, scan shift, clock, TopMetal2, pictures |
| `signoff/` | sign-off configuration; `pic.limits.toml` is the locked specification |
| `runs/` | run table, records, pictures and report excerpts |
| `doc/` | specification, interface, design review |

`build/` holds everything that is built, and `make` rebuilds it from the
committed files.
