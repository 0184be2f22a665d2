Register ring requests during a ``clk_pic`` reset
================================================

Cause
-----

The ring took ``ring_capture`` and ``ring_update`` while ``clk_pic`` alone
was in reset, although nothing on ``clk_pic`` could answer them. The
request synchronizers and acknowledges of ``pic_ctrl`` are held in reset
with the rest of ``clk_pic``, so a capture request waited for the release
and its status load then came a few cycles after it, in place of a shift of
whatever the controller was shifting by then. An update raised its request,
``cfg_busy`` stayed high through the reset, every later update was ignored,
and the held one was applied after the release.

Fix
---

The ring samples ``rst_pic_n`` through a two-flop synchronizer of its own
(366837c). While the synchronizer shows ``clk_pic`` in reset, an update is
refused, a request in flight is dropped, and a capture loads the holding
register on the next edge. The register is at its reset value unless
``clk_pic``, already out of reset, has answered the request. The
synchronizer has no reset, so it follows ``rst_pic_n`` through a ring reset too, and ring
controls count from its third edge after ``rst_pic_n`` rises, as after
``rst_ring_n``. The logic is two flops and a few gates on ``clk_ring``.

The first run stopped at the floorplan's ``check_setup``::

   Warning: There is 1 unconstrained endpoint.
     u_ring.u_pic_running_sync.u_stage1/D

``rst_pic_n`` had no input delay, so the bound of one ``clk_pic`` period on
both reset pins had no arrival to act on for a path into a data pin. The
functional constraints give ``rst_pic_n`` a zero input delay on
``clk_ring`` (5f8af3a), and the early sign-off run on the stitched layout
then passed ``constrained``, ``sdc`` and ``exceptions``.

Tests
-----

Two bench runs drive the cases with the locked testbench's own event kinds
(0be4b1c, 6e616a6). ``resetcapture`` has captures on the first, second and
fifth ``clk_ring`` edge after ``rst_pic_n`` falls, each followed by a write
that is still shifting when ``rst_pic_n`` rises and must be applied
unharmed, a write whose update lands on the third edge after a rise, and a
capture on the third edge after a reset of the least length, which returns
a real snapshot. ``resetupdate`` has two writes inside a 600-cycle reset,
writes whose updates land one edge before and one edge after the fall,
and one whose update lands on the second edge after the rise, all of which
leave ``clk_pic`` with no configuration, each followed by a write by the
rules that is applied. On the pre-mend RTL (ce83474) both runs fail::

   resetcapture: BENCH FAIL beat 2017 at cycle 11384 is tdata f73105a7
     tlast 0, out.hex entry 2018 expects tdata 00000000 tlast 0
   resetupdate: BENCH FAIL beat 1011 at cycle 10319 is tdata 00000000
     tlast 0, out.hex entry 1012 expects tdata 06fef906 tlast 0

Each added case, run alone on the pre-mend RTL with a scratch copy of the
generator, failed at the first subframe that it decides. The scratch copy
is not kept.

What the tests leave out:

- The chain's status field is zero before every capture in this bench,
  because writes and reads shift zeros into it, so a read of zeros inside
  a reset would also pass if a capture there were simply ignored. The
  captures' faults are caught through the write that follows each read.
- The load within 3 cycles of a capture at the first or second edge after
  a fall is checked only as "loaded before the read's first shift", 9 edges
  after the capture.
- An update and a capture on the same edge after a release are not run
  (the bench puts them in separate operations), and a reset that falls
  after ``clk_pic`` has acknowledged an update is run only at one timing.

Layout and sign-off
-------------------

Run A was a fresh clone of 5f8af3a with an empty ``build/`` and HOME,
``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record``, 199
minutes to the final GDS. Placement read 53.3% with the farthest tied pin
100.7 um from its tie, the tree 0.344 ns of register spread at slow, and
global route +0.257 ns of setup (-0.047 ns at 0.1.4) with the spread 0.262
ns after the trim. Detailed route read -0.172 ns at one register file read
endpoint, and the ECO, which started from -0.742 ns on its own extraction,
repaired it by sizing 15 cells. Its last fixes' shift round then read the
tester's ``rst_pic_n`` into the new synchronizer against the crossing bound::

   round 3 (shift), extracted: setup -4.3671 ns, hold 0.0508 ns, all corners
   u_ring.u_pic_running_sync.u_stage1/D  7.7822  12.2618  -4.4796 (VIOLATED)

