Release 2.0, runs after the first
=================================

Each run below was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone with an empty ``build/`` and an empty HOME. None of them is the
release run: each was either stopped by a fault that the next commit
fixes, or stopped to leave the cores to a run of a later commit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Threads
     - Reached
     - What it decided
   * - c9bfd87 (ties shared at the pin edges)
     - 8
     - placement, stopped by its own tie reach check
     - ``FLOW FAIL: a tied pin lies 100.4 um from its tie, over 90 um``.
       Legalization and repair move a tie and its pins after the group is
       formed, so the bound became twice the group's extent (7bf47ba).
   * - 7bf47ba
     - 8
     - the last fixes' shift round, then stopped
     - Global route +0.228 ns (-0.005 at 0.1.4), leads 0.511 to 0.601 ns,
       no overflow. The ECO ended at +0.409 ns (+0.172 at 0.1.4) with
       56.0%, and the last fixes' second round at +0.285 ns on all
       corners and +0.041 ns of hold. Its database showed the south pins
       in a new order.
   * - 3f4152a (``sg13g2_buf_1`` pads), run B
     - 7
     - the whole flow and sign-off (below)
     - The pads and the last fixes' convergence (below).
   * - 356e35e (and the shift round's margin)
     - 8
     - the tree, then stopped
     - Superseded by the pin order fix.
   * - d4e677f (pins in release 1.4's order)
     - 8
     - the tree, then stopped
     - Placement +0.627 ns at 53.28%, the farthest tied pin 92.0 um from
       its tie, and the floorplan check passing with every side in
       release 1.4's order. It could not finish inside the session.

Run B
-----

Run B is the fresh clone of 3f4152a, the first full run's flow with the
tree's pads made ``sg13g2_buf_1``. It ran beside the other clones and
alone at the end.

The pads measured 0.101 ns at the tree stage and 0.120 ns on
global-route parasitics, against 0.098 and 0.113 ns for ``sg13g2_buf_2``.
The groups behind ten or more pads therefore came out up to 0.75 ns late
on global route, the trim took five or six pads off each, and the
register spread after the trim was 0.387 ns (first full run 0.274 ns).
The SRAM leads after the trim stayed inside the band, 0.541 to 0.645 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Setup at 0.1.4 (ns)
     - Hold (ns)
     - Hold at 0.1.4 (ns)
   * - Global route
     - +0.265
     - -0.007
     - +0.050
     - +0.038
   * - Detailed route
     - +0.472
     - +0.250
     - +0.019
     - -0.011
   * - ECO
     - +0.378
     - +0.133
     - +0.070
     - +0.037

The last fixes made 689 hold cells smaller and repaired setup to 0.17 ns
in each round. The functional rounds' routed results fell short of that
target at first, and the round after the shift round closed it::

   round 1 (func), extracted: setup 0.2362 ns, hold -0.0204 ns, all corners
   round 2 (func), extracted: setup 0.1232 ns, hold 0.0357 ns, all corners
   round 3 (shift), extracted: setup 5.5047 ns, hold 0.0433 ns, all corners
   round 4 (func), extracted: setup 0.2815 ns, hold 0.0433 ns, all corners

The repair judges a new buffer's net without its wire, and the reroute of
the changed nets moves others, so a round can end below its target; the
stage's last functional round decides. The final layout read +0.561 ns of
setup (+0.282 ns at 0.1.4) and +0.069 ns of hold (+0.043 ns at 0.1.4) in
the flow, with 1,027,184 um2 of cells, 55.80%.

Its sign-off run, read before its verdict line was written (the session
ended its work there): the power check passed with 46.68 mW in all
(instance table) and 11.33 mW in the clock network, where the 125 pads
now draw 0.294 mW against the first full run's 0.444 mW for 131. The worst
setup was +0.497 ns at slow and the worst hold +0.069 ns at fast in both
modes, and the slack, electrical, routing, LVS and macro checks had
passed. The project's clock check passed (CLOCK PASS) with the leads at
0.487 to 0.622 ns and the ``clk_pic`` registers from 1.708 to 2.236 ns at
slow (mean 1.970 ns, 0.528 ns from least to largest, 0.375 ns from the
1st to the 99th percentile), and the floorplan check read 55.80%. Scan
shift and the four-state check passed on its ``final.v``.
