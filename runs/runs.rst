Runs
====

Each run below was made with ``make`` in ``build/pic`` unless its record
says otherwise, at 4 threads up to placement and at 6 to 12 threads after
it. Timing is at the slow corner for setup and the fast corner for hold,
with 5% OCV: on ideal clocks and placement parasitics up to placement, on
the built tree after it, on global-route parasitics at global route, and on
extracted parasitics after detailed route, where the sign-off figure is
marked as such. Utilization is as the plan defines it (standard cells over
the core left beside the macros and their halos).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
     - Commit
   * - ``place``, first try
     - global placement, detailed placement failed (DPL-0036)
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - 72%
     - RTL of f2628f3, flow before ffa2028
   * - ``place``
     - detailed placement
     - -2.870
     - -113.6
     - -0.286
     - not routed
     - n/a
     - 1,029,061
     - 77.1%
     - ffa2028
   * - ``outline``
     - detailed placement with setup repair
     - -1.376
     - -35.2
     - -0.280
     - not routed
     - n/a
     - 1,040,299
     - 51.5%
     - RTL of ffa2028, resized outline
   * - ``retimed``, first
     - detailed placement with setup repair
     - -0.093
     - -0.119
     - -0.291
     - not routed
     - n/a
     - 999,261
     - 49.4%
     - ffa2028 with RTL edits in progress (rtl sha256 632466c0)
   * - ``retimed``
     - detailed placement with setup repair
     - -0.058
     - -1.016
     - -0.287
     - not routed
     - n/a
     - 1,007,551
     - 49.8%
     - ffa2028 with RTL edits in progress (rtl sha256 b86320ea)
   * - ``corridor``, soft blockage
     - global placement, stopped there
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - n/a
     - netlist of b86320ea
   * - ``corridor``, no blockage
     - detailed placement with setup repair
     - 0.080
     - 0.000
     - -0.282
     - not routed
     - n/a
     - 1,006,134
     - 49.8%
     - netlist of b86320ea
   * - ``corridor``
     - detailed placement with setup repair
     - 0.490
     - 0.000
     - -0.287
     - not routed
     - n/a
     - 1,016,788
     - 50.3%
     - ffa2028 with RTL edits in progress (rtl sha256 7d12dad0)
   * - ``trial``
     - detailed placement with setup repair, chains stitched
     - 0.454
     - 0.000
     - -0.282
     - not routed
     - n/a
     - 1,017,450
     - 50.3%
     - 3cc07a2
   * - ``route``, clock tree
     - clock tree with setup and hold repair
     - 0.285
     - 0.000
     - 0.049
     - not routed
     - n/a
     - 1,093,621
     - 54.1%
     - 3cc07a2
   * - ``route``, global, 10 rounds
     - global route, stopped on overflow
     - n/a
     - n/a
     - n/a
     - 546 tiles
     - n/a
     - 1,093,621
     - 54.1%
     - 3cc07a2
   * - ``route``, global, 60 rounds
     - global route with repair
     - -0.021
     - -0.027
     - 0.050
     - 0
     - n/a
     - 1,095,542
     - 54.2%
     - 699defc
   * - ``signoff``, detailed route
     - detailed route, extracted
     - -1.948 (sign-off)
     - -5.909
     - met
     - 0
     - 0 router, 34 antenna
     - 1,095,542
     - 54.2%
     - 4bf5de5
   * - ``signoff``, ECO
     - ECO, fill, GDS, whole sign-off run
     - -0.027 (sign-off)
     - -0.027
     - met
     - 0
     - 0 router, 1 antenna, 62 open nets; KLayout DRC clean
     - 1,095,928
     - 54.2%
     - 80c655c and the ECO stage
   * - ``signoff``, ECO routing every signal again
     - ECO on the trial's routed database, fill, GDS; sign-off routing,
       lvs, parasitics, antenna, slack, clocks, electrical
     - -1.524 (sign-off)
     - -4.129
     - +0.015
     - 0
     - 0 router, 0 antenna, 0 open nets
     - 
     - 54.2%
     - c25c345
   * - ``freeze``, canceller fence
     - clock tree; global route stopped in repair (GRT-0228)
     - +0.618 placed, -1.973 at global route
     - -511.7 at global route
     - +0.050
     - 0
     - n/a
     - 1,094,000 after the tree
     - 56.1%
     - RTL of c25c345, final outline
   * - ``freeze``, one fence for the stream units
     - detailed placement with setup repair
     - -2.872
     - n/a
     - -0.279
     - not routed
     - n/a
     - 
     - 52.4%
     - RTL of c25c345, final outline
   * - ``freeze``, two fences
     - detailed placement with setup repair, chains stitched
     - +0.079
     - 0.000
     - -0.284
     - not routed
     - n/a
     - 1,025,265
     - 52.3%
     - d1dff1d
   * - ``freeze``, clock tree
     - clock tree with setup and hold repair
     - +0.188
     - 0.000
     - +0.050
     - not routed
     - n/a
     - 1,094,027
     - 55.9%
     - d1dff1d
   * - ``freeze``, global route
     - global route with repair, routed again in full
     - -0.177
     - -0.744
     - +0.032
     - 0
     - n/a
     - 1,095,266
     - 55.9%
     - d1dff1d
   * - ``freeze``, detailed route
     - detailed route, extracted
     - -0.304
     - -2.256
     - -0.128
     - 0
     - 0 router, 29 antenna
     - 1,095,266
     - 55.9%
     - d1dff1d
   * - ``closure``, first version
     - ECO, fill, GDS, views, whole sign-off run
     - -0.236 (sign-off)
     - n/a
     - -0.022 (sign-off)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,096,710
     - 56.0%
     - d1dff1d with the ECO's hold repair
   * - ``closure``, second version
     - clock tree again, route, ECO on scaled parasitics, sign-off of
       timing, clocks, layout
     - -0.080 (sign-off)
     - -0.143
     - +0.008 (sign-off)
     - 0
     - 0 router, 0 antenna
     - 1,098,732
     - 56.1%
     - 7ea65c1
   * - ``closure``, third version
     - ECO again, whole sign-off run
     - +0.151 (sign-off)
     - 0
     - +0.007 (sign-off)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,100,203
     - 56.2%
     - 039fc7a
   * - ``closure``, fourth version
     - last fixes, fill, GDS, views, whole sign-off run: SIGNOFF PASS
     - +0.151 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,100,350
     - 56.2%
     - 58bdf81
   * - ``correlation``, last stage with hold repair on the ECO database of
       58bdf81, sign-off's cell Liberty
     - last fixes
     - +0.151
     - 0
     - +0.040
     - 0
     - 0 router, 0 antenna
     - 1,100,454
     - 56.2%
     - 9184aeb
   * - ``release``, first start
     - ECO, stopped
     - -0.022
     - -0.022
     - -0.053
     - 0
     - 0 router, 0 antenna
     - 1,096,386
     - 56.0%
     - 87e7818
   * - ``release``, one round of the last stage on the first start's ECO
     - last fixes
     - +0.060
     - 0
     - -0.006
     - 0
     - 0 router, 0 antenna
     - n/a
     - n/a
     - 1e5fef2
   * - ``release``, release 1.0 from a fresh clone
     - last fixes in two rounds, fill, GDS, views, hand-off set, whole
       sign-off run: SIGNOFF PASS
     - +0.060 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,096,897
     - 56.0%
     - 9cb1c26
   * - ``release_1_1``, trial on a copy of release 1.0's routed database
     - ECO with SRAM taps chosen again, last fixes in one round, then two
     - +0.047, then +0.069
     - 0
     - +0.024, then +0.042
     - 0
     - 0 router, 0 antenna
     - n/a
     - n/a
     - flow of 1fe33d3, the first try with the old second-round floor
   * - ``release_1_1``, release 1.1 from a fresh clone
     - ECO with SRAM taps chosen again, last fixes in two rounds, fill,
       GDS, views, hand-off set, whole sign-off run: SIGNOFF PASS, project
       checks pass
     - +0.069 (sign-off)
     - 0
     - +0.036 (sign-off, shift; +0.042 func)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,096,756
     - 56.0%
     - 1fe33d3
   * - ``liberty_revision``, release 1.1's final layout at cell Liberty
       revision 0.1.4
     - timing only (``make check-liberty``): LIBERTY-0.1.4 FAIL
     - -0.086 at 0.1.4 (+0.069 at 0.1.3)
     - -0.344 at 0.1.4, 11 endpoints
     - +0.008 at 0.1.4 (shift)
     - 0
     - n/a
     - 1,096,756
     - 56.0%
     - layout of 1fe33d3, check of 1d23a74
   * - ``release_1_2``, trial ``build/x1``
     - repairs at both revisions, read registers fixed at the pin edge,
       last stage with a shift round, to the final database
     - +0.378 (0.1.3), +0.205 (0.1.4)
     - 0
     - +0.055 (0.1.3), +0.042 (0.1.4)
     - 0
     - 0 router, 0 antenna
     - 1,100,256
     - 56.2%
     - 3a64656
   * - ``release_1_2``, first release run from a fresh clone
     - whole sign-off run: SIGNOFF FAIL on clocks (port skew 0.535 ns,
       clock-pin slew 165.66 ps at typical), every other check passes
     - +0.378 (sign-off), +0.2055 (0.1.4)
     - 0
     - +0.055 (sign-off, both modes), +0.0416 (0.1.4)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,100,256
     - 56.2%
     - 0865fdd
   * - ``release_1_2``, release 1.2 from a fresh clone
     - tree with copied buffers across the strip, whole sign-off run:
       SIGNOFF PASS, project checks pass, LIBERTY-0.1.4 PASS
     - +0.399 (sign-off), +0.1665 (0.1.4)
     - 0
     - +0.058 (sign-off, both modes), +0.0424 (0.1.4)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,100,464
     - 56.2%
     - bffa405
   * - ``release_1_3``, ECO with the gate before the old port buffer, on
       release 1.2's database
     - ECO stage only: 9 cells, 24 nets rerouted, six of them other nets
     - +0.400 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - 0 router, 0 antenna
     - 1,100,544
     - 56.2%
     - working tree before 3422a3b
   * - ``release_1_3``, ECO with the gate after the port buffer
     - ECO stage and sign-off: FAIL on electrical (no buffer at 8 ports)
       and exceptions (the false path to ``scan_out`` matches no path)
     - +0.399 (flow)
     - 0
     - +0.058 (flow)
     - 0
     - 0 router, 0 antenna
     - 1,100,544
     - 56.2%
     - working tree before 3422a3b
   * - ``release_1_3``, rehearsal of ``make signoff`` on release 1.2's
       database in the working tree
     - both sign-off runs and every project check; SIGNOFF PASS pic,
       pic_eco failed only the record, which had no row yet
     - +0.399 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,100,602
     - 56.2%
     - 3422a3b less its comment changes to two flow scripts
   * - ``release_1_3``, release 1.3 from a fresh clone
     - release 1.2 rebuilt byte for byte, the ECO on it, both sign-off runs: SIGNOFF PASS pic and pic_eco, project checks pass on the ECO, LIBERTY-0.1.4 PASS
     - +0.399 (sign-off, both), +0.1665 (0.1.4)
     - 0
     - +0.058 (sign-off, both modes), +0.0424 (0.1.4)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,100,602
     - 56.2%
     - 3422a3b
   * - ``release_1_4``, tree 1 on release 1.3's placement
     - tree stage; register spread 0.935 ns, the gates' tapping diverged
     - +0.356 (0.1.4 +0.246)
     - 0
     - +0.062
     - not routed
     - n/a
     - 1,062,928
     - 54.3%
     - working tree before 92f9d65
   * - ``release_1_4``, round 2e on release 1.3's placement
     - global route; spread 0.244 ns at the tree stage, clock 12.2 mW estimated
     - +0.211 (0.1.4 -0.015)
     - 0
     - +0.031
     - 0
     - n/a
     - n/a
     - n/a
     - working tree before 92f9d65
   * - ``release_1_4``, load sizing pass at global route on release 1.3's tree
     - global route, pass dropped
     - +0.149 (0.1.4 -0.120)
     - 0
     - -0.012
     - 0
     - n/a
     - 1,106,853
     - 56.5%
     - working tree at 4fa26af
   * - ``release_1_4``, RTL clock gates
     - placement stopped (RSZ-2008)
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - n/a
     - ab2af5a
   * - ``release_1_4``, RTL clock gates with ``u_phasor_gen`` in the canceller's fence
     - global route, 3 threads
     - +0.190 (0.1.4 -0.010)
     - 0
     - +0.042
     - 0
     - n/a
     - n/a
     - 54.3%
     - ab2af5a with the fence change
   * - ``release_1_4``, first full run (``make signoff`` in the working tree)
     - SIGNOFF FAIL pic on two goals (clock power 12.64 mW, insertion 2.604 ns); 51.30 mW; project checks, LIBERTY-0.1.4 and hand-off pass; clock check fails at the specification's band
     - +0.435 (sign-off), +0.183 (0.1.4)
     - 0
     - +0.056 (sign-off), +0.045 (0.1.4)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,072,187
     - 54.7%
     - bc69a0a
   * - ``release_1_4``, faster gate trunk on the gated netlist (``build/t3``)
     - global route; insertion 1.965 ns at the tree stage, register spread 0.516 ns at global route
     - +0.143 (0.1.4 -0.109)
     - 0
     - -0.010
     - 0
     - n/a
     - 1,056,596
     - 53.9%
     - working tree before 4c22987
   * - ``release_1_4``, third tree: SRAM root and trim at global route (``build/t3``)
     - global route; spread 0.314 ns and SRAM leads 0.515 to 0.570 ns after the trim
     - +0.294 (0.1.4 +0.031)
     - 0
     - +0.031
     - 0
     - n/a
     - 1,058,007
     - 54.0%
     - 4c22987
   * - ``release_1_4``, cluster diameter 120 um (``build/t4``)
     - tree stage; the same tree as 80 um, not kept
     - +0.770 (0.1.4 +0.633)
     - 0
     - +0.071
     - not routed
     - n/a
     - n/a
     - n/a
     - 4c22987 with the diameter changed
   * - ``release_1_4``, run A, fresh clone (``make signoff``)
     - SIGNOFF FAIL pic on the setup goal (+0.229 ns, a hold cell on a port path); 46.86 mW, clock 11.42 mW, insertion 1.932 ns; clock check broken by a scratch session in the run's folder
     - +0.229 (sign-off), +0.100 (0.1.4)
     - 0
     - +0.069 (sign-off), +0.046 (0.1.4)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,063,550
     - 54.3%
     - ad8db94
   * - ``release_1_4``, run B, fresh clone seeded with run A's stages up to the ECO (``make signoff``)
     - SIGNOFF PASS pic, every project check passes, LIBERTY-0.1.4 PASS; 46.86 mW, clock 11.42 mW, insertion 1.932 ns
     - +0.450 (sign-off), +0.199 (0.1.4)
     - 0
     - +0.069 (sign-off), +0.046 (0.1.4)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,063,541
     - 54.3%
     - ea03776
   * - ``release_1_4``, planted faults of the flow's early checks on run A's placement (``make flow-faults``, 2 threads)
     - 6 of 6 faults caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ea03776
   * - ``release_1_4``, release run, fresh clone with an empty ``build/`` and HOME (``make signoff``, 12 threads, 132 min)
     - SIGNOFF PASS pic, every project check passes, LIBERTY-0.1.4 PASS; 46.86 mW, clock 11.42 mW, insertion 1.932 ns; final database equal to run B's byte for byte
     - +0.450 (sign-off), +0.199 (0.1.4)
     - 0
     - +0.069 (sign-off), +0.046 (0.1.4)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,063,541
     - 54.3%
     - 29f247e
   * - ``release_2_0``, ties trial: shared ties on release 1.4's outline (``make cts``, 7 threads)
     - clock tree; 4,490 ties removed, -32,592 um2 placed
     - +0.593 placed, +0.766 tree (+0.629 at 0.1.4)
     - 0
     - +0.071 tree (+0.047 at 0.1.4)
     - not routed
     - n/a
     - 981,128 placed, 1,024,661 tree
     - 50.1% placed, 52.3% tree
     - ea1b07f's placement script on 0a43119
   * - ``release_2_0``, outline trial: 4,453 sites by 353 rows, stream channel 90 rows (``make cts``, then global route, 7 and 6 threads)
     - global route; outline fixed from its tree stage; SRAM leads 0.640 to 0.721 ns after the trim
     - +0.621 placed, +0.710 tree, +0.227 global route (-0.003 at 0.1.4)
     - 0
     - +0.063 (+0.044 at 0.1.4)
     - 0
     - n/a
     - 980,351 placed, 1,027,642 tree, 1,029,226 global route
     - 53.3% placed, 55.8% tree, 55.9% global route
     - ea1b07f's outline and placement on 0a43119
   * - ``release_2_0``, trim trial: the outline trial's tree, global route with channel pads given back and leads on the moved mean
     - global route; SRAM leads 0.500 to 0.598 ns, insertion mean 1.848 ns
     - +0.079 (-0.201 at 0.1.4)
     - 0
     - +0.054 (+0.033 at 0.1.4)
     - 0
     - n/a
     - about 1,029,000
     - 55.9%
     - ea1b07f's route.tcl
   * - ``release_2_0``, first full run, rehearsal in the working tree (``make signoff``, 7 threads, 149 min)
     - SIGNOFF FAIL pic on two goals: clock power 11.47 mW (at most 11.42), hold +0.031 ns in shift at ``rst_ring_n`` (at least 0.04); 46.80 mW; project checks not run
     - +0.509 (sign-off), +0.290 (0.1.4, flow)
     - 0
     - +0.065 func, +0.031 shift (sign-off)
     - 0
     - 0 router, 0 antenna; KLayout DRC clean
     - 1,026,910
     - 55.79%
     - ea1b07f
   * - ``release_2_0``, fresh clone of c9bfd87 (``make signoff``, 8 threads)
     - placement, stopped by the tie reach check (100.4 um over 90)
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - n/a
     - c9bfd87
   * - ``release_2_0``, fresh clone of 7bf47ba (``make signoff``, 8 threads)
     - last fixes, stopped in the shift round to free the cores
     - +0.409 ECO (+0.172 at 0.1.4), +0.285 last fixes, all corners
     - 0
     - +0.041 (last fixes, second round)
     - 0
     - n/a
     - 1,030,581 (ECO)
     - 56.0% (ECO)
     - 7bf47ba
   * - ``release_2_0``, fresh clone of d4e677f, pins in release 1.4's order (``make signoff``, 8 threads)
     - placement, floorplan check passes; stopped at the tree to free the cores
     - +0.627 placed
     - 0
     - n/a
     - not routed
     - n/a
     - 980,754 placed
     - 53.28% placed
     - d4e677f
   * - ``release_2_0``, run B, fresh clone of 3f4152a, ``sg13g2_buf_1`` pads (``make signoff``, 7 threads)
     - sign-off under way at the session's end: power 46.68 mW, clock 11.33 mW, slack, electrical, routing, LVS and macros passed; CLOCK PASS, scan shift and four-state PASS
     - +0.497 (sign-off), +0.282 (0.1.4, flow)
     - 0
     - +0.069 func and shift (sign-off)
     - 0
     - 0 router, 0 antenna
     - 1,027,184
     - 55.80%
     - 3f4152a
   * - ``ring_reset``, fresh clone of 366837c, the ring's synchronizer of ``rst_pic_n`` (``make signoff``, 8 threads)
     - floorplan, stopped by ``check_setup``: the synchronizer's first stage unconstrained
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - n/a
     - 366837c
   * - ``ring_reset``, run A, fresh clone with an empty ``build/`` and HOME (``make signoff``, 8 threads, 199 min to the GDS)
     - final GDS; sign-off stopped, its shift constraints timed the tester's ``rst_pic_n`` into the synchronizer (-4.37 ns in the last fixes' shift round)
     - +0.603 (flow), +0.318 (0.1.4, flow)
     - 0
     - +0.077 (flow), +0.051 (0.1.4, flow)
     - 0
     - 0 router, 0 antenna
     - 1,026,687
     - 55.78%
     - 5f8af3a
   * - ``ring_reset``, sign-off of run A's layout in a clone of 44a10d2 (``make signoff``, 14 threads, nothing rebuilt but synthesis, byte for byte the same)
     - ``SIGNOFF PASS``, 29 passed, and every project check (53 min)
     - +0.603 (sign-off), +0.318 (0.1.4)
     - 0
     - +0.077 func and shift (sign-off), +0.051 (0.1.4)
     - 0
     - 0 (862 rules), 0 router, 0 antenna
     - 1,026,687
     - 55.78%
     - 44a10d2
   * - ``ring_reset``, run C, fresh clone with an empty ``build/`` and HOME (``make signoff``, 10 threads, 172 min to the end of every check)
     - ``SIGNOFF PASS``, 29 passed, and every project check
     - +0.603 (sign-off), +0.318 (0.1.4)
     - 0
     - +0.077 func, +0.043 shift (sign-off); +0.051 func, +0.015 shift (0.1.4)
     - 0
     - 0 (862 rules), 0 router, 0 antenna
     - 1,026,655
     - 55.77%
     - 33403d3

