Units fenced to their bands during global placement
===================================================

The first clock tree on the trial placement (commit 3cc07a2) met setup
(+0.285 ns at the slow corner, hold +0.049 ns, utilization 54.1% after the
tree), but global routing left 546 tiles over capacity, every one of them
vertical and over ``u_acc_bank[3]`` (x 1,600 to 1,900 um, y 500 to 800 um):

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_cancel.rotated\[40\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (1677.6000, 561.6000) - (1684.8000, 568.8000) on Layer -

The macros block Metal1 to Metal4 and Metal5 runs horizontally, so no
vertical track crosses an SRAM. The trial picture shows why nets want to:
part of ``u_canceller`` landed in the lane channel east of the file and
part in the stream channel, so its own nets cross the center strip.

We tried keeping every unit in its band with two fences during global
placement (stream units south of the center strip, lane units north of it,
the center corridor left to the top-level cells), removed again before
repair and legalization. The units then stayed in their bands, but the
stream channel rose to 59.7% while the corridor emptied, and setup fell
from +0.454 ns to -2.893 ns at placement, because the canceller's reads of
the accumulator banks now cross the whole lane channel and the center strip
in one cycle.

==============================  =============  =============
Figure (placed, ideal clocks)   Trial          Fenced
==============================  =============  =============
Setup WNS                       +0.454 ns      -2.893 ns
Setup TNS                       0              -380.8 ns
Hold WNS                        -0.282 ns      -0.290 ns
Cell area                       1,017,450 um2  1,061,954 um2
Stream channel utilization      48.4%          59.7%
Center corridor utilization     55.4%          8.3%
==============================  =============  =============

.. image:: placed.png

The fences were not kept. Keeping the canceller in the stream channel needs
transport registers on its accumulator read path (a change to
``pic_cancel`` and its read latency), which is the next RTL change for
routing. The run was made with ``make place THREADS=8`` on 3cc07a2 with the
fence added to ``flow/place.tcl``; its database is not kept.
