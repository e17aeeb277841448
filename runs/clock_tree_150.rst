Clock tree of the 150 MHz grade
===============================

The grade's clock tree stage builds a binary trunk along the channel, a tree
for each of its eight columns, shared leaves for the port registers, and a
branch of its own for every macro and clock gate (Benitoite-EDT plan, section
Clock tree of the 150 MHz grade). Every run below starts from the grade's
placement of the same netlist and is judged by ``make PART=150
clock-targets-cts`` and ``clock-targets-global-route``, the clock target check
on the flow's own estimates at the slow and the fast corner.

First forms
-----------

The first form fed the gates from their columns, as ordinary sinks. The lane
gates stood at the west end of their lanes (x of about 1570 um, registers from
1600 to 3440 um), and the trees behind them came out 8 and 9 levels deep::

    Clock net "gen_lane\[1\].u_lane._00001_"  Latency 1969.3 - 2009.5 ps
    Clock net "clock_trunk_3_0_1"             Latency 857.5 - 881.8 ps

The lane registers arrived about 1.1 ns after the rest of ``clk``. Each gate
now stands at the middle of its registers and is fed by a branch from the
trunk that brings its registers to the mean of the others.

The planned leads that the flow's constraints put on the macro clock pins
before the tree stayed in force after it, and the timer still took the queue
clocks as ideal and 1.05 ns early::

    -1.050    5.617   clock network delay (ideal)

The stage now takes them off after the tree is built. With the real branches
timed, branches of ``sg13g2_buf_8`` every 500 um left the north queue macros
(Q0 and Q1) 0.73 to 0.75 ns ahead of their capture registers, and their reads
failed by 0.24 and 0.29 ns. Those macros lie about 3 mm of wire from the clock
pin, and a branch reaches them no earlier than about 1.2 ns however it is
tapped. The branches are now ``sg13g2_buf_16`` every 800 um (1000 um was
0.06 ns slower), and the columns are trimmed to a planned mean register
arrival, so that the capture registers lie far enough below.

Trims placed before the branches were later moved by the branches' own loads
on the trunk, 0.1 ns on every register, and the latest register came to
2.514 ns, over the 2.5 ns insertion budget. With the trims and branches in the
same rounds the check passed at the clock tree stage, and failed at global
route on queue bank 3, whose branch the stage had left 0.036 ns inside the
window::

    check_clocks: FAIL: slow: u_queue.gen_bank[3].u_bank.u_sram.u_macro/B_CLK leads its capture registers by 1.377 to 1.407 ns, outside 1.05 to 1.40 ns

Branch buffers also moved by up to 0.06 ns when they were legalized after the
last round. The stage now legalizes in every round, and moves a macro branch
until it lies 0.08 ns inside its window. The windows were derived again from
the read paths as measured at global route (0.92 and 1.07 ns at the low end).

Second placement
----------------

The second placement (``PLACE_SEED=2``) failed that form at the clock tree
stage::

    check_clocks: FAIL: slow: clk update port registers: skew 0.158 ns over its budget of 0.125 ns
    check_clocks: FAIL: slow: u_queue.gen_bank[2].u_bank.u_sram.u_macro/B_CLK leads its capture registers by 1.407 to 1.422 ns, outside 1.07 to 1.40 ns

and at global route on the insertion (2.622 ns) and register skew (0.289 ns)
as well. Three causes were found in the stage's report. A trim buffer added
0.23 ns in some columns and 0.10 ns in others, so a column 0.09 ns short of
the middle was trimmed 0.14 ns past it. One update leaf drove six registers
up to 650 um apart (2.458 to 2.513 ns against 2.355 to 2.386 ns on the other
leaves). A branch put back to its best measured form had been measured before
a later trim, and came out 0.095 ns away from that figure. The stage now
builds the branches first, trims the columns until they settle, using what
each column's last trim buffer added, and only then moves the branches, with
branch delays fitted to the branches as measured. Leaves are split until
their registers lie within 60 um.

The north queue macros still bind. With the columns trimmed to 2.35 ns the
first trim of a column came only where it lay half a trunk stage short, and
Q1's capture registers stayed at 2.30 to 2.33 ns, 1.03 to 1.06 ns behind a
branch that arrives at 1.25 ns. A planned mean of 2.40 ns met the leads on
both placements, and put the latest register at 2.532 and 2.571 ns at global
route. A tap on the clock port's net ahead of the root buffer gave the queue
branches 0.06 ns, but loaded the port's driver so that the root came 0.15 ns
later for every register. The stage now trims the columns that hold a
queue's capture registers as far as that macro's lead needs, and the others
to the middle of the columns or 2.30 ns, and aims the gated groups 0.06 ns
early, since the wide lane trees came out 0.06 to 0.09 ns slower than the
columns at global route. Taking the middle of the columns once, before the
first trim, left the other columns lower and the queue columns as high, and
the register skew rose to 0.322 ns on the first placement, so the middle is
taken again each round.

