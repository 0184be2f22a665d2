Boxtel-PIC interface
====================

This document gives everything that is seen at the ports of ``pic`` and in
its configuration ring. The behaviour behind the ports, the formats and the
timing budgets are in the Boxtel-PIC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_pic``
     - in
     - 1
     -
     - 122.88 MHz functional clock
   * - ``rst_pic_n``
     - in
     - 1
     - async
     - ``clk_pic`` domain reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - 20 MHz ring clock, asynchronous to ``clk_pic``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``s_axis_re_tdata``
     - in
     - 32
     - ``clk_pic``
     - RE from the FFT, I in ``[31:16]``, Q in ``[15:0]``
   * - ``s_axis_re_tvalid``
     - in
     - 1
     - ``clk_pic``
     - RE valid (there is no tready)
   * - ``s_axis_re_tlast``
     - in
     - 1
     - ``clk_pic``
     - last RE of the subframe's burst
   * - ``sf_strobe``
     - in
     - 1
     - ``clk_pic``
     - one-cycle pulse at each subframe start
   * - ``m_axis_re_tdata``
     - out
     - 32
     - ``clk_pic``
     - cleaned RE to the demodulator
   * - ``m_axis_re_tvalid``
     - out
     - 1
     - ``clk_pic``
     - output valid
   * - ``m_axis_re_tlast``
     - out
     - 1
     - ``clk_pic``
     - set on RE 1,007
   * - ``m_axis_re_tready``
     - in
     - 1
     - ``clk_pic``
     - demodulator ready
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial data into the chain
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - shift the chain by one bit
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - copy the configuration field into the shadow and send it
   * - ``ring_capture``
     - in
     - 1
     - ``clk_ring``
     - fetch the status into the chain
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - serial data out of the chain (bit 0)
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs, 0 to 6 on ``clk_pic``, 7 on ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs, low while ``scan_mode`` is low

``scan_en`` and ``scan_mode`` are low in functional operation.

.. list-table:: ``scan_out[i]`` by mode
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_en``
     - ``scan_out[i]``
   * - 0
     - any
     - 0, from power-up, whatever chain ``i`` holds
   * - 1
     - 1 (shift)
     - the last flop of chain ``i``
   * - 1
     - 0 (capture)
     - the last flop of chain ``i``, so its captured value is at the port
       right after the capture edge

RE input
--------

An RE is taken in every ``clk_pic`` cycle in which ``s_axis_re_tvalid`` is
high and a subframe is open. REs of a subframe are numbered in arrival order
from 0 (``i = 72*l + k``). Gaps in ``tvalid`` are allowed. RE 1,007 must be
taken no later than the 1,400th edge after the strobe's edge. The first RE may come in
the cycle after the strobe. An RE in the strobe's own cycle belongs to the
subframe before it (or is dropped if none is open).

.. list-table:: What happens to an RE
   :header-rows: 1

   * - Case
     - Outcome
   * - Subframe open, RE before 1,007, no ``tlast``
     - stored and used
   * - RE 1,007, with or without ``tlast``
     - stored and used, subframe complete
   * - RE before 1,007 with ``tlast``
     - stored and used, subframe closed short
   * - No subframe open (before the first strobe, after a close, past RE
       1,007)
     - dropped, ``res_dropped`` counted
   * - ``rst_pic_n`` low or its synchronizer not yet released
     - ignored, not counted
   * - Subframe open but not stored (no free grid half)
     - pilots used, RE not stored

Frame timer
-----------

``sf_strobe`` is a one-cycle pulse. A strobe held for several cycles counts
as several strobes, the first of which may be accepted and the rest are
ignored and counted.

.. list-table:: Strobe outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - First strobe after ``clk_pic`` reset
     - accepted
   * - At least 2,048 cycles after the last accepted strobe
     - accepted (2,048 is the least spacing)
   * - Fewer than 2,048 cycles after it (2,047 included)
     - ignored, ``strobes_ignored`` counted, no state changes
   * - Accepted while a subframe is still open (a burst in progress)
     - the open subframe is closed short and counted, the new one opens
   * - Accepted while the previous subframe's cancel pass runs
     - cannot happen under the deadline and spacing rules, and the design
       asserts it
   * - Accepted while both grid halves are busy
     - the new subframe is not stored, ``subframes_unstored`` counted, its
       pilots are accumulated, nothing is output for it

RE output
---------

