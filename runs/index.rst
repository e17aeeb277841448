Runs
====

The RTL is frozen at commit 2c837a3, the RTL of the whole sign-off run. A
later RTL change needs a reason from a report, a review row or a failing test.
Release 1.0 is commit 829e7eb, release 1.1 is commit 4e448a0, and release
1.2, a metal-only change of the 1.1 layout, is commit 1250899. The main line
is the 1.2 RTL with four faults mended (run record Four functional faults),
and both parts are laid out from it. The 150 MHz grade is that RTL with the
grade's timing changes, timed at 6.667 ns.

One row for each run that decided something. Slack figures are at the slow
corner for setup and the fast corner for hold. "Estimated" figures come from
the flow's own timer before extraction, "sign-off" figures from the sign-off
command on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 11 7 9 9 7 11 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (mm2)
     - Record
   * - Trial synthesis, 4 lanes
     - 406506b
     - synthesis
     - -1.91, estimated
     -
     -
     -
     -
     - 4.082 cells and macros
     - trial_synthesis
   * - Trial synthesis, 2 lanes
     - 406506b
     - synthesis
     - -2.77, estimated
     -
     -
     -
     -
     - 3.501 cells and macros
     - trial_synthesis
   * - Placement, 4 lanes
     - working tree after 406506b
     - detailed placement
     - +0.324, ideal clocks
     - 0
     -
     -
     -
     - 6.97 die
     -
   * - Placement, 2 lanes
     - working tree after 406506b
     - detailed placement
     - +0.168, ideal clocks
     - 0
     -
     -
     -
     - 5.97 die
     - routing
   * - First routed block
     - working tree after 3af83e1
     - detailed routing
     - +0.108, sign-off
     - 0
     - +0.046, sign-off
     - not recorded
     - 0
     - 5.97 die
     - routing
   * - Port buffers and repair on extracted loads
     - a68a403
     - detailed routing
     - +0.571, sign-off
     - 0
     - +0.059, sign-off
     - 529
     - 0
     - 5.97 die
     - routing
   * - Whole sign-off
     - a68a403
     - GDS, every check
     - +0.571, sign-off
     - 0
     - +0.059, sign-off
     - 529
     - 0
     - 5.97 die
     - signoff
   * - Congestion runs A to M (unit regions, density, routing reserves)
     - working trees after 02d83e8
     - global routing
     - +0.489 to +0.837, estimated
     - 0
     -
     - 1574 down to 0
     -
     - 5.97 die
     - congestion
   * - Calibrated wire values, stage margins
     - ef28a84
     - detailed routing
     - +0.807, sign-off
     - 0
     - +0.021, sign-off
     - 1 in the first pass, 0 at the end
     - 0
     - 5.97 die
     - clock_tree
   * - Bounded clock tree, SRAM leads centered
     - 2f693ca
     - detailed routing
     - +0.670, sign-off
     - 0
     - +0.048, sign-off
     - 1 in the first pass, 0 at the end
     - 0
     - 5.97 die
     - clock_tree
   * - Record run, every check but drc
     - 934e26d
     - GDS, 28 checks
     - +0.670, sign-off
     - 0
     - +0.048, sign-off
     - 0
     - 0
     - 5.97 die, 2.113 cells
     - signoff
   * - Kit DRC with the extra rules
     - 2f693ca layout
     - GDS, drc
     -
     -
     -
     -
     - 0 markers
     - 5.97 die
     - release
   * - Release 1.0, make signoff and make handoff
     - 829e7eb
     - GDS, every check
     - +0.670, sign-off
     - 0
     - +0.048, sign-off
     - 0
     - 0
     - 5.97 die, 2.113 cells
     - release
   * - Cell library versions, 200 setup and 200 hold endpoints
     - d23f7af, layout of 2f693ca
     - GDS, timing only
     - +0.637 kit library, +0.670 sign-off's
     - 0
     - +0.033 kit library, +0.048 sign-off's
     -
     -
     - 5.97 die
     - doc: parasitic correlation
   * - Post-route clock stage, layout of 1.0
     - d149f4f
     - eco, timing and clock targets
     - +0.761, sign-off
     - 0
     - +0.050, sign-off
     -
     - 0
     - 5.97 die
     - clock_tree
   * - Spare cells, 15 sign-off checks
     - 47f19e8
     - GDS, LVS, power, IR
     - +0.802, sign-off
     - 0
     - +0.072, sign-off
     -
     - 0
     - 5.97 die, 2.138 cells
     -
   * - Post-route clock stage, spare layout, first rules
     - working tree after 2b62dba
     - eco, stopped in round 2
     - +0.751, estimated
     -
     -
     -
     -
     - 5.97 die
     - clock_tree
   * - Post-route clock stage, spare layout
     - 6f34c5e
     - eco, timing and clock targets
     - +0.764, sign-off
     - 0
     - +0.072, sign-off
     - 1
     - 0
     - 5.97 die, 2.138 cells
     - clock_tree
   * - Record run 1.1, every check but drc
     - 8ce8af4
     - GDS, 28 checks
     - +0.764, sign-off
     - 0
     - +0.072, sign-off
     - 1
     - 0
     - 5.97 die, 2.138 cells
     - signoff
   * - Kit DRC with the extra rules, 1.1
     - 8ce8af4 layout
     - GDS, drc
     -
     -
     -
     -
     - 0 markers
     - 5.97 die
     - release
   * - Release 1.1, make signoff and make handoff
     - 4e448a0
     - GDS, every check
     - +0.764, sign-off
     - 0
     - +0.072, sign-off
     - 1
     - 0
     - 5.97 die, 2.138 cells
     - release
   * - Metal-only change to revision 1.2
     - 9302f02
     - GDS of the change
     - +0.751, estimated
     - 0
     - +0.049, estimated
     -
     - 1
     - 5.97 die
     - metal_fix
   * - Sign-off of revision 1.2
     - 9302f02
     - GDS, every check
     - met, 42 of 42
     - 0
     - met, 42 of 42
     -
     - 1
     - 5.97 die
     - metal_fix
   * - Metal-only change, upper wires kept
     - 0f21124
     - GDS of the change
     - +0.751, estimated
     - 0
     - +0.049, estimated
     -
     - 0
     - 5.97 die
     - metal_fix
   * - Record run of revision 1.2
     - a67dca0
     - GDS, every check but the kit DRC
     - +0.764, sign-off
     - 0
     - +0.072, sign-off
     -
     - 0
     - 5.97 die, 2.138 cells
     - metal_fix
   * - Record run of revision 1.2, kept wires joined to their net
     - 8037855
     - GDS, every check but the kit DRC
     - +0.764, sign-off
     - 0
     - +0.072, sign-off
     -
     - 0
     - 5.97 die, 2.138 cells
     - metal_fix
   * - Release 1.2
     - 1250899
     - GDS, every check at the release bars
     - +0.764, sign-off
     - 0
     - +0.072, sign-off
     -
     - 0
     - 5.97 die, 2.138 cells
     - release
   * - First layout of the 150 MHz grade
     - a55de06
     - GDS, sign-off timing only
     - -0.105, sign-off
     - -6.03
     - +0.071, sign-off
     - 47
     - 0
     - 5.97 die
     - grade_150
   * - 150 MHz grade, clock tree built by its own stage, first placement
     - 64ce8b1
     - global routing
     - +0.144, estimated
     - 0
     - +0.101, estimated
     - 27
     -
     - 5.97 die, 4.00 cells and macros
     - clock_tree_150
   * - 150 MHz grade, the same, second placement (``PLACE_SEED=2``)
     - 64ce8b1
     - global routing
     - +0.095, estimated
     - 0
     - +0.101, estimated
     - 18
     -
     - 5.97 die, 4.00 cells and macros
     - clock_tree_150
   * - 150 MHz grade, its RTL and tree, nets renamed
     - 9018717
     - GDS, sign-off timing only
     - +0.230, sign-off
     - 0
     - +0.079, sign-off
     - 55
     - 0
     - 5.97 die
     - grade_150
   * - 150 MHz grade, its RTL and tree, second placement (``PLACE_SEED=2``)
     - f393cd5
     - GDS, sign-off timing only
     - +0.218, sign-off
     - 0
     - +0.094, sign-off
     - 5
     - 0
     - 5.97 die
     - grade_150
   * - 150 MHz grade, no hold repair at global route, clock gate leads modelled
     - e2b2cbe
     - GDS, sign-off timing only
     - +0.238, sign-off
     - 0
     - +0.078, sign-off
     - 45
     - 0
     - 5.97 die
     - grade_150
   * - 125 MHz part, 1.2 RTL laid out by the flow
     - ca33939
     - GDS, sign-off timing only
     - +0.790, sign-off
     - 0
     - +0.064, sign-off
     - 2
     - 0
     - 5.97 die
     - mended_layouts
   * - 150 MHz grade, 1.2 RTL, the same flow
     - ca33939
     - GDS, sign-off timing only
     - +0.191, sign-off
     - 0
     - +0.081, sign-off
     - 18
     - 0
     - 5.97 die
     - mended_layouts
   * - 125 MHz part, mended RTL, pins from the pin placer
     - 1c2e329
     - GDS, flow timing only
     - +0.728, estimated
     - 0
     - +0.004, estimated
     - 2
     - 0
     - 5.97 die
     - mended_layouts
   * - 125 MHz part, mended RTL, pin plan
     - 1f72859
     - sign-off record
     - +0.803, sign-off
     - 0
     - +0.036, sign-off
     - 1
     - 0
     - 5.97 die, 2.13 cells
     - mended_layouts
   * - 150 MHz grade, mended RTL, pin plan
     - 1f72859
     - sign-off record
     - +0.205, sign-off
     - 0
     - +0.070, sign-off
     - 36
     - 0
     - 5.97 die, 2.27 cells
     - mended_layouts
   * - 150 MHz grade, the same, planned mean register arrival 2.55 ns
     - 1f72859
     - GDS, sign-off timing only
     - +0.186, sign-off
     - 0
     - +0.103, sign-off
     -
     - 0
     - 5.97 die
     - mended_layouts
   * - 125 MHz part, mended RTL, release run (SIGNOFF PASS, 31 checks)
     - a4300a6
     - sign-off at the release bars
     - +0.803, sign-off
     - 0
     - +0.036, sign-off
     - 1
     - 0
     - 5.97 die, 2.13 cells
     - release
   * - 125 MHz part, the same with two more review_cases checks (faults 12 of 13)
     - 676eb65
     - sign-off at the release bars
     - +0.803, sign-off
     - 0
     - +0.036, sign-off
     - 1
     - 0
     - 5.97 die, 2.13 cells
     - release
   * - 150 MHz grade, branch delays scaled, mean 2.55 ns, placement margin 0.9 ns
     - working tree after bf4ea34
     - GDS, sign-off timing only
     - +0.238, sign-off
     - 0
     - +0.094, sign-off
     -
     - 0
     - 5.97 die
     - mended_layouts
   * - 150 MHz grade, the same with placement margin 1.2 ns
     - 3747aab
     - sign-off record
     - +0.244, sign-off
     - 0
     - +0.091, sign-off
     - 38
     - 0
     - 5.97 die, 2.26 cells
     - mended_layouts
   * - 150 MHz grade, release run (SIGNOFF PASS, 32 checks)
     - 4fb1d5c
     - sign-off at the release bars
     - +0.244, sign-off
     - 0
     - +0.091, sign-off
     - 38
     - 0
     - 5.97 die, 2.26 cells
     - release
   * - 125 MHz part, release run with clear_twin and sweep_turn (SIGNOFF PASS, 31 checks)
     - 8744d1a
     - sign-off at the release bars
     - +0.803, sign-off
     - 0
     - +0.036, sign-off
     - 1
     - 0
     - 5.97 die, 2.13 cells
     - release
