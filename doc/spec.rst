Boxtel-PIC specification
========================

Boxtel-PIC removes the pilots of up to four neighbour-cell streams from the
resource grid of an LTE-M or NB-IoT subframe before the grid goes on to the
demodulator. For every stream it forms least-squares estimates at the
stream's pilot REs, accumulates them coherently over repetitions under eight
Doppler hypotheses, picks the strongest hypothesis, and subtracts the
reconstructed pilots from the stored subframe. The block is flat, on IHP
SG13G2, with one level named ``pic``. It runs on ``clk_pic`` at 122.88 MHz
(8.138 ns at the slow corner) and has a configuration ring on the
asynchronous ``clk_ring`` (20 MHz).

What is seen at the ports and in the ring is specified in the interface
document (Boxtel-PIC interface). This document gives the behaviour behind
it, the formats, the timing budgets and the floorplan.

Data flow
---------

A subframe is 14 symbols of 72 subcarriers, 1,008 REs, sent by the FFT one
per cycle after a subframe strobe. RE index ``i = 72*l + k`` for symbol
``l`` (0 to 13) and subcarrier ``k`` (0 to 71). Each RE is written into a
grid half and, where it carries a pilot of an active stream, turned into an
estimate that waits in the pilot register file. Two lanes take estimates
from the file and update the accumulator banks under eight hypotheses. Once
the subframe is closed and its last update is written back, the winner of
each stream is picked, the canceller subtracts the reconstructed pilots from
the stored subframe in place, and the output streamer sends it.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input stage
     - ``pic_re_in``
     - Registers REs and the strobe, counts the RE index, writes the grid
   * - Sequence generator
     - ``pic_seq_gen``
     - Gold sequences for two cells, one 24-bit window per pilot symbol
   * - Pilot extraction
     - ``pic_pilot_extract``
     - Matches REs against the four streams, forms estimates, keeps the
       pilot-bit table, serializes coincident pilots
   * - Pilot register file
     - ``pic_pilot_rf``
     - 32-entry queue in flops, one write port, one read port per lane
   * - Lanes
     - ``pic_lane`` (``N_LANES``)
     - Derotation by eight phasors, add and saturate with forwarding
   * - Bank scheduler
     - ``pic_bank_sched``
     - Fixed read and write slots on the four accumulator banks, valid bits
   * - Phasor generator
     - ``pic_phasor_gen``
     - Eight 12-bit phasors for the current repetition
   * - Metric and winner
     - ``pic_metric``
     - Sum of abs(I)+abs(Q) per stream and hypothesis, winner pick
   * - Canceller
     - ``pic_cancel``
     - Cancel pass over the stored subframe
   * - Grid buffer control
     - ``pic_grid_ctrl``
     - Ownership of the two grid halves
   * - Output streamer
     - ``pic_re_out``
     - Grid reads against credits into an 8-entry FIFO at the east edge
   * - Register ring
     - ``pic_ring``
     - Serial chain, shadow and status crossing on ``clk_ring``
   * - Control
     - ``pic_ctrl``
     - Strobes, subframe number, configuration, windows, counters
   * - Wrappers
     - ``pic_sram_acc``, ``pic_sram_grid``, ``pic_clock_gate``,
       ``pic_sync``
     - The only places that instantiate kit macros and cells

Numbers and rounding
--------------------

Every value is two's complement. "Round half up" of ``x`` shifted right by
``n`` is ``(x + 2**(n-1)) >> n`` with an arithmetic shift. "Saturate to
``w`` bits" clamps to ``[-2**(w-1), 2**(w-1)-1]``.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - RE
     - 16-bit I in ``[31:16]``, 16-bit Q in ``[15:0]``
     - as received
   * - Pilot bits
     - ``(alpha, beta)``, pilot ``a + jb`` with ``a = 1-2*alpha``,
       ``b = 1-2*beta``
     - ``alpha = c(2m')``, ``beta = c(2m'+1)``
   * - Estimate ``e``
     - 16-bit I and Q
     - ``eI = sat16((a*I + b*Q + 1) >> 1)``, ``eQ = sat16((a*Q - b*I + 1) >> 1)``
   * - Phasor ``P_h``
     - 12-bit ``C_h``, ``S_h`` (1.0 is 1,024)
     - quarter-wave table, below
   * - Derotated estimate ``d``
     - 17-bit I and Q
     - ``dI = sat17((eI*C + eQ*S + 512) >> 10)``,
       ``dQ = sat17((eQ*C - eI*S + 512) >> 10)``
   * - Accumulator
     - 28-bit I in ``[27:0]``, 28-bit Q in ``[55:28]``, ``[63:56]`` zero
     - ``new = sat28(old + d)`` for I and Q
   * - Metric
     - 36-bit unsigned
     - ``+= abs(newI) + abs(newQ)``
   * - Reconstruction ``g``
     - 16-bit I and Q
     - below
   * - Output RE
     - 16-bit I and Q
     - ``sat16(RE - x)``

The estimate is the RE times the conjugate of the unscaled QPSK pilot,
halved, so that ``e * (a + jb)`` is the received pilot itself. The 28-bit
sums hold 2,048 repetitions of 17-bit values (``2**11 * 2**16 = 2**27``),
and the metric holds 48 positions of ``2**28`` without overflow.

Phasors
~~~~~~~

Each hypothesis ``h`` (0 to 7) has a 16-bit phase ``phi_h``. At each accepted
strobe ``phi_h`` advances by ``delta_h = (2*h - 7) * spacing`` modulo
``2**16``, where ``spacing`` is the ring's 10-bit hypothesis spacing, so
hypothesis ``h`` turns by ``(h - 3.5) * spacing * 2**-15`` turns a
repetition. ``phi_h`` returns to zero at a ``clk_pic`` reset and whenever
every window restarts (below). Since ``spacing`` changes only with such a
restart, ``phi_h = (2*h - 7) * k * spacing`` for the repetitions ``k`` since
then, and the hardware keeps the one running phase ``k * spacing``. The table index is ``j = phi_h >> 7`` (nine
bits). With ``T[i] = floor(1024 * sin(2*pi*i/512) + 0.5)`` for ``i`` in 0
to 128, ``sin9(j)`` is ``T[r]``, ``T[128-r]``, ``-T[r]``, ``-T[128-r]`` for
quadrant ``j >> 7`` equal to 0, 1, 2, 3 and ``r = j & 127``. Then
``C_h = sin9((j + 128) mod 512)`` and ``S_h = sin9(j)``. The table is a
generated file (``rtl/pic_sine_table.svh``, from ``model/gen_sine_table.py``).

The phasors of the next repetition are computed after each strobe into a
second table, so the swap at the strobe costs nothing. On a restart of every
window the current table becomes ``(1024, 0)`` for every hypothesis.

Streams and pilots
------------------

There are two cells (0 and 1) with two ports each. Stream ``s = 2*cell +
port``. A stream is *enabled* when its port bit is set in the cell's
``ports`` field. It is *active* in a subframe when the subframe number is
valid, the stream is enabled, the cell's mask bit for the subframe number is
set, and, for an NRS cell, the subframe is not subframe 9 of an even frame
(which carries NSSS). Only active streams are extracted, picked and
cancelled in that subframe.

CRS pilots lie in symbols 0, 4, 7 and 11, and NRS pilots in symbols 5, 6,
12 and 13. Pilot symbol ``t`` (0 to 3) is the ``t``-th of these. With
``vshift = cell_id mod 6``, position ``p`` of a stream is:

