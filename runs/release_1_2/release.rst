Release 1.2
===========

Release 1.2 closes the block at both revisions of the kit's standard-cell
Liberty: revision 0.1.3, which sign-off reads, and revision 0.1.4, which the
kit's own ``libs.ref`` holds and which an integrator timing the block flat
is likely to load. It also fixes the SRAM read registers at their pin edges
and repairs hold in shift mode. The RTL, constraints, floorplan and clock
tree plan are those of release 1.1, and the function is unchanged.

Why
---

Timed at revision 0.1.4 (``runs/liberty_revision``), release 1.1 missed
setup by 0.086 ns at 11 endpoints (total -0.344 ns), all logic paths of the
phasor generator and the metric, to which the newer tables add about 0.29
ns. Its hold stayed positive but fell to +0.008 ns (shift, the removal check
of ``rst_pic_n``) and +0.009 ns (a scan hop into ``u_metric``). At 0.1.3
its worst setup class was the SRAM read: ``u_grid[0]``'s read registers sat
up to 1,385 um from their pins, behind wire buffers, and read with 1.095 ns
of delay from ``A_DOUT`` (``release_1_1_sram_read.txt`` in that folder).

What changed
------------

- ``flow/config.tcl`` and ``flow/lib.tcl``: placement, the clock tree,
  global route, the ECO and the last stage load four corners, sign-off's
  slow and fast at 0.1.3 and the same two at 0.1.4 (``repair_corners``).
  Both revisions name their libraries alike, so the 0.1.4 corners read
  run-time copies under ``build/pic/liberty`` with the library renamed.
  Every repair command then works on the worst of the four. Stage reports
  give both revisions, and the final report, the views and the hand-off set
  stay on sign-off's two corners.
- ``flow/place.tcl``: after global placement each connected ``A_DOUT`` is
  followed to its register, through the enable mux where the wrapper has
  one. The register goes just outside the halo at the pin's x position, the
  mux one row further out, and both are fixed (480 cells on eight macros).
  Every later legalization (``legalize`` in ``flow/lib.tcl``) frees them
  for its own run only, so a resized register moves no further than its
  overlap needs.
- ``flow/eco_last.tcl``: after the functional rounds, one round repairs
  hold on the shift-mode constraints at all four corners, and a functional
  round follows when it changed the layout. A round with nothing to repair
  routes nothing.
- ``make signoff`` runs ``make check-liberty`` (the project's timing at
  0.1.4, failing on any negative slack), ``make sram-read`` and ``make
  handoff-derates`` (flat timing with derates and at 0.1.4 against the
  models) after the sign-off command.

Hold margin
-----------

The last stage repairs hold to 40 ps at every corner of both revisions and
in both modes. The flow reads the same hold as sign-off, so none of the
margin covers a difference between the two. It covers what the top adds
after sign-off: the density fill that the integration notes ask the top to
place over the block adds capacitance to clock and data wires alike, and
the SRAM input and scan hop holds, the block's thinnest, rest on the skew
between neighbouring clock leaves that such fill can move. Because the
repair sees revision 0.1.4 at the fast corner, which reads hold 20 to 35
ps lower than 0.1.3, the 0.1.3 figures end above the margin.

Trial
-----

The flow of commit 3a64656 ran once in ``build/x1`` (12 threads, routed
through the last stage and the final database) before the release run.

.. list-table:: Stage reports, release 1.1 against the trial (ns)
   :header-rows: 1

   * - Stage
     - Setup, 1.1
     - Setup, trial (0.1.3 / 0.1.4)
     - Hold, 1.1
     - Hold, trial (0.1.3 / 0.1.4)
   * - placement (ideal clocks)
     - +0.057
     - +0.606 / +0.604
     - -0.281
     - -0.279 / -0.281
   * - clock tree
     - +0.152
     - +0.378 / +0.289
     - +0.050
     - +0.059 / +0.050
   * - global route
     - +0.025
     - +0.214 / -0.035
     - +0.028
     - +0.038 / +0.022
   * - detailed route
     - -0.310
     - +0.065 / -0.044
     - -0.104
     - -0.138 / -0.157
   * - last stage
     - +0.069
     - +0.378 / +0.205
     - +0.042
     - +0.055 / +0.042

