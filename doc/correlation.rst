Benitoite-EDT parasitic correlation
===================================

Until detailed routing the flow times the block on estimated parasitics.
Placement and the clock tree estimate each net from where its pins stand, and
global routing estimates it from the global routes with one resistance and
capacitance per unit length for each signal layer and one resistance for each
via layer. The technology set-up takes these values from the reference flow's
platform for the kit (the capacitance of Metal1 from the kit's technology LEF)
and multiplies them by the factors in ``flow/tech/rc_calibration.json``.
This record holds the measurement behind those factors, the correlation that
the specification asks for (arrivals within 5% and net capacitance within 10%
per layer), and the slack drops from which the stage setup margins in the
Benitoite-EDT plan (section Stage setup margins) are set.


Method
------

``scripts/correlate.py`` times each stage in a session of its own with the
layout tool that ``PNR_RUN`` names, on 4 threads and one session at a time.
Every session reads the libraries of the sign-off's slow timing (the
platform's copy of the cell library and the kit's SRAM views),
``constraints/func.sdc`` with its 5% derates and ``scan_en`` held at 0, and
one corner.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 42

   * - Stage
     - Database
     - Clocks
     - Parasitics
   * - synthesis
     - synthesized netlist
     - ideal
     - none
   * - placement
     - ``6_place.odb``
     - ideal
     - ``estimate_parasitics -placement``
   * - clock tree
     - ``7_cts.odb``
     - propagated
     - ``estimate_parasitics -placement``
   * - global route
     - ``8_global_route.odb``
     - propagated
     - ``estimate_parasitics -global_routing``
   * - sign-off
     - ``final.odb``
     - propagated
     - the sign-off's slow SPEF

The endpoints are the 200 setup checks with the least slack at sign-off. The
arrival error of an endpoint is its data arrival at global route (launch clock
latency included) less its arrival at sign-off, over the latter.

For the capacitance per layer, each net is counted under the layer that
carries most of its global-route length. The estimate is run once more for
each layer alone and once for the vias alone, with every other value set to
1e-12, because a value of 0 falls back to the value set for all corners. The
parts add up to the whole estimate within 1e-5 of each net's capacitance and
0.1% of the resistance in all. The estimated and extracted capacitance of the
nets of a layer are summed and compared. Grouping by the routed layer was
tried first, but there the router's choice of layer differs from the global
route's, and a group of nets routed on Metal1 is estimated mostly on Metal3
(58% of its capacitance), so no factor on a layer can correct it. The report
gives that grouping as well, without a bar.

``check`` fails when an endpoint is missing at global route, when fewer than
200 endpoints exist at sign-off, when an arrival or a layer misses its bar,
when a layer has no net on both sides, when more than 1% of the nets are on
one side only, or when more than 1% of the extracted nets are missing from the
routed DEF, which means that the extraction is of another layout. It writes
``arrivals.csv``, ``layers.csv``, ``check.json`` and ``check.rst`` into its
output folder. It was seen to fail on two bad inputs. With the 12,884 nets of
the Metal5 group taken out of the sign-off SPEF, Metal5 had no net on both
sides and 88 arrivals were beyond 5%. With the SPEF of one layout against the
other, 10,130 extracted nets were missing from the routed DEF and all 200
arrivals were beyond 5%.

``calibrate`` writes the set-up's values without any calibration, runs the
split estimate on them and fits the factors:

- Capacitance: one equation for each group of nets, estimate equal to
  extraction, solved by least squares on the relative error.
- Resistance: least squares net by net, with one factor for each signal layer
  and one for all vias, since no grouping tells vias from wires.

No factor may fall below 1, because the set-up may only tighten the kit. The
lowest factor below 1 is held at 1 and the others are fitted again, until
none is below 1. The technology set-up clamps any factor below 1 that it
reads to 1, and says so in its output and in ``rc.txt``.

The calibrated values hold at every corner. Values for the slow corner alone
were tried first. With other values at the fast corner than at the slow one,
the estimate changes its wire model, and a session with both corners, as the
flow runs, estimated 1,743 pF at the slow corner, where one set of values
gives the 1,588 pF that was correlated. With one set of values, the fast-corner
estimate holds 28% more capacitance than the sign-off's fast extraction
(7% uncalibrated), and hold before routing is not correlated.

``margins`` times all five stages and gives, for each stage, the drop of every
endpoint, which is its slack at the stage less its slack at sign-off.


Run
---

