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

The block is **not signed off**. It has been taken through placement, scan
stitching, the clock tree, routing, an ECO and the GDS on a trial outline,
and one whole sign-off run has been made on the routed layout. Its misses
are listed in `signoff/pending` and in `runs/signoff`. The RTL has not
changed since commit 3cc07a2; the routed figures come from the flow of
commit 80c655c and the ECO stage committed after it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.138 ns at slow, 1.08 V, 125 C | placed WNS +0.454 ns; routed after the ECO -0.027 ns at one endpoint | `runs/trial`, `runs/signoff` |
| Hold | 50 ps uncertainty | +0.006 ns worst after routing | `runs/signoff` |
| Cells | about 31,000 (limit 1.5 x 62,000 at synthesis) | 50,781 at synthesis, 66,023 routed | `runs/synth`, `runs/route` |
| Utilization | 56% final | 54.2% routed, as the plan defines it | `runs/route` |
| Outline | near 1.6:1, fixed at RTL freeze | 2,204.16 x 1,375.92 um trial core | `runs/outline` |
| Pilots dropped, sustained four-stream CRS | 0 (`bench_pilots_dropped`) | 0 | bench `+test=workload` |
| Register file read slack | reported in every run | +2.176 ns placed, +0.800 ns routed (119,378 um2 placed) | `runs/trial`, `runs/route` |
| Bench and gate-level runs | all pass | 10 of 10 on RTL, gatesim 20 of 20 | `runs/signoff` |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches | `make bench-signoff` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | `make bench-signoff` |
| Equivalence and RTL match | proved | PASS | `runs/signoff` |
| Scan | 8 chains, 7 on clk_pic, 1 on clk_ring | 7 x 1,153 and 373, all flush on the routed netlist | `make check-scan` |
| Static IR drop | 2% per rail | PASS | `runs/signoff` |
| Layers | signals Metal1 to Metal5, nothing on TopMetal2 | held; the GDS has no TopMetal2 shape | `scripts/check_gds_tm2.py` |
| Routing, LVS | clean | 62 open nets after the ECO | `runs/signoff` |
| Slew, load | Liberty's limits | 50 pins over on canceller nets | `runs/signoff` |
| Antennas | clean | one net at a ratio of 213.55 | `runs/signoff` |
| DRC | clean, no waiver | PASS (the kit's KLayout deck, 2,211 s) | `runs/signoff` |
| Power | from the workload at 8.138 ns | 56.8 mW | `runs/signoff` |

## Closed and open

Closed: the specification, interface and review table; the RTL of every
unit; the reference model and the ten bench runs, which compare every
output beat and the status with the model; coverage and mutant bars; the
constraints of both modes; the floorplan, power grid, placement, scan
chains, clock tree, global and detailed routing, an ECO stage and the GDS
on the trial outline. Sign-off passes lock, design, size, bench, gatesim,
coverage, mutants, structure, crossings, equiv, rtl, placement, macros,
grid, power, ir, corners, sdc, constrained, exceptions, drc and goals.

Open:

- The misses in `signoff/pending`. Most come from 62 nets that the ECO
  left unrouted, on canceller paths that detour round the east
  accumulator bank.
- The canceller is split across the center strip, so its nets detour round
  an SRAM. Keeping it in the stream channel needs transport registers on
  its accumulator read path (`runs/fence`).
- RTL freeze has not been declared, and the outline has not been fixed from
  the area after the tree. The trial outline stands.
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
- The clock tree is the tool's tree with the SRAM branch added, not the
  plan's hand-built trunk through the corridors. The clock check has not
  been run on the final layout yet.
- The hand-off Liberty and LEF views have not been written from the routed
  layout.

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
simulation, `signoff run --early` on the placed database and the four-state
check of the synthesized netlist.

`make signoff` rebuilds everything to the GDS (clock tree, routing, ECO,
fill, stream), runs the project's own checks on the final layout and
netlist (TopMetal2, clock slew and SRAM clock lead, floorplan, scan shift,
four-state) and then the whole `signoff run`. It takes over an hour and
runs outside CI.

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
