Release 1.4, full runs of the third tree and the release run
============================================================

Three full runs followed the third tree's trials (``third_tree.rst``). Each
ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty HOME on the
15-core machine: run A with ``THREADS=12 ROUTE_THREADS=12``, run B with 8
and 8, and the release run with 12 and 12.

Run A, a fresh clone of ad8db94
-------------------------------

Run A started from an empty ``build/`` and took 124 minutes. It rebuilt
the trial's tree to the last buffer and ended::

   FAIL  goals        7 of 8 items passed, 0 s
           fail setup_slack_ns: 0.22925 (at least 0.399)
   SIGNOFF FAIL pic (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other goal passed: 46.86 mW of power, 11.42 mW of clock power, a
mean insertion of 1.932 ns and a spread of 0.541 ns at slow. The worst path
ran from ``m_axis_re_tready`` through ``hold27103``, a
``sg13g2_dlygate4sd3_1`` that the ECO's hold repair had added (0.617 ns at
slow), into ``u_re_out``'s output data registers. The ECO repairs hold
before it routes every signal again, and once they were routed the hold
that the cell guards kept 0.274 ns at the fast corners. The same path left
+0.100 ns at revision 0.1.4 (``LIBERTY-0.1.4 PASS``, but under release 1.3's
+0.167 ns). The ECO added 228 hold cells in this run, against 42 in the
first full run, because the routed tree started the ECO at -0.063 ns of
hold (first full run +0.006 ns).

The run's clock check also failed, with ``func fast: no result``: its fast
session read ``final_fast.spef`` while a scratch timing session, started
by hand in the run's folder to trace the setup path, rewrote that copy.
Nothing in the flow wrote it at that time. The same layout passes the
check in run B.

Run B, commit ea03776 on run A's ECO
------------------------------------

The last fixes now give a hold cell on a path with under 0.5 ns of setup
the fastest smaller cell that keeps its hold at the margin plus 0.02 ns
(ea03776). Run B is a fresh clone of ea03776 whose ``build/`` was seeded
with run A's stages up to the ECO. Make's content stamps reran the last
fixes and everything after them, so run B's layout is what a full run of
ea03776 builds, but it was not built from an empty folder. The last fixes
changed one cell::

   hold27103    sg13g2_dlygate4sd3_1   to sg13g2_buf_1   setup 0.169 to 0.701, hold 0.274 to 0.077

and ended at +0.450 ns of setup at slow (+0.199 ns at 0.1.4) and +0.069 ns
of hold (+0.046 ns at 0.1.4).

Run B took 74 minutes and ended::

   SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every project check after it passed (``make signoff`` exit 0):
``LIBERTY-0.1.4 PASS`` with +0.1986 ns of setup (func, slow) and +0.0460 and
+0.0459 ns of hold (func and shift, fast), ``CLOCK PASS``, the hand-off
checks (``HANDOFF-LEF``, ``HANDOFF-READBACK`` and ``HANDOFF-LIBERTY PASS``),
scan shift of all eight chains, the four-state check with every
``scan_out`` low, and every planted fault caught.

.. list-table:: Targets set before the first full run, against run B
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Target
     - First full run
     - Run B
   * - ``power_mw`` (typical, workload)
     - 57.47
     - at most 51.7
     - 51.30
     - 46.86
   * - ``clock_power_mw``
     - 18.67
     - at most 11.6
     - 12.64
     - 11.42
   * - ``sequential_power_mw`` / ``combinational_power_mw`` / ``macro_power_mw``
     - 25.92 / 6.57 / 6.31
     -
     - 25.81 / 6.53 / 6.31
     - 22.74 / 6.38 / 6.31
   * - ``setup_slack_ns`` (func, slow, 0.1.3)
     - +0.399
     - at least +0.399
     - +0.435
     - +0.450
   * - Setup at revision 0.1.4
     - +0.167
     - at least +0.167
     - +0.183
     - +0.199
   * - ``hold_slack_ns`` (fast; 0.1.4 func and shift)
     - +0.058 (+0.042)
     - at least +0.04
     - +0.056 (+0.045, +0.043)
     - +0.069 (+0.046, +0.046)
   * - ``clock_skew_ns`` (register spread at slow)
     - 0.736
     - at most 0.55
     - 0.336
     - 0.541 (``clk_ring``); ``clk_pic`` 0.352
   * - ``clock_latency_ns`` (mean insertion at slow)
     - 2.285
     - at most 2.55
     - 2.604
     - 1.932
   * - ``clk_pic`` buffers (``_16``, ``_8``, ``_4``, ``_2``)
     - 2,077 (327, 1,750, 0, 0)
     - at most 2,100, no ``_8`` or ``_16`` leaf
     - 1,998 (43, 358, 1,309, 288); 290 of 1,632 leaves ``_8`` or ``_16``
     - 2,073 (67, 361, 1,254, 391); 295 of the 1,640 leaves are ``_8`` or ``_16``
   * - Cells from the pin to a register
     - 13 to 17
     - at most 18
     - 12 to 18
     - 8 to 14 at the tree stage
   * - SRAM leads at slow
     - 0.487 to 0.606
     - 0.35 to 0.65
     - 0.492 to 0.665
     - 0.426 to 0.558
   * - Port skew at slow (``clk_pic``, ``clk_ring``) / clock-pin slew at typical
     - 0.354 / 96.2 ps
     - 0.5 and 1.5 / 150 ps
     - 0.226 / 88.8 ps
     - 0.183, 0.309 / 87.4 ps
   * - Hold cells / all cells / utilization
     - 691 / 66,287 / 56.2%
     -
     - 580 / 66,003 / 54.7%
     - 789 / 64,592 / 54.3%
   * - Static IR drop (``VDD``)
     - 0.096%
     - 2%
     - 0.109%
     - 0.233%

