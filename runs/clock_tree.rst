Clock tree targets
==================

The clock tree budgets of the Benitoite-EDT plan (section Clock tree budgets)
are checked by ``make clock-targets`` on the routed block with the sign-off
run's extracted parasitics, one corner at a time. On the first layout built
with the calibrated wire values and the stage margins (commit ef28a84) the
check failed at the slow corner::

    check_clocks: FAIL: slow: clk registers: skew 0.283 ns over its budget of 0.250 ns
    check_clocks: FAIL: slow: clk update port registers: skew 0.177 ns over its budget of 0.125 ns
    check_clocks: FAIL: slow: gen_bank[1].u_slice.u_sram.u_macro/A_CLK leads its capture registers by 0.500 to 0.673 ns, outside 0.30 to 0.60 ns
    check_clocks: FAIL: slow: gen_bank[3].u_slice.u_sram.u_macro/A_CLK leads its capture registers by 0.476 to 0.699 ns, outside 0.30 to 0.60 ns

Banks 5 and 6 were over as well. The tree builder spends skew on timing
unless a limit bounds it, and with no limit it had let the registers of
``clk`` spread over 0.28 ns. The SRAM clock moves took the first net up the
capture registers' branch that arrived at least 0.45 ns ahead of their mean,
so every lead came out above 0.45 ns, and with the registers' own spread the
last of them stood more than 0.6 ns behind the SRAM.

Two changes followed. The tree is built with ``-max_skew`` (``CTS_MAX_SKEW``
of 0.12 ns, half the register skew budget). The builder reported that it
keeps 224 ps back for what legalizing and routing add, so 0.12 and 0.15 ns
gave the same tree. Each SRAM is now moved to the net on its branch that
leaves the most room between the capture registers' leads and the ends of
the tolerance (``SRAM_CLOCK_LEAD`` of 0.45 ns and
``SRAM_CLOCK_LEAD_TOLERANCE`` of 0.15 ns), rather than to the first net early
enough. A first version took the net whose arrival was nearest the target
and gave the same layout as the rule above, since both picked the same nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner, sign-off parasitics
     - ef28a84
     - 2f693ca
     - Budget
   * - ``clk`` insertion, registers (ns)
     - 1.802 to 2.085
     - 2.080 to 2.280
     - 2.5
   * - ``clk`` register skew (ns)
     - 0.283
     - 0.200
     - 0.25
   * - update port register skew (ns)
     - 0.177
     - 0.051
     - 0.125
   * - planner port register skew (ns)
     - 0.043
     - 0.127
     - 0.125
   * - SRAM leads outside 0.30 to 0.60 ns
     - banks 1, 3, 5, 6 (up to 0.699)
     - bank 7 (0.217 to 0.340)
     - none
   * - setup slack, slow (ns)
     - +0.807
     - +0.670
     - 0
   * - hold slack, fast (ns)
     - +0.021
     - +0.048
     - 0

Every figure at the fast corner was within its budget on both layouts.

Two misses remain on commit 2f693ca and stand in the pending list under
``clock_targets``. The planner port registers spread over 0.127 ns, 2 ps over
their budget. Bank 7 hangs on the net that arrives 0.34 to 0.37 ns ahead of its
capture registers by the flow's estimate, which extraction turns into 0.22
to 0.34 ns. The read paths of bank 7 are the
block's worst setup paths at +0.670 ns, so the short lead costs slack but
breaks no timing.

A third attempt, run as an experiment on the same placement and not taken
into the flow, was to give an SRAM whose best net left less than 0.1 ns of
margin a copy of the driver of a full net higher up. It made no copy, and
the log of its walk up bank 7's branch shows why::

    walk gen_bank\[7\]... clknet_14_17__f_clk arrival 2.142 loads 7 margin -0.132
    walk gen_bank\[7\]... clknet_13_6_0_clk arrival 1.966 loads 3 margin 0.044
    walk gen_bank\[7\]... clknet_12_4_0_clk arrival 1.765 loads 3 margin 0.030
    walk gen_bank\[7\]... clknet_11_3_0_clk arrival 1.566 loads 2 margin -0.169

Both nets near the target have room, and by the estimate at the clock tree
both keep the capture registers inside the tolerance, by 0.044 and 0.030 ns.
The levels of the tree lie about 0.2 ns apart, and after routing the leads
of the chosen net came out up to 0.13 ns below the estimate, since the
capture registers spread further. No net of the tree meets the 0.3 ns window
with room for that error. The next attempt is a delay of half a level for
the SRAM clock (a buffer or delay cell of its own on the net at 1.765 ns),
chosen after routing as an ECO, where the leads are known.