Each folder holds the record of its runs:

- ``place/place.rst``: the first placement in the planned outline, and why
  its first try failed.
- ``outline/outline.rst``: the core resized from the first placement's area,
  and setup repair at placement.
- ``retimed/retimed.rst``: the same outline on RTL that was being retimed in
  ``u_cancel``, ``u_lane``, ``u_pilot_rf``, ``u_seq_gen`` and
  ``u_pilot_extract``.
- ``corridor/corridor.rst``: the center corridor's blockage removed and the
  band heights set again.
- ``synth/synth.rst``: the cell count by unit against the plan, and the
  number of lanes.
- ``trial/trial.rst``: the placement at commit 3cc07a2, on which the
  trial closes.
- ``fence/fence.rst``: units fenced to their bands, not kept.
- ``route/route.rst``: the clock tree and global route.
- ``signoff/signoff.rst``: detailed route, the ECO and the first whole
  sign-off run.
- ``freeze/freeze.rst``: the transport register, RTL freeze, the final
  outline and the fences for the stream units.
- ``closure/closure.rst``: routing, the ECO, its last fixes and the whole
  sign-off runs on the final outline.
- ``correlation/correlation.rst``: the flow's figures against sign-off's,
  their cause and fix, and the hold margin of the last stage.
- ``release/release.rst``: the starts towards release 1.0, the release run
  from a fresh clone, and its worst paths (``worst_paths.txt``).