The ECO's own report is left out, because it times the scan enable at the
functional clock. The last stage ran three rounds:

.. code-block:: text

   round 1 (func), nets routed again 53, 6 buffered for slew or load, 47 changed by setup and hold repair
   round 1 (func), extracted: setup 0.1509 ns, hold 0.0416 ns, all corners
   round 2 (shift), nets routed again 2, 0 buffered for slew or load, 2 changed by setup and hold repair
   round 2 (shift), extracted: setup 6.0122 ns, hold 0.0416 ns, all corners
   round 3 (func), extracted: setup 0.2055 ns, hold 0.0416 ns, all corners

``make check-liberty`` on the trial's final database (with the flow's
scaled parasitics, which equal sign-off's) passed, setup +0.2055 ns and
hold +0.0416 ns at 0.1.4, which is what the flow's four-corner session
read. The flow's planted faults (``make flow-faults``, 6) were all caught
on the trial's placement. A first try of ``check-liberty`` on the trial,
started while ``sram-read`` was writing the same scaled parasitics, stopped
on a SPEF syntax error and failed as it should; run alone it passed.

First release run
-----------------

``make signoff THREADS=12 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` on a
fresh clone of 0865fdd with an empty ``build/`` and HOME ran for 116
minutes and exited with an error (``candidate/signoff.txt``). The flow
repeated the trial exactly, stage for stage. Sign-off failed one check:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 239 s
         fail port_skew/func/slow_1p08V_125C/clk_pic: 0.53462 ns (at most 0.5), u_re_in.port_last$_DFF_PN0_/CLK at 2.834, mean 2.299; 1 of 80 port registers over
         fail slew/func/typ_1p20V_25C: 165.66 ps (at most 150), u_re_in.re_sum[5]$_DFFE_PP_/CLK; 1 of 8520 pins over
   SIGNOFF FAIL pic (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Everything else passed: setup +0.378 ns and hold +0.055 ns at 0.1.3 (the
least of both modes), the revision 0.1.4 check (+0.2055 ns setup, +0.0416
ns hold, ``candidate/liberty_0p1p4.txt``), DRC, LVS, IR, the hand-off
checks and their five planted faults. The SRAM read registers lay at most
40.8 um from their pins (``candidate/sram_read.txt``).

Both clock misses sit on one leaf of ``u_re_in``. Its buffer
(``clkbuf_leaf_47_clk_pic_regs``, in the stream channel at y = 418 um) was
fed by ``clkbuf_7_42_0_clk_pic_regs`` in the lane channel at y = 739 um,
across ``u_acc_bank[2]``. That net's one northern load kept the buffer
north of the strip, and its four southern loads were reached round the
macro through the center corridor, so the leaf buffer saw 0.362 ns of
input slew at the slow corner. The tree stage moved a buffer across the
strip only when all its loads lay on the far side, which release 1.1's
tree happened not to need for this net. The different placement of
release 1.2 (the read registers of ``u_grid[0]`` and ``u_grid[1]`` now
take the rows along the grid's pin edge, beside ``u_re_in``) gave the
builder other clusters.

Fix (bffa405): a buffer beside the strip whose loads lie on both sides
gets a copy among its far loads, fed from its own input, where the parent
net has spare fanout. The tree stage of the next run copied four buffers
and found no parent without fanout, and the ``u_re_in`` leaf is now fed
from a copy at y = 482 um.

Release run
-----------

``make signoff THREADS=12 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` on a
fresh clone of bffa405 with an empty ``build/`` and HOME, on a 15-core
machine, took 124 minutes and exited without error. Sign-off ended:

.. code-block:: text

   SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks of the final layout passed in the same run: CLOCK
