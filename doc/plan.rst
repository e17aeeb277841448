Benitoite-EDT plan
==================

Benitoite-EDT is the navigation SoC's incremental Euclidean distance transform
and costmap inflation unit. It keeps a 128 x 128-cell local costmap as a
dynamic distance map. Obstacle inserts and clears from the perception block
are applied to a banked cell store and start lower and raise waves, which
propagation lanes carry out of a bucketed priority queue. The path planner
reads 2 x 2 tiles of 8-bit inflated cost at a fixed latency of seven cycles.

The block is one flat level, ``benitoite_edt``, on IHP SG13G2, closed at
125 MHz at the slow corner (1.08 V, 125 C). Because there is no hierarchy,
flat timing of the block is the sign-off timing itself. The ports, registers,
record formats and the outcome of every concurrent request are specified in
the Benitoite-EDT interface. This document gives the structure, clocking,
budgets and floorplan behind them.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``benitoite_edt``
     - Top level, with the parameter ``LANES`` (2 to 5, planned 4, set to 2
       after the first synthesis).
   * - ``edt_update_in``
     - Update stream slave. Applies one command at a time in stream order as
       a read-modify-write of one record under a one-tile lock, then pushes
       the cell at bucket 0. Holds the eight-entry clear table and runs its
       sweep over all 4096 tiles.
   * - ``edt_queue``
     - Bucketed priority queue over the four queue macros. A central arbiter
       picks the lowest of the four banks' registered lowest non-empty
       buckets and fills a pop buffer for the lanes. Keeps the occupancy,
       holds the update stream at the high-water mark, and keeps the 1024-bit
       overflow map with its sweep.
   * - ``edt_queue_bank``
     - One per queue macro, placed beside it. 128 bucket lists as linked
       entries, head pointers and non-empty flags in flops, a 512-bit free
       bitmap and a registered lowest non-empty bucket. Port A writes pushes,
       port B reads pops.
   * - ``edt_lane``
     - Propagation lane, ``LANES`` copies, each with up to four pops in
       flight. Reads the 3 x 3 neighborhood as four tiles, bank by bank, runs
       lower or raise, writes changed records with masks and pushes
       neighbors. A refused pop waits in a retry buffer while the lane takes
       the next one.
   * - ``edt_tile_lock``
     - Checks and grants the window requests of all lanes and of the update
       unit in one cycle, against every held window and against each other.
       A window is released only after every write of its pop is granted.
   * - ``edt_bank_xbar``
     - Bank crossbar. Each bank grants one access per cycle, in the order
       planner, update unit (its commands and its clear sweep, one at a time),
       waiting lane writes (oldest first), lane reads in rotation. Request
       registers and return multiplexers.
   * - ``edt_bank_slice``
     - One per cell-store macro, along its pin edge. The macro wrapper and the
       read-data capture register.
   * - ``edt_planner_port``
     - Planner request, one bank read, squared distance of four records,
       piecewise-linear decay and response register. Also serves the raw map
       read.
   * - ``edt_regs``
     - AXI4-Lite slave and register file on ``ctrl_clk``. The core's copy of
       the curve, marks and lane enables, the counters and their snapshot
       registers are in the ``clk`` domain.
   * - ``edt_sram_sp512x64``, ``edt_sram_tp512x32``
     - Macro wrappers. BIST inputs are tied off and ``A_DLY``/``B_DLY`` are
       tied to 1.
   * - ``edt_clock_gate``
     - Clock gate wrapper on ``sg13g2_slgcp_1``, one per lane and one for the
       control clock. The test enable opens it in scan.
   * - ``edt_reset_sync``
     - Two-stage reset synchronizer with a scan bypass.

The clock of each lane is gated while the lane has nothing in flight and no
pop offered to it.


Memories and cell format
------------------------

The figures below are from the kit's LEF abstracts and slow-corner Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 14 24

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
     - ``CLK`` to ``DOUT``, slow
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34
     - 0.150
     - 6.31 to 6.73 ns
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - 685.49 x 219.77
     - 0.151
     - 6.45 to 6.86 ns

The queue macros are 0.151 mm2 each, not the 0.1 mm2 first assumed. Macro
area is 8 x 0.1501 + 4 x 0.1507 = 1.803 mm2.

The cell store holds the map in the eight single-port macros. One 64-bit word
holds one 2 x 2 tile of four 16-bit records (x, y and a two-bit state). Tile
(tx, ty) lies in bank ``{tx[1]^ty[1], ty[0], tx[0]}`` at address
``{ty[5:1], tx[5:2]}``, so the four tiles under any 3 x 3 neighborhood fall in
four distinct banks, one of each pair {0, 4}, {1, 5}, {2, 6}, {3, 7}. Distance
is recomputed from the coordinates, never stored. After the core reset every
word is written to zero, eight banks at once, in 512 cycles.

The queue uses the four two-port macros. An entry holds the cell index
(14 bits) and the next link (9 bits), so the memories hold 2048 entries. Pushes
are spread over the four banks in rotation. The update stream is held at the
high-water mark (1536 at reset). A lane push into a full queue marks its
4 x 4-cell group in the overflow map, and the groups are pushed again once
the occupancy is at or below the low mark (1024 at reset), each group only with
the occupancy at or below 2032, so that the memories have room for its 16
cells. Pushing a cell again
is harmless, because a lane acts on the record it reads under its lock and
never on the queue entry.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 18 30

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
     - Use
   * - ``clk``
     - port ``clk``
     - 8.0 ns
     - 0.25 ns, 0.05 ns
     - Everything except the register file.
   * - ``ctrl_clk``
     - output of the control clock gate, ``clk`` divided by 2
     - 16.0 ns
     - 0.5 ns, 0.05 ns
     - AXI4-Lite slave, register file, ``irq``.

The block has one clock port. The SoC's AXI4-Lite master runs on its own
62.5 MHz clock, divided from the same source, and sends its phase on
``ctrl_phase``. The block gates ``clk`` with it, so the control domain is a
branch of the ``clk`` tree and every path between the two clocks is an
ordinary timed path. The generated clock is defined on the gate's output.
With two clock ports the SoC's divider would put 0.13 to 0.45 ns between
their arrivals, more than the hold uncertainty covers.

``rst_n`` and ``ctrl_rst_n`` each pass through a synchronizer on their own
clock, so each domain enters and leaves reset at its own clock edges. A reset
of one domain leaves the other running, and each domain sees the other's reset
through a registered in-reset flag. The minimum lengths (4 ``clk`` cycles and
4 ``ctrl_clk`` cycles) and the behavior of each reset are given in the
Benitoite-EDT interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - Clock on ``clk``
     - Settings
   * - ``func``
     - 125 MHz
     - ``scan_en`` and ``scan_mode`` low.
   * - ``shift``
     - 20 MHz (50 ns)
     - ``scan_en`` and ``scan_mode`` high. Every clock gate is open, so the
       control registers shift on ``clk``. Reset synchronizers are bypassed.

No timing exceptions are planned beyond the mode settings.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

The tree is held to the budgets below at the slow and the fast corner, on the
routed block with extracted parasitics and one corner per timing session. Each
figure is a late clock arrival with the 5% derates of the constraints. The
registers under the control clock gate count as ``ctrl_clk`` only, and the
macro clock pins are measured apart from the registers, because each macro is
clocked ahead of its capture registers on purpose.

