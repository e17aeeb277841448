Benitoite-EDT integration
=========================

Benitoite-EDT is delivered to the SoC as one hard block, ``benitoite_edt``, of
4886.24 x 1222.04 um (5.97 mm2) on IHP SG13G2. It holds its own twelve SRAM
macros, clock tree and power grid. It is placed as a long strip between the
perception block, which drives the update stream into its north edge, and the
path planner, which reads costs at its south edge. Software reaches it over
AXI4-Lite on the west edge. The ports and their behavior are specified in the
Benitoite-EDT interface, and the floorplan and clocking are derived in the
Benitoite-EDT plan.

The views below are built from the routed database of each part, and the
open items are listed at the end.


Views
-----

``make handoff`` builds every view from the final database of the flow into
``build/handoff`` and then checks that they agree with each other and with
the routed DEF. Nothing built there is committed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``benitoite_edt.gds``
     - Layout with the kit's cells and SRAMs merged in.
   * - ``benitoite_edt.lef``
     - Abstract: outline, signal pins with antenna data, supply pins,
       obstructions.
   * - ``benitoite_edt.v``
     - Routed netlist without supply pins. Fill and antenna cells are left
       out.
   * - ``benitoite_edt_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` on the ports and on every
       cell.
   * - ``benitoite_edt_CORNER.lib``
     - Timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, functional mode.
   * - ``benitoite_edt_CORNER.spef``
     - Parasitics of the routed block at each corner.
   * - ``benitoite_edt.sdc``
     - Functional constraints of the block, flat.

The check holds the LEF size to the DEF die area, the LEF pins to the DEF
pins (name, direction, layer, shape and edge), the Liberty pins of every
corner and the SPEF ports to the netlist ports (direction and bus width), and
the Liberty clock pins to the clock ports of the constraints. It also holds
the supply pins to the routed grid and to the feed points, as described under
Supply and Feed points.


Placement
---------

The block is placed unrotated (R0). The update stream pins then face the
perception block and the planner pins face the path planner. The east edge
has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 44 8 12 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position along the edge
   * - North
     - ``upd_valid``, ``upd_ready``, ``upd_data[31:0]``
     - 34
     - Metal2
     - x = 2333.66 to 2551.78 um
   * - South
     - ``pl_*``, ``clk``
     - 48
     - Metal2
     - x = 2333.66 to 2443.30 um, ``clk`` at x = 2443.20 um
   * - West
     - ``s_axi_*``, ``irq``, ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``,
       ``scan_*``
     - 128
     - Metal3
     - y = 261.14 to 668.74 um
   * - East
     - none
     - 0
     -
     -

Every signal pin is a rectangle 0.72 um deep and 0.20 um wide that touches
the outline. Pins on the north and south edges are reached on Metal2 and
those on the west edge on Metal3.


Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, and
TopMetal2 everywhere but along the supply straps. The block uses Metal1 to
Metal5 for signals, Metal5 straps over the SRAM rows and TopMetal1 and
TopMetal2 for its grid, so the SoC must route nothing across it. The only SoC
metal allowed over the outline is the join to the supply straps described
under Supply. Nothing is needed outside the outline for the block's sake, but
SoC cells and wires must leave the pins of each edge reachable on their
layers.


Clocks
------

The block has one clock port, ``clk``, at 125 MHz. The control clock
``ctrl_clk`` is made inside the block by a clock gate on ``clk`` whose enable
is the input ``ctrl_phase``. ``ctrl_clk`` rises at each ``clk`` edge that ends
a cycle in which ``ctrl_phase`` is high. The SoC must drive ``ctrl_phase``
high in every second ``clk`` cycle, in step with its own 62.5 MHz control
clock, so that ``ctrl_clk`` rises with the SoC's control clock at the AXI4-Lite
master. The constraints define ``ctrl_clk`` as ``clk`` divided by 2 on the
gate output. Its behavior is given in the Benitoite-EDT interface, section
Clocks.

The port budgets count from the mean clock arrival at the block's registers.
They hold when the SoC's registers on the other side are clocked at that
arrival, so the SoC tree must reach the ``clk`` pin ahead of those registers
by the block's insertion delay. The timing model gives the insertion delay as
its clock tree paths.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure, at zero input slew
     - slow
     - typical
     - fast
   * - Clock tree path, min
     - 1.492 ns
     - 0.956 ns
     - 0.662 ns
   * - Clock tree path, max
     - 2.168 ns
     - 1.394 ns
     - 0.966 ns
   * - Minimum period of the model
     - 7.261 ns
     - 4.512 ns
     - 3.001 ns


Resets
------

Each reset is synchronized inside the block on its own clock, so it can be
asserted and released at any time. The constraints still give both an input
budget, so a reset driven by an SoC register is timed. The behavior of each
reset alone and of both together is specified in the Benitoite-EDT
interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Reset
     - Domain
     - Minimum low time
     - Input budget (min, max)
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - 0, 4.0 ns on ``clk``
   * - ``ctrl_rst_n``
     - ``ctrl_clk``
     - 4 ``ctrl_clk`` cycles (8 ``clk`` cycles)
     - 0, 8.0 ns on ``ctrl_clk``


Port budgets
------------

The budgets are the delays outside the block, relative to the port's clock.
The block was closed with a ``sg13g2_buf_4`` driving every input and 10 fF
on every output. A weaker driver or a larger load changes the block's side of
the path, which the timing model accounts for by its slew and load tables.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``upd_*``
     - ``clk``
     - 0, 3.6 ns
     - 0, 3.6 ns
   * - ``pl_*``
     - ``clk``
     - 0, 3.2 ns
     - 0, 3.2 ns
   * - ``s_axi_*``, ``irq``
     - ``ctrl_clk``
     - 0, 8.0 ns
     - 0, 8.0 ns
   * - ``ctrl_phase``, ``rst_n``
     - ``clk``
     - 0, 4.0 ns
     -
   * - ``ctrl_rst_n``
     - ``ctrl_clk``
     - 0, 8.0 ns
     -
   * - ``scan_*``, functional mode
     - ``clk``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - every port, shift mode (50 ns)
     - ``clk``
     - 0, 10.0 ns
     - 0, 10.0 ns


Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2, the kit's top metal. Each is 16
horizontal straps, 2.2 um wide at a pitch of 75.6 um, that run from
x = 10.08 um to x = 4875.84 um. The SRAM array supply ``VDDARRAY!`` is joined
to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Pin
     - Direction
     - Use
     - Layer
     - Strap centers, k = 0 to 15
   * - ``VDD``
     - inout
     - power
     - TopMetal2
     - y = 62.74 + 75.6k um
   * - ``VSS``
     - inout
     - ground
     - TopMetal2
     - y = 24.94 + 75.6k um

In the abstract every strap is a port shape of its pin. The TopMetal2
obstruction leaves a band open along each strap, from 5 um below it to 5 um
above it, across the full width of the block. The 5 um is the spacing that
the kit asks on TopMetal2 beside a shape wider than 5 um over a parallel run
of 50 um or more, and the rows of the obstruction are such shapes. The band is
open at the west and east edges, so SoC metal can be brought onto a strap
from either side.

Nothing lies above TopMetal2, so the SoC grid joins the straps on TopMetal2
itself, with wires laid along them. Such a wire should be no wider than the
strap (2.2 um), to keep 5 um from the obstruction. No other wire fits into
the band beside a strap.

``make handoff`` checks that each supply pin has the right use, that its
shapes are exactly the TopMetal2 straps of its net in the routed DEF, that no
shape lies under an obstruction and that TopMetal2 is open nowhere else.


Feed points
-----------

The block's IR drop was measured with current fed at 32 points on each net,
the sources listed in the block's sign-off configuration. They lie on every
fourth strap of each net (k = 1, 5, 9 and 13), 600 um apart along it. The SoC
grid must join each net at every one of these points, or the block's drop is
higher than the figure below. ``make handoff`` checks that every feed point
lies on a supply pin shape of its net in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Net
     - Layer
     - x of the feed points
     - y of the feed points
   * - ``VDD``
     - TopMetal2
     - 300 to 4500 um, every 600 um
     - 138.34, 440.74, 743.14 and 1045.54 um
   * - ``VSS``
     - TopMetal2
     - 300 to 4500 um, every 600 um
     - 100.54, 402.94, 705.34 and 1007.74 um

Static IR drop must stay within 3% on each rail from the supply to the cells.
The drops of the SoC grid and of the block add, so the budget is split
between them. The block takes 0.5%, more than one and a half times its
measured drop, which leaves room for a heavier workload than the one
measured. ``make ir-share`` holds the sign-off figures to that share.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Budget per rail
     - 3% (36 mV of 1.2 V)
   * - Block drop measured, from the feed points
     - 0.29% on ``VDD`` and 0.29% on ``VSS`` (3.54 and 3.42 mV) at
       134.5 mW, workload activity
   * - Share of the block
     - 0.5% (6 mV)
   * - Share left to the SoC grid, up to the feed points
     - 2.5% (30 mV)

The measured drop is from the record run of release 1.1 (run record First
whole sign-off, section Record run of release 1.1).


Spare cells
-----------

The block carries 72 groups of spare cells, so that a functional fix after
tape-out changes the metal masks only. Every group holds two inverters
(``sg13g2_inv_2``), two two-input NANDs (``sg13g2_nand2_2``), two two-input
NORs (``sg13g2_nor2_2``), one AND-OR (``sg13g2_a21o_2``), one multiplexer
(``sg13g2_mux2_2``), one buffer (``sg13g2_buf_4``) and two scan flops
(``sg13g2_sdfrbpq_1``), with four ``sg13g2_tielo`` and one ``sg13g2_tiehi``
that hold their inputs. The groups are spread over the channel between the
macro rows, on a lattice of 20 columns 243.3 um apart and 3 rows 232.9 um
apart, and are twice as dense by the lanes, the crossbar and the control
registers. The mix, the count and the lattice are derived in the
Benitoite-EDT plan, section Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 8 8 8 6

   * - Region
     - Groups
     - inv_2
     - nand2_2
     - nor2_2
     - a21o_2
     - mux2_2
     - buf_4
     - sdfrbpq_1
     - tielo
     - tiehi
   * - Channel lattice
     - 60
     - 120
     - 120
     - 120
     - 60
     - 60
     - 60
     - 120
     - 240
     - 60
   * - Lanes
     - 7
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
     - 14
     - 28
     - 7
   * - Crossbar
     - 4
     - 8
     - 8
     - 8
     - 4
     - 4
     - 4
     - 8
     - 16
     - 4
   * - Control registers
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 2
     - 4
     - 1
   * - Block
     - 72
     - 144
     - 144
     - 144
     - 72
     - 72
     - 72
     - 144
     - 288
     - 72

The channel lattice has its groups in the rows at y = 374.2, 608.6 and
842.9 um, starting at x = 95.5 um and every 243.3 um up to 4718.4 um. The
denser groups lie between those rows, at y = 491.4 and 725.8 um, at
x = 1190.4 um (control registers) and from x = 2163.8 to 3380.2 um (lanes and
crossbar). Each group is one strip of 71.5 um in a single row, starting at
the x given. ``build/flow/reports/spare_cells.txt`` lists every group with
its place, and the flow writes it anew from the layout that it builds.

Every spare instance is named ``spare_REGION_NN_KIND_N`` (for example
``spare_lanes_03_nand2_1`` or ``spare_channel_12_flop_0``), and its tie
cells ``spare_tie_REGION_NN_low_N`` and ``spare_tie_REGION_NN_high_0``, with
REGION one of ``channel``, ``lanes``, ``crossbar`` and ``registers``. A
script finds them by these names. Every input of a spare is on a tie net
(``spare_tie_..._net``) and every output is open, so a spare that is still
free has no net on its output pin. ``RESET_B`` of the flops is tied high and
every other input low, the flops' ``CLK``, ``D``, ``SCD`` and ``SCE``
included. The spare flops are therefore not sinks of the clock tree and lie
on no scan chain. Every spare is placed ``LOCKED``, and the gates and tie
cells are ``dont_touch``.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only change leaves the RTL, scripts and database of the base as they
are. The changed RTL and bench are patches in ``eco/``, and the change is a
set of make stages that start from the final database of the base, which
``make final`` rebuilds (Benitoite-EDT flow, section Revisions and
metal-only changes). No stage of the flow runs again, because floorplan,
scan swap, grid, placement, spare cells, clock tree, the repairs and the
post-route clock stage each add, move or size cells. Revision 1.2 was made
this way from the 1.1 layout, in the steps below. The main line's layouts
are new layouts, so these stages stay in the tree outside the build and run
at commit ab5def1.

#. The patched RTL is synthesized with the base's script. Both netlists are
   simulated on the same random values of ports, register outputs and SRAM
   outputs, and a register whose next state differs, or that the base lacks,
   is a changed register.
#. For each changed register, a small function of nets that the base
   layout already holds is found (the old input of the register among them,
   so that the old logic keeps serving) and mapped onto the spare types
   ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
   ``sg13g2_a21o_2`` and ``sg13g2_mux2_2``. A signal that repair buffered
   into several nets may be taken from the copy nearest the spare that reads
   it, if that net has fewer than eight loads.
#. Each new gate and flop goes to the nearest free spare of its type.
   Spares whose pins lie under other nets' Metal1 or Metal2 wires are taken
   last. The spare's ``dont_touch`` is lifted for the edit, its inputs move
   from the tie nets to the design's nets and its output gets a net of its
   own. The old logic stays in place, with its output on no register.
#. A used spare flop is clocked from the nearest leaf of its register's
   clock with fewer than eight sinks, and stitched into a chain between two
   flops on leaves of that clock (``SCD`` from the flop before it, the old
   successor's ``SCD`` from the new flop, ``SCE`` from the successor's scan
   enable net). The chain report that the scan shift check reads gets the
   new lengths.
#. A net that lost a pin and has no wires above Metal3 loses its wires and
   is routed anew on Metal1 to Metal3. One with wires above Metal3 is cut
   back on Metal1 to Metal3 from the lost pin to its branch point. Where the
   rest would join fewer than two pins, the net is routed anew and its wires
   above Metal3 stay in place, held apart during routing, and are joined to
   the new route at the end by a Via2 that the cut took away, where the new
   route runs under it. A net that
   only gained pins keeps its wires, and its new pins are joined by a branch
   net, routed on Metal1 to Metal3, that ends on the old pin nearest to them.
   Every other net is held as special wiring of its own shapes, so that the
   router cannot move it.
#. The routed nets and branches are spliced into the edited layout, and the
   joined wiring is checked by the router's rule check and the antenna
   check. A round with a fault is run again with the spares and pins beside
   the fault avoided. The final views, extraction and GDS are then written
   as for the base.

A change may not add, remove, resize, move or turn any cell, fill and
antenna diodes included, and may not change any layer below Metal1. An
antenna fault must therefore be cured by routing. ``repair_design``,
``repair_timing`` and the post-route clock stage's buffers do not run, so a
change must meet timing with the spares as placed.

The change is signed off with a configuration of its own,
``signoff/benitoite_edt_rev12.toml``, with the same limits, the revision's
RTL and bench, and a ``[frozen]`` table against the base's final DEF that
keeps the ports, pins, pin order, outline, placement, base layers and the
clock tree. The used spare flops are new sinks of the tree and are listed
under ``except`` by name.


Revisions
~~~~~~~~~

Revision 1.2 adds the overflow-drained interrupt, IRQ_STATUS and IRQ_ENABLE
bit 3, and reads ID version 0x02 (ID 0xED7B0202 at LANES = 2). Nothing else
changes at the ports or in the registers (Benitoite-EDT interface, sections
Register map and Interrupt). Software tells the revisions apart by ID bits
[15:8].

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Change from revision 1.1
   * - ID (0x000)
     - [15:8] reads 0x02.
   * - IRQ_STATUS (0x014)
     - [3] overflow drained, set when STATUS bit 3 falls, write 1 to clear.
   * - IRQ_ENABLE (0x018)
     - [3] enables bit 3 onto ``irq``.

Release 1.2's layout is the 1.1 layout with 18 spare gates and 4 spare
flops put to use (run record Metal-only change).

The main line is revision 1.2 with four faults mended at the same ports and
registers: an obstacle cleared and inserted again, a lane disabled by COMMIT
in traffic and a low mark above what the queue holds no longer keep the
block from settling, and a control reset clears STATUS bit 6 (Benitoite-EDT
interface, sections Lower and raise waves, Queue and pop order, Concurrent
requests and Control reset alone). It reads ID version 0x02 as revision 1.2
does, so software cannot tell the two apart by the ID. Both parts of the
main line are new layouts with the outline, pins, pin order and supply
straps of releases 1.1 and 1.2, which the flow takes from its pin plan.


Scan and test
-------------

The block is full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``,
with 2078 or 2079 flops each (16,625 in all) on the 125 MHz part. Both ends of every chain are
on the west edge. The SRAMs are outside the chains and their BIST inputs are
tied off inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Use
   * - Functional
     - 0, 0
     - ``clk`` at 125 MHz. ``scan_out`` shows the last flop of each chain
       and carries no meaning.
   * - Shift
     - 1, 1
     - ``clk`` carries the 20 MHz shift clock. Every clock gate is open, so
       ``ctrl_clk`` runs with ``clk``, and the reset synchronizers are
       bypassed.

The SoC must hold ``scan_en`` and ``scan_mode`` low in functional
operation. One load of the chains takes 2079 shift cycles (104 us).


Timing model
------------

Each Liberty view is written in a session that holds only that corner's
Liberty files, with that corner's SPEF read and the functional constraints
without their driving cells. The model then does not count the driver of a
port into its arcs, since the SoC's own driver is timed at the top. The
fast corner uses the kit's SRAM views at -55 C with the cells at -40 C,
as the block's own timing does.

The model contains the setup and hold checks of every input that reaches a
register, the clock-to-output arcs of every output, the clock tree paths and
the minimum period and pulse width of ``clk``. Its setup and hold checks and
its minimum period include the block's 5% derates. Its clock tree and
clock-to-output arcs came out the same without them, so the SoC's derates
apply to those arcs as to its own cells.

The model does not cover the following:

- Shift mode. Only the functional constraints were loaded.
- The divided control clock. ``ctrl_clk`` is not a pin of the model, so the
  AXI4-Lite ports and ``irq`` are timed against every rising edge of
  ``clk``. Paths between the SoC's control clock and these ports must be
  given two ``clk`` cycles at the SoC, with a multicycle path of 2 for setup
  and 1 for hold.
- Paths inside the block, other than through the minimum period.
- Inputs without arcs. These are the unread inputs (``upd_data[31:16]``,
  ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:28]``)
  and ``scan_en`` and ``scan_mode``, which the functional constraints hold
  at 0.
- Crosstalk and the effect of IR drop on delay.

For flat timing of the SoC, the routed netlist is read with each corner's
SPEF (``read_spef -path`` with the instance name).


Parasitics and constraints
--------------------------

The kit's extraction rules for OpenROAD hold one nominal model. The typical
SPEF is that extraction, and the slow and fast SPEFs are the same parasitics
with the capacitance scaled by 1.12 and 0.88, the spread that sign-off takes
for this kit. Resistance is the same at every corner. The flow's wire
estimates overwrite the via resistance in the database, so each cut layer
takes its resistance from the kit's technology LEF again before extraction.
Against sign-off's own extraction of the same layout, the typical SPEF of
the 1.1 layout had 1.7% more net capacitance in total and the same
resistance within 0.5%. That comparison was not repeated on the present
layouts.

``benitoite_edt.sdc`` is the block's functional constraints as written back
by ``write_sdc`` from a session on the final database, with the slow SPEF
read. The source constraints search the routed tree for the register
nearest the mean clock arrival, with procedures that the sign-off
installation provides. The written file names that register directly and
reads without them, and the hierarchy fallbacks of the source are resolved to
the flat names. Read into the same session, both files gave the same worst
setup and hold slack.


150 MHz grade
-------------

The 150 MHz grade is a second layout of the same block, ``benitoite_edt``,
timed at 6.667 ns. It is a drop-in for the 125 MHz part: outline, ports, pin
layers, shapes, positions and order, supply straps and feed points are those
of the 125 MHz part, and ``make PART=150 handoff`` compares its abstract with
that part's pin by pin. Its views are built into ``build/handoff150``
under the same file names. The registers and ID read as in the 125 MHz part
(ID 0xED7B0202), so software cannot tell the two parts apart. The grade
carries its own spare cells, placed by the same rules.

Clocks
~~~~~~

``clk`` runs at 150 MHz and ``ctrl_clk`` at 75 MHz. The rule for
``ctrl_phase`` is unchanged, so the SoC's control clock for this block runs
at 75 MHz.

The block's registers are clocked later than in the 125 MHz part and its SRAMs
earlier, since the grade's tree feeds each SRAM about 1.1 to 1.4 ns ahead
of the registers that capture its reads. The SoC tree must reach the ``clk``
pin ahead of the SoC's registers on the other side of the ports by the
block's register insertion, which the table gives from sign-off's clock
arrival (mean over the block's registers on the record run's parasitics, by
``make PART=150 clock-targets``) and from the timing model.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slow
     - typical
     - fast
   * - Mean register arrival, grade
     - 2.452 ns
     - not measured
     - 1.084 ns
   * - Clock tree path, min, grade
     - 0.948 ns
     - 0.621 ns
     - 0.438 ns
   * - Clock tree path, max, grade
     - 2.416 ns
     - 1.557 ns
     - 1.077 ns
   * - Minimum period of the model, grade
     - 6.446 ns
     - 4.060 ns
     - 2.742 ns
   * - Clock tree path, min and max, 125 MHz part
     - 1.492, 2.168 ns
     - 0.956, 1.394 ns
     - 0.662, 0.966 ns

The clock tree paths are those of the timing model at zero input slew.

Port timing
~~~~~~~~~~~

The port budgets are the same delays in nanoseconds as for the 125 MHz part
(section Port budgets), counted from the mean register arrival, so the SoC
keeps the same time outside the block: 3.6 ns on ``upd_*``, 3.2 ns on
``pl_*`` and 8.0 ns on the control ports. The block's side of each path
shrinks with the period, by 1.333 ns on ``clk`` and 2.666 ns on
``ctrl_clk``, and the timing model holds it.

Power
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, on the workload at the typical corner
     - 125 MHz part
     - Grade, 150 MHz
   * - Total power
     - 133.7 mW
     - 172.7 mW
   * - Static IR drop, VDD and VSS
     - 0.29%, 0.28%
     - 0.40%, 0.36%

The SoC's grid must allow for the grade's higher current at the same feed
points.


Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Metal density
     - No DRC run of the present layouts checks density, as the sign-off
       configuration leaves the kit's density rules out.
   * - Revision in the ID
     - The main line reads ID version 0x02 as revision 1.2 does, although it
       mends four faults, so software cannot tell the two apart.
   * - Extra DRC rules
     - Not run on the grade's layout, and three of six parts run on the
       125 MHz layout, with no marker.
