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


![Routed layout, signal wiring on Metal2 to Metal5](runs/closure/routed.png)

The specification is `doc/spec.rst`, what the ports and the ring show is in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and the
hand-off files are listed in `doc/integration.rst`.

## Status

The block is **signed off**: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on the flow of commit 58bdf81 rebuilt the layout
and ended `SIGNOFF PASS pic: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`, and the project's own checks passed on the same
layout (`runs/closure`). The RTL is frozen at commit c25c345
(`runs/freeze`), and the outline was fixed then at 2,202.72 by 1,383.48 um.
The figures below come from that run and are recorded in
`runs/signoff.csv`. `signoff/pending` is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.138 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | setup slack +0.151 ns (func), +6.295 ns (shift at 25 MHz) | `runs/closure` |
| Hold | 50 ps uncertainty | +0.006 ns at the fast corner, both modes | `runs/closure` |
| Cells | about 31,000 (size limit 93,000 at synthesis) | 51,001 at synthesis, 66,204 placed and routed | `runs/synth`, `runs/closure` |
| Utilization | 56% as the plan defines it | 56.2% (1,100,350 of 1,958,703 um2) | `runs/closure` |
| Outline | near 1.6:1, fixed at RTL freeze | die 2,202.72 x 1,383.48 um (3.047 mm2), core 2,182.56 x 1,360.80 um | `runs/freeze` |
| Pilots dropped, sustained four-stream CRS | 0 (`bench_pilots_dropped`) | 0 | bench `+test=workload` |
| Register file | area and worst read slack in every run | 130,809 um2, read slack +0.109 ns (flow, final) | `runs/closure` |
| Bench and gate-level runs | all pass | 10 of 10 on RTL, gatesim 20 of 20 | `runs/closure` |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches | `runs/closure` |
| Mutants | 85% of all, 70% of control | 100% (30 of 30), control 90% (18 of 20) | `runs/closure` |
| Equivalence, RTL match, crossings | proved, clean | PASS | `runs/closure` |
| Scan | 8 chains, 7 on `clk_pic`, 1 on `clk_ring` | 7 x 1,163 to 1,164 and 373 flops, all flush on `final.v` | `make check-scan` |
| Clock tree | clock-pin slew at typical at most 150 ps; port registers near the mean | 116.0 ps; port skew 0.349 ns (`clk_pic`, limit 0.5) | `runs/closure` |
| SRAM clock lead | about 0.5 ns ahead of the register mean | 0.366 to 0.603 ns at the slow corner | `scripts/check_clock.tcl` |
| Slew, load, fanout | Liberty's limits, fanout 8 | PASS | `runs/closure` |
| Static IR drop | 2% per rail | 0.079% (VDD), 0.105% (VSS) | `runs/closure` |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held; the GDS has no TopMetal2 shape | `scripts/check_gds_tm2.py` |
| Routing, antennas, LVS | clean | PASS, 0 router violations | `runs/closure` |
| DRC | clean, no waiver | PASS (the kit's KLayout deck, 862 rules, 1,936 s) | `runs/closure` |
| Power | from the workload at 8.138 ns | 57.04 mW (typical corner) | `runs/closure` |

The block is flat, so flat timing across a hierarchy does not arise.

## Closed and open

Closed: the specification, interface and review table; the RTL of every
unit and its freeze; the reference model and the ten bench runs, which
compare every output beat and the status with the model; coverage and
mutant bars; the constraints of both modes; the floorplan on the final
outline, the power grid, placement with fences for the stream units, scan
chains, the clock tree with the SRAM branch, global and detailed routing,
the ECO and its last fixes, the GDS and the hand-off views; the project's
own checks of the final layout (TopMetal2, clock slew and SRAM clock lead,
floorplan and utilization, scan shift, four-state), each seen to fail once
on a planted fault (`make flow-faults final-faults check-scan-fault`).

Open:

- Figures from the flow's own multi-corner sessions are more pessimistic
  than sign-off's (the final report reads -0.007 ns setup and -0.014 ns
  hold where sign-off reads +0.151 and +0.006 ns). Sign-off is the
  reference; the flow's figures are kept as reported.
- Hold is met by 6 ps at the fast corner. The ECO's hold margin is 50 ps
  before its reroute of every signal, which ate most of it.
- Two control mutants survive (`pic_cancel.sv` abort on a strobe while a
  pick waits, `pic_bank_sched.sv` slot logic that is equivalent with two
  lanes). No accepted input reaches the first, because of the
  specification's spacing and deadline rules.
- The overload run asked for by the review (a full register file with
  dropped pilots, compared exactly) cannot be built at the top: under the
  spacing and deadline rules the file peaks at 30 of 32 entries. The drop
  path is run by the file's unit bench (`tests/unit`), and the top-level
  miss is listed in the review table.
- `scan_out` is unknown after reset in functional mode where a chain ends
  on a data register without reset. The four-state check judges
  `m_axis_re_tvalid`, `m_axis_re_tlast` and `ring_out`.
- The clock tree is the tool's tree, with its root buffer moved beside the
  south clock pin, its first branch in the center corridor, the buffers
  that fell across the center strip moved to their loads, and the SRAM
  branch. It is not a hand-built trunk.
- The RTL is 1.65 times the planned cell count (51,001 cells at synthesis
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

`make signoff` rebuilds everything to the GDS and the hand-off views (clock
tree, routing, ECO, last fixes, fill, stream, LEF and Liberty), runs the
project's own checks on the final layout and netlist (TopMetal2, clock slew
and SRAM clock lead, floorplan, scan shift, four-state) and then the whole
`signoff run`. Every check runs even after one fails. It takes about two
hours at 8 threads and runs outside CI.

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
| `doc/` | specification, interface, design review, integration notes |

`build/` holds everything that is built, and `make` rebuilds it from the
committed files.
