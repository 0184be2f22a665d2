============================
Boxtel-PIC integration notes
============================

Boxtel-PIC (``pic``) is the pilot interference canceller of the modem. It
is one flat block on IHP SG13G2, 2,202.72 by 1,383.48 um, with about 65,000
standard cells and eight single-port SRAMs in three strips across its
width. It runs on ``clk_pic`` at 122.88 MHz and takes its configuration
over a register ring on ``clk_ring`` (20 MHz), which is asynchronous to it.
REs from the FFT enter on the west edge and the cleaned REs leave on the
east edge. Every other pin is on the south edge. Signals are routed on
Metal1 to Metal5, the power grid uses Metal5 and TopMetal1, and nothing of
the block is drawn on TopMetal2, which is left to the chip.

What the ports and the ring show is specified in the Boxtel-PIC interface,
and the behaviour behind it in the Boxtel-PIC specification. Figures below
come from the release run of release 1.4: ``make signoff`` on a fresh clone
of commit 29f247e, whose sign-off run ended in SIGNOFF PASS. What is handed
off is built from that run's final layout. Release 1.3 stays buildable
from commit 3422a3b, and its figures are in its own notes at that commit.

Changes from release 1.3
========================

Release 1.4 lowers the block's power from 57.47 to 46.86 mW. Its outline,
pins (position, layer and order), power grid and TopMetal1 straps, SRAM
places and port budgets are release 1.3's, so the block swaps in at the
same place. What the top must redo:

- The models, netlists, parasitics and GDS, since every cell below the pins
  is placed again, the ``clk_pic`` tree is a new one and the RTL has 17 more
  clock gates. The function at the ports is unchanged.
- The insertion delay that its tree allows for (Clocks): the ``clk_pic``
  mean at slow falls from 2.285 to 1.932 ns, and ``clk_ring``'s from 1.304
  to 1.257 ns.
- The clock pins' load: ``clk_pic`` now drives two ``sg13g2_buf_16`` and
  two ``sg13g2_buf_2`` beside its pin (54.2 fF with the wire, at slow), and
  ``clk_ring`` an ``sg13g2_buf_2`` and an ``sg13g2_buf_4``.
- The power and supply current: 46.86 mW on the sustained workload at
  typical, about 39.1 mA, 1.35 mA per TopMetal1 strap, and a static drop of
  0.233% on the worse rail (Power).
- The antenna figures of some inputs (Antennas).

The ``scan_out`` ports are held low in functional mode as in release 1.3;
the gates are now made when the chains are stitched rather than by an ECO.

Hand-off set
============

``make handoff`` writes the set from a final database into
``$(BUILD)/handoff``. At release 1.3's commit ``make signoff`` writes it from
the ECO's database into ``build/eco/handoff``, and at the head from the
layout into ``build/pic/handoff``.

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

The block was closed at both revisions of the kit's standard-cell Liberty.
Sign-off reads revision 0.1.3, the copy in the flow platform. The kit's own
``libs.ref`` holds revision 0.1.4, whose cells are about 4% slower, and the
flow repaired every stage on both, so a top may time ``pic.v`` flat with
either. On the final layout of the release run, with sign-off's parasitics,
SDC, derates and uncertainty:

.. list-table:: Worst slack of the release layout at both revisions (ns)
   :header-rows: 1

   * - Mode and check
     - Corner
     - 0.1.3 (sign-off)
     - 0.1.4
   * - func, setup
     - slow
     - +0.450
     - +0.199
   * - func, hold
     - fast
     - +0.069
     - +0.046
   * - shift, setup
     - slow
     - +6.610
     - +6.606
   * - shift, hold
     - fast
     - +0.069
     - +0.046

The Liberty models ``pic.slow.lib`` and ``pic.fast.lib`` are written with
revision 0.1.3. Timed flat at 0.1.4, the block's port figures move from
those in the models by at most 0.131 ns for setup, 0.035 ns for hold and
0.022 ns for clock-to-output at the slow corner, and by at most 0.077, 0.017
and 0.013 ns at the fast corner (``make handoff-derates``). A top that
closes on the models with the newer revision loaded for its own cells
should keep that much at the block's ports, or time the block flat.

The models carry no on-chip variation. ``write_timing_model`` writes the
same tables with and without the 5% derates of the SDC, so a derate that the
top sets reaches the models' delay arcs but not their setup and hold values.
On the release layout the derated flat figures are up to 0.28 ns larger
for setup and 0.15 ns for hold, with clock-to-output moved by up to 0.15 ns,
at the slow corner, and up to 0.10 and 0.06 ns, with clock-to-output moved
by up to 0.06 ns, at the fast corner (``make
handoff-derates``). A top that closes on the models must keep that margin at
the block's ports, or time the block flat.

