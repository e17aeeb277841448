Benitoite-EDT flow
==================

The flow takes a block from RTL to a signed-off GDS on IHP SG13G2 with one
script a stage and a checkpoint after each, driven by make. It was brought up
on Benitoite-EDT and is meant to be taken over by the next block of the SoC.
The tools that run each step are named in ``tools/README.rst``, and only
``tools/`` changes with them.

Stages
------

Every stage reads the checkpoint of the one before it and writes its own
database and DEF into ``build/flow``. A stage runs again only when the
content of its inputs or the value of one of its settings changes, which a
hash per stage in ``build/flow/hash`` records.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Stage
     - Checkpoint
     - Work
   * - technology set-up
     - ``tech/``
     - layers, tracks, cell lists and wire values from the installed kit
   * - synthesis
     - ``synth/benitoite_edt.v``
     - the RTL of ``design.json`` at the slow corner
   * - floorplan
     - ``1_floorplan``
     - outline, macro rows, halos, pins by edge
   * - scan swap
     - ``2_scan_swap``
     - every flop replaced by its scan twin
   * - power grid
     - ``3_grid``
     - rails, straps, macro grid, Metal5 keep-out over the macros
   * - global placement
     - ``4_global_place``
     - timing- and routability-driven placement, SRAM captures at their pins
   * - scan stitching
     - ``5_scan_stitch``
     - chains ordered by location
   * - spare cells
     - ``5_spare_cells``
     - spare groups on a lattice over the channel, locked
   * - detailed placement
     - ``6_place``
     - legal placement, repair to the placement margin
   * - clock tree
     - ``7_cts``
     - port buffers, tree, SRAM clock lead, repair to the clock tree margin
   * - global routing
     - ``8_global_route``
     - routing, repair to the global-route margin, antenna diodes
   * - detailed routing
     - ``9_route``
     - routing, repair on extracted loads, fill, antenna rounds
   * - post-route clock changes
     - ``10_eco``
     - SRAM leads and register skew held to the plan's budgets on the
       extracted block, repair of any slack or limit miss, incremental
       routing
   * - final
     - ``final``
     - DEF, netlist and the flow's own extraction
   * - GDS
     - ``final.gds``
     - the kit's cell and SRAM layouts merged in

``make final gds`` runs them all, and ``make signoff`` runs them and then
the sign-off. ``make handoff`` writes the
views for chip integration.

Revisions and metal-only changes
--------------------------------

The RTL and bench in ``rtl/`` and ``tb/`` are the main line, the RTL of
the 125 MHz part. The 150 MHz grade has the same bench, and its RTL is
the main line with the grade's timing changes of ``grade/rtl.patch``
applied. ``make grade-source`` writes that copy into
``build/part150/source``, together with ``build/part150/design.json``,
the grade's design file ``design_150.json`` with the copied paths, which the
grade's sign-off configuration reads. A change to the grade's RTL is made
in that copy, and ``make grade-patch`` writes the patch anew from it. A
change to the main line is made in ``rtl/`` and carried into the grade's
copy by hand where the patch no longer applies.
``signoff/benitoite_edt.toml`` signs off the 125 MHz part and
``signoff/benitoite_edt_150.toml`` the grade. Earlier releases are built
from their own commits (see the README).

The flow builds one part at a time, chosen by ``PART``: ``PART=125`` (the
default) builds the 125 MHz part in ``build/flow`` with ``flow/config.mk``
and ``constraints/func.sdc``, and ``PART=150`` builds the grade in
``build/flow150`` with ``flow/config_150.mk`` on top and the flow's
constraints ``constraints/flow_150.sdc``. These read the grade's sign-off
constraints ``constraints/func_150.sdc`` and, until the clock tree is built,
give each SRAM clock pin the planned lead over its capture registers, and
each clock gate's clock pin its lead over the registers behind it, as clock
latency. Once the clock tree is built they take those latencies off again:
a latency left on a pin keeps the clock ideal from that pin on, and the tree
stage reads the constraints before and after building the tree.