Two rows need a word. The register spread that sign-off reports is now
``clk_ring``'s (0.948 to 1.489 ns at slow, the tool's own tree), 9 ps inside
the goal, while ``clk_pic`` spreads over 0.352 ns. The ring's tree was not
changed in this release, and its spread in the first full run was 0.328 ns,
so the new placement moved it. The bar of at most 2,100 buffers holds, but
295 leaves are ``sg13g2_buf_8`` or ``_16``, which the target excluded. The
sizing table takes them where a leaf cluster's wire and pins exceed 45 fF,
262 of them behind clock gates, whose groups spread wide. The first full
run had 290 such leaves, although its record said that its leaves were
``_4`` and ``_2``.

The worst drop sits at the four root buffers beside the ``clk_pic`` pin
(2.80 mV at ``clock_root_sram``, x 859.92 um), which switch the clock's
whole trunk from the first rows. The drop stays at an eighth of the limit.

The power by group is in ``runs/power/release_1_4``, written by ``make
power-breakdown`` from run B. Flops fell by 3.07 mW (22.74 mW) with the 17
new gates, and the clock network by 1.22 mW against the first full run.
The 992 leaf buffers behind gates draw 0.68 mW in all, and the 648 ungated
leaves 6.59 mW. The hold cells grew from 580 to 789 (0.28 mW), because the
ECO started from -0.063 ns of hold on the routed tree.

Pictures and paths: ``routed.png`` is run B's layout, ``clock_tree.png``
its ``clk_pic`` tree as routed, and ``worst_paths.txt`` its three worst
setup and hold paths (``make worst-paths``). The worst setup path now runs
from ``u_re_in.re_kdiv6[0]`` through five ``sg13g2_buf_1`` into
``u_pilot_extract.skid[0][3]`` (+0.450 ns), and its launch is 0.20 ns later
than its capture.

The release run of 29f247e
--------------------------

Commit 29f247e changes only records and documents after ea03776. The
release run was a fresh clone of it with an empty ``build/`` and an empty
HOME::

   make signoff THREADS=12 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record

It took 132 minutes (``real 131m52.899s``) and ended with exit 0::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check after it passed: ``CLOCK PASS``, the floorplan check,
``scan shift PASS: 8 chains, 8518 flops in build/pic/final.v``, ``XCHECK
PASS 400 cycles, no control output unknown, every scan_out bit low``, the
SRAM read registers (at most 44.4 um from their ``A_DOUT`` pins),
``LIBERTY-0.1.4 PASS``, ``HANDOFF-LEF PASS``, ``PIN-TABLE PASS``,
``HANDOFF-READBACK PASS`` (within 0.4 ps of sign-off), ``HANDOFF-LIBERTY
PASS`` (models within 0.4 ps of flat timing), and each of the 6 planted
faults of the final checks and the 5 of the hand-off set was caught.

The run built run A's databases again: ``5_cts.odb``, ``6_grt.odb``,
``7_drt.odb`` and ``8_eco.odb`` have the same SHA-256 as run A's, and
``8_last.odb`` and ``final.odb`` the same as run B's. The GDS has the same
8,090,185 records as run B's and differs only in the time stamps of its
library and structure headers. Every figure of run B above is therefore
also the release run's: its ``runs/signoff.csv`` equals run B's, ``make
power-breakdown`` wrote the tables in ``runs/power/release_1_4`` again byte
for byte, and ``make worst-paths`` printed ``worst_paths.txt`` again line
for line. The pictures ``routed.png`` and ``clock_tree.png`` were made from
run B's ``final.odb``, which is the release run's.

Planted faults of the flow's early checks
------------------------------------------

``make flow-faults THREADS=2``, run in run B's folder on the placement of
run A (the same as the release run's), caught all six faults::

   CAUGHT unconstrained: Warning: There is 1 unconstrained endpoint.
   CAUGHT unmatched: FLOW FAIL: build/faults/unmatched/pic.func.sdc: get_ports sf_strobe_n matches nothing
   CAUGHT macro: FLOW FAIL: u_grid\[0\].u_wrapper.u_sram overlaps u_grid\[1\].u_wrapper.u_sram
   CAUGHT supply: FLOW FAIL: 8 supply pins unconnected, first ...
   CAUGHT floorplan: FAIL   orientation    u_grid0 R0, planned MX
   CAUGHT utilization: FAIL   utilization    77.6% (1013720 of 1305802 um2), target 52.1% +- 3.0 (placed, ...)

Not run: density fill, which the block does not have (the integration notes
ask the top to fill over it and time the block again), and sign-off's
density check, which its DRC run notes as not checked.
