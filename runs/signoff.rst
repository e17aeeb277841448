First whole sign-off
====================

The whole sign-off ran on the routed block of commit a68a403 (RTL of
2c837a3), in both modes at the slow, typical and fast corners, with IR drop
fed from 32 points a net on TopMetal2. Checks that failed on a fault of the
configuration or of the testbench were run again after the fix, each with
``--only`` and a folder of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the fix
   * - lock, design, bench, coverage, placement, grid, antenna, crossings, macros, electrical, slack, corners, sdc, constrained, exceptions, clocks, routing, lvs, rtl
     - pass
     -
   * - size, equiv
     - error, the configuration named a netlist the flow does not write
     - pass (size 2 of 2, equiv 6 of 6)
   * - structure
     - fail, s_axi_wdata[31:28] unread and not listed
     - pass, 7 of 7
   * - gatesim, power, ir
     - fail, the testbench expected scan_out low in functional mode
     - pass (gatesim 24 of 24, power 132.3 mW, IR drop 0.27%)
   * - parasitics
     - fail, one net
     - open
   * - drc
     - no verdict, one tile of the extra rules unfinished after 80 minutes
     - open
   * - mutants
     - fail, 25 of 30 caught overall, control passes
     - open

Slack, at the worst item of each kind::

    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.571 (func, slow) hold_slack_ns=0.059 (func, fast)

The parasitics check found one of 133,596 loaded nets with a cut network::

    fail slow_1p08V_125C: 1 of 133596 loaded nets have no or partial parasitics (unrouted or open?): gen_lane\[1\].u_lane._02692_

In the extracted SPEF the driver ``Y`` of that net has its own node with no
resistor to the rest of the net, while the routing check, which traces the
same wires, vias and pins, finds no open and the router reports no
violation. The net is to be routed again by an ECO stage on the routed
database.

The bench checked scan_out against zero in functional mode. On the stitched
netlist each scan output shows the last flop of its chain, so every gate-level
run failed at cycle 12, and the power and IR checks, which run the workload on
the routed netlist, could not run. The specification now says that scan_out
carries no meaning in functional mode, and the check was removed.

The kit's DRC ran the main rule set and the extra rules in six tiles. The
main rules and five tiles reported 0 markers (for example ``Number of DRC
errors for maximum rule set: 0`` after 3,383 s on one tile). The last tile was
still running after 80 minutes when the run was stopped, so drc has no verdict
and stays pending. ``[decks] extra_rules = false``, which the kit allows for a
block of over 10,000 cells, was not used, so that the first run would show the
extra rules too.

Not judged in this run: the stricter antenna deck on the GDS, and the
per-layer correlation of estimated and extracted capacitance.


Record run on the release layout
================================