A script in ``flow/scripts/grade`` takes the place of the stage script of the
same name for the grade. The grade's clock tree stage builds a trunk along the
channel, a tree for each column, shared leaves for the port registers and a
branch for each macro and clock gate, and builds the SRAM leads itself. Its
budgets stand in ``flow/clock_targets_150.toml``, which gives each macro type
its own lead window and a bound on the slew at its clock pins. ``make PART=150
clock-targets-cts`` and ``make PART=150 clock-targets-global-route`` check them
on the flow's own estimates after those stages.

The pins are frozen with the outline. Both parts take every signal pin's
layer, shape and place from the pin plan ``flow/pin_plan.tcl``
(``PIN_PLAN``), which ``flow/scripts/pin_plan.py`` wrote from the 1.1
floorplan, so that a new netlist cannot move them and each layout drops into
the place of releases 1.1 and 1.2. The pin placer, which follows the
netlist, runs only when ``PIN_PLAN`` is empty. The grade's frozen table in
sign-off holds its pins to the 125 MHz layout. The grade's post-route clock stage
is the shared one with ``ECO_SRAM_FEEDS`` set to 0: it keeps each macro
type to its own window, and trims a lead at the capture registers rather
than adding a clock feed to the macro. The tree's hand-built nets are
renamed apart from their driving cells before the stage ends, since a
Verilog netlist cannot give a net and an instance one name.
The grade's global-route stage repairs no hold. Its estimate gives the
tree's nets with the non-default rule too much capacitance and so clocks the
port registers late. Hold is repaired by the tree stage and, where any check
fails on the extracted wires, by the post-route stage.

A metal-only change keeps every cell of the base where it is and changes
wires and vias only, with the spare cells (plan, section Spare cells) taking
the new logic. Revision 1.2 was made this way from the 1.1 layout, and its
scripts (``flow/metal_fix.mk``, the ``metal_fix`` stage scripts,
``eco/rtl.patch`` and ``signoff/benitoite_edt_rev12.toml``) stay in the tree
outside the build. They run at commit ab5def1, where make includes them and
the main line is revision 1.2, and a later change starts from them. ``make
metal-fix metal-fix-gds`` runs it into ``build/eco``:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Step
     - Output
     - Work
   * - synthesis
     - ``synth/benitoite_edt.v``
     - the patched RTL, with the base's script and settings
   * - patch
     - ``patch/patch.json``, ``patch/patch.txt``
     - registers whose next state differs from the base (by simulation of
       both netlists), and for each a small function over nets of the base
       layout, mapped onto the spare cell types
   * - spares and routing
     - ``metal_fix_edit.def``, ``metal_fix_routed.def``
     - each new gate and flop on the nearest suitable free spare, new flops
       clocked from a nearby leaf of their register's clock and stitched
       into a chain, nets that lose a pin cut back on the lower layers,
       changed nets routed on Metal1 to Metal3 with every other net held
   * - splice and check
     - ``metal_fix.def``
     - the routed nets put into the edited layout, branches joined to the
       wires that they were added to, and the joined wiring checked for
       router faults and antenna ratios; rounds until it has none
   * - final
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - router, wiring and antenna checks of the joined wiring, extraction,
       timing reports
   * - GDS
     - ``final.gds``
     - as for the base

No repair, resizing, placement or clock tree step runs. The patch is found by
the script, not written by hand, and sign-off proves it: ``equiv`` compares the
changed layout with the synthesized revision, and ``frozen`` with the base's
final DEF. The reports ``metal_fix_spares.txt`` (each spare, its function and
nets, the clock leaf and chain link of each used flop),
``metal_fix_rerouted_nets.txt`` and ``metal_fix_branches.txt`` in
``build/eco/reports`` record what a change used.