PASS, the floorplan (56.2%), TopMetal2, scan shift of all eight chains on
``final.v``, four-state, ``LIBERTY-0.1.4 PASS``, the SRAM read report, the
hand-off checks and their five planted faults, and the derated and
revision comparisons. The tree stage copied four clock buffers across the
center strip, and the ``u_re_in`` leaf that failed the first run now sees
the block's worst clock-pin slew at typical is 96.2 ps (now at
``u_acc_bank[1]``), with port skew 0.354 ns.

.. list-table:: Release 1.1 against release 1.2 (ns unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, func, slow, 0.1.3 (sign-off)
     - +0.0692
     - +0.3992
   * - setup, func, slow, 0.1.4
     - -0.0863 (11 endpoints)
     - +0.1665
   * - hold, func, fast, 0.1.3 (sign-off)
     - +0.0418
     - +0.0580
   * - hold, shift, fast, 0.1.3 (sign-off)
     - +0.0358
     - +0.0580
   * - hold, func and shift, fast, 0.1.4
     - +0.0094 and +0.0083
     - +0.0424 and +0.0424
   * - setup, shift, slow, 0.1.3
     - +6.221
     - +6.085
   * - ``u_grid[0]`` read registers, farthest from ``A_DOUT`` (um)
     - 1,384.6
     - 34.8
   * - ``u_grid[0]`` delay from ``A_DOUT`` to register (ns)
     - 1.095
     - 0.206
   * - worst SRAM read slack, any macro
     - +0.0692 (``u_grid[0]``)
     - +0.9829 (``u_grid[3]``)
   * - ``clk_pic`` insertion at slow, least to largest (mean)
     - 2.027 to 2.744 (2.293)
     - 2.011 to 2.747 (2.285)
   * - clock-pin slew at typical (ps)
     - 139.1
     - 96.2
   * - port skew, ``clk_pic``, slow
     - 0.448
     - 0.354
   * - cells placed and routed
     - 66,025
     - 66,270
   * - utilization
     - 56.0%
     - 56.2%
   * - power (typical)
     - 57.30 mW
     - 57.47 mW
   * - IR drop, VDD and VSS
     - 0.096% and 0.106%
     - 0.082% and 0.096%

Sign-off's figures and the flow's own final report agree on the worst
setup and hold (+0.399 and +0.058 ns in both), and ``make check-liberty``
with revision 0.1.3 (``liberty_0p1p3.txt``) reads the same per mode and
corner, so the flow's 0.1.3 figures still equal sign-off's. The worst
endpoints by class at both revisions are in ``classes.txt``, and the
three worst paths of each kind in ``worst_paths.txt``. The log excerpt is
``signoff.txt``. The SRAM
reads, which were the worst class of release 1.1, now keep +0.97 ns or
more, and the worst setup at 0.1.3 is a register file read into a lane's
operand register, at 0.1.4 a canceller product. Revision 0.1.4 still adds
about 0.26 to 0.28 ns to the long logic paths, and the repairs at both
revisions left 0.17 ns of slack there.

The skew between launch and capture costs setup on all of the 100 worst
paths (0.399 to 0.600 ns of slack; capture less launch latency -0.751 to
-0.121 ns, mean -0.362). The tree was left as built, because every path
keeps 0.399 ns at 0.1.3 and 0.167 ns at 0.1.4.

The last stage ran three rounds. The shift round buffered one net and
repaired two for hold, and the functional round after it found nothing
to repair:

.. code-block:: text

   round 1 (func), extracted: setup 0.1665 ns, hold 0.0424 ns, all corners
   round 2 (shift), nets routed again 3, 1 buffered for slew or load, 2 changed by setup and hold repair
   round 2 (shift), extracted: setup 6.0526 ns, hold 0.0424 ns, all corners
   round 3 (func), nothing to repair

Not run on the release layout: ``make flow-faults`` (run on the trial's
placement, all six caught) and ``make final-faults`` (last run on release
1.1; the checks that it plants faults for did not change). The density of
the release GDS was read with the kit's density deck apart from the
sign-off run (integration notes, Fill and density).