``m_axis_re_*`` is an AXI4-Stream master. Once ``tvalid`` is high it stays
high with ``tdata`` and ``tlast`` unchanged until ``tready`` is high. Every
complete and stored subframe is sent as 1,008 beats in RE order, with
``tlast`` on the last, and subframes are sent in the order of their strobes.
Short and unstored subframes are not sent. ``tready`` may be low for any
number of cycles, and only the FIFO at the east edge sees it. While
``rst_pic_n`` is low, ``tvalid`` is low, and a reset discards every
subframe not yet sent, including the rest of one being sent.

A half being sent is free again once its last grid read is issued. Reads
run at most 8 REs ahead of the output register, which holds one more, so
with ``m_axis_re_tready`` low the half is free once 999 of its beats have
been handed over.

Register ring
-------------

The ring is a 272-bit shift register on ``clk_ring``. Bit 0 drives
``ring_out`` and ``ring_in`` enters at bit 271. Bits ``[95:0]`` are the
configuration field and bits ``[271:96]`` the status field. At each rising
edge of ``clk_ring`` with the ring out of reset:

.. list-table:: Ring controls
   :header-rows: 1

   * - Control
     - Action
   * - ``ring_shift``
     - the chain shifts one place toward bit 0, so a word is sent least
       significant bit first and is in place after 272 shifts
   * - ``ring_update``
     - if ``clk_pic`` is out of reset and no configuration transfer is in
       progress, the configuration field as it stood before this edge is
       copied into the shadow and sent to ``clk_pic``; otherwise it is
       ignored
   * - ``ring_capture``
     - if no capture is in progress, a status snapshot is requested from
       ``clk_pic``; the status field is loaded when it arrives, within 8
       ``clk_ring`` cycles, or with its reset values while ``rst_pic_n`` is
       low (see Resets); otherwise it is ignored

The controller must leave at least 8 ``clk_ring`` cycles between two
``ring_update`` pulses, between two ``ring_capture`` pulses, and between a
``ring_capture`` and the first following shift.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ring_shift`` and ``ring_update`` in one cycle
     - the shadow takes the chain before the shift, and the chain shifts
   * - ``ring_shift`` and ``ring_capture`` in one cycle
     - the chain shifts, and the status field is loaded as for any capture
   * - ``ring_update`` and ``ring_capture`` in one cycle
     - both proceed, independently and in either order
   * - ``ring_shift`` in the cycle the status field loads
     - the shift is lost in that cycle, for the whole chain
   * - ``ring_update`` during a transfer
     - ignored
   * - ``ring_update`` while ``clk_pic`` is in reset (see Resets)
     - ignored, and a transfer in progress is dropped
   * - ``ring_capture`` while ``clk_pic`` is in reset (see Resets)
     - the status field is loaded with its reset values (all zero), or, at
       the first two edges after the release, possibly with a snapshot taken
       after it (see Resets)
   * - A new configuration reaches ``clk_pic`` while another is pending
     - it replaces the pending one, and the 400-cycle wait starts again
   * - A configuration reaches ``clk_pic`` within 400 cycles before an
       accepted strobe
     - applied at the next accepted strobe after that
   * - A configuration reaches ``clk_pic`` in the cycle of an accepted strobe
     - it replaces the pending configuration, even one due at this strobe,
       so none is applied there, and it waits 400 cycles

A configuration reaches ``clk_pic`` 2 to 3 ``clk_pic`` cycles after the
``ring_update`` edge, and a status snapshot is taken at the ``clk_pic``
cycle its synchronized request is seen, so a counter can differ by the
events of a few cycles from the moment of ``ring_capture``. Test sequences
keep updates clear of the 400-cycle boundary by at least 20 ``clk_pic``
cycles, so that the outcome does not depend on the synchronizer.

Configuration field
~~~~~~~~~~~~~~~~~~~

Cell ``c`` (0 or 1) uses bits ``[33*c + 32 : 33*c]``:

.. list-table:: Cell fields (offset within the cell)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[8:0]``
     - ``cell_id``
     - physical cell ID, 0 to 503
   * - ``[10:9]``
     - ``ports``
     - bit ``p`` enables the cell's port ``p``, stream ``2*c + p``
   * - ``[11]``
     - ``nrs``
     - 0 for CRS, 1 for NRS
   * - ``[14:12]``
     - ``prb``
     - NRS PRB within the narrowband, 0 to 5 (above 5 reads as 5)
   * - ``[22:15]``
     - ``offset``
     - sequence offset ``m' - m``
   * - ``[32:23]``
     - ``mask``
     - bit ``n`` set when subframe ``n`` carries the cell's pilots