.. list-table:: Pilot positions
   :header-rows: 1

   * - Type
     - Positions
     - Subcarrier
     - ``v`` for port 0
     - ``v`` for port 1
   * - CRS
     - ``p = 12*t + m``, ``m`` 0 to 11
     - ``k = 6*m + (v + vshift) mod 6``
     - 0 in symbols 0 and 7, 3 in 4 and 11
     - 3 in symbols 0 and 7, 0 in 4 and 11
   * - NRS
     - ``p = 2*t + m``, ``m`` 0 or 1
     - ``k = 12*prb + 6*m + (v + vshift) mod 6``
     - 0 in symbols 5 and 12, 3 in 6 and 13
     - 3 in symbols 5 and 12, 0 in 6 and 13

``prb`` above 5 reads as 5. Ports 0 and 1 of one cell never share an RE, so
at most two estimates come from one RE, one for each cell.

Pilot bits come from the Gold sequence of TS 36.211 section 7.2: ``x1``
starts at 1, ``x2`` at ``c_init``, and ``c(n) = x1(n+1600) xor x2(n+1600)``.
For the pilot symbol in slot ``ns = 2*sf + (l >= 7)`` at symbol ``l' = l mod
7`` of the slot::

    c_init = 1024 * (7*(ns + 1) + l' + 1) * (2*cell_id + 1) + 2*cell_id + 1

which is the CRS formula with normal cyclic prefix and the NRS formula
alike. The sequence index is ``m' = m + offset``, where ``offset`` is the
cell's 8-bit sequence offset (the narrowband's place in the carrier's CRS
sequence). Each pilot symbol of a cell therefore needs a window of 24 bits
(CRS) or 4 bits (NRS) starting at ``c(2*offset)``, so the generator runs
1,600 plus up to 533 steps from the seed (offset 255, CRS).

Sequence timing
~~~~~~~~~~~~~~~

``pic_seq_gen`` has one generator for each cell. A window takes at most 140
cycles. The window of a subframe's first pilot symbol is prepared before the
subframe's strobe, because RE 0 may arrive in the cycle after it. It is
prepared once the previous subframe is closed, for the configuration in
force, and again whenever a new configuration reaches ``clk_pic``, for that
configuration. The other windows are computed after the strobe into a
second buffer, and the generator moves on once the RE count has passed a
pilot symbol. The tightest case is the second window of a CRS subframe
(symbol 4 at RE 288), which is ready 148 cycles ahead of need. NRS symbols
12 and 13 are adjacent, but their windows are started when symbols 5 and 6
have passed, over 300 cycles ahead. A pending configuration's window is
computed only while no subframe is open, since an open subframe needs the
generator. That still leaves at least 648 cycles between the close and the
next strobe.

Because the first window of a new configuration must be ready at its strobe,
a configuration is applied at the first accepted strobe that comes at least
400 cycles after it reached ``clk_pic``. That covers one window in progress
plus the new one (280 cycles) with margin.

Subframes and strobes
---------------------

Strobes
~~~~~~~

A strobe is accepted when it is the first after a ``clk_pic`` reset or comes
at least 2,048 cycles after the last accepted strobe. Any other strobe is
ignored and counted (``strobes_ignored``). At an accepted strobe, in this
order:

1. A subframe that is still open is closed short.
2. A pending configuration that has waited 400 cycles is applied. The
   subframe number becomes its ``next_sf`` (a value above 9 reads as 9) and
   the frame parity its ``frame_parity``, and the subframe number is valid.
   Without one, a valid subframe number advances by one, and the frame
   parity toggles when it wraps from 9 to 0.
3. Windows restart and counts advance (Windows, below), and the phasors move
   to the next repetition.
4. Metrics are cleared, and the new subframe opens. It takes the lowest free
   grid half (A before B); with none free it is not stored and is counted
   (``subframes_unstored``), and its pilots are still accumulated.

Closing a subframe
~~~~~~~~~~~~~~~~~~

The subframe is complete when RE 1,007 is accepted, whether or not it
carries ``tlast``. It is closed short, counted in ``subframes_short``, when
an RE before 1,007 carries ``tlast`` (that RE is still taken), when the next
strobe is accepted while it is open, or when RE 1,007 has not been taken by
the 1,400th edge after the strobe's (an RE registered at the port at edge
1,400 after the strobe still counts, and the subframe closes late at edge
1,401). The last case is also counted in ``subframes_late``. An RE
that arrives while no subframe is open is dropped and counted
(``res_dropped``). A short subframe keeps its accumulated pilots, is neither
cancelled nor output, and frees its grid half.

Least strobe spacing and latest RE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything about a subframe that uses per-subframe state (the phasor table,
the pilot-bit table, the valid bits, the winners and the grid half's cancel
pass) must finish before the next accepted strobe changes that state. With
the strobe at cycle 0, the budget is:

.. list-table:: Subframe timeline, worst case
   :header-rows: 1

   * - Step
     - Cycles
     - Ends by
   * - RE 1,007 accepted
     - 1,400 (deadline)
     - 1,400
   * - Its estimates reach the file
     - 4
     - 1,404
   * - Queue drains: 32 entries and 2 in the skid buffer, 17 takes per lane
       of 8 cycles
     - 136
     - 1,540
   * - Last write-back after the last take
     - 14
     - 1,554
   * - Winner pick
     - 12
     - 1,566
   * - Cancel pass: 192 positions, a grid read and write each, and the
       pipeline
     - 400
     - 1,966
   * - Next strobe
     - 
     - 2,048

The least spacing of 2,048 cycles is the power of two above the 1,966
cycles needed, and the deadline of 1,400 cycles leaves 392 cycles for the
burst to start late. With the frame timer's usual spacing of 122,880 cycles
the margin is large. An assertion in ``pic_ctrl`` checks at every accepted
strobe that the cancel pass of the previous subframe has finished.

At the least spacing the output of a subframe overlaps the next burst, which
writes the other half. A half is free again once the output streamer has
issued its last read, about 1,966 + 1,008 + 10 cycles after its strobe when
``m_axis_re_tready`` stays high, which is before the strobe after next (at
4,096).

Configuration and windows
-------------------------

The ring's configuration (cells, global fields and a tag) reaches
``clk_pic`` as a pending configuration and is applied at a strobe as above.
After a ``clk_pic`` reset there is no configuration in force, every stream is
disabled, and the subframe number is invalid: REs are stored and sent on
unchanged until a configuration has been applied. The status shows the tag
of the configuration in force and whether the subframe number is valid.

Each stream has a count ``c_s``, the repetitions accumulated in its window
(0 to 2,048), and a valid bit for each of its positions. At an accepted
strobe, after the configuration step:

1. Every window restarts when the applied configuration changes
   ``spacing`` or ``reps_log2``, or is the first applied since a reset.
   Then ``phi_h`` returns to zero.
2. The window of stream ``s`` restarts when the applied configuration
   changes its cell's ``cell_id``, ``nrs``, ``prb`` or ``offset`` or its own
   port bit, when ``c_s >= 2**R`` with ``R = min(reps_log2, 11)`` of the
   configuration now in force, or when the stream is not enabled.
3. A restart sets ``c_s`` to zero and clears the stream's valid bits.
4. An active stream then adds one to ``c_s``.

So ``c_s`` counts only subframes that carry the stream's pilots, and a window
ends after ``2**R`` of them. The phase ``phi_h`` is common to every stream
and advances at every accepted strobe. A stream whose window restarts while
others continue keeps the running phase, which only turns its whole sum by a
constant, because the canceller rotates back with the same table. The
subframe mask and ``next_sf`` do not restart a window. Fields are
compared as read, after a value above its range has been read as the
largest (``prb`` 6 and 7 both read as 5, so a change between them is no
change).