The derates act on the part of two clock paths that is not shared. Two
registers whose paths part at the root therefore lose up to
1.05 - 0.95 = 10% of the insertion delay from a setup check. Keeping that loss
within the 0.25 ns setup uncertainty of ``clk`` bounds the insertion delay at
2.5 ns. The bound holds for ``ctrl_clk`` too, because its registers exchange
data with ``clk`` registers over the same tree.

The skew among all registers of a clock is held within the clock's setup
uncertainty. Sign-off times with propagated clocks and charges the
uncertainty on top, so the tree's skew and derate loss come out of the
slack in addition to the uncertainty, and a pair of registers at the ends of
both budgets loses up to 0.75 ns of a cycle. The budgets bound the tree, and
the slack figures show what it costs. A clock-gated group (one lane, or the control
domain) is a subtree below its gate. Half of its clock's skew budget goes to
the spread inside the group, and the other half is left for the offset of the
group against the rest of the clock. The control domain's offset against the
``clk`` registers has no budget of its own. The paths between the two clocks
are timed by sign-off, and its slack covers that offset.

The outside delays of an interface (3.6, 3.2 and 8.0 ns) count from one
reference arrival, so a spread among its port registers widens the window that
the neighbor must meet at the pins. An output leaves its register a clock
insertion delay after the edge, so at the 2.5 ns bound (2.625 ns late) the
update, planner and control outputs have 1.525, 1.925 and 4.875 ns left for
clock-to-output and the pin wire, still more than one register and a buffer
need, so setup does not bound that spread. It gets half of the clock's setup uncertainty instead, and
the other half is left for the SoC's tree between the two blocks.

The SRAM lead (0.45 ns in the flow, with a tolerance of 0.15 ns) is held for
every capture register of each read port, not only for their mean. The read
path binds at the slow corner, where the lead is held to its tolerance. At
the fast corner the read path has more than 2 ns to spare, so the lead is held
only to stay positive and within the same upper bound.

.. list-table::
   :header-rows: 1
   :widths: 30 30 15 25

   * - Figure
     - Pins
     - Budget
     - Derived from
   * - Insertion delay
     - every register and macro clock pin
     - 2.5 ns
     - 0.25 ns / 10%
   * - Register skew
     - all registers of ``clk``
     - 0.25 ns
     - ``clk`` setup uncertainty
   * -
     - all registers of ``ctrl_clk``
     - 0.5 ns
     - ``ctrl_clk`` setup uncertainty
   * - Skew in a gated group
     - one lane
     - 0.125 ns
     - half the ``clk`` register skew budget
   * -
     - control domain
     - 0.25 ns
     - half the ``ctrl_clk`` register skew budget
   * - Port register skew
     - each of ``upd_*`` and ``pl_*``
     - 0.125 ns
     - half the ``clk`` setup uncertainty
   * -
     - ``s_axi_*`` and ``irq``
     - 0.25 ns
     - half the ``ctrl_clk`` setup uncertainty
   * - SRAM lead, slow corner
     - each capture register after its macro
     - 0.30 to 0.60 ns
     - 0.45 ns and its tolerance
   * - SRAM lead, fast corner
     - each capture register after its macro
     - 0 to 0.60 ns
     - upper bound of the lead

The registers of an interface are those that capture one of its inputs or
launch one of its outputs. The clock target check fails on a figure over its
budget, and on a clock, corner, group or interface that it cannot measure.

Post-route clock changes
~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage sets the SRAM leads and the register groups from
placement estimates, and the leads after routing differ from them by up to
0.13 ns, more than half the spacing of the tree's levels. The ``eco`` stage
after detailed routing therefore measures the routed block and changes only
what lies outside the budgets above. It reads the routed database, extracts
it with the flow's own rules, and times it with the flow's libraries at the
slow corner. Each budget is narrowed for the stage by a guard of 0.02 ns
(``ECO_CLOCK_GUARD``). On the layout of release 1.0, before the stage, the
flow's timing put the figures that lay near a limit up to 0.029 ns further
out than sign-off's did (bank 1 last lead 0.613 against 0.591 ns, bank 7
first lead 0.201 against 0.217 ns, planner port registers 0.156 against
0.127 ns), mostly because the flow's cell library loads each input with the
top of its capacitance range. After the stage the two differed by up to
0.018 ns, and in either direction (bank 2 first lead 0.321 against
0.303 ns). A guard of 0.03 ns narrows the port register window below the
delay of one clock buffer, and the stage then left the planner port
registers at 0.130 ns in the flow's view. The guard therefore stays at
0.02 ns, and the figures after the stage are judged with sign-off's
parasitics and libraries by the clock target check, which fails on any
budget missed. The stage's slack check covers both corners, since its
timing session holds the slow and the fast libraries, and the clock
figures at the fast corner are left to the clock target check, where they
lie far inside their budgets.

An SRAM whose capture registers lie outside its lead window gets a new
feed for its clock pins. It may take a clock buffer of its own, from the
clock tree list, fed from a net up its branch for an earlier clock, or from
its own net for a later one. The buffer stands next to the pin of that net
nearest the macro, so that the tree above sees one more input and a short
wire. A net within 600 um of the macro (``ECO_SRAM_REACH``) may also drive
the clock pins directly, which the nets one level below the macro's own net
offer for a clock a little later. Every feed keeps the tapped net within
the fanout limit of 8, with one more load for a buffer or the macro's clock
pins for a direct feed. A buffer that drives a longer wire to the
macro is an ``sg13g2_buf_8``, so that the macro keeps a sharp edge. The
leads that each candidate would give are predicted as the extracted leads
plus the change that placement estimates give with the candidate and the
changes chosen before it in place. Their margin is the distance to the
nearer end of the window. The stage takes the candidate with the largest
margin among those that move the other loads of the net they tap by 10 ps
at most (``ECO_TAP_SHIFT``). It makes the change only if
the predicted margin beats the present one by more than 0.02 ns
(``ECO_PREDICTION``), the largest error seen between predicted and routed
leads, since a smaller gain may be a loss after routing.

A register group whose spread exceeds its budget less the guard, or whose
latest register lies beyond the insertion budget less the guard, gets a
window as wide as the budget less the guard. It ends at the group's latest
register or at the insertion budget less the guard, whichever is earlier. A
register outside the window moves to a leaf net of the same gated branch,
with room under the fanout limit of 8, whose sinks lie around a point within
100 um of it and arrive inside the window. Where there is no such leaf, the
early registers of one leaf get a clock buffer of their own, fed from that
leaf, if one brings all of them within the guard of the window, and so
within the budget. A buffer adds at least 0.12 ns at the slow corner, more
than a register a little below the window needs, so a buffered register
may come to lie after the rest and the next round measures the group
again. Early registers are raised rather than late ones lowered, since a
buffer adds delay wherever it stands, while an earlier leaf may not lie
near a late register. A group with more than 64 registers outside its
window (``ECO_MOVE_LIMIT``) is left as it is, since that much is the clock
tree stage's work.
The capture registers of an SRAM whose clock stays, because no change beats
its present leads, are held in the same way to its lead window, cut to the
window of all registers of ``clk``, so that a lead is never bought with
register skew.

Setup or hold slack below zero at either corner, or a slew, capacitance or
fanout limit broken, on the extracted wires is repaired in the same stage,
setup to zero and hold to 0.05 ns. It is the stage where the last violations of a later change are
mended.

