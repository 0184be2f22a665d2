Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and then a second time after the
specification was drafted. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their ``+test`` plusarg. A row whose run has not been made
yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PIC-R1
     - The Gold sequence was seeded from a slot count that started at zero
       after reset. A first strobe at subframe 3 seeds slots 0 and 1 while
       the cell sends 6 and 7, so every estimate has a random QPSK error.
       NRS subframes without NRS and the narrowband's sequence offset could
       not be set either.
     - high
     - Ring fields for the subframe number and frame parity of the strobe
       that applies a configuration, a ten-bit mask per cell, the sequence
       offset and the NRS PRB. NRS is skipped in subframe 9 of even frames.
     - ``sfstart`` (each of the ten start subframes, NRS across 5 and 9)
   * - PIC-R2
     - The core was sized from synthesis area, without the clock tree,
       hold padding on the SRAM inputs, ties and repair, and would read 63
       to 66% instead of 56%.
     - high
     - Core planned near 2.35 mm2 (1,940 by 1,210 um); the outline is fixed
       at RTL freeze from a placed trial with its clock tree, and utilization
       is measured by the project's own script.
     - floorplan check in CI; ``runs/outline`` (trial outline from the
       first placement's area; the final outline is not fixed yet)
   * - PIC-R3
     - Half A is 1.0 to 1.8 mm from the output streamer. With
       ``m_axis_re_tready`` low for one cycle, two to four grid reads are in
       flight and a one-beat skid buffer loses an RE.
     - high
     - Grid reads are issued against credits into an 8-entry FIFO at the
       east edge, and only that FIFO sees ``tready``.
     - ``stalls`` (single-cycle and random stalls, AXI4-Stream checks)
   * - PIC-R4
     - A ring reset after the first ``clk_pic`` synchronizer stage has taken
       the request clears the shadow, and the second stage still passes the
       request, so ``clk_pic`` loads a cleared configuration and every
       stream turns off.
     - high
     - The ring reset clears the chain and the handshake but not the
       shadow, so ``clk_pic`` loads the old or the new configuration.
     - ``ringreset`` (ring reset in each cycle of a transfer), ``resets``
   * - PIC-R5
     - With pilot bits kept in the accumulator word's spare bits, a pilot
       dropped at a full file leaves the bits of the previous repetition,
       and the cancel pass then adds the pilot in three cases of four.
     - high
     - A table of 192 two-bit entries written at extraction for every
       pilot, dropped ones included.
     - Under the spacing and deadline rules the file cannot fill (peak 30
       of 32), so no top-level run drops a pilot. The drop path is run by
       the file's unit bench. Listed as a miss of the top-level bench.
   * - PIC-R6
     - With one CRS stream the last write-back comes near cycle 876 and the
       cancel pass would reach ``u_grid[1]`` near cycle 930, while the input
       still writes it until cycle 1,009.
     - high
     - The winner pick and the cancel pass start at the later of the last
       write-back and the grid write of RE 1,007.
     - ``nrs`` (one-stream and two-stream CRS subframes, bit-exact)
   * - PIC-R7
     - The requirements put forwarding from younger updates in the add
       cycle, and the plan left it out.
     - high
     - Forwarding from the two older updates of the same bank is in the add
       cycle. No accepted input reaches it (PIC-R15), and an assertion in
       the bank scheduler flags a match.
     - bank scheduler assertion in every run; the update engine's unit
       bench (``tests/unit``), whose in-flight cases make the forwarding
       select in both directions
   * - PIC-R8
     - Nothing stated the strobe spacing. At 1,008 cycles the next
       subframe's updates rewrite words that the cancel pass has not read,
       and one subframe in three finds no free grid half.
     - medium
     - Least spacing of 2,048 cycles, derived in the specification. An
       earlier strobe is counted and ignored, and stray REs are dropped and
       counted.
     - ``spacing`` (strobes at 2,047 and 2,048), ``workload`` (at 2,048)
   * - PIC-R9
     - A ring update landed in any cycle. A cell change at RE 400 mixes two
       cells' estimates for the rest of the window, and lowering the window
       length at c = 1,500 let an equality test miss the window end.
     - medium
     - A configuration is applied at a strobe. A change of a stream's cell,
       port, type or offset restarts that stream's window, a change of
       spacing or window length restarts all, and the window ends at
       ``c >= 2**R``.
     - ``ringmid`` (ring write in a burst, window length lowered)
   * - PIC-R10
     - The 1,152 metric flops and 192 valid flops (92,700 um2) were to sit
       in one corridor of 53,800 um2.
     - medium
     - The metric registers and valid bits sit beside the lanes in the lane
       channel, and band heights come from unit areas.
     - first placement's density map (``runs/``)
   * - PIC-R11
     - In R0 every signal pin of both macros is on the bottom edge, so the
       planned orientations faced the pins away from the logic.
     - medium
     - South and center strips in MX, north strip in R0.
     - floorplan check in CI
   * - PIC-R12
     - An NRS cell's mask excludes subframe 5 and its window covers
       subframes 4 to 6. Subframe 5 extracts nothing, hypothesis 0 wins the
       all-zero tie, and the cancel pass subtracts subframe 4's pilots from
       REs that carry none.
     - high
     - A stream is active in a subframe only when it is enabled, the mask
       bit is set and the subframe number is valid. Extraction, winner use
       and the cancel pass skip inactive streams.
     - ``ringmid``
   * - PIC-R13
     - One repetition index and one count served every stream. When only
       cell 1's window restarts, a restarted index derotates cell 0 wrongly,
       and a shared count shifts one of the two sums by the wrong amount.
       Masks that differ by cell cause the same conflict.
     - high
     - One phase for each hypothesis, common to every stream, advances at
       every accepted strobe and returns to zero only when every window
       restarts. Each stream has its own count, which counts only subframes
       that carry its pilots.
     - ``ringmid``, ``sfstart``
   * - PIC-R14
     - Nothing limited the delay from strobe to the last RE. A late but
       complete burst is still being cancelled when the next strobe changes
       the phasors, the valid bits and the pilot-bit table.
     - high
     - RE 1,007 must arrive within 1,400 cycles of its strobe, derived so
       that updates and the cancel pass finish before 2,048. A later
       subframe is closed short and counted as late. ``pic_ctrl`` asserts
       that no cancel pass runs at an accepted strobe.
     - ``lateburst``
   * - PIC-R15
     - A late burst delivering RE 0 at cycle 2,047 and a strobe at 2,048
       would give two updates of one word in flight together, and without
       forwarding the first would be lost.
     - high
     - The deadline of PIC-R14 closes such a subframe at cycle 1,400, so the
       case cannot arise, and the forwarding of PIC-R7 is in place anyway.
     - ``lateburst``
   * - PIC-R16
     - A ``clk_pic`` reset alone kept the subframe count or reloaded it from
       the shadow, and either way the next strobes took a wrong subframe
       number and subtracted false pilots without any count.
     - high
     - A ``clk_pic`` reset clears the configuration in force and makes the
       subframe number invalid. REs are stored and sent unchanged until a
       new configuration is applied, and the status shows ``sf_valid``.
     - ``resets``
   * - PIC-R17
     - The routed trial placed part of the canceller north of
       ``u_acc_bank[3]`` and part south of it. No signal track crosses an
       SRAM, so its nets detoured through the corridor with up to 425 fF
       and 4 ns of slew. Fencing it south made its accumulator reads cross
       the lane channel and the center strip in one cycle (2.9 ns short).
     - medium
     - A transport register after the bank select in ``pic_bank_sched``
       (canceller read latency 5, the cancel pass one cycle longer), and
       fences for the canceller and the input units during global
       placement.
     - Engine unit bench (word four cycles after the request), all bench
       runs, ``runs/freeze``
   * - PIC-R18
     - Chains 0, 1 and 6 end on data registers without reset, so
       ``scan_out[0]``, ``scan_out[1]`` and ``scan_out[6]`` are unknown
       after reset in functional mode, and every ``scan_out`` follows data
       while the block runs. Judged on release 1.2's final netlist, bits 1
       and 6 stay unknown, bit 3 is high and bit 0 toggles. A top's
       four-state simulation sees the unknowns at the block's outputs.
     - medium
     - Release 1.3 ECO on release 1.2's routed database: each
       ``scan_out[i]`` is the port buffer's output ANDed with ``scan_mode``
       and buffered again at the port. From release 1.4 the gates are
       made at scan stitching.
     - Four-state check with ``scan_out`` judged on the stitched and final
       netlists, its planted fault (one gate bypassed), scan shift of all
       eight chains; for release 1.3, ``runs/release_1_3
   * - PIC-R19
     - Release 1.4's clock plan gave a register file entry one leaf level
       under its gate and a lane three. The gate (``sg13g2_slgcp_1``) drives
       like a ``sg13g2_buf_1``: an entry's 40 registers span about 680 by
       230 um, so five clusters put about 124 fF on the gate's net (509 ps
       of slew at typical, 0.69 ns at slow), and a lane gate reaching its
       eight middle buffers sees about 225 fF. 72 of the 75 gates would
       arrive a stage (about 0.2 ns at slow) later than planned.
     - high
     - Each group's depth under its gate is taken from where its registers
       are placed, with a buffer beside the gate where its net is long, and
       the level a gate hangs from follows from the measured stage delays.
       The arrival step may move a group as many levels as it needs.
     - Tree stage figures by group (``runs/power``); not yet run on a
       routed tree
   * - PIC-R20
     - The 32 register file entry gates sit within an 80 by 42 um box and
       need the same level, which takes at least four nets of that level
       there, while a balanced split has one. The nine phasor gates' group
       centroids lie on ``u_acc_bank[3]``, and ``current_clk``'s 208
       registers span three bands, so its region is undefined.
     - medium
     - A splitter buffer for each eight gates that hang together, counted
       as a stage. A gate goes to the legal site nearest its centroid on
       the side that holds most of its registers. A group that spans
       regions is measured against the mean of all ungated registers.
     - Tree stage figures by group; not yet run on a routed tree
   * - PIC-R21
     - Equal level counts do not give equal delays. At slow the stream
       branch reaches its taps in about 0.84 ns and the lane branch in
       about 0.95 ns, because the corridor buffer's 577 um net costs 252
       ps. The lane taps would arrive 0.13 ns late, and no step trims
       ungated taps. 3,201 against 1,186 ungated registers on a 2 to 1 tap
       ratio also leaves the stream taps with 35% more sinks.
     - medium
     - Trunk buffers are sized for equal delay, the tap count follows the
       sink count, and after the tree the tap arrivals at slow are trimmed
       to within 30 ps on placement parasitics.
     - Tree stage tap arrival report; not yet run on a routed tree
   * - PIC-R22
     - The clock network target of 11.0 mW was tighter than its own
       derivation (11.07 mW). A measured leaf ``sg13g2_buf_8`` takes 9.0
       uW, not 9.6, the 365 upper buffers include ``clk_ring``'s 36, and
       the tool's levels between the taps and the leaves add about 38 mm
       of clock wire. At the low ends the clock network comes to about
       11.6 mW.
     - medium
     - Levers recomputed and the clock network target set at 11.6 mW. The
       total stays at 51.7 mW, about 2.3 mW above the low-end estimate of
       49.4 mW.
     - ``signoff/pic.toml`` goals; release 1.4 sign-off (not yet run)
   * - PIC-R23
     - A ``sg13g2_buf_2`` leaf at 35 fF gives 126 ps of clock slew at slow
       against about 45 ps for the ``sg13g2_buf_8`` leaves. The flop's
       clock-to-output grows from 308 to 350 ps while its setup time falls
       15 ps, so every register path loses about 27 ps (13 ps with
       ``sg13g2_buf_4``), and the setup target allows no loss.
     - medium
     - Leaf drivers are ``sg13g2_buf_4`` (slew at slow about 80 ps at most),
       and ``sg13g2_buf_2`` only where a cluster's load keeps it under that.
     - Tree stage slew report; release 1.4 sign-off (not yet run)
   * - PIC-R24
     - The four-state check judges ``scan_out`` on the stitched and final
       netlists, which carry the gates, and on the synthesized netlist,
       which ties ``scan_out`` low, so with release 1.3's ECO rules gone it
       would never be seen to fail on ``scan_out``.
     - medium
     - A planted fault bypasses one ``scan_out`` gate in a copy of the
       netlist and must fail the check on ``scan_out`` alone.
     - Planted fault of the four-state check (``flow/faults.sh``)
   * - PIC-R25
     - The new clock trim at global route edits pads in the database
       directly. Right after it, ``repair_design`` stopped on an
       inconsistent parasitics state (EST-0104) in the trial, and it
       still did with pad removal switched off.
     - high
     - Estimates are taken from placement once after the edits and before
       the block is routed again, which clears the resizer's state.
     - Trial global route of the third tree (repair ran through); global
       route of release 1.4's runs A and B
   * - PIC-R26
     - The ECO searched every buffer of the tree for a new SRAM tap. On a
       replay of the trial it moved ``u_grid[3]`` (lead 0.306 ns) onto a pad
       of ``u_ctrl``'s loss counter group 404 um away, which made that group
       0.279 ns later and the spread 0.451 ns, and the lead 0.258 ns. With
       every register group behind pads, no tap arrives early enough for
       some macros at all (``u_grid[3]`` 0.148 ns at the tree stage).
     - high
     - The macros get a root buffer and repeater chains of their own, each
       branch is set by pads at the tree stage and again at global route,
       and the ECO only reads the leads.
     - ``6_grt_clock_trim.txt``; clock check of release 1.4's run B (CLOCK
       PASS, leads 0.426 to 0.558 ns at slow)
   * - PIC-R27
     - The ECO's SRAM pads were counted with the 0.09 ns setting while a
       pad measures about 0.105 to 0.112 ns, so a lead of 0.61 ns got a pad
       and landed at 0.505 ns. Each pad also costs about 0.045 ns of hold
       at that macro's inputs at fast, the thinnest hold class
       (``u_acc_bank[2]`` at -0.013 ns on the trial's global route).
     - medium
     - Pads are counted with the pad delay measured on global-route
       parasitics, in the trim only, and the ECO's hold repair follows on
       extracted parasitics.
     - ``6_grt_clock_trim.txt``; hold at sign-off of release 1.4's run B
       (+0.069 ns, +0.046 ns at 0.1.4)
   * - PIC-R28
     - A retapped SRAM branch left its old repeaters clocked with no load.
       The first full run retapped four branches so, and a replay left five
       ``sg13g2_buf_8`` driving nothing.
     - low
     - No retap any more (PIC-R26), so no branch is left behind.
     - ``flow/eco.tcl`` has no retap; release 1.4's runs A and B
   * - PIC-R29
     - The trim report's insertion line counted the SRAM clock pins and
       gave a spread of 0.836 ns where the registers alone spread 0.315 ns.
     - low
     - The line counts register clock pins only, as the tree stage does.
     - ``6_grt_clock_trim.txt``
   * - PIC-R30
     - Ties were shared after global placement but before the SRAM read
       registers moved to their pin edges. On the outline trial 68 read
       registers were left up to 1,226 um from their tie, on 24 tie nets
       with 16.0 mm of the 59.0 mm of tie wire, along the stream channel's
       densest band.
     - medium
     - Ties are shared once the read registers are fixed at the pin edges,
       and placement fails when a tied pin lies farther from its tie than
       twice the band and span (180 um), which leaves room for
       legalization.
     - ``4_place.log`` of release 2.0's runs (farthest tied pin); the check
       fails on the outline trial's placement (1,197 um)
   * - PIC-R31
     - The placed utilization target came from 1,034,000 um2 routed, which
       left out the hold lever, and its band of 1 point grows to about 1.05
       points routed. A placement at 52.5% passed the placed check but
       routes to about 55.2%, outside 55.5 to 56.5%.
     - low
     - One figure: the plan's 1,030,190 um2 routed is 5.08% above the
       trial's placed area, so the placed target is 53.29% +- 0.45, the
       routed band scaled back.
     - Floorplan check on release 2.0's placement in ``make ci`` and on its
       final layout in ``make signoff``
   * - PIC-R32
     - The plan gave the stream channel as 340.20 um and the lane channel
       as 420.12 um, but the center strip snaps to the Metal3 track, so
       they are built as 339.96 and 420.18 um (83 and 105 full-width
       rows). It put the stream channel near 60% where the trial's global
       route measured 63.8%, and counted 29 south pins where there are 28.
     - low
     - Figures corrected in the plan and the flow settings.
     - Floorplan log (``stream channel 339.96 um, lane channel 420.18
       um``)
   * - PIC-R33
     - The floorplan check measured pin positions from the macro edges, not
       their halos, and never checked the pin layer, so a west pin at
       y = 205 um inside ``u_grid[0]``'s halo (202.68 to 212.68 um) passed.
     - low
     - The check takes the halos and requires Metal3 on the west and east
       edges and Metal2 on the south edge.
     - Planted fault ``pin_halo`` in ``make flow-faults`` (caught on the
       outline trial's placement)
   * - PIC-R34
     - The integration notes gave the block the whole 2% static drop, while
       the top's drop adds to it. A strap fed from one end by the top
       drops 8.87 mV (0.74%) on its own.
     - low
     - The plan gives the block 1% per rail and the top the rest. Sign-off
       judges the locked 2% bar, and the release record holds its figure
       against the share.
     - IR figure of release 2.0's sign-off run against 1%

Checked and found sound: the bank slots never clash, 28-bit sums hold
2,048 repetitions of 17-bit values, the 36-bit metric holds 48 positions,
and the queue peaks near 30 entries for four CRS streams, with or without
shared REs.

The release 1.4 plan (designed clock tree, scan output gates at
stitching) was reviewed the same way, rows PIC-R19 to PIC-R24. Checked and
found sound there: the power breakdown and the kit's buffer energies and
capacitances, a flop's clock energy flat up to 330 ps of slew, 51.7 mW
within reach of the tree alone (about 49.4 mW at the low ends), trunk
routes that cross no strip, trunk slew of 40 to 140 ps at typical (the root
needing ``sg13g2_buf_16``), SRAM taps 0.5 ns ahead of the mean within 500
um of every macro, port budgets that follow the mean, and shift timing of
``scan_out`` with ample room. The SRAM inputs' hold (+0.058 ns at
``u_grid[2]``) needs a lead of at least 0.144 ns at fast to stay above 0.04
ns, which the lead's band at slow does not bound by itself.

The RTL clock gates of ``u_ctrl`` and ``u_re_out`` and the third tree
(faster gate trunk, clock trim at global route, SRAM pads) were reviewed
the same way, rows PIC-R25 to PIC-R29. The gated RTL was simulated against
the frozen RTL cycle by cycle with the kit's clock gate model, about 3.6
million cycles over six seeds with random resets, same-cycle
configuration request and apply, loss events at 65,534 and 65,535, a
capture request across reset release and long full-FIFO spells, with no
mismatch, and three planted gate faults were each caught. A push into the
entry being popped cannot happen, since a push needs fewer than eight
entries filled and equal pointers mean none or eight. Every enable of the
17 new gates comes from an ungated register (+2.10 ns setup at slow and
+0.447 ns hold at fast on global-route parasitics), and ``scan_en`` opens
every gate in shift. On a replay of the trim every group came within
0.048 ns of the ungated mean in one round, the gate trunk's slews stayed
under 0.16 ns at slow on global-route parasitics, and no clock net had
more than eight loads. Detailed routing, the ECO, shift timing and power
were left to the full run.

Release 2.0's floorplan (smaller outline, channel heights, shared ties,
centred straps and the changed clock trim) was reviewed the same way, rows
PIC-R30 to PIC-R34. Checked and found sound there: the outline arithmetic
(2,845,560 um2 of core needed, 2,852,091 chosen, 55.97% expected routed
against the trial's 55.91% at global route), the pins (34 west and 35 east
on Metal3 at 2.10 um, 28 south on Metal2 at 2.40 um, all inside their bands
and clear of the halos), the tracks on the trial's global route (the worst
cut of the lane channel at 57% of its horizontal tracks, against 53% in
release 1.4, the stream channel at 66% against 77%, the center corridor at
41%, with 76 nets across the center strip), room for two lanes but not a
third (about 61% with a third), the clock trunks' reach (no region farther
from the root than in release 1.4, clock-pin slew at most 98.7 ps at
typical, leads 0.500 to 0.598 ns after the changed trim), the centred
straps (28 a net, 1.40 mA each for 39.1 mA, about 0.24% of static drop),
the fence densities (0.65 and 0.69, under the 0.80 bound), the scan chains
(7 of 1,163 or 1,164 flops and one of 373) and at most eight loads a tie.
