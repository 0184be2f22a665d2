Routing, ECO and the whole sign-off runs on the final outline
=============================================================

The placement of ``runs/freeze`` was taken through the clock tree, global
and detailed routing, the ECO, fill, streaming and the hand-off views, and
``signoff run signoff/pic.toml`` was run on it. Four routed versions were
judged. All share the RTL frozen at c25c345 and the placement of d1dff1d. The
fourth, the third with the last-fix stage, passed sign-off.

First version
-------------

The first version (flow of d1dff1d, with an ECO that repaired setup and
hold and routed every signal again) was taken through ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, so every check ran in both modes and
at every corner (``build/signoff/full``, recorded in ``runs/signoff.csv``).
It ended ``SIGNOFF FAIL pic (not signed off): 26 passed; failed: slack;
open: clocks, electrical``. DRC (the kit's deck, 2,275 s), LVS, routing,
antennas, parasitics, IR drop, power, gatesim and the rest passed.

.. code-block:: text

   FAIL  slack    setup/func/slow_1p08V_125C: -0.23553 ns, u_lane[0].u_unit.free$_DFF_PN1_/Q to
                  u_pilot_rf.g_entry[30].u_gate.u_cell/GATE; 15 of 17556 endpoints miss
                  hold/func/fast_1p32V_m40C: -0.021833 ns, u_acc_bank[2].u_wrapper.request_data[55]$_DFF_PN0_/Q
                  to u_acc_bank[2].u_wrapper.u_sram/A_DIN[55]; 1 of 17558 endpoints miss
   OPEN  clocks   slew/func/typ_1p20V_25C: 200.08 ps (at most 150), u_metric.add_half[0]$_DFF_PN0_/CLK
   OPEN  electrical  slew/func/slow_1p08V_125C: 27 pins over, worst u_lane[1].u_unit.cosine_digits[2]$_DFF_PN0_/D
                  3.021 ns (at most 2.507); capacitance: 12 pins over, worst u_grid[1].u_wrapper.u_sram/A_DOUT[13]
                  114.3 fF (at most 64)

Three causes were found in the reports:

- The flow's slack was 0.23 ns better than sign-off's on the same path.
  Sign-off writes its slow-corner parasitics with ``*C_UNIT 1.12 PF`` and
  its fast-corner ones with 0.88, and is otherwise equal to the flow's
  extraction (a diff of the typical file against ``final.spef`` differs
  only in the date). The ECO, the final report and the timing views now
  read copies scaled the same way (``flow/corners.tcl``).
- The clock tree placed its level-7 branch points over ``u_acc_bank[2]``,
  and legalization moved them to the macro's far edge from their loads, so
  a 5-load net ran 600 um round the macro. Such nets gave the 200.08 ps of
  clock-pin slew at the typical corner above. The tree stage now moves every
  clock buffer whose loads all lie across the center strip to their
  centroid (24 buffers), and repairs the clock nets again.
- ``repair_design`` and ``repair_timing`` judge a net they change by a wire
  load model in the ECO (``EST-0027``), so they left drivers of long routed
  nets unrepaired. The ECO now puts a ``sg13g2_buf_8`` beside the driver of
  each signal net still over a slew or load limit (outside the halo where
  the driver is an SRAM output), and of each net on a failing path whose
  driver's slew is over 0.8 ns.

Second version
--------------

The clock tree was built again with the moved buffers, and the block was
routed and taken through the ECO on scaled parasitics (41 long-net buffers,
36 hold buffers). ``signoff run --only
slack,clocks,electrical,routing,parasitics,antenna`` (``build/signoff/pic2``)
gave:

.. code-block:: text

   OPEN  slack    setup/func/slow_1p08V_125C: -0.080153 ns (at least 0), u_lane[0].u_unit.free$_DFF_PN1_/Q to
                  u_pilot_rf.g_entry[9].u_gate.u_cell/GATE; 2 of 17556 endpoints miss, by 0.1432 ns in all
   OPEN  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst u_grid[1].u_wrapper.u_sram/A_ADDR[2]
                  0.6448 ns (at most 0.5952); capacitance: 1 pins over; worst
                  u_pilot_extract.push_tag[4]$_DFFE_PP_/Q 305.3 fF (at most 300)
   FAIL  clocks   pending/slew/*: nothing fails under the pending row pic:clocks:slew/*: remove the row

Hold was +0.008 ns at the fast corner, the worst clock-pin slew 114.5 ps at
the typical corner, and routing, parasitics and antennas passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First version
     - Second version
   * - Setup slack, slow
     - -0.236 ns, 15 endpoints
     - -0.080 ns, 2 endpoints
   * - Hold slack, fast
     - -0.022 ns, 1 endpoint
     - +0.008 ns
   * - Clock-pin slew, typical
     - 200.08 ps
     - 114.5 ps
   * - Slew and load, pins over at slow
     - 27 and 12
     - 1 and 1
   * - Clock skew, port skew (slow)
     - 0.627 ns, 0.328 ns
     - 0.793 ns, 0.438 ns

Third version
-------------

The ECO was run again on the second version's detailed route, now also
buffering weak drivers of long nets on failing paths (71 long-net buffers,
75 hold buffers; flow figures on scaled parasitics -0.007 ns setup and
-0.013 ns hold). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran
every check on it (``build/signoff/full``, recorded in
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL pic (not signed off): 28 passed; failed: electrical
   FAIL  electrical   15 of 19 items passed, 114 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_grid[1].u_wrapper.u_sram/A_ADDR[2] 0.5999 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pilot_extract.push_tag[4]$_DFFE_PP_/Q 307.1 fF (at most 300)
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1821 s

Setup slack was +0.151 ns at the slow corner and hold +0.007 ns at the fast
corner, in both modes; the worst clock-pin slew 116.0 ps at the typical
corner; IR drop 0.105%; power 57.04 mW on the workload. The two electrical
misses came from the ECO's reroute of every signal. A last stage
(``flow/eco_last.tcl``) then buffers each net that is over a limit with 5%
more capacitance than sign-off's slow corner (six nets: the two above, the
lane net of ``u_lane[1].u_unit.g647`` and three SRAM inputs), legalizes only
the new buffers and routes only those nets again. Its own report then lists
no pin over a limit with that margin, with 0 router violations and 0
antenna nets, and the flow's timing unchanged (-0.007 ns setup, -0.014 ns
hold on scaled parasitics).

The project's own checks passed on the same layout: ``CLOCK PASS`` (SRAM
clock lead 0.366 to 0.603 ns at the slow corner, worst register clock-pin
slew 0.118 ns at the typical corner), the floorplan check (utilization
56.2%, 1,100,203 of 1,958,703 um2), the scan shift of all eight chains on
``final.v``, the four-state check and the TopMetal2 check.

Fourth version, signed off
--------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the flow of commit
58bdf81 took the third version's ECO database through the last-fix stage,
fill, streaming and the views, ran the project's own checks and then every
sign-off check (``build/signoff/full``, recorded in ``runs/signoff.csv``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        42 of 42 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 212 s
   PASS  lvs          11 of 11 items passed, 568 s
   PASS  drc          3 of 3 items passed, 1936 s
   SIGNOFF PASS pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Third version
     - Fourth version
   * - Setup slack, slow (func)
     - +0.151 ns
     - +0.151 ns
   * - Hold slack, fast
     - +0.007 ns
     - +0.006 ns
   * - Slew and load, pins over
     - 1 and 1
     - 0 and 0
   * - Clock-pin slew, typical
     - 116.0 ps
     - 116.0 ps
   * - Port skew, ``clk_pic`` slow
     - 
     - 0.349 ns (limit 0.5)
   * - Clock skew (slow)
     - 0.797 ns
     - 0.783 ns
   * - IR drop, worst rail
     - 0.105%
     - 0.105% (VSS), 0.079% (VDD)
   * - Power, workload
     - 57.04 mW
     - 57.04 mW
   * - Cells placed, cell area
     - 66,197, 1,100,203 um2
     - 66,204, 1,100,350 um2

The project's checks on the same layout: ``CLOCK PASS`` with the SRAM
clock pins 0.366 to 0.603 ns ahead of the register mean (2.231 ns) at the
slow corner, the floorplan check at 56.2%, all eight chains flushed on
``final.v``, the four-state check and the TopMetal2 check. The flow's own
final report reads -0.007 ns setup and -0.014 ns hold on the scaled
parasitics, in one session with both corners loaded. Sign-off, one corner a
session, is the reference.

The checks of the final layout were each seen to fail on a planted fault,
on the first version's layout (``BUILD=build/pic sh flow/faults.sh
clock_slew sram_lead xcheck top_metal2 register_file``, and ``make
check-scan-fault`` on its ``final.v``):

.. code-block:: text

   CAUGHT clock_slew: FLOW FAIL: clock check failed, see build/faults/clock_slew/reports/check_clock.txt
          FAIL slew 0.293 ns at clkbuf_leaf_45_clk_pic_regs/A
   CAUGHT sram_lead: FLOW FAIL: clock check failed, see build/faults/sram_lead/reports/check_clock.txt
          FAIL SRAM u_grid\[0\].u_wrapper.u_sram arrival 2.662 ns, lead -0.383 ns
   CAUGHT xcheck: XCHECK FAIL 400 of 400 cycles with an unknown control output
   CAUGHT top_metal2: TM2 FAIL: pic has 1 shapes on TopMetal2 or TopVia2
   CAUGHT register_file: FLOW FAIL: no register file cells (*u_no_such_file*) or operand registers (*u_lane*operand*)
   check-scan-fault: chain 3 caught, the other chains pass

The first run of the SRAM lead fault did not start (its plant script looked
up a register by a name without the database's escapes); the fixed script
caught it on the second run.

.. image:: routed.png

Hold is met by 6 ps. The flow's planted faults were not run again on the
final layout, and ``make final-faults`` as a target rebuilds the final
layout first when the flow has changed.
