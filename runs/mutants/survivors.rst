Surviving control mutants
=========================

Sign-off's mutant check leaves two control mutants alive, open since
earlier releases. The release 1.4 release run reports them as::

   survivor 91 (control): rtl/pic_cancel.sv:175: the value after 'state <= IDLE;' stuck at 1 in 'if (strobe_accept) begin', in the logic of u_cancel.winner_pick
   survivor 98 (control): rtl/pic_bank_sched.sv:94: '~slot_busy[slot]' stuck at 1 in '~slot_busy[slot] | (slot_age[slot] == 3'd7)', in the logic of u_bank_sched.slot_open

The top-level testbench cannot reach either one. Each now has a unit
testbench that catches it, run by ``make unit-test`` and so by ``make ci``.
Sign-off counts only benches of the top, so its figure stays at 18 of 20
control mutants (90%, against a bar of 70%).

Canceller
---------

In sign-off's mutated netlist the mutant raises ``winner_pick`` in every
cycle that the canceller spends in WAIT_IDLE, instead of only once the
inputs have been idle for the settle. At the top the real pick most likely
follows and overwrites the early winners, so the outputs match. This was
read from the netlist and not traced in a simulation.
The unit testbench (``tests/unit/pic_cancel_tb.sv``) drives the canceller
alone, with models of the metric, the accumulator banks and the grid. It
checks every accumulator read and grid access of a normal cancel pass
against the specification's cancel formula (Cancel pass), requires exactly
one pick and never while an input is busy, and then aborts two subframes
with a strobe in WAIT_IDLE, one while the updates are busy and one during
the settle. An abort must leave the unit idle with no pick, start or
memory access. An accepted strobe never meets WAIT_IDLE under the
specification's strobe spacing and deadline (Least strobe spacing and
latest RE), so the abort cases are reachable in the unit bench only.

Bank scheduler
--------------

Sign-off mutates slot 1 only: every request may take read slot 1 even
while it is held. With two lanes and the pilot register file's rule that
free lanes take entries in lane order, a request never meets a held slot 1,
because a lane takes again no sooner than 8 edges after its own start. An
induction proof (ABC ``pdr`` on a Yosys miter of the real and the mutated
module, with the file's take rule and the lanes' state modelled as inputs
to both) reported ``Property proved.`` at two lanes, and a counterexample
in frame 1 with the take inputs left free. That proof ran in a scratch
folder and is not part of the project's checks. With three lanes, which the
specification allows (Lanes and bank schedule), both slots can be held
while the third lane waits. The unit testbench
(``tests/unit/pic_bank_sched_tb.sv``) runs at two and three lanes and
derives every expected start and bank only from the slot rule (a slot
started at edge S is free again at S+8).

Runs
----

Each bench was run on the head's RTL and on a copy of the module with the
mutant written in by hand, in folders under ``build/unit``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Real RTL
     - Mutant copy
   * - ``tests/unit/run_cancel.sh``
     - ``BENCH PASS`` (picks 3, passes 2, grid writes 117)
     - ``BENCH FAIL``, first ``ERROR 321000 (normal): winner_pick not expected``
   * - ``tests/unit/run_bank_sched.sh``
     - ``BENCH PASS`` (2 lanes: 713 starts, 640 on a slot freed that edge; 3 lanes: 622 after a wait)
     - ``BENCH FAIL`` at 3 lanes, first ``edge 120: lane_start 100, expected 000 (take 100, waiting 000, open slots 0)``; 2 lanes pass

The canceller bench also failed on the abort branch sent to each of the
other three states, on a pick raised in the abort branch, on a changed
rounding constant and on a drain cut short. The scheduler bench failed at
two lanes as well when both slots were mutated, or when the age term was
stuck at 0.

Not checked by these benches: outputs while their valid is low, strobes in
the canceller's later states, a reset during a pass, and the valid bits of
the scheduler. Whether the whole block builds with three lanes was not
tried.
