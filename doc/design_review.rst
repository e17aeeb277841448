Benitoite-EDT design review
===========================

Before design work, the Benitoite-EDT plan was checked against the
specification's requirements by working concrete cases through it: area and
pins against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each row below is a fault
shown by a failing case, with its severity, the fix now in the plan or the
reason for none, and the testbench run (``+test=NAME``), model or report that
covers it. Rows O1 to O5 concern ordinary operation, L1 to L5 limits, errors
and mode changes, B1 to B5 budgets, R1 to R3 a second check of the fixed plan,
M1 onward the counterexamples found by the reference model and the Murphi
models, F1 to F11 a review of the plan's floorplan, IR budget, clock tree
budgets and stage margins after the layout was closed, S1 to S9 a review
of the spare cells and the post-route clock changes added for release 1.1,
E1 to E5 a review of the revision 1.2 change (specification rows, RTL
patch, patch script, spare choice, clocking and scan stitching) made before
its layout was signed off, and G1 to G13 a review of the 150 MHz grade's
timing budgets, clock plan and RTL changes before its layout with the planned
tree was routed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A pop of a bucket reads the head slot, a push to the same bucket then
       links a new head to it, and the pop's captured link overwrites the new
       head. The pushed entry is lost, or a freed slot stays linked. Most lane
       pushes go to the bucket being popped.
     - high
     - A push to a list with a pop in flight waits until the popped link is
       captured. A slot returns to the free bitmap only after its entry is
       captured.
     - ``review_cases`` (push and pop on one list in every relative cycle),
       occupancy check in every run
   * - O2
     - A window is released while one of its writes still waits behind a
       planner read and an update write. Another lane takes the overlapping
       window, reads the old record and overwrites the improvement with a
       worse one.
     - high
     - A window is released only after every write of its pop is granted.
       Waiting lane writes go ahead of lane reads at each bank.
     - lane-pipeline Murphi model, ``bank_hog``
   * - O3
     - 49 obstacles on a 7 x 7 grid of pitch 18 after reset. At radius 8 the
       wave fronts hold about 2,460 entries against 2,048, and dropped pushes
       leave the map wrong. The high-water mark holds back only inserts.
     - high
     - A push into a full queue marks its 4 x 4-cell group in the overflow
       map, and a sweep pushes the marked groups again below the low mark.
     - ``o3_scene``, settled map equal to the model's
   * - O4
     - Four lanes come to about 105,000 cells and five to about 119,000, so
       the sizing rule picks five as nearer 115,000. The banks then cap a lane
       at about 0.24 pops per cycle before lock conflicts, with no margin.
     - medium
     - ``LANES`` is the count nearest 115,000 among those whose bank and queue
       budgets leave 20% over 0.2 and whose model estimate passes. The
       planned size follows the measured count.
     - reference model cycle estimate at 2 to 5 lanes, ``workload``
       (0.2832 pops per lane per cycle at two lanes)
   * - O5
     - Pop counters on the control clock. A lane popping in core cycles 0 to
       3 and 9 to 12 (0.44 per cycle) reads as 0.28, because two pops in one
       control period count once and the cycle counter counts control cycles.
     - medium
     - Every counter counts on ``clk``. A snapshot write copies them all at one
       ``clk`` edge for AXI to read.
     - ``regs`` (cycle counter against the testbench's own count between two
       snapshots), ``workload``
   * - L1
     - ``ctrl_rst_n`` falling just before a ``clk`` edge clears the curve
       inside the setup window of the planner's decay registers, and
       ``rst_n`` falling during an AXI read clears the flops behind RDATA while
       they are sampled. A curve written word by word is used with new
       breakpoints and old slopes.
     - high
     - Each reset asserts and releases at its own domain's edges. Each domain
       sees the other's reset through a registered flag, which also decides
       SLVERR. The core keeps its own copy of the curve, marks and control
       bits, loaded at one ``clk`` edge by COMMIT.
     - ``reset_core``, ``reset_ctrl``, ``reset_both``,
       ``reset_in_transfer``, ``curve_commit``
   * - L2
     - Counters lose events, as in O5.
     - high
     - As O5.
     - ``regs``, ``workload``
   * - L3
     - Two lanes with disjoint windows both need banks 0 to 3. With all four
       reads granted together and each bank on its own rotation, each lane
       gets two banks every cycle and neither proceeds. A planner reading one
       tile at every edge holds its bank for ever.
     - high
     - Each bank grants one access per cycle and a lane collects its reads
       bank by bank. The interface states the planner rate up to which lane
       throughput holds, and that lanes needing the planner's bank wait above
       it.
     - lane-pipeline Murphi model (no deadlock), ``bank_hog``
   * - L4
     - With ``clk`` and ``ctrl_clk`` on two ports, the SoC's divider puts
       0.13 to 0.45 ns between their arrivals, which the 0.05 ns hold
       uncertainty does not cover.
     - medium
     - One clock port. The control clock is ``clk`` gated by ``ctrl_phase``,
       a branch of the same tree.
     - sign-off clock-domain crossing check, hold at the fast corner
   * - L5
     - The limits gave ``upd_ready`` no output budget, would need a declared
       relation between two port clocks, and let synthesis reach 345,000
       cells.
     - medium
     - ``upd_*`` has 3.6 ns out. The clock relation goes with L4. The cell
       limit stays a ceiling at twice the estimate, because synthesis settings
       alone move the count by half, and the planned size is held by the
       sizing rule of O4.
     - limits validation, constraint check
   * - B1
     - Every 3 x 3 read takes one bank of each pair, and two random reads are
       disjoint one time in eight. With all four reads granted together, four
       lanes reach 0.23 to 0.25 pops per lane per cycle and five lanes 0.20.
     - high
     - Reads are granted bank by bank and collected (as L3). ``LANES``
       follows O4.
     - reference model bank-load estimate, ``workload``
   * - B2
     - The seed of an insert and its eight neighbors share tiles and refuse
       each other. The first 25 pops of a lone insert run at about 0.2 pops
       per cycle for the whole block.
     - medium
     - A refused pop waits in a retry buffer while the lane takes the next.
       The workload spreads churn over the map, and the model measures the
       refusal rate.
     - reference model refusal estimate, ``workload``
   * - B3
     - The queue macro's ``DOUT`` arrives up to 7.2 ns after its clock with
       the derate, leaving about 0.5 ns, and a macro on its own clock branch loses about
       0.45 ns to the derates. The pop loop from the corner bank through a
       central arbiter and a 128-to-1 head multiplexer back to ``B_ADDR``
       takes about 6.9 ns with 5 mm of wire.
     - medium
     - Every macro is clocked 0.3 to 0.6 ns early from the branch of its
       capture registers. Each queue bank registers its lowest non-empty
       bucket.
     - routed timing of the capture and pop-loop paths
   * - B4
     - From a west-edge port, ``clk`` reaches its farthest sinks after 4 to
       4.5 ns and ``ctrl_clk`` at the west end after 0.7 ns, which costs setup
       one way and about 2 ns of hold delay per bit the other way.
     - medium
     - One tree (L4), entered at the middle of the south edge.
     - clock tree report, flat timing at both corners
   * - B5
     - The size limit is twice the required size.
     - medium
     - Kept as a ceiling, for the reason given in L5.
     - as L5
   * - R1
     - A cell names obstacle A while all its neighbors name other obstacles,
       which ties and the 8-neighbor propagation allow. When A is cleared, the
       raise wave travels only through cells that name A and never reaches
       it, so the cell keeps A and later spreads it again.
     - high
     - The clear table holds every cleared obstacle until a full sweep of
       the map after its clear has turned each record naming it into a raise.
       A lane treats a record naming an entry as a raise, and a lower
       overwrites such a neighbor.
     - ``review_cases``, ``random``, reference model
   * - R2
     - A clear for a cell that is no longer an obstacle, whose record is a
       pending raise of a neighboring obstacle A, is written blindly as a
       raise of the cell itself. The reference to A is lost there, and cells
       beyond it keep A.
     - high
     - The update unit reads the record under its tile lock and ignores a
       clear of a cell that is not an obstacle. The clear table and its sweep
       catch any reference left over.
     - ``review_cases``
   * - R3
     - Under a steady update stream the occupancy never falls below the low
       mark, so the overflow sweep never runs and the marked groups never
       settle.
     - high
     - ``upd_ready`` stays low from the first diverted push until the
       occupancy has drained to the low mark and the overflow map is empty.
     - ``o3_scene``, ``review_cases``
   * - M1
     - Obstacles (10,7), (13,0), (18,0), (18,1), (23,5), (27,6) and (32,11)
       are settled, and (23,0) holds (18,0) on the tie with (23,5). After a
       clear of (18,0), the lower wave of (18,1) reaches (23,0) ahead of the
       raise wave and overwrites it with (18,1) at d2 26. Its neighbors
       holding (23,5) at d2 25 are never pushed again, and the settled map
       breaks the relaxation property.
     - high
     - A lower step writes a neighbor that names an obstacle in the clear
       table as a raise, pushed at bucket 0, instead of overwriting it.
     - reference model race scene, ``review_cases``
   * - F1
     - The plan gave the block 0.5% of the 3% IR drop but no check held it
       there. Sign-off's bar is the whole 3%, so a drop of 1.5% in the block
       passes and, with the SoC grid's 2.5%, gives 4%.
     - high
     - ``make ir-share`` holds the drop that sign-off measures to 0.5% of
       1.2 V, and ``make signoff`` runs it.
     - ``make ir-share`` (0.27% on VDD, 0.30% on VSS)
   * - F2
     - The 640 SRAM read captures can never reach the placement and clock
       tree margins (1.45 and 1.20 ns), since a read leaves about 0.7 ns
       before the clock lead.
     - medium
     - None. The repair stops where it gains nothing, and the routed area
       grew by 0.2% with the margins. The plan says so.
     - correlation record, section Limits
   * - F3
     - The margins cover the drops of the 200 worst endpoints only. An
       endpoint outside them with a larger drop is not covered.
     - medium
     - None beyond the specification's 200 endpoints. The plan says that
       the signed-off slack of every endpoint is the proof of setup.
     - sign-off slack
   * - F4
     - Metal5 capacitance before routing was half of extraction.
     - medium
     - Already fixed by the calibration (Metal5 capacitance times 1.845).
       The plan now says which values each stage uses.
     - ``make correlation``
   * - F5
     - The margin table gave rounded drops (4.45 for 4.454).
     - low
     - The table gives the measured drops.
     -
   * - F6
     - The clock tree budgets spend the 0.25 ns setup uncertainty twice,
       once for the derate loss and once for skew, and sign-off charges it
       again on top.
     - medium
     - The plan says that the tree's losses come out of the slack on top of
       the uncertainty. The budgets stay as limits on the tree.
     - sign-off slack, ``make clock-targets``
   * - F7
     - The control domain's offset against the ``clk`` registers has no
       budget.
     - low
     - None. The paths between the two clocks are timed by sign-off.
     - sign-off slack
   * - F8
     - The time left for outputs ignored the clock insertion delay, and the
       read path was said to be timed at the slow corner only.
     - low
     - Restated net of 2.625 ns of late insertion, and the corners
       corrected.
     -
   * - F9
     - The planner port lies about 1 mm from the south window, against
       "every port registered next to its pin window".
     - medium
     - Restated. The port paths hold a port buffer, the wire and a
       register, and sign-off times them with the wire.
     - sign-off slack
   * - F10
     - The Metal5 keep-out could cut the grid's straps if made before the
       grid.
     - low
     - It is made after the grid, and the plan says so.
     - sign-off grid and lvs
   * - F11
     - The outline figures mixed core and die area and kept the first
       estimate's widths.
     - low
     - Recomputed on the frozen outline (core 5.830 mm2 at 60.2%, gaps of
       34.5 um, channel 758.7 um at the queue macros).
     - ``make check-floorplan``
   * - S1
     - The post-route stage measures the clock budgets at the slow corner
       only. A buffer that delays a register's clock by 0.134 ns at the slow
       corner adds 0.072 ns at the fast one, and a path into that register
       with +0.03 ns of fast hold slack would end at -0.04 ns unseen.
     - high
     - Hold is checked at both corners in the stage's session, which holds
       the slow and the fast libraries, and repaired there. The plan now
       says so, and that the fast clock figures are left to the clock target
       check.
     - ``eco_slack.txt``, sign-off slack, ``make clock-targets``
   * - S2
     - The insertion budget was not held by the stage. With the clock
       registers at 2.314 to 2.544 ns the window ended at 2.544 ns, over the
       2.5 ns budget, and the stage could never finish clean.
     - medium
     - The window ends at the insertion budget less the guard where the
       latest register lies beyond it, and later registers move to earlier
       leaves.
     - ``make clock-targets``
   * - S3
     - One clock buffer adds at least 0.12 ns, more than the 0.105 ns port
       register window. A register 0.110 ns early lands after the latest
       register, and the group may stay outside its window.
     - medium
     - A buffer is used only where it brings every register it carries
       within the guard of the window, and so within the budget. The next
       round measures the group again, and what stays outside is failed by
       the clock target check. On the release layout the planner port
       registers ended at 0.040 ns in the flow's view.
     - ``eco_changes.txt``, ``make clock-targets``
   * - S4
     - The SRAM feeds had no stated fanout check. A direct feed from a leaf
       with eight captures would make a ninth load.
     - medium
     - Every feed keeps the tapped net within 8 loads, as the stage already
       did, and the plan says so. Fanout violations now start a repair in
       the stage too.
     - sign-off electrical
   * - S5
     - A direct feed over 600 um adds about 0.11 pF to the tapped net and
       moves its other loads by about 70 ps, while the 5 ps limit only
       ranked such feeds last, so one could still be taken.
     - medium
     - The limit on the tapped net's other loads is a hard one, of 10 ps,
       which one ``sg13g2_buf_8`` input meets. Feeds over it are dropped.
     - ``eco_candidates.txt``
   * - S6
     - A fix that uses a spare flop left it unscanned, against full scan,
       and stitching it into a chain would have failed the floorplan and
       scan checks, which dropped every flop named ``spare_*``.
     - medium
     - A used spare flop is stitched into the nearest chain in metal. Both
       checks set apart only the spare flops whose clock is still on its
       tie net. Each was seen to fail on a layout with one spare flop taken
       off its tie net and left off the chains.
     - ``make check-floorplan``, ``make scan-check``
   * - S7
     - The 0.02 ns guard is below the 0.029 ns seen between the flow's and
       sign-off's planner port skew on release 1.0, and the error may take
       either sign.
     - low
     - Kept at 0.02 ns. A guard of 0.03 ns narrowed the port window below
       one buffer's delay and left the planner port registers at 0.130 ns.
       The figures after the stage differed from sign-off's by up to
       0.018 ns, and the clock target check on sign-off's parasitics fails
       any budget missed.
     - ``make clock-targets``
   * - S8
     - Connecting a used spare flop to a leaf 238 um away adds 0.047 pF and
       moves the leaf's other sinks by about 28 ps, which can break a port
       register window.
     - low
     - The integration notes choose the leaf by the shift it causes, allow
       the group's ``sg13g2_buf_4`` as a clock buffer, and run the clock
       target check on the patched layout.
     - integration notes, ``make clock-targets``
   * - S9
     - Two distances in the spare cell section did not hold: the bank slice
       strips lie up to 145 um across the channel from a group (267 um of
       wire), and the region boxes reach 166 um from the inner corners; the
       boxes keep about 64% of a region's cells, not 80%.
     - low
     - The plan states these figures. No group was added, since a fix there
       still finds a spare within 270 um, under 10 ps of wire.
     - plan, section Spare cells

   * - E1
     - The endpoint ``u_regs.irq`` moves from its old D net to a spare
       ``sg13g2_a21o_2``, so the old net loses a pin and is routed anew on
       Metal1 to Metal3. That net had a 372 um Metal5 trunk, two Metal4 jogs
       and their vias, which the new route drops, so Via3 to Metal5 change.
       A net all of whose old pins a later round avoided (``u_regs._1875_``)
       is routed anew too and loses a Metal4 segment.
     - high
     - Not fixed in the stage: the router routes a net whole and cannot cut
       a wire back to a branch point, so the upper shapes of a net that
       loses a pin are lost. The mask target stays open with the figure
       (two nets, Via3, Metal4, Via4 and Metal5), and the frozen table holds
       only the layers above Metal5 unchanged. A net whose old pins were all
       avoided could keep its wires and take its nearest pin as the anchor
       anyway; that was not tried on this layout.
     - ``frozen``, run record Metal-only change
   * - E2
     - The four used spare flops move from their tie nets to clock leaves,
       so the frozen clock tree gains four sinks and fails without an
       exception.
     - medium
     - The flops are listed under ``except`` by name, with the reason.
     - ``frozen``
   * - E3
     - The patch rests on random simulation of the two netlists (two rounds
       of 65,536 vectors), so a net that matched by chance would land a wrong
       connection, and CI times and routes the change but proves nothing
       about it.
     - medium
     - Sign-off's ``equiv`` proves the changed layout against the synthesized
       revision, and ``rtl`` against its sources. CI does not run them.
     - ``equiv``, ``rtl``
   * - E4
     - The round filter skips every router fault that involves one changed
       net alone, so a Metal2 spacing fault of ``u_regs._1373_`` beside its
       branch's anchor survived the splice, and the stage finished with the
       router's check counting one fault.
     - medium
     - The count stands in the pending list (``metal_fix_routed_drc``), and
       CI's route check fails on any other count. The kit's DRC judges the
       merged shapes at sign-off.
     - CI ``metal_fix_drc``, ``drc``
   * - E5
     - The clock leaf search counted a net that feeds a clock gate's clock
       pin as a leaf, so a spare flop could be clocked above leaf level.
     - low
     - Only nets that drive flop clock pins count as leaves.
     - ``metal_fix_spares.txt``, ``make clock-targets-fix``
   * - G1
     - The grade's lead windows stood in four forms at once: the plan
       (1.00 to 1.30 and 1.10 to 1.40 ns), the first layout's budgets (0.80
       to 1.10 ns for every macro), the clock tree stage's budgets (0.92 to
       1.40 and 1.07 to 1.40 ns) and the placement model (0.8 and 1.05 ns).
       The first and third layouts were built and checked to the widest, and
       their queue reads missed by 0.105 and 0.183 ns.
     - high
     - One window per macro type, given once in the plan (section Grade
       clock tree) and in the grade's budgets, from which the tree, the
       post-route stage and the placement model take theirs.
     - ``make PART=150 clock-targets``, sign-off slack
   * - G2
     - The windows started at the leads where the reads met at global route.
       A queue lead of 1.07 to about 1.19 ns passes the clock checks and
       misses setup at sign-off by up to the global-route drop (0.113 ns
       measured).
     - high
     - The low ends carry the global-route margin (1.07 and 1.22 ns), and
       the tree keeps 0.08 ns more inside.
     - sign-off slack on the grade's layout
   * - G3
     - The north queue macros take their clock at 1.25 ns at the earliest,
       so a lead above 1.07 ns puts their capture registers, and with the
       skew budget every register, at about 2.5 ns. The clock checks failed
       the 2.5 ns insertion budget on both placements, by up to 0.031 ns.
     - high
     - The insertion is counted from the last net that every register's
       clock passes through, where the derate loss that the budget bounds
       begins, and the check finds and reports that net. The tree's mean is
       planned at 2.45 ns.
     - ``make PART=150 clock-targets``
   * - G4
     - The grade writes the queue macro straight from registers, whose
       inputs need about 0.35 ns of hold at the fast corner, and the fast
       lead window starts at 0.
     - low
     - Hold into the macros is left to the flow's hold repair and to
       sign-off's hold check at the fast corner; the fast leads measured
       0.45 to 0.62 ns.
     - sign-off hold
   * - G5
     - The top of the queue window came from input paths of revision 1.2's
       RTL, which the grade replaces, and the plan claimed more input slack
       there than was measured.
     - low
     - The top is set from the grade's RTL at placement (section Grade clock
       tree) and is judged by sign-off's slack on the grade's layout.
     - sign-off slack
   * - G6
     - The grade's constraints said that ``ctrl_phase`` and ``rst_n`` get
       half the cycle, but keep 4.0 ns of 6.667 ns.
     - low
     - The comment gives the reason for 4.0 ns, the divider beside the block.
     - none needed
   * - G7
     - ``ctrl_clk`` is defined by ``-divide_by 2`` on the gate output, a
       6.667 ns high phase, while the gate passes one 3.333 ns ``clk`` pulse
       in two.
     - low
     - None: every ``ctrl_clk`` register and every path between the clocks
       use rising edges, which time the same either way, and no pulse-width
       check applies to the gate's output. As in the 125 MHz part.
     - sign-off ``clocks``
   * - G8
     - The port register budget bounds the spread inside an interface, not
       its offset from the mean that sign-off's port check uses.
     - low
     - None: sign-off's clock check judges the offset; on the grade's
       placements the offsets measured 0.03 to 0.06 ns.
     - sign-off ``clocks``
   * - G9
     - The aim of a gate branch (a quarter of the group's skew budget) is
       narrower than one buffer step, so a gated group lands in it by chance.
     - low
     - None: the gated groups and the register skew are checked against
       their budgets, which the aim serves.
     - ``make PART=150 clock-targets``
   * - G10
     - The clock plan's draft and the tree script disagreed on whether the
       columns' middle is taken once or in every round.
     - low
     - The plan describes the script, which takes it in every round, with
       ``CTS_REGISTER_MEAN`` as its floor.
     - none needed
   * - G11
     - The grade's stage margins were measured on layouts with another lead
       model and another tree.
     - low
     - The margins are measured again on the layout that is signed off.
     - ``make PART=150 margins``
   * - G12
     - The queue bank's registered busy flag is unknown while the input
       buffer is empty and its head entry never written, so its assertion
       failed in four-state runs with queue traffic (three seeds, at 75 ns).
       No unknown reaches a port.
     - low
     - The assertion holds while the buffer has an entry. Four-state runs
       of the bank on random traffic, 200,000 cycles on seeds 2, 4 and 5,
       now pass.
     - four-state bank runs
   * - G13
     - The free slot search relies on ``free_slot`` being the lowest free
       slot, which no assertion held.
     - low
     - An assertion holds it in every cycle. It passed the three runs above
       and failed on a copy whose search picks a higher slot.
     - assertion, bench

The two Murphi models found no counterexample. The tile-lock model explored
1,520,544 states and the lane-pipeline model 502,272, each with no error and
no deadlock. Weakened copies of each (a window released before its write,
held windows ignored by the lock table, a cleared obstacle spread while in the
clear table) were caught. Two properties were not exercised at that size, the
retirement of a clear-table entry only after a full sweep pass and the hold of
an insert while its cell is in the table, because a one-entry table always
starts its entry at the start of a pass.

The following were recomputed and close: macro area (1.803 mm2), row width
(4.659 mm), channel height (about 785 um), the pins on each edge, hold into the
SRAMs, static IR drop, and the 7 mm2 limit (6.3 to 6.5 mm2 at 60%
utilization).