Measured on 2026-12-23 on the layout of commit ``daae12b`` (the routed
``final.def`` of 2026-12-22 22:26), against the slow SPEF of the whole
sign-off run of 22:34. The DEF that sign-off extracted is the same file byte
for byte. It has 133,793 nets and the SPEF 133,596, and every SPEF net is in
the DEF. The 197 nets that the SPEF lacks drive no load
(``clknet_leaf_10_clk`` and others). The sign-off session of the script
reproduces the sign-off timer's slack on the 200 endpoints within 4 ps
(mean 1 ps), and picks the same 200.

.. code-block:: sh

   python3 scripts/correlate.py check      # PNR_RUN from tools/tools.mk
   python3 scripts/correlate.py calibrate --write flow/tech/rc_calibration.json --layout COMMIT
   python3 scripts/correlate.py margins


Results
-------

Arrivals at the 200 endpoints, with the uncalibrated values and with the
calibration:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Estimate
     - Within 5%
     - Worst error
     - Mean error
     - Worst slack (ns)
   * - uncalibrated
     - 148 of 200
     - -17.93%
     - -2.65%
     - +0.845
   * - calibrated
     - 198 of 200
     - -5.34%
     - +1.04%
     - +0.607
   * - sign-off
     -
     -
     -
     - +0.571

Net capacitance by layer (estimate over extraction, nets grouped by their
longest global-route layer):

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Layer
     - Nets
     - Extracted (pF)
     - Uncalibrated
     - Calibrated
   * - Metal1
     - 1,689
     - 3.49
     - 0.455
     - 0.996
   * - Metal2
     - 40,100
     - 185.11
     - 1.004
     - 1.045
   * - Metal3
     - 63,519
     - 403.47
     - 0.972
     - 1.017
   * - Metal4
     - 15,404
     - 330.34
     - 0.937
     - 1.005
   * - Metal5
     - 12,884
     - 650.42
     - 0.673
     - 0.997

Over all nets the estimate held 0.844 of the extracted capacitance and 0.542
of the resistance uncalibrated, and 1.009 and 0.988 calibrated.

Factors fitted on this layout:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - C free fit
     - C factor
     - R free fit
     - R factor
   * - Metal1
     - 3.195
     - 3.143
     - 0.104
     - 1
   * - Metal2
     - 0.933
     - 1
     - 0.358
     - 1
   * - Metal3
     - 0.992
     - 1
     - 0.486
     - 1
   * - Metal4
     - 1.000
     - 1
     - 0.920
     - 1
   * - Metal5
     - 1.863
     - 1.845
     - 0.834
     - 1
   * - Via1 to Via4
     -
     -
     - 7.631
     - 5.564

The uncalibrated capacitance of Metal5 (8.57e-5 pF/um) is about half of what
extraction gives, and that is where the long nets lose. On
``gen_lane[1].u_lane.eval_neighbor[79]``, a flop output routed over 810 um,
mostly on Metal3 and Metal5, global route estimated 95.3 fF and extraction
gave 172.2 fF. Calibrated, the estimate is 164.2 fF. The uncalibrated via
resistance is 2 ohm a cut, where the kit's technology LEF and the sign-off
extraction take 20 ohm. The layers' resistance per unit length is already
above extraction, so the vias take a factor of 5.56 rather than the 7.63 that
a free fit gives.

Two endpoints stay outside 5%. At ``gen_lane[1].u_lane.select_near[60]``
(-5.34%) the path ends in ``gen_lane[1].u_lane._12835_``, driven by an
``sg13g2_a21o_1`` over 881 um of mostly Metal5. Its extracted capacitance of
216.8 fF is more per unit length than the layer's mean, and the estimate
gives 171.7 fF. At ``gen_lane[0].u_lane.write_stage_data[232]`` (+5.27%)
the launch clock arrives 0.134 ns later than at sign-off, and the loads along
the data path are up to 27% above extraction (105 fF against 83 fF on
``remap40880/X``). No choice of factors tried brought both inside. With
nearly the same capacitance factors, the errors spread from -5.6% to +4.7%
with the via factor at 1 and from -4.7% to +6.3% with it at 10, which is
wider than the 10% window in both cases.

The same factors were checked on a second layout, built at 01:12 from a
working tree after commit ``fe0e898`` (the frozen die, with later placement
and routing settings), against the slow SPEF of a partial sign-off run of
01:14. There both bars are met:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Estimate
     - Within 5%
     - Worst error
     - Mean error
     - Worst layer
   * - uncalibrated
     - 171 of 200
     - -17.97%
     - -1.26%
     - Metal1 0.456
   * - calibrated
     - 200 of 200
     - +4.21%
     - +1.85%
     - Metal2 1.043