Only the new and resized cells are legalized, and every other cell keeps its
site. The fill is taken out for the legalizer and put back. Every net whose
pins changed loses its wires and is routed again incrementally, the antenna
rounds of the routing stage follow, and the block is extracted again. The
stage runs up to three such rounds and ends at the first that makes no
change. It writes each change with its predicted figures, and the figures
of every round, into its reports, and what it leaves outside a budget
stands there for the clock target check to fail on.

An earlier clock at an SRAM adds to its read path, which sets the clock, and
takes as much from the paths into its address, data and mask pins, which
have more than 5 ns of slack. It also adds to the hold slack of those
inputs, whose hold time is about 1 ns at the slow corner. A later clock does
the opposite, within the lead window.


Pipeline and timing budgets
---------------------------

SRAM read path
~~~~~~~~~~~~~~

The SRAM read path sets the clock. With the 5% derate, ``CLK`` to ``DOUT``
reaches 6.73 x 1.05 = 7.07 ns for the cell-store macro and
6.86 x 1.05 = 7.20 ns for the queue macro, against 8.0 - 0.25 = 7.75 ns.
That leaves 0.68 ns and 0.55 ns for wire and capture setup. Every ``DOUT``
bit is therefore captured by a register beside its pin, in
``edt_bank_slice`` or ``edt_queue_bank``, with no logic in between. Each
macro is clocked 0.3 to 0.6 ns ahead of its capture registers from the same
local clock branch, so that the derates apply only to the last stages and the
capture gains that much time.

The cell-store inputs (address, data, mask) have more than 5 ns of slack, so
requests go from the central request registers straight to the macro pins. The
queue's pop loop stays local: each ``edt_queue_bank`` registers its lowest
non-empty bucket, and the central arbiter compares only the four registered
candidates.

Lane and planner stages
~~~~~~~~~~~~~~~~~~~~~~~

Each stage below takes one cycle when no bank is contended.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Path
     - Stages
   * - Lane
     - pop, lock, bank request, SRAM access, capture, return, evaluate, build
       writes, write, release (10)
   * - Planner
     - accept, bank request, SRAM access, capture, return, distance, decay,
       response (7 edges from the accepting edge to ``pl_rsp_valid``)

A pop takes at least ten cycles, so four pops in flight give a lane at most
0.4 pops per cycle, twice the 0.2 required. The planner latency of seven
cycles is one cycle inside the specification's limit of eight. The planner
wins its bank in every cycle, so its latency never varies.

The lock loop (requests from all lanes and the update unit, compare, grant,
register) completes in one cycle and is placed in the center of the channel,
within about 0.5 mm.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - Interface
     - Clock
     - Outside delay
     - Left inside the block
   * - Update stream
     - ``clk``
     - 3.6 ns
     - 8.0 - 3.6 - 0.25 = 4.15 ns, in and out
   * - Planner
     - ``clk``
     - 3.2 ns
     - 8.0 - 3.2 - 0.25 = 4.55 ns, in and out
   * - AXI4-Lite, ``irq``
     - ``ctrl_clk``
     - 8.0 ns
     - 16.0 - 8.0 - 0.5 = 7.5 ns, in and out

Every port is registered with no logic between its pin and its register, so
these paths hold a port buffer, the wire to the register and the register.
The placer puts the port registers where their other paths pull them, up to
about 1 mm from the window for the planner port (section Channel), and the
wire takes part of the time left. Sign-off's slack includes it.

Stage setup margins
~~~~~~~~~~~~~~~~~~~

Each layout stage repairs setup on estimated parasitics, and an endpoint keeps
less slack at sign-off than it had at the stage. The drop of an endpoint is its
slack at the stage less its slack at sign-off. It was measured on the 200
endpoints with the least sign-off slack, on two routed layouts, with the
sign-off's libraries and constraints in every session and the calibrated wire
values at global route (Benitoite-EDT parasitic correlation). The margin of a
stage is the largest drop of any endpoint on either layout, rounded up to
0.05 ns, so that an endpoint left at the margin by the stage still meets setup
at sign-off. The mean drops, given for each layout, show that a few paths set
every margin.

.. list-table::
   :header-rows: 1
   :widths: 16 32 14 22 16

   * - Stage
     - Timed with
     - Worst drop (ns)
     - Mean drop (ns)
     - Margin (ns)
   * - synthesis
     - no wires, ideal clocks
     - 4.814
     - 0.72 and 0.46
     - 5.00
   * - placement
     - placement estimate, ideal clocks
     - 1.436
     - -0.07 and -0.19
     - 1.45
   * - clock tree
     - placement estimate, propagated clocks
     - 1.165
     - 0.15 and 0.08
     - 1.20
   * - global route
     - global-route estimate, propagated clocks
     - 0.578
     - 0.05 and 0.03
     - 0.60

The setup repair of placement, clock tree and global route works to these
margins (``SETUP_MARGIN_PLACE``, ``SETUP_MARGIN_CTS`` and
``SETUP_MARGIN_GLOBAL_ROUTE``). The global-route margin holds only with the
calibrated wire values. Uncalibrated, the worst drop there was 1.50 ns, because
the kit's values put the capacitance of Metal5 at half of what extraction
gives, and global route puts the long nets on Metal5. The set-up now scales
that value by 1.845 (Benitoite-EDT parasitic correlation, section Results).
Placement and the clock tree estimate wires with one value for all layers
(``set_wire_rc``), which is not calibrated, and their margins are measured
with it. The synthesis margin is
more than half the cycle, because timing without wires cannot see the long
wires of the lane and update paths. It serves to judge the slack of a
synthesized netlist (``SETUP_MARGIN_SYNTHESIS``), not as a target for
synthesis. It was 4.50 ns until the layout of the mended RTL, where the
register that samples the idle flag (``u_regs.idle_before``), whose path
gathers the busy flags of both lanes across the block, dropped 4.814 ns from
synthesis among the 200 worst logic endpoints (6.273 ns at synthesis, 1.459
ns at sign-off).

The margins rest on the 200 endpoints that the specification names. An
endpoint outside them with a larger drop is not covered, and the signed-off
slack of every endpoint remains the only proof of setup. The 640 registers
that capture SRAM read data cannot reach the placement and clock tree
margins, because an SRAM read takes 7.07 ns of the 8 ns cycle and only the
clock lead, given at the clock tree, adds to the rest. The repair stops where
it gains nothing. With the margins as repair targets the routed cell area was
0.2% above that of a build with a single margin of 0.1 ns.


Throughput and size budgets
---------------------------

Every 3 x 3 read takes one bank of each pair, so two reads can run in the same
cycle only when they take opposite banks of every pair. Reads are therefore
granted bank by bank and collected by the lane. A pop costs four reads and
about 2.5 masked writes. With the planner at one request in four cycles
(0.25 accesses per cycle) the bank load is:

.. list-table::
   :header-rows: 1
   :widths: 20 25 30 25

   * - ``LANES``
     - Pops per cycle
     - Bank accesses per cycle
     - Load of 8 banks
   * - 4, at 0.2
     - 0.8
     - 0.8 x 6.5 + 0.25 = 5.45
     - 68%
   * - 4, at 0.24
     - 0.96
     - 0.96 x 6.5 + 0.25 = 6.49
     - 81%
   * - 5, at 0.2
     - 1.0
     - 1.0 x 6.5 + 0.25 = 6.75
     - 84%
   * - 5, at 0.24
     - 1.2
     - 1.2 x 6.5 + 0.25 = 8.05
     - 101%

