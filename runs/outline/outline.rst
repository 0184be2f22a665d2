Trial outline resized from the measured area
============================================

The first placement (``runs/place``) filled the planned 1,940.16 by
1,209.60 um core to 77.1%, because the RTL came out at 52,600 cells and
0.81 mm2 at synthesis against the 31,000 cells and 0.67 mm2 planned. We
resized the core from that run's placed area and added setup repair to the
placement stage. This run is the same RTL (commit ffa2028) on the new
outline, with ``make place`` (4 threads) followed by the floorplan check,
the early sign-off run and the pictures on its database.

Outline
-------

The first placement holds 1,029,061 um2 of cells. We allow 10% on top of
that for what is still to come, at the upper end of the usual 8 to 10%
because the outline never grows and the setup miss was large:

======================================  ==========  ===========================
Addition                                Area (um2)  Basis
======================================  ==========  ===========================
Clock tree                              20,000      about 1,150 buffers at a
                                                    fanout of 8 over 7,934 flops
Hold padding on the SRAM inputs         30,000      480 inputs, about two delay
                                                    cells each at 16 um2
Timing repair after placement and tree  50,000      5% of the placed area
Total                                   100,000     1.13 mm2 of cells
======================================  ==========  ===========================

At 56% the cells need 2.02 mm2 of free core. The macros take 0.92 mm2 and
their halos and the rows cut around them about 0.09 mm2, so the core is
3.03 mm2. At 1.6:1 in whole sites and rows that is 4,592 sites by 364 rows,
2,204.16 by 1,375.92 um. The measured free core came out at 2,021,423 um2
against 2.02 mm2 predicted.

The three SRAM strips keep their places and orientations, and the two
channels share the remaining 801.90 um of height in proportion to the placed
area of their units. The stream channel units (``u_re_in``, ``u_seq_gen``,
``u_pilot_extract``, ``u_cancel``, ``u_grid_ctrl``, ``u_re_out``,
``u_ring``, ``u_ctrl`` and the grid wrappers) hold 401,000 um2, and the lane
channel units (``u_lane``, ``u_pilot_rf``, ``u_bank_sched``, ``u_metric``,
``u_phasor_gen`` and the bank wrappers) hold 553,000 um2. With the south
corridor counted to the stream channel and half of the center corridor to
the lane channel, the stream channel gets 86 rows (325.08 um) and the lane
channel 476.82 um.

Until the clock tree is built, the floorplan check holds the placed cells to
56% / 1.10 = 50.9% +- 3 points, so that the allowance brings the final
layout to 56%.

Results
-------

Figures are from ``build/pic/reports/4_place.txt`` at the slow corner (setup)
and the fast corner (hold), with 5% OCV, ideal clocks and placement
parasitics.

=============================  =============  ==============
Figure                         First outline  This outline
=============================  =============  ==============
Core (um)                      1,940 x 1,210  2,204 x 1,376
Setup WNS before repair        -2.870 ns      -6.061 ns
Setup WNS                      n/a            -1.376 ns
Setup TNS                      -113.6 ns      -35.2 ns
Hold WNS                       -0.286 ns      -0.280 ns
Standard cells                 66,370         67,374
Standard-cell area             1,029,061 um2  1,040,299 um2
Free core area                 1,335,493 um2  2,021,423 um2
Utilization (plan definition)  77.1%          51.5%
Register file read slack       0.432 ns       -0.100 ns
=============================  =============  ==============

Setup repair (``repair_timing -setup -setup_margin 0.05``, 10 passes at
most, 10% of buffers and 70% of utilization at most) took 75 s of the 362 s
placement, resized 307 cells, inserted 244 buffers and removed 29, and added
0.2% of area. It ends with 54 failing endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 208 endpoints with setup violations.
        final |      29 |     307 |      244 |      0 |   152 |    +0.2% |   -1.266 |      -40.8 |      -30.4 |     54 | u_seq_gen.g_cell\[1\].x2\[25\]$_D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The wider core costs setup before repair (-6.061 ns against -2.870 ns),
because the lanes and the register file are spread over a channel 2.2 mm
wide. The register file read now misses by 0.100 ns.

Repair strings buffer chains, as it is known to do on this kit. The worst
path ends in 13 ``rebuffer`` cells of ``sg13g2_buf_1`` in a row, one after
another on a net of ``u_seq_gen``, and the longest such chain in the design
is 26 buffers:

.. code-block:: text

   0.126    7.074 ^ rebuffer31462/X (sg13g2_buf_1)
   0.106    7.180 ^ rebuffer31461/X (sg13g2_buf_1)
   ...
   0.106    8.346 ^ rebuffer31442/X (sg13g2_buf_1)
   repair buffers 244, longest chain 26

These chains should be removed with ``remove_buffers`` by name before the
repair after the clock tree.

Layout
------

.. image:: placed.png

Standard cells by unit, made by ``make pictures`` from the placed database,
with the macros outlined and no power grid. Lanes are red, the register file
orange, the metric yellow, the bank scheduler green, the phasor generator
light green, the canceller blue, the sequence generator purple, the
extraction cyan, the input stage teal, the output streamer pink, control and
ring brown, the SRAM wrappers dark grey and top-level buffers and ties light
grey.

.. image:: placed_density.png

Cell area per bin of 55 sites by 7 rows, in steps of 10% from dark blue
(under 10%) to dark red (90% and over). Cells count in the bin of their
center, so a bin at a dense edge can read over 100%.

.. code-block:: text

   worst slack by unit
     unit                 setup ns    hold ns endpoints
     u_acc_bank              0.084     -0.280      3088
     u_bank_sched            2.193      0.171       836
     u_cancel               -0.641      0.171      1836
     u_ctrl                  2.176      0.171      2164
     u_grid                  0.054     -0.217      1856
     u_lane                 -0.866      0.171      3304
     u_metric                0.145      0.171      5620
     u_phasor_gen            0.598      0.169      1732
     u_pilot_extract         0.111      0.171      2076
     u_pilot_rf              0.081      0.171      5296
     u_re_out                0.455      0.170      1500
     u_seq_gen              -1.376      0.171      1700

   utilization by band
     band                                cells um2     rows um2     util
     stream channel and south strip         405651       773116    52.5%
     center strip corridor                       0       118444     0.0%
     lane channel and north strip           634648      1129863    56.2%

The center corridor holds no cell at all, although its blockage allows 50%,
and the cells that would sit there are packed above and below it at over
90%. Part of ``u_cancel`` is placed at the east end of the lane channel,
away from the grid banks that it works on.

Checks
------

The floorplan check passes every item on this run:

.. code-block:: text

   PASS   utilization    51.5% (1040299 of 2021423 um2), target 50.9% +- 3.0 (placed, 56% / 1.10 for the tree, hold and repair)
   PASS   halos          10.0 um clear around 8 macros
   PASS   pins           97 ports on their planned edges

On the first placement's database it fails on utilization alone:

.. code-block:: text

   FAIL   utilization    77.1% (1029061 of 1335493 um2), target 50.9% +- 3.0 (placed, 56% / 1.10 for the tree, hold and repair)

``signoff run signoff/pic.toml --early`` on this database gave SIGNOFF
PARTIAL with lock, exceptions, constrained and sdc passing (41,770 timed
endpoints, 14 exceptions) in 48 s.

Not checked
-----------

The allowance is an estimate until the clock tree and hold repair are
built. No hold repair was run, the scan chains are not stitched, and nothing
is routed, so congestion at the corridor edges is not known. The empty
center corridor is explained, and its blockage removed, in
``runs/corridor``.