That input captures nothing in shift mode, so 44a10d2 holds it there by a
case analysis. The round's 31 changed nets stay in the layout. The run was
stopped once the GDS was written, since its own sign-off would have read
the same path, and a clone of 44a10d2 was given its ``build/pic``. That
clone's ``make signoff THREADS=14 ROUTE_THREADS=14
SIGNOFF_FLAGS=--record`` synthesized again (the netlist came out byte for
byte the same, so no later stage ran), signed off the layout and ran every
project check, exit 0 in 53 minutes::

   SIGNOFF PASS pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   LIBERTY-0.1.4 PASS
   CLOCK PASS
   PASS   utilization    55.78% (1026687 of 1840747 um2), target 56.00% +- 0.50 (final target)
   scan shift PASS: 8 chains, 8520 flops in build/pic/final.v

Run C was a fresh clone of 33403d3 with an empty ``build/`` and HOME,
``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_FLAGS=--record``, beside
CI for its first 17 minutes. It took 172 minutes from synthesis to the end
of the last project check, exit 0. Its netlists and databases from
synthesis to the ECO (``1_synth.v``, ``4_scan.v``, ``5_cts.odb``,
``7_drt.odb``, ``8_eco.odb``) are byte for byte run A's, so the layouts
differ only from the last fixes' shift round on. That round read no false
violation and changed 28 nets::

   round 3 (shift), extracted: setup 5.9426 ns, hold 0.0508 ns, all corners

and the run ended::

   SIGNOFF PASS pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   LIBERTY-0.1.4 PASS
   CLOCK PASS
   PASS   utilization    55.77% (1026655 of 1840747 um2), target 56.00% +- 0.50 (final target)
   scan shift PASS: 8 chains, 8520 flops in build/pic/final.v

Its shift-mode hold at fast, +0.043 ns, is the removal check of the
tester's ``rst_pic_n`` at ``u_pic_reset_sync.u_stage1/RESET_B`` through one
``sg13g2_buf_1``, +0.015 ns at 0.1.4. Run A's shift round had resized 3
cells on the false setup path from the same port and changed 31 nets, and
its sign-off read +0.077 ns in shift mode. Which of those changes made the
difference was not traced. Both meet the hold target of at least 0.04 ns
and the project's target of no negative slack at 0.1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B (3f4152a), flow and partial sign-off
     - Run A, sign-off at 44a10d2
     - Run C (33403d3), fresh build, current layout
   * - Setup, func, slow (0.1.3 / 0.1.4)
     - +0.497 (sign-off) / +0.282 ns (flow)
     - +0.603 / +0.318 ns
     - +0.603 / +0.318 ns
   * - Hold, fast (func / shift), at 0.1.4
     - +0.069 / +0.069 ns, +0.043 ns (flow)
     - +0.077 / +0.077 ns, +0.051 ns
     - +0.077 / +0.043 ns, +0.051 / +0.015 ns
   * - Power, clock network
     - 46.68 mW, 11.33 mW
     - 46.55 mW, 11.18 mW
     - 46.55 mW, 11.18 mW
   * - Register spread, mean insertion at slow
     - 0.528 ns (clock check, ``clk_pic``)
     - 0.422 ns, 1.844 ns
     - 0.422 ns, 1.844 ns
   * - Port skew, clock-pin slew
     - not read
     - 0.242 ns, 88.1 ps
     - 0.242 ns, 88.1 ps
   * - Static IR drop (VSS, VDD)
     - not read
     - 0.100%, 0.075%
     - 0.100%, 0.075%
   * - Cells, area, utilization
     - 1,027,184 um2, 55.80%
     - 60,007 placed, 1,026,687 um2, 55.78%
     - 60,006 placed, 1,026,655 um2, 55.77%
   * - Scan chain 7
     - 373 flops
     - 375 flops
     - 375 flops
   * - Bench runs, coverage, mutants
     - 10 runs
     - 12 of 12 (gatesim 24 of 24), 99.42% / 98.22%, 30 of 30 and 18 of 20
     - 12 of 12 (gatesim 24 of 24), 99.42% / 98.22%, 30 of 30 and 18 of 20

The crossing check passed with the ring's synchronizer under the reset
entry, and the func-mode path from ``rst_pic_n`` to it has +6.29 ns
against its bound at fast. The worst setup path (``worst_paths.txt``) runs
from ``u_cancel.cancel_bank[0]`` to ``u_lane[1].u_unit.read_select``
through an ``sg13g2_o21ai_1`` that drives 148 fF at 2.2 ns of transition.
The layout is in ``routed.png`` and its ``clk_pic`` tree in
``clock_tree.png``.

Run C's files here are ``routed.png``, ``clock_tree.png`` and
``worst_paths.txt`` (func mode only, as ``scripts/worst_paths.py`` reads
it). Not committed: the area and power breakdown tables, which were made
in the run's folder.
