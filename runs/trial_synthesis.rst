Trial synthesis and the lane count
==================================

Commit 406506b, synthesis at the slow corner with modules kept, 8 ns,
``LANES`` set by parameter for each run.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area with macros (mm2)
     - Estimated worst slack (ns)
   * - 2
     - 115,009
     - 16,551
     - 3.501
     - -2.77
   * - 3
     - 138,219
     - 18,748
     - 3.802
     - -2.64
   * - 4
     - 157,887
     - 20,950
     - 4.082
     - -1.91

At four lanes the block had 158,000 cells, over the 150,000 that the sign-off
machine fits at 130 nm, and 4.08 mm2 of area, which with the scan flops comes
to over 7 mm2 at 60% utilization. A lane came to about 18,500 cells and the
queue to about 53,000, against the plan's 11,000 and 26,000. Most of each
queue bank is its 128 head pointers with two read ports and the search of the
512-bit free bitmap.

The reference model's cycle estimate, with the raise rule, planner at one
request in four cycles and a quarter of the commands clears, gave these lowest
per-lane rates (``edt_cycles.py --lanes 2 4 --planner 0.25 --clear-share
0.25 --sweep-interval 1``):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Pops per lane per cycle
     - Lock requests refused
   * - 2
     - 0.225
     - 80%
   * - 4
     - 0.172
     - 85%

The lanes are held back by lock refusals between the pops of one wave front,
so each added lane lowers the rate of all. Two lanes are nearest 115,000 cells
and the only count whose estimate passes 0.2, so ``LANES`` became 2. The
estimated slacks above come from synthesis before any placement and were not
used for the choice. The testbench's workload run later measured 0.2832 pops
per lane per cycle at two lanes.