The router moves other nets' wires to make way, whatever their dont_touch or
wire type, so the routing session holds every net that the change does not
touch as special wiring of its own shapes. A net that gains a pin keeps its
wires, and its new pins are joined by a branch net that ends on the old pin
nearest to them. A net that loses a pin and has no wires above Metal3 is
routed anew. One with wires above Metal3 is cut back instead
(``flow/scripts/metal_fix_cut.py``): the shapes on the lost pin, and from
there each dangling shape on Metal1 to Metal3 and Via1 to Via2, are taken
away back to the branch point, and a Metal3 landing under a Via3 stays. If
what is left still joins two pins, the net keeps it and takes branches like a
net that gained pins. If it joins fewer, it is cut from its last pin too: the
net is routed anew, and its wires above Metal3, with their landings, stay in
place. While the changed nets are routed and checked, they are held as
special wiring of a net without pins (``metal_fix_floating_N``). The final
step (``metal_fix_final.tcl``) puts them back on the net itself and joins them
to its new route with one of the vias that the cut took away from under them,
where the new route's metal lies under that via's place; the via's lower
enclosure is filled out to the route's shape there, so that the two leave no
notch. A piece that no such via joins stops the stage. So no mask above Via2
changes, every wire on the held layers keeps its net, as sign-off's
``frozen`` check compares them, and no metal is left without a pin, which
the router's extraction refuses. Two other forms were tried and failed
(run record Metal-only change): special wiring of a net of its own fails
``frozen``, and a plain net without pins gets an empty connection section in
sign-off's extracted SPEF, which its timing can't read. The router's check
lists the free ends of kept wires on a cut or rejoined net as dead ends, and
its wiring check as wiring faults, not as violations; ``scripts/check_route.py``
counts them apart with ``--markers`` and ``--cut-nets``.

Spares whose pins lie under other wires are taken last. Each round is judged
on the joined wiring, not on the route: the router's report names no net for
held wiring, so a branch meeting its own net's old via can't be told there
from a fault with another net, and most such meetings go away when the join
keeps one via. The check of the joined layout (``metal_fix_check.tcl``) runs
the router's rule check and the antenna check, since a long branch adds metal
to the gates it reaches and the change may add no diode. A round with a fault
or an antenna violation is run again with the used spares and anchor pins
beside it avoided, up to ``METAL_FIX_ROUNDS``.

Technology set-up
-----------------

``flow/tech/setup.py`` writes the set-up into ``build/flow/tech`` at build
time from the kit under ``$PDK_ROOT/ihp-sg13g2`` and the reference flow's
platform under ``$FLOW_HOME``. Nothing of the kit is copied into the project.
It may only tighten the kit. A cell that the kit marks ``dont_use`` stays
out, routing stays within the layers of the technology LEF, and a wire factor
below 1 is held at 1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tech.tcl``, ``tech.mk``
     - LEFs, Liberty files per corner, site, signal layers and the cell
       lists for the layout scripts and for make
   * - ``tracks.tcl``
     - tracks at the cells' pin grid, 0.48 um across and 0.42 um up on
       Metal1 to Metal5
   * - ``rc.tcl``, ``rc.txt``
     - per-layer and per-via resistance and capacitance for the estimates
       before routing, with the calibration applied
   * - ``cells.txt``
     - every cell of the library in exactly one list, with its reason
   * - ``usable.txt``, ``dont_use.txt``, ``not_mapped.txt``
     - cells that synthesis may map to, cells barred with their reasons,
       and cells that only later steps place (scan flops, clock gate,
       delay cells, ties, fill, antenna diode)
   * - ``clock_buffers.txt``, ``hold_cells.txt``, ``scan_twins.txt``
     - the tree's buffers, the hold-fixing cells and the scan twin of each
       flop

The set-up stops if an input capacitance range of the kit's cell library
fails to enclose the value in the reference flow's copy, with which the
sign-off command times the cells (Benitoite-EDT parasitic correlation,
section Cell library versions). The spare cells stand in a list of their
own, ``spare.txt``.

Cells are barred for having no layout view, for being marked ``dont_use``
in the kit, for being a latch or flop without a scan twin (every storage
cell must sit on a chain), and for being a decap cell, whose Metal1 breaks
rule M1.b beside other cells. The final netlist holds no instance outside
these lists.

