Center corridor without a blockage
==================================

The runs on the resized outline left the center corridor between
``u_acc_bank[2]`` and ``u_acc_bank[3]`` empty, although its blockage allowed
50%, and packed the cells above and below it at over 90% (see the density
maps of ``runs/outline`` and ``runs/retimed``). The global placer does fill
a partial blockage to its density: it counted 60,383 um2 of the corridor's
118,444 um2 of rows as fixed area (``GPL-0017`` with and without the
blockage, 1,071,708 against 1,011,325 um2). Detailed placement then treats
the blockage as full and moves those cells out, which shows in its
displacement:

.. code-block:: text

   with the blockage        total displacement     361766.2 u
                            max displacement          167.7 u
   without                  total displacement     149168.9 u
                            max displacement           55.6 u

The same had stopped the first try of the first placement, where a partial
blockage over the south corridor left 328 cells with no legal site. With
``-soft`` the global placer counted the same fixed area, and we stopped that
run there.

We removed the blockage. The placer's target density (the utilization plus
0.10, at least 0.60) now keeps the corridor near 55%, which leaves room for
the clock trunk and the traffic between the channels. We also set the band
heights again with the north corridor, which lies between ``u_acc_bank[0]``
and ``u_acc_bank[1]`` and had been left out, counted to the lane channel and
the center corridor shared by both. The stream channel grows from 86 to 88
rows (332.64 um) and the lane channel shrinks to 469.32 um.

Results
-------

The experiment reused the netlist of the second retimed run (RTL sha256
b86320ea) with the 86-row channel. The final run is ``make check-floorplan
early pictures flow-faults`` on the RTL as it stood at its start (sha256
7d12dad0, commit ffa2028 with edits in the five units being retimed).

=============================  ================  ================  ================
Figure                         Blockage          No blockage       Final run
=============================  ================  ================  ================
Stream channel                 86 rows           86 rows           88 rows
Synthesis area                 787,369 um2       787,369 um2       803,395 um2
Setup WNS before repair        -1.540 ns         -0.226 ns         0.490 ns
Setup WNS                      -0.058 ns         0.080 ns          0.490 ns
Setup TNS                      -1.016 ns         0.000 ns          0.000 ns
Hold WNS                       -0.287 ns         -0.282 ns         -0.287 ns
Standard-cell area             1,007,551 um2     1,006,134 um2     1,016,788 um2
Utilization (plan definition)  49.8%             49.8%             50.3%
Register file read slack       1.024 ns          1.218 ns          1.448 ns
Density peak (55 x 7 bins)     121%              100%              97%
Stream band                    52.9%             48.3%             48.5%
Center corridor                0.0%              54.1%             55.4%
Lane band                      53.0%             50.3%             51.0%
=============================  ================  ================  ================

Without the blockage the corridor fills to 55%, the density peak falls to
97%, and legalization moves no cell more than 22.5 um. On the final RTL no
endpoint misses setup before repair, so ``repair_timing`` found nothing to
do (``RSZ-0098``). The worst setup endpoints are now the registers behind
the grid macros' outputs, which the macros' clock lead will help once the
tree is built:

.. code-block:: text

   u_grid[1].u_wrapper.read_data[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.550    7.060    0.490 (MET)
   u_grid[2].u_wrapper.read_data[11]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.551    6.893    0.658 (MET)

Hold misses by up to 0.287 ns, again only at the SRAM data inputs. Placement
took 287 s of a 7 min 55 s make run (synthesis 45 s, floorplan 18 s, power
grid 11 s, floorplan check 6 s, early sign-off 54 s, pictures 15 s, planted
faults about 150 s).

The floorplan check passed all 22 items (utilization 50.3% against 50.9%
+- 3), ``make early`` gave SIGNOFF PARTIAL with lock, constrained, sdc and
exceptions passing (44,052 timed endpoints, 14 exceptions), and
``make flow-faults`` caught all six planted faults, the utilization fault
with ``FAIL utilization 75.3% (1016788 of 1350026 um2)``.

Layout
------

.. image:: placed.png

.. image:: placed_density.png

The pictures are of the final run, made by ``make pictures``. The colours
and bins are those of ``runs/outline``.

.. code-block:: text

   worst slack by unit
     unit                 setup ns    hold ns endpoints
     u_acc_bank              0.793     -0.287      3088
     u_bank_sched            3.373      0.171       836
     u_cancel                1.128      0.170      3260
     u_ctrl                  1.881      0.171      2164
     u_grid                  0.490     -0.208      1856
     u_lane                  0.988      0.171      3720
     u_metric                0.938      0.171      5620
     u_phasor_gen            1.625      0.169      1732
     u_pilot_extract         1.043      0.170      2124
     u_pilot_rf              2.148      0.171      5304
     u_re_out                1.167      0.171      1500
     u_seq_gen               1.940      0.172      1844

   utilization by band
     band                                cells um2     rows um2     util
     stream channel and south strip         383118       789779    48.5%
     center strip corridor                   65627       118444    55.4%
     lane channel and north strip           568043      1113200    51.0%

Not checked
-----------

The corridor's fill now depends on the placer's target density alone, so a
change of that setting changes it too. Nothing is routed yet, so the
congestion through the corridor is not known. The ``-soft`` blockage was
not taken through detailed placement.
