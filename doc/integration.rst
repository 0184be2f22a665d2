============================
Boxtel-PIC integration notes
============================

Boxtel-PIC (``pic``) is the pilot interference canceller of the modem. It
is one flat block on IHP SG13G2, 2,157.60 by 1,357.02 um, with about 60,000
standard cells and eight single-port SRAMs in three strips across its
width. It runs on ``clk_pic`` at 122.88 MHz and takes its configuration
over a register ring on ``clk_ring`` (20 MHz), which is asynchronous to it.
REs from the FFT enter on the west edge and the cleaned REs leave on the
east edge. Every other pin is on the south edge. Signals are routed on
Metal1 to Metal5, the power grid uses Metal5 and TopMetal1, and nothing of
the block is drawn on TopMetal2, which is left to the chip.

What the ports and the ring show is specified in the Boxtel-PIC interface,
and the behaviour behind it in the Boxtel-PIC specification. Release 2.0
has no release run yet. The outline, pins and supply straps below are read
from the head's floorplan and power grid, and the figures that need a
final layout, its models or its sign-off are marked as not measured. The
first full run on this outline (``runs/release_2_0/first_run.rst``) gives
an early view of them, and the current layout, which adds the ring's
synchronizer of ``rst_pic_n`` and signs off on this outline
(``runs/ring_reset/record.rst``), a later one. Neither is a release, so
the tables below wait for release 2.0's release run.

Release 1.4 stays buildable from commit 29f247e and release 1.3 from
commit 3422a3b. Their figures are in earlier versions of these notes,
release 1.4's at commit 767d90a and release 1.3's at commit 19ee6a1.

Changes from release 1.4
========================

Release 2.0 shrinks the outline from 2,202.72 by 1,383.48 um (3,047,419
um2) to 2,157.60 by 1,357.02 um (2,927,906 um2), so the die is 45.12 um
narrower and 26.46 um lower. The RTL is release 1.4's. The area comes from
tie cells shared between pins and from smaller hold cells, and the outline
is sized for 56% utilization (Boxtel-PIC specification, Floorplan). The
footprint is new, so the top must place the block again and redo:

- The outline and the placement. The core is 2,137.44 by 1,334.34 um and
  the margins are 10.08 and 11.34 um as before (Keep-outs and pin access).
- The pin positions. Every pin keeps its release 1.4 side, layer and
  order, at the same steps, and the positions follow the new edges. The
  pin table below gives every position.
- The supply straps and the current in each. There are 28 ``VDD`` and 28
  ``VSS`` straps instead of 29 each, at new positions and 1,334.78 um long
  (Power).
- The models, netlists, parasitics and GDS, since every cell is placed and
  routed again.
- The insertion delay that its tree allows for, and the clock pins' load
  (Clocks). Neither was measured for release 2.0.
- The power and supply current (Power), not measured for release 2.0.
- The antenna figures of the inputs (Antennas), not measured for release
  2.0.

What stays is the function at the ports, the port budgets and the rules at
the ports, the side, layer and order of every pin, the supply pair with its strap
width and pitch, the empty TopMetal2 and the scan chains' lengths. The
``scan_out`` ports are held low in functional mode as in release 1.4.

Hand-off set
============

``make handoff`` writes the set from a final database into
``$(BUILD)/handoff``. At release 1.3's commit ``make signoff`` writes it from
the ECO's database into ``build/eco/handoff``, and from release 1.4 on from
the layout into ``build/pic/handoff``. Release 2.0 has no release run
yet, so it has no hand-off set from one.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Contents
   * - ``pic.gds``
     - Layout with top cell ``pic``. The kit's cell and SRAM layouts are
       merged in.
   * - ``pic.lef``
     - Abstract. Signal pins on their layers at the edges, ``VDD`` and
       ``VSS`` on TopMetal1, obstructions over the whole die on Metal1 to
       Metal5 and TopMetal1, and the antenna figures of every signal pin as
       the layout gives them.
   * - ``pic.v``
     - Netlist without fill cells.
   * - ``pic.pg.v``
     - The same netlist with supply connections, for the top's LVS.
   * - ``pic.slow.spef``, ``pic.typ.spef``, ``pic.fast.spef``
     - Parasitics, extracted once with the kit's OpenRCX rules. The
       capacitance is scaled by 1.12, 1 and 0.88, as sign-off scales it.
   * - ``pic.func.sdc``, ``pic.shift.sdc``
     - Constraints of each mode. They read stand-alone, with the port
       budgets resolved against the final clock tree, and their first line
       says that they are generated.
   * - ``pic.slow.lib``, ``pic.fast.lib``
     - Timing models of functional mode. Each corner is written in a session
       of its own, and the SDC's driving cells are left out, so that no
       driver on a clock port is counted into the arcs.

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32
V, -40 C). ``make handoff-check`` holds the set against the layout and
against sign-off. Each check prints one verdict line and fails the target
when it fails.