- ``release_1_1/release.rst``: the SRAM clock taps chosen again in the ECO,
  the trial on release 1.0's routed database, the release 1.1 run from a
  fresh clone, and its worst paths (``worst_paths.txt``).
- ``liberty_revision/baseline.rst``: release 1.1 timed at the kit's cell
  Liberty revision 0.1.4, by path class, with its SRAM read registers and
  derated model figures as the before side of release 1.2.
- ``release_1_2/release.rst``: repairs at both revisions, SRAM read
  registers at the pin edge, hold in shift mode, the trial, and the release
  runs.
- ``power/release_1_3.rst``: release 1.3's power by kind, unit, clock level
  and register group, and the cells that each flow stage added; the same
  tables for release 1.4's first full run are in
  ``power/release_1_4_first_run``.
- ``release_1_4/trial.rst``: the designed clock tree's rounds, the repair
  study at placement, the load sizing pass, and the RTL clock gates with the
  placement stop that they caused and its cause.
- ``release_1_4/first_run.rst``: the first full run of release 1.4, its
  figures against release 1.3 and the targets, and its misses.
- ``release_1_4/third_tree.rst``: the cause of the first full run's
  insertion, the faster gate trunk, the SRAM root and the trim at global
  route, with the trials that decided them.
- ``release_1_4/release_run.rst``: runs A and B of the third tree and the
  release run of 29f247e, their figures against release 1.3 and the
  targets, and what they left open; ``power/release_1_4`` holds the power
  tables, which the release run wrote again byte for byte.
- ``mutants/survivors.rst``: the two control mutants that sign-off's check
  leaves alive, and the unit benches that catch them.
- ``release_2_0/trials.rst``: the area levers, the ties, outline and trim
  trials that fixed release 2.0's outline, with the congestion picture of
  the first global route on it.
- ``release_2_0/first_run.rst``: the first full run on the new outline, its
  two missed goals and their causes.
- ``release_2_0/candidates.rst``: the fresh-clone runs after it, what
  stopped each and what each decided.
- ``ring_reset/record.rst``: the ring's requests during a ``clk_pic``
  reset, the mend, its bench runs, and the run that lays it out on release
  2.0's outline and signs it off.
- ``release_1_3/release.rst``: the ECO that holds every ``scan_out`` low in
  functional mode, its three versions, its frozen figures and four-state
  check, and the release run.

The pictures in each folder are made by ``make pictures`` from the run's
placed database.
