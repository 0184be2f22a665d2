Release 1.1
===========

Release 1.1 changes the flow after detailed routing only: the ECO taps the
SRAM clock branches again on the routed clock tree, and the last stage's
second round runs whenever hold is under its margin (commit 1fe33d3). The
RTL, constraints and every stage before the ECO are those of release 1.0.

Why
---

The release 1.0 run ended with one project check failing: the clock check
holds each SRAM's clock lead on the register mean to 0.35 to 0.65 ns at the
slow corner, and ``u_acc_bank[2]`` led by 0.343 ns. The tree stage chooses
each SRAM branch's tap on placement estimates, and that branch routed 0.16
ns later than estimated. The paths of release 1.0 also showed which way a
lead should move (SRAM reads, timing session on the release 1.0 layout):

.. list-table:: SRAM paths of release 1.0, worst slack per macro (ns)
   :header-rows: 1

   * - Macro
     - Lead, slow
     - Reads, setup (slow)
     - Inputs, setup (slow)
     - Inputs, hold (fast)
   * - ``u_acc_bank[0]``
     - 0.628
     - 1.326
     - 5.574
     - 0.079
   * - ``u_acc_bank[1]``
     - 0.624
     - 1.091
     - 6.063
     - 0.065
   * - ``u_acc_bank[2]``
     - 0.343
     - 1.225
     - 5.906
     - 0.044
   * - ``u_acc_bank[3]``
     - 0.590
     - 1.320
     - 5.681
     - 0.075
   * - ``u_grid[0]``
     - 0.509
     - 0.060
     - 4.702
     - 0.158
   * - ``u_grid[1]``
     - 0.371
     - 0.297
     - 5.526
     - 0.046
   * - ``u_grid[2]``
     - 0.433
     - 0.691
     - 5.618
     - 0.052
   * - ``u_grid[3]``
     - 0.533
     - 0.926
     - 6.510
     - 0.105

A longer lead gives the reads more time and the inputs more hold, and costs
only input setup, which keeps 4.7 ns or more. The same session read the
leads on the detailed-route extraction (``7_drt``) within 10 ps of the final
ones, since the ECO keeps the clock wires. So the ECO is the place to choose
the taps again, with a target above the plan's 0.5 ns.

What changed
------------