The queue gives at most 4/3 pops per cycle (one per bank per three-cycle list
turnaround) and four pushes per cycle. At 0.96 pops per cycle this is a load
of 72%.

Neighboring pops share tiles, so the pops of one wave front refuse each other.
The workload keeps many unrelated waves running, with obstacle churn spread
over the map and the planner reading random tiles at one request in four
cycles. The reference model estimates the refusal rate and bank load on that
workload. Lane throughput of 0.2 pops per lane per cycle holds up to a planner rate
of 0.75 requests per cycle, by the reference model's cycle estimate at two
lanes (0.207 pops per lane per cycle at 0.75 requests per cycle, 0.187 at
one request in every cycle). Above it, lanes that need the planner's
banks wait.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Estimated cells at ``LANES`` = 4
   * - Lanes
     - 44,000
   * - Crossbar
     - 16,000
   * - Queue
     - 26,000
   * - Lock table
     - 4,000
   * - Planner port
     - 7,000
   * - Update unit, registers and the rest
     - 10,000
   * - Total
     - 107,000

One more lane was estimated at about 14,000 cells. ``LANES`` is set after the
first synthesis to the count nearest 115,000 cells among those whose bank and
queue budgets leave at least 20% over 0.2 pops per lane per cycle (that is, at
0.24), and the reference model's cycle estimate must pass at that count.

The first synthesis, with modules kept, measured these counts:

.. list-table::
   :header-rows: 1
   :widths: 20 25 30 25

   * - ``LANES``
     - Cells
     - Cycle estimate, lowest lane
     - Budgets at 0.24
   * - 2
     - 115,009
     - 0.22 to 0.26
     - met
   * - 3
     - 138,219
     - 0.14
     - met
   * - 4
     - 157,887
     - 0.11 to 0.17
     - met

A lane measured about 18,500 cells and the queue about 53,000, against 11,000
and 26,000 in the estimate. The cycle estimate is limited by lock refusals
between the pops of one wave front, not by the banks, so more lanes lower
the rate of each. Two lanes are nearest 115,000 cells and the only count whose
estimate passes, so ``LANES`` is 2. The planned size is corrected to the
measured 115,000 cells. The testbench's workload run measures 0.2832 pops per
lane per cycle at two lanes.


150 MHz grade
-------------

The 150 MHz grade is the same block at a 6.667 ns core clock. It has the
function of revision 1.2 cycle for cycle at the ports, the same outline,
ports, pin positions and pin order, the same supply straps and feed points
and the same spare cells, so that it drops into the place of the 125 MHz
part and can take a metal-only fix. Its RTL differs from revision 1.2 only
by the changes of section Grade RTL changes. Its layout is built anew
by the flow with its own clock tree stage, settings and margins.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 18 36

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
     - Modes
   * - ``clk``
     - port ``clk``
     - 6.667 ns
     - 0.25 ns, 0.05 ns
     - ``func``, and 50 ns in ``shift``
   * - ``ctrl_clk``
     - control clock gate, ``clk`` divided by 2
     - 13.334 ns
     - 0.5 ns, 0.05 ns
     - ``func``, and every ``clk`` pulse in ``shift``

The derates, the mode settings and the driving cell and load at the ports
are those of the 125 MHz part.

Grade timing budgets
~~~~~~~~~~~~~~~~~~~~

At the slow corner with the 5% derates the cell-store macro takes 6.74 ns
from ``CLK`` to ``DOUT`` with a sharp clock edge, and its capture register
0.33 ns of setup. With the 0.25 ns uncertainty the read needs
6.74 + 0.33 + 0.25 - 6.667 = 0.65 ns more than the cycle, before any wire.
The queue macro's read needs about 0.85 ns more. Only an earlier clock at
the macro can give that time, since every read bit is already captured by a
register beside its pin. A lead of L ns buys L less the derates on the
unshared parts of the two clock paths. The clock edge at the macro pin
counts as well: in the macros' Liberty tables at the slow corner the
clock-to-output grows by 0.17 ns from a 0.008 ns to a 0.595 ns edge, about
0.03 ns for each 0.1 ns.

On the grade's first layout (Benitoite-EDT runs, section 150 MHz grade,
First layout) each macro's worst read met at a smallest lead of 0.81 to
0.94 ns for the cell store and 0.97 to 1.05 ns for the queue, measured with
sign-off's parasitics. The lead windows that the tree builds are derived in
section Grade clock tree.

The logic paths need their slack at sign-off only, but the stages repair to
the margins of section Grade stage margins, so a path with less than that at
placement is worth a change in the RTL where one is cheap. At placement on
the first layout, with ideal clocks and the planned leads, these stood below
the 0.9 ns placement margin:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Placement (ns)
     - Sign-off (ns)
   * - lane ``eval_center`` to ``write_stage_data`` and ``write_pending``
     - -0.359, +0.353
     - met
   * - queue ``prefetch_read_pointer`` to ``prefetch_count`` and ``pop_cell``
     - +0.548, +0.606
     - met
   * - queue bank ``input_entry`` to ``free_slot`` and to the macro's
       ``A_DIN``
     - +0.553, +0.704
     - met, +1.77 at ``A_DIN``
   * - update unit ``step`` to queue ``occupancy``
     - +0.656
     - met
   * - ``ctrl_phase`` to the register file
     - +0.621
     - met
   * - queue bank ``candidate_bucket`` to the macro's ``B_ADDR``
     - +0.808
     - +2.07

The ports keep the absolute budgets of the 125 MHz part, so less of each
cycle is left inside the block:

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - Interface
     - Clock
     - Outside delay
     - Left inside the block
   * - Update stream
     - ``clk``
     - 3.6 ns
     - 6.667 - 3.6 - 0.25 = 2.817 ns
   * - Planner
     - ``clk``
     - 3.2 ns
     - 6.667 - 3.2 - 0.25 = 3.217 ns
   * - ``ctrl_phase``, ``rst_n``
     - ``clk``
     - 4.0 ns
     - 6.667 - 4.0 - 0.25 = 2.417 ns
   * - AXI4-Lite, ``irq``, ``ctrl_rst_n``
     - ``ctrl_clk``
     - 8.0 ns
     - 13.334 - 8.0 - 0.5 = 4.834 ns

``ctrl_phase`` and ``rst_n`` keep the 4.0 ns of the 125 MHz part rather
than half the shorter cycle, because the divider register that drives
``ctrl_phase`` beside the block does not become faster with the clock.

Grade RTL changes
~~~~~~~~~~~~~~~~~

