Release 1.4 trial: the designed clock tree, repair and clock gates
=================================================================

These runs decided release 1.4's levers before its first full run. The
tree runs started from release 1.3's stitched placement (a copy of its
``4_scan.odb``) and went through the tree stage only, or to global route,
with ``openroad -threads 8`` on ``flow/cts.tcl`` and ``flow/route.tcl``.
Power is the flow's estimate (``scripts/power_estimate.tcl``) at the typical
corner on placement or global-route parasitics, with the workload activity
of release 1.3's sign-off run applied to the nets that still exist, so it
is an estimate. On release 1.3's own tree stage it reads 55.9 mW against
sign-off's 57.47 mW on the routed block.

Clock tree
----------

The first tree (tree 1) had the planned trunk and taps, the tool's leaf
levels and ``sg13g2_buf_2`` leaves, and hung the clock gates on the
register trunk. Its ungated taps arrived within 1.19 to 1.73 ns, but the
gated groups need more from gate to register than the trunk could give
(0.54 to 0.66 ns for metric and phasor gates, 0.79 to 0.87 for register
file entries, 1.18 to 1.20 for the lanes), and the loop that tapped them
again aimed below zero and hung branches on the root nets. The register
spread came out at 0.935 ns, with 0.957 ns of slew at a gate's clock pin::

   clk_pic registers 8147, insertion 1.193 to 2.127 ns, mean 1.638 ns, skew 0.935 ns
   clock tree pins 12530, worst slew at buffers and gates 0.957 ns at u_phasor_gen.u_current_gate.u_cell/CLK

The design review (PIC-R19 to PIC-R23) had predicted the gates' depth and
the leaf slew. Round 2 gave the gates their own trunk from a third root
buffer, buffered the large gated groups into taps of their own, trimmed
early channels, taps and gate groups with delay buffers instead of tapping
them again, and sized leaves as ``sg13g2_buf_4``. Round 2c sized every level
by its load and ended at 12.8 mW of clock. Round 2e is the best measured,
and round 2f adds the split of the 16 clock nets that it left above the
fanout limit of 8 (the tool's root buffer on the wide lane taps).

.. list-table:: Tree stage, placement parasitics, slow corner unless noted
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Tree 1
     - Round 2e
     - Round 2f
   * - Register insertion, mean (spread)
     - 2.265 (0.408)
     - 1.638 (0.935)
     - 2.427 (0.244)
     - 2.476 (0.278)
   * - 100 worst setup paths
     - 0.897 to 1.033
     - 0.670 to 0.915
     - 0.952 to 1.049
     - not read
   * - Stage setup WNS, revision 0.1.3 / 0.1.4
     - +0.432 / +0.343
     - +0.356 / +0.246
     - +0.258 / +0.170
     - +0.201 / +0.112
   * - Hold WNS (fast) / hold buffers
     - +0.059 / 510
     - +0.062 / 811
     - +0.060 / 428
     - +0.060 / 433
   * - SRAM lead at slow
     - 0.448 to 0.526
     - 0.351 to 0.864
     - 0.405 to 0.605
     - 0.400 to 0.612
   * - Worst slew in the tree / at clock pins (typical)
     - 0.277 / 0.100
     - 0.957 / 0.099
     - 0.251 / 0.066
     - 0.252 / not read
   * - ``clk_pic`` buffers (``_16``, ``_8``, ``_4``, ``_2``)
     - 327, 1,750, 0, 0
     - 9, 82, 563, 1,179
     - 43, 374, 1,279, 277
     - 43, 358, 1,309, 288
   * - Power estimate, total / clock (mW)
     - 55.9 / 18.0
     - 47.5 / 9.8
     - 50.0 / 12.2
     - not run

The stage's setup WNS in rounds 2e and 2f is the path from ``scan_en`` to
a ring register's scan enable, whose budget follows the ``clk_pic`` mean, so
the longer insertion comes straight off it. That path does not exist in
sign-off's functional mode, where ``scan_en`` is held at 0. At global route
round 2e read +0.211 ns (0.1.3) and -0.015 ns (0.1.4) against release 1.3's
+0.184 and -0.021, with no overflow, and hold +0.031 ns against +0.062,
worst at ``u_acc_bank[2]``'s data input, because four SRAM leads at fast fell
under 0.15 ns. Global route on round 2e used the load sizing pass below,
which was in the working tree at the time.

Round 2e's tree does not reach the plan's lower insertion. The lanes'
gated registers need about 2.4 ns from the pin, and every other group is
trimmed to meet them, so the tree is as deep as release 1.3's, with less
spread and two thirds of the clock power. ``tree_stage_r2e.png`` shows it by
level (``scripts/clock_tree_picture.tcl``).

Repair at placement
-------------------

Release 1.3's placement was run again with a count of buffers between its
steps (reproduced exactly, 63,181 cells, WNS +0.606 ns). The ``place*``
``sg13g2_buf_1`` trees come from the rebuffering inside timing-driven global
placement, which sizes them for the slack it sees with ideal clocks, and
the two worst paths of release 1.3 still had 1.64 and 1.97 ns of slack
there, so nothing at placement can see them. Gain-based buffering
(``repair_design -pre_placement``) raised utilization to 57.3% and cut WNS
at placement from +0.606 to +0.213 ns, and setup repair limited to sizing
made no move. Both were dropped, and placement is unchanged.

Of release 1.3's 691 hold cells, 310 sit on SRAM inputs, whose Liberty
hold time reaches 1.22 ns (``A_DIN``) and 1.38 ns (``A_ADDR``) at slow, more
than the 0.5 ns lead covers, and 311 on scan hops between flops on
different clock branches (105 between two gates, 168 between gated and
ungated registers), which the same 0.05 ns uncertainty binds in shift mode.
Neither was changed in this release.

Load sizing at global route
---------------------------

A pass at global route resized every repair buffer whose routed load took
its output slew at slow over 0.3 ns to the smallest size that covers it
(3,319 ``buf_1`` to ``buf_2``, 398 to ``buf_4``, 9 to ``buf_8``, 42
``buf_2`` to ``buf_4``, 9,286 um2). It raised the two named paths from
+0.765 to +0.882 ns and from +0.309 to +0.885 ns, but legalizing the wider
cells moved 3.7 times as much, and the stage ended worse: setup -0.120 ns
at 0.1.4 against -0.021, hold -0.012 ns against +0.062, and 56.5%
utilization. The pass was dropped. Resizing at the end of the tree stage,
where placement is still legalized after, was not tried.

Clock gates in the RTL
----------------------

The tree alone left about 1.7 mW of margin on the estimate, against the 1.6
mW by which release 1.3's routed block exceeded its tree-stage estimate. The
RTL lever was therefore taken: 17 gates on ``u_ctrl``'s configuration,
status and loss counter registers and on ``u_re_out``'s FIFO entries (711
flops, specification, Power). Synthesis went from 50,988 to 49,571 cells
and 76 to 93 clock gates. The bench passed 14 of 14, coverage read 99.42%
lines and 98.22% branches, mutants 30 of 30 and 18 of 20 control, and the
four-state check passed, all on the RTL and synthesized netlist
(``signoff run --only lock,design,bench,coverage,mutants``). Synthesis now
also drops ``u_cancel.rotated[6]`` and ``[7]``, which no shift selects, so the
block has 8,518 flops.

