Mutants
=======

The whole sign-off run on commit a68a403 caught 25 of the 30 mutants drawn
over all modules, one short of the 26 that the bar needs, and 14 of the 20
in control logic, which meets its bar. Five survived in the first draw::

    2   rtl/edt_update_in.sv:274: u_update_in.step_word[3] inverted
    7   rtl/edt_bank_xbar.sv:115: '!init_active && !planner_hit[b]' stuck at 1 (update_won)
    16  rtl/edt_pkg.sv:188: gen_lane[0].u_lane.neighbor[96] stuck at 0 in 'table_entries[i].x == position.x'
    19  rtl/edt_pkg.sv:188: gen_lane[0].u_lane.clear_table[86] stuck at 0 in 'table_entries[i].y == position.y'
    21  rtl/edt_queue.sv:116: bit 0 of 's - int'(requester_rotation)' stuck at 1

The testbench's runs were strengthened without a new run, since the bench
already has the twelve runs that the sign-off command allows.

``bank_hog`` (mutant 7). The mutant lets the update unit take bank 7 while
the planner reads it. The planner and the update unit had met on bank 7 in no
run before, so the run now has the planner read each of banks 1 to 7 in
every cycle while an insert on one of that bank's tiles waits. The command
queued behind the insert must not be accepted within 100 cycles, and the
settled map is compared at the end. With the mutant the insert at (71, 2)
reads cost 0 after it should have been applied.

``review_cases`` (mutants 2, 16 and 19). Four more corners are inserted with
the wall, at (80, 72), (112, 72), (80, 104) and (112, 104), each beside live
obstacles that differ from it in x bit 0, x bit 3 or y bit 3. The wall gaps
and the corners are then cleared in one burst, which fills the clear table.
A cell that names its nearest obstacle, which the burst neither clears nor
beats, is never rewritten by the rules of the Benitoite-EDT interface
(section Propagation), so the planner reads twelve tiles beside the live
obstacles in every cycle of the burst and holds each of their 48 cells to one
cost. The run fails if fewer than 36 cells qualify. The mutants make a live
obstacle match a cleared entry, and its neighbors then read 255 (mutant 2 at
(90, 72), 16 at (114, 73), 19 at (112, 63)).

Mutant 21 changes no output. It acts only on requester 2, the update unit at
two lanes, where ``2 - rotation`` is negative only at rotation 3, and there
its bit 0 is already 1. The runs ``workload`` and ``o3_scene`` gave the same
log with and without it. A change of push order alone could not be caught
either, because the interface leaves the order of pushes to one bucket free
(section Queue and pop order).

Each new check was seen to fail once on a private copy of the RTL or the
bench: the four mutants above, a watch of the corner tiles themselves (32 of
48 cells qualified), the hidden-clear scene without obstacle B, and the
``reset_core`` sweep without the COMMIT write.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 25 of 30
     - 29 of 30 (21 survives)
     - 26
   * - control logic
     - 14 of 20
     - 14 of 20 (91, 97, 101, 102, 108 and 109 survive)
     - 14

The control survivors were left. Mutant 91 needs a race between an update
lock and one lane slot, 108 a clear made late in a sweep pass (about one more
pass of 30,000 cycles), 97 changes only how long a held insert waits, which
the specification does not bound, and 102 changes push order only. 101 and
109 were not tried.

The bench's twelve runs simulate 958,005 cycles, from 1,005,968, and take
31.3 s one at a time on this machine. The sign-off command asks for under 40 s
together, and under its load in the whole run of a68a403 the bench would take
about 44 s. Nothing more could be cut without losing a check: a faster
hidden-clear scene saved 25,000 cycles but let mutant 24 survive, and was
taken back.

Revision 1.2
------------

The revision 1.2 bench added the checks of the new interrupt bit and two
scenes for the control survivors, and CI's run of the 1.2 configuration on
commit efe35ce caught 29 of the 30 mutants over all modules (21 survives, as
above) and 16 of the 20 in control logic (97, 101, 102 and 109 survive).