Fitted on the second layout alone, the factors come out as Metal1 3.172,
Metal4 1.005, Metal5 1.889 and vias 5.390, with the other layers at 1.

The flow was then rebuilt with the calibration and the stage margins, and
with the clock tree of commit ``2f693ca``. On that layout, the release
layout, the check was run against the slow SPEF of its own sign-off run
(``make correlation``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Estimate
     - Within 5%
     - Worst error
     - Mean error
     - Layers, estimate over extraction
   * - calibrated
     - 200 of 200
     - +2.12%
     - +1.63%
     - 0.944 (Metal1) to 1.049 (Metal2)

Worst slack on the 200 endpoints was +0.707 ns at global route and +0.670 ns
at sign-off.

Release 1.1 adds the spare cells and the post-route clock stage, which
changes SRAM and register clocks after global routing, where the estimate
cannot see it. On its layout (commit ``8ce8af4``), against the slow SPEF of
its record run, the same check gave:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Estimate
     - Within 5%
     - Worst error
     - Mean error
     - Layers, estimate over extraction
   * - calibrated
     - 200 of 200
     - +3.97%
     - +2.43%
     - 0.960 (Metal1) to 1.046 (Metal2)

Worst slack on the 200 endpoints was +0.686 ns at global route and +0.764 ns
at sign-off. The mean error rose from +1.63% to +2.43%. The largest errors
are on the reads of banks 3, 7, 6 and 1 (means +3.89%, +3.54%, +3.44% and
+3.10%), whose SRAM clocks the post-route stage moved earlier, against
+1.7% to +2.0% on the banks that it left alone.


Stage slack drops
-----------------

Drops on the 200 endpoints, in ns, with the calibrated values. The drop is
the slack at the stage less the slack at sign-off, so a positive drop is
slack that the later stages lose.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - Worst, first layout
     - Mean, first layout
     - Worst, second layout
     - Mean, second layout
   * - synthesis
     - 4.188
     - 0.717
     - 4.454
     - 0.458
   * - placement
     - 1.436
     - -0.068
     - 0.980
     - -0.194
   * - clock tree
     - 1.165
     - 0.150
     - 0.974
     - 0.084
   * - global route
     - 0.578
     - 0.052
     - 0.553
     - 0.031

On the layout of commit ``2f693ca`` the 200 worst endpoints are mostly the
read paths of the bank SRAMs, and the drops are far smaller: worst 0.137 at
synthesis, -0.029 at placement, 0.075 at the clock tree and 0.049 at global
route (means -0.061, -0.220, -0.006 and 0.011). The margins, taken from the
two earlier layouts, cover them.

On the layout of release 1.1 (commit ``8ce8af4``, ``make margins`` against
its record run) the worst drops are 3.989 ns at synthesis, 1.071 at
placement, 1.034 at the clock tree and 0.468 at global route (means -0.048,
-0.250, -0.053 and -0.053), all within the margins of 4.5, 1.45, 1.2 and
0.6 ns.

Uncalibrated, the worst drop at global route on the first layout was
1.499 ns (mean 0.199). At synthesis the largest drops fall on
``gen_lane[1].u_lane.select_near`` and ``u_update_in.new_word``. The path of
``select_near[60]`` carries the 881 um net named above, which timing without
wires cannot see. At placement the largest is on
``u_bank_xbar.bank_addr[14]``, at the clock tree on
``gen_lane[1].u_lane.write_stage_data[207]`` and at global route on
``gen_lane[1].u_lane.select_near[60]`` (first layout).


Cell library versions
---------------------

The flow's stages time the standard cells with the kit's own Liberty, which
the technology set-up takes from the installed kit (``libs_slow`` and
``libs_fast``). The sign-off command times them with the reference flow
platform's copy, which is an older revision, as its timing script for each
corner names. Both read the same SRAM views. The sign-off's 512x64 view is
its own copy of the platform's file, in which the ``max_capacitance`` of one
pin, written there as a string, is rewritten as a number. The copy is then
the kit's file byte for byte. The 512x32 view is the kit's file in both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - View
     - Flow
     - Sign-off
     - Timing content
   * - cell library, slow and fast
     - kit, revision 0.1.4 (4 Nov 2025)
     - platform, revision 0.1.3 (13 Jun 2025)
     - differs
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - kit, revision 1.0.4
     - sign-off's copy of the platform's file
     - the same file
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - kit, revision 1.0.0
     - kit, revision 1.0.0
     - the same file

The two cell libraries hold the same 84 cells with the same timing arcs.
Their delay tables differ by at most 4.2 ps at the slow corner and 1.5 ps
at the fast corner, and their slew tables by at most 14.7 and 6.6 ps, in six
cells that the block uses and four flops that it does not. Their check
tables change only in those flops. The change that matters is the input
capacitance. Each input pin has a capacitance range for each edge, and the
timer loads a net with the top of the range on late paths and with the
bottom on early ones. In revision 0.1.3 both ends of every range are the
same value. Revision 0.1.4 widens 392 of the 412 ranges, in 75 of the 84
cells. On the 55 cells with inputs that the block uses (the antenna diode
aside), the highest end of a cell's ranges lies 5% to 65% above the edge's
value, with a median of 13% at the slow corner and 17% at the fast corner,
and the lowest end lies 5% to 41% below it (medians 13% and 15%). The
headers carry no notes beyond revision and date, and the library's release
notes (Changes for Release, Rev0.1.4) say only that the Liberty models were
characterized again.

The ranges alone account for the difference. With both ends of every range
set to the edge's value, in copies of the kit's two files given to
``liberty`` through a ``tech.tcl`` of their own (``--tech``), all 34,646
endpoints of either check timed within 0.6 ps of the sign-off's views.

The kit's views are pessimistic at every endpoint, for setup and for hold.
This was measured on 2026-12-23 on the release layout (commit ``2f693ca``,
routed ``final.odb`` of 02:32), against the SPEFs and timing scripts of the
sign-off run of 02:36 on commit ``934e26d``. The table gives the slack with
the kit's views less the slack with the sign-off's views, in ns, so a
negative figure is slack that the kit's views take away. The worst
endpoints are the 200 with the least slack under the sign-off's views, and
the most changed are the 200 whose slack falls most.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Setup, worst
     - Setup, most changed
     - Hold, worst
     - Hold, most changed
   * - worst slack, sign-off's views
     - +0.670
     - +1.327
     - +0.048
     - +0.159
   * - worst slack, kit's views
     - +0.637
     - +1.033
     - +0.033
     - +0.122
   * - change, least
     - -0.004
     - -0.279
     - -0.006
     - -0.037
   * - change, 90th percentile
     - -0.006
     - -0.280
     - -0.007
     - -0.038
   * - change, median
     - -0.013
     - -0.293
     - -0.014
     - -0.041
   * - change, mean
     - -0.016
     - -0.293
     - -0.017
     - -0.044
   * - change, 10th percentile
     - -0.033
     - -0.304
     - -0.027
     - -0.053
   * - change, most
     - -0.034
     - -0.331
     - -0.033
     - -0.082
   * - endpoints that lose slack
     - 200
     - 200
     - 200
     - 200
   * - the same path under both
     - 200
     - 184
     - 191
     - 173

Over all 34,646 endpoints, setup slack falls by 0.001 to 0.331 ns (mean
0.079) and hold slack by 0.001 to 0.082 ns (mean 0.008). No endpoint gains.
192 of the 200 worst setup endpoints and 172 of the 200 worst hold endpoints
are the same under both views.

The 200 worst setup endpoints are all SRAM reads, with the macro's data
output wired straight to a read data register. Their loss is in the clock
tree. The launch clock arrives 16 ps later and the capture clock 22 ps
earlier on average, because each buffer of the tree drives the top of its
loads' ranges on the late path (0.4 to 0.9 ps more on ``sg13g2_buf_16`` and
``sg13g2_buf_8``) and the bottom on the early one. The reconvergence credit
gives 24 ps of that back where the two branches share the upper levels. The
macro's clock to output is 1 ps slower and the setup time 0.5 ps longer.