Pilot register file and queue
-----------------------------

Estimates enter the file in a fixed cycle order that the reference model
follows exactly, so that drops can be predicted. Cycle ``n`` below means the
``clk_pic`` edge at which something is registered.

- An RE accepted at edge ``n`` offers its first estimate (lower stream) to
  the file at edge ``n + 3`` and its second, if any, one edge later. In
  general each estimate is offered at ``max(n + 3, previous offer + 1)``. The
  two-entry skid buffer never holds more than one waiting estimate, because
  coincident pilots of two cells are at least three subcarriers apart.
- Let ``q`` be the entries held before edge ``n``. Each free lane, in lane
  order, takes one of them at edge ``n``, oldest first. An entry written at
  edge ``n`` can be taken at ``n + 1`` at the earliest.
- The offer at edge ``n`` is written when ``q`` less the entries taken at
  ``n`` is below 32. Otherwise it is dropped and counted
  (``pilots_dropped``). Its pilot bits are written to the pilot-bit table
  either way.
- A lane that takes an entry at edge ``n`` is free again at edge ``n + 8``.

An entry is a 32-bit estimate and an 8-bit tag (stream and position). Each
lane reads the entry at the head through its own 32-to-1 multiplexer into its
operand register in the cycle the head address arrives, with no timing
exception.

Peak occupancy
~~~~~~~~~~~~~~

Four CRS streams with no shared REs put pilots on four of every six REs of a
pilot symbol, 48 in 72 cycles, while two lanes take one entry every four
cycles, 18 in the same time. The queue therefore peaks near 48 - 18 = 30
entries at the end of the symbol, and empties in the following 216 cycles or
more before the next pilot symbol. With shared REs the estimates are the
same in number and the skid buffer holds at most one. Since a subframe's
pilots are done before the next strobe, bursts never overlap, so the file
cannot overflow under any accepted input. The drop path stays, as the
requirements demand, and is exercised by the unit bench of the file.

Lanes and bank schedule
-----------------------

A lane updates one hypothesis a cycle for eight cycles. With two lanes, lane
0 reads bank ``t mod 4`` at cycle ``t`` and lane 1 reads bank ``(t + 2) mod
4``. Each result is written back exactly 5 cycles after its read, so writes
of lane 0 go to bank ``(t + 3) mod 4`` and those of lane 1 to ``(t + 1) mod
4``, and every bank has one access in every cycle. A lane visits each bank
twice in its eight cycles, hypothesis ``b`` the first time and ``b + 4`` the
second. The bank address is ``96*s + 2*p + (h >= 4)``.

With three lanes the two read slots (bank ``t mod 4`` and bank ``(t + 2) mod
4``) are held by the lanes in turn. A lane takes an entry when it is free.
Its slot starts at the first edge at or after the take at which a slot is
free (a slot is held for eight edges), a waiting lane before the others and
then in lane order, and the lane uses that slot for eight cycles.
The third lane adds a pilot in flight and no rate, because the four banks
bound the rate at two updates a cycle. A lane is then free again eight
cycles after its slot starts, and the file rule above uses that time.

The loop has five cycles from read to write-back:

.. list-table:: Accumulator loop
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Bank read
   * - 1
     - Macro output registered at the bank
   * - 2
     - Transport to the lane
   * - 3
     - Forwarding, valid mask, 28-bit add and saturation
   * - 4
     - Transport to the bank's input register
   * - 5
     - Write

The derotated estimate is formed off the loop, from the operand register and
the phasor table, and is ready when the read data arrives.

Valid bits and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

The valid bit of a position is read and set in the cycle after a lane takes
the entry, and all eight updates of that pilot use the value read. With the bit clear the
add takes zero in place of the stored word, so no sweep clears the banks
when a window restarts.

An update reads its word before the two older updates of the same bank have
written theirs (their writes land 1 and 3 cycles after its read). The one
read four cycles earlier belongs to the same lane and the other half of the
bank (hypothesis ``b`` against ``b + 4``), so its address always differs. In
the add cycle the lane therefore compares its bank address with the update
read two cycles earlier, by the other lane, and takes that sum in place of
the read data, ahead of the valid mask. Under the rules above the same word is never updated twice within
2,048 cycles, so the forwarding never selects. It is kept because the
requirements ask for it, and an assertion in ``pic_bank_sched`` flags any
match, since a match means an input broke the spacing rules.

Metric and winner
-----------------

Each write-back adds ``abs(newI) + abs(newQ)`` to the metric of its stream
and hypothesis. The 32 metrics are cleared at each accepted strobe. Once the
subframe is closed and its last write-back is done, each stream's winner is
the hypothesis with the largest metric, the lowest on a tie. Winners are
picked for all four streams of every subframe, also short and unstored ones,
and are shown in the status. A stream that was not active has all-zero
metrics, so its winner reads 0.

Cancel pass
-----------

The cancel pass starts when the subframe is complete and stored, its last
write-back is done, its winners are picked, and RE 1,007 is written to the
grid. It walks the active streams in order and, for each, every position in
order (48 for CRS, 8 for NRS), two cycles a position. Only valid positions
change the grid. A position takes its slot even when it is not valid, so two
streams that share an RE are always more than the pipeline depth apart and a
read never meets the pending write of the same RE.

For stream ``s`` with winner ``w``, count ``c = c_s`` and ``L =
ceil(log2(c))`` (0 for ``c = 1``), at position ``p`` with pilot bits
``(a, b)``:

- ``W`` is the word at bank ``w mod 4``, address ``96*s + 2*p + (w >= 4)``.
- ``rI = WI*C_w - WQ*S_w``, ``rQ = WI*S_w + WQ*C_w``.
- ``gI = sat16(round half up of rI >> (L + 10))``, and ``gQ`` alike.
- ``xI = a*gI - b*gQ``, ``xQ = b*gI + a*gQ``.
- The grid word becomes ``sat16(I - xI)``, ``sat16(Q - xQ)``.

The shift divides by the power of two at or above ``c``, so the subtracted
pilot is between half and all of the mean estimate and never exceeds it.

Grid halves and output
----------------------

Half A is ``u_grid[0]`` (REs 0 to 511) and ``u_grid[1]`` (REs 512 to 1,007
at addresses 0 to 495), and half B is ``u_grid[2]`` and ``u_grid[3]``. A
half is free, filling, waiting for its cancel pass, cancelling, waiting for
output, or sending. Halves are sent in subframe order. The output streamer
issues grid reads in RE order only while it holds a credit for the 8-entry
FIFO at the east edge, which covers the round trip of reads from the far end
of the south strip (6 cycles), so ``m_axis_re_tready`` only reaches
east-edge registers. ``tlast`` marks RE 1,007. A half is free once its last
read is issued.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Registers
   * - ``clk_pic``
     - 122.88 MHz (8.138 ns)
     - 25 MHz
     - everything but the ring
   * - ``clk_ring``
     - 20 MHz (50 ns), asynchronous
     - 25 MHz
     - chain, shadow, ring side of both handshakes

The only crossings are the ring's configuration (``clk_ring`` to
``clk_pic``: the shadow is held from ``ring_update`` until the acknowledge,
qualified by a synchronized request) and its status (``clk_pic`` to
``clk_ring``: a holding register loaded on a synchronized capture request
and read by the ring after a synchronized acknowledge). Both are four-phase
handshakes with two-flop synchronizers, and each is bounded by a
``set_max_delay`` of one ``clk_pic`` period. The ring also samples
``rst_pic_n`` through a two-flop synchronizer of its own, which the reset
paragraphs below explain.

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer in ``pic_sync``. In ``scan_mode`` the synchronized
resets are replaced by the reset pins.