The bounded tree is about 0.2 ns later at the slow corner, and setup at the
slow corner fell from +0.807 to +0.670 ns, still above the +0.571 ns of the
layout before this work. Hold at the fast corner rose from +0.021 to
+0.048 ns.


Post-route clock stage
======================

The fourth attempt is the ``eco`` stage after detailed routing (Benitoite-EDT
plan, section Post-route clock changes). It measures the routed block on the
flow's own extraction and changes only what lies outside the budgets less a
guard of 0.02 ns. It ran first on the routed database of release 1.0 and then
on the layout with the spare cells, which has a different tree.

On the release 1.0 layout (commit ``d149f4f``, first form of the stage) it
gave seven SRAMs a clock buffer of their own, moved three planner port
registers and six other registers to nearby leaves, and gave the early
planner registers of seven leaves a buffer of their own. A second round
mended bank 3, whose last lead the first had pushed to 0.604 ns in the
flow's view. Sign-off's parasitics then gave (sign-off run with ``--only``
of the timing checks, then ``check_clocks.py`` on its parasitics)::

    slow   clk registers                   16388    2.081    2.296    2.169    0.215  insertion 2.500, skew 0.250 ok
    slow   clk planner port registers         49    2.226    2.276    2.249    0.050  skew 0.125 ok
    slow   gen_bank[7].u_slice.u_sram.u_macro/A_CLK   64    1.694    0.431    0.498    0.564  ok
    check_clocks: PASS

Bank 7 was fed by an ``sg13g2_buf_4`` from a net four levels up, over about
1.1 mm of wire, and its clock pin saw a slew of 0.553 ns at the slow corner.
Two forms that were tried next to avoid that long, weak wire failed and were
dropped. A buffer placed beside the macro, with the long wire on the tapped
net instead, moved the tapped nets' other loads by up to 62 ps, and the
register skew rose to 0.343 ns in the flow's view, so the second round
routed 3,001 nets again and the run took 16 minutes. Forcing an
``sg13g2_buf_16`` over long wires moved the tapped nets' other loads by 6 to
13 ps through its input capacitance. The stage now puts an ``sg13g2_buf_8``
on wires over 600 um, ranks the candidates by their margin to the lead
window, and makes a change only where it gains more than 0.02 ns of margin,
the largest error seen between predicted and routed leads.

On the layout with the spare cells, the first run, with a reach of 300 um and
a limit of 5 ps on the tapped nets' other loads, found no acceptable change
for bank 1 (leads 0.193 to 0.327 ns) or bank 5 and held their capture
registers to their lead windows instead. After that round the register skew
stood at 0.309 ns in the flow's view, and the second round began to move 421
registers, so it was stopped by hand. Only the capture windows, which had no
bound from the clock's own window, could raise registers that far. Capture registers now move only
within the window of their clock's registers as well, a group with more
than 64 registers outside its window is left to the clock tree stage, and
the limit on the tapped nets' other loads is 10 ps, which an
``sg13g2_buf_8`` meets. With these rules one round sufficed::

    gen_bank\[1\]... at 1.874, leads 0.193 to 0.327: sg13g2_buf_8 from clknet_11_114_0_clk, 770 um away, predicted leads 0.338 to 0.479
    gen_bank\[3\]... at 1.808, leads 0.229 to 0.368: sg13g2_buf_8 from clknet_9_5_0_clk, 639 um away, predicted leads 0.412 to 0.556
    gen_bank\[5\]... at 1.626, leads 0.456 to 0.598: sg13g2_buf_4 from clknet_9_11_0_clk, 569 um away, predicted leads 0.383 to 0.531
    gen_bank\[6\]... at 1.843, leads 0.305 to 0.339: sg13g2_buf_4 from clknet_9_5_0_clk, 543 um away, predicted leads 0.456 to 0.499
    gen_bank\[7\]... at 1.807, leads 0.250 to 0.323: direct from clknet_10_15_0_clk, 195 um away, predicted leads 0.407 to 0.499
    clk planner port registers: skew 0.142 over 0.105, window 2.118 to 2.223, 34 registers below it
    nets routed again: 37
    round 2
      nothing outside its budget

