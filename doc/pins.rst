.. Generated from the final layout by scripts/pin_table.tcl (make pin-table). Do not edit.

Pins of the block
=================

The block ``pic`` is 2157.60 by 1357.02 um. Positions are pin centres
in um from the south-west corner of the die, along the side that the pin touches, and sizes
give the width along that side before the depth into the die. The supply pins are vertical
straps over the core, given by width and length.

A bus takes one row where its bits are consecutive on one side. Its index order says whether
the bit number grows or shrinks with the position. Where the order is mixed, the LEF gives
each bit's place.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Layer
     - Position (um)
     - Size (um)
     - Index order
   * - ``s_axis_re_tdata[31:0]``
     - input
     - west
     - Metal3
     - y 461.58 to 530.88
     - 0.20 by 0.72
     - mixed
   * - ``s_axis_re_tvalid``
     - input
     - west
     - Metal3
     - y 497.28
     - 0.20 by 0.72
     -
   * - ``s_axis_re_tlast``
     - input
     - west
     - Metal3
     - y 524.58
     - 0.20 by 0.72
     -
   * - ``m_axis_re_tdata[31:0]``
     - output
     - east
     - Metal3
     - y 434.28 to 505.68
     - 0.20 by 0.72
     - mixed
   * - ``m_axis_re_tvalid``
     - output
     - east
     - Metal3
     - y 436.38
     - 0.20 by 0.72
     -
   * - ``m_axis_re_tready``
     - input
     - east
     - Metal3
     - y 438.48
     - 0.20 by 0.72
     -
   * - ``m_axis_re_tlast``
     - output
     - east
     - Metal3
     - y 440.58
     - 0.20 by 0.72
     -
   * - ``clk_pic``
     - input
     - south
     - Metal2
     - x 1055.52
     - 0.20 by 0.72
     -
   * - ``scan_in[7:0]``
     - input
     - south
     - Metal2
     - x 1057.92 to 1074.72
     - 0.20 by 0.72
     - ascending
   * - ``clk_ring``
     - input
     - south
     - Metal2
     - x 1077.12
     - 0.20 by 0.72
     -
   * - ``scan_out[7:0]``
     - output
     - south
     - Metal2
     - x 1079.52 to 1120.32
     - 0.20 by 0.72
     - mixed
   * - ``scan_mode``
     - input
     - south
     - Metal2
     - x 1084.32
     - 0.20 by 0.72
     -
   * - ``scan_en``
     - input
     - south
     - Metal2
     - x 1086.72
     - 0.20 by 0.72
     -
   * - ``ring_update``
     - input
     - south
     - Metal2
     - x 1091.52
     - 0.20 by 0.72
     -
   * - ``ring_shift``
     - input
     - south
     - Metal2
     - x 1093.92
     - 0.20 by 0.72
     -
   * - ``ring_in``
     - input
     - south
     - Metal2
     - x 1096.32
     - 0.20 by 0.72
     -
   * - ``ring_out``
     - output
     - south
     - Metal2
     - x 1101.12
     - 0.20 by 0.72
     -
   * - ``sf_strobe``
     - input
     - south
     - Metal2
     - x 1103.52
     - 0.20 by 0.72
     -
   * - ``ring_capture``
     - input
     - south
     - Metal2
     - x 1110.72
     - 0.20 by 0.72
     -
   * - ``rst_pic_n``
     - input
     - south
     - Metal2
     - x 1113.12
     - 0.20 by 0.72
     -
   * - ``rst_ring_n``
     - input
     - south
     - Metal2
     - x 1117.92
     - 0.20 by 0.72
     -
   * - ``VSS``
     - inout
     - core
     - TopMetal1
     - x 39.30 to 2080.50, 28 straps
     - 2.20 by 1334.78
     -
   * - ``VDD``
     - inout
     - core
     - TopMetal1
     - x 77.10 to 2118.30, 28 straps
     - 2.20 by 1334.78
     -