A ``clk_pic`` reset alone clears the input stage, the queue, the lanes, the
grid ownership, the output FIFO, the windows, the phasors, the counters, the
pending and applied configuration and the subframe number, and takes the
``clk_pic`` side of both handshakes to idle. It leaves the chain and the
shadow. A request that reaches ``clk_pic`` in reset can't be answered, so
the ring refuses it. While the ring's synchronizer of ``rst_pic_n`` shows
``clk_pic`` in reset, an update is ignored, a configuration request in
flight is dropped, and a capture loads the status field on the next edge
from the holding register, which is at its reset value unless ``clk_pic``,
already out of reset, has answered the request. Every capture
therefore loads within 8 ``clk_ring`` cycles, ``clk_pic`` leaves reset with
no configuration, and no request left over from the reset blocks a later
update. The synchronizer has no reset, so it follows ``rst_pic_n`` through a
ring reset too, and ring controls count from its third edge after
``rst_pic_n`` rises, as after ``rst_ring_n``. A capture whose acknowledge
meets the start of a ``clk_pic`` reset can load a mix of the snapshot and
zeros, because the holding register is cleared asynchronously. A ring
reset alone clears the chain, ``ring_out`` and the ring side
of both handshakes, and leaves the shadow and everything on ``clk_pic``. A
ring reset in any cycle of a transfer therefore leaves both sides idle, and
the ``clk_pic`` side holds either the old or the new configuration, never a
cleared one, because the shadow is not reset.

Each reset must be held low for at least 3 ``clk_ring`` cycles (150 ns, 19
``clk_pic`` cycles). That lets the other side's two-flop synchronizer see
the handshake return to idle with a cycle to spare, lets the ring see
``rst_pic_n`` low for at least two edges, so that a request in flight is
dropped before ``clk_pic`` leaves reset, and is far longer than
the 2 ``clk_pic`` cycles the ``clk_pic`` pipelines need. Both resets may be
asserted together.

In ``shift`` mode (``scan_mode`` and ``scan_en`` high) both clocks run at 25
MHz and every clock gate is open through its test enable, which is
``scan_en``. Every flop is a scan flop. Chains 0 to 6 are on ``clk_pic`` and
chain 7 on ``clk_ring``, and no chain ends on a synchronizer's first stage.

Each ``scan_out[i]`` is the AND of chain ``i``'s last flop and
``scan_mode``, buffered at the port, so the port is low whenever ``scan_mode`` is low, from
power-up and whatever the chain holds. Chains 0, 1 and 6 end on data
registers without reset, and without the gate their ports would be unknown
after reset and every port would follow data in normal operation. We gate
with ``scan_mode`` rather than ``scan_en`` because ``scan_mode`` is static
for a whole test session, so the gate is open through capture as well.
After the capture edge the last flop's captured value is at the port at
once, and the tester strobes the first bit of the unload before the first
shift edge, exactly as with a bare chain. A ``scan_en`` gate would hold that
bit back until ``scan_en`` rises and has crossed the block, on a path from
``scan_en`` to ``scan_out`` that neither mode times, since both modes hold
``scan_en`` constant. The gates are made at scan stitching, with one
``sg13g2_buf_1`` after the ``scan_mode`` port buffer feeding all eight,
because that net already has two loads and the cells' fanout limit is 8.
Release 1.3 added the same gates by an ECO on release 1.2's routed database
(commit 3422a3b).

Clock gates (``pic_clock_gate`` around ``sg13g2_slgcp_1``) cover the
register file entries, the metric registers, idle lanes, the phasor tables,
and the ring shadow.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_acc_bank[0..3]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - bank ``b`` holds hypotheses ``b`` and ``b + 4``, word ``96*s + 2*p +
       (h >= 4)``, 384 words used
   * - ``u_grid[0..3]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - half A in 0 and 1, half B in 2 and 3

Bit masks are tied to all ones, the BIST ports are tied off, and ``A_DLY``
is tied to 1. At the slow corner the macros' clock-to-output is 6.4 to 6.7
ns, the input hold is up to 1.05 ns and the setup up to 1.0 ns. Every
``A_DOUT`` therefore goes straight into a register placed at the pin edge,
and the macros' clock pins are fed about 0.5 ns ahead of the register mean.
The 192 pilot bits of the current subframe are kept in a table of two-bit
flops written at extraction, so the canceller needs no second sequence
generator.

Floorplan
---------

The outline is a rectangle near 1.6:1. Utilization is the standard-cell area
(logic, flops, clock tree, hold, tie and repair cells, no fill) over the core
area left beside the macros and their halos, 56%. The macros take 4 x
784.48 x 191.34 plus 4 x 416.64 x 191.34 um2, 0.92 mm2.

.. list-table:: Bands, south to north
   :header-rows: 1

   * - Band
     - Contents
   * - South strip
     - ``u_grid[0..1]`` at the west and ``u_grid[2..3]`` at the east, in MX
       so their pins face north, corridor of about 471 um at the center
   * - Stream channel (about 340 um)
     - input stage at the west edge, extraction, sequence and phasor
       generators, canceller at the center, output streamer and FIFO at the
       east edge, ring and control at the corridor
   * - Center strip
     - ``u_acc_bank[2]`` at the west edge and ``u_acc_bank[3]`` at the east
       edge, in MX, central corridor of about 568 um
   * - Lane channel (about 420 um)
     - bank read registers along both pin edges, the lanes, the register
       file at the center, the metric registers and valid bits beside the
       lanes
   * - North strip
     - ``u_acc_bank[0]`` and ``u_acc_bank[1]`` against the north edge, in R0
       so their pins face south

REs enter on the west edge and leave on the east edge at the stream channel.
``sf_strobe``, the ring, both clocks, both resets and the test ports are on
the south edge in the corridor. Each side keeps the pin order of release
1.4, which the top was built against, as an ordered group whose position
the pin placer chooses, and the floorplan check fails a side out of that
order. The kit's views put every signal pin of both
macros on the bottom edge in R0, so R0 and MX are the only orientations.
Signals route on Metal1 to Metal5. The power grid uses Metal5 and TopMetal1,
with Metal5 straps across the macros' Metal4 supply pins. The block's supply
pins are its TopMetal1 straps, and nothing is drawn on TopMetal2. The
TopMetal1 straps (2.2 um at a pitch of 75.6 um per net) are centred in the
core, so both nets get the same number and the margins at the west and
east edges are equal. The static drop of 2% per rail is shared with the
top, since the two drops add. The block takes 1% per rail, measured with
every strap held at the supply, and the top keeps the other 1% for its
own grid and for the drop along the straps between its feeds. Sign-off
judges the 2% bar of the locked limits, which an included file cannot
tighten, so the release records hold its figure against the 1% share.

The plan's first estimate was 0.80 mm2 of cells with the tree, hold
padding, ties and repair, so 0.80 / 0.56 + 0.92 = 2.35 mm2 of core. The
RTL came out larger (52,600 cells and 0.81 mm2 at synthesis), and the
outline fixed at RTL freeze from the routed trial (1,093,621 um2 of cells)
had a core of 2,182.56 by 1,360.80 um and a die of 2,202.72 by 1,383.48 um.
Releases 1.0 to 1.4 kept it. Release 1.4 lowered the cell area, so it
filled that core to only 54.3%, and release 2.0 fixes a smaller outline
at 56%.

Release 2.0 outline
~~~~~~~~~~~~~~~~~~~

