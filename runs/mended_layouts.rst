Layouts of the mended RTL
=========================

The four mends (run record Four functional faults) change the RTL of both
parts, so both were laid out anew rather than changed in metal. The 125 MHz
part is now built from the main line's RTL by the flow, where it was the 1.1
layout with a metal-only change, and the grade from the same RTL with its
patch. Release 1.2's layout stays as built at its release commit.

Before the mends, the first build of the 125 MHz part from the 1.2 RTL
(commit ca33939) met sign-off's timing with setup +0.790 ns and hold
+0.064 ns, and the grade's +0.191 and +0.081 ns, with every stage margin met.

Pins
----

The first layouts of the mended RTL (commit 1c2e329) had the pins in other
places. The floorplan placed the pins with the pin placer, which follows the
netlist, and the grade copied the pins of the 125 MHz floorplan. With the
mended netlist 167 of the 210 signal pins moved, for example::

    1.1:     ctrl_phase ... LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 517440 ) N
    mended:  ctrl_phase ... LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 546000 ) N

Neither part would then have dropped into the place of release 1.2. Both
parts now take every signal pin from a pin plan, written once from the 1.1
floorplan as commit ab5def1 builds it, and the pin placer runs only without a
plan. Against that floorplan, both new floorplans have the same 210 signal
pins in the same order, layer, shape, place and status, and the placed DEFs
the same supply pins. The abstract of the new 125 MHz layout has the outline,
pin shapes and obstructions of the 1.1 abstract (``compare_abstracts.py
--pins-only``: 212 pins, their shapes and the header are those of the base).
Without ``--pins-only`` the comparison lists 158 pins whose antenna figures
differ, as the wiring behind them is new. Those first layouts and the runs
on them (two extra-rule DRC runs, two record runs) were stopped. The first
record run of the 125 MHz part on the new layouts was then ended by the
kernel for want of memory, while two extra-rule DRC runs ran beside it, and
was run again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 125 MHz part
     - Grade, planned mean 2.45 ns
     - Grade, trial at 2.55 ns
   * - Final DEF sha1
     - 48fc796d
     - c51c25a2
     - not kept
   * - Setup, hold at sign-off (ns)
     - +0.803, +0.036
     - +0.205, +0.070
     - +0.186, +0.103
   * - Global-route overflow (tracks)
     - 1
     - 36
     -
   * - Register skew, slow (ns)
     - 0.225
     - 0.318, over 0.25
     - 0.162
   * - Lead of ``u_queue.gen_bank[3]`` B_CLK, slow (ns)
     -
     - 1.209 to 1.228, under 1.22
     - 1.205 to 1.225, under 1.22
   * - Stage margins
     - met (synthesis margin 5.0 ns)
     - met
     - failed, logic set

The 125 MHz part met every own check. Its stage margin check first failed on
the synthesis margin: the register that samples the idle flag
(``u_regs.idle_before``), whose path gathers the busy flags of both lanes
across the block, had 6.273 ns of slack at synthesis and 1.459 ns at
sign-off, a drop of 4.814 ns against the 4.50 ns margin. The synthesis margin
is no repair target, so it was raised to 5.0 ns without a new layout (plan,
section Stage setup margins).

The grade's tree trims each column to the planned mean register arrival and
keeps trimming a column while it holds capture registers of a queue macro
that lie too close to the earliest arrival of the macro's branch. The three
columns at the ends of the channel, where the queue macros sit, took trims up
to the round limit and ended about 0.25 ns later than the others::

    round 6 trim clock_trunk_3_1_1: mean 2.407 against 2.450, step 0.102
    round 5 trim clock_trunk_3_0_1: mean 2.622 against 2.450, step 0.102

At sign-off that left a register skew of 0.318 ns, and queue bank 3's
B_CLK still led its capture registers by less than the window's 1.22 ns.
Raising the planned mean to 2.55 ns brought the other columns up (skew
0.162 ns), but the lead stayed at 1.205 ns and the 200 worst logic endpoints
dropped 1.313 ns at placement, at
``gen_lane[1].u_lane.eval_neighbor_cleared[6]``, against the 0.9 ns margin.
That trial was not kept, and the clock tree targets of the grade stand in the
pending list.
