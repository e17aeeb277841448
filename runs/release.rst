150 MHz grade of the mended RTL
===============================

The grade is laid out from the mended RTL with its patch and the clock tree
of section Grade clock tree of the plan, with scaled branch delays (final
DEF sha1 b1d684ba, run record Layouts of the mended RTL). ``make signoff``
ran on a clean checkout of commit 4fb1d5c, with an empty ``build``, on
2026-12-25 from 19:57 to 20:39. The flow built the 125 MHz part in 333 s and
the grade in 312 s, each with the final DEF of its record run. The sign-off
command at the release bars::

    PASS  bench        15 of 15 items passed, 99 s
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  slack        42 of 42 items passed, 233 s
    PASS  gatesim      24 of 24 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1266 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 1318 s
    PASS  mutants      2 of 2 items passed, 1346 s
    PASS  faults       14 of 14 items passed, 453 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=172.66 period_ns=6.667 setup_slack_ns=0.24441 hold_slack_ns=0.090816 ...
    SIGNOFF PASS benitoite_edt_150: 32 passed; not applicable: rebuilt, levels

The project's own checks that ``make signoff`` runs after it all passed::

    scan shift: PASS, 8 chains, 17524 flops, at least 64 bits through each chain in 2255 shift cycles
    xcheck: PASS, no unknown control output, core checked in 806 cycles and control in 803, ready at clk edge 519
    21 passed, 0 failed
    check_clocks: PASS
    ir_share: PASS, 2 nets within 0.5%
    Arrivals at the 200 worst setup endpoints: 200 within 5%, error worst +1.89%, mean +1.65% ...
    margins: every drop is within its stage's margin
    signoff: 10 passed, 0 failed

``make PART=150 handoff`` ran on the record run's checkout of the same layout,
with the hand-off make file of commit 680827b, and its check and the
abstract comparison with the 125 MHz part passed::

    check_handoff: PASS
    compare_abstracts: 212 pins, their shapes and the header are those of the base

The mutant check of this run caught 26 of 30 over all modules and 17 of 20 in
control logic (run record Mutants). The extra-rule DRC was not run on this
layout.


125 MHz part of the mended RTL
==============================

``make signoff SIGNOFF_PART=125`` and then ``make handoff`` ran again on a
clean checkout of commit 8744d1a, whose bench adds ``clear_twin`` and
``sweep_turn`` and the clearing writes of ``low_mark`` (run record Mutants,
section Clear table twin and sweep turn), on 2026-12-25 from 20:41 to 21:29,
beside the CI rehearsal. The flow built the same layout (final DEF sha1
48fc796d) in 301 s. The sign-off command at the release bars::

    PASS  bench        15 of 15 items passed, 317 s
            note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 481 s
    PASS  lvs          11 of 11 items passed, 1684 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  gatesim      24 of 24 items passed, 1827 s
    PASS  mutants      2 of 2 items passed, 2083 s
    PASS  faults       13 of 13 items passed, 440 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS benitoite_edt: 31 passed; not applicable: frozen, rebuilt, levels

The mutant check caught 28 of 30 over all modules (21 and 28 survive) and 17
of 20 in control logic (97, 102 and 103 survive). The own checks passed as in
the run below (``signoff: 9 passed, 0 failed``, correlation worst +3.28%),
and ``make handoff`` ended with ``check_handoff: PASS``.

The first release run of this layout, on commit a4300a6 with the bench
before those tests, follows.

