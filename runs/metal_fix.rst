Metal-only change to revision 1.2
=================================

Revision 1.2 (IRQ_STATUS and IRQ_ENABLE bit 3, ID version 0x02) was made as a
metal-only change of the 1.1 layout by ``make metal-fix metal-fix-gds`` on
the layout that ``make final gds`` rebuilds from commit 4e448a0's scripts
(``build/flow/final.def``, the 1.1 layout). These runs decided the stage's
form. The last one is the layout that the sign-off run below judged.

Patch
-----

Synthesis of the patched RTL and the patch search took 19 s and 64 s. The
search found four new registers and four whose next state changed, and no
other difference over two rounds of 65,536 random vectors::

    new registers: u_regs.event_pending[3], u_regs.irq_enable[3], u_regs.irq_status[3], u_regs.overflow_before
    changed registers: u_regs.irq, u_regs.s_axi_rdata[3], u_regs.s_axi_rdata[8], u_regs.s_axi_rdata[9]
    spare cells after sharing: sg13g2_a21o_2 6 of 72, sg13g2_inv_2 2 of 144, sg13g2_nand2_2 6 of 144,
      sg13g2_nor2_2 4 of 144, sg13g2_sdfrbpq_1 4 of 144

Each changed register keeps its old input as one input of its patch, so the
read-data mux of 1.1 still serves bits 3, 8 and 9 and the patch adds one to
four gates a register. Copying the synthesized cone of ``s_axi_rdata[3]``
instead would have taken 47 to 49 cells.

Routing attempts
----------------

The first attempts used a two-cell patch (one flop, one inverter) to learn
how the router treats other nets, and then the real patch.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Attempt
     - Result
     - Cause
   * - Incremental route of the changed nets on Metal1 to Metal3, other nets
       as they are (two-cell patch)
     - 0 faults, but three other nets moved on Metal2 and Metal3, and a
       tapped net with Metal4 and Metal5 wires was routed anew
     - The router moves other wires to make way, dont_touch or not, and a
       net whose layers are set loses its upper wires.
   * - Every other net held as special wiring, tapped nets keep their wires
       (real patch, spares far from pins under wires)
     - 79 nets routed, 0 faults, no other net moved; 106 Metal4 and 62 Metal5
       shapes added by long branches
     - Spares chosen away from pins under other wires lay up to 600 um from
       their inputs, and branches of that length went up.
   * - As above, with no global-routing capacity above Metal3
     - 9 faults, 53 Metal4 and 17 Metal5 shapes
     - The detailed router leaves its guides for long branches.
   * - Tapped nets' old wires held as special wiring of the net itself
     - 175 faults after 388 s, and 266 to 180 over eight rounds
     - The router does not join a net's own special wiring, and routes all
       its pins again.
   * - Branch nets from the new pins to the nearest old pin, rounds that
       avoid the cells beside faults of the route
     - 6 rounds (16, 13, 2, 2, 2 and 0 faults), 76 nets routed (54 anew, 22
       branches), 13 doubled vias dropped at the joins, 1 router fault left
       in the joined wiring, Via3 to Metal5 changed on two nets
     - A fault between a branch and its own net's wires was taken for none.
       A net that loses a pin, or whose old pins were all avoided, is routed
       anew and loses its upper wires.
   * - As above, and a net that loses a pin cut back from it on Metal1 to
       Metal3, keeping the rest; rounds judged on the joined wiring
     - not converging in 7 rounds (16, 12, 3, 6, 9, 29, 3 faults)
     - The old input of ``u_regs.irq`` then joins only its driver, whose pin
       is the only anchor for the new branch, and the branch shorted with
       ``u_regs._2261_`` there in every round.
   * - As above, with the anchor pin's old Metal1, Metal2, Via1 and Via2
       shapes left out of the held wiring
     - 14 and 78 faults in two rounds, stopped
     - The branches then lay over the old shapes, and the joins gave opens
       and overlaps.
   * - A net whose rest would join fewer than two pins is routed anew and
       its upper wires stay as a piece without pins; antenna check in each
       round
     - 4 rounds (13, 36, 1 and 0 faults, the 1 an antenna ratio of 212
       against 200 on Metal3), no router fault, masks Metal1 to Metal3 and
       Via1 to Via2 only; sign-off's ``frozen`` failed on Metal4 and Metal5
       with the piece as special wiring, and its timing checks stopped with
       the piece as a plain net (record runs below)
     - The piece's wires left their net: ``frozen`` compares each wire with
       its net, and sign-off's extraction writes an empty connection section
       for a net without pins.
   * - As above, and the piece put back on the net's own wiring, apart from
       its new route, in the final step
     - The final step stopped: the router's extraction refused metal that
       reaches no pin, and kept no parasitics.
     - A floating piece on a net is a fault of the layout to the extraction.
   * - As above, and the piece joined to the new route by the Via2 that the
       cut took away under its Metal3 landing, where the new route's Metal2
       lies (the stage)
     - With the via alone, 1 Metal2 spacing fault of the net with itself: a
       0.175 um notch between the via's enclosure (0.21 um wide) and the
       0.20 um route under it. With the enclosure filled out to the route's
       shape, 0 faults; ``frozen`` passes
     - see below

