Release 1.3
===========

Release 1.3 is release 1.2's routed database with one ECO: every
``scan_out[i]`` is gated with ``scan_mode``, so the eight ports are low in
functional mode from power-up. Before it, chains 0, 1 and 6 ended on data
registers without reset, three ports were unknown after reset, and every
port followed data while the block ran. The RTL, flow and constraints of
release 1.2 are frozen and ``make`` still builds its database; the ECO is
``eco/scan_out.tcl`` on that database, with its own sign-off configuration
(``signoff/pic_eco.toml``).

The ECO
-------

The script finds each ``scan_out`` port, its port buffer and the chain's
last flop by query, and checks the flop against the stitched chain list.
It adds an ``sg13g2_and2_1`` after the old port buffer and a new
``sg13g2_buf_1`` port buffer after the gate, plus one ``sg13g2_buf_1`` that
takes ``scan_mode`` to the eight gates. New cells go on sites that hold only
fill and lie under no other net's Metal1 or Metal2 wire, as close to their
port buffer as they fit, with every other cell locked. Its own lines from
the release run (``eco_changes.txt`` in ``build/eco/reports``; the 16 new
nets' routes, 1 to 23 um each, and the names of the fill cells are left
out):

.. code-block:: text

   scan_mode port buffer input23431, net net23430
   scan_out[0]: port buffer g7 at (1099.68, 11.34), net net23997, last flop u_seq_gen.g_cell\[0\].x1\[25\]$_SDFFCE_PP0P_ through wire23998
   scan_out[1]: port buffer g6 at (1103.04, 11.34), net pilot_bits\[154\], last flop u_pilot_extract.pilot_bits\[154\]$_DFFE_PP_
   scan_out[2]: port buffer g5 at (1068.96, 11.34), net status_hold\[50\], last flop u_ctrl.status_hold\[50\]$_DFFE_PN0P_
   scan_out[3]: port buffer g4 at (1097.76, 11.34), net u_pic_reset_sync.stage2_q, last flop u_pic_reset_sync.u_stage2
   scan_out[4]: port buffer g3 at (1116.00, 11.34), net status_hold\[69\], last flop u_ctrl.status_hold\[69\]$_DFFE_PN0P_
   scan_out[5]: port buffer g2 at (1109.76, 11.34), net u_grid\[2\].u_wrapper.write_enable, last flop u_grid\[2\].u_wrapper.write_enable$_DFF_PN0_
   scan_out[6]: port buffer g1 at (1067.04, 11.34), net net24007, last flop u_grid\[2\].u_wrapper.write_data_q\[26\]$_DFFE_PP_ through wire24008
   scan_out[7]: port buffer g0 at (1120.80, 11.34), net u_ring.chain\[131\], last flop u_ring.chain\[131\]$_DFFE_PN0P_
   added eco_scan_mode_buffer (sg13g2_buf_1) at (1115.04, 15.12) MX
   added eco_scan_out_gate_0 (sg13g2_and2_1) at (1110.24, 15.12) MX
   added eco_scan_out_buffer_0 (sg13g2_buf_1) at (1110.24, 18.90) R0
   added eco_scan_out_gate_1 (sg13g2_and2_1) at (1107.36, 22.68) MX
   added eco_scan_out_buffer_1 (sg13g2_buf_1) at (1109.76, 22.68) MX
   added eco_scan_out_gate_2 (sg13g2_and2_1) at (1062.72, 11.34) R0
   added eco_scan_out_buffer_2 (sg13g2_buf_1) at (1060.80, 11.34) R0
   added eco_scan_out_gate_3 (sg13g2_and2_1) at (1115.04, 18.90) R0
   added eco_scan_out_buffer_3 (sg13g2_buf_1) at (1117.44, 18.90) R0
   added eco_scan_out_gate_4 (sg13g2_and2_1) at (1119.36, 18.90) R0
   added eco_scan_out_buffer_4 (sg13g2_buf_1) at (1112.16, 18.90) R0
   added eco_scan_out_gate_5 (sg13g2_and2_1) at (1111.68, 22.68) MX
   added eco_scan_out_buffer_5 (sg13g2_buf_1) at (1111.68, 30.24) MX
   added eco_scan_out_gate_6 (sg13g2_and2_1) at (1066.08, 18.90) R0
   added eco_scan_out_buffer_6 (sg13g2_buf_1) at (1062.72, 18.90) R0
   added eco_scan_out_gate_7 (sg13g2_and2_1) at (1128.48, 11.34) R0
   added eco_scan_out_buffer_7 (sg13g2_buf_1) at (1134.24, 11.34) R0
   fill removed under the new cells: 17
   router violations 0, antenna nets 0, antenna rounds 0
   routed net23430: 88.14 um on Metal1, Metal2, Metal3
   routed eco_scan_mode: 102.54 um on Metal1, Metal2, Metal3
   routed scan_out[0]: 39.48 um on Metal1, Metal2, Metal3, Metal4
   routed scan_out[1]: 26.94 um on Metal1, Metal2, Metal3
   routed scan_out[2]: 33.84 um on Metal1, Metal2, Metal3
   routed scan_out[3]: 37.08 um on Metal1, Metal2, Metal3
   routed scan_out[4]: 23.64 um on Metal1, Metal2, Metal3
   routed scan_out[5]: 34.02 um on Metal1, Metal2
   routed scan_out[6]: 37.92 um on Metal1, Metal2, Metal3
   routed scan_out[7]: 24.72 um on Metal1, Metal2, Metal3
   fill added: 15
   instances: 159655 before, 159670 after