Results
-------

The figures below are the check's on the flow's own estimates, from one run
of each stage of commit 64ce8b1. Leads and slews are at the slow corner,
skews at the worse corner.

.. list-table::
   :header-rows: 1
   :widths: 34 12 13 13 14 14

   * - Figure (ns)
     - Budget
     - Seed 1, tree
     - Seed 1, global route
     - Seed 2, tree
     - Seed 2, global route
   * - Latest ``clk`` register
     - 2.5
     - 2.496
     - **2.531**
     - **2.514**
     - 2.476
   * - ``clk`` register skew
     - 0.25
     - 0.233
     - 0.233
     - **0.297**
     - 0.185
   * - Latest ``ctrl_clk`` register
     - 2.5
     - 2.340
     - 2.355
     - 2.472
     - **2.504**
   * - Lane 0, lane 1 group skew
     - 0.125
     - 0.029, 0.049
     - 0.068, 0.101
     - 0.037, 0.058
     - 0.086, 0.115
   * - Control group skew
     - 0.25
     - 0.033
     - 0.035
     - 0.126
     - 0.144
   * - Update, planner port registers
     - 0.125
     - 0.074, 0.041
     - 0.081, 0.036
     - 0.060, 0.023
     - 0.053, 0.028
   * - Control port registers
     - 0.25
     - 0.033
     - 0.035
     - 0.126
     - 0.144
   * - Cell-store leads
     - 0.92 to 1.40
     - 0.996 to 1.262
     - 1.014 to 1.288
     - 1.041 to 1.288
     - 1.005 to 1.300
   * - Queue leads
     - 1.07 to 1.40
     - 1.190 to 1.275
     - 1.216 to 1.361
     - 1.155 to 1.268
     - 1.161 to 1.277
   * - Slew at macro clock pins
     - 0.10
     - 0.046
     - 0.045
     - 0.046
     - 0.043
   * - Setup, hold (flow's view)
     - 0
     - +0.096, +0.099
     - +0.144, +0.101
     - +0.079, +0.100
     - +0.095, +0.101

Every macro clock pin has a driver of its own beside it, no branch wire runs
more than about 1.2 mm between buffers, and the shape of the tree is the same
on both placements: the same trunk, a branch from the root buffer for each
queue macro, cell-store branches from the trunk above its second split, and
gate branches from its first half. The leads, slews, group and port-register
skews and timing hold on both. The insertion and register skew do not. The
first placement misses the insertion budget at global route (2.531 ns). The
second misses the register skew and the insertion at the tree (0.297 and
2.514 ns) and the ``ctrl_clk`` insertion at global route (2.504 ns). Setup
and hold were met at both stages on both placements, and global route ended
with 27 and 18 tracks of overflow.

The check fails on a budget that a layout misses. With the slew bound of the
first placement's budgets cut to 0.04 ns, the run on its tree gave eleven
failures such as::

    check_clocks: FAIL: slow: gen_bank[1].u_slice.u_sram.u_macro/A_CLK: slew 0.046 ns over its budget of 0.040 ns

and with the queue's table taken out of the budgets it failed on every queue
clock pin and on the count of read ports::

    check_clocks: FAIL: slow: u_queue.gen_bank[0].u_bank.u_sram.u_macro/A_CLK is a pin of RM_IHPSG13_2P_512x32_c2_bm_bist, which has no [sram] budget
    check_clocks: FAIL: fast: 8 sram read ports with capture registers, 12 expected

Open
----

The far queue macros need their capture registers at 2.30 ns or later, and
the latest register of the tree must stay at 2.5 ns. The trims move a column
in steps of 0.10 ns, and global route moves the wide lane trees by 0.04 to
0.10 ns against the columns, so no setting tried met both on both
placements. Hanging the queue capture registers on leaves of their own and
delaying those alone, instead of their columns, left the other columns lower
and raised the register skew on the second placement to 0.353 ns at the tree,
so it was not kept. What was not run: detailed routing, the post-route stage (whose
script reads one lead window for all macros and so cannot take the grade's
budgets), sign-off's parasitics and the 125 MHz part, whose stages and
budgets file were not changed.
