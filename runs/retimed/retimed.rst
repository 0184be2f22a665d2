Resized outline on the retimed RTL
==================================

While the outline was resized, the RTL of ``u_cancel``, ``u_lane``,
``u_pilot_rf``, ``u_seq_gen`` and ``u_pilot_extract`` was being retimed. We
placed it twice on the resized outline (``runs/outline``), each time on the
RTL as it stood at the start of the run, on top of commit ffa2028 and not
yet committed. The runs are told apart by the sha256 of ``cat rtl/*.sv``.

Results
-------

=============================  ================  ================  ================
Figure                         ffa2028           Edits, 632466c0   Edits, b86320ea
=============================  ================  ================  ================
Synthesis area                 807,929 um2       785,684 um2       787,369 um2
Setup WNS before repair        -6.061 ns         -2.768 ns         -1.540 ns
Setup WNS                      -1.376 ns         -0.093 ns         -0.058 ns
Setup TNS                      -35.2 ns          -0.119 ns         -1.016 ns
Hold WNS                       -0.280 ns         -0.291 ns         -0.287 ns
Standard cells                 67,374            62,219            62,673
Standard-cell area             1,040,299 um2     999,261 um2       1,007,551 um2
Utilization (plan definition)  51.5%             49.4%             49.8%
Register file read slack       -0.100 ns         0.659 ns          1.024 ns
Repair buffers, longest chain  244, 26           8, 1              23, 2
Placement time                 362 s             265 s             278 s
=============================  ================  ================  ================

Setup repair now has little to do. On the second run it resized 20 cells
and inserted 23 buffers in 8 s, and five endpoints in ``u_phasor_gen`` are
left 57 to 58 ps short:

.. code-block:: text

   [INFO RSZ-0094] Found 100 endpoints with setup violations.
        final |       0 |      20 |       23 |      0 |    21 |    +0.0% |   -0.027 |       -0.1 |       -0.0 |      5 | u_cancel.product_low\[24\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

   u_phasor_gen.g_next[5].entry[21]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.465    7.523   -0.058 (VIOLATED)
   u_phasor_gen.g_next[2].entry[21]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.465    7.523   -0.057 (VIOLATED)

The phasor generator was not among the retimed units, and its worst path
goes from ``u_phasor_gen.step`` through about 25 levels of logic. The
utilization stays inside the placed band (49.8% against 50.9% +- 3), so the
outline holds for this RTL.

Hold misses by up to 0.29 ns, every one at an SRAM data input
(``u_acc_bank[3]`` ``A_DIN``), as expected before the macros' clock lead
and hold padding exist.

Layout
------

.. image:: placed.png

.. image:: placed_density.png

The pictures are of the second run, made by ``make pictures``. The colours
and bins are those of ``runs/outline``.

.. code-block:: text

   worst slack by unit
     unit                 setup ns    hold ns endpoints
     u_acc_bank              0.117     -0.287      3088
     u_bank_sched            0.464      0.173       836
     u_cancel                0.003      0.171      2328
     u_ctrl                  1.899      0.171      2164
     u_grid                  0.355     -0.211      1856
     u_lane                  0.191      0.171      3712
     u_metric                0.546      0.171      5620
     u_phasor_gen           -0.058      0.169      1732
     u_pilot_extract         0.705      0.170      2124
     u_pilot_rf              0.518      0.172      5304
     u_re_out                0.778      0.171      1500
     u_seq_gen               1.578      0.170      1844

   utilization by band
     band                                cells um2     rows um2     util
     stream channel and south strip         408891       773116    52.9%
     center strip corridor                       0       118444     0.0%
     lane channel and north strip           598659      1129863    53.0%

The two channels come out within 0.1 point of each other, so the band
heights taken from the unit areas hold. The center corridor is still empty,
and the register file sits at the west end of the lane channel rather than
at its center, with part of ``u_cancel`` at the east end of the lane channel.

Checks
------

A later ``make check-floorplan early pictures flow-faults`` found the RTL
changed again (sha256 71de51c1), but synthesis wrote the same netlist, so
the content stamps kept the placed database of the second run. On it the
floorplan check passed every item (utilization 49.8%, target 50.9% +- 3),
``make early`` gave SIGNOFF PARTIAL with lock, constrained, exceptions and
sdc passing (43,104 timed endpoints) in 56 s, and every planted fault was
caught:

.. code-block:: text

   CAUGHT unconstrained: Warning: There is 1 unconstrained endpoint.
   CAUGHT unmatched: FLOW FAIL: build/faults/unmatched/pic.func.sdc: get_ports sf_strobe_n matches nothing
   CAUGHT macro: FLOW FAIL: u_grid\[0\].u_wrapper.u_sram overlaps u_grid\[1\].u_wrapper.u_sram
   CAUGHT supply: FLOW FAIL: 8 supply pins unconnected, first {u_acc_bank\[0\].u_wrapper.u_sram/VDDARRAY!} ...
   CAUGHT floorplan: FAIL   orientation    u_grid0 R0, planned MX
   CAUGHT utilization: FAIL   utilization    74.6% (1007551 of 1350026 um2), target 50.9% +- 3.0 (placed, 56% / 1.10 for the tree, hold and repair)

The utilization fault takes away every third row, as a core too small for
the cells would.

Not checked
-----------

Both runs are on RTL that was still changing, so neither is a frozen
baseline. No clock tree, hold repair or routing was run.