The 200 setup endpoints that change most are register paths through long
chains of small logic cells. There each ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_a22oi_1`` and ``sg13g2_inv_1`` is 7 to 10 ps slower on average (up
to 45 ps), and the data path cells make 0.269 of the 0.293 ns mean loss.

The 200 worst hold endpoints are register writes into the SRAMs (138, mean
-0.012 ns), register paths (53, mean -0.026) and output ports (9, mean
-0.024). Here too the clock tree makes most of the loss. The launch clock
arrives 16 ps earlier and the capture clock 12 ps later, and the credit
gives 15 ps back. The flops' clock to output is 2 ps faster, and the data
path cells and the hold times change by 1 ps or less on average. Among the
200 hold endpoints that change most, delay cells
(``sg13g2_dlygate4sd3_1``, 10 ps a cell) and inverters add to it.

Each check runs in a session of its own for each set of views, with the
sign-off's SPEF of its corner, ``constraints/func.sdc`` with its 5% derates,
propagated clocks, on-chip variation and the recovery, removal and gating
checks, as the sign-off's timing script sets them. At the register endpoints
of the worst sets, the session with the sign-off's views reproduces the
sign-off timer within 3.5 ps for setup and 0.7 ps for hold (means 0.6 and
0.1 ps). At ports the two differ by up to 83 ps at hold, because a port's
budget is measured from the reference register that the constraints pick
at the clock's mean arrival, and each timer picks its own. For ``clk`` the
sign-off picked ``u_regs.cycle_snapshot[24]``, the layout tool
``u_bank_xbar.bank_data[326]`` with the sign-off's views and
``u_queue.gen_bank[3].u_bank.free[40]`` with the kit's. On the long paths of
the most changed sets the two timers differ by up to 40 ps for setup and
20 ps for hold (means 0.6 and 2.1 ps).

