Power breakdown of release 1.3
==============================

Release 1.3 draws 57.47 mW on the sustained workload at 8.138 ns and the
typical corner. Release 1.4 aims at 51.7 mW or less, 10% below that. This
record splits the figure by cell kind, unit, clock tree level and register
group, and counts the cells that each flow stage added. Every power figure
below comes from the release 1.3 release run, sign-off of the ECO database
(``build/signoff/eco``), whose power check writes the power of every
instance. Nothing was signed off or built again for this record.

What was run
------------

``scripts/power_cells.tcl`` reads a routed database and writes one row per
instance with its kind, clock tree level, unit, clock, nearest clock gate
above it and its clock driver. Every clock pin (a pin the LEF marks as a
clock) is traced from driver to driver up to its port, through buffers and
integrated clock gates only, and every net of type CLOCK must be reached
again going down from the ports. The port net is level 0 and the first
buffer is level 1. A flop or SRAM takes the level of the net at its clock
pin. A buffer off the clock tree is a repair buffer when its name is not a
synthesis name (``g<N>`` under a unit's path), and a hold buffer when it is
a delay cell or named ``hold*``. The script fails on a cell it cannot
classify and on a clock pin it cannot trace. A unit is the first level of
an instance path that also holds registers or a macro, so the buffers that
the tree builder names after a gated net (``clkbuf_3_0_0_u_metric...``) are
top-level cells.

``scripts/power_breakdown.py`` joins that table with the sign-off run's
``power/instances.tsv`` and fails on an instance missing from either file, a
cell that differs, or a line it cannot parse. Its ``stages`` mode counts
cells by kind in the synthesis netlist and in the table of each stage
database. The release 1.3 figures were made with these commands, and the
raw tables are in ``runs/power/release_1_3``:

.. code-block:: text

   POWER_DB=build/eco/final.odb POWER_CELLS=build/power/cells_release_1_3.tsv \
       openroad -no_init -threads 2 -exit scripts/power_cells.tcl
   for stage in 2_floorplan 4_place 4_scan 5_cts 6_grt 7_drt 8_eco 8_last final; do
       POWER_DB=build/pic/$stage.odb POWER_CELLS=build/power/cells_$stage.tsv \
           openroad -no_init -threads 2 -exit scripts/power_cells.tcl
   done
   python3 scripts/power_breakdown.py power build/power/cells_release_1_3.tsv build/signoff/eco \
       runs/power/release_1_3 --clock-report build/eco/reports/check_clock.txt
   python3 scripts/power_breakdown.py stages runs/power/release_1_3 build/pic/1_synth.v \
       2_floorplan=build/power/cells_2_floorplan.tsv ... release_1_3=build/power/cells_release_1_3.tsv

Both scripts were seen to fail once on a bad input. A copy of the placed
database with one flop clocked from a NAND output stopped the first with
exit status 1 and no table:

.. code-block:: text

   POWER-CELLS FAIL: cannot trace the clock of u_cancel.cancel_done$_DFF_PN0_/CLK through u_bank_sched.g1005 (sg13g2_nand2_1)

A copy of the sign-off run with one instance taken out of
``instances.tsv``, another with the tabs of one line turned into spaces,
and a synthesis netlist with one unknown cell type stopped the second with
exit status 1:

.. code-block:: text

   POWER-BREAKDOWN FAIL: 1 instances of build/power/cells_release_1_3.tsv are missing in build/power/faults/missing/power/instances.tsv, first ['u_cancel.g1219']
   POWER-BREAKDOWN FAIL: build/power/faults/garbled/power/instances.tsv:5001: unparsed line 'u_cancel.g1218 sg13g2_o21ai_1 0.0 0.0 1.0063692240658284e-10 1.0063692240658284e-10'
   POWER-BREAKDOWN FAIL: build/power/faults/unknown_cell_synth.v:54932: unknown cell other_nand2

Sign-off figures
----------------

The power check's own lines and figures in the run's ``report.json``:

.. code-block:: text

   total: 57.47 mW on the run test=workload, mode func, corner typ_1p20V_25C
   annotated: 100 % (at least 95), of 221186 pins
   note: activity comes from a run without cell delays, so glitch power is left out
   "power_mw": 57.467477850081124,
   "internal_power_mw": 43.34781297577488,
   "switching_power_mw": 14.102807431434021,
   "leakage_power_mw": 0.01685695156855788,
   "clock_power_mw": 18.668474767790322,
   "sequential_power_mw": 25.91681464434803,
   "combinational_power_mw": 6.5696936605639245,
   "macro_power_mw": 6.312494777375832,

The instance table adds up to the sign-off total exactly, and each
sign-off group equals the sum of our kinds below to 1 uW:

==========================  ========  ==============================================
Sign-off figure             mW        Kinds
==========================  ========  ==============================================
``clock_power_mw``          18.668    clock buffers and clock gates
``sequential_power_mw``     25.917    flops
``macro_power_mw``          6.312     SRAMs
``combinational_power_mw``  6.570     logic, repair and hold buffers, ties, antennas
==========================  ========  ==============================================

By kind
-------

==================  =======  ========  =========  ======  =====
Kind                  Cells  Internal  Switching   Total  Share
==================  =======  ========  =========  ======  =====
flop                  8,520    24.803      1.108  25.917  45.1%
clock buffer          2,205    10.174      8.339  18.515  32.2%
SRAM                      8     6.295      0.015   6.312  11.0%
logic                41,865     1.315      2.705   4.025   7.0%
repair buffer         7,588     0.440      1.868   2.310   4.0%
hold buffer             691     0.172      0.062   0.235   0.4%
clock gate               76     0.148      0.005   0.154   0.3%
tie, antenna, fill   98,717     0.000      0.000   0.000   0.0%
all                 159,670    43.348     14.103  57.467   100%
==================  =======  ========  =========  ======  =====

Figures are in mW. Leakage (17 uW in all) is counted in the totals
only. Of the repair buffers, the 5,309 ``place*`` buffers of placement draw 1.626 mW
and the 525 ``wire*`` buffers 0.587 mW. The 1,579 ``fanout*`` buffers sit
on nets that hardly switch and draw 7 uW.

By unit
-------

The top level holds the clock tree, so it leads. The buffers below a
unit's clock gates are top-level cells and are shown in the last column.

===================  =======  =====  ======  =============
Unit                   Cells  Flops      mW  Gated tree mW
===================  =======  =====  ======  =============
top                  103,977      0  21.060          0.000
``u_cancel``          10,692    832   4.556          0.000
``u_ctrl``             2,220    541   2.825          0.000
``u_pilot_extract``    3,484    531   2.588          0.000
``u_metric``           6,304  1,405   2.527          0.170
``u_seq_gen``          4,048    461   2.216          0.000
``u_lane[0]``          5,322    465   2.079          0.568
``u_lane[1]``          5,322    465   2.032          0.563
``u_acc_bank[0]``        340    123   2.015          0.000
``u_acc_bank[3]``        340    123   1.983          0.000
``u_acc_bank[1]``        340    123   1.971          0.000
``u_bank_sched``       4,154    268   1.951          0.000
``u_acc_bank[2]``        340    123   1.932          0.000
``u_re_out``           1,853    375   1.928          0.000
other 11 units        10,934  2,685   5.806          0.034
===================  =======  =====  ======  =============

Clock tree
----------

The ``clk_pic`` tree has 17 levels from the port. Its 2,077 buffers are
1,750 ``sg13g2_buf_8`` and 327 ``sg13g2_buf_16``, with none of the smaller
sizes that the tree builder may also use. The 75 clock gates sit at levels
7 to 14, and 5,867 of the 8,155 clock pins (flops and SRAMs) are at level
16. The ``clk_ring`` tree has 9 levels, 128 buffers (123 ``buf_8``, 5
``buf_16``) and one gate, and draws 0.248 mW.

=====  =======  =====  ======  =====  ==========  ======
Level  Buffers  buf_8  buf_16  Gates  Clock pins  mW
=====  =======  =====  ======  =====  ==========  ======
1-6         28     16      12      0           0   0.598
7            9      3       6      2           0   0.190
8           14      6       8      1           0   0.305
9           18     10       8      1           0   0.334
10          27     18       9      3           1   0.404
11          34     29       5     17           0   0.405
12          75     55      20     23           3   0.579
13         171    148      23     20         255   0.909
14         327    307      20      8       1,117   1.929
15         384    312      72      0         752   3.190
16         958    830     128      0       5,867   9.574
17          32     16      16      0         160   0.002
=====  =======  =====  ======  =====  ==========  ======

A leaf buffer drives flop or SRAM clock pins. Nearly all clock tree power
is in the ungated part, where 652 ``buf_8`` leaves drive 4,395 clock pins
(6.7 each) at 15.5 uW per buffer:

============================  =====  =====  ======  ==========  ======  =======
``clk_pic`` buffers           Count  buf_8  buf_16  Clock pins  mW      uW each
============================  =====  =====  ======  ==========  ======  =======
leaf, ungated                   652    652       0       4,395  10.094    15.48
leaf, below a gate              712    504     208       3,760   0.874     1.23
non-leaf, ungated               329    285      44           0   6.839    20.79
non-leaf, below a gate          384    309      75           0   0.460     1.20
============================  =====  =====  ======  ==========  ======  =======

Insertion at the slow corner, from the clock check of the release run
(``build/eco/reports/check_clock.txt``) and from ``report.json``:

.. code-block:: text

   clk_pic registers 8147, insertion 2.011 to 2.747 ns, mean 2.285 ns, skew 0.736 ns
   clk_pic 1st to 99th percentile 2.098 to 2.711 ns, spread 0.613 ns
   clk_ring registers 373, insertion 1.148 to 1.412 ns, mean 1.304 ns, skew 0.264 ns
   "clock_latency_ns": 2.284731705658525,
   "clock_skew_ns": 0.7359140000000002,
   "clock_slew_ps": 96.166

Flops
-----

A flop is gated when a clock gate sits above it in the tree. An ungated
flop draws 4.8 uW and a gated one 0.9 uW:

====================  =====  ======  =======
Flops                 Count      mW  uW each
====================  =====  ======  =======
``clk_pic`` ungated   4,387  22.267    5.076
``clk_pic`` gated     3,760   3.408    0.906
``clk_ring`` ungated    280   0.240    0.858
``clk_ring`` gated       93   0.001    0.011
all                   8,520  25.917    3.042
====================  =====  ======  =======

The ungated ``clk_pic`` tree and its flops together draw 39.2 mW, 68% of
the block. The register groups of most power are all ungated except
``u_lane[0].u_unit.result`` (rank 27). A group is the instance path with
the bit indices and the synthesis suffix taken off, and the 30 first of
435 groups are in ``registers.txt``:

============================================  =====  =====  =======
Register group                                Flops  mW     uW each
============================================  =====  =====  =======
``u_pilot_extract.pilot_bits``                  384  1.619     4.22
``u_re_out.entry``                              264  1.152     4.36
``u_bank_sched.valid_bits``                     192  0.910     4.74
``u_ctrl.status_hold``                          170  0.898     5.28
``u_ctrl.loss_count``                            96  0.509     5.30
``u_pilot_extract.skid``                         80  0.456     5.70
``u_cancel.partial_quadrature``                  82  0.397     4.84
``u_cancel.partial_in_phase``                    82  0.387     4.72
``u_cancel.slot_pipe``                           75  0.386     5.15
``u_acc_bank[2].u_wrapper.request_data``         56  0.371     6.62
============================================  =====  =====  =======

Cells by stage
--------------

A cell counts as added at the first database whose table holds its name.
Cells are all instances but fill and the eight SRAMs, which gives the
50,988 cells of synthesis and the 66,287 of the final database.

=============  =========  =========  ======  ======  ======  ======  ======  ======  ======  ===========
Kind           Synthesis  Floorplan   Place    Scan     CTS     GRT     DRT     ECO    Last  Release 1.3
=============  =========  =========  ======  ======  ======  ======  ======  ======  ======  ===========
flop               8,520          0       0       0       0       0       0       0       0            0
clock gate            76          0       0       0       0       0       0       0       0            0
clock buffer           0          0       0       0   2,205       0       0       0       0            0
repair buffer          0          0   7,470      25       0      11       0      65       8            9
hold buffer            0          0       0       0     510     119       0      59       3            0
tie                   27      5,250       0       0       0       0       0       0       0            0
antenna                0          0       0       0       0      50       0      48       2            0
logic             42,365          0       0       0       0       0       0       0       0            8
added             50,988      5,250   7,470      25   2,715     180       0     172      13           17
removed                          27     508       8       0       0       0       0       0            0
cells             50,988     56,211  63,173  63,190  65,905  66,085  66,085  66,257  66,270       66,287
=============  =========  =========  ======  ======  ======  ======  ======  ======  ======  ===========

The floorplan replaces the 27 ties of synthesis by one tie per pin, and
placement removes 508 buffers of synthesis. Placement adds 5,309
``place*``, 1,558 ``fanout*``, 518 ``wire*``, 42 ``input*``, 35
``output*`` and 8 ``max*`` buffers. The ECO stage adds 63
``eco_long_net*`` buffers, and the release 1.3 ECO its eight gates and
nine buffers. Release 1.2's finish stage adds 93,377 fill cells, of which
the ECO took out 17 and put back 15. ``stages.txt`` has the counts at
every stage and the repair buffers by prefix.

Not run and not checked
-----------------------

No sign-off, flow stage or power analysis was run again, and there is no
power figure at the slow or fast corner. The activity comes from a
simulation without cell delays, so glitch power is not in any figure. The
stage counts go by instance name, so a cell that a stage removed and made
again under the same name counts once (the floorplan does this to every
flop when it swaps in the scan twin). The split between synthesis and flow
buffers rests on the names that synthesis and the repair steps give.

An ungated ``clk_pic`` flop draws 4.89 uW of internal power, 39.8 fJ per
cycle, which is almost twice the clock pin energy that the typical Liberty
gives a quiet ``sg13g2_sdfrbpq_1`` (21.1 to 21.7 fJ per cycle at 60 ps).
We did not find out which of the cell's other power groups the power
analysis adds to it, so a saving on the flops should be judged on a new
power run rather than on the Liberty alone.