The new netlist stopped timing-driven global placement in the resizer::

   [CRITICAL RSZ-2008] buffering pin u_cancel.g739/Y: wire step options empty

``u_cancel.g739`` is a ``sg13g2_nand2_1`` with 82 loads. The stop repeated
at 6 threads, and with the resizer's changes kept virtual
(``-keep_resize_below_overflow 0``).
The stop also came with buffer pruning off (``set_opt_config
-disable_buffer_pruning true``) and with every logic driver of more than 64
loads upsized beforehand (55 cells). With timing-driven placement off the
stage completed, but at +0.218 ns (0.1.3) and +0.048 ns (0.1.4) against
+0.606 and +0.604 ns for the frozen RTL, which the release's setup targets
cannot spare. The two RTL changes were therefore taken out again (a76a52f)
and the first full run was made with the frozen RTL.

The stop comes from the canceller's fence. ``u_phasor_gen`` was left free
and settled in the corridor at the fence's north-east corner, and global
placement clamped the canceller's phasor readers to that corner, so that
14 loads of one select net (``u_cancel.g739``, 82 loads) sat on a single
point. The resizer's buffering finds no wire step between loads at one
point, and its options are cut at the fanout limit of 8, so it stops.
Moving the stacked cells apart by one site let the same call finish with
14 buffers. The frozen RTL's netlist has the same stacking, smaller (9 and
8 loads on a point). Fencing ``u_phasor_gen`` together with the canceller
avoids the stop, and on the gated netlist placement then read +0.611 and
+0.608 ns, against +0.606 and +0.604 for the frozen RTL. The canceller's
fence grows from 721.6 to 901.6 um, and the input fence shrinks from
730.5 to 640.5 um, its density rising from 0.69 to 0.79.

That combination (RTL gates and the wider fence, on the designed tree) was
taken through the tree stage and global route at 3 threads beside the
first full run:

.. list-table:: Gated RTL with the wider fence, against the first full run
   :header-rows: 1

   * - Figure
     - Frozen RTL (first full run)
     - Gated RTL, wider fence
   * - Tree stage setup WNS, 0.1.3 / 0.1.4
     - +0.201 / +0.112
     - +0.739 / +0.605
   * - Register insertion at slow, mean (spread)
     - 2.476 (0.278)
     - 2.613 (0.239)
   * - ``clk_pic`` buffers (``_16``, ``_8``, ``_4``, ``_2``)
     - 43, 358, 1,309, 288
     - 53, 370, 1,274, 444
   * - Global route setup WNS, 0.1.3 / 0.1.4
     - +0.143 / -0.011
     - +0.190 / -0.010
   * - Global route hold WNS, 0.1.3 / 0.1.4
     - +0.059 / +0.034
     - +0.042 / +0.021
   * - Power estimate at the tree stage, total / sequential / clock (mW)
     - 50.0 / 25.6 / 12.3
     - 48.6 / 23.7 / 12.3

The gated netlist matches only 174,450 of the 221,283 pins of release
1.3's activity, so its estimate is the rougher of the two. Its mean
insertion is over the 2.55 ns target set for the frozen RTL's tree.