Release 1.4's routed layout held 1,063,541 um2 of cells on 1,958,703 um2
of free core. The area by kind and by the stage that added it is in
``runs/area/release_1_4``, made by ``make area-breakdown`` from the cell
tables of its release run.

.. list-table:: Release 1.4 cell area by kind (um2, cells in parentheses)
   :header-rows: 1

   * - Kind
     - Floorplan
     - Placement
     - Clock tree
     - Final
   * - Flops
     - 540,927 (8,518)
     - 540,927
     - 540,927
     - 540,936
   * - Logic
     - 376,920 (40,933)
     - 373,218
     - 373,291
     - 373,507 (40,429)
   * - Repair buffers
     - 0
     - 58,618 (7,183)
     - 58,901
     - 60,175 (7,272)
   * - Ties
     - 38,088 (5,248)
     - 38,088
     - 38,030
     - 38,030 (5,240)
   * - Clock buffers and gates
     - 2,869 (93)
     - 2,869
     - 37,455
     - 37,491 (2,247)
   * - Hold cells
     - 0
     - 0
     - 8,589 (526)
     - 12,875 (789)
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 528 (97)
   * - All
     - 958,803
     - 1,013,720
     - 1,057,193
     - 1,063,541

Each lever below was priced on these tables and on release 1.4's
databases before the first full run on the new outline. No cell that the
function needs is removed, and the RTL stays frozen.

.. list-table:: Area levers
   :header-rows: 1
   :widths: 16 44 14 26

   * - Lever
     - Cause
     - Expected
     - Arithmetic
   * - Shared ties
     - The floorplan gives every tied pin a tie cell of its own, 5,248 in
       all. Of these pins 4,322 are the reset inputs of registers without
       a reset, because the kit has no scan flop without one, and 926 are
       SRAM pins held low. A tie can drive eight pins (the fanout limit).
     - -32,580 um2
     - After global placement, pins in a band of 30 um and a span of 60 um
       share a tie. On release 1.4's placement that puts 5,248 pins on
       759 ties, so (5,248 - 759) x 7.2576 um2. The ties trial measured
       -32,592 um2 at placement.
   * - Hold cells
     - The tree stage pads hold on placement estimates and always takes
       ``sg13g2_dlygate4sd3_1`` (16.33 um2), and no later stage takes a
       pad out. On the final extraction 169 of the 340 pads on scan hops
       were not needed, and most SRAM input pads needed less than a whole
       cell. The last fixes made cells faster only on paths under 0.5 ns
       of setup.
     - -3,800 um2
     - Every hold cell takes the smallest of ``sg13g2_buf_1`` (7.26 um2),
       ``sg13g2_dlygate4sd1_1``, ``_sd2_1`` (14.52) and ``_sd3_1`` that
       keeps its hold. In place on release 1.4's final layout this left
       238 ``_sd3_1`` and made 382 ``buf_1``, 115 ``_sd1_1`` and 54
       ``_sd2_1``, -3,763 um2.
   * - Buffer trees of placement
     - 6,615 ``sg13g2_buf_1`` under 1,397 nets of more than eight loads.
       The fanout limit of 8 is the cause, not a weak driver, since a
       larger driver may still drive only eight pins.
     - none
     - A tree of at most eight loads a node needs ceil((n - 1) / 7) - 1
       buffers for n loads, 5,391 for these nets. The 1,224 above that
       bound (8,880 um2) are spread over 1,397 nets, so no change.
   * - Weak drivers
     - The worst paths have ``sg13g2_nor2_1`` into 117 fF and
       ``u_re_in.strobe_in`` into 133 fF, nets of eight loads or fewer
       with long wires, and the five ``buf_1`` from
       ``u_re_in.re_kdiv6[0]`` are a fanout tree.
     - timing only
     - Sizing these up costs area, so it is left to the ECO, which
       buffers such nets on failing paths and now repairs setup to the
       goal at cell Liberty 0.1.4 (0.167 ns).
   * - Scan order
     - 302 hold cells sit on hops between a gated and an ungated
       register, whose clocks share only the port, so the derates are
       never taken back.
     - -4,540 um2, not taken
     - Walking each chain's ungated registers before its gated ones
       leaves 8 such hops and removes 278 cells, but lengthens the scan
       wire from 155 to 179 mm. Left for a later release.

The two levers taken bring the routed cells to about 1,027,200 um2
(1,063,541 - 32,580 - 3,800). At 56% that needs 1,834,000 um2 of free
core. The macros with their halos and cut rows take 1,011,344 um2 of this
layout, so the core needs about 2,845,000 um2, or about 2,133 by 1,334 um
at 1.6:1.

The outline was fixed from a placed trial with its clock tree built (the
outline trial in ``runs/runs.rst``), before the hold lever was written.
Its core is 4,453 sites by 353 rows, 2,137.44 by 1,334.34 um (1.60:1), and
with the margins of 10.08 um (21 sites) and 11.34 um (3 rows) the die is
2,157.60 by 1,357.02 um, 2,927,906 um2, against 3,047,419 um2 before. The
trial held 980,351 um2 placed and 1,027,642 um2 with its tree, 55.8% of
its 1,840,747 um2 of free core. Release 1.4 added 6,348 um2 between the
tree and the routed layout, and the hold lever takes about 3,800 um2 back,
so the routed layout should read about 1,030,190 um2, 56.0%, which is
5.08% above the trial's placed area. The floorplan check holds the routed
layout to 55.5 to 56.5% and the placed one to that band scaled back by
1.0508, 53.29% +- 0.45 points. The outline never grows.

The three strips take 574.02 um of the core's height, so the channels
share 760.32 um, 26.46 um less than before. In release 1.4's routed
layout the stream channel held 429,782 um2 of cells on 666,336 um2 of
rows (64.5%), the lane channel 459,969 on 970,446 (47.4%), and the
corridors 47 to 58%. The congestion map of its first global route shows
the stream channel's dense band along the south strip's pin edge and
under the canceller, while both ends of the lane channel stayed light. The
stream channel is therefore given 90 rows of height (340.20 um), built as
339.96 um because the center strip snaps to the Metal3 track, and the lane
channel takes the cut, to 420.18 um. That leaves 83 full-width rows in the
stream channel and 105 in the lane channel. On the outline trial's global
route the stream channel's rows held 63.8% (release 1.4: 65.2% at the same
stage) and the lane channel's 50.0%.

The width falls by 45.12 um, so the south corridor narrows from 516 to
471 um and the center corridor from 614 to 568 um. The south corridor
holds the 28 south pins and the clock roots, far below its 450 um between
the halos. Only 123 nets cross the center strip in release 1.4 (three of
them clock nets), against about 2,300 vertical tracks on Metal2 and Metal4
through the corridor, so the corridor is sized by the cells placed in it,
not by the traffic. The halo stays at 10 um on every side, since the SRAM
read registers, the SRAM clock buffers and the Metal5 straps' vias sit on
the pin edge, and the macros' other sides cost about 27,000 um2 of ring in
all. The cut rows follow from the rows and the halo, so they were
measured, not set, on the trial's floorplan.

Release 2.0 is held to these targets, set before its first full run. The
sign-off goals in ``signoff/pic.toml`` carry the first six.