The flow should go on timing with the kit's revision 0.1.4. The difference
comes from the capacitance ranges alone, which are the kit's own
characterization of the load that an input presents, and which make every
endpoint harder for setup and for hold. Taking the platform's copy instead
would drop them, and so loosen the kit, which the set-up may not do. The
sign-off's choice of views is the command's own. The flow's reports
therefore show up to 0.331 ns less setup slack and 0.082 ns less hold slack
than sign-off, and the stage margins err on the safe side. The correlation
sessions above keep the sign-off's views, since they measure against it.
Every input edge of the kit's views encloses the capacitance of the
platform's copy, except the rising ``RESET_B`` of ``sg13g2_sdfrbp_1`` and
``sg13g2_sdfrbp_2``, where the kit gives one value that lies 4.2% below the
copy (slow) and 0.8% and 5.7% above it (slow and fast). The block uses
neither cell.

.. code-block:: sh

   python3 scripts/correlate.py liberty    # PNR_RUN from tools/tools.mk

``liberty`` reads each corner's libraries and SPEF from the sign-off's timing
script and the flow's libraries from the set-up's ``tech.tcl``, runs the four
sessions, and then reports the paths to the chosen endpoints in four more.
The run takes about 30 s. It writes ``liberty.rst`` and, among others,
``endpoints.csv`` (every chosen endpoint with its slack, arrival and the
parts of its change), ``cells.csv`` (the change of each arc by cell) and
``libraries.csv`` (the two cell libraries compared cell by cell) into
``build/liberty_compare``. It fails when a file is missing, when a line of a
session's output, of the sign-off's results or of a Liberty file cannot be
read, when the parts of a path do not add up to its arrival and required
times, when a chosen endpoint has no path, and when the session with the
sign-off's views misses the sign-off timer at registers by more than 5 ps on
average on a set or 10 ps at one of the worst. It was seen to fail on three
bad inputs. With the scan shift constraints, the 200 worst setup endpoints
held no register to compare. With the typical SPEF in place of the slow one,
the most changed setup endpoints were 0.119 ns off the sign-off timer on
average, although the worst stayed within 9.8 ps. With the fast corner's
timing script missing, it stopped at once.


Limits of the measurement
-------------------------

- On the first layout the arrival bar is missed at 2 of 200 endpoints, by
  0.34 and 0.27 points. The capacitance bar is met on every layer of both
  layouts.
- Grouped by the routed layer, the Metal1 nets are estimated 32.5% above
  extraction when calibrated (12.2% uncalibrated). Their estimate
  lies mostly on Metal2 and Metal3, whose factors cannot go below 1.
- The calibrated estimate puts 18.9% more capacitance on the clock nets than
  extraction (2.7% uncalibrated), so register clock arrivals at
  global route are 0.135 ns late on average against sign-off. This makes the
  arrival errors lean positive. Launch and capture move together, so slack
  moves far less.
- The flow's stages read the kit's newer cell library, while sign-off reads
  the platform's copy (section Cell library versions). On the first layout,
  timed with the kit's library and the sign-off SPEF, the 200 endpoints lose
  0.008 to 0.298 ns (mean 0.063), and the worst slack is +0.312 ns rather
  than +0.571 ns. The drops above use the sign-off's library throughout, so
  a stage's own report shows less slack than these sessions, and the margins
  err on the safe side.
- The synthesis drop is measured on the netlist with no wires, not on the
  synthesis tool's own estimate of the layout.
- Only setup at the slow corner is correlated. Hold, the fast corner and the
  placement estimate (``set_wire_rc``) are not calibrated.
- With the margins as repair targets, placement ended at +0.48 ns and the
  clock tree at +0.66 ns, short of 1.45 and 1.2, because the repair stops
  where it finds no more to gain. Cell area after routing grew by 0.2%
  against a build with the single margin of 0.1 ns.