``o3_scene`` now fills the clear table part way through a sweep pass and
requires that no further clear is taken in the 1024 cycles after the pass
ends, since the entries stay for the whole next pass. Mutant 108 takes a
clear 24 cycles after the pass ends. ``review_cases`` boxes an obstacle in
by four others and clears it part way through a pass, and mutant 91 (lane 1,
slot 0 of the lock table's update check) then reads cost 200 where 254 is
due at (101, 20). That catch depends on a race that this seed hits, and a
later change of RTL or bench can lose it. The two scenes cost 45,655 cycles
(1,010,926 in all). Under the load of a sign-off run on the same machine the
runs took 55 s, against the 40 s that the sign-off command advises, and no
quiet measurement was made.

Mutant 101 leaves slots 70 and 71 of queue bank 1 unused. At most two
entries then wait in the bank's input buffer until a pop frees a slot, and
every count at the ports (fullness, overflow, occupancy, ``upd_ready``,
STATUS) is unchanged, so only the pop order moves, which the interface leaves
free (section Queue and pop order). The four runs that overflow the queue
pass with it. Mutant 109 acts only when the queue is full while the overflow
sweep pushes. With the low mark raised to 2047 it gave 2,379 overflow events
against 2,383, and both runs settled to the exact map, so the only difference
at the ports is the overflow count, which the interface does not fix.

Each of the eight faults of the new logic under ``tests/cases``, listed as a
``[[fault]]`` of the revision's sign-off configuration, failed the 1.2 bench
when it was planted by hand (``drain_clear_wins`` in ``review_cases`` only,
the others in two or more runs). The sign-off command's own run of them has
not finished on this commit.

150 MHz grade
-------------

The grade's RTL (the 1.2 RTL with the grade's patch) has its own draw. The CI
rehearsal on a clean clone of commit f393cd5 caught 27 of the 30 mutants over
all modules (bar 26) and 17 of the 20 in control logic (bar 14), with the
locked 1.2 bench. Six survived::

    2    edt_queue_bank.sv:252: gen_bank[1].u_bank.captured_forward is never reset
    21   edt_queue.sv:113: bit 0 of 's - int'(requester_rotation)' stuck at 1
    23   edt_queue_bank.sv:101: gen_bank[1].u_bank.head[207] inverted in
         'head[b] & {9{candidate_select[b]}}'
    97   edt_pkg.sv:188: 'table_entries[i].y == position.y' inverted
         (u_update_in.command_runnable)
    101  edt_lowest_set.sv:24: 'node_found[2 * i] | node_found[2 * i + 1]' stuck
         at 0 (gen_bank[1].u_bank.u_free_search)
    102  edt_queue.sv:188: 'requester_rotation == REQUESTER_BITS'(REQUESTERS - 1)'
         inverted

Mutants 21, 97, 101 and 102 are the same changes as in the 1.2 draw, with
the reasons given above. The two new ones act on logic that the grade adds,
and neither can change an output, by reading the RTL:

- Mutant 2. ``captured_forward`` selects the entry of a pop that reads the
  slot written in the same cycle. It is read only through ``captured_entry``,
  which is used in a cycle where ``captured_valid`` is 1 (the list update and
  ``out_cell``, whose ``out_valid`` follows ``captured_valid``). After a reset
  ``captured_valid`` is 0 until two cycles after the first pop is launched,
  and by then ``captured_forward`` has been loaded from ``read_forward``,
  which is reset. Its reset value is never read.
- Mutant 23. Bit 207 is bit 0 of bucket 23's head. A cell is pushed at
  bucket 0 or at the bucket of its squared distance to an obstacle (section
  Lower and raise waves of the interface), and the queue key of the RTL
  (``bucket_of`` in the package) is that distance itself below 32. Bucket 23
  would hold cells at squared distance 23, which is not a sum of two squares,
  so no cell is pushed there and its select is never 1.

No bench change was made for them: the bench is locked, and neither mutant
can be caught at the ports.

Grade on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~

