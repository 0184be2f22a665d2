Trial placement at commit 3cc07a2
=================================

This is the placement the trial-netlist work closes on: the full RTL with
two lanes, the 2,204.16 by 1,375.92 um core of ``runs/outline``, scan flops,
setup repair and the chains stitched. It was made with ``make place
check-floorplan scan check-scan early THREADS=8`` in ``build/pic`` on the
committed files, and ``make pictures`` drew the two pictures from its
``4_place.odb``.

.. image:: placed.png

Each colour is one unit (``scripts/layout_pictures.py`` prints the legend),
and the outlined boxes are the eight SRAMs. The density picture uses bins of
55 sites by 7 rows, blue for empty and dark red for 90% and over, and peaks
at 102% in one bin.

.. image:: placed_density.png

Results
-------

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner,
with 5% OCV, 0.25 ns setup uncertainty, ideal clocks and placement
parasitics, from ``build/pic/reports/4_place.txt``.

==============================  ===============
Figure                          Value
==============================  ===============
Setup WNS                       +0.454 ns
Setup TNS                       0
Hold WNS (before hold repair)   -0.282 ns
Standard cells                  62,610
Standard-cell area              1,017,450 um2
Utilization (plan definition)   50.3%
Register file area              119,378 um2
Register file read slack        +2.176 ns
Scan chains                     7 x 1,153 on clk_pic, 373 on clk_ring
==============================  ===============

.. code-block:: text

   utilization by band
     band                                cells um2     rows um2     util
     stream channel and south strip         382047       789779    48.4%
     center strip corridor                   65594       118444    55.4%
     lane channel and north strip           569809      1113200    51.2%

   worst setup endpoints (slow)
   u_cancel.partial_in_phase[40]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.529    7.075    0.454 (MET)
   u_cancel.partial_in_phase[41]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.529    7.075    0.454 (MET)
   u_grid[2].u_wrapper.read_data[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.551    6.893    0.658 (MET)
   u_grid[0].u_wrapper.read_data[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.548    6.887    0.661 (MET)
   u_grid[1].u_wrapper.read_data[11]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.549    6.887    0.666 (MET)

The floorplan check passed 22 of 22 items, the shift simulation flushed all
eight chains, and the early sign-off run passed lock, sdc, constrained and
exceptions in both modes (44,036 timed endpoints, 16 exceptions).

The placement does not follow the plan inside the bands: the register file
sits west of the lane channel's center, and part of ``u_cancel`` lies in the
center corridor. Nothing steers units to places yet. Hold misses only at the
SRAM data inputs, which the clock tree stage repairs.