The 125 MHz part of the mended RTL (run record Four functional faults) is laid
out by the flow (final DEF sha1 48fc796d, run record Layouts of the mended
RTL). ``make signoff SIGNOFF_PART=125`` and then ``make handoff`` ran on a
clean checkout of commit a4300a6, with an empty ``build``, on 2026-12-25 from
16:10 to 16:55, beside the grade's record run. The flow built the layout in
290 s with the DEF of the record run. The sign-off command at the release
bars::

    PASS  bench        15 of 15 items passed, 135 s
    PASS  slack        42 of 42 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 1605 s
    PASS  lvs          11 of 11 items passed, 1894 s
    PASS  drc          3 of 3 items passed, 1970 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       13 of 13 items passed, 310 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=133.74 period_ns=8 setup_slack_ns=0.80267 hold_slack_ns=0.036194 ...
    SIGNOFF PASS benitoite_edt: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks that ``make signoff`` runs after it all passed::

    scan shift: PASS, 8 chains, 16625 flops, at least 64 bits through each chain in 2143 shift cycles
    xcheck: PASS, no unknown control output, core checked in 806 cycles and control in 803, ready at clk edge 519
    21 passed, 0 failed
    check_clocks: PASS
    ir_share: PASS, 2 nets within 0.5%
    Arrivals at the 200 worst setup endpoints: 200 within 5%, error worst +3.28%, mean +1.62% ...
    margins: every drop is within its stage's margin
    signoff: 9 passed, 0 failed

``make handoff`` built every view and its check passed::

    check_handoff: supply pins on TopMetal2: VDD 16 straps, VSS 16 straps, all offered, 64 feed points on them
    check_handoff: PASS