.. include:: pins.rst

Clocks
======

The Liberty models carry the block's clock tree in their arcs. A
clock-to-output arc includes the insertion delay, and setup and hold at an
input are taken at the pin, so the top's timing needs no latency of its own
on the block's clock pins. The top's tree must treat each clock pin as a
sink with the block's insertion delay, so that the block's registers see the
edge together with the top's registers. The figures below are the arrival
at the block's register clock pins, measured from the clock pin by the
project's clock check on the final layout of the release run.

.. list-table:: Insertion delay at the register clock pins (ns)
   :header-rows: 1

   * - Corner
     - ``clk_pic`` mean
     - ``clk_pic`` range
     - ``clk_ring`` mean
     - ``clk_ring`` range
   * - slow
     - 1.932
     - 1.763 to 2.115
     - 1.257
     - 0.948 to 1.489
   * - typical
     - 1.219
     - 1.100 to 1.353
     - 0.775
     - 0.594 to 0.918
   * - fast
     - 0.811
     - 0.733 to 0.914
     - 0.497
     - 0.391 to 0.582

Balance to the mean. The registers behind the ports sit close to it (at
slow within 0.183 ns for ``clk_pic`` and 0.309 ns for ``clk_ring`` in the
release run's sign-off), and the port budgets count from it. The
models also state a least and a largest clock tree path (for ``clk_pic`` at
slow, 1.247 and 1.987 ns for a rising edge in the release run's models). These span every
clock sink, SRAMs and clock gates included, so their midpoint is not the
register mean. A tree builder that takes the insertion delay from the model
should be given the mean in the table instead.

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

The least delay is 0 on every port. The block was signed off with 0.25 ns
of setup and 50 ps of hold uncertainty, 5% OCV, every input driven by an
``sg13g2_buf_4`` and every output loaded with 10 fF. Each output is driven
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
are from the block's origin, as read from the final database of
the release run.

.. list-table:: TopMetal1 supply straps
   :header-rows: 1

   * - Net
     - Straps
     - Centres x (um)
     - Pitch (um)
     - Width (um)
     - Extent y (um)
   * - ``VSS``
     - 29
     - 23.68 to 2,140.48
     - 75.6
     - 2.2
     - 11.12 to 1,372.36
   * - ``VDD``
     - 29
     - 61.48 to 2,178.28
     - 75.6
     - 2.2
     - 11.12 to 1,372.36

So the ``VSS`` straps are centred at x = 23.68 + 75.6 k um and the ``VDD``
straps at x = 61.48 + 75.6 k um for k = 0 to 28, and each ``VDD`` strap
lies 37.8 um east of a ``VSS`` strap.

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

The specification gives the block 2% static drop on each rail, and the
top's drop adds to it. The release run's sign-off measured 0.233%
on ``VDD`` (2.80 mV) and 0.145% on ``VSS`` (1.74 mV), at 1.2 V with 46.86
mW, the typical-corner power of the sustained workload. That analysis holds
every TopMetal1 strap at the supply over its whole length. The drop along
the straps between the top's TopMetal2 lines therefore belongs to the top's
share.

Both worst points lie at the clock's root buffers beside the ``clk_pic``
pin, which switch the whole trunk from the first rows.

As an example, the block draws 39.1 mA at that power, 1.35 mA per strap
spread over 1,361 um. A 2.2 um strap has 9.5 mOhm/um (0.021 Ohm per
square). With TopMetal2 lines every 200 um, the drop along a strap between
two of them is at most 1.0 uA/um x 9.5 mOhm/um x (200 um)^2 / 8 = 0.05 mV.
A strap fed from one end only would drop about 8.7 mV (0.7%), so every strap
should be crossed at several places over its length.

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
block's origin. The outline is a whole number of tracks in both directions,
so a block placed with its origin on that grid has every pin on the top's
Metal2 and Metal3 tracks in any orientation.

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
the outputs as the kit's rules allow. The block's own wiring on these nets
passed sign-off's antenna check.

.. list-table:: Antenna figures of the pins (um2), release run
   :header-rows: 1

   * - Pins
     - ``ANTENNAGATEAREA``
     - ``ANTENNADIFFAREA``
   * - ``clk_pic``
     - 3.328
     -
   * - ``clk_ring``
     - 0.5278
     -
   * - ``scan_in[1]``, ``scan_in[6]``
     - 0.1092
     - 2.0154
   * - ``scan_in[0]``
     - 0.7254
     -
   * - every other input
     - 0.1092 or 0.1807
     -
   * - every output
     -
     - 0.7086

``clk_pic`` drives two ``sg13g2_buf_16`` and two ``sg13g2_buf_2``,
``clk_ring`` an ``sg13g2_buf_2`` and an ``sg13g2_buf_4``, and every output
is driven by an ``sg13g2_buf_1``. The flow's antenna repair placed 97
diodes (``sg13g2_antennanp``) where the block's own wires needed them. Two
of them sit on input nets, one each on ``scan_in[1]`` and ``scan_in[6]``,
so those two pins also carry a diode's diffusion. Compared with release
1.3, ``s_axis_re_tvalid`` and ``scan_en`` now read 0.1807 um2 of gate area
and no diffusion. Every other input has gate area only,
and where the top's wire to it is too long for the kit's ratio, the top
must add its own diode or a buffer near the pin.

Fill and density
================

The block holds standard-cell fill only (``sg13g2_fill_1`` to
``sg13g2_fill_8``, 94,475 cells). It has no decap cells, because the kit's
decap cells break Metal1 spacing (M1.b) beside routed cells. There is no
metal, Activ or GatPoly density fill.

Sign-off's DRC ran the kit's KLayout deck on the block, with its main, well
and extra rules (862 rules, no marker). The density rules were not part of
that run, and the run's report says that density was not checked. For these
notes the kit's density deck (``rule_decks/density.drc``, through the
kit's ``run_drc.py --density_only``) was run on ``pic.gds`` of the release
run alone, in about 7 minutes at two threads. On its own the block is below
the kit's die-wide minimum on every layer but GatPoly, and below the window
minimum on Metal2 to Metal5.

.. list-table:: Density of the block alone, final layout of the release run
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

No maximum was exceeded. The die-wide figures are judged over the whole
chip, so the top's own area can make them up. The 800 um windows are not,
because windows that lie wholly inside the block fall short on Metal2 to
Metal5 whatever the top does outside. The top's fill must therefore cover
the block's outline on Metal2 to Metal5, working from the GDS rather than
from the abstract's obstructions, and may add TopMetal1 fill between the
straps and TopMetal2 fill anywhere over the block. Fill inside the outline
adds capacitance to the block's wires that the hand-off SPEF and models do
not contain. The top should extract the block again with its fill and time
``pic.v`` with that, because the block's setup slack is small.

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
   * - First transfer after a reset
     - at the third rising edge of the domain's clock after the reset rises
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
synchronizers inside the block, so the top may drive them from any source
and in any order. Either may be asserted alone, and both may be asserted
together. No port takes a transfer while the logic behind it is in reset.
The 150 ns lets the other domain's synchronizer see its handshake return to
idle, which is why both clocks must run during a reset.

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

.. list-table:: Scan chains, final layout of the release run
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
by an ECO; release 1.4 makes them when the chains are stitched. In release
1.2 and earlier the ports followed the chains' last flops in functional
mode, and some stayed unknown after reset. For the top:

- ``scan_out`` needs no mask in four-state simulation, and it can be left
  unobserved or observed in functional mode alike. The release run's
  four-state check on ``final.v`` found every ``scan_out`` known and low in
  400 of 400 cycles.
- The ports do not toggle with data in functional mode.
- In shift mode each ``scan_out`` path has the gate and a buffer ahead of
  the port, and the shift-mode budgets above hold with at least 27.6 ns to
  spare at the slow corner (``scan_out[0]``, read from the hand-off
  netlist, slow SPEF and ``pic.shift.sdc`` in OpenSTA).

Release 1.4's chains are stitched on its own placement, and the block has
8,145 ``clk_pic`` registers where release 1.3 had 8,147, so chains 1 and 5
now hold 1,163 flops each. The tester's sequence is as before. The gate is
open through capture too, so the first bit of an unload is at the port
right after the capture edge.

Not in the hand-off
===================

- The SRAMs' BIST ports are tied off inside the block, and the SRAMs are on
  no chain, so the top has no test access to the memories.
- No power-aware netlist beyond ``pic.pg.v``, and no power intent file. The
  block has the one supply pair.
- No SPICE netlist of the block. The top's LVS netlist comes from
  ``pic.pg.v`` and the kit's cell netlists.
- No typical Liberty model, no shift-mode model and no power data in the
  models. The block's power is the 46.86 mW above.
- No SDF.
- No metal, Activ or GatPoly fill.
- No DEF of the block and no scan chain order file.
- No views of the kit's cells and SRAMs. ``pic.v`` names them, and the top
  reads them from the IHP SG13G2 kit. The block closes with the
  standard-cell Liberty of revision 0.1.3 or 0.1.4.
- No timing of a capture cycle in test mode. Functional and shift are the
  only timed modes.
