First placement of the full RTL
===============================

We ran the flow from synthesis to detailed placement on the complete RTL
with ``make place`` (4 threads) and then ``make check-floorplan`` and
``make early``. Synthesis took 37 s, the floorplan 14 s, the power grid 11 s
and placement 322 s.

.. image:: placed.png

.. image:: placed_density.png

The pictures show the standard cells by unit and their density, made by
``make pictures`` from this run's database. The colours are listed in the
record of the resized outline.

The first try stopped in detailed placement (``DPL-0036``, 328 cells of
``u_ctrl``, ``u_seq_gen`` and ``u_ring`` left unplaced). The south corridor
had a partial blockage of 50%, and the cells behind the south pins had
nowhere else to go, while the global placer worked to a target density of
0.60 against a utilization of 72%. We removed the blockage from the south
corridor, kept it on the center corridor, and raised the target density to
the utilization plus 0.10. The second try placed every cell.

Results
-------

Figures are from ``build/pic/reports/4_place.txt`` at the slow corner with
5% OCV and 0.25 ns of setup uncertainty, on placement parasitics with ideal
clocks. Hold is at the fast corner before any hold repair.

=============================  ===========  =============
Figure                         Floorplan    Placed
=============================  ===========  =============
Detailed placement             n/a          legal
Setup WNS                      n/a          -2.870 ns
Setup TNS                      n/a          -113.6 ns
Hold WNS                       n/a          -0.286 ns
Standard cells                 57,427       66,370
Standard-cell area             957,771 um2  1,029,061 um2
Utilization (plan definition)  71.7%        77.1%
Register file area             120,516 um2  120,516 um2
Register file read slack       0.508 ns     0.432 ns
=============================  ===========  =============

The floorplan column is before placement and buffering, so its setup
figures are not meaningful.

Synthesis gives 52,608 cells and 0.81 mm2, of which 7,937 flops hold
0.39 mm2. The plan expects 31,000 cells, about 5,800 flops and 0.67 mm2.
Scan flops take 0.50 mm2 after replacement, tie cells 35,000 um2 (3,869
tie-high cells hold the reset pins of flops that the RTL does not reset) and
buffers 75,000 um2. The floorplan check therefore fails on utilization
(77.1% against 46.9% +- 3 before the clock tree), and every other floorplan
and scan item passes.

==========================================  ======
Unit                                         Cells
==========================================  ======
``u_lane`` (2 lanes)                        13,704
``u_cancel``                                 8,818
``u_metric``                                 6,289
``u_pilot_rf``                               5,487
``u_bank_sched``                             3,934
``u_seq_gen``                                3,906
``u_pilot_extract``                          3,557
``u_ctrl``                                   2,253
``u_re_out``                                 1,855
``u_phasor_gen``                             1,359
``u_ring``                                   1,278
``u_re_in``                                  1,115
``u_grid_ctrl``                                624
SRAM wrappers                                2,716
Top level, synchronizers, buffers, ties      9,475
==========================================  ======

The five worst setup endpoints all end in ``u_cancel.cancel_address``
(slack -2.870 to -2.771 ns). The worst path starts at
``u_ctrl.cfg_cells[11]`` and passes eleven levels of logic and buffers in
``u_cancel``:

.. code-block:: text

   u_cancel.cancel_address[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.488   10.358   -2.870 (VIOLATED)
   u_cancel.cancel_address[1]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.474   10.341   -2.868 (VIOLATED)
   u_cancel.cancel_address[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.473   10.337   -2.864 (VIOLATED)
   u_cancel.cancel_address[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.483   10.340   -2.858 (VIOLATED)
   u_cancel.cancel_address[4]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.501   10.272   -2.771 (VIOLATED)

``signoff run signoff/pic.toml --early build/pic/4_place.odb`` passed lock,
constrained, sdc and exceptions in both modes (41,770 timed endpoints, 14
exceptions, longest bound 8.138 ns).

Not checked
-----------

Scan chains are not stitched, so each scan input takes its own flop's
output and ``scan_in`` drives nothing. The corridor blockage kept the center
corridor nearly empty, which was not meant at 50% and is not yet
understood. No timing repair was run, so the slack above is before repair.