.. list-table:: Checks of the hand-off set
   :header-rows: 1

   * - Verdict
     - What is compared
   * - ``HANDOFF-LEF``
     - The abstract against the GDS: outline, pin names, layers and
       positions, antenna figures and obstructions.
   * - ``HANDOFF-READBACK``
     - ``pic.v`` with each corner's SPEF and each mode's SDC, read in a fresh
       OpenSTA session. Worst setup and hold must lie within 25 ps of
       sign-off.
   * - ``HANDOFF-LIBERTY``
     - Setup and hold at every input and clock-to-output at every output,
       from each model against flat timing of the routed block at the same
       corner, within 5 ps.

The flow repairs every stage at both revisions of the kit's standard-cell
Liberty, so that a top may time ``pic.v`` flat with either. Sign-off reads
revision 0.1.3, the copy in the flow platform. The kit's own ``libs.ref``
holds revision 0.1.4, whose cells are about 4% slower. The table takes the
0.1.3 figures from sign-off and the 0.1.4 figures from ``make
check-liberty``, both on the final layout with sign-off's parasitics, SDC,
derates and uncertainty. Release 2.0 has no release run yet, so none was
measured here (the first full run read +0.509 ns of setup at 0.1.3 in
sign-off). Release 2.0's targets are at least +0.399 ns of
setup at 0.1.3, +0.167 ns at 0.1.4 and +0.04 ns of hold in both modes at
both revisions (Boxtel-PIC specification, Floorplan).

.. list-table:: Worst slack of the release layout at both revisions (ns)
   :header-rows: 1

   * - Mode and check
     - Corner
     - 0.1.3 (sign-off)
     - 0.1.4
   * - func, setup
     - slow
     - not measured
     - not measured
   * - func, hold
     - fast
     - not measured
     - not measured
   * - shift, setup
     - slow
     - not measured
     - not measured
   * - shift, hold
     - fast
     - not measured
     - not measured

The Liberty models ``pic.slow.lib`` and ``pic.fast.lib`` are written with
revision 0.1.3. Timed flat at 0.1.4, the block's port figures move from
those in the models, and ``make handoff-derates`` prints the largest move
for setup, hold and clock-to-output at each corner. It did not run for
release 2.0, so these moves were not measured. A top that closes on the
models with the newer revision loaded for its own cells should keep that
much at the block's ports, or time the block flat.

The models carry no on-chip variation. ``write_timing_model`` writes the
same tables with and without the 5% derates of the SDC, so a derate that the
top sets reaches the models' delay arcs but not their setup and hold values.
``make handoff-derates`` also gives how much larger the derated flat
figures are for setup, hold and clock-to-output at each corner. For release
2.0 this was not measured. A top that closes on the models must keep that
margin at the block's ports, or time the block flat.

.. include:: pins.rst

Clocks
======

The Liberty models carry the block's clock tree in their arcs. A
clock-to-output arc includes the insertion delay, and setup and hold at an
input are taken at the pin, so the top's timing needs no latency of its own
on the block's clock pins. The top's tree must treat each clock pin as a
sink with the block's insertion delay, so that the block's registers see the
edge together with the top's registers. The table gives the arrival at
the block's register clock pins, measured from the clock pin by the
project's clock check on the final layout. On the current layout it read
``clk_pic`` from 1.654 to 1.998 ns at slow and 0.695 to 0.877 ns at fast
(1st to 99th percentile), which the release run must confirm.

.. list-table:: Insertion delay at the register clock pins (ns)
   :header-rows: 1

   * - Corner
     - ``clk_pic`` mean
     - ``clk_pic`` range
     - ``clk_ring`` mean
     - ``clk_ring`` range
   * - slow
     - not measured
     - not measured
     - not measured
     - not measured
   * - typical
     - not measured
     - not measured
     - not measured
     - not measured
   * - fast
     - not measured
     - not measured
     - not measured
     - not measured

