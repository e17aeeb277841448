Global-route congestion
=======================

The routed block of commit a68a403 ended global routing with 443 gcell edges
over the derated capacity by 529 tracks (548 in the first pass), all near
(2.75, 0.52) mm, although detailed routing then closed with no violation. The
global router's report named the nets in the worst edges::

    violation type: Horizontal congestion
        srcs: net:gen_lane\[1\].u_lane.select_near\[107\] ... net:u_update_in._0576_ ...
        comment: capacity:19 usage:24 congestion:5
        bbox = (2851.2000, 511.2000) - (2858.4000, 518.4000) on Layer -

Lane 1's neighbor selection and the update unit's wide multiplexers were
placed on top of each other in the middle of the channel, and 350 of the 548
tracks were on Metal3. The picture shows the overflowing edges in red over
the macro rows (made by ``make congestion-map``):

.. image:: congestion_before.png
   :alt: overflow before, in the channel east of the pin windows

Every run below starts from the same netlist and stops at global routing. The
overflow is in tracks over the derated capacity, in the first pass and after
the repair that follows it. Slack is the flow's estimate at the slow corner
after that repair.

.. list-table::
   :header-rows: 1
   :widths: 8 13 27 22 15 15

   * - Run
     - Density
     - Unit regions
     - Reserve on Metal2, 3, 5
     - Overflow
     - WNS (ns)
   * - a68a403
     - 0.6
     - none
     - 0.65, 0.5, 0.15
     - 548, 529
     - +0.826
   * - A
     - 0.6
     - update unit north
     - 0.65, 0.5, 0.15
     - 1231, 1235
     - +0.792
   * - B
     - 0.6
     - update unit north, planner port south
     - 0.65, 0.5, 0.15
     - 1179, 1166
     - +0.811
   * - D
     - 0.6
     - update unit north, region at 0.35
     - 0.65, 0.5, 0.15
     - 314, 320
     - +0.489
   * - G
     - 0.45
     - update unit north, region at 0.35
     - 0.65, 0.5, 0.15
     - 300, 317
     - +0.654
   * - I
     - 0.5
     - both, regions at 0.35
     - 0.65, 0.5, 0.15
     - 1580, 1574
     - +0.673
   * - C
     - 0.5
     - none
     - 0.65, 0.5, 0.15
     - 135, 116
     - +0.712
   * - F
     - 0.45
     - none
     - 0.65, 0.5, 0.15
     - 135, 116
     - +0.712
   * - H
     - 0.5
     - none
     - 0.5, 0.35, 0.15
     - 8, 7
     - +0.835
   * - K
     - 0.5
     - none
     - 0.5, 0.3, 0.15
     - 3, 2
     - +0.835
   * - M
     - 0.5
     - none
     - 0.5, 0.3, 0.1
     - 0, 0
     - +0.837

The plan put ``edt_update_in`` under the north window and
``edt_planner_port`` over the south window. Both were held there by
inclusive regions that the floorplan script sized from the units' cell area
and centered on the pin windows it found (commit 02d83e8). Every such run
routed worse than free placement. The regions pack each unit and make all of
its buses to the lanes and the crossbar leave through one edge of the box,
and the overflow then runs along that edge. The update unit has 34 pins at
the window but several hundred wires to the crossbar, the lock table and the
lanes, so the placer's choice, near the lanes, is the shorter one. The
planner port is pulled the same way by its eight banks. The regions were
taken out again, and the plan's floorplan section now says where the units
go and why.

Density 0.45 gave the same result as 0.5 (runs C and F), because the cells
fill about half of the channel and the placer does not spread below that.
At 0.5 the center is no longer packed and most of the overflow goes, and
what is left sits in single gcells inside the lanes. The reserves had been
chosen to shorten detailed routing, which takes under two minutes here. Taking a quarter less on Metal2 and Metal3 and a little less on
Metal5, which carries no straps over the channel, removed the rest. The
router still closed with no violation. Run H, with 0.35 on Metal3, left one
spacing violation and 314 antenna violations after detailed routing, so the
detailed-routing stage now checks and repairs antennas on the routed wires.

After run M the keep-out on Metal5 over the macros was added (see the
Benitoite-EDT plan, section Channel), which left one track over in one gcell
inside lane 1 after the first pass. With the calibrated wire values and the
stage margins (commit ef28a84) and the bounded clock tree (commit 2f693ca),
the first pass still leaves one track, at (2354.4, 424.8) um, and the
global route that ends the stage, after repair, has none. Detailed routing
then closes with no violation and no antenna fault.

.. image:: congestion_after.png
   :alt: overflow after, one gcell edge in the first pass

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow, first pass
     - Overflow, end of global route
     - Router violations
   * - a68a403
     - 548 tracks on 447 edges
     - 529 tracks on 443 edges
     - 0
   * - 2f693ca
     - 1 track on 1 edge
     - none
     - 0