Each change below answers a path that the grade's placement report put below
the placement margin, and keeps the cycle behaviour at every port. Slacks
are from the grade's placement runs with ideal clocks and the modelled SRAM
leads of 1.05 ns (queue) and 0.8 ns (cell store), before and after the
change. Placement moved untouched paths by up to 0.4 ns between runs, so a
figure is one run's. Each changed structure has an assertion that compares
it with its former form in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 14 12

   * - Unit
     - Path
     - Change
     - Slack (ns)
     - Ports
   * - queue bank
     - ``input_entry`` to the macro's ``A_DIN`` and write enables
     - The macro is written from registers one cycle after the push. A pop
       launched in that cycle on the bucket just pushed takes the entry from
       the write register, captured with the macro word, so every later
       stage sees the entry the macro would have returned.
     - +0.704 to +3.914
     - unchanged
   * - queue bank
     - ``input_entry`` to ``free_slot``, ``free_any``, ``B_MEN``
     - The push-busy flag is a register loaded with the busy test of the
       next head entry of the input buffer (precomputation).
     - +0.553 to above +1.6
     - unchanged
   * - queue bank
     - ``candidate_bucket`` to ``B_ADDR`` and ``read_slot``
     - A one-hot copy of ``candidate_bucket`` from the same lowest-set tree
       selects the head by AND-OR (register duplication).
     - +0.808 to +0.912
     - unchanged
   * - queue bank
     - push into ``free_slot``
     - The next free slot is searched among the free slots other than
       ``free_slot``, from registers only, and the push selects the result.
     - +0.553 to +0.778
     - unchanged
   * - queue
     - ``prefetch_read_pointer`` to ``prefetch_count`` and ``pop_cell``
     - The two lowest prefetch heads come from six pairwise compares made
       at once. The grant count is the smaller of the requests and the open
       banks, and each bank's open flag is a register.
     - +0.548 to +0.870, +0.606 to +0.929
     - unchanged
   * - queue
     - update unit ``step`` to ``occupancy`` and ``queue_full``
     - The occupancy is formed for every grant count and the count selects
       it, and each bank's full flag comes from its present reservation
       count. The update unit keeps its push request in a register of its
       own beside ``step``.
     - +0.656 to +1.727, +0.645 to +0.897
     - unchanged
   * - tile-lock table
     - lane lock window into the table, and the table out to the lanes
     - A requested window is stored in its slot whether or not it is
       granted, and the grant drives only the valid flags. Check and grant
       stay in one cycle.
     - +1.412 to +1.868, +1.516 to +1.797
     - unchanged
   * - lane
     - ``eval_center`` to ``write_stage_data`` and ``write_pending``
     - The obstacle order and the pop's mode are registered in the select
       stage, the candidate order comes from the sign of one carry-save sum
       of the four squares, the lower write's record and bucket no longer
       wait for the compare, and each pending bit is formed from the
       neighbours directly.
     - -0.359 to above +1.6, +0.353 to +1.002
     - unchanged

The paths from ``ctrl_phase`` into the register file's core-side copies
stay at +0.39 to +0.77 ns at placement. They start at the port's 4.0 ns
budget and could move only if the port were registered, which would change
its cycle, so they are left as they are and met at sign-off on every layout
so far. The changes take the synthesized block from 114,718 to 122,054
cells and from 16,639 to 17,538 registers.

Grade clock tree
~~~~~~~~~~~~~~~~

The grade's clock tree stage builds the SRAM clock leads itself, so that no
macro needs a long clock tap after routing, and keeps its shape when the
placement moves.

Structure
^^^^^^^^^

A binary trunk of ``sg13g2_buf_16`` runs from the clock pin in the planner
window up to the middle of the channel and then east and west along it. It
splits three times and ends in eight columns of 608 um, so every column is
reached through the same six buffers and the same length of wire. Buffers
stand about every 500 um (``CTS_BUF_DISTANCE``), rounded to whole runs between
branch points. The branch points depend only on the core outline, so a
placement change moves no part of the trunk. Each column's registers get a
tree of their own from the column's last trunk buffer, with at most eight
sinks a leaf.

A column with few registers gets a shallower tree than the others. The stage
trims it with buffers after its last trunk buffer, one a round, until its mean
register arrival lies within half a trim buffer of the middle of the columns,
or of the planned mean insertion ``CTS_REGISTER_MEAN`` (2.55 ns) where that
is later (see below). A trim buffer adds 0.10 to 0.23 ns, depending on the wire that
the column tree's first buffers hang on, so each column's next trim is judged
by what its last one added. A column is also trimmed while it holds capture
registers of a macro that lie less than the low end of the macro's window,
and the branch margin, behind the earliest arrival that the macro's own
branch can reach.

A branch's delay is predicted from two stage delays, one for each run buffer
with its wire and one for each short stage, fitted to every built branch.
The long branches to the north queue macros came out about 0.2 ns faster
than the shared fit, which held them off the root and trimmed their columns
later than needed, so each built branch scales the fitted delay by its own
measured delay before its taps are compared.

The lane clock gates and the control clock gate are moved to the middle of
their registers before the tree is built, so that the trees behind them are
about as deep as a column's. Each gate is then fed by a branch of its own from
the trunk, at the trunk net and with the delay buffers that bring the mean of
its registers within a quarter of its group's skew budget of the mean of the
free ``clk`` registers less 0.06 ns (see below).

The registers of each interface hang on shared leaves of their own
(``sg13g2_buf_8``, eight registers a leaf at most, within 60 um of each other)
under one buffer, which is a sink of the column tree, or of the control gate's
tree for the AXI4-Lite registers. All registers of an interface therefore lie
at the same depth.

Each macro gets a branch of its own: an ``sg13g2_buf_16`` beside a trunk net
above all of its capture registers, a run of ``sg13g2_buf_16`` about every
800 um (``CTS_BRANCH_DISTANCE``), and a last buffer 10 um into the channel from
the macro's clock pins, which it drives alone. The branches are built
before the columns are trimmed, because their taps load the trunk. The stage
then measures the leads of every capture register and moves the tap up or
down the trunk, or adds delay buffers beside the macro, until every lead lies
at least ``CTS_SRAM_MARGIN`` (0.08 ns) inside the macro's window, or as far
inside it as the trunk allows. It predicts each choice from a long stage for
each run buffer and a short stage for the last and each delay buffer, both
fitted to the branches as measured, and legalizes the placement in every
round.

The hand-built buffers are marked dont_touch, so that the timing repairs after
the tree leave the trunk, the branches and the shared leaves as built. Every
clock net keeps the fanout limit of 8, and the stage stops on a net that
breaks it.

Lead windows
^^^^^^^^^^^^

The lead of a macro is the late arrival of its capture register's clock less
the late arrival of the macro's clock pin, held for every capture register
of each read port at the slow corner. With a 0.10 ns clock edge and about
5 fF on ``DOUT``, the kit's views give ``CLK`` to ``DOUT`` 6.784 ns for the
cell store and 6.930 ns for the queue with the 5% derate. With the capture
register's setup (0.33 ns) and the 0.25 ns uncertainty, the reads need an
effective lead of 0.70 and 0.84 ns. The setup check takes the capture clock
early and the macro clock late below their branch point, which costs up to
0.22 ns for branches at the root buffer and registers at about 2.5 ns, so the
reads meet at global route from leads of about 0.92 and 1.07 ns. The read
paths lose up to the global-route margin (0.15 ns) from there to sign-off,
so the windows start 0.15 ns higher. A window holds the tree's margin
(``CTS_SRAM_MARGIN``, 0.08 ns) at both ends and one branch step between them.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Window
     - Slow corner
     - Fast corner
     - Derived from
   * - Cell-store lead
     - 1.07 to 1.40 ns
     - 0 to 1.40 ns
     - read path 0.70 ns, derates 0.22 ns, global-route margin; inputs
   * - Queue lead
     - 1.22 to 1.45 ns
     - 0 to 1.45 ns
     - read path 0.84 ns, derates 0.22 ns, global-route margin; inputs
   * - Slew at every macro clock pin
     - 0.10 ns
     - 0.10 ns
     - 0.03 ns of read path against a sharp edge