.. list-table:: Release 2.0 targets
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4
   * - Die area
     - at most 2,927,906 um2 (this outline)
     - 3,047,419 um2
   * - Power, typical, sustained workload
     - at most 46.86 mW
     - 46.86 mW
   * - Clock power
     - at most 11.42 mW
     - 11.42 mW
   * - Setup at cell Liberty 0.1.3 (sign-off)
     - at least +0.399 ns
     - +0.450 ns
   * - Hold, both modes and revisions
     - at least +0.04 ns
     - +0.069 ns (+0.046 ns at 0.1.4)
   * - Clock spread and mean insertion
     - at most 0.55 ns and 2.55 ns
     - 0.541 ns and 1.932 ns
   * - Setup at cell Liberty 0.1.4
     - at least +0.167 ns
     - +0.199 ns
   * - Utilization of the routed layout
     - 55.5 to 56.5%
     - 54.3%

The clock, IR, scan, hand-off and layout checks that release 1.4 passes
must pass again: port skew within 0.5 ns, clock-pin slew within 150 ps,
SRAM leads within 0.35 to 0.65 ns, the SRAM read registers at the pin
edge, static IR within the block's 1% of the 2% per rail, and TopMetal2
empty.

Global placement sees no cost in a net that crosses an SRAM, although no
signal track does. The canceller is therefore fenced to the middle of the
stream channel, and the input stage, the sequence generator and the
extraction to the stream channel west of it, during global placement only.
``u_phasor_gen`` shares the canceller's fence. Left free, it settled in
the corridor by the fence's north-east corner, and the placer stacked the
canceller's phasor readers on that corner, 14 loads of one select net on
one point, where the resizer's timing-driven buffering stopped (RSZ-2008).
The canceller's accumulator word is registered once after the bank select
in ``pic_bank_sched``, so the way from the north banks to the stream
channel has a cycle of its own.

Each SRAM's read registers sit at its pin edge. After global placement the
placement script follows every connected ``A_DOUT`` pin to the register it
feeds, through the register's enable mux where it has one, puts the
register just outside the halo at the pin's x position and the mux one row
further out, and fixes both (480 cells). Legalization frees them only for
its own run, so a register that repair has resized moves no further than
its overlap needs. Left to the placer, ``u_grid[0]``'s read registers sat up
to 1,385 um from their pins behind two or three wire buffers (release 1.1),
pulled toward the canceller. The address, write data and enable registers
are left to the placer. Their paths into the macro keep over 4.7 ns of
setup, and the wire to the pins gives the SRAM inputs part of the hold
that the macro's input hold time of up to 1.05 ns needs.

Clock tree
----------

``clk_pic`` reaches 3,674 ungated registers, 92 clock gates with 4,471
registers behind them, and the eight SRAM clock pins (the frozen RTL had
4,387 ungated registers and 75 gates with 3,760). Release 1.4 builds the
tree in four parts. Our script builds the trunk from the floorplan, down to
one tap buffer for each group of about 48 registers, a separate trunk for
the clock gates, and a third for the SRAM clock pins. The tool builds the
leaf levels under each tap and under each clock gate. Releases up to 1.3
used the tool's tree throughout (17 levels, nearly all ``sg13g2_buf_8``),
which cost power and setup (Power, below).

.. list-table:: Ungated ``clk_pic`` sinks by band (placed database of the frozen RTL)
   :header-rows: 1

   * - Band
     - Registers
     - Where
   * - North corridor
     - 95
     - between ``u_acc_bank[0]`` and ``u_acc_bank[1]``
   * - Lane channel
     - 842
     - bank read registers at both pin edges, lane control
   * - Center corridor
     - 328
     - between ``u_acc_bank[2]`` and ``u_acc_bank[3]``
   * - Stream channel
     - 2,860
     - evenly spread from the west edge to the east edge
   * - South corridor
     - 345
     - ring, control, grid read registers

The trunk starts at four root buffers beside the ``clk_pic`` pin (x = 854
um) in the south corridor. One drives the stream channel and the south
corridor, one goes north through the stream channel and the center corridor
into the lane channel, the third feeds only the clock gates, so that
hanging or trimming a gate never loads the register trunk, and the fourth
feeds only the SRAM clock pins. In each channel a balanced split (west and east halves, then
columns) ends in tap buffers. The columns are cut so that every tap serves
about the same number of sinks, and each tap is placed at the centroid of
its sinks, so the trees below the taps have the same depth. The stream
channel with the south corridor has about 2.7 times the lane channel's
ungated sinks (3,205 against 1,265), and the tap count of each follows its
sink count. The lane branch has a level more, the buffer that carries it
through the center corridor, so the trunk buffers are sized for equal delay
to every tap rather than for their load alone. After the tree is built the
script reads the tap arrivals at slow on placement parasitics and trims
them to within 30 ps of each other. ``sg13g2_buf_16`` is used only at the
root and where a trunk wire is long.

Under a tap the tool builds clusters of at most 8 clock pins, because the
cells' fanout limit of 8 binds the tree too, and sizes the leaf drivers for
a cluster's load (about 8 clock pins and 60 um of wire, 25 to 35 fF) rather
than taking ``sg13g2_buf_8`` for every one. Leaves are ``sg13g2_buf_4``,
whose slew at slow stays near 80 ps. A ``sg13g2_buf_2`` leaf at 35 fF gives
126 ps, which adds about 40 ps to a flop's clock-to-output and costs every
register path about 27 ps of setup, so it is used only on light clusters. The tool is given only the tap
nets and the gated nets, so it does not buffer the trunk again.