The wire values before routing are the platform's, with Metal1's
capacitance from the kit's technology LEF, scaled by the factors in
``flow/tech/rc_calibration.json``. That file is generated by
``make calibration`` from a routed block against its sign-off extraction,
and says so. The factors of Benitoite-EDT and how they were measured are in
the Benitoite-EDT parasitic correlation.

Settings
--------

``flow/config.mk`` holds every setting, grouped by stage. The next block
gives its own values for the settings below, and keeps the others.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - The block gives
     - Why
   * - ``DIE_WIDTH``, ``DIE_HEIGHT``, ``CORE_UTILIZATION``,
       ``ASPECT_RATIO``
     - The outline follows the block's cell area and shape and is frozen at
       its RTL freeze.
   * - ``MACRO_HALO``, ``MACRO_GAP_MIN``, ``PIN_WINDOW``
     - The floorplan script places this block's two macro rows and pin
       windows. A block with other macros or neighbors needs its own
       ``floorplan.tcl`` written from its data flow.
   * - ``SCAN_CHAINS``, ``SCAN_NOT_LAST``
     - The chain count follows the tester's pins, and no chain may end on a
       synchronizer's first stage.
   * - ``SRAM_CLOCK_LEAD``, ``SRAM_CLOCK_LEAD_TOLERANCE``
     - The lead follows the SRAM's read time against the period.
   * - ``flow/clock_targets.toml``
     - The clock tree budgets of the block's plan, which the post-route
       stage holds and ``make clock-targets`` checks.
   * - ``SPARE_MIX``, ``SPARE_PITCH``, ``SPARE_REGIONS``
     - The spares follow the kind of fix the block expects and where its
       control logic lies.
   * - ``SETUP_MARGIN_*``
     - Measured again with ``make margins`` once the block first routes.
   * - ``rc_calibration.json``
     - Fitted again with ``make calibration`` once the block first routes,
       and checked with ``make correlation``.
   * - ``IR_SHARE_PCT``
     - The block's share of the SoC's IR budget, agreed with the SoC.
   * - Macro pin names in the scripts
     - ``global_place.tcl`` moves the SRAM capture registers by the macros'
       pin names (``*DOUT*``), and ``clock_tree.tcl`` hangs each macro by its
       clock pins (``A_CLK``, ``B_CLK``). Other macros need their pin names.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - The block keeps
     - Why
   * - ``CTS_CLUSTER_SIZE`` of 8
     - The kit's Liberty limits fanout to 8, on clock nets too.
   * - ``CTS_BUF_DISTANCE``, ``CTS_MAX_SKEW``
     - Buffers every 500 um keep a long trunk shallow. The tree builder spends
       skew on timing unless it is bounded.
   * - ``HOLD_MARGIN`` of 0.1 ns
     - Hold into the SRAM inputs needs it at the fast corner.
   * - ``LAYER_ADJUSTMENTS``, ``PLACE_DENSITY``
     - Derived for a channel about half filled by cells (run record
       Global-route congestion). A denser block measures them again at
       global route.
   * - ``RAIL_WIDTH``, ``TM1_*``, ``TM2_*``, ``M5_*``
     - The grid of the kit's cell rows, the SRAMs' Metal4 supply pins and
       TopMetal2 supply pins.
   * - ``SLEW_MARGIN``, ``CAP_MARGIN``, ``ANTENNA_MARGIN``
     - Margins on the kit's limits for the repairs.
   * - ``RCX_RULES``
     - The kit's only extraction rules, which sign-off uses too.
   * - ``ECO_*``
     - The guard covers the step from the flow's extraction and cell
       library to sign-off's, and the other values the prediction error
       and the reach of a clock change, measured on this block.
   * - ``METAL_FIX_*``
     - The spare cell types, the layers that a metal-only change may use,
       the fanout limit of a tapped net, the cost of a spare whose pins lie
       under other wires, and the router's iterations and rounds.

Constraints stand in ``constraints/``, one file a mode, and a block writes
its own from its interface. ``design.json`` names the top, the RTL files,
clocks and resets, and the bench runs. The sign-off configuration in
``signoff/`` names the files that the flow writes, the modes, the scan ports,
the reset crossings, the port budgets and the IR feed points.