Three versions of the patch were tried on release 1.2's database before the
targets in the specification were set for the last one:

.. list-table:: ECO versions on release 1.2's database
   :header-rows: 1

   * - Version
     - Cells added
     - Nets rerouted
     - Result
   * - Gate between the chain's net and the old port buffer
     - 9
     - 24
     - The eight chain nets (up to 704 um) lose their wires and are routed
       again, and the router moves six other nets: three beside the new
       cells and three that the new route of a long chain net crossed,
       between x = 1,330 and 1,662 um at y = 205 to 208 um
       (``grid_address[7]``, ``net11266``, ``net23759``). The chain nets
       also feed functional logic, and the flow's hold figure fell from
       +0.058 to +0.056 ns.
   * - Gate between the old port buffer and the port, sites clear of other
       wires
     - 9
     - 18
     - No other net moved, but sign-off's electrical check failed
       (``port_buffers: 8 ports meet logic with no buffer or pad
       between``), and the false path to ``scan_out`` in the functional
       constraints matched no path any more (exceptions).
   * - Gate and a new port buffer after the old port buffer, sites clear of
       other wires, the false path taken out of the ECO's copy of the
       constraints
     - 17
     - 26
     - The targets of the specification, met exactly. This is release
       1.3.

Frozen figures
--------------

.. list-table:: Frozen figures against the targets, release run
   :header-rows: 1

   * - Figure
     - Target
     - Release run
   * - ``cells_added``
     - at most 17
     - 17
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 26
     - 26
   * - kept: ports, pins, pin order, outline, clock tree, placement
     - 0 changes
     - 0 changes each

Four-state check
----------------

The four-state check with ``scan_out`` judged (``eco/xcheck_scan_out.patch``
on a copy of the frozen check) fails on release 1.2's netlist and passes on
the ECO's. Lines of the release run:

.. code-block:: text

   $ make eco-xcheck    (ECO netlist)
   XCHECK PASS 400 cycles, no control output unknown, every scan_out bit low
   $ make eco-xcheck-before    (release 1.2 netlist)
   scan_out not low at cycle 0: scan_out 0x0010xx, unknown bits 01000011, high bits 00001000
   scan_out not low at cycle 1: scan_out 0x0010xx, unknown bits 01000011, high bits 00001000
   scan_out not low at cycle 2: scan_out 0x0010xx, unknown bits 01000011, high bits 00001000
   scan_out not low at cycle 3: scan_out 0x0010xx, unknown bits 01000011, high bits 00001000
   scan_out not low at cycle 4: scan_out 0x0010xx, unknown bits 01000011, high bits 00001000
   scan_out[6] unknown in 400 cycles, high in 0 cycles, first at cycle 0
   scan_out[3] unknown in 0 cycles, high in 400 cycles, first at cycle 0
   scan_out[1] unknown in 400 cycles, high in 0 cycles, first at cycle 0
   scan_out[0] unknown in 8 cycles, high in 248 cycles, first at cycle 0
   XCHECK FAIL scan_out not low in 400 of 400 cycles, bits 6 3 1 0

The frozen check, which leaves ``scan_out`` out, passed on the ECO's
netlist in the same run (``XCHECK PASS 400 cycles, no control output
unknown``), as it had on release 1.2's in that release's run. The scan
shift simulation flushed all eight chains through the new gates on the
ECO's ``final.v``:

.. code-block:: text

   PASS   chain 0  clk_pic   1164 flops, 1228 bits out after 1164 cycles
   PASS   chain 1  clk_pic   1164 flops, 1228 bits out after 1164 cycles
   PASS   chain 2  clk_pic   1164 flops, 1228 bits out after 1164 cycles
   PASS   chain 3  clk_pic   1163 flops, 1228 bits out after 1163 cycles
   PASS   chain 4  clk_pic   1164 flops, 1228 bits out after 1164 cycles
   PASS   chain 5  clk_pic   1164 flops, 1228 bits out after 1164 cycles
   PASS   chain 6  clk_pic   1164 flops, 1228 bits out after 1164 cycles
   PASS   chain 7  clk_ring   373 flops, 1228 bits out after 373 cycles

Timing and figures against release 1.2
--------------------------------------