The same steps on a clean checkout of commit 676eb65, which added two checks
to ``review_cases``, failed on one planted fault, as section Mended RTL of the
run record Mutants describes, and the checks were taken out again::

    FAIL  faults       12 of 13 items passed, 274 s
            fail rev12_drain_clear_wins: no item of bench went from pass to fail
    SIGNOFF FAIL benitoite_edt (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

The extra-rule DRC of this layout (``signoff run signoff/benitoite_edt.toml
--only drc``) did not finish. Of its six extra-rule parts, parts 1, 2 and 5
completed with no marker, for example::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 1389.96 seconds

Part 0 was ended by the kernel for want of memory while the release and CI
runs ran beside it, and parts 3 and 4 were stopped with the run. An earlier
attempt beside the two record runs was ended the same way.


Release 1.2
===========

Release 1.2 is commit 1250899: revision 1.2, the metal-only change of the
1.1 layout (IRQ_STATUS and IRQ_ENABLE bit 3, ID version 0x02). ``make
signoff`` and then ``make handoff`` ran on a clean checkout of it, with an
empty ``build``, on 2026-12-24 from 07:37 to 09:00, with eight cores while
the extra-rule DRC of the same layout ran beside it. The flow built the 1.1
layout again in 604 s, with the DEF of release 1.1 (sha1 6a6f0db4), and the
metal-only change in 1,056 s, with the DEF of the record run (sha1
b4fdfdb0). ``make masks`` then found the masks of the change::

    masks: 5 layers differ, 0 outside Metal1 Via1 Metal2 Via2 Metal3

The sign-off command at the release bars::

    PASS  equiv        6 of 6 items passed, 592 s
    PASS  slack        42 of 42 items passed, 760 s
    PASS  clocks       16 of 16 items passed, 1188 s
    PASS  frozen       16 of 16 items passed, 1492 s
    PASS  routing      6 of 6 items passed, 2154 s
    PASS  drc          3 of 3 items passed, 2571 s
    PASS  rtl          7 of 7 items passed, 2669 s
    PASS  lvs          11 of 11 items passed, 2699 s
    PASS  faults       8 of 8 items passed, 292 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=134.46 period_ns=8 setup_slack_ns=0.76414 hold_slack_ns=0.072128 ...
    SIGNOFF PASS benitoite_edt-rev12: 32 passed; not applicable: rebuilt, levels

``frozen`` compared the layout with the rebuilt 1.1 DEF: ports, pins, pin
order, outline, placement, base layers, the clock tree with the four used
spare flops excepted by name, and every layer from Via3 up. The DRC at the
release bars ran the kit's main rules; its notes say that the extra rules
(run apart, below) and density were not checked.

The project's own checks that ``make signoff`` runs after it::

    signoff: flow passed in 604 s
    signoff: metal_fix passed in 1056 s
    signoff: masks passed in 162 s
    signoff: release passed in 3044 s
    signoff: scan_shift passed in 8 s
    signoff: reset_xcheck passed in 2 s
    signoff: floorplan passed in 24 s
    signoff: clock_targets passed in 10 s
    signoff: ir_share passed in 2 s
    signoff: 9 passed, 0 failed

Lines from those checks::

    scan shift: PASS, 8 chains, 16639 flops, at least 64 bits through each chain in 2145 shift cycles
    xcheck: PASS, no unknown control output, core checked in 806 cycles and control in 803, ready at clk edge 519
    21 passed, 0 failed
    check_clocks: PASS
    ir_share: VDD  0.295% against 0.5%  ok
    ir_share: VSS  0.285% against 0.5%  ok

The correlation of estimates with extraction and the stage margins belong
to the stages of the 1.1 layout, which the change does not run again; they
were run for release 1.1 (below) and not here.

``make handoff`` built the 1.2 views and the 1.1 abstract in 79 s, and its
check passed, with the abstract compared pin by pin with that of 1.1::

    check_handoff: 12 views parsed, 210 port bits, 212 LEF pins, clock pins clk; slow_1p08V_125C C_UNIT 1.12 PF, typ_1p20V_25C C_UNIT 1 PF, fast_1p32V_m40C C_UNIT 0.88 PF
    check_handoff: supply pins on TopMetal2: VDD 16 straps, VSS 16 straps, all offered, 64 feed points on them
    check_handoff: PASS
    compare_abstracts: 212 pins, their shapes and the obstructions are those of the base

Against release 1.1, setup slack at the slow corner (+0.764 ns) and hold
slack at the fast corner (+0.072 ns) are unchanged: no worst path passes
through the change. The pending list is empty. CI's test command passed on a
clean clone of commit 8037855 with an empty home folder (14 of 14 steps,
4,599 s), the last commit before the release that changed anything but
documents and the record.

Kit DRC with the extra rules
----------------------------

The extra rules ran apart on the same layout (DEF sha1 b4fdfdb0), as
``signoff run signoff/benitoite_edt_rev12.toml --only drc`` on a checkout of
commit 8037855 from 05:46 to 09:16, beside the record and release runs, and
found no marker. The slowest of the six extra-rule parts took 11,629 s on
one core::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 11628.5 seconds
    PASS  drc          3 of 3 items passed, 12585 s
        note: density was not checked

Every rule set, the main rules, the wells and all six extra-rule parts,
reported no marker. Density was checked by neither DRC run, as their notes
say.


Release 1.1
===========

Release 1.1 is commit 4e448a0. It adds the spare cells, the post-route clock
stage and the abstract's supply pins to release 1.0, with the RTL unchanged.
``make signoff`` and then ``make handoff`` ran on a clean checkout of it, with
an empty ``build``, on 2026-12-23 from 09:28 to 10:09, with eight cores for the
sign-off command while the extra-rule DRC of the same layout ran beside it. The
flow built the layout of commit 8ce8af4 again, byte for byte in its DEF, in
241 s.

The sign-off command at the release bars::

    PASS  slack        42 of 42 items passed, 404 s
    PASS  clocks       16 of 16 items passed, 620 s
    PASS  lvs          11 of 11 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 2062 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=134.47 period_ns=8 setup_slack_ns=0.76414 hold_slack_ns=0.07208 ...
    SIGNOFF PASS benitoite_edt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks that ``make signoff`` runs after it::

    signoff: release passed in 2080 s
    signoff: scan_shift passed in 6 s
    signoff: reset_xcheck passed in 1 s
    signoff: floorplan passed in 6 s
    signoff: clock_targets passed in 10 s
    signoff: ir_share passed in 1 s
    signoff: correlation passed in 51 s
    signoff: 8 passed, 0 failed

Lines from those checks::

    scan shift: PASS, 8 chains, 16635 flops, at least 64 bits through each chain in 2144 shift cycles
    check_clocks: PASS
    ir_share: VDD  0.295% against 0.5%  ok
    ir_share: VSS  0.285% against 0.5%  ok
    Arrivals at the 200 worst setup endpoints: 200 within 5%, error worst +3.97%, mean +2.43% ...

``make handoff`` built every view in 74 s and its check passed, with the
supply pins on the straps::

    abstract_supply: TopMetal2 opened along 32 supply straps
    check_handoff: supply pins on TopMetal2: VDD 16 straps, VSS 16 straps, all offered, 64 feed points on them
    check_handoff: PASS

The abstract's ``VDD`` pin begins::

    PIN VDD
      DIRECTION INOUT ;
      USE POWER ;
      PORT
        LAYER TopMetal2 ;
          RECT  10.08 1195.64 4875.84 1197.84 ;

At the release bars a block of over 10,000 cells is checked with the kit's
main rules only. The extra rules ran apart on the same layout, as
``signoff run signoff/benitoite_edt.toml --only drc`` on the checkout of
commit 8ce8af4 from 09:28 to 11:20, and found no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4009.2 seconds
    PASS  drc          3 of 3 items passed, 6678 s

Against release 1.0, setup slack at the slow corner rose from +0.670 to
+0.764 ns and hold slack at the fast corner from +0.048 to +0.072 ns, and the
clock tree targets, which 1.0 missed, now pass. The pending list is empty.


Release 1.0
===========

Release 1.0 is commit 829e7eb. ``make signoff`` and then ``make handoff``
ran on a clean checkout of it, with an empty ``build``, on 2026-12-23 from
03:56 to 04:45, with eight cores for the sign-off command while other work
shared the machine. The flow built the layout of commit 2f693ca again, byte
for byte in its DEF, in 196 s.

The sign-off command at the release bars::

    PASS  slack        42 of 42 items passed, 390 s
    PASS  drc          3 of 3 items passed, 2279 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=133.62 period_ns=8 setup_slack_ns=0.66972 hold_slack_ns=0.048309 ...
    SIGNOFF PASS benitoite_edt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks that ``make signoff`` runs after it::

    signoff: release passed in 2297 s
    signoff: scan_shift passed in 4 s
    signoff: reset_xcheck passed in 2 s
    signoff: floorplan passed in 7 s
    signoff: clock_targets FAILED in 7 s
    signoff: ir_share passed in 1 s
    signoff: correlation passed in 36 s
    signoff: 7 passed, 1 failed

The clock tree targets fail as listed in the pending list::

    check_clocks: FAIL: slow: clk planner port registers: skew 0.127 ns over its budget of 0.125 ns
    check_clocks: FAIL: slow: gen_bank[7].u_slice.u_sram.u_macro/A_CLK leads its capture registers by 0.217 to 0.340 ns, outside 0.30 to 0.60 ns

``make handoff`` built every view in 64 s and its check passed::

    check_handoff: 12 views parsed, 210 port bits, 212 LEF pins, clock pins clk; slow_1p08V_125C C_UNIT 1.12 PF, typ_1p20V_25C C_UNIT 1 PF, fast_1p32V_m40C C_UNIT 0.88 PF
    check_handoff: PASS

The same steps had run on commit a49eafc, which builds the same layout, from
03:10 with the same verdict (SIGNOFF PASS, 30 checks, own checks 6 passed and
the clock tree targets failed, before the IR share check was added).

Kit DRC with the extra rules
----------------------------

At the release bars a block of over 10,000 cells is checked with the kit's
main rules only. The extra rules ran apart on the same layout, as
``signoff run signoff/benitoite_edt.toml --only drc`` from 02:33, and took
7,706 s. The slowest of the six extra-rule parts took 7,331 s on one core::

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 7330.9 seconds

Every rule set, the main rules, the wells and all six extra-rule parts,
reported no marker. The run counted one failing item, because the pending
list that it read at its start still held the row for the DRC, which the
next commit removed::

    FAIL  drc          3 of 4 items passed, 7706 s
            fail pending/*: nothing fails under the pending row benitoite_edt:drc:*: remove the row

CI ran on a clean clone of commit a2ab9d2 with an empty home folder, the last
commit before the release that changed anything but documents, and passed
8 of 8 steps in 12 minutes.
