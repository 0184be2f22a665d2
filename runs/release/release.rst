Release 1.0
===========

The release run rebuilt the block from a fresh clone with an empty
``build/`` and an empty HOME, with ``make signoff THREADS=12
ROUTE_THREADS=12 SIGNOFF_FLAGS=--record``, which also builds the hand-off set
and runs its checks. Two earlier starts on the way there decided the last
stage's final form, and are recorded first.

First start, 87e7818
--------------------

The first start carried the flow's switch to sign-off's cell Liberty
(``runs/correlation``) and the hold repair in the last stage. With the
flow now reading the same tables as sign-off, the stages before the ECO
no longer had the 0.1.4 tables' extra pessimism as hidden margin, and the
ECO ended short:

.. list-table:: First start, flow figures at sign-off's corner scales
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - global route
     - +0.025
     - +0.028
   * - detailed route (unscaled)
     - -0.310
     - -0.104
   * - ECO start
     - -0.828
     - -0.083
   * - ECO end, every signal routed again
     - -0.022
     - -0.053

The worst setup path after the ECO was ``u_grid[0]``'s read data through
three wire buffers from the SRAM output (-0.022 ns, the only failing
endpoint). The last stage of 87e7818 repaired hold only, so the run was
stopped there. Commit 1e5fef2 adds setup repair to the last stage, ahead of
hold, with 0.02 ns on its slow corner, which already carries 5% more
capacitance than sign-off's.

One round of the last stage
---------------------------

The last stage of 1e5fef2 was run on the first start's ECO database
(``build/exp2``, 3 threads):

.. code-block:: text

   round 1, nets buffered: 11
   [INFO RSZ-0094] Found 28 endpoints with setup violations.
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   nets routed again 52, 41 of them changed by setup and hold repair
   router violations 0
   setup WNS (slow)                    0.060 ns
   hold WNS (fast)                    -0.006 ns

Setup was met, but ``u_grid[2].u_wrapper.u_sram/A_DIN[3]`` ended 6 ps short
of hold. The stage had put a ``sg13g2_buf_8`` on that net for slew, and the
buffer's new output net had no extracted wire while hold was repaired, so
the path looked slower than it routed. Commit 9cb1c26 lets the stage run a
second round, in a session of its own on the first round's extraction,
wherever the first leaves setup below zero or hold below 20 ps. On the same
database the second round found the one endpoint, added one hold buffer,
routed two nets and ended at +0.0596 ns setup and +0.0443 ns hold
(``build/exp3``). The second start, at 1e5fef2, was stopped in its ECO once
this was known.

Release run, 9cb1c26
--------------------

