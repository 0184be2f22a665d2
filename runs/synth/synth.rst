Cell count at synthesis and the number of lanes
===============================================

The lane count is set at the first synthesis to come nearest the planned
31,000 cells. We synthesized the full RTL with ``make synth`` (Yosys with
read_slang, ABC mapped for delay at 8,138 ps against the slow Liberty,
hierarchy kept for the count and flattened afterwards). The figures below
are from ``build/pic/reports/1_synth_modules.txt`` of the run on the RTL
after the timing changes to the lanes, the file, the canceller, the
sequence generator and the extraction (the run that also produced
``runs/retimed``), with two lanes. The first synthesis, before those
changes, gave 52,658 cells and 0.808 mm2.

.. list-table:: Cells by unit against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
     - Area (um2)
   * - Two lanes (``pic_lane``)
     - 9,000
     - 11,208
     - 144,340
   * - Canceller (``pic_cancel``)
     - 4,000
     - 10,090
     - 126,059
   * - Metric and winner (``pic_metric``)
     - 2,500
     - 7,554
     - 118,934
   * - Register file (``pic_pilot_rf``)
     - 2,400
     - 5,385
     - 100,638
   * - Sequence generator (``pic_seq_gen``)
     - 2,000
     - 3,752
     - 51,801
   * - Bank and grid interfaces (``pic_bank_sched`` with the valid bits,
       SRAM wrappers, ``pic_grid_ctrl``)
     - 1,800
     - 5,801
     - 73,705
   * - Phasor generator (``pic_phasor_gen``)
     - 1,500
     - 1,542
     - 30,490
   * - Ring, control, input, output and FIFO, extraction with the pilot-bit
       table
     - 3,700
     - 9,108
     - 161,694
   * - Clock gates, synchronizers, top level
     - 
     - 112
     - 3,128
   * - Synthesis buffers and inverters (counted in the units above here)
     - 4,100
     -
     -
   * - Total
     - 31,000
     - 50,781
     - 803,169

Flops take 51.5% of the area (about 8,200 flops against the 5,800 planned).
The largest differences are the metric (1,152 flops of metric registers and
their adders), the canceller (eight registered partial products so that its
multiplies close at 8.138 ns), and the file and lanes, whose read trees and
derotation were restructured for timing.

A third lane adds one pilot in flight and no update rate, and would add
about 5,600 cells for the lane and more in the file's read port, the bank
scheduler and the metric, so it would move the count further from 31,000.
``N_LANES`` therefore stays at 2.

The count is 1.64 times the plan, within the specification's limit of 1.5
times 62,000 cells at synthesis. The larger area is why the trial outline
was derived again from the placed area (``runs/outline``).