The record run of the grade rebuilt on the mended main line caught 25 of the
30 mutants over all modules, under the bar of 26 (mutant 14 set aside and
redrawn by the check), and 16 of the 20 in control logic (bar 14). A second
mutant check, with the two ``review_cases`` checks that section Mended RTL
describes and that were later taken out, caught 26 and 17. Lane 1's clear
table compare (mutant 18 of this draw, 19 on the 125 MHz part) and the sweep
turn (107) were then caught, and they survive on the bench as it stands.
Besides those, four mutants survived over all modules::

    2    edt_queue_bank.sv:252: gen_bank[1].u_bank.captured_forward is never reset
    21   edt_queue.sv:116: bit 0 of 's - int'(requester_rotation)' stuck at 1
         in 'other_position + REQUESTERS'
    23   edt_queue_bank.sv:101: gen_bank[1].u_bank.head[207] inverted in
         'head[b] & {9{candidate_select[b]}}'
    30   edt_lane.sv:502: bit 6 of a constant inverted in
         'if (neighbor_state[k] == STATE_VALID && eval_neighbor_cleared[k])'
         (gen_lane[1].u_lane.new_bucket)

In control logic, 97, 102 and 103 survived. They are the changes of those
numbers in section Mended RTL, which gives their reasons. Mutants 2 and 23 act
on the grade's queue bank, which the mends left as it was, and 21 on the same
push rank as before, so the reasons above stand.

Mutant 30 changes only the order and timing of pops. In the mutated netlist
the inverted constant is the bucket of lane 1's neighbour k = 1, the cell
(x, y - 1), when the raise branch is not taken. A lower pop keeps that value
for a neighbour that it raises. With the mutant, such a neighbour (VALID,
naming an obstacle in the clear table) is still written as RAISE of the same
coordinates and pushed once, but at bucket 64 instead of bucket 0. Raise pops,
lower writes, the other seven neighbours and lane 0 are unchanged. Nothing
that the interface fixes depends on that bucket:

- The push is made exactly as before, so the occupancy, the overflow events
  and ``upd_ready`` see the same pushes. A diverted push is pushed again at
  bucket 0 by the overflow sweep in either case.
- The interface guarantees no order across buckets, and a lane acts on the
  record that it reads under its lock (section Queue and pop order). Popping
  the RAISE record later is therefore an allowed pop order. Until then it
  reads cost 255, as every pending raise does, and lower pops leave it alone.
- The clear table entry retires by the sweep pass, not by the queue. A RAISE
  record that outlives its entry, also after its obstacle is inserted again,
  is the case that section Lower and raise waves describes. Its pop writes
  the cell as NONE and pushes its neighbours, which refill it.

With the mutant switched on in the mutated netlist of the check, all twelve
runs of the bench pass. Eleven give the same log as without it, line for line
apart from wall time (``workload`` measures 0.2832 in both, and
``o3_scene,low_mark`` counts 2,321, 10,766 and 10,623 overflow events in
both). Only the second scene of ``reinsert`` moved. It clears (55,76) on a
settled map and inserts it again at once, so the lower waves that refill the
raised cells meet cells that still name it.

.. list-table::
   :header-rows: 1

   * - Reinsert of (55,76)
     - Without mutant
     - Mutant 30
   * - Stream resumed after the clear
     - 63,779 cycles
     - 55,667 cycles
   * - Idle after the stream resumed
     - 3,013 cycles
     - 7,337 cycles
   * - Idle after the clear
     - 66,792 cycles
     - 63,004 cycles
   * - Settled map (5 obstacles, planner sweep, 80 tiles raw)
     - passed
     - passed

The longer settling after the insert fits raises that waited at bucket 64 and
popped after it. Seeds 2 to 4 of ``bank_hog,reinsert``, ``random``,
``review_cases`` and ``curve_commit,lane_disable`` gave the same result, with
the same figures. No bench change was made for mutant 30.

Mended RTL
----------