An earlier macro clock takes the lead from the paths into the macro's
address, data and enable pins. The cell store's inputs had at least 1.6 ns
at global route and do not bind. On revision 1.2's RTL the queue's
``candidate_bucket`` to ``B_ADDR`` and ``input_entry`` to ``A_DIN`` had 0.47
to 0.80 ns at global route with leads of 1.11 to 1.38 ns. The grade's RTL
drives ``A_DIN`` from the write registers and ``B_ADDR`` through a one-hot
select (section Grade RTL changes). At placement with a modelled lead of
1.05 ns these paths went from +0.70 and +0.81 ns to +3.91 and +0.91 ns, and
the other queue inputs kept more than 2 ns, so the queue's top stands at
1.45 ns, where ``B_ADDR`` keeps about 0.5 ns at placement. At the fast corner the read
has several nanoseconds to spare, and the lead is held only to stay positive
and under the same top. Hold into the macros' inputs, about 0.35 ns at the
fast corner for a register driving a pin directly, is left to hold repair
and to sign-off's hold check. The grade repairs hold after the tree, and
in the post-route stage on extracted wires where any hold check fails, but
not at global route. The
global-route estimate gives the tree's nets with the non-default rule up to
half as much capacitance again as extraction does, so it clocks the planner
port registers about 0.3 ns late, and hold repair there put up to 1.2 ns of
delay cells on their input paths that sign-off did not need.

The flow's constraints give each macro clock pin the low end of its window
plus the tree's margin (1.15 and 1.30 ns) as clock latency until the tree is
built, so that placement sees the read and input paths as the tree will
build them. Each clock gate's clock pin is given a lead of 1.0 ns in the same
way (``CLOCK_GATE_LEAD``), and its output the registers' edge, since the
tree feeds a gate ahead of the registers behind it by the insertion below
the gate. On the fifth grade layout that lead was 1.0 ns for the control
gate and 1.3 ns for the lane gates, and without the model the enable path
of the control gate lost 0.97 ns from placement to sign-off. Once the tree
is built the constraints take these latencies off again, because a latency
kept on a pin makes the clock ideal from that pin on.

Insertion and skew
^^^^^^^^^^^^^^^^^^

The north queue macros lie about 3 mm of wire from the clock pin, and no
branch reaches them before about 1.25 ns at the slow corner. Their capture
registers must then lie 1.22 ns plus the branch margin later, at 2.55 ns or
later, and the registers of the other columns within the 0.25 ns skew budget
of them, so the tree's mean is planned at 2.55 ns (``CTS_REGISTER_MEAN``).
With a mean of 2.45 ns the columns that hold those capture registers were
trimmed about 0.2 ns later than the rest, and the register skew came to
0.318 ns at sign-off. The insertion budget of 2.5 ns
bounds the derate loss of a register pair at 10% of the clock path that the
two do not share. Every register's clock passes through the root buffer and
the first part of the trunk, where no pair can lose anything, so the grade's
insertion is counted from the last net that every register's clock passes
through. The clock target check finds that net by walking down from the
clock port, and reports its arrival. The other budgets are those of the
125 MHz part (section Clock tree budgets), whose reasons do not depend on the
period: register skew 0.25 ns for ``clk`` and 0.5 ns for ``ctrl_clk``,
0.125 ns in a lane and 0.25 ns in the control domain, port register skew
0.125 ns for ``upd_*`` and ``pl_*`` and 0.25 ns for ``s_axi_*`` and ``irq``.

A clock buffer of the tree adds about 0.1 ns at the slow corner. The update
and planner windows of 0.125 ns, less the post-route stage's guard, hold
about one buffer's step, so the port registers of each interface are put on
shared leaves by the tree rather than trimmed after routing. The post-route
stage keeps each macro type to its own window and, for the grade, adds no
SRAM clock feed: a lead outside its window is trimmed by moving capture
registers to nearby leaves within the register window (``ECO_SRAM_FEEDS``).

The clock target check measures every figure at both corners, and fails on a
figure over its budget and on a clock, corner, group, interface or macro that
it cannot measure. ``make PART=150 clock-targets-cts`` and
``clock-targets-global-route`` run it on the flow's estimates after those
stages, and ``make PART=150 clock-targets`` on sign-off's parasitics.

Grade stage margins
~~~~~~~~~~~~~~~~~~~

The margins follow the rule of section Stage setup margins, measured on the
grade's first and third layouts. There the 200 endpoints with the least
sign-off slack were all SRAM reads, whose slack depends on the post-route
clock stage, so the 200 worst endpoints that no SRAM read reaches were
measured as well, and each margin covers the largest drop of both sets on
both layouts (Benitoite-EDT runs, section 150 MHz grade). ``make margins``
fails where a drop exceeds its stage's margin.

The placement margin was raised from 0.9 to 1.2 ns once the tree was planned
at 2.55 ns. On the first layout with that tree the update stream's input
path to ``u_update_in.command_clear`` took a 0.64 ns hold delay cell in the
tree stage and dropped 1.176 ns from placement to sign-off, where its slack
was +0.374 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Stage
     - Worst drop, 200 worst (ns)
     - Worst drop, 200 worst logic (ns)
     - Margin (ns)
   * - synthesis
     - 0.484, 0.562
     - 3.691, 1.834
     - 3.7
   * - placement
     - 0.325, 0.404
     - 0.854, 0.664, 1.176
     - 1.2
   * - clock tree
     - -0.095, -0.072
     - 0.784, 0.649
     - 0.8
   * - global route
     - 0.039, 0.113
     - -0.075, -0.102
     - 0.15


Floorplan
---------

Outline
~~~~~~~

The outline is a 4:1 rectangle whose core holds the standard cells and
macros at 60% utilization, and the die is at most 7 mm2. With A the core
area, A_std the synthesized standard-cell area and 1.803 mm2 of macros:

   A = (A_std + 1.803) / 0.6,  W = 2 sqrt(A),  H = W / 4

The die adds a margin of about 10 um on each side, 12 um at the top and
bottom after the rows are snapped to the site grid. The 7 mm2 cap allows
A_std up to about 2.31 mm2. The first estimate was A = 6.0 mm2, W = 4.90 mm
and H = 1.225 mm.

The outline was frozen at the RTL freeze at the size below, and the floorplan
keeps it for every later netlist. The floorplan check reports the starting
utilization of each netlist against 60%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 114,820
   * - Standard-cell area A_std
     - 1.703 mm2
   * - Die W x H
     - 4.886 x 1.222 mm, 5.971 mm2
   * - Core W x H
     - 4.866 x 1.198 mm, 5.830 mm2, at 60.2%

Rows
~~~~

The macros stand in two rows on the long edges of the core, so that no signal
crosses a macro row. The macros block Metal1 to Metal4, and Metal5 carries
their supply straps.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Row
     - West to east
     - Orientation
   * - North
     - Q0, B0, B1, update pin window, B2, B3, Q1
     - R0, pins face south
   * - South
     - Q2, B4, B5, planner pin window, B6, B7, Q3
     - MX, pins face north

A row needs 4 x 784.48 + 2 x 685.49 + 150 = 4658.9 um for the macros and a
150 um pin window, plus the gaps between macros, whose sides have no pins.
The frozen core of 4865.76 um leaves 206.9 um for the six gaps, 34.5 um each,
and the window takes the 219 um between its two banks.

