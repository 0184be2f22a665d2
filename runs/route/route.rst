Clock tree and global route on the trial outline
================================================

The trial placement (``runs/trial``, commit 3cc07a2) was taken through the
clock tree with ``make cts THREADS=8`` and through global routing with the
settings of ``flow/backend_config.tcl``. Timing is setup at the slow corner
and hold at the fast corner with propagated clocks, on placement
parasitics after the tree and on global-route parasitics after routing.

The first global route, with ten congestion rounds, left 546 tiles over
capacity, every one vertical and over ``u_acc_bank[3]`` (x 1,600 to
1,900 um, y 500 to 800 um):

.. code-block:: text

   FLOW FAIL: global route left 546 congested tiles (see 6_grt_congestion.rpt)
   violation type: Vertical congestion
       srcs: net:u_cancel.rotated\[40\]
       comment: capacity:0 usage:1 overflow:1

No vertical track crosses an SRAM, since Metal1 to Metal4 are blocked and
Metal5 is horizontal, and part of the canceller sits north of the center
strip. Fencing the units into their bands broke setup by 2.9 ns
(``runs/fence``). The same database with sixty congestion rounds routed
with no overflow, so the nets found their detours through the corridors:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          394949        146989           37.22%             0 /  0 /  0
   Metal3          463794        230243           49.64%             0 /  0 /  0
   Metal4          481362         20668            4.29%             0 /  0 /  0
   Metal5          574214         84262           14.67%             0 /  0 /  0
   Total          1914319        482162           25.19%             0 /  0 /  0

==============================  ==============  ==============
Figure                          After the tree  Global route
==============================  ==============  ==============
Setup WNS (slow)                +0.285 ns       -0.021 ns
Setup TNS (slow)                0               -0.027 ns
Hold WNS (fast)                 +0.049 ns       +0.050 ns
Standard cells                  65,831          65,968
Standard-cell area              1,093,621 um2   1,095,542 um2
Utilization (plan definition)   54.1%           54.2%
Register file read slack        +1.804 ns       +1.277 ns
Congested tiles                 n/a             0
Antenna nets                    n/a             0
==============================  ==============  ==============

The clock tree is the tool's tree with Liberty's fanout limit of 8, the
root buffer beside the south clock pin, and the SRAM clock pins on their
own branch taken from a tap of the register tree. It is not the plan's
hand-built trunk through the corridors. Global routing took about 5
minutes at 4 threads. The global route ran on a copy of ``5_cts.odb`` in a
scratch folder with the congestion rounds raised, which the committed
settings now carry.
