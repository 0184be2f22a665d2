Release 2.0 trials
==================

Release 1.4 filled its outline to 54.3%. Before the outline was changed we
priced the area that the flow adds on release 1.4's own tables
(``runs/area/release_1_4/area.txt``, from ``make area-breakdown`` on the
release run's cell tables) and databases, and the levers are in the
specification (Floorplan, Release 2.0 outline). Three trials then decided
the outline and the changes that came with it. Each ran in a build folder
of its own, at 7 threads up to the tree and 6 at global route.

Ties trial
----------

The shared ties on release 1.4's outline, to measure the lever alone.
Placement logged::

    sg13g2_tielo: 926 tied pins on 121 ties
    sg13g2_tiehi: 4322 tied pins on 637 ties
    tie cells removed by sharing: 4490

Timing-driven global placement inserted the same buffers as release 1.4
(7,274 in 1,125 nets), since the ties are shared after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Ties trial
   * - Cells placed (um2)
     - 1,013,720
     - 981,128
   * - Cells with the tree (um2)
     - 1,057,193
     - 1,024,661
   * - Setup placed / tree (ns)
     - +0.611 / +0.770
     - +0.593 / +0.766
   * - Setup at 0.1.4, tree (ns)
     - +0.633
     - +0.629
   * - Hold at the tree, fast / 0.1.4 (ns)
     - +0.071 / +0.047
     - +0.071 / +0.047

The lever took 32,592 um2 at placement against 32,580 expected, and cost
no timing.

Outline trial
-------------

The core of 4,453 sites by 353 rows (2,137.44 by 1,334.34 um) and a stream
channel of 90 rows, derived from release 1.4's area less the shared ties.
The floorplan's free core came to 1,840,747 um2, so the macros with their
halos and cut rows take 1,011,344 um2 of it (1,011,300 on the old
outline).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (um2)
     - Utilization
     - Setup (ns)
     - Setup at 0.1.4 (ns)
     - Hold (ns)
   * - Placed
     - 980,351
     - 53.3%
     - +0.621
     - +0.618
     - n/a
   * - Tree
     - 1,027,642
     - 55.8%
     - +0.710
     - +0.424
     - +0.066
   * - Global route
     - 1,029,226
     - 55.9%
     - +0.227
     - -0.003
     - +0.063

Global route left no overflow, with Metal2 to Metal5 at 40.5, 52.9, 7.1
and 19.9% of their resources (release 1.4: 40.2, 49.4, 8.0 and 20.2%).
``first_grt_congestion.png`` is the flow's congestion picture of this
route, at half size (``convert -resize 50% -colors 128``). The stream
channel's dense band along the south strip's pin edge remains, and the
lane channel is denser than before but has no overflow. The outline was
fixed from this trial's tree stage, as the specification derives.

Two findings came out of this trial.

The tree stage padded both channels by six pads, against four in release
1.4, because its estimate put the gated groups later. On global-route
parasitics the gated groups then came out 0.08 to 0.38 ns early, so the
trim at global route gave every one of them one to three pads, and the
mean insertion stayed at 2.073 ns. The trim set the SRAM branches on the
register mean measured before those moves, so once the groups moved the
leads ended at 0.640 to 0.721 ns, five of them above the clock check's
0.65 ns::

    u_acc_bank\[2\].u_wrapper.u_sram             lead 0.711 ns after the trim
    u_grid\[3\].u_wrapper.u_sram                 lead 0.721 ns after the trim

The tree-stage power estimate (typical, placement parasitics, the
workload's activity) read 46.0 mW with 11.2 mW of clock, against 45.6 and
11.0 mW for release 1.4's tree stage.

Trim trial
----------

The trim was changed in two ways. Where the gated registers arrive early
on average, both channels first give back that many of their pads, and the
groups then move toward the lower ungated mean. The SRAM branches are then
set on the register mean after the groups' moves. On the outline trial's
tree this gave::

    gated registers -0.254 ns from the ungated mean, 2 of 6 channel pads given back, ungated mean 1.856 ns
    register insertion at slow after the trim: 1.749 to 2.005 (mean 1.848, spread 0.257)

with all eight leads at 0.500 to 0.598 ns. The power estimate at global
route fell from 46.1 to 45.9 mW (clock 11.3 to 11.1 mW).

Setup at global route fell to +0.079 ns, -0.201 ns at 0.1.4. The worst path
runs from ``u_metric.add_stream[6]``, on a late ungated tap (1.866 ns),
into ``u_metric``'s gated accumulators (1.728 ns), and its last cell, an
``sg13g2_a21oi_1`` with eight loads, gives the capturing register a 0.545
ns slew and 0.482 ns of setup time. The outline trial's worst path ended
at another register of the same unit, with 0.249 ns of setup time. The
global-route repair had closed these paths to +0.015 ns on the route
before it, and the route after the repair lost 0.2 ns of that at 0.1.4.

Release 1.4 met its setup goals with 0.03 ns to spare, after an ECO that
repaired only to 0.05 ns. Since the smaller outline reads less at global
route, the ECO and the last fixes now repair setup to the goal at cell
Liberty 0.1.4 (0.167 ns). The paths at 0.1.3 read about 0.25 ns more on
the same layout, so that covers the sign-off goal of 0.399 ns too.

What was not run
----------------

No trial ran detailed routing, so the ECO's new margin, the hold-cell
recovery in the last fixes and the power on the new outline were first
measured by the full runs. The ties trial did not reach global route. The
scan order lever was modelled on release 1.4's final positions only.