Channel
~~~~~~~

The channel between the rows is the core height less 2 x 219.77 um at the
queue macros and less 2 x 191.34 um between the bank macros, which in the
frozen core of 1198.26 um is 758.7 um and 815.6 um. The bank slices run along
each macro's pin edge behind a halo of 30 um, which leaves at least 698.7 um
of rows. Each
``edt_queue_bank`` sits beside its macro, and ``edt_regs`` with the reset
synchronizers at the west end. The lanes, the crossbar, the lock table and
``edt_update_in`` share the middle of the channel, and ``edt_planner_port``
lies west of them.

The update unit and the planner port are placed where their wide buses are
shortest, not at their pin windows. Each has few pins at its window (34 and
48) and several hundred wires to the crossbar, the lanes and the banks.
Regions that held them at the windows made every one of those wires leave
through one edge of the region, and raised the global-route overflow from 116
tracks to over 1,100 (run record Global-route congestion).

No signal crosses a macro row. The macros block Metal1 to Metal4, and a
routing obstruction keeps Metal5 over every macro for the supply straps, so
that no signal couples into the arrays' Metal4 lines. Without it the router
took 24 signals over the banks beside the two pin windows on Metal5, about
14 mm in all, as shortcuts between the channel and the pins and across the
north window. Every signal now leaves a row through its pin window. The
obstruction is made after the power grid, so it holds off signal routing
only and leaves the straps in place.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a functional fix after tape-out
changes the metal masks only. They stand in groups, and every group holds
the same mix.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Per group
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inverter
   * - ``sg13g2_nand2_2``
     - 2
     - two-input NAND
   * - ``sg13g2_nor2_2``
     - 2
     - two-input NOR
   * - ``sg13g2_a21o_2``
     - 1
     - AND-OR, for an added enable or select term
   * - ``sg13g2_mux2_2``
     - 1
     - multiplexer
   * - ``sg13g2_buf_4``
     - 1
     - buffer for a rerouted long wire
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - flip-flop, the scan flop of the chains
   * - ``sg13g2_tielo``
     - 4
     - holds the inputs low
   * - ``sg13g2_tiehi``
     - 1
     - holds the flops' ``RESET_B`` high

A group covers the kind of fix that metal can make, a wrong or missing term
in a control equation or a missing register, which takes up to about ten
gates and two flops in one module. A larger fix draws on the groups next to
it. A group has 25 inputs tied low, and Liberty limits every output to a
fanout of 8, tie cells included, so it needs four ``sg13g2_tielo``. The two
resets share one ``sg13g2_tiehi``. A group takes 270.3 um2, a strip of
71.5 um in one row.

The groups lie on a lattice over the channel, one in the middle of each
lattice cell. A pitch of 240 um gives 20 columns across the core of
4865.76 um and 3 rows across the 698.7 um between the halos of the queue
macros, 60 cells of 243.3 x 232.9 um. Every point between the first and the
last row of groups is then within 122 um along and 116 um across the
channel of a group, about 238 um of wire. On Metal3 that is 0.044 pF and
under 10 ps of wire delay. The bank slices' strips, 58.5 um wide between
the queue macros' halos and the cell-store macros' halos, lie up to 145 um
across the channel from the outer rows, about 267 um of wire.

The strips move the registers next to them by a few rows, and the clock
tree follows such moves. At a pitch of 250 um the tree builder chose a
shallower tree of 13 levels, whose mean insertion delay after the clock
tree stage was 2.54 ns against 2.34 ns without spares. At sign-off its
registers of ``clk`` then spread over 0.310 ns and reached 2.544 ns, over
both budgets. At 240 um the tree has 13 to 16 levels and a mean insertion
delay of 2.39 ns, and every clock target holds.

The lanes, the crossbar and the control registers hold the rules that a fix
is most likely to change: the wave and lock rules, the bank arbitration and
planner priority, the register map and the cost curve. Each of them gets one
more group on every inner corner of the lattice that falls in its box
(``gen_lane*``, ``u_bank_xbar``, ``u_regs``), whose edges cut off 10% of
the region's cells on each side, in x and in y apart, so that it holds
about 64% of them. Between the two rows of inner corners the nearest group
is at most about 119 um of wire away, half the distance elsewhere, and
toward the box's edges up to 166 um across the channel. The boxes are
measured after global placement, and a corner in two boxes goes to the
control registers first, then the crossbar. The current layout has these
groups:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Groups
     - Logic cells
     - Flops among them
   * - Channel lattice
     - 60
     - 660
     - 120
   * - Lanes
     - 7
     - 77
     - 14
   * - Crossbar
     - 4
     - 44
     - 8
   * - Control registers
     - 1
     - 11
     - 2
   * - Block
     - 72
     - 792
     - 144

With 360 tie cells, the spares take 19,465 um2, 1.1% of the standard-cell
area.

Every input is tied through a tie cell, never to a rail, and every output
is left open. Active-low pins (``RESET_B``) are tied high and every other
input low, the flops' ``CLK``, ``D``, ``SCD`` and ``SCE`` included. The
groups are placed after scan stitching, which follows global placement.
Each group stands side by side on legal sites of the row under its lattice
point, in the row's orientation, and is set ``LOCKED`` before detailed
placement, so the legalizer moves the other cells around it. The gates and
tie cells are ``dont_touch``, so that repair neither sizes nor removes them.
The flops are left free, because a ``dont_touch`` flop stops the clock tree
builder once its clock pin is on the clock. Every spare's name starts with
``spare_`` and gives its region and group, as in ``spare_lanes_03_nand2_1``
and its tie cell ``spare_tie_lanes_03_low_0``.