Sign-off of both databases in the release run, and ``make check-liberty``
(revision 0.1.4), which ran on the ECO's layout in this run and on release
1.2's in its own release run:

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (ECO)
   * - setup, func, slow (ns)
     - +0.399242
     - +0.399239
   * - setup, shift, slow (ns)
     - +6.084971
     - +6.084972
   * - hold, func and shift, fast (ns)
     - +0.057964 and +0.057987
     - +0.057964 and +0.057987
   * - setup and hold at revision 0.1.4 (ns)
     - +0.1665 and +0.0424
     - +0.1665 and +0.0424
   * - power (mW)
     - 57.4675
     - 57.4675
   * - IR drop, VDD and VSS
     - 0.0823% and 0.0959%
     - 0.0823% and 0.0959%
   * - ``clk_ring`` insertion at slow, mean (ns)
     - 1.3034
     - 1.3038
   * - least ``scan_out`` setup slack in shift mode, slow (ns)
     - 28.298
     - 28.034
   * - cells placed, cell area (um2)
     - 66,270 and 1,100,464
     - 66,287 and 1,100,602
   * - timing exceptions (endpoints)
     - 16 (1,096)
     - 15 (1,088)

Each figure is within the goals of ``signoff/pic_eco.toml``. The new wires
lie beside ``clkbuf_regs_1_clk_ring``'s net near the ports, and the extra
coupling moves the ``clk_ring`` insertion by up to 1 ps (the clock check's
report). Each ``scan_out`` path in shift mode gains 0.23 to 0.29 ns at
slow, from the gate and the second buffer. The ``scan_out`` figures were
read with the flow's own timing (slow corner, shift constraints, the
final extraction) on both final databases, outside ``make signoff``. The
worst setup and hold paths are those of release 1.2
(``worst_paths.txt``), and the SRAM read registers are unchanged
(``sram_read.txt``).

Release run
-----------

``make signoff THREADS=12 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` on a
fresh clone of 3422a3b with an empty ``build/`` and HOME ran for 122
minutes on the 15-core machine and exited without error. Both sign-off
runs ended in SIGNOFF PASS (``signoff.txt``):

.. code-block:: text

   SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The flow repeated release 1.2 stage for stage, and its final DEF has
release 1.2's SHA-256 (``4591625c...a243a102``), so the comment changes in
``flow/place.tcl`` and ``flow/cts.tcl`` changed nothing. The ECO's DEF
equals that of the rehearsal in the working tree (``32c381db...44d19d67``).
Stage times at 12 threads: placement 349 s, clock tree 282 s, global route
250 s, detailed route 1,026 s, the flow's ECO 1,479 s, last stage 885 s,
the release 1.3 ECO 365 s. The two sign-off runs overlapped, 33 and 34
minutes each, DRC being the last check of both (1,953 s and 2,042 s from
their start).

On the ECO's layout the project's checks all passed: CLOCK PASS, the
floorplan check, TopMetal2, the scan shift of all eight chains, the frozen
four-state check, both ``scan_out`` four-state targets, ``make sram-read``,
LIBERTY-0.1.4 PASS, and the hand-off set (HANDOFF-LEF, PIN-TABLE,
HANDOFF-READBACK within 3.2 ps, HANDOFF-LIBERTY within 0.4 ps). Each
planted fault was caught: the five of ``make final-faults`` on the shipped
layout (first run since release 1.1) and the five of ``make
handoff-faults``.

.. code-block:: text

   CAUGHT clock_slew: FLOW FAIL: clock check failed, see build/faults/clock_slew/reports/check_clock.txt
   CAUGHT sram_lead: FLOW FAIL: clock check failed, see build/faults/sram_lead/reports/check_clock.txt
   CAUGHT xcheck: XCHECK FAIL 400 of 400 cycles with an unknown control output
   CAUGHT top_metal2: TM2 FAIL: pic has 1 shapes on TopMetal2 or TopVia2
   CAUGHT register_file: FLOW FAIL: no register file cells (*u_no_such_file*) or operand registers (*u_lane*operand*)

``routed.png`` is the ECO's layout. ``eco_region.png`` shows the ports'
region with only the ECO's 26 nets drawn (``make eco-pictures``).

A rehearsal of ``make signoff`` in the working tree (3422a3b with the two
flow scripts' comments as before, so that release 1.2's built database
stood) ran the same steps in 41 minutes. It passed everything but the
ECO's record check, which had no ``pic_eco`` row in ``runs/signoff.csv``
until the release run wrote one.

Not run or not checked
----------------------

- ``make flow-faults`` was not run again. Its checks and the flow up to
  placement did not change, and the release run's placement equals release
  1.2's.
- The density deck was run on the ECO's GDS from the rehearsal, whose DEF
  equals the release run's. Its die and window figures equal release
  1.2's at the precision of the integration notes.
- The ECO's own lines count routed length from the wire's segments, which
  leaves out via and patch shapes.
- ``scripts/check_liberty_revision.tcl`` now reads the mode's constraints
  from the flow's settings (``SDC_FUNC``), so that it times the ECO with its
  own copy. With the default it reads the same files as before.
- The record check of both configurations was not compared in the release
  run, which wrote the rows (``--record``).
