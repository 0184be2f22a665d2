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
     - see below
     - see below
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