.. list-table:: Global fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[69:66]``
     - ``reps_log2``
     - window of ``2**reps_log2`` repetitions (above 11 reads as 11)
   * - ``[79:70]``
     - ``spacing``
     - hypothesis spacing, ``2**-15`` turns a repetition per half step
   * - ``[83:80]``
     - ``next_sf``
     - subframe number of the strobe that applies this configuration
       (above 9 reads as 9)
   * - ``[84]``
     - ``frame_parity``
     - parity of that strobe's frame (0 even)
   * - ``[92:85]``
     - ``tag``
     - echoed in the status once applied
   * - ``[95:93]``
     - reserved
     - ignored

Status field
~~~~~~~~~~~~

Counters are 16 bits, saturate at 65,535 and are cleared only by
``rst_pic_n``.

.. list-table:: Status (chain bits)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[103:96]``
     - ``tag``
     - tag of the configuration in force, 0 after a ``clk_pic`` reset
   * - ``[104]``
     - ``sf_valid``
     - the subframe number is valid
   * - ``[108:105]``
     - ``sf``
     - subframe number of the last accepted strobe, 0 while not valid
   * - ``[109]``
     - ``frame_parity``
     - frame parity of the last accepted strobe, 0 while not valid
   * - ``[111:110]``
     - reserved
     - zero
   * - ``[127:112]``
     - ``pilots_dropped``
     - estimates that met a full file
   * - ``[143:128]``
     - ``strobes_ignored``
     - strobes within 2,048 cycles of an accepted one
   * - ``[159:144]``
     - ``res_dropped``
     - REs with no open subframe
   * - ``[175:160]``
     - ``subframes_short``
     - subframes closed short (``tlast``, next strobe or deadline)
   * - ``[191:176]``
     - ``subframes_late``
     - of those, closed by the 1,400-cycle deadline
   * - ``[207:192]``
     - ``subframes_unstored``
     - subframes that found no free grid half
   * - ``[219:208]``
     - ``winner``
     - three bits per stream, stream 0 in ``[210:208]``
   * - ``[223:220]``
     - reserved
     - zero
   * - ``[271:224]``
     - ``count``
     - ``c_s``, twelve bits per stream, stream 0 in ``[235:224]``

Resets
------

.. list-table:: Reset effects
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_pic_n``
     - every ``clk_pic`` register: pipelines, queue, lanes, grid ownership,
       output FIFO, windows, phasors, counters, status holding register,
       pending and applied configuration, subframe number, and a ring
       transfer in progress
     - chain, shadow
   * - ``rst_ring_n``
     - chain, ``ring_out``, ring side of both handshakes
     - shadow and everything on ``clk_pic``

Each reset is asserted asynchronously and must stay low for at least 3
``clk_ring`` cycles (150 ns). It is released through a two-flop synchronizer,
so REs, strobes and ``tready`` count from the third rising edge of
``clk_pic`` after ``rst_pic_n`` rises, and ring controls from the third
rising edge of ``clk_ring`` after ``rst_ring_n`` rises. This is the first
cycle after the reset ends. No port takes a transfer
while the logic behind it is in reset. After ``rst_pic_n`` the first
accepted strobe opens a subframe that is stored and sent unchanged, since no
configuration is in force, and the subframe number stays invalid until a
ring update is applied. A ring reset during a configuration transfer leaves
``clk_pic`` with the old or the new configuration.

The ring sees ``rst_pic_n`` through a two-flop synchronizer of its own on
``clk_ring``, and treats ``clk_pic`` as in reset from the third rising edge
of ``clk_ring`` after ``rst_pic_n`` falls to the second after it rises. In
that time a ``ring_update`` is ignored, and a transfer still in progress is
dropped before ``clk_pic`` leaves reset, so ``clk_pic`` always comes out of
reset with no configuration and the status shows tag 0 until the
controller writes again. A ``ring_capture`` while ``rst_pic_n`` is low
loads the status field with its reset values (all zero) within 3
``clk_ring`` cycles. One at the first or second edge after ``rst_pic_n``
rises loads within 8 ``clk_ring`` cycles either the reset values or a
snapshot taken after the release. Ring controls are taken as usual from
the third rising edge of ``clk_ring`` after ``rst_pic_n`` rises, as after
``rst_ring_n``. ``ring_shift`` works through a ``clk_pic`` reset.

At power-up ``rst_ring_n`` must be low before ``rst_pic_n`` is first
released. After that the resets may be asserted and released in any order.

Hand-off
--------

The block is delivered as GDS, LEF, netlist, SDC per mode (``func`` and
``shift``), and slow and fast Liberty models. Its supply pins are the
TopMetal1 straps (``VDD``, ``VSS``). Signals use Metal1 to Metal5, and
TopMetal2 is left to the chip.
