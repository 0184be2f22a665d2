First whole sign-off run on the routed trial
============================================

The routed trial (``runs/route``) was taken through the ECO stage
(``flow/eco.tcl``: repair of slew, load and setup on extracted parasitics,
only new and resized cells legalized, antennas, detailed route), fill and
streaming, and ``signoff run signoff/pic.toml -j 12 --record`` was run on
it whole (``build/signoff/full``). The same checks were run again on the
database of the ECO with rewired nets (``build/signoff/final2``) with the
same results.

The routed database before the ECO had 0 router violations, 34 antenna
nets and six setup misses up to -1.948 ns at sign-off's slow corner, all on
canceller nets that detour round ``u_acc_bank[3]``. The ECO brought the
flow's own figure to +0.084 ns and 2 antenna nets, with 0 router
violations.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - PASS (gatesim 20 of 20 on the synthesized and final netlists)
   * - structure, crossings, equiv, rtl
     - PASS
   * - placement, macros, grid, power, ir
     - PASS (power 56.8 mW on the workload)
   * - corners, sdc, constrained, exceptions
     - PASS
   * - slack
     - FAIL, -0.027 ns at one endpoint (setup, func, slow); hold +0.006 ns
   * - electrical
     - FAIL, slew up to 4.046 ns and load up to 424.8 fF on canceller nets
   * - clocks
     - FAIL, 165.86 ps of slew at one clock pin at the typical corner
   * - routing, lvs, parasitics
     - FAIL, 62 open nets
   * - antenna
     - FAIL, one net at a ratio of 213.55
   * - drc
     - PASS, 3 of 3 items, in 2,211 s
   * - goals
     - PASS (``bench_pilots_dropped`` 0)

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 353 s
           fail opens: 62 of 66370 signal nets open: net24177 (place24173/A on Metal1 at 1992.003 515.765 um does not reach place24177/A), ...
   FAIL  slack        41 of 42 items passed, 102 s
           fail setup/func/slow_1p08V_125C: -0.027435 ns (at least 0), u_re_in.re_symbol[3]$_DFFE_PN0P_/Q to u_pilot_extract.push_estimate[26]$_DFFE_PP_/D; 1 of 17404 endpoints miss

The 62 open nets are the cause of most misses. They belong to cells that
the ECO resized on the canceller's paths; they had wires in ``7_drt.odb``
and have none in the ECO's database, so the ECO's detailed route did not
route them again after their wires were removed. The electrical misses are
on the same nets, whose detours round the east bank the canceller's split
placement forces (``runs/fence``). Both are open; the next steps are to
load the global-route guides in the ECO session before the detailed route,
and to keep the canceller south of the center strip with transport
registers on its accumulator read path.

The project's own checks on the same layout: the GDS has no TopMetal2 shape
(``scripts/check_gds_tm2.py``), the scan shift simulation flushes all eight
chains of ``final.v``, and the four-state check passes on ``final.v``. The
clock check (``scripts/check_clock.tcl``) was not run on this layout,
because the final SPEF was not in the folder it reads.

The run ended ``SIGNOFF FAIL pic (not signed off): 22 passed; failed:
routing, antenna, lvs, parasitics, slack, clocks, electrical``, because the
pending list was written after it had started. Its figures are recorded in
``runs/signoff.csv`` with ``--record``.
