150 MHz grade
=============

First layout
------------

The first layout of the grade was built to measure where the 125 MHz flow
stands at 6.667 ns and to set the grade's stage margins. It is the main
line's RTL (commit a55de06) with the 125 MHz flow unchanged but for the
constraints at 6.667 ns, the planned SRAM leads of 0.8 ns (cell store) and
1.05 ns (queue) as clock latency until the tree, and the clock tree stage's
SRAM lead of 0.95 ns with a tolerance of 0.15 ns for every macro. The setup
margins were still those of the 125 MHz part (1.45, 1.2 and 0.6 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - placement, estimated
     - -0.359
     - -1.41
     - +0.049
     - lane ``eval_center`` to ``write_stage_data``
   * - clock tree, estimated
     - +0.214
     - 0
     - +0.100
     -
   * - global route, after repair
     - -0.476
     - -45.8
     - +0.100
     - cell-store reads, 47 tracks of overflow
   * - final, flow's extraction
     - -0.143
     - -9.92
     - +0.059
     - 0 antenna faults
   * - sign-off, ``--only parasitics,slack``
     - -0.105
     - -6.03
     - +0.071
     - 121 of 34,569 endpoints, every one an SRAM read

Every endpoint that missed at sign-off captures SRAM read data, 80 of them
after the queue macros and 41 after the cell-store macros. Every logic path
met, the worst at +0.192 ns. The tree stage had hung the macros on trunk
nets that it judged 0.73 to 1.31 ns early, and at global route bank 4's lead
had shrunk to 0.24 ns behind a 0.373 ns clock edge. The post-route clock
stage then fed six macros anew through ``sg13g2_buf_8`` from nets 691 to
1,918 um away, and gave up on the register skew (0.277 ns against 0.23 ns,
2,335 registers outside the window), which it leaves to the tree::

    gen_bank\[4\].u_slice.u_sram.u_macro at 1.455, leads 0.479 to 0.552: sg13g2_buf_8 from clknet_4_3_0_clk, 1850 um away
    clk registers: skew 0.275 of 0.230, window 1.903 to 2.133, 2338 registers outside it

The clock target check on sign-off's parasitics failed on the register skew
(0.275 ns against 0.25 ns at the slow corner). Every other figure was inside
its budget, the leads between 0.860 and 1.055 ns at the slow corner. Each
macro's worst read slack against its smallest lead gives the lead that the
read needs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Smallest lead (ns)
     - Read slack (ns)
     - Lead for zero slack (ns)
   * - cell store, banks 0 to 7
     - 0.864 to 0.963
     - -0.069 to +0.151
     - 0.81 to 0.94
   * - queue bank 0
     - 0.949
     - -0.096
     - 1.045
   * - queue bank 1
     - 0.860
     - -0.105
     - 0.965
   * - queue bank 2
     - 0.984
     - -0.051
     - 1.035
   * - queue bank 3
     - 0.995
     - -0.007
     - 1.002

The spread within each kind comes from the clock edges at the macro pins and
the capture registers' wires. The macro inputs that an earlier clock costs
kept ample room at sign-off, the least being the queue's ``A_DIN`` at
+1.77 ns and ``B_ADDR`` at +2.07 ns, and the cell store's ``A_WEN`` at
+2.91 ns. At the fast corner the least hold slack into a macro was +0.071 ns
(cell store ``A_DIN``).

Stage margins
~~~~~~~~~~~~~

The drops from each stage to sign-off were measured by ``make margins`` on
this layout (the stage databases, sign-off's parasitics and libraries). The
200 endpoints with the least sign-off slack are all SRAM reads, whose slack
the post-route clock stage changes. The 200 worst logic endpoints (sign-off
slack +0.192 to +0.563 ns, 155 of them in the register file) were therefore
measured as well, and each margin covers the larger drop of the two sets.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Stage
     - Worst drop, 200 worst (ns)
     - Worst drop, 200 worst logic (ns)
     - Mean drop, logic (ns)
     - Margin (ns)
   * - synthesis
     - 0.484
     - 3.691
     - 1.072
     - 3.7
   * - placement
     - 0.325
     - 0.854
     - 0.354
     - 0.9
   * - clock tree
     - -0.095
     - 0.784
     - 0.150
     - 0.8
   * - global route
     - 0.039
     - -0.075
     - -0.135
     - 0.05

The worst logic drops at placement and synthesis are a lane neighbour flag
(``eval_neighbor_cleared``), and at the clock tree a queue bank's
``free_any``. The margins are set in the grade's flow settings and are
measured again on the grade's release layout.

Pins of the 125 MHz part
------------------------

The second layout, the first with the grade's margins, ended at -0.110 ns
in the flow's view, again short only on SRAM reads. The hand-off check of
it compared its abstract with revision 1.2's pin by pin and failed on
171 pins: the pin placer had put them by the grade's own netlist. The
grade's floorplan now moves every signal pin to its layer, shape and place
in the base floorplan, and the third layout (commit 9e6fffb, with the
second's settings) has the 210 pins of the base floorplan exactly. Sign-off's
frozen check against the revision 1.2 layout passed on it (``--only
frozen,parasitics,slack``, 4 of 4 items: ports, pins, pin order, outline).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Stage, third layout
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - placement, estimated
     - +0.111
     - 0
     - +0.049
     -
   * - global route, after repair
     - -0.443
     - -50.9
     - +0.101
     -
   * - final, flow's extraction
     - -0.180
     - -15.5
     - +0.079
     -
   * - sign-off
     - -0.183
     - -11.07
     - +0.086
     - 155 endpoints, SRAM reads

The margin check on this layout (``make PART=150 margins``) failed at
global route, where an SRAM read after queue bank 1 dropped by 0.113 ns
against the margin of 0.05 ns; the logic endpoints dropped 0.664, 0.649
and -0.102 ns at placement, clock tree and global route. The global-route
margin is therefore 0.15 ns, the larger drop of the two layouts rounded
up. The other margins cover both layouts.

Grade RTL and the grade's tree
------------------------------

The fourth layout is the first with the grade's RTL changes, the grade's
clock tree stage with the lead windows and insertion rule of the review
(design review, rows G1 to G3), the grade's margins and a post-route stage
that adds no SRAM clock feed (commit 3fbbb14). The RTL passed the bench
unchanged (15 of 15, throughput 0.2832, latency 7), coverage and mutants
(``--only lock,design,bench,coverage,mutants``, survivors 2, 21, 23, 97, 101
and 102), and the routed netlist was proved equal to it.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Stage, fourth layout
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - placement, estimated
     - +0.439
     - 0
     - +0.051
     -
   * - clock tree, estimated
     - +0.195
     - 0
     - +0.100
     -
   * - global route, after repair
     - +0.224
     - 0
     - +0.101
     - 55 tracks of overflow
   * - final, flow's extraction
     - +0.181
     - 0
     - +0.064
     - 0 antenna faults

At global route the clock target check on the flow's estimates found every
SRAM lead inside its window (cell store 1.164 to 1.369 ns, queue 1.289 to
1.367 ns at the slow corner) and every macro clock edge at 0.038 to
0.043 ns. It failed on the registers: every register's clock passes
through the root buffer (0.179 ns), the insertion below it was 2.550 ns
against 2.5 ns, and the planner port registers lay at 2.383 to 2.729 ns,
which gave them and all ``clk`` registers a skew of 0.346 ns::

    check_clocks: FAIL: slow: clk registers: insertion 2.550 ns over its budget of 2.500 ns
    check_clocks: FAIL: slow: clk planner port registers: skew 0.346 ns over its budget of 0.125 ns

The post-route stage then moved 63 registers to other leaves, among them
planner port registers off their shared leaves, which undoes what the tree
built for them. The queue's shared branch from the root buffer leaves no
trunk that all registers share beyond that buffer.

Sign-off's timing checks on this layout (``--only parasitics,slack``) met
setup, at +0.031 ns at the slow corner, the first layout of the grade to do
so. Hold failed at every corner on one scan path, from a planner port
register that the post-route stage had moved to a later leaf into a lane
register's scan input, and on up to four more endpoints at the fast
corner::

    fail hold/func/slow_1p08V_125C: -0.21706 ns (at least 0), u_planner_port.stage_tile[11]$_DFF_P_/Q to gen_lane[0].u_lane.write_stage_data[69]$_DFFE_PP_/SCD

The parasitics check failed on 140 of 146,378 loaded nets, every one a net
of the hand-built tree (``clock_gate_0_tap`` and the like), which it found
without or with partial parasitics. The routes of those nets in the DEF are
whole. The cause, found in the netlist that sign-off writes from the DEF,
is that each such net had its driver's name, so the netlist declares a wire
and an instance of one name::

    wire clock_gate_0_tap;
    sg13g2_buf_16 clock_gate_0_tap (.X(clock_gate_0_tap),

The grade's tree stage now renames every net that shares an instance's
name once the names are no longer looked up.

The fifth layout (commit 9018717's flow, the fourth's netlist and
settings with the nets renamed) passed sign-off's parasitics and slack
checks (``--only parasitics,slack``, 3 of 3 and 42 of 42 items): setup
+0.230 ns at the slow corner and hold +0.079 ns, both modes, every corner.
The hold miss of the fourth layout and its setup figure had come from the
clock nets without parasitics. The routed netlist was proved equal to the
grade's RTL. The clock target check on sign-off's parasitics passed every
budget at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure, slow corner
     - Budget
     - Measured
   * - ``clk`` registers, insertion below the shared trunk
     - 2.5 ns
     - 2.479 ns at the latest (trunk net reached at 0.177 ns)
   * - ``clk`` register skew
     - 0.25 ns
     - 0.209 ns
   * - lane groups, control group
     - 0.125, 0.25 ns
     - 0.081 and 0.068, 0.135 ns
   * - update, planner, control port registers
     - 0.125, 0.125, 0.25 ns
     - 0.014, 0.043, 0.135 ns
   * - cell-store leads
     - 1.07 to 1.40 ns
     - 1.121 to 1.285 ns
   * - queue leads
     - 1.22 to 1.45 ns
     - 1.240 to 1.355 ns
   * - slew at macro clock pins
     - 0.10 ns
     - 0.041 ns at most

The flow's estimate at global route had put the planner port registers
0.3 ns later than sign-off's parasitics do, and the check on that estimate
failed; the figures above are the ones that count. Not yet run on this
layout: every other sign-off check, the own checks but the clock targets,
the correlation, the stage margins, a second placement and the hand-off.

Second placement
----------------

The sixth layout is the fifth's netlist, settings and scripts with the
global placer's seed set to 2 (``make PART=150 PLACE_SEED=2`` into a build
folder of its own), to show that the grade's tree keeps its shape and
budgets when placement moves. Sign-off's parasitics and slack checks passed
on it (``--only parasitics,slack``, 3 of 3 and 42 of 42 items): setup
+0.218 ns at the slow corner and hold +0.094 ns. The clock target check on
those parasitics passed every budget at both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner
     - Budget
     - Seed 1 (fifth layout)
     - Seed 2 (sixth layout)
   * - ``clk`` registers, latest arrival (trunk net reached at)
     - 2.5 ns below the trunk
     - 2.479 ns (0.177 ns)
     - 2.554 ns (0.178 ns)
   * - ``clk`` register skew
     - 0.25 ns
     - 0.209 ns
     - 0.226 ns
   * - update, planner, control port registers
     - 0.125, 0.125, 0.25 ns
     - 0.014, 0.043, 0.135 ns
     - 0.015, 0.107, 0.080 ns
   * - lane groups
     - 0.125 ns
     - 0.081, 0.068 ns
     - 0.070, 0.068 ns
   * - cell-store leads
     - 1.07 to 1.40 ns
     - 1.121 to 1.285 ns
     - 1.159 to 1.314 ns
   * - queue leads
     - 1.22 to 1.45 ns
     - 1.240 to 1.355 ns
     - 1.270 to 1.346 ns
   * - slew at macro clock pins
     - 0.10 ns
     - 0.041 ns
     - 0.041 ns

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Stage, sixth layout
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - placement, estimated
     - +0.402
     - 0
     - +0.049
     -
   * - clock tree, estimated
     - +0.158
     - 0
     - +0.100
     -
   * - global route, after repair
     - +0.143
     - 0
     - +0.104
     - 5 tracks of overflow
   * - final, flow's extraction
     - +0.156
     - 0
     - +0.072
     -
   * - sign-off
     - +0.218
     - 0
     - +0.094
     -

The post-route stage moved 12 registers to other leaves on this layout
(63 on the fifth). The planner port registers came out 0.107 ns apart
against 0.043 ns on the fifth layout, inside their 0.125 ns budget. The
sixth layout is not the release layout, and no other sign-off check was run
on it.

Repair and buffering
--------------------

The cells that the flow's repairs added, counted by instance name in the
final DEF of revision 1.2 (which keeps every 1.1 cell) and of the grade's
fifth and seventh layouts, are below. Hold repair inserts ``hold*`` cells,
timing repair ``rebuffer*`` cells, and slew, capacitance and fanout repair
``fanout*``, ``max_cap*`` and ``load_slew*`` cells. The flow runs no
crosstalk analysis or crosstalk repair, so no buffer was added for crosstalk
alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells in the final layout
     - Revision 1.2 (125 MHz)
     - Grade, fifth layout
     - Grade, seventh layout
   * - hold repair
     - 1,191
     - 983
     - 696
   * - timing repair
     - 22,521
     - 26,679
     - 23,593
   * - slew, capacitance and fanout repair
     - 1,842
     - 1,756
     - 1,852
   * - buffers and delay cells outside the clock tree and port buffers
     - 15,820 (451 delay cells)
     - 15,236 (507 delay cells)
     - 15,028 (437 delay cells)
   * - cells without fill
     - 135,829
     - 146,499
     - 143,074

Hold cells inserted by stage, from the stage logs, were 22, 783 and 386 at
the placement, clock tree and global route stages of the 1.1 layout, 0, 672
and 311 on the fifth grade layout, and 0, 783 and 5 on the seventh, whose
global-route stage repairs no hold (the 5 came with its setup repair). The
post-route stage inserted none on any of them. The counts were not traced to
paths.

Whole sign-off of the fifth layout
----------------------------------

``make signoff`` in the working tree at commit 9d2a16d (the fifth layout,
all stages up to date) ran the sign-off command at the release bars and
then the own checks. 30 checks passed, among them DRC, LVS, antennas,
routing, equivalence, clocks, electrical, power and IR drop. Two failed::

    FAIL  faults       0 of 8 items passed, 667 s
            fail rev12_id_version: no item of bench went from pass to fail
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for benitoite_edt_150: run once with --record, and commit it
    figures: ... power_mw=173.51 period_ns=6.667 setup_slack_ns=0.23025 hold_slack_ns=0.078574 ...
    SIGNOFF FAIL benitoite_edt_150 (not signed off): 30 passed; failed: faults, record

The planted faults of the 1.2 logic patch ``rtl/``, while the grade's bench
reads the grade's source that make builds from it, so no fault reached the
bench. Each grade fault now makes that source again after its patch, and a
ninth fault drops the queue bank's write forwarding. A ``--only faults`` run
then passed 9 of 9. The record row is written by the record run.

Of the own checks, the scan shift (8 chains, 17,538 flops), the four-state
reset run, the floorplan and scan check (21 of 21), the clock targets, the IR
share (0.408% on VDD and 0.362% on VSS against 0.5%) and the correlation
passed. The correlation at global route had the 200 worst arrivals within
5% (worst +1.70%) and the net capacitance per layer at 0.970 to 1.060 of
extraction. The stage margin check failed on the logic endpoints::

    logic  placement     +0.688   +1.557   ...   0.90
    logic  clock_tree    +0.407   +1.151   ...   0.80
    FAIL: logic, placement: a drop of 1.557 ns exceeds the margin of 0.900 ns, at u_planner_port.stage_tile[0]$_DFF_P_/D

The endpoint is a planner port register fed by ``pl_req_valid``. Between the
clock tree and global route its arrival grew from 6.81 to 7.98 ns, because
hold repair at global route made a ``sg13g2_buf_1`` into a
``sg13g2_dlygate4sd3_1`` and added another (0.60 and 0.68 ns at the slow
corner). On sign-off's parasitics the hold slack of that path was +0.384 ns,
so most of that delay was not needed. The global-route estimate clocks the
planner port registers about 0.34 ns late (2.68 against 2.34 ns at the slow
corner), all of it on the port register branches, whose nets carry the tree's
non-default rule. The estimate gave ``clock_port_planner_0_2_0_net`` 0.293 pF
and ``clock_port_planner_0_1_2_net`` 0.244 pF, against 0.197 and 0.183 pF in
sign-off's extraction. That fits an estimate that does not count the rule's
double spacing, which was not confirmed in the layout tool. The estimate's capture clock was then 0.24 ns later than the launch
at the fast corner, and hold repair filled that gap.

Hold repair and clock gates before the tree
-------------------------------------------

Two changes followed. The grade's global-route stage no longer repairs hold,
which is left to the post-route stage on extracted wires, and the flow's
constraints model each clock gate's lead before the tree as they model the
macros' (plan, section Grade timing budgets). With the hold repair gone
alone (layout 0bb12eee, not kept), sign-off gave setup +0.233 ns and hold
+0.052 ns, and the margin check's worst logic drop fell to 0.966 ns, now at
the control clock gate's enable (``u_ctrl_clock_gate.u_gate/GATE``, +1.561
ns at placement against +0.594 ns at sign-off). That gate's clock pin
arrives 1.0 ns ahead of the registers, and the lane gates' 1.3 ns.

The first run with the gate leads modelled went wrong at the clock tree
stage (setup -0.878 ns there, -3.967 ns at global route before repair). The
gated registers' paths were timed against an ideal clock at 0 ns: the tree
stage reads the constraints before and after building the tree, and the
latencies set in the first read stayed on their pins, which keeps the clock
ideal from such a pin on. The same had held for the macro clock pins in
every earlier grade layout, whose tree-stage repair therefore saw the
planned leads rather than the built ones. The constraints now take the
latencies off once the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Stage, seventh layout
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - placement, estimated
     - +0.421
     - 0
     - +0.051
     -
   * - clock tree, estimated
     - +0.033
     - 0
     - +0.100
     - ``upd_valid`` to ``u_update_in``
   * - global route, after repair
     - +0.237
     - 0
     - +0.056
     - -1.068 ns before repair, 45 tracks of overflow
   * - final, flow's extraction
     - +0.177
     - 0
     - +0.044
     -
   * - sign-off, ``--only parasitics,slack``
     - +0.238
     - 0
     - +0.078
     - 3 of 3, 42 of 42

The clock target check on sign-off's parasitics passed (register skew
0.180 ns, insertion 2.490 ns at the latest with the trunk net at 0.175 ns,
cell-store leads 1.102 to 1.177 ns, queue leads 1.316 to 1.349 ns, planner
port registers 0.094 ns apart). The correlation at global route passed (200 of 200 arrivals within 5%, worst
+1.94%, net capacitance per layer at 0.982 to 1.058 of extraction). The
margin check still failed on the logic endpoints::

    logic  placement     +0.485   +1.112   ...   0.90
    FAIL: logic, placement: a drop of 1.112 ns exceeds the margin of 0.900 ns, at u_update_in.command_clear$_DFFE_PP_/D

The path runs from ``upd_valid`` through two cells that the tree stage's
hold repair added (``hold55823``, a ``sg13g2_buf_1``, and ``hold57637``, a
``sg13g2_dlygate4sd3_1``, 0.28 and 0.61 ns at the slow corner). At sign-off
its capture register is clocked 0.24 ns before the register that the input
budget counts from at the slow corner, but 0.154 ns after it at the fast
corner (1.096 against 0.942 ns), where the input's minimum delay of 0 ns
leaves the path a hold need that the delay cells meet (hold slack
+0.248 ns). The tree stage's estimate put the gap at 0.19 ns. The drop is
therefore mostly real hold repair, which placement, on ideal clocks, does
not see. The 200 worst endpoints dropped 0.391,
0.231, 0.068 and 0.091 ns, inside every margin.

A trial that left hold repair to the post-route stage alone (the tree
stage's hold repair taken out as well, layout c7dae1fd, not kept) met
sign-off's timing (setup +0.243 ns, hold +0.123 ns) and the clock targets,
but the post-route stage then inserted 1,434 hold cells for 131 failing
endpoints and a hold margin of 0.05 ns, 1,495 in all, and the margin check
failed at three places, among them the 200 worst endpoints at global route
(0.391 ns at ``u_regs.curve_slope[21]``, against 0.15 ns). The tree stage's
hold repair was put back, and the seventh layout stands.
