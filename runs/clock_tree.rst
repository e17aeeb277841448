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