``flow/eco.tcl`` reads the leads at the slow corner on the routed clock
wires, fits the branch delay from the tap's output on the eight branches
(each branch's own delay plus a common slope on tap-to-buffer distance),
and moves each branch more than 0.04 ns from a lead of 0.56 ns to the tap
whose predicted lead is nearest, each 100 um of distance costing 10 ps,
within 600 um. The old and new tap nets are routed again with the signals.
The report is ``build/pic/reports/8_eco_sram_taps.txt``:

.. code-block:: text

   register mean 2.290 ns at the slow corner, target lead 0.560 ns, window 0.040 ns
   branch delay 0.0157 ns per 100 um of tap distance, fitted on 8 branches
   SRAM                               tap                               um    lead  new tap                           um    lead
   u_acc_bank\[0\].u_wrapper.u_sram   clkbuf_leaf_5_clk_pic            290   0.639  delaybuf_35_clk_pic              352   0.557 predicted
   u_acc_bank\[1\].u_wrapper.u_sram   clkbuf_2_3_1_clk_pic             501   0.616  kept, no better tap within 600 um
   u_acc_bank\[2\].u_wrapper.u_sram   clkbuf_4_4_0_clk_pic_regs         11   0.349  delaybuf_35_clk_pic              193   0.559 predicted
   u_acc_bank\[3\].u_wrapper.u_sram   clkbuf_3_7_1_clk_pic_regs        398   0.588  kept
   u_grid\[0\].u_wrapper.u_sram       clkbuf_4_1_0_clk_pic_regs        212   0.507  clkbuf_3_3_0_clk_pic_regs        552   0.574 predicted
   u_grid\[1\].u_wrapper.u_sram       clkbuf_3_3_1_clk_pic_regs        328   0.373  clkbuf_3_1_1_clk_pic_regs        301   0.575 predicted
   u_grid\[2\].u_wrapper.u_sram       clkbuf_4_9_0_clk_pic_regs        230   0.439  delaybuf_6_clk_pic               302   0.535 predicted
   u_grid\[3\].u_wrapper.u_sram       clkbuf_4_10_0_clk_pic_regs       225   0.521  kept

The routed leads came out 0.532, 0.544, 0.537, 0.564 and 0.581 ns for the
five moved branches, within 46 ps of the prediction, and all eight lie in
0.532 to 0.627 ns.

The first try of this ECO, on a copy of release 1.0's routed database, let
the last stage stop after its first round at +0.024 ns of hold (an SRAM
input of ``u_grid[1]``), because the second round was triggered only under
20 ps. The second round now runs whenever hold is under the stage's 0.04 ns
margin. On that copy it added hold buffers on six nets and ended at +0.0692
ns setup and +0.0418 ns hold, the figures that the release run then
repeated exactly.

Release run
-----------

``make signoff THREADS=12 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` on a
fresh clone of 1fe33d3, with an empty ``build/`` and an empty HOME, took 105
minutes and exited without error. The stages up to detailed routing gave
release 1.0's database; the ECO and the last stage gave the trial copy's
figures exactly (same SRAM tap report, same final DEF).

.. code-block:: text

   round 1, nets routed again 68, 10 buffered for slew or load, 58 changed by setup and hold repair
   round 1, extracted: setup 0.0469 ns, hold 0.0237 ns
   round 2, nets routed again 6, 0 buffered for slew or load, 6 changed by setup and hold repair
   round 2, extracted: setup 0.0692 ns, hold 0.0418 ns
   router violations 0
   antenna nets 0

The project's own checks on the final layout:

.. code-block:: text

   CLOCK PASS
   PASS   utilization    56.0% (1096756 of 1958703 um2), target 56.0% +- 3.0 (final target)
   scan shift PASS: 8 chains, 8520 flops in build/pic/final.v
   XCHECK PASS 400 cycles, no control output unknown

The TopMetal2 check and the floorplan check passed as well. Sign-off:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 219 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  lvs          11 of 11 items passed, 640 s
   PASS  drc          3 of 3 items passed, 2000 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone; in the project's
working tree ``signoff run --only lock`` passes. Then the hand-off set and
its checks:

.. code-block:: text

   HANDOFF-LEF PASS: outline, pins, labels, antenna figures and obstructions agree with the GDS
   PIN-TABLE PASS: doc/pins.rst matches build/pic/final.odb (23 rows)
   mode   corner     setup  sign-off      diff      hold  sign-off      diff    budget  check  no RC
   func   slow      0.0692    0.0692    0.0000    0.0799    0.0799    0.0000    0.0047      0      0
   func   fast      2.5167    2.5216   -0.0049    0.0418    0.0418    0.0000    0.0049      0      0
   shift  slow      6.2213    6.2213   -0.0000    0.0801    0.0801    0.0000    0.0047      0      0
   shift  fast      7.4613    7.4613    0.0000    0.0402    0.0358    0.0044    0.0049      0      0
   HANDOFF-READBACK PASS
   HANDOFF-LIBERTY PASS

All five planted faults of the hand-off checks were caught in the same run.

.. list-table:: Release 1.0 against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.0 (9cb1c26)
     - 1.1 (1fe33d3)
   * - Setup slack, func, slow
     - +0.0596 ns
     - +0.0692 ns
   * - Hold slack, func, fast
     - +0.0443 ns
     - +0.0418 ns
   * - Hold slack, shift, fast
     - +0.0443 ns
     - +0.0358 ns
   * - Worst hold, any mode and corner
     - +0.0412 ns (shift, typical)
     - +0.0358 ns (shift, fast)
   * - SRAM clock leads, slow
     - 0.343 to 0.628 ns, one under the band
     - 0.532 to 0.627 ns
   * - Clock-pin slew, typical
     - 141.1 ps
     - 139.1 ps
   * - Port skew, ``clk_pic`` slow
     - 0.462 ns
     - 0.448 ns
   * - Clock skew, slow
     - 0.727 ns
     - 0.717 ns
   * - IR drop, VDD and VSS
     - 0.095% and 0.111%
     - 0.096% and 0.106%
   * - Power, workload
     - 57.29 mW
     - 57.30 mW
   * - Placed cells, cell area
     - 66,035, 1,096,897 um2
     - 66,025, 1,096,756 um2
   * - DRC run time
     - 1,953 s
     - 2,000 s

The worst hold of the release is the removal check of ``rst_pic_n`` at the
``clk_pic`` reset synchronizer in shift mode at the fast corner, +0.0358 ns
(+0.0545 ns in release 1.0). It is a port path: its launch is the port's
input delay, which the SDC counts from the register nearest the clock mean,
and the last stage repairs on functional-mode constraints, where that path
is not the worst. It is 4 ps under the last stage's 40 ps margin and was
left as it is; the hand-off SDC reads it at +0.0402 ns.

Worst paths
-----------

``runs/release_1_1/worst_paths.txt`` (``make worst-paths``) holds the three
worst setup paths (``func``, slow) and the three worst hold paths (``func``,
fast) of the release sign-off.

.. list-table::
   :header-rows: 1

   * - Path
     - Class
     - Slack
     - What limits it, and what would be tried next
   * - ``u_grid[0]`` ``A_DOUT[19]`` to ``read_data[19]``
     - SRAM output
     - +0.069 ns
     - The SRAM's 6.75 ns clock-to-output and two wire buffers (0.71 ns)
       across the grid strip to the register, whose clock the SRAM leads by
       0.30 ns. Next: the read registers placed at the macro's pin edge,
       which the specification asks for and placement does not hold.
   * - ``u_grid[0]`` ``A_DOUT[15]`` to ``read_data[15]``
     - SRAM output
     - +0.126 ns
     - The same class, three wire buffers.
   * - ``u_grid[0]`` ``A_DOUT[10]`` to ``read_data[10]``
     - SRAM output
     - +0.163 ns
     - The same class.
   * - ``u_grid[1]`` ``write_data_q[31]`` to ``A_DIN[31]``
     - SRAM input
     - +0.042 ns
     - The repair's 40 ps margin; the SRAM's 0.32 ns hold time against a
       register whose clock is 0.15 ns later. Nothing needed.
   * - ``u_pilot_rf.g_entry[30].entry[0]`` to ``g_entry[4].entry[0]``
     - register file, scan hop (``SCD``)
     - +0.042 ns
     - A scan chain hop timed in functional mode with the enable free; the
       repair's margin. Nothing needed.
   * - ``u_metric`` ``value[3]`` to ``low_value[13]``
     - metric, scan hop (``SCD``)
     - +0.043 ns
     - As the second.

Not run
-------

The flow's and the final layout's planted faults (``make flow-faults
final-faults``) ran on the trial copy, whose final DEF equals the release
run's, and each of the eleven was caught (the clock check's slew and SRAM
lead faults included). The density of the release GDS was read with the
kit's density deck apart from the sign-off run (integration notes, Fill and
density). The derated model comparison of the integration notes was not
repeated. CI (``.ci/run``) ran on a clean clone of the landing commit.