The planner port registers below the window got buffers of their own on
twelve leaves. The review of this stage (Benitoite-EDT design review, rows
S1 to S9) then bounded the window by the insertion budget, made the 10 ps
limit on the tapped net's other loads a hard one and buffered early
registers only where all of them land within the guard of the window. On
the same routed database (commit ``8ce8af4``) the stage then made the same
SRAM changes, buffered eleven of the twelve leaves in its first round and
the last in its second, and found nothing more to change in its third. The
planner port registers came to 0.040 ns in the flow's view. With sign-off's
parasitics from the record run of release 1.1 (2026-12-23, 09:03 to 09:25)
the figures are those of the first form of the stage on this layout, to
the picosecond:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner, sign-off parasitics
     - Release 1.0
     - Spare cells, stage
     - Budget
   * - ``clk`` register skew (ns)
     - 0.200
     - 0.202
     - 0.25
   * - planner port register skew (ns)
     - 0.127
     - 0.052
     - 0.125
   * - update port register skew (ns)
     - 0.051
     - 0.037
     - 0.125
   * - SRAM leads, lowest and highest (ns)
     - 0.217 and 0.591
     - 0.303 and 0.572
     - 0.30 and 0.60
   * - setup slack, slow (ns)
     - +0.670
     - +0.764
     - 0
   * - hold slack, fast (ns)
     - +0.048
     - +0.072
     - 0

The check of the clock tree targets passed at both corners (``make
clock-targets`` on the record run's parasitics). The flow's view and
sign-off's differ by up to 0.03 ns at a lead, and not always in the same
direction: bank 2 stood at 0.321 ns in the flow's view, 1 ps inside the
guard, and at 0.303 ns in sign-off's.

The worst setup paths after the stage are bank 2's reads, which the stage
left alone because its lead was inside the guarded window::

    0.764 gen_bank[2].u_slice.u_sram.u_macro -> gen_bank[2].u_slice.read_data[7]$_DFF_P_
    0.767 gen_bank[2].u_slice.u_sram.u_macro -> gen_bank[2].u_slice.read_data[4]$_DFF_P_

Bank 7's reads, the worst at +0.670 ns in release 1.0, gained room from its
earlier clock. The worst hold paths at the fast corner are now a planner
register pair whose launch was delayed with its leaf, and the data into
queue bank 3, which the stage did not touch::

    0.072 u_planner_port.stage_valid[6]$_DFF_PP0_ -> u_planner_port.stage_valid[5]$_DFF_PP0_
    0.075 u_queue.gen_bank[3].u_bank.input_entry[12]$_DFFE_PP_ -> u_queue.gen_bank[3].u_bank.u_sram.u_macro

Queue bank 3 and bank 6, whose SRAM inputs held the worst hold in release
1.0 (+0.048 to +0.059 ns), have more hold slack now, bank 6 because its
clock is earlier. The SRAM input setup paths, which an earlier SRAM clock
costs, keep 5.2 ns or more at the slow corner in a timing session of the
project's own with sign-off's libraries and parasitics.

Drivers without parasitics
--------------------------

The clock target check reported 976 drivers without parasitics on the 1.1
layout and named no cause. On the revision 1.2 layout (final DEF sha1
b4fdfdb0) with the parasitics of a sign-off run of its timing checks, the
timer listed 956 such drivers. Each was looked up in the layout by its net:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Driver
     - Count
     - Net
   * - unused spare cells (inverters, NAND, NOR, AO21, multiplexers,
       buffers, flops)
     - 770
     - none
   * - port A data outputs of the queue macros, which only write
     - 160
     - the pin alone
   * - unread input ports (reserved command bits, AXI address bits 1 and
       0, unwritable data bits)
     - 24
     - the port alone
   * - tie cells of spare groups whose partner the metal-only change used
     - 2
     - the pin alone

Every one of them drives nothing, so the extraction writes no parasitics
for it and the timer has nothing to annotate. Revision 1.2 put 22 spares
to use and left two tie cells bare, which gives the 20 fewer than on the
1.1 layout. None of the causes is a
fault of the project, and nothing was mended. The check now looks up every
driver without parasitics and fails if one of them has a load, so that a
real gap in the extraction can no longer pass as a count in a note. It
passed on the 1.2 layout (956 drivers, each driving nothing, none of them
on the 3,686 clock nets) and failed on the same parasitics with one
signal net's entry taken out::

    check_clocks: FAIL: slow: 1 drivers with loads have no parasitics, such as gen_lane\[0\].u_lane._29437_/Y
