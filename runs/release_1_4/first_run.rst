Release 1.4, first full run
===========================

The first full run of release 1.4 was ``make signoff THREADS=12
ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` in the working tree at commit
bc69a0a, with the frozen RTL, the designed clock tree (``flow/cts.tcl``
round 2f), the ``scan_out`` gates at stitching and the release 1.4 goals in
``signoff/pic.toml``. Synthesis and placement were byte for byte those of
release 1.3's flow, since neither changed. It is a rehearsal in the working
tree, not a release run from a fresh clone. It took 140 minutes on a
15-core machine, the flow 98 minutes of it (tree stage 846 s, detailed
route 1,056 s, ECO 1,981 s, last fixes 1,348 s).

Sign-off failed on two of its eight goals and passed everything else::

   FAIL  goals        6 of 8 items passed, 0 s
           fail clock_power_mw: 12.643 (at most 11.6)
           fail clock_latency_ns: 2.6041 (at most 2.55)
   SIGNOFF FAIL pic (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The project's checks of the final layout, the check at revision 0.1.4
(``LIBERTY-0.1.4 PASS``, setup +0.1829 ns, hold +0.0450 and +0.0425 ns), the
hand-off checks and every planted fault passed in the run. The clock check
passed too, but only because its SRAM lead band followed the tree's tap
target, which this release moved from 0.50 to 0.55 ns (band 0.40 to 0.70
ns). With the band put back to the specification's 0.35 to 0.65 ns
(e07b190) the same layout fails it::

   FAIL SRAM u_acc_bank\[3\].u_wrapper.u_sram arrival 1.939 ns, lead 0.665 ns

The ECO stage moves an SRAM branch only to a tap within 600 um whose
predicted lead lies nearer 0.56 ns, and for the four accumulator banks it
found none on the designed tree (``8_eco_sram_taps.txt``: 0.572 to 0.664
ns, each kept).

.. list-table:: First full run against release 1.3 and the targets
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Target
     - First full run
   * - ``power_mw`` (typical, workload)
     - 57.47
     - at most 51.7
     - 51.30
   * - ``clock_power_mw``
     - 18.67
     - at most 11.6
     - 12.64 (fails)
   * - ``sequential_power_mw`` / ``combinational_power_mw`` / ``macro_power_mw``
     - 25.92 / 6.57 / 6.31
     -
     - 25.81 / 6.53 / 6.31
   * - ``setup_slack_ns`` (func, slow, 0.1.3)
     - +0.399
     - at least +0.399
     - +0.435
   * - Setup at revision 0.1.4
     - +0.167
     - at least +0.167
     - +0.183
   * - ``hold_slack_ns`` (fast)
     - +0.058
     - at least +0.04
     - +0.056 (0.1.4: +0.045 func, +0.043 shift)
   * - ``clock_skew_ns`` (register spread at slow)
     - 0.736
     - at most 0.55
     - 0.336
   * - ``clock_latency_ns`` (mean insertion at slow)
     - 2.285
     - at most 2.55
     - 2.604 (fails)
   * - Clock buffers of ``clk_pic`` (``_16``, ``_8``, ``_4``, ``_2``)
     - 2,077 (327, 1,750, 0, 0)
     - at most 2,100, none of ``_8`` or ``_16`` at a leaf
     - 1,998 (43, 358, 1,309, 288); 290 of the 1,632 leaves are ``_8`` or
       ``_16`` (a later reading of ``runs/power/release_1_4_first_run``)
   * - Cells from the pin to a register
     - 13 to 17
     - at most 18
     - 12 to 18, delay buffers included
   * - 100 worst setup paths, capture less launch (with CRPR)
     - -0.655 to -0.091
     -
     - -0.237 to -0.055
   * - Port skew / clock-pin slew at typical
     - 0.354 / 96.2 ps
     - 0.5 / 150 ps
     - 0.226 / 88.8 ps
   * - Hold cells / all cells / utilization
     - 691 / 66,287 / 56.2%
     -
     - 580 / 66,003 / 54.7%
   * - Static IR drop
     - 0.096%
     - 2%
     - 0.109%

The clock network came to 12.64 mW against the target of 11.6 mW that the
levers' low estimates gave. Its leaves are ``sg13g2_buf_4`` (532 at the
deepest level take 5.12 mW, ``runs/power/release_1_4_first_run``), as the
review asked to keep setup, and every group is trimmed to the lanes'
gated registers, which need about 2.4 ns from the pin. That is also why the
mean insertion did not fall: the tree stage gave 2.476 ns, and routing,
the ECO's SRAM branches and the repairs added 0.13 ns (release 1.3: 0.02
ns). The skew no longer costs much on the worst paths, and both revisions'
setup figures beat release 1.3's.

The worst setup path still runs from ``u_lane[0].u_unit.free`` through
``u_pilot_rf.g1490`` and four ``sg13g2_buf_1`` at fanout 8 (0.29 to 0.51 ns
a stage), then ``u_pilot_rf.g1714`` (``o21ai_1``) into 99 fF (1.26 ns),
because the load sizing pass was dropped (``trial.rst``). The worst paths
are in ``first_run_worst_paths.txt``, the tree as routed in
``first_run_clock_tree.png`` and the layout in ``first_run_routed.png``.

Not run: the gated RTL with the wider fence beyond global route, a release
run from a fresh clone, ``make flow-faults`` (placement is unchanged).
