.. Generated from the final layout by scripts/pin_table.tcl (make pin-table). Do not edit.

Pins of the block
=================

The block ``pic`` is 2202.72 by 1383.48 um. Positions are pin centres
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
     - y 446.88 to 516.18
     - 0.20 by 0.72
     - mixed
   * - ``s_axis_re_tvalid``
     - input
     - west
     - Metal3
     - y 482.58
     - 0.20 by 0.72
     -
   * - ``s_axis_re_tlast``
     - input
     - west
     - Metal3
     - y 509.88
     - 0.20 by 0.72
     -
   * - ``m_axis_re_tdata[31:0]``
     - output
     - east
     - Metal3
     - y 444.78 to 516.18
     - 0.20 by 0.72
     - mixed
   * - ``m_axis_re_tvalid``
     - output
     - east
     - Metal3
     - y 446.88
     - 0.20 by 0.72
     -
   * - ``m_axis_re_tready``
     - input
     - east
     - Metal3
     - y 448.98
     - 0.20 by 0.72
     -
   * - ``m_axis_re_tlast``
     - output
     - east
     - Metal3
     - y 451.08
     - 0.20 by 0.72
     -
   * - ``clk_pic``
     - input
     - south
     - Metal2
     - x 853.92
     - 0.20 by 0.72
     -
   * - ``scan_in[7:0]``
     - input
     - south
     - Metal2
     - x 856.32 to 873.12
     - 0.20 by 0.72
     - ascending
   * - ``clk_ring``
     - input
     - south
     - Metal2
     - x 1079.52
     - 0.20 by 0.72
     -
   * - ``scan_out[7:0]``
     - output
     - south
     - Metal2
     - x 1081.92 to 1122.72
     - 0.20 by 0.72
     - mixed
   * - ``scan_mode``
     - input
     - south
     - Metal2
     - x 1086.72
     - 0.20 by 0.72
     -
   * - ``scan_en``
     - input
     - south
     - Metal2
     - x 1089.12
     - 0.20 by 0.72
     -
   * - ``ring_update``
     - input
     - south
     - Metal2
     - x 1093.92
     - 0.20 by 0.72
     -
   * - ``ring_shift``
     - input
     - south
     - Metal2
     - x 1096.32
     - 0.20 by 0.72
     -
   * - ``ring_in``
     - input
     - south
     - Metal2
     - x 1098.72
     - 0.20 by 0.72
     -
   * - ``ring_out``
     - output
     - south
     - Metal2
     - x 1103.52
     - 0.20 by 0.72
     -
   * - ``sf_strobe``
     - input
     - south
     - Metal2
     - x 1105.92
     - 0.20 by 0.72
     -
   * - ``ring_capture``
     - input
     - south
     - Metal2
     - x 1113.12
     - 0.20 by 0.72
     -
   * - ``rst_pic_n``
     - input
     - south
     - Metal2
     - x 1115.52
     - 0.20 by 0.72
     -
   * - ``rst_ring_n``
     - input
     - south
     - Metal2
     - x 1120.32
     - 0.20 by 0.72
     -
   * - ``VSS``
     - inout
     - core
     - TopMetal1
     - x 23.68 to 2140.48, 29 straps
     - 2.20 by 1361.24
     -
   * - ``VDD``
     - inout
     - core
     - TopMetal1
     - x 61.48 to 2178.28, 29 straps
     - 2.20 by 1361.24
     -
