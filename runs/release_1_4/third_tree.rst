Release 1.4, third tree
=======================

The first full run missed the clock latency and clock power goals because
every register group was trimmed to the lanes' gated registers, which the
gate trunk reached late. These trials found the cause, changed the gate
trunk, the SRAM branches and the trimming, and took the RTL clock gates of
``u_ctrl`` and ``u_re_out`` along (fenced placement, ``trial.rst``). They ran
in ``build/t3`` from the gated netlist's stitched placement (a copy of
``build/gated_dev``, the same RTL and placement as commit 8dc6b2d) through
the tree stage and global route with ``openroad -threads 8``, and were not
taken further. The full run of commit ad8db94 follows them
(``release_run.rst``).

Cause
-----

On the first full run's tree stage, a lane register's clock went through
the gate trunk as follows (slow corner, placement parasitics)::

   clock_root_gate/X (sg13g2_buf_4)               0.225    0.257
   clock_gate_repeater_1_1/X (sg13g2_buf_4)       0.286    0.543
   clock_gate_repeater_1_2/X (sg13g2_buf_4)       0.263    0.805
   clock_gate_repeater_1_3/X (sg13g2_buf_4)       0.259    1.064
   clock_gate_region_1/X (sg13g2_buf_8)           0.236    1.300
   clock_pad_53/X, clock_pad_54/X (sg13g2_buf_2)  0.277    1.577
   u_lane[0].u_unit.u_gate.u_cell/GCLK            0.211    1.788
   ... three buffer levels to the register         0.796    2.584

The trunk was sized for its load, like every other level, and its 400 um
repeater spacing gave four stages of about 0.26 ns where a wire of 1,000
um costs a ``sg13g2_buf_16`` stage about 0.1 ns. The stream channel, whose
registers arrive 1.28 ns from the pin on their own, carried eleven pads
in front of its root, and the lane channel nine.

Fixes and what each gave
------------------------

The gate trunk now has ``sg13g2_buf_16`` repeaters at most 1,000 um apart,
and its root, repeaters and region buffers take ``sg13g2_buf_8`` or
``_16`` whatever their load. On the gated netlist the tree stage's mean
insertion fell from 2.613 to 1.965 ns with a spread of 0.227 ns, and setup
at the stage read +0.792 ns (0.1.3) and +0.634 ns (0.1.4).

Global route on that tree then spread the registers over 0.516 ns. The
long trunk wires routed largely on Metal4 and Metal5, where the placement
estimate takes the mean of the signal layers, so the groups behind the
gate trunk arrived up to 0.13 ns earlier than estimated. Groups behind many
pads arrived later, since the pads were measured stacked on one site and
then legalized apart.

.. list-table:: Mean arrival by group at slow, faster gate trunk, before any trim at global route (ns)
   :header-rows: 1

   * - Group (registers)
     - Tree stage
     - Global route
   * - Stream channel (2,557)
     - 1.940
     - 1.916
   * - Lane channel (1,117)
     - 1.999
     - 1.883
   * - Metric hypotheses (1,152)
     - 1.946
     - 1.819
   * - Lanes, gated (928)
     - 1.967
     - 1.835
   * - ``u_ctrl`` loss counters, 11 pads (96)
     - 1.981
     - 2.078
   * - ``u_phasor_gen`` current table, 7 pads (208)
     - 2.041
     - 2.108
   * - All registers (8,145)
     - 1.965 (1.870 to 2.098)
     - 1.900 (1.715 to 2.231)

Global route therefore measures every group that hangs from a region
buffer again on its own parasitics and moves it by whole pads (0.112 to
0.114 ns measured there), then routes again before repair. The first
version of that step stopped the next repair on an inconsistent parasitics
state (EST-0104). Taking the estimates from placement once after the pad
edits cleared it, in a scratch comparison of three variants and in the
review's own replay (PIC-R25).

The SRAM branches were tapped from the register tree. With every group
behind pads none was early enough: at the tree stage ``u_grid[3]`` led by
0.148 ns and ``u_grid[1]`` by 0.748 ns, and the review found that the ECO's
retap could hang a branch on a pad inside a trimmed group (PIC-R26). The
macros now have a root buffer of their own beside the pin and a
``sg13g2_buf_16`` chain to each macro's buffer, and each branch is set by
pads at the tree stage and again at global route. The tree stage also ran
in 376 s instead of 1,003 s, since the tapping loop's many estimates are
gone.

.. list-table:: Trial of commit 4c22987's flow (tree stage and global route)
   :header-rows: 1

   * - Figure
     - First full run
     - Third tree
   * - Tree stage mean insertion at slow (spread)
     - 2.476 (0.278)
     - 1.860 (0.310)
   * - Tree stage setup, 0.1.3 / 0.1.4
     - +0.201 / +0.112
     - +0.770 / +0.633
   * - Tree stage hold, 0.1.3 / 0.1.4
     - +0.060 / +0.050
     - +0.071 / +0.047
   * - Insertion after the trim at global route (spread)
     - no trim
     - 1.810 (0.314)
   * - SRAM leads after the trim at global route
     - no trim
     - 0.515 to 0.570
   * - Global route setup, 0.1.3 / 0.1.4
     - +0.143 / -0.011
     - +0.294 / +0.031
   * - Global route hold, 0.1.3 / 0.1.4
     - +0.059 / +0.034
     - +0.031 / +0.011
   * - ``clk_pic`` buffers (``_16``, ``_8``, ``_4``, ``_2``)
     - 43, 358, 1,309, 288
     - 67, 361, 1,254, 387
   * - Tree stage clock estimate (typical, workload activity)
     - 12.26 mW
     - 11.00 mW, and 1.25 mW under the new gates

The clock estimate uses the first full run's workload activity, which names
no net behind the 17 new gates, so the 189 buffers there are counted at
the full clock rate (1.25 mW). They load only when a configuration, a
capture, a loss event or a FIFO push reaches their registers.

One more setting was tried at the tree stage. A cluster diameter of 120
um in place of 80 gave the same tree to the last buffer: the tool's leaf
clusters hold 4 to 6 registers (1,692 leaves for 8,518 clock pins) by
their own rule, so the diameter does not bind. It was not kept.

Not run in the trials: detailed routing, the ECO and sign-off, which the
full run covers, and a power estimate on global-route parasitics.