The sign-off mutant check on the main line with the four functional mends
(raise rule, disabled lane, sweep room, map read done after a control reset)
caught 27 of the 30 mutants over all modules and 16 of the 20 in control
logic, with the bench that came with the mends. Seven survived::

    19   edt_pkg.sv:188: gen_lane[0].u_lane.clear_table[86] stuck at 0 in
         'table_entries[i].y == position.y' (gen_lane[1].u_lane.eval_neighbor_cleared)
    21   edt_queue.sv:119: bit 0 of 's - int'(requester_rotation)' stuck at 1
         in 'other_position + REQUESTERS'
    28   edt_queue_bank.sv:197: u_queue.gen_bank[0].u_bank.out_bucket[0] stuck at 1
    97   edt_pkg.sv:188: 'table_entries[i].y == position.y' inverted
         (u_update_in.command_runnable)
    102  edt_lowest_set.sv:22: 'node_found[2 * i] | node_found[2 * i + 1]' stuck
         at 0 (gen_bank[1].u_bank.u_free_search)
    103  edt_queue.sv:172: 'requester_rotation == REQUESTER_BITS'(REQUESTERS - 1)'
         inverted
    106  edt_update_in.sv:213: the case match for 'if (start_command ||
         start_sweep)' stuck at 0 (u_update_in.sweep_turn)

Mutants 19 and 106 change outputs that the interface fixes, and have no test
on the bench as it stands.

Mutant 19 was caught by the 1.2 bench. Bit 86 of the clear table is y bit 3 of
entry 5, and in the mutated netlist the stuck bit feeds only lane 1's compare
for neighbour (x + 1, y + 1). In the wall-gap burst corner (112,72) takes
entry 5, so a lane 1 pop raises that neighbour when it names the live twin
(112,64). Before the raise rule was mended, such a RAISE record spread to
every neighbour naming its own obstacle in either lane, and reached the
watched twin tile at (112,63). Now a raise spreads only through the mutated
compare and does not reach the watched tiles.

Mutant 106 is new. ``sweep_turn`` stays 0, so the update unit takes a waiting
command before a sweep step every time, and a stream that always has a command
waiting stops the sweep. The interface puts stream commands and sweep steps in
turn (section Concurrent requests).

Two checks in ``review_cases`` caught them: an insert at (104,60) at the end
of the wall-gap burst, whose lower wave passes cells naming (112,64), with
three more watched tiles (the planner read 255 at (108,63) where 152 was due),
and 64 inserts streamed back to back with every lane disabled after A and B
of the hidden-clear scene are cleared, after which the occupancy had to show
at least 64 entries raised by the sweep (134 on the RTL, 2 with the mutant).
The sweep check relied on the sweep visiting tiles in row order from tile 0,
which the interface does not fix. Both checks were taken out again, because
they changed the map and timing before the overflow hold of ``review_cases``,
where a clearing write of IRQ_STATUS bit 3 must meet the drain event. The
release run of commit 676eb65 then failed on the planted fault that loses
such a drain::

    FAIL  faults       12 of 13 items passed, 274 s
            fail rev12_drain_clear_wins: no item of bench went from pass to fail

With either check alone the bench still passed with that fault. The overflow
hold meets the drain only by the timing of the scene, which a better test of
the race must first fix, before 19 and 106 can be caught without losing it.

The other five change no output that the interface fixes.

- Mutant 28 was also caught by the 1.2 bench. ``out_bucket`` is read only
  through the prefetch entries of bank 0, and their bucket only by the compare
  that picks the two lowest prefetch heads, where a tie goes to the lower
  bank. With bit 0 forced to 1 a bank 0 head of an even bucket b ranks as
  bucket b + 1. It then loses to another bank's head of bucket b and still
  beats one of bucket b + 1, so only pops within one bucket are reordered,
  which the interface leaves free (section Queue and pop order). Its catch on
  the 1.2 bench must have come from an outcome that depended on pop order and
  that the mended RTL no longer shows. With the mutant ``o3_scene,low_mark``
  passes with other figures (2,362 overflow events in ``o3_scene`` against
  2,321), and ``workload`` measures a lane throughput of 0.2764 against
  0.2832.
- Mutant 103 is the change that was 102 in the 1.2 draw. At two lanes there
  are four requesters, so the inverted compare sends ``requester_rotation`` to
  0 at every edge, and pushes are ranked in the fixed order lane 0, lane 1,
  update unit, sweep. The rank decides only which requesters are ready in a
  cycle with more pushes than open banks, and which push is diverted when the
  queue is full. A push that is not ready is held by its requester and offered
  again, so no entry is lost or duplicated, and only the order and timing of
  pushes move. ``o3_scene,low_mark`` passes with 2,302 overflow events against
  2,321, and ``workload`` measures 0.2891.
