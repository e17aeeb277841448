Four functional faults
======================

Four faults were reproduced at the ports of revision 1.2 and of the 150 MHz
grade, which behave the same. Three of them keep the block from settling.
Each was mended in the RTL of both parts, with the rule of the interface
where the rule itself was at fault, and each has a bench test that fails on
the RTL before the mend and passes after it, and a planted fault that puts
it back and must fail the bench.

Re-inserted obstacle
--------------------

A clear of (87,41) after four other inserts, followed at once by an insert
of the same cell, was held until the clear's table entry retired and then
applied, as specified. The lanes then never stopped: STATUS read 0x080F000E
110,760 cycles after the stream emptied, with pushes diverted to the
overflow map. The entry retires at the end of the first sweep pass that
began after the clear, and the sweep raises every VALID record that names a
cleared obstacle, so at that point only RAISE records can still name the
cell. The old raise rule also raised every VALID neighbour that named the
popped record's own obstacle. Once the cell was an obstacle again, each such
RAISE record raised the new lower wave around it, and the two waves chased
each other. A raise now spreads only to records that name an obstacle in
the clear table (interface, section Lower and raise waves).

Disabled lane in traffic
------------------------

COMMIT of CTRL = 1 while both lanes worked left STATUS at 0x00010002 for
good. The queue loads a lane's pop register before the lane takes it, and a
disabled lane held ``pop_ready`` low and its clock gate closed, so the entry
stayed there. A disabled lane now takes and finishes the entry in its pop
register, with its clock gate open until it has, and the queue loads entries
for enabled lanes only.

High low mark
-------------

With a low mark of 2100 or 4095 the overflow never drained: the sweep
started groups in a full queue, their pushes were diverted and marked the
groups again. The sweep now starts a group only while the occupancy is also
at or below 2032, so that the memories have room for its 16 cells.

STATUS bit 6 after a control reset
----------------------------------

The map read done flag is a core register, and a control reset returned
MAP_ADDR to 0 but left the flag set. The planner port keeps its done output
high after a read, and a read in flight at the reset set the flag when it
completed. The flag is now cleared while the control domain is in reset, and
only a read started by a MAP_ADDR write since then can set it.

Tests and runs
--------------

The bench's new tests and the failure each gave on the RTL before the mends
(sign-off's bench check, 11 of 15 items on both parts):

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - Before the mend
     - After the mend
   * - ``reinsert``
     - command 000014d7 not taken in 300000 cycles (STATUS 053b000a)
     - idle 87,834 and 66,792 cycles after the clear
   * - ``lane_disable``
     - not idle after 149890 cycles (STATUS 00010002)
     - idle 45,984 to 49,312 cycles after the commit, seeds 1 to 5
   * - ``low_mark``
     - stream still held 300000 cycles after the commit (STATUS 0812000e)
     - drained and idle about 84,000 cycles after the commit
   * - ``map_read_reset``
     - STATUS 00000062 in the first access after the control reset
     - bit 6 clear until the next read, at each of 24 offsets

After the mends the bench passed 15 of 15 items on both parts, with lane
throughput 0.2832 and planner latency 7 cycles as before. The Python model
takes the new raise and sweep rules, and its fixed scenes (``cases --runs
5``) and sparse study (1,600 maps) still settle to the exact map in every pop
order. The old raise rule did not hang the model in the two pop orders tried,
so the model has no scene of its own for the first fault.

Not covered: LANES = 5, which the bench cannot set, although the faults were
seen there too. One random clear-and-insert scene at LANES = 2 settled
163,408 cycles after its last insert, above the 150,000 cycles that the
bench allows for settling, with the occupancy held just above the default
low mark while the sweep fed groups back. That scene is not in the bench.

Each mend has a planted fault that puts it back (``tests/cases/fault_*``,
and ``grade_raise_own_obstacle`` for the grade's own lane compare), run by
sign-off's faults check with the rest of the planted faults. On the tree
that added them it gave 13 of 13 on the 125 MHz part and 14 of 14 on the
grade, and each new fault failed in its own test::

    fault_raise_own_obstacle:     BENCH FAIL reinsert (87,41), stream after the insert: command 000014d7 not taken in 300000 cycles
    fault_disabled_lane_stranded: BENCH FAIL lane_disable: not idle after 149890 cycles (STATUS 00010002)
    fault_sweep_no_room:          BENCH FAIL low_mark 2100: stream still held 300000 cycles after the commit (STATUS 0812000e)
    fault_map_done_kept:          BENCH FAIL map_read_reset, read done: STATUS 00000062 in the first access after the control reset
    fault_map_read_in_flight:     BENCH FAIL map_read_reset, read in flight: STATUS 00000062 after the control reset