``make signoff THREADS=12 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` on a
fresh clone of 9cb1c26, with an empty ``build/`` and an empty HOME, took 107
minutes. The stages up to the ECO gave the first start's figures exactly.
The last stage ran both rounds:

.. code-block:: text

   round 1, nets routed again 52, 11 buffered for slew or load, 41 changed by setup and hold repair
   round 1, extracted: setup 0.0596 ns, hold -0.0063 ns
   round 2, nets routed again 2, 0 buffered for slew or load, 2 changed by setup and hold repair
   round 2, extracted: setup 0.0596 ns, hold 0.0443 ns
   router violations 0
   antenna nets 0

Sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        42 of 42 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 189 s
   PASS  lvs          11 of 11 items passed, 565 s
   PASS  drc          3 of 3 items passed, 1953 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone. In the project's
working tree ``signoff run --only lock`` passes with the outline goal (``die_area_um2`` at most 3,047,420 um2), and the goal
itself passed in this run at 3,047,419 um2.

Then the hand-off set and its checks:

.. code-block:: text

   HANDOFF-LEF PASS: outline, pins, labels, antenna figures and obstructions agree with the GDS
   PIN-TABLE PASS: doc/pins.rst matches build/pic/final.odb (23 rows)
   mode   corner     setup  sign-off      diff      hold  sign-off      diff    budget  check  no RC
   func   slow      0.0596    0.0596    0.0000    0.0488    0.0488    0.0000    0.0008      0      0
   func   fast      2.5178    2.5221   -0.0042    0.0443    0.0443    0.0000    0.0042      0      0
   shift  slow      6.2145    6.2145    0.0000    0.0488    0.0488    0.0000    0.0008      0      0
   shift  fast      7.4593    7.4593    0.0000    0.0443    0.0443   -0.0000    0.0042      0      0
   HANDOFF-READBACK PASS
   slow: 350 figures, 0 outside 0.0050 ns, worst -0.0004 ns at scan_out[2] max rise (clk_pic rise)
   fast: 350 figures, 0 outside 0.0050 ns, worst -0.0004 ns at scan_out[0] max rise (clk_pic rise)
   HANDOFF-LIBERTY PASS
   CAUGHT lef_antenna: HANDOFF-LEF FAIL: LEF output ring_out has no ANTENNADIFFAREA
   CAUGHT lef_pin: HANDOFF-LEF FAIL: LEF pin m_axis_re_tdata[3] at (2202,475.68;2202.72,475.88) on Metal3 meets no GDS pin shape and 3 more
   CAUGHT readback_clock: HANDOFF-READBACK FAIL: func slow: build/pic/handoff_faults/readback_clock/handoff/pic.func.sdc: get_clocks clk_ring matches nothing
   CAUGHT liberty_corner: HANDOFF-LIBERTY FAIL: 350 problems, first fast: m_axis_re_tlast max fall (clk_pic rise) model 2.8163 ns, flat 1.1616 ns
   CAUGHT pin_table: PIN-TABLE FAIL: build/pic/handoff_faults/pin_table/pins.rst differs from build/pic/final.odb at line 78:      - x 863.92
   make signoff failed: check-clock

The project's own checks passed on the same layout (TopMetal2, floorplan at
56.0%, scan shift of all eight chains on ``final.v``, four-state) but for the
clock check, whose SRAM lead band ``u_acc_bank[2]`` misses by 7 ps
(``FAIL SRAM u_acc_bank\[2\].u_wrapper.u_sram arrival 1.944 ns, lead 0.343
ns``). The miss stands in ``signoff/pending``. The sign-off timing of that
bank's paths passes, and the lead is a design target of the clock tree, not
a limit of the specification's. So ``make signoff`` exits with an error,
as it must while a project check fails.

.. list-table:: Before and after (sign-off figures)
   :header-rows: 1

   * - Figure
     - 58bdf81 (signed off before)
     - 9cb1c26 (release)
   * - Setup slack, func, slow
     - +0.151 ns
     - +0.060 ns
   * - Hold slack, fast, both modes
     - +0.006 ns
     - +0.044 ns
   * - Flow's final figures against sign-off
     - -0.007 and -0.014 ns against +0.151 and +0.006
     - equal
   * - Clock-pin slew, typical
     - 116.0 ps
     - 141.1 ps
   * - Port skew, ``clk_pic`` slow
     - 0.349 ns
     - 0.462 ns
   * - Clock skew, slow
     - 0.783 ns
     - 0.727 ns
   * - IR drop, VDD and VSS
     - 0.079% and 0.105%
     - 0.095% and 0.111%
   * - Power, workload
     - 57.04 mW
     - 57.29 mW
   * - Cells at synthesis, placed
     - 51,001 and 66,204
     - 50,988 and 66,035
   * - Cell area, utilization
     - 1,100,350 um2, 56.2%
     - 1,096,897 um2, 56.0%

Setup slack is smaller than before because the flow no longer closes
against the slower 0.1.4 tables. The flow now reads what sign-off reads, so
its 60 ps are sign-off's 60 ps.

Worst paths
-----------

``runs/release/worst_paths.txt`` (``make worst-paths``) holds the three worst
setup paths (``func``, slow) and the three worst hold paths (fast) of the
release sign-off.

.. list-table::
   :header-rows: 1

   * - Path
     - Class
     - Slack
     - What limits it, and what would be tried next
   * - ``u_grid[0]`` ``A_DOUT[15]`` to ``read_data[15]``
     - SRAM output
     - +0.060 ns
     - The SRAM's 6.78 ns clock-to-output and three wire buffers (0.82 ns)
       across the grid strip to the register; its clock leads the capture
       register by 0.27 ns. Next: a larger lead for ``u_grid[0]`` alone, or
       the read registers placed at the macro's pin edge.
   * - ``u_grid[0]`` ``A_DOUT[13]`` to ``read_data[13]``
     - SRAM output
     - +0.114 ns
     - The same path class, one bit over.
   * - ``u_grid[0]`` ``A_DOUT[18]`` to ``read_data[18]``
     - SRAM output
     - +0.166 ns
     - The same path class.
   * - ``u_acc_bank[2]`` ``request_data[49]`` to ``A_DIN[49]``
     - SRAM input
     - +0.044 ns
     - The repair's 40 ps margin. The register is next to the pin, and the
       SRAM's clock arrives 0.09 ns before the register's. Nothing needed
       at the block, but the top's fill over the block can move it.
   * - ``u_re_in.write_data[24]`` to ``grid_write_data[24]``
     - RE input stage
     - +0.044 ns
     - One mux between two registers whose clocks are 0.29 ns apart at the
       fast corner; the repair's margin. Nothing needed.
   * - ``u_acc_bank[2]`` ``request_data[55]`` to ``A_DIN[55]``
     - SRAM input
     - +0.046 ns
     - As the first hold path.

Not run
-------

The flow's planted faults (``make flow-faults``) were not run again on this
layout; they were caught on earlier layouts (``runs/closure``). The clock
check with its new figures caught its two planted faults (``sh
flow/faults.sh clock_slew sram_lead``) on the layout of 58bdf81, and failed
as it should on a missing corner parasitics file and on an SDC that left
fewer than 100 setup paths. The density of the release layout was read with
the kit's density deck apart from the sign-off run (integration notes, Fill
and density). CI (``.ci/run``) ran on a clean clone of the landing commit.