- Mutants 21, 97 and 102 (101 in the 1.2 draw) are the changes given reasons
  above, and the mends left the logic around them as it was. In the netlist,
  97 inverts the y compare of entry 0 and 102 hides free slots 70 and 71 of
  queue bank 1, as before. Besides a blocked insert that retries while its own
  entry is 0, mutant 97 also keeps an insert held while entry 0 holds another
  cell of the same x, which still only lengthens the wait.

With the checks in, a second sign-off mutant check drew the same mutants and
caught 28 of 30 and 17 of 20. On the bench as it stands the figures are those
of the record run, 27 of 30 and 16 of 20, which meet the bars of 26 and 14.

Clear table twin and sweep turn
-------------------------------

Two standalone tests now catch the survivors of section Mended RTL, without
touching the scenes of ``review_cases``. ``clear_twin`` (joined to the
``planner_b2b`` run) clears (6,14) into entry 5 of the clear table with only
lane 1 enabled, and the lower wave of an insert at (2,2) then pops cells
beside cells that keep naming (6,6). ``sweep_turn`` (joined to ``regs``)
clears the only obstacle of a settled map with every lane disabled and offers
64 commands that change no record at every edge, after which the occupancy
must be at least 3 x 62. On hand copies of the RTL the first read 255 at
(5,4) where 188 was due (lane 1 taking y bit 3 of entry 5 as 0 for every
neighbour) and at (4,5) (for neighbour (x + 1, y + 1) alone), and the second
read an occupancy of 1 where the RTL gives 253.

The sign-off mutant check (``--only mutants``, on both parts, with the bench
of commit def5f11) drew the same mutants as before::

    125 MHz  19   caught in test=planner_b2b,clear_twin
    125 MHz  106  caught in test=regs,sweep_turn
    grade    18   caught in test=planner_b2b,clear_twin
    grade    107  caught in test=regs,sweep_turn

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - 125 MHz, all modules
     - 27 of 30
     - 28 of 30 (21 and 28 survive)
     - 26
   * - 125 MHz, control logic
     - 16 of 20
     - 17 of 20 (97, 102 and 103 survive)
     - 14
   * - grade, all modules
     - 25 of 30
     - 26 of 30 (2, 21, 23 and 30 survive)
     - 26
   * - grade, control logic
     - 16 of 20
     - 17 of 20 (97, 102 and 103 survive)
     - 14

No mutant that was caught before survives. The grade's draw now meets its
bar, and its pending row was removed. ``clear_twin`` enables lane 1 alone, so
the same change in lane 0's compare would be caught only by chance.

The two tests add 31,942 and 29,684 cycles, 1.1 s and 1.0 s of simulation
on this machine alone. Most of each is the first flood of the map, about
28,000 cycles. The twelve runs of the 125 MHz part now simulate 1,632,625
cycles, from 1,570,999.

``low_mark`` now also clears IRQ_STATUS bit 3 at every second ``ctrl_clk``
edge through both of its drains, with every other batch of writes one cycle
later, and requires one rise of ``irq`` with only bit 3 enabled. The slave
takes a write at every second edge at most, and the drain's edge is not known
beforehand, so a drain meets a write only by its timing. With the planted
fault ``rev12_drain_clear_wins`` the bench fails in two runs on both parts,
where it failed in one: ``review_cases`` (overflow hold, irq rose 0 times)
and ``o3_scene,low_mark`` (drain of low mark 4095). The sign-off fault check
(``--only bench,faults`` on both parts, with the bench of commit 7ad04d0)
passed 13 of 13 and 14 of 14, and its run of that fault failed in the same
two runs::

    caught by bench:run/test=o3_scene,low_mark: BENCH FAIL low_mark 4095:
    irq rose 0 times for one drain under clearing writes, IRQ_STATUS 00000003

The drain of low mark 2100 meets no write. The control reset drain of
``reset_ctrl`` keeps its IRQ_STATUS reads, since a clearing loop there would
have to drop the check that bit 3 shows the drain within 16 cycles.
