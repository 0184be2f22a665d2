Flow against sign-off
=====================

On the signed-off layout of 58bdf81 the flow's final report read -0.007 ns
setup and -0.014 ns hold, where sign-off read +0.151 and +0.006 ns. The flow
took its ECO and repair decisions on those figures, so we compared the same
endpoints in both, one session at a time (``build/anal/cmp``), on
``build/pic/final.odb`` with the corner-scaled parasitics that sign-off
reads.

Cause
-----

Sign-off reads the standard cells from the flow platform's copy of the
kit's Liberty, revision 0.1.3 (``sg13g2_stdcell_slow_1p08V_125C.lib`` under
``$FLOW_HOME/platforms/ihp-sg13g2/lib``), as its ``sta.tcl`` in
``timing/func/slow_1p08V_125C`` shows. The flow read the kit's own
``libs.ref``, which holds revision 0.1.4 with other delay tables. The SRAM
views are the same in both places (sign-off only rewrites one quoted
``max_capacitance`` of the 512x64 view). The parasitics are the same too:
our scaled SPEF and sign-off's differ only in the date line.

Loading one corner or both in a session changes nothing here: with either
revision, the two-corner session and the one-corner sessions gave the same
slack to 0.1 ps on all six endpoints. The difference is the cell tables
alone. On the worst setup endpoint revision 0.1.4 makes the data path 127
ps slower (arrival 9.659 against 9.532 ns) and the capture clock 31 ps
earlier (required 9.652 against 9.683 ns).

Fix
---

Commit 9184aeb points ``cell_lib`` in ``flow/config.tcl`` at the platform's
copy for every stage, synthesis included, and adds the typical corner for
the clock check. The SRAM views still come from the kit.

.. list-table:: Slack on the named endpoints (ns), layout of 58bdf81
   :header-rows: 1

   * - Endpoint
     - Corner
     - Sign-off
     - Flow before (0.1.4, two corners)
     - Flow after (0.1.3, two corners)
     - Flow after, one corner
   * - ``u_lane[1].u_unit.operand_estimate[19]/D`` setup
     - slow
     - +0.1514
     - -0.0073
     - +0.1514
     - +0.1514
   * - ``u_grid[0].u_wrapper.read_data[19]/D`` setup
     - slow
     - +0.2047
     - +0.1787
     - +0.2047
     - +0.2047
   * - ``u_grid[0].u_wrapper.read_data[14]/D`` setup
     - slow
     - +0.2402
     - +0.2130
     - +0.2402
     - +0.2402
   * - ``u_grid[1].u_wrapper.u_sram/A_DIN[27]`` hold
     - fast
     - +0.0061
     - -0.0136
     - +0.0061
     - +0.0061
   * - ``u_grid[1].u_wrapper.u_sram/A_DIN[26]`` hold
     - fast
     - +0.0189
     - -0.0008
     - +0.0189
     - +0.0189
   * - ``u_grid[1].u_wrapper.u_sram/A_DIN[16]`` hold
     - fast
     - +0.0237
     - +0.0115
     - +0.0237
     - +0.0237

After the fix the flow reads sign-off's slack exactly on all six endpoints,
well inside the 25 ps that the closure asks for. Revision 0.1.4 stays a
risk that we can't settle here: if the kit's newer tables are the better
ones, this layout misses setup by 7 ps at that revision. The integration
notes tell the top which revision the block was closed with.

Hold margin
-----------

The ECO repairs hold and then routes every signal again, which took the
margin from 50 ps to 6 ps at sign-off. The last stage (``flow/eco_last.tcl``)
now repairs hold after that reroute, on the fast corner at sign-off's 0.88
capacitance scale, and routes only the nets that the repair changed. We
tried it on the ECO database of 58bdf81 with the fixed Liberty
(``build/exp``, 6 threads, 18 minutes):

.. code-block:: text

   hold before the repair    u_grid[1].u_wrapper.u_sram/A_DIN[27]   0.0061 ns
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   nets changed by hold repair: 10
   hold after the repair     u_grid[1].u_wrapper.u_sram/A_DIN[20]   0.04 ns (estimated)
   nets routed again 16, 10 of them changed by hold repair
   router violations 0
   hold after the reroute    u_grid[1].u_wrapper.u_sram/A_DIN[20]   0.0400 ns (extracted)

The margin has two parts to cover. The flow and sign-off now read the same
hold slack (0.0 ps apart on the named endpoints), and routing the repaired
nets moved the worst repaired endpoint by less than 1 ps. A few picoseconds
would therefore hold the block on its own. We keep 40 ps, at a cost of five
buffers, because the block leaves the chip a change that this run can't
see: the top must fill Metal2 to Metal5 over the block's outline (see the
integration notes, Fill and density), which adds capacitance to clock and
data wires alike after sign-off. Hold at the SRAM inputs, the block's worst,
rests on the skew between the SRAM branch and the register leaves, which
such fill can move and this run does not measure.

In the release run (``runs/release``) the flow's final report read +0.060
ns setup and +0.044 ns hold, and sign-off read +0.0596 and +0.0443 ns on the
same layout: the same figures, to the report's rounding. The last stage
there needed its second round, because a slew buffer's unrouted net hid a
hold miss of 6 ps from the first.