A clock gate adds its own delay and the tree below it, which depends on
where the group's registers are placed. The gate (``sg13g2_slgcp_1``) drives
like a ``sg13g2_buf_1``, so a register file entry, whose 40 registers span
about 680 by 230 um, needs a buffer level under its gate, and a lane (464
registers) three. Each gate is placed at the legal site nearest the centroid
of its group, on the side that holds most of its registers, and hangs from
the trunk level at which the gate and its subtree arrive with the ungated
registers. Gates of one kind within 200 um share a splitter buffer (at most
eight gates), the splitters within 400 um share a region buffer, and each
region is reached from the gate root over ``sg13g2_buf_16`` repeaters at
most 1,000 um apart. The gate trunk's root, repeaters and region buffers
are ``sg13g2_buf_8`` or ``_16``, whatever their load, because every gated
group hangs from this trunk and every other group is trimmed to its
latest arrival. On the first full run the trunk was sized for its load,
and four ``sg13g2_buf_4`` stages 400 um apart took 1.07 ns from the pin to
a region buffer. With the faster trunk the mean insertion at the tree
stage fell from 2.61 to 1.97 ns on the gated netlist. A gate with more than 96 registers (the two lanes and
``u_phasor_gen``'s current table) drives a buffer beside it that feeds taps
of its own, which took a lane from five buffer levels below its gate to
three.

The tool balances none of this across nets, so the script measures the
arrivals by group after the leaf trees are built, at slow on placement
parasitics. The lanes' gated registers arrive last, so every earlier
channel, tap and gate group gets delay buffers (``sg13g2_buf_1`` since
release 2.0, ``sg13g2_buf_2`` before, about
0.1 ns each at slow) in front of its driver until its mean lies within
half a step of the ungated mean, in up to three rounds. Placement
estimates take every wire at the mean of the signal layers, while the
router puts the gate trunk's long wires on Metal4 and Metal5, and pads
stacked on one spot move apart when they are legalized. On the first
global route of the faster trunk the groups behind it arrived up to 0.13
ns earlier than estimated and a group behind eleven pads 0.1 ns later, so
the spread at slow grew from 0.23 to 0.52 ns. Global route therefore
measures each group that hangs from a region buffer again on its own
parasitics and moves it by whole pads toward the ungated mean, then routes
the block again before any repair. A trim only ever
adds delay, so it cannot aim earlier than a tap can deliver, which is what
made the first tree's tapping loop diverge. A group that spans several
regions (``u_phasor_gen``'s 208 registers) is measured against the mean of
all ungated registers. A clock net left with more than eight loads is split
among copies of its driver.

``clk_ring`` keeps the tool's tree with the same small buffers. It runs at
20 MHz and has 281 sinks and one gate.

The tool places branch points by geometry, and one that falls on an SRAM is
moved to the macro's nearest edge. A buffer whose loads all lie across the
center strip therefore drives its net round through a corridor, so every such
buffer is moved to the center of its loads on their side afterwards, and
the net above it is repaired. A buffer beside the strip whose loads lie on
both sides keeps its near loads, and its far loads get a copy of it among
them, fed from its own input, so the level count stays and only the
parent's net to the copy goes round the strip. In release 1.2's first
release run one such net fed a ``u_re_in`` leaf round ``u_acc_bank[2]``,
which failed sign-off's clock-pin slew at the typical corner (165.66 ps)
and its port skew (0.535 ns).

The SRAM clock pins are taken off the register tree. A fourth root buffer
beside the pin feeds them alone, and each macro gets a chain of
``sg13g2_buf_16`` repeaters at most 1,000 um apart from that root to its own
``sg13g2_buf_8`` just outside its halo at the pin edge. The lead moves that
much of the macros' 6.7 ns clock-to-output into the previous cycle, and the
clock check fails where a lead at the slow corner falls outside 0.35 to
0.65 ns. Each branch is set to a lead of 0.55 ns by pads in front of its
macro buffer, twice:

- At the tree stage, on placement estimates, once the register groups are
  trimmed.
- At global route, on the first route's parasitics, together with the gate
  groups, so that the leads read at sign-off are within a few tens of
  picoseconds of the aim.

Until the first full run of release 1.4 each branch was tapped from a
buffer of the register tree, and the ECO moved a branch to another tap on
the routed wires. Once every register group sat behind pads, no tap
arrived early enough for the north banks. ``u_acc_bank[3]`` kept a lead of
0.665 ns, and ``u_grid[3]`` reached only 0.15 ns at the tree stage of the
next trial. A fresh review (PIC-R26) also found that the ECO's search could
tap a pad inside a trimmed gate group. The ECO now only reads the leads.

The aim lies above the plan's first 0.5 ns because the paths gain from a
longer lead and lose nothing that binds. On release 1.0 the block's worst
setup paths were SRAM reads (``u_grid[0]`` into ``read_data``, +0.060 ns),
the SRAM inputs held the thinnest hold margins at the fast corner (+0.044 ns
at ``u_acc_bank[2]``), and the SRAM inputs' setup kept 4.7 ns or more. A
longer lead helps the first two and costs only the third. ``clk_ring`` has its
own tree of 119 buffers and one clock gate, rooted beside its pin in the
south corridor.

Measured tree
~~~~~~~~~~~~~

The clock check reads the final layout at each corner, with the capacitance
scaled as sign-off scales it. Insertion delay is the arrival at a register
clock pin, midway between early and late, and skew is the largest less the
least. The figures come from the release run of release 1.2 (commit
bffa405).

.. list-table:: Insertion delay at the register clock pins (ns)
   :header-rows: 1

   * - Clock and corner
     - Least
     - Mean
     - Largest
     - Skew
     - 1st to 99th percentile
   * - ``clk_pic`` slow
     - 2.011
     - 2.285
     - 2.747
     - 0.736
     - 2.098 to 2.711 (0.613)
   * - ``clk_pic`` typical
     - 1.268
     - 1.442
     - 1.730
     - 0.462
     - 1.333 to 1.707 (0.374)
   * - ``clk_pic`` fast
     - 0.861
     - 0.973
     - 1.166
     - 0.305
     - 0.900 to 1.152 (0.252)
   * - ``clk_ring`` slow
     - 1.147
     - 1.303
     - 1.412
     - 0.264
     - 1.170 to 1.410 (0.240)
   * - ``clk_ring`` typical
     - 0.725
     - 0.823
     - 0.894
     - 0.168
     - 0.738 to 0.892 (0.154)
   * - ``clk_ring`` fast
     - 0.493
     - 0.557
     - 0.601
     - 0.108
     - 0.501 to 0.600 (0.099)

.. list-table:: SRAM clock lead on the register mean (ns)
   :header-rows: 1

   * - Macro
     - Slow
     - Typical
     - Fast
   * - ``u_acc_bank[0]``
     - 0.575
     - 0.349
     - 0.219
   * - ``u_acc_bank[1]``
     - 0.598
     - 0.362
     - 0.230
   * - ``u_acc_bank[2]``
     - 0.562
     - 0.344
     - 0.219
   * - ``u_acc_bank[3]``
     - 0.599
     - 0.380
     - 0.264
   * - ``u_grid[0]``
     - 0.561
     - 0.355
     - 0.235
   * - ``u_grid[1]``
     - 0.606
     - 0.387
     - 0.261
   * - ``u_grid[2]``
     - 0.577
     - 0.368
     - 0.249
   * - ``u_grid[3]``
     - 0.487
     - 0.312
     - 0.210

All eight leads lie inside the clock check's band of 0.35 to 0.65 ns at the
slow corner. The registers on port paths lie within 0.354 ns of the
``clk_pic`` mean at the slow corner in functional mode (sign-off's port
skew, against its bar of 0.5 ns for a block with macros), and the worst
clock-pin slew at the typical corner is 96.2 ps.

Sign-off's clock skew of 0.736 ns at the slow corner is taken over the
register clock pins alone, so all of it is register spread and none of it is
the SRAM lead. Had the SRAM clock pins been counted, the earliest of them
would have added 0.332 ns below the least register, for 1.068 ns in all.

Skew on the critical paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

What setup sees is the skew between the two ends of a path. On the 100 worst
setup paths in functional mode at the slow corner (slack 0.399 to 0.600 ns,
paths from ports and the crossings left out), capture latency less launch
latency is as follows, with the late and early derates as timed.

.. list-table:: Launch-to-capture skew, 100 worst setup paths (ns)
   :header-rows: 1

   * - Figure
     - Least
     - Mean
     - Largest
   * - Capture less launch latency
     - -0.751
     - -0.362
     - -0.121
   * - CRPR credit
     - 0.000
     - 0.039
     - 0.168
   * - Skew with the credit
     - -0.655
     - -0.323
     - -0.091

The skew costs setup on all 100 paths. With the SRAM read registers at the
pin edge, the SRAM reads, which gained from the SRAM lead, have left the 100
worst paths (they keep 0.98 ns or more). The worst paths end at the lanes'
operand registers, the canceller's products and the metric accumulators,
whose capturing registers sit behind clock gates and arrive early. They keep
0.399 ns at revision 0.1.3 and 0.167 ns at 0.1.4, so the tree was left as
built. These figures come from the clock check on the final layout of the
release run of release 1.2.

The tree follows the paths where they bind: the worst class is the SRAM
reads, and the SRAM clock lead gains them setup. The register tree was
left as built. At the tree stage, on placement
parasitics, the register pairs above differ by only 0.13 to 0.19 ns, and
the launching registers lie within 0.1 ns of the mean, so a repair there
has almost nothing to move; the rest of the skew appears with the routed
clock wires. The paths that lose to skew keep 0.204 ns or more. The next
step, if the block needs more setup margin off the SRAM reads, is to clock
the few late launch registers (``u_metric``'s ``add_stream``, the lanes'
``free`` flags, ``u_phasor_gen``'s ``angle``) from earlier taps in the ECO,
on extracted parasitics, bounded by the setup slack of their own inputs.

Power
-----

Power is signed off on the sustained four-stream workload at the typical
corner, with every ``clk_pic`` period at 8.138 ns. Release 1.3 drew 57.47
mW. Sign-off splits it as follows (``clock_power_mw`` and the rest, release
1.3 release run), and ``runs/power`` breaks it down further by kind, unit,
clock level and register group.

.. list-table:: Release 1.3 power by group (typical corner, workload)
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock network (tree buffers and gates, clock wires)
     - 18.67
     - 32%
   * - Sequential (8,516 scan flops)
     - 25.92
     - 45%
   * - Combinational
     - 6.57
     - 11%
   * - SRAMs
     - 6.31
     - 11%
   * - Total
     - 57.47
     -

Most of the clock network is the tree's ``sg13g2_buf_8``. The 696 leaf
buffers take 9.92 mW, of which 5.85 mW is their own internal power and 4.07
mW the switching of the clock pins and wires that they drive. The 324
buffers above them take 6.03 mW and the 41 balancing buffers
(``sg13g2_buf_16``) 1.04 mW. A flop's clock pin costs about 0.02 pJ a cycle
whatever its clock slew, so the flops' share falls only where a register
stops being clocked.

Levers
~~~~~~

The internal energy of the kit's buffers grows with their size, about
0.010, 0.019, 0.039 and 0.078 pJ a transition for ``sg13g2_buf_2``, ``_4``,
``_8`` and ``_16`` at the typical corner, and their input capacitance is 2.6,
3.7, 8.6 and 17.0 fF. A clock buffer makes two transitions a cycle, so at
122.88 MHz each 0.01 pJ is 2.5 uW.

.. list-table:: Levers and expected savings
   :header-rows: 1

   * - Lever
     - Arithmetic
     - Saving
   * - Leaf drivers sized for their cluster (about 30 fF) with
       ``sg13g2_buf_2`` or ``_4`` instead of ``_8``
     - 641 ``clk_pic`` leaves, each measured at 9.0 uW, 0.018 to 0.027 pJ
       less a transition (4.4 to 6.6 uW each), and 4.9 to 6.0 fF less input
       load on the level above (0.6 to 0.7 mW in all)
     - 3.4 to 4.9 mW
   * - A trunk designed from the floorplan in place of the tool's 329
       upper ``clk_pic`` buffers
     - about 90 buffers, mostly ``sg13g2_buf_4`` and ``_8``, at about 8 uW
       each, and 7 to 9 pF of trunk wire, the tool's wire down to the
       leaves and the leaf inputs (1.2 to 1.6 mW), against 6.96 mW
     - 4.0 to 5.0 mW
   * - Small buffers in the gated trees
     - 199 ``sg13g2_buf_8`` of the lanes' trees at 1.12 mW, about half of
       it internal
     - 0.3 to 0.5 mW
   * - Repair sized for the load, no cell without a measured violation
     - 6,700 ``sg13g2_buf_1`` on data nets take 1.6 mW and 691 hold cells
       0.24 mW
     - 0.2 to 0.5 mW
   * - Clock gates on registers that load in few cycles (RTL)
     - ``u_ctrl``'s status, loss counters and both configuration copies
       (447 flops) and ``u_re_out``'s FIFO entries (264), at about 5 uW a
       flop clocked and 0.9 uW gated, less 2 uW for each of 17 gates
     - 2.8 mW, and up to 1.5 mW more in leaf buffers

The first three levers are the tree, 7.7 to 10.4 mW together, and would
take the block to 47.1 to 49.8 mW. The tree-stage estimates of the first
designed trees (``runs/release_1_4``) came out at 47.5 to 50.6 mW, and the
routed block has drawn about 1.6 mW more than its tree-stage estimate, so
the tree alone leaves little margin. The RTL lever below was therefore
written, and it passed the bench, coverage and mutant bars. Its netlist
first stopped timing-driven global placement in the tool, because
``u_phasor_gen``, left free beside the canceller's fence, drew the
canceller's phasor readers onto one corner (``runs/release_1_4``). With
``u_phasor_gen`` fenced together with the canceller, the gated netlist
places at +0.611 ns, and the lever is in the RTL from the third tree
attempt on.

The lever puts the registers that release 1.3 clocked in every cycle,
although they load in a few, behind clock gates of their own. Each gate
opens when its register loads, so the block does the same in every cycle.
The gates in ``u_ctrl`` also open while ``clk_pic`` is in reset, as the
phasor tables' gate does, so that the reset clears these registers in a
simulation where the reset net saw no edge. A loss counter's gate opens on
its own event and the counter holds at 65,535 by itself, so that no gate
enable comes from a register behind a gate.

.. list-table:: Registers that the RTL lever puts behind clock gates
   :header-rows: 1

   * - Registers
     - Flops
     - Gates
     - Enable
     - Release 1.3 mW
   * - ``u_ctrl`` pending configuration
     - 93
     - 1
     - configuration request taken
     - 0.483
   * - ``u_ctrl`` configuration in force
     - 88
     - 1
     - pending configuration applied
     - 0.454
   * - ``u_ctrl`` ``status_hold``
     - 170
     - 1
     - capture request taken
     - 0.898
   * - ``u_ctrl`` loss counters
     - 96
     - 6
     - the counter's own loss event
     - 0.509
   * - ``u_re_out`` FIFO entries
     - 264
     - 8
     - a return written into the entry
     - 1.152

Targets
~~~~~~~

The release's targets were set from these estimates before the first full
run, and sign-off checks each one as a goal of ``signoff/pic.toml``.

.. list-table:: Release 1.4 power and clock targets
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Target
     - Reason
   * - ``power_mw`` (typical, workload)
     - 57.47
     - at most 51.7
     - 10% below release 1.3
   * - ``clock_power_mw``
     - 18.67
     - at most 11.6
     - the three tree levers at their low estimates, with the tool's
       wire below the taps
   * - ``setup_slack_ns`` (slow, 0.1.3)
     - +0.399
     - at least +0.399
     - no margin is traded for power
   * - Setup at cell Liberty revision 0.1.4 (``make check-liberty``)
     - +0.167
     - at least +0.167
     - no margin is traded for power
   * - ``hold_slack_ns`` (fast, both modes)
     - +0.058
     - at least +0.04
     - as release 1.3's target
   * - ``clock_skew_ns`` (register spread at slow)
     - 0.736
     - at most 0.55
     - the designed tree's 0.278 ns at the tree stage, and up to 0.27
       ns more from the routed clock wires (release 1.3 went from 0.408
       to 0.736 ns)
   * - ``clock_latency_ns`` (mean insertion at slow)
     - 2.285
     - at most 2.55
     - the designed tree's 2.476 ns at the tree stage, plus the 0.02 ns
       that routing added in release 1.3
   * - Clock buffers of ``clk_pic``
     - 2,077 (``_8`` and ``_16``)
     - at most 2,100, no ``_8`` or ``_16`` at a leaf
     - the designed tree's 1,998 at the tree stage
   * - Cells from the ``clk_pic`` pin to a register
     - 13 to 17
     - at most 18, delay buffers included
     - the designed tree's 12 to 18 at the tree stage

The clock figures come from the designed tree at the tree stage on release
1.3's placement (``runs/release_1_4``), before the first full run. They
show that the tree does not reach the plan's lower insertion: the gated
groups, the lanes above all, need about 2.4 ns from the pin through the gate
trunk, the gate and their own taps, and every ungated tap is trimmed to
meet them. The tree keeps the plan's aims of a smaller spread and less
clock power.