A spare flop has its clock tied low. It is therefore no sink of the clock
tree and has no place in the clock targets. It sits on no chain, so the
eight chains are stitched as before. Clocking the spare flops from the tree
instead would add 144 sinks to it, and put them in the clock targets and the
clock power. With the clock tied, the clock, scan and equivalence checks
and sign-off need no exception or waiver entry for the spares. A fix that
uses a spare flop connects its ``CLK`` to a leaf net of its clock with fewer
than eight sinks, or through the group's ``sg13g2_buf_4``, which is on the
clock tree list, and its ``D`` to the new logic. It also stitches the flop
into the nearest chain in metal (``SCE`` to the scan enable net, ``SCD``
from the chain's flop before it, and that flop's old successor's ``SCD``
from the new flop's output), so that the block stays fully scanned. The
clock tree targets are then checked again, since the new sink moves the
leaf's other sinks.

The project's own checks treat the spares by their names:

* The floorplan check requires every instance named ``spare_*`` to be
  fixed and no spare flop whose clock is still on its tie net to sit on a
  chain. Every other scan flop, a spare flop in use included, must sit on a
  chain.
* The scan shift check requires the chain lengths to add up to the scan
  flops of the netlist less the spare flops whose clock is still on its tie
  net.
* Equivalence needs no rule. Registers are compared free, and an unused
  spare drives nothing, so it adds registers and no compare point. A used
  spare is compared like any other cell.

Pin windows
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 15 25

   * - Edge
     - Ports
     - Pins
     - Room
   * - North, center
     - ``upd_*``
     - 34
     - 150 um window
   * - South, center
     - ``pl_*``, ``clk``
     - 48
     - 150 um window
   * - West
     - ``s_axi_*``, ``irq``, ``ctrl_phase``, resets, ``scan_*``
     - 128
     - 759 um of channel
   * - East
     - none
     - 0
     -

Clock tree
~~~~~~~~~~

The clock enters at the middle of the south edge, in the planner window, so
that the farthest sink is about half the width (2.45 mm) along the block
rather than its whole width. ``clk`` and ``ctrl_clk`` share one tree, with the
control clock gate near the west end. The macro clocks are taken from the same
local branches as their capture registers and are advanced as given under
SRAM read path.


Power grid
----------

The grid uses Metal1 rails along the standard-cell rows, Metal5 straps over
the macro rows that cross the macros' Metal4 supply pins, TopMetal1 vertical
and TopMetal2 horizontal straps over the core. The block's supply pins are on
TopMetal2. ``VDDARRAY!`` of every macro joins ``VDD``. Signals route on Metal1
to Metal5.

Static IR drop must stay within 3% per rail from the SoC's supply to every
cell. The drops of the SoC grid and of the block add, so the 3% is shared.
The block takes 0.5% of the 1.2 V supply (6 mV) from the feed points on its
TopMetal2 straps to the cells, and leaves 2.5% to the SoC grid up to those
points. Sign-off measures the block's drop with the power of the workload
run, fed at the points given in the Benitoite-EDT integration notes, section
Supply, and holds it to the whole 3%. ``make ir-share`` holds the same
figures to the block's 0.5%.


Scan
----

The block is full scan in eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``), with both pins of every chain on the west edge. The flops
are divided into eight groups of equal size by position, and each chain is
ordered by location within its group after a first global placement, to keep
the shift wiring short. In shift mode ``scan_en`` and ``scan_mode`` open every
clock gate and bypass the reset synchronizers, and ``ctrl_clk`` runs on the
same shift clock as ``clk``. The macros are outside the chains, with their
BIST inputs tied off, and so are the spare flops (section Spare cells). A
shift simulation through every chain checks the stitching.


Verification
------------

The Python reference model comes first. It runs the algorithm of the
Benitoite-EDT interface (section Propagation) in random pop orders and shows
whether the settled map depends on pop order, which decides how the testbench
compares maps (Benitoite-EDT interface, section Settled map). Its clear-race
scene showed that a lower step must turn a record naming a cleared obstacle
into a raise rather than overwrite it. It also gives the cycle estimate of the refusal rate and bank
load used in the throughput budget. Two Murphi models, run by
``make model``, check the protocols. The first covers the tile-lock protocol
(ownership, no lost update, stream order, deadlock). The second follows the
lane pipeline cycle by cycle, with the lock table, the per-bank grants and the
planner's priority.
Each counterexample they find becomes a testbench case.

The self-checking testbench is written from the Benitoite-EDT interface. Its
runs are selected with ``+test=NAME``, and a comma-separated list runs several
tests one after the other in one simulation, each from its own reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - Obstacle churn over the map with planner reads at one request in four
       cycles. Prints ``FIGURE lane_throughput`` (the lowest lane's pops per
       cycle over the churn window, from the snapshots over AXI) and
       ``FIGURE planner_latency`` (the longest accepted-request-to-response
       latency in cycles), and gives the activity for power.
   * - ``planner_b2b``
     - Planner requests at every edge, latency and byte order.
   * - ``regs``
     - Register map, reset values, strobes, DECERR and SLVERR, interrupt.
   * - ``reset_core``
     - Core reset alone at its minimum length in mid-traffic, and an access
       in the first cycle after it ends.
   * - ``reset_ctrl``
     - Control reset alone, likewise.
   * - ``reset_both``
     - Both resets together, from a random start state.
   * - ``reset_in_transfer``
     - Each reset in every cycle of an AXI access, a planner read, a commit
       and a snapshot.
   * - ``curve_commit``
     - Curve changes in mid-traffic, with all old or all new coefficients in
       every response.
   * - ``o3_scene``
     - 49 obstacles on a 7 x 7 grid of pitch 18 after reset, which overflows
       the queue. The settled map must equal the model's.
   * - ``bank_hog``
     - Planner reads of one bank at every edge for a while, then none. All
       work must complete. Then each other bank in turn is read at every
       edge while an insert on one of its tiles waits, and the command
       behind it must not be accepted until the planner stops.
   * - ``review_cases``
     - The cases of the design review and the model counterexamples, and
       a full clear table whose cleared obstacles have live neighbors that
       differ from them in one coordinate bit (see below).
   * - ``random``
     - Random commands, planner and register traffic.
   * - ``reinsert``
     - An obstacle cleared and inserted again as the next command, in two
       scenes after four other inserts. The block must settle within
       300,000 cycles with the cell an obstacle, and the stream resume.
   * - ``lane_disable``
     - COMMIT of CTRL = 1 while the lanes work on 20 inserts. The block
       must settle with occupancy 0 on lane 0 within 150,000 cycles.
   * - ``low_mark``
     - Low marks of 2100 and 4095 with the queue filled to overflow, then
       the marks lowered. The overflow must drain, the stream resume and the
       block settle within 300,000 cycles. IRQ_STATUS bit 3 is cleared at
       every second ``ctrl_clk`` edge until STATUS shows the drain, with
       every other batch of writes one cycle later, and ``irq``, enabled
       for bit 3 alone, must rise exactly once.
   * - ``map_read_reset``
     - Control resets after a raw read, while the planner holds a read off,
       and at each of 24 offsets into a read. STATUS bit 6 must read 0 until
       the next read completes with its own tile's word.
   * - ``clear_twin``
     - Obstacle (6, 14), boxed in by four others, cleared into entry 5 of
       the clear table after five cells of a strip on the top edge, with
       only lane 1 enabled. The lower wave of an insert at (2, 2) then pops
       cells beside cells that name (6, 6), which differs from (6, 14) in y
       bit 3 alone. The planner reads four tiles of those cells at every
       edge until the queue stays empty, and each of their held cells must
       keep its cost.
   * - ``sweep_turn``
     - A settled map with one obstacle, which is then cleared with every
       lane disabled and followed by 64 commands that change no record,
       offered at every edge. Stream commands and sweep steps go in turn,
       and each step raises and pushes the three or four records of its
       tile, so the occupancy must then be at least 3 x 62.

Sign-off runs the bench at most twelve times, so the last six join a run
each: ``planner_b2b,clear_twin``, ``regs,sweep_turn``,
``reset_ctrl,map_read_reset``, ``curve_commit,lane_disable``,
``o3_scene,low_mark`` and ``bank_hog,reinsert``.

In ``review_cases`` the wall gaps are cleared in one burst together with four
corners (80, 72), (112, 72), (80, 104) and (112, 104), each with live
obstacles one cell to its right (x bit 0), eight to its right (x bit 3) and
eight below it (y bit 3). A record changes only when it names an obstacle in
the clear table or a neighbor offers a better key (Benitoite-EDT interface,
section Lower and raise waves), so a cell that names its exact nearest
obstacle, which the burst neither clears nor beats, keeps its record until the
map settles. The planner reads twelve tiles beside those neighbors at every
edge through the burst and compares each such cell with that one cost. A clear
table compare that loses one of those bits raises a cell of a live obstacle
and shows there as 255 or 0.

A short four-state simulation checks that no control output is unknown after
reset. Sign-off runs the testbench on the RTL and the netlists.
