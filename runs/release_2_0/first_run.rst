Release 2.0, first full run
===========================

The first full run on the new outline was a rehearsal of ``make signoff``
in the working tree at commit ea1b07f (the ties shared after global
placement, before the SRAM read registers move), at 7 threads. The flow
took 115 minutes to the GDS and the sign-off run 34 more. Sign-off failed
two goals by small amounts, and the project's own checks after it did not
run (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Setup at 0.1.4 (ns)
     - Hold (ns)
     - Hold at 0.1.4 (ns)
     - Cells (um2)
     - Utilization
   * - Placed
     - +0.621
     - +0.618
     - n/a
     - n/a
     - 980,351
     - 53.3%
   * - Tree
     - +0.710
     - +0.424
     - +0.066
     - +0.046
     - 1,027,642
     - 55.8%
   * - Global route
     - +0.170
     - -0.086
     - +0.064
     - +0.042
     - 1,028,402
     - 55.9%
   * - Detailed route
     - +0.424
     - +0.187
     - -0.006
     - -0.031
     - n/a
     - n/a
   * - ECO
     - +0.446
     - +0.170
     - +0.031
     - +0.007
     - 1,030,521
     - 56.0%
   * - Last fixes
     - +0.471
     - +0.290
     - +0.065
     - +0.041
     - 1,026,910
     - 55.8%

Global route gave back 2 of the channels' 6 pads (the gated registers
came out 0.210 ns early on average), and the SRAM leads ended at 0.518 to
0.608 ns after the trim. Global route left no overflow. The ECO, now
repairing setup to 0.17 ns, buffered 24 long nets, resized 5 cells and
added 84 hold cells, and stopped at +0.113 ns on one register file read
path at 0.1.4 (``u_lane[1].u_unit.operand_estimate[23]``). The last fixes
gave every hold cell the smallest cell that keeps its hold and repaired
setup to 0.17 ns, which brought setup at 0.1.4 to +0.290 ns and took the
cells down by 3,611 um2 to 55.8%.

Sign-off
--------

::

   FAIL  goals        7 of 9 items passed, 0 s
           fail clock_power_mw: 11.47 (at most 11.42)
           fail hold_slack_ns: 0.031128 (at least 0.04)
   FAIL  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL pic (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

The record check compares against release 1.4's recorded figures, and the
cell, core and die area and the wire length changed with the outline, as
they must. Every other check passed, DRC and LVS among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 target
     - First full run
     - Release 1.4
   * - Die area
     - at most 2,927,906 um2
     - 2,927,906 um2
     - 3,047,419 um2
   * - Utilization (cells over free core)
     - 55.5 to 56.5%
     - 55.79% (1,026,910 of 1,840,747 um2)
     - 54.3%
   * - Power
     - at most 46.86 mW
     - 46.80 mW
     - 46.86 mW
   * - Clock power
     - at most 11.42 mW
     - 11.47 mW, missed
     - 11.42 mW
   * - Setup (sign-off)
     - at least +0.399 ns
     - +0.509 ns
     - +0.450 ns
   * - Hold (sign-off, both modes)
     - at least +0.04 ns
     - +0.065 ns func, +0.031 ns shift, missed
     - +0.069 ns
   * - Clock spread, mean insertion
     - 0.55 and 2.55 ns
     - 0.463 ns, 1.984 ns
     - 0.541 ns, 1.932 ns
   * - Port skew, clock-pin slew
     - 0.5 ns, 150 ps
     - 0.271 ns, 82.7 ps
     - 0.183 ns, 87.4 ps
   * - Static IR
     - the block's 1% of 2%
     - 0.287% (3.44 mV)
     - 0.233%
   * - Wire length
     - n/a
     - 3.736 m
     - 3.870 m

Both misses were traced to their cause.

The clock network drew 0.05 mW over the goal. By the tree's parts it
matches release 1.4 but for its ``sg13g2_buf_4`` leaves (6.522 against
6.450 mW, with 1,188 against 1,225 of them). The 131 pads in the tree are
``sg13g2_buf_2``, each driving one pad or one buffer input, where
``sg13g2_buf_1`` is as fast (0.13 ns at slow) for 0.0058 instead of 0.0102
pJ a transition at typical, about 0.15 mW in all. The pads are
``sg13g2_buf_1`` from commit 3f4152a.

The shift-mode hold miss is the removal check of ``rst_ring_n`` at the
ring's reset synchronizer, a tester port::

   0.0311 Startpoint: rst_ring_n (input port clocked by clk_ring) Endpoint: u_ring_reset_sync.u_stage1

The last fixes had repaired it to +0.0409 ns in their shift round. Sign-off
resolves the port budgets against the register nearest the mean arrival
on its own extraction (``u_ring.chain[73]`` here), which need not be the
register that the flow finds, and read the check 9.8 ps lower. The shift
round repairs to 0.05 ns from commit 1ef7c95.

``first_run_routed.png`` is the run's routed layout
(``scripts/routed_picture.tcl`` on its final database) and
``first_run_worst_paths.txt`` its three worst setup and hold paths (``make
worst-paths`` on its sign-off run). The worst setup path now starts at the
port ``m_axis_re_tready`` (+0.509 ns), and the worst hold paths end at SRAM
inputs in functional mode (+0.065 ns).

What was not run
----------------

The working tree changed during the run (commits c9bfd87 and 7bf47ba), so
the first project check after the sign-off run started, ``make views
handoff``, found new inputs and began to build the layout again in the
same folder. It was stopped at the tree stage. The sign-off run had read
the final layout before that and finished on it. The clock, floorplan,
scan, four-state, SRAM read register, Liberty 0.1.4 and hand-off checks,
their planted faults and the power tables were therefore not run on this
layout. A run in the working tree must not overlap edits to it.