Balance to the mean. Sign-off holds the registers behind the ports to
within 0.5 ns of it for ``clk_pic`` and 1.5 ns for ``clk_ring``, and every
register clock pin to a slew of 150 ps at typical. The port budgets count
from the mean. Release 2.0's port skew and clock-pin slew were not
measured. The models also state a least and a largest clock tree path.
These span every clock sink, SRAMs and clock gates included, so their
midpoint is not the register mean. A tree builder that takes the insertion
delay from the model should be given the mean in the table instead.

In the ECO database of a release 2.0 run of commit 7bf47ba, ``clk_pic``
drives two ``sg13g2_buf_16`` and two ``sg13g2_buf_2`` beside its pin, and
``clk_ring`` an ``sg13g2_buf_2`` and an ``sg13g2_buf_4``, as in release
1.4. The load that the pins present with their wire was not measured,
since it needs the final parasitics.

The port budgets of the specification are the time that the top may take
outside the block, counted from the clock edge at the block's registers.

.. list-table:: Port budgets (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_re_*``
     - ``clk_pic``
     - 3.3
     -
   * - ``sf_strobe``
     - ``clk_pic``
     - 3.7
     -
   * - ``m_axis_re_tready``
     - ``clk_pic``
     - 4.1
     -
   * - ``m_axis_re_tdata``, ``m_axis_re_tvalid``, ``m_axis_re_tlast``
     - ``clk_pic``
     -
     - 4.1
   * - ``ring_*``
     - ``clk_ring``
     - 22.0
     - 22.0
   * - every port in shift mode
     - both, at 40 ns
     - 10.0
     - 10.0

The least delay is 0 on every port. Sign-off uses 0.25 ns of setup and 50
ps of hold uncertainty, 5% OCV, every input driven by an ``sg13g2_buf_4``
and every output loaded with 10 fF. Each output is driven
by an ``sg13g2_buf_1`` at the pin, and the models give its delay for loads
up to 0.3 pF.

``clk_pic`` and ``clk_ring`` may come from unrelated sources. Both crossings
between them are inside the block, through synchronizers, and are bounded
there, so the top times no path between the two clocks.

Power
=====

The block has one supply pair. Its supply pins are its TopMetal1 straps,
``VDD`` and ``VSS``, which run north to south over the whole core and
alternate across its width. The SRAMs' own supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) are joined to them inside the block. Positions
are from the block's origin, as read from the ECO database of the release
run. The straps are drawn with the power grid, before placement, and no
later stage moves them.

.. list-table:: TopMetal1 supply straps
   :header-rows: 1

   * - Net
     - Straps
     - Centres x (um)
     - Pitch (um)
     - Width (um)
     - Extent y (um)
   * - ``VSS``
     - 28
     - 39.30 to 2,080.50
     - 75.6
     - 2.2
     - 11.12 to 1,345.90
   * - ``VDD``
     - 28
     - 77.10 to 2,118.30
     - 75.6
     - 2.2
     - 11.12 to 1,345.90

So the ``VSS`` straps are centred at x = 39.30 + 75.6 k um and the ``VDD``
straps at x = 77.10 + 75.6 k um for k = 0 to 27, and each ``VDD`` strap
lies 37.8 um east of a ``VSS`` strap. Each strap is 1,334.78 um long. The
pattern is centred in the core, so the first ``VSS`` and the last ``VDD``
centre both lie 29.22 um inside the core edge.

The top joins the straps from its own TopMetal2 lines, which run east to
west across the block and meet each strap with TopVia2 cuts. A 2.2 um strap
takes one column of cuts (0.9 um with 0.5 um enclosure). The block has
nothing on TopMetal2, so the top may put its lines anywhere over it. Its
own TopMetal2 rules still apply between its own lines, in particular 5 um
of spacing where a line is wider than 5 um and runs beside another for over
50 um (TM2.bR). The top draws nothing on TopMetal1 or below inside the
outline apart from fill (below). In OpenROAD the block takes a macro grid
that only connects, for example::

    define_pdn_grid -name pic_connect -macro -cells pic
    add_pdn_connect -grid pic_connect -layers {TopMetal1 TopMetal2}

The specification's static drop of 2% per rail is shared between the
block and the top, because their drops add. The block takes 1% per rail,
measured with every TopMetal1 strap held at the supply over its whole
length, and the top keeps the other 1% (12 mV) for its own grid and for the
drop along the straps between its TopMetal2 lines. Release 2.0's drop and
power are not measured here, because release 2.0 has no release run yet
(the first full run read 0.287% and 46.80 mW).
Release 1.4's release run measured 0.233% on ``VDD`` with one strap more
per net, and release 2.0's power target is release 1.4's 46.86 mW.

As an example, at that target of 46.86 mW (typical, sustained workload)
the block draws 39.1 mA, 1.39 mA per strap spread over 1,335 um. A 2.2 um
strap has 9.5 mOhm/um (0.021 Ohm per square). With TopMetal2 lines every
200 um, the drop along a strap between two of them is at most 1.0 uA/um x
9.5 mOhm/um x (200 um)^2 / 8 = 0.05 mV. A strap fed from one end only would
drop about 8.9 mV (0.7%), most of the top's 1%, so every strap should be
crossed at several places over its length.

Inside the block, Metal5 straps 2.0 um wide run east to west over each SRAM
at a pitch of 20 um per net, with ``VDD`` and ``VSS`` alternating every 10
um. They cross the macros' upright Metal4 supply pins and reach up to the
TopMetal1 straps. The Metal1 rails (0.44 um) of the cell rows reach the
TopMetal1 straps through via stacks at every crossing. The top connects to
neither.

Keep-outs and pin access
========================

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die, so
the top routes nothing over the block on those layers. TopMetal2 is free for
the top's signals and supply lines. The core lies 10.08 um inside the die at
the west and east edges and 11.34 um inside at the south and north edges.
These margins hold the pins, and the macros and cells of the block start at
the core edge.

Signal pins are 0.20 um wide and 0.72 um deep at the die edge. They are on
Metal3 at the west and east edges at a step of 2.1 um, and on Metal2 at
the south edge in two groups at a step of 2.4 um. They sit on the block's
track grid, which has a pitch of 0.48 um in x and 0.42 um in y from the
block's origin. The outline is a whole number of tracks in both directions
(2,157.60 / 0.48 = 4,495 and 1,357.02 / 0.42 = 3,231), so a block placed
with its origin on that grid has every pin on the top's Metal2 and Metal3
tracks in any orientation.

We propose a placement halo of 5 um around the block for the top's cells.
It keeps the top's cell pins out of the first 5 um in front of every pin, so
the top's router can enter each pin straight from outside and then spread to
its own tracks.

Antennas
========

The abstract gives each input the gate area that its net reaches inside the
block (``ANTENNAGATEAREA``) and each output the diffusion area of its driver
(``ANTENNADIFFAREA``). The top's router must judge the ratio of its own wire
on every input against that gate area, and it may count the diffusion of
the outputs as the kit's rules allow. Sign-off's antenna check covers the
block's own wiring on these nets.

Release 2.0's figures are not measured, because it has no release run
and so no abstract yet. Release 1.4's do not carry over, since every net is routed again
on the new outline. In the ECO database of a release 2.0 run of 7bf47ba
the flow's antenna
repair had placed 118 diodes (``sg13g2_antennanp``), and one of them sits
on the net of ``scan_in[1]``, so that pin may carry a diode's diffusion.
The last fixes route nets again and may change this, so the final count
was not measured. Every input without a diode has gate area only, and
where the top's wire to it is too long for the kit's ratio, the top must
add its own diode or a buffer near the pin.

Fill and density
================

The block holds standard-cell fill only (``sg13g2_fill_1`` to
``sg13g2_fill_8``), added at the final stage, so release 2.0's fill count
was not measured. It has no decap cells, because the kit's decap cells
break Metal1 spacing (M1.b) beside routed cells. There is no metal, Activ
or GatPoly density fill.

Sign-off's DRC runs the kit's KLayout deck on the block with its main, well
and extra rules. The density rules are not part of that run, and its report
says that density was not checked. For release 1.4 the kit's density deck
(``rule_decks/density.drc``, through the kit's ``run_drc.py
--density_only``) was run at two threads on ``pic.gds`` of that release's
release run alone. The density deck has not been run on a release 2.0
GDS, so the table below is release 1.4's.
On its own, release 1.4's block is below the kit's die-wide minimum on
every layer but GatPoly, and below the window minimum on Metal2 to Metal5.
Release 2.0's cells take 1,030,581 um2 in its release run's ECO database,
against 1,063,541 um2 in release 1.4's layout, on 3.9% less die, so its
densities should be close to these, but they were not measured.

.. list-table:: Density of the block alone, release 1.4's release run
   :header-rows: 1

   * - Layer
     - Over the die
     - 800 um windows (15)
     - Kit's minimum, die and window
   * - Activ
     - 33.7%
     - none below
     - 35% and 25%
   * - GatPoly
     - 21.5%
     -
     - 15%
   * - Metal1
     - 29.4%
     - none below
     - 35% and 25%
   * - Metal2
     - 19.4%
     - 15 below, 15.1% to 24.7%
     - 35% and 25%
   * - Metal3
     - 23.4%
     - 11 below, 18.7% to 24.9%
     - 35% and 25%
   * - Metal4
     - 16.7%
     - 15 below, 7.5% to 24.8%
     - 35% and 25%
   * - Metal5
     - 11.4%
     - 15 below, 7.3% to 16.0%
     - 35% and 25%
   * - TopMetal1
     - 5.7%
     -
     - 25%
   * - TopMetal2
     - 0%
     -
     - 25%

No maximum was exceeded in release 1.4. The die-wide figures are judged
over the whole chip, so the top's own area can make them up. The 800 um
windows are not, because windows that lie wholly inside the block fell
short on Metal2 to Metal5 whatever the top does outside. The top's fill
must therefore cover the block's outline on Metal2 to Metal5, working from
the GDS rather than from the abstract's obstructions, and may add
TopMetal1 fill between the straps and TopMetal2 fill anywhere over the
block. Fill inside the outline
adds capacitance to the block's wires that the hand-off SPEF and models do
not contain. The top should extract the block again with its fill and time
``pic.v`` with that, because the block's setup margin is small (the
specification's target is +0.399 ns at the slow corner).

Operation at the ports
======================

The rules below are what the top's FFT, frame timer, demodulator and ring
controller must keep. The ring protocol itself, with its chain layout and
the cases where requests meet, is specified in the Boxtel-PIC interface
(section Register ring).

.. list-table:: Rules at the ports
   :header-rows: 1

   * - Rule
     - Figure
   * - ``rst_pic_n`` and ``rst_ring_n`` low, each, with both clocks running
     - at least 150 ns (3 ``clk_ring`` cycles, 19 ``clk_pic`` cycles)
   * - Reset order at power-up
     - ``rst_ring_n`` low before ``rst_pic_n`` is first released, and any
       order after that
   * - First transfer after a reset
     - at the third rising edge of the domain's clock after the reset rises
   * - First ring control after a ``rst_pic_n`` reset
     - at the third rising edge of ``clk_ring`` after ``rst_pic_n`` rises;
       an update before it is ignored
   * - Accepted strobes (``sf_strobe``, a one-cycle pulse)
     - at least 2,048 ``clk_pic`` cycles apart, usually 122,880
   * - First RE of a subframe
     - at the earliest in the cycle after the strobe
   * - RE 1,007 of a subframe
     - taken by the 1,400th ``clk_pic`` edge after the strobe's edge
   * - Ring controls
     - at least 8 ``clk_ring`` cycles between two ``ring_update``, between
       two ``ring_capture``, and from a ``ring_capture`` to the next shift
   * - New configuration
     - applied at the first accepted strobe at least 400 ``clk_pic`` cycles
       after it reaches ``clk_pic``

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block, so the top may drive them from any source.
At power-up ``rst_ring_n`` must be low before ``rst_pic_n`` is first
released. After that the resets may be asserted and released in any order.
Either may be asserted alone, and both may be asserted together. No port
takes a transfer while the logic behind it is in reset. The ring also sees
``rst_pic_n`` through a synchronizer of its own, so a ``ring_update`` is
ignored while ``clk_pic`` is in reset, a ``ring_capture`` while
``rst_pic_n`` is low loads a status of zeros, and after the release the
controller must write the configuration again. The 150 ns lets the other domain's synchronizers see the reset and
the handshakes return to idle, which is why both clocks must run during a
reset.

The RE input has no ready signal and gaps in ``s_axis_re_tvalid`` are
allowed. A subframe whose RE 1,007 misses the deadline is closed short and
counted. A strobe within 2,048 cycles of an accepted one is ignored and
counted, and a strobe held high for several cycles counts as several. The
output is an AXI4-Stream master that may be stalled for any time. A
subframe that finds both grid halves busy is counted and not output.

A configuration reaches ``clk_pic`` 2 to 3 ``clk_pic`` cycles after its
``ring_update`` edge, and the ring controller writes ``next_sf`` for the
strobe that will apply it. Because of the synchronizer, an update that
reaches ``clk_pic`` within a few cycles of the 400-cycle boundary may be
applied at either of two strobes, so the controller should keep updates
clear of it (the testbench keeps 20 cycles).

Test
====

In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at
25 MHz. Every clock gate is then open through its test enable, and the
reset pins act on the registers directly, past the synchronizers. Every flop
is a scan flop, in eight chains from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains of the release run, as stitched
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Last flop reset
   * - 0
     - ``clk_pic``
     - 1,164
     - no
   * - 1
     - ``clk_pic``
     - 1,163
     - no
   * - 2
     - ``clk_pic``
     - 1,164
     - yes
   * - 3
     - ``clk_pic``
     - 1,163
     - yes
   * - 4
     - ``clk_pic``
     - 1,164
     - yes
   * - 5
     - ``clk_pic``
     - 1,163
     - no
   * - 6
     - ``clk_pic``
     - 1,164
     - no
   * - 7
     - ``clk_ring``
     - 373
     - yes

A full load takes 1,164 shift cycles, 46.6 us at 25 MHz. The Liberty models
describe functional mode only, so the top times shift flat, with ``pic.v``,
the SPEF and ``pic.shift.sdc``, or holds its scan wiring to the budgets of
shift mode above.

In functional mode ``scan_mode`` and ``scan_en`` must be low. Each
``scan_out[i]`` is then low from power-up, because an AND gate of the
chain's last flop and ``scan_mode`` drives it. Release 1.3 added the gates
by an ECO, and since release 1.4 they are made when the chains are
stitched. In release 1.2 and earlier the ports followed the chains' last
flops in functional mode, and some stayed unknown after reset. For the
top:

- ``scan_out`` needs no mask in four-state simulation, and it can be left
  unobserved or observed in functional mode alike. The project's
  four-state check on ``final.v`` holds every ``scan_out`` known and low,
  on the current layout's ``final.v`` too.
- The ports do not toggle with data in functional mode.
- In shift mode each ``scan_out`` path has the gate and a buffer ahead of
  the port. The spare time against the shift-mode budgets above is read
  from the hand-off netlist, slow SPEF and ``pic.shift.sdc`` in OpenSTA.
  For release 2.0 it was not measured.

Release 2.0's chains are stitched on its own placement, as listed by the
release run's scan insertion, so the flops follow each other in a new
order and each chain ends on a different flop. The last flops have a
reset on the same chains as in release 1.4. Chains 0 to 6 keep release
1.4's lengths (8,145 ``clk_pic`` flops), and chain 7 has 375 ``clk_ring``
flops, two more than in release 1.4 for the ring's synchronizer of
``rst_pic_n``. A full load still takes 1,164 shift cycles, and the tester's
sequence is as before. The gate is open through
capture too, so the first bit of an unload is at the port right after the
capture edge.

Not in the hand-off
===================

- The SRAMs' BIST ports are tied off inside the block, and the SRAMs are on
  no chain, so the top has no test access to the memories.
- No power-aware netlist beyond ``pic.pg.v``, and no power intent file. The
  block has the one supply pair.
- No SPICE netlist of the block. The top's LVS netlist comes from
  ``pic.pg.v`` and the kit's cell netlists.
- No typical Liberty model, no shift-mode model and no power data in the
  models. The block's power is under Power.
- No SDF.
- No metal, Activ or GatPoly fill.
- No DEF of the block and no scan chain order file.
- No views of the kit's cells and SRAMs. ``pic.v`` names them, and the top
  reads them from the IHP SG13G2 kit. The flow repairs the block at the
  standard-cell Liberty of revision 0.1.3 and 0.1.4.
- No timing of a capture cycle in test mode. Functional and shift are the
  only timed modes.
