Release 1.1 at cell Liberty revision 0.1.4
==========================================

Sign-off reads revision 0.1.3 of the kit's standard-cell Liberty, the copy
in the flow platform. The kit's own ``libs.ref`` holds revision 0.1.4. We
timed the final layout of release 1.1 (commit 1fe33d3, its release run's
``final.odb``) with both revisions, on the sign-off run's corner-scaled
parasitics, with the same SDC, 5% derates and uncertainty, one session per
mode and corner (``scripts/check_liberty_revision.tcl``, ``make
check-liberty``). At 0.1.3 the script reads sign-off's figures exactly
(+0.0692 ns setup, +0.0418 and +0.0358 ns hold), so the two sets differ by
the cell tables alone.

.. list-table:: Release 1.1, worst slack (ns), failing endpoints and their total
   :header-rows: 1

   * - Mode, corner, check
     - 0.1.3
     - 0.1.4
     - Failing at 0.1.4
     - Total at 0.1.4
   * - func, slow, setup
     - +0.0692
     - -0.0863
     - 11
     - -0.3435
   * - func, fast, hold
     - +0.0418
     - +0.0094
     - 0
     - 0
   * - shift, slow, setup
     - +6.2213
     - +6.2094
     - 0
     - 0
   * - shift, fast, hold
     - +0.0358
     - +0.0083
     - 0
     - 0
   * - func, slow, hold
     - +0.0799
     - +0.0247
     - 0
     - 0
   * - func, fast, setup
     - +2.5216
     - +2.4425
     - 0
     - 0

The check therefore fails on release 1.1, as it should:

.. code-block:: text

   LIBERTY-0.1.4 FAIL: func slow setup -0.0863 at u_phasor_gen.g_next[0].entry[19]$_DFF_PN0_/D

By class
--------

``release_1_1_classes.txt`` takes the worst endpoint of each path class at
0.1.4 and its slack at 0.1.3 (``scripts/liberty_classes.py``). Revision
0.1.4 is about 4% slower in the cells' own delay, so a path adds in
proportion to its logic. The eleven failing endpoints are logic paths: the
phasor generator's next-phasor table (3, up to 0.29 ns added) and the
metric accumulators (8, 0.30 ns added). The SRAM read class, worst at
0.1.3, gains only 23 ps, since most of its time is the macro's
clock-to-output, whose view is the same in both.

.. list-table:: Setup at the slow corner, worst endpoint of each class (ns)
   :header-rows: 1

   * - Class
     - 0.1.3
     - 0.1.4
     - Added
   * - phasor generator
     - +0.204
     - -0.086
     - 0.291
   * - metric
     - +0.267
     - -0.029
     - 0.295
   * - sequence generator
     - +0.266
     - +0.008
     - 0.259
   * - SRAM read
     - +0.069
     - +0.046
     - 0.023
   * - accumulator loop
     - +0.358
     - +0.076
     - 0.282
   * - lane
     - +0.386
     - +0.230
     - 0.156
   * - port
     - +0.505
     - +0.382
     - 0.123
   * - register file read
     - +1.210
     - +1.093
     - 0.116
   * - scan hop
     - +48.08
     - +48.07
     - 0.006

Hold loses 20 to 55 ps per class at 0.1.4 and stays positive everywhere.
The thinnest are a scan hop into ``u_metric`` (+0.009 ns, fast), an SRAM
input (+0.019 ns) and, in shift mode, the removal check of ``rst_pic_n`` at
its synchronizer (+0.008 ns), all under the last stage's 40 ps margin.

What follows
------------

The flow now repairs on both revisions: placement, the clock tree, global
route, the ECO and the last stage load revision 0.1.4 at slow and fast as
corners of their own beside sign-off's (``repair_corners`` in
``flow/config.tcl``), so each repair closes the worse revision. The
failing classes are logic paths that sizing and buffering can recover.
``make signoff`` now runs the check after sign-off and fails when any
slack at 0.1.4 is negative.

The release 1.1 figures of the SRAM read registers
(``release_1_1_sram_read.txt``) and of the models against derated flat
timing (``release_1_1_derates.txt``) are kept here as the before side of
release 1.2.