The stage's run on 2026-12-24 (``make metal-fix metal-fix-gds``, four
threads, in a clean checkout of commit 8037855 with the 1.1 layout already
built, 05:23 to 05:45, four rounds of 13, 36, 1 and 0 faults) used 22
spares within 640 um of ``u_regs``: 6 ``sg13g2_a21o_2``, 6
``sg13g2_nand2_2``, 4 ``sg13g2_nor2_2``, 2 ``sg13g2_inv_2`` and 4
``sg13g2_sdfrbpq_1``. The flops went on ``clknet_leaf_1270_clk`` and
``clknet_leaf_1421_clk`` (core clock) and ``clknet_leaf_24__2837_`` and
``clknet_leaf_40__2837_`` (control clock), and into chains 1, 2, 3 and 6,
which grew to 2,080 or 2,081 flops. 75 nets were routed, 23 of them branches
joined with 14 doubled vias dropped. The old input net of ``u_regs.irq``
(``u_regs._1782_``) lost its only load and gained the input of the spare
``spare_channel_25_a21o_0`` beside its driver, so the cut left it joining its
driver alone: it was routed anew on Metal1 to Metal3, and its Metal3
landings, Via3, Metal4, Via4 and the 372 um Metal5 trunk stayed in place.
The final step joined them to the new route::

    metal fix: u_regs._1782_ joined to its kept wires by Via2_YX at 1280160 503580, its enclosure filled out to 1280055 503060 1280265 503725
    metal fix: 0 antenna violations

That Via2 is the one that 1.1 had at the same place, so the trunk hangs on
the net's driver as in 1.1 and ends where ``u_regs.irq`` was. The router's
check of the final wiring found no violation, and lists the 12 free ends of
the kept wires as dead ends, which ``make metal-fix-route-check`` counts
apart::

    check_route: 12 dead ends of kept wires on 1 cut nets, not counted
    check_route: 135938 nets read, 0 without wires
    check_route: metal_fix_routed_drc 0
    check_route: metal_fix_routed_opens 0

The flow's own timing after extraction is that of the base, setup +0.751 ns
and hold +0.049 ns. The worst setup path through a used spare has +1.102 ns
(``ctrl_phase`` into the event flop), and the worst hold path +0.204 ns (a
used spare flop into the next flop of its chain). The new input of
``u_regs.irq`` has +0.549 ns of hold. The final DEF of 1.2 has sha1
b4fdfdb0; the same stage in the working copy gave the same file.

Masks
-----

``make masks`` compares the two GDS files cell by cell::

    Metal1          8/0      150 differences
    Metal2         10/0      649 differences
    Via1           19/0      149 differences
    Via2           29/0      499 differences
    Metal3         30/0      500 differences
    masks: 5 layers differ, 0 outside Metal1 Via1 Metal2 Via2 Metal3

The target, Metal1 to Metal3 and Via1 to Via2 only, is met. Every layer
from Via3 up, and every layer below Metal1, is as in 1.1. The first sign-off
run below was of the earlier layout, in which Via3 to Metal5 changed on two
nets.

Record run
----------

``signoff run signoff/benitoite_edt_rev12.toml --record --only ...`` with
every check but the kit DRC ran on a clean checkout of commit 8037855, with
an empty ``build``, from 06:23 to 07:30 on 2026-12-24 (eight cores), after
``make final gds eco-source metal-fix metal-fix-gds`` had built both layouts
in 37 min (05:46 to 06:23). The 1.1 layout came out with the release's DEF
(sha1 6a6f0db4), the 1.2 layout with DEF sha1 b4fdfdb0, as in the working
copy. It wrote the 14 figures of ``benitoite_edt-rev12`` in
``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 845 s
    PASS  slack        42 of 42 items passed, 916 s
    PASS  frozen       16 of 16 items passed, 2054 s
    PASS  routing      6 of 6 items passed, 2939 s
    PASS  rtl          7 of 7 items passed, 3556 s
    PASS  lvs          11 of 11 items passed, 3562 s
    PASS  faults       8 of 8 items passed, 405 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.1385e+06 wire_length_um=8.6879e+06 power_mw=134.46 period_ns=8 setup_slack_ns=0.76414 hold_slack_ns=0.072128 ...
    SIGNOFF PARTIAL benitoite_edt-rev12 (not signed off): 30 passed; not applicable: rebuilt, levels, record; not run: drc