The layout of commit 2f693ca, with the fixes recorded under Global-route
congestion, Extraction of one net with its driver cut off, Mutants and Clock
tree targets, was judged by one run of every check but drc with
``--record``, on the checkout of commit 934e26d (layout unchanged since
2f693ca). The kit's DRC ran apart, with its extra rules, since a run at the
release bars leaves the extra rules out. The record run took 31 minutes on
six cores::

    PASS  slack        42 of 42 items passed, 462 s
    PASS  power        3 of 3 items passed, 986 s
    PASS  lvs          11 of 11 items passed, 1326 s
    PASS  ir           2 of 2 items passed, 1463 s
    PASS  gatesim      24 of 24 items passed, 1484 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=133.62 period_ns=8 setup_slack_ns=0.66972 hold_slack_ns=0.048309 ...
    SIGNOFF PARTIAL benitoite_edt (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - a68a403
     - Release layout
   * - setup slack, func, slow (ns)
     - +0.571
     - +0.670
   * - hold slack, func, fast (ns)
     - +0.059
     - +0.048
   * - setup slack, shift, slow (ns)
     - +35.48
     - +34.11
   * - power, workload, typical (mW)
     - 132.3
     - 133.6
   * - IR drop, VDD and VSS
     - 0.27%
     - 0.27% and 0.30% (3.3 and 3.6 mV)
   * - parasitics
     - one net cut
     - every net whole
   * - mutants, all and control
     - 25 and 14 of 30 and 20
     - 29 and 14 of 30 and 20
   * - coverage, lines and branches
     - pass
     - 99.8% and 99.1%
   * - cell area (mm2)
     -
     - 2.113
   * - wire length (m)
     -
     - 8.67

The bench's runs took 41 s in all, over the 40 s that the command advises,
which slows the gate-level and mutant checks but fails nothing.


Record run of release 1.1
=========================

The layout of commit ``8ce8af4``, with the spare cells and the post-route
clock stage, was judged by one run of every check but drc with
``--record``, on a clean checkout of that commit with an empty ``build``
(flow to GDS in 303 s, then the sign-off command on eight cores from 09:03
to 09:25 on 2026-12-23). It wrote ``runs/signoff.csv``, which the release
bars compare with. The kit's DRC ran apart with its extra rules::

    PASS  slack        42 of 42 items passed, 254 s
    PASS  power        3 of 3 items passed, 709 s
    PASS  routing      6 of 6 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  lvs          11 of 11 items passed, 1231 s
    PASS  mutants      2 of 2 items passed, 1296 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.1385e+06 ... power_mw=134.47 period_ns=8 setup_slack_ns=0.76414 hold_slack_ns=0.07208 ...
    SIGNOFF PARTIAL benitoite_edt (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, slow (ns)
     - +0.670
     - +0.764
   * - hold slack, func, fast (ns)
     - +0.048
     - +0.072
   * - setup slack, shift, slow (ns)
     - +34.11
     - +34.27
   * - power, workload, typical (mW)
     - 133.6
     - 134.5
   * - IR drop, VDD and VSS
     - 0.27% and 0.30%
     - 0.29% and 0.29% (3.54 and 3.42 mV)
   * - mutants, all and control
     - 29 and 14 of 30 and 20
     - 29 and 14 of 30 and 20
   * - coverage, lines and branches
     - 99.8% and 99.1%
     - 99.8% and 99.1%
   * - placed cells, without fill
     - 133,826
     - 135,817
   * - cell area (mm2)
     - 2.113
     - 2.138
   * - wire length (m)
     - 8.67
     - 8.67

The spare cells add 1,152 cells and 0.025 mm2 of cell area. Power on the
workload rose by 0.85 mW, which was not broken down further. LVS,
equivalence with the synthesized netlist, the RTL check and the gate-level
runs passed with the spares in, and the structure check passed with the 24
unread inputs that the configuration lists. The bench's simulation on the
RTL took 37.5 s (figure ``rtl_simulation_s``).

Record run of the 150 MHz grade
===============================

The grade's rows of ``runs/signoff.csv`` were written by ``signoff run
signoff/benitoite_edt_150.toml --record`` with every check but DRC, on a
clean checkout of commit 00e8a90 with an empty home folder, after make had
built the 1.1 layout, the 1.2 metal-only change and the grade's seventh
layout from it (final DEF sha1 6a6f0db4, b4fdfdb0 and 2595252d, equal to
those of the working build). It ran from 01:40 to 02:32::

    PASS  frozen       4 of 4 items passed, 1061 s
    PASS  gatesim      24 of 24 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 2322 s
    PASS  lvs          11 of 11 items passed, 2673 s
    PASS  faults       9 of 9 items passed, 416 s
    figures: ... power_mw=171.14 period_ns=6.667 setup_slack_ns=0.23832 hold_slack_ns=0.078455 ...
    SIGNOFF PARTIAL benitoite_edt_150 (not signed off): 30 passed; not applicable: record; not run: drc, rebuilt, levels

A first attempt ran the whole command, whose DRC then started the kit's six
extra-rule parts, which took 3.5 hours on revision 1.2, and was stopped.
The IR share check on this run passed (0.368% on VDD and 0.361% on VSS
against 0.5%). DRC of the seventh layout, the release run and the extra
rules remain to be run.
