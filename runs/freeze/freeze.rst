RTL freeze and the final outline
================================

The whole sign-off run on the routed trial (``runs/signoff``) failed on
canceller nets that detour round ``u_acc_bank[3]``: part of the canceller
had been placed north of the macro and part south of it, and no signal track
crosses an SRAM. Fencing every unit to its band had cost 2.9 ns at placement
(``runs/fence``), because the canceller's accumulator reads then crossed the
lane channel and the center strip in one cycle. This run makes the RTL
change that the trial called for, freezes the RTL, and fixes the outline
from the trial's area after the clock tree. Every figure below is from
``build/pic/reports`` of ``make`` at 6 threads (8 and 10 for routing), on
the RTL and flow of the commit that adds this record.

RTL change
----------

``pic_bank_sched`` registers the canceller's word once more after the bank
select, and ``pic_cancel`` takes it one edge later (``ACC_READ_LATENCY`` of
5). The way from the north banks to the stream channel therefore has a
cycle of its own through the center corridor. The cancel pass grows by one
cycle. The update engine's unit bench now expects the word four cycles after
the request, and ``signoff run --only lock,design,bench`` passed all ten
bench runs on the new RTL (``build/signoff/rtl1``). Synthesis gives 51,009
cells and 807,919 um2, against 50,781 cells before.

This is the RTL freeze. Any later RTL change needs a reason from a report,
a review or a failing test.

Outline
-------

The routed trial held 1,093,621 um2 of standard cells after the clock tree
and its repair (``runs/route``), 7.5% over its placed 1,017,450 um2. The
outline comes from that figure, with about 3,000 um2 for the new register
(57 scan flops).

======================================  ===============
Figure                                  Value
======================================  ===============
Cells after the tree, trial             1,093,621 um2
Transport register                      about 3,000 um2
Free core needed at 56%                 1,958,200 um2
Macros, halos and cut rows              1,011,300 um2
Core needed                             2,969,500 um2
Core, 360 rows by 4,547 sites           2,182.56 x 1,360.80 um (1.604:1)
Free core measured                      1,958,703 um2
Die                                     2,202.72 x 1,383.48 um, 3,047,417 um2
======================================  ===============

The strips keep their places, and each channel gives up two rows (stream
channel 325.08 um, lane channel 461.70 um). The floorplan check now holds
the placed cells to 56% / 1.075 = 52.1% +- 3 points, the growth that the
trial measured. This outline is used for all later runs and never grows.

Placement
---------

Three ways of keeping the stream units south of the center strip were
tried, each a fence during global placement only, removed before repair
and legalization.

The canceller alone, fenced to the middle of the stream channel, placed at
+0.618 ns and built its tree at +0.280 ns. At global route the extraction
was the one split round an SRAM, this time ``u_acc_bank[2]``, and two of its
nets carried 119 and 172 fF:

.. code-block:: text

       4    0.119    1.515    1.216    5.353 ^ u_pilot_extract.g43/Y (sg13g2_nor2_1)
       4    0.172    2.178    1.752    8.973 ^ u_pilot_extract.g167/Y (sg13g2_nor2_1)
                                      -1.973   slack (VIOLATED)

The repair then stopped in the incremental global route:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (112, 68) usage=65535 limit=3400

One fence for all stream units over the stream channel, the south corridor
and the lower half of the center corridor did not converge (``Revert to
iter: 418 overflow: 0.194``), left holes along the channel's ends and placed
at -2.872 ns in the sequence generator (``stream_fence.png``).

Two fences were kept: the canceller in the middle of the stream channel at
a density of 0.65 (722.9 by 304.8 um), and the input stage, the sequence
generator and the extraction in the stream channel west of it (729.8 by
304.8 um for 141,864 um2). Global placement reports a divergence in one
region and reverts to its best snapshot at an overflow of 0.191, but the
units stay in their bands and the worst endpoint is an SRAM read under
ideal clocks, which the SRAM clock lead covers.

.. image:: placed.png

Global route now runs its repair on the first route's parasitics and then
routes the block again in full, which avoids GRT-0228.

.. list-table::
   :header-rows: 1

   * - Figure
     - Canceller fence only
     - Two fences, placed
     - After the tree
     - Global route
   * - Setup WNS (slow)
     - +0.618 ns placed, -1.973 ns at global route
     - +0.079 ns
     - +0.188 ns
     - -0.177 ns
   * - Setup TNS (slow)
     - -511.7 ns at global route
     - 0
     - 0
     - -0.744 ns
   * - Hold WNS (fast)
     - +0.050 ns after the tree
     - -0.284 ns
     - +0.050 ns
     - +0.032 ns
   * - Standard-cell area
     - 
     - 1,025,265 um2
     - 1,094,027 um2
     - 1,095,266 um2
   * - Utilization (plan definition)
     - 56.1% after the tree
     - 52.3%
     - 55.9%
     - 55.9%
   * - Register file area and read slack
     - 131,056 um2, +1.352 ns after the tree
     - 119,378 um2, +1.613 ns
     - 130,675 um2, +1.246 ns
     - 130,675 um2, +0.537 ns
   * - Congested tiles, antenna nets
     - 0 at the first route
     - 
     - 
     - 0, 0

Band utilization of the kept placement is 60.6% in the stream channel,
56.5% in the center corridor and 46.1% in the lane channel. The SRAM clock
pins lead the register mean (2.288 ns) by 0.447 to 0.568 ns after the tree.