Every check that ran passed, among them frozen against the 1.1 layout
(ports, pins, pin order, outline, placement, base layers, the clock tree
with the four used spare flops excepted, and every layer from Via3 up),
antenna, coverage, mutants (29 of 30 and 16 of 20, survivors 21, 97, 101,
102 and 109 as in the mutant record), gatesim (24 of 24), power
(134.46 mW), ir, clocks, electrical and corners. Setup +0.764 ns and hold
+0.072 ns are those of 1.1 (+0.072116 ns in the earlier record run, +0.072128
now): the worst paths do not pass through the change, and the kept trunk
loads its driver as in 1.1.

Own checks on this layout, in the same checkout::

    scan shift: PASS, 8 chains, 16639 flops, at least 64 bits through each chain in 2145 shift cycles
    xcheck: PASS, no unknown control output, core checked in 806 cycles and control in 803, ready at clk edge 519
    21 passed, 0 failed
    check_clocks: PASS
    ir_share: VDD  0.295% against 0.5%  ok
    ir_share: VSS  0.285% against 0.5%  ok

``make handoff`` in that checkout built every view in 2 min 42 s and passed::

    check_handoff: supply pins on TopMetal2: VDD 16 straps, VSS 16 straps, all offered, 64 feed points on them
    check_handoff: PASS
    compare_abstracts: 212 pins, their shapes and the obstructions are those of the base

The working copy's ``--only`` runs of the same layout before the commit
(frozen, routing and antenna, parasitics, slack, electrical and clocks, lvs)
had passed too. CI's test command on a clean clone of commit 8037855 (empty
home, seven cores beside the record run) passed 14 of 14 steps in 4,599 s.

Record run with the piece as special wiring
-------------------------------------------

The record run before it (clean checkout of commit a67dca0, 02:22 to 03:14)
read the layout in which the kept wires were special wiring of a net
without pins, ``metal_fix_floating_0``. 29 checks passed, with the same
setup and hold slack, and frozen failed::

    FAIL  frozen       14 of 16 items passed, 1558 s
        fail layer/Metal4: 2 changes: metal_fix_floating_0 (wire 200 new at 907.2 509.36), u_regs._1782_ (wire gone from 907.2 509.46)
        fail layer/Metal5: 2 changes: metal_fix_floating_0 (wire 200 new at 907.1 509.46), u_regs._1782_ (wire gone from 907.2 509.46)

The shapes were those of 1.1 in the GDS, but the wires had left their net.
``make handoff`` there passed with the pin-by-pin abstract comparison of
commit abfc298, whose first form, byte for byte, failed only because the
supply pins came first in the 1.2 abstract.

Record run with the piece as a plain net
----------------------------------------

The first run with ``--record`` (clean checkout of commit 59b0064, every
check but the kit DRC, 01:02 to 01:53, eight cores) read the layout in which
``metal_fix_floating_0`` was a plain net without pins. 20 checks passed,
among them frozen (16 of 16), equiv (6 of 6), rtl (7 of 7), routing, antenna,
lvs, gatesim (24 of 24), bench, coverage, mutants and faults (8 of 8). Every
check that reads the extracted parasitics stopped::

    ERROR parasitics   0 of 1 items passed, 317 s
        error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef line 1927825, syntax error

The extraction wrote ``*D_NET *40500`` (the piece) with an empty ``*CONN``
section. The stage then kept the piece as special wiring, which extraction
leaves out (record run above it), and now joins it to its net.

First sign-off run, earlier layout
----------------------------------

``signoff run signoff/benitoite_edt_rev12.toml -j 8`` on the layout of the
fifth attempt above (2026-12-23), with the frozen table then keeping Metal1
to Metal3 and no exceptions, passed
equiv (6 of 6), rtl (7 of 7), lvs, slack (42 of 42), electrical, clocks,
crossings, structure, power, ir, gatesim (24 of 24) and mutants. Two checks
failed::

    FAIL  frozen       6 of 12 items passed
        fail clock_tree: 4 changes: spare_channel_06_flop_1 (was on spare_tie_channel_06_low_2.L_LO, is on clkbuf_leaf_24__2837_.X), ...
        fail layer/Metal1: 61 changes: ...
    FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: u_regs._1373_ at 1312.322 504.232 um

The frozen failures were the configuration's: ``layers`` names the layers
that must stay, and the four used spare flops are new clock sinks. The
table now keeps every layer from Via3 up and lists the four flops. The
routing fault was a Metal2 spacing between a branch and its own net's old
wire beside the anchor pin, which the rounds then took for no fault. The
stage now judges each round on the joined wiring, which found such faults
and avoided them.

Own checks on that layout: scan shift through all eight chains (16,639
flops, used spare flops included), the four-state reset run on the 1.2 RTL
and the floorplan and scan check (21 of 21) passed.
