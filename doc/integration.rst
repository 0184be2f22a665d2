Boxtel-PIC integration notes
============================

Boxtel-PIC is delivered as one flat block, ``pic``, with GDS, LEF, a netlist,
an SDC per mode (``func`` and ``shift``) and slow and fast Liberty models.
These notes cover what the modem top must provide and respect. The ports and
the ring protocol are specified in the interface document (Boxtel-PIC
interface).

Hand-off files
--------------

``make signoff`` builds every file below from a clean checkout, in
``build/pic`` unless ``BUILD`` is given.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``final.gds``
     - layout with the kit's cell and SRAM layouts merged, top cell ``pic``
   * - ``views/pic.lef``
     - abstract of the routed layout, pins and obstructions
   * - ``final.v``
     - netlist without fill cells
   * - ``final.spef``
     - parasitics extracted with the kit's rule set
   * - ``views/pic_slow.lib``, ``views/pic_fast.lib``
     - timing models at the slow and fast corners, each written in a session
       of its own
   * - ``constraints/pic.func.sdc``, ``constraints/pic.shift.sdc``
     - constraints by mode

The die is 2,202.72 by 1,383.48 um (core 2,182.56 by 1,360.80 um), fixed
at RTL freeze.

Placement and power
-------------------

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, and
the top joins them from TopMetal2 with its own grid. The block draws nothing
on TopMetal2, so the top's straps may cross it freely, keeping the kit's
TopMetal2 spacing (TM2.bR) between its own lines. Signal pins are on Metal2
and Metal3 at the edges: the RE input on the west edge, the RE output on the
east edge, and the strobe, the ring, the clocks, the resets and the test
ports on the south edge. The static drop limit of 2% per rail is the block's
share; the top's own drop adds to it.

Clocks and resets
-----------------

``clk_pic`` (122.88 MHz) and ``clk_ring`` (20 MHz) are asynchronous and are
timed apart, with each crossing bounded inside the block. Both resets are
asserted asynchronously and released through synchronizers in the block, so
the top may drive them from any source. Each must be held low for at least
150 ns. The port budgets in the SDC count from the mean clock arrival at the
block's port registers, as the Liberty models do.

Interfaces
----------

The RE input has no ready signal: the FFT must deliver RE 1,007 of each
subframe no later than 1,400 ``clk_pic`` cycles after its strobe, and the
frame timer must keep accepted strobes at least 2,048 cycles apart (its usual
spacing is 122,880). The output is an AXI4-Stream master that may be stalled
for any time; a subframe that finds both grid halves busy is counted and not
output. A configuration written over the ring is applied at the first
accepted strobe at least 400 ``clk_pic`` cycles after it reaches the block,
so the ring controller writes ``next_sf`` for that strobe.

Test
----

In ``shift`` mode ``scan_mode`` and ``scan_en`` are high and both clocks run
at 25 MHz. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains
0 to 6 on ``clk_pic`` and chain 7 on ``clk_ring``. The SRAMs' BIST ports are
tied off inside the block.
