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
in each round, but the rounds' routed results fell short of that::

   round 1 (func), extracted: setup 0.2362 ns, hold -0.0204 ns, all corners
   round 2 (func), extracted: setup 0.1232 ns, hold 0.0357 ns, all corners

The repair judges a new buffer's net without its wire, and the reroute of
the changed nets moves others, so a round ends 0.05 to 0.1 ns below its
target, and the second round, the last that the stage allows, left both
setup at 0.1.4 and hold under their goals. The margin alone does not close
the block on this outline; the next attempt must let the rounds converge
(a round on the extraction of the one before, as the hold repair already
does) or repair at the ECO with the routed wires of the new buffers.
