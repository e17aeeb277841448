Benitoite-EDT interface
=======================

Benitoite-EDT keeps a 128 x 128-cell local costmap as a dynamic Euclidean
distance map. Obstacle inserts and clears arrive on the update stream. Each
cell record holds the coordinates of the nearest obstacle known for that cell,
and propagation lanes spread changes through the map in lower and raise waves
until it settles again. The path planner reads 2 x 2 tiles of 8-bit inflated
cost at a fixed latency, and software sets the cost curve and reads status and
counters over AXI4-Lite.

This document describes what is seen at the ports and registers, fully enough
to verify the block without its RTL. The block is the module ``benitoite_edt``
with the parameter ``LANES`` (2 to 5, default 2).


Clocks
------

The block has one clock port, ``clk``, at 125 MHz (8.0 ns). The control clock
``ctrl_clk`` (62.5 MHz) is ``clk`` gated inside the block by ``ctrl_phase``.
A ``ctrl_clk`` rising edge occurs at each ``clk`` rising edge that ends a
cycle in which ``ctrl_phase`` is high. In functional mode ``ctrl_phase`` must
be high in every second ``clk`` cycle, so that ``ctrl_clk`` is ``clk`` divided
by 2. It is the phase of the SoC's own 62.5 MHz control clock, which is divided
from the same source.

The two clocks are synchronous and are timed against each other as ordinary
paths. No port or register crosses between asynchronous clocks.

Every input is sampled and every output is launched at the rising edge of the
clock given in the port table. A transfer on a valid/ready pair takes place at
a rising edge at which both are high.

In scan shift mode (``scan_en`` and ``scan_mode`` high) ``clk`` carries the
20 MHz shift clock and every clock gate is open, so the control registers
shift on ``clk`` as well.


Ports
-----

The edge column gives the side of the outline at which the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock. Shift clock in scan shift mode.
   * - ``ctrl_phase``
     - in
     - 1
     - ``clk``
     - west
     - High in each ``clk`` cycle that ends on a ``ctrl_clk`` edge.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - Core reset, active low.
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - west
     - Control reset, active low.
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - north
     - Update command valid.
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - north
     - Update command accepted at this edge when ``upd_valid`` is high.
   * - ``upd_data``
     - in
     - 32
     - ``clk``
     - north
     - Update command word.
   * - ``pl_req_valid``
     - in
     - 1
     - ``clk``
     - south
     - Planner tile request valid.
   * - ``pl_req_ready``
     - out
     - 1
     - ``clk``
     - south
     - High whenever the core is out of reset and initialized.
   * - ``pl_req_tile``
     - in
     - 12
     - ``clk``
     - south
     - Requested tile, ``{ty[5:0], tx[5:0]}``.
   * - ``pl_rsp_valid``
     - out
     - 1
     - ``clk``
     - south
     - High for one cycle per accepted request, seven edges after it.
   * - ``pl_rsp_cost``
     - out
     - 32
     - ``clk``
     - south
     - Four 8-bit costs of the requested tile.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - west
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``ctrl_clk``
     - west
     - Write byte address.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - west
     - Write data handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - west
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - west
     - Write byte strobes.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - west
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - west
     - Write response (OKAY, SLVERR or DECERR).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - west
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``ctrl_clk``
     - west
     - Read byte address.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - west
     - Read data handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - west
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - west
     - Read response (OKAY, SLVERR or DECERR).
   * - ``irq``
     - out
     - 1
     - ``ctrl_clk``
     - west
     - Level interrupt, registered.
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     - west
     - Test mode. Bypasses the reset synchronizers and opens every clock gate.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - west
     - Scan chain outputs. In functional mode they show the last flop of
       each chain and carry no meaning.

The AXI4-Lite port has no PROT signals. In functional mode ``scan_en`` and
``scan_mode`` are held low.

Port timing
~~~~~~~~~~~

The port budgets below are the delays outside the block, relative to the
rising edge of the port's clock. The constraints assume a ``sg13g2_buf_4``
driving each input and a load of 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 25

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

The scan ports are budgeted in the constraints of each mode.


Resets
------

Each domain has its own reset. ``rst_n`` resets the core (``clk`` domain) and
``ctrl_rst_n`` resets the control domain (the AXI4-Lite slave, the register
file and ``irq``). Each passes through a two-stage synchronizer on its own
clock, which samples the port and never uses it as an asynchronous clear. A
domain therefore enters reset at the second edge of its clock that samples its
reset port low, and leaves reset at the second edge that samples it high. No
register changes between clock edges because of a reset. In scan mode the
synchronizers are bypassed.

Each domain learns of the other's reset from a registered in-reset flag. A
reset of one domain leaves the other running.

Minimum length
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum low time
     - Equivalent
   * - ``rst_n``
     - 4 ``clk`` cycles
     - 4 ``clk`` cycles
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - 8 ``clk`` cycles

Two edges pass the reset through its synchronizer. The two further edges keep
the domain in reset long enough for the other domain, which samples the
in-reset flag at its own edges, to register it and drop every transfer in
flight between them (a commit, a snapshot, a raw map read, an event handover).
For ``rst_n`` this spans two ``ctrl_clk`` edges. For ``ctrl_rst_n`` it spans
at least four ``clk`` edges. Every other register behind a reset is cleared by
the first edge of the synchronized reset, including the lane and planner
pipelines and the queue, so these lengths also hold from a random power-up
state. The contents of the cell store and queue memories are not reset but
are rewritten or abandoned as described below.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the queue, the overflow map, the clear table, the lanes,
the planner pipeline, the counters and their snapshots. It returns the core's
copy of the cost curve, the marks and the lane enable mask to their reset
values. Responses of planner requests in flight are dropped, and
``pl_rsp_valid`` is low while the core is in reset. Update commands accepted
before the reset are lost with the map.

After the core leaves reset it writes every cell-store word to zero (all
records NONE), eight banks at once in 512 cycles. ``upd_ready`` and
``pl_req_ready`` are low from the edge at which the core enters reset until
this clearing is over. They rise no later than 520 ``clk`` edges after the
first edge that samples ``rst_n`` high. A request presented in the first cycle
that they are high is accepted normally.

The control domain keeps running. Its registers keep their values, so the
registers and the core's copy differ after a core reset until software writes
COMMIT again. Accesses that need the core complete with SLVERR while the core
is in reset or clearing (see Register access).

Control reset alone
~~~~~~~~~~~~~~~~~~~

A control reset returns every register of the register file to its reset
value, clears ``irq`` and drops the AXI4-Lite transactions in progress without
a response. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low while the control domain is in
reset. A request presented in the first cycle after it leaves reset is
accepted and answered normally.

The core keeps running on its own copy of the curve, marks and lane enable
mask. A control reset never loads that copy. It clears STATUS bit 6. A raw
map read in progress completes in the core and its data is dropped (MAP_DATA
keeps its value), and bit 6 stays clear until the read of the next MAP_ADDR
write completes. Interrupt
events that occur while the control domain is in reset, or in the four ``clk``
cycles after it leaves reset, may or may not be recorded in IRQ_STATUS. Every
later event is recorded.

MAP_DATA_LO, MAP_DATA_HI and the snapshot registers are core registers and
keep their values.

Both resets together behave as the two above at once.


Map, tiles and banks
--------------------

A cell is addressed by its coordinates (x, y), each 0 to 127. Its 14-bit cell
index is ``{y[6:0], x[6:0]}``. The 8-neighborhood of a cell is the up to eight
cells that differ from it by at most 1 in x and in y and lie inside the map.

Tile (tx, ty), with tx and ty in 0 to 63, contains the four cells
(2tx + i[0], 2ty + i[1]) for i = 0 to 3. Record i lies in bits
[16i+15:16i] of the tile's 64-bit word.

The cell store has eight banks of 512 words. Tile (tx, ty) lies in bank
``{tx[1]^ty[1], ty[0], tx[0]}`` at address ``{ty[5:1], tx[5:2]}``. The 3 x 3
neighborhood of any cell covers at most four tiles, which differ in
``{ty[0], tx[0]}`` and so lie in four distinct banks.

Cell record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - x
     - Obstacle x coordinate.
   * - [13:7]
     - y
     - Obstacle y coordinate.
   * - [15:14]
     - state
     - See below.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - State
     - Name
     - Meaning
   * - 00
     - NONE
     - No obstacle known. x and y are 0.
   * - 01
     - VALID
     - The nearest obstacle known for the cell is (x, y).
   * - 10
     - OBSTACLE
     - The cell is an obstacle. x and y are its own coordinates.
   * - 11
     - RAISE
     - Raise pending. (x, y) is an obstacle that has been cleared.

Distance is not stored. It is recomputed from the coordinates.

Squared distance and candidate order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The squared distance from cell c to obstacle o is
d2(c, o) = (cx - ox)^2 + (cy - oy)^2, an unsigned 15-bit value of at most
32258.

Two candidate obstacles for one cell c are ranked by the key
(d2(c, o), oy, ox), compared lexicographically. The smaller key is better.
This is a total order, so ties in distance are broken by y and then by x.

Bucket function
~~~~~~~~~~~~~~~

The queue keys a cell by a 7-bit bucket, a monotone function of d2:

- For d2 below 32, the bucket is d2.
- Otherwise, with p the position of the leading one of d2 (5 to 14), the
  bucket is 32 + 8(p - 5) + d2[p-1:p-3].

Buckets run from 0 to 111. Buckets 112 to 127 are never used. For example,
d2 = 100 (p = 6, d2[5:3] = 4) goes to bucket 44.


Update stream
-------------

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - x
     - Cell x coordinate.
   * - [13:7]
     - y
     - Cell y coordinate.
   * - [15:14]
     - op
     - 01 insert obstacle, 10 clear obstacle, 00 and 11 no operation.
   * - [31:16]
     -
     - Reserved, ignored.

Commands
~~~~~~~~

Commands are applied one at a time in stream order. Each is a read-modify-write
of the record of cell c = (x, y) under a lock of c's tile.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Command
     - Record of c
     - Action
   * - insert
     - OBSTACLE
     - None.
   * - insert
     - other, c in the clear table
     - The stream is held until c's entry retires, then the insert is applied.
   * - insert
     - other, c not in the clear table
     - Write OBSTACLE(c) and push c at bucket 0.
   * - clear
     - not OBSTACLE
     - None.
   * - clear
     - OBSTACLE, clear table full
     - The stream is held until an entry retires, then the clear is applied.
   * - clear
     - OBSTACLE, clear table not full
     - Write RAISE(c), push c at bucket 0 and enter c into the clear table.
   * - no operation
     - any
     - None.

A command counts as applied once its write is made. The obstacle set of the
map is the set of cells that the applied commands leave inserted.

When the stream is held
~~~~~~~~~~~~~~~~~~~~~~~

``upd_ready`` is low:

- while the core is in reset or clearing its memories,
- while the queue occupancy is at or above the high-water mark,
- from the first push that is diverted to the overflow map until the overflow
  map is empty and the occupancy is at or below the low mark,
- while an accepted command waits on the clear table as above,
- while the update unit is busy with the previous command.

``upd_ready`` is a register, so with no pops the occupancy can reach the
high-water mark plus one.

The source keeps ``upd_valid`` and ``upd_data`` stable until the transfer.
The block never drops an accepted command.


Propagation
-----------

Queue and pop order
~~~~~~~~~~~~~~~~~~~

Cells waiting for propagation are held in a bucketed priority queue of 2048
entries in its memories, and up to 16 more in its prefetch buffers and one in
each lane's pop register. A push is diverted only when the memories are full.
Pops come out roughly in increasing bucket order, but neither the
order within a bucket nor the order across buckets is guaranteed. A lane acts
on the record it reads under its lock and never on the queue entry, so a stale
or duplicate entry costs only work. Verification must not depend on pop order.

A push that finds the memories full is not lost. It marks the cell's 4 x 4-cell
group (index ``{y[6:2], x[6:2]}``) in a 1024-bit overflow map, and counts as
one overflow event. Once the occupancy is at or below the low mark, a sweep
pushes every cell of each marked group again at bucket 0 and clears its mark.
It starts a group only while the occupancy is also at or below 2032, so that
the memories have room for the group's 16 cells.

Lower and raise waves
~~~~~~~~~~~~~~~~~~~~~

A lane pops a cell s, locks the tiles of its 3 x 3 neighborhood (its window),
reads the records, and writes back any changed neighbor records with masked
writes. With r the record of s, o its obstacle coordinates and T the clear
table, one pop does the following.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Record of s
     - Action
   * - NONE
     - None (stale entry).
   * - RAISE, or VALID with o in T
     - Raise. Write s as NONE. For each neighbor n that is VALID and names
       an obstacle in T, write n as RAISE of the same coordinates and push
       n at bucket 0. Push every other VALID or OBSTACLE neighbor at the
       bucket of its own d2, so that it refills the cells around it.
   * - OBSTACLE, or VALID with o not in T
     - Lower. Write each neighbor n that is VALID naming an obstacle in T as
       RAISE of the same coordinates and push n at bucket 0. Write each
       neighbor n that is NONE, or VALID with a worse key than o, as VALID(o)
       and push n at bucket(d2(n, o)). OBSTACLE and RAISE neighbors are left
       alone.

A raise wave alone can miss a cell whose neighbors all name other obstacles.
The clear table closes that gap. It has eight entries, each a cleared
obstacle, and every lane sees it. While any entry is valid, a sweep visits all
4096 tiles in turn under a one-tile lock, turns each VALID record that names
an obstacle in the table into RAISE of the same coordinates, and pushes that
cell at bucket 0. An entry retires once a pass that started after the entry
was made has visited every tile. A pass can take several cycles per tile.
When an entry retires no VALID record names its obstacle, although RAISE
records that name it can still be in the map and the queue. A raise therefore
spreads only to records that name an obstacle in the table, so that such a
record does not raise the wave of the same cell inserted again.

A lower wave must not overwrite a record that names an obstacle in the table
with its own candidate, even a better one. The lower wave can run ahead of the
raise wave (a refused raise pop waits while higher buckets go ahead), and the
overwritten cell is then never raised. Its neighbors that hold a nearer
obstacle are not pushed again, so that obstacle is never offered to it and
the settled map breaks property 4 below. Turning the record into a raise
instead pushes those neighbors again.

Invariants
~~~~~~~~~~

The following hold at every instant, as seen by the planner port and the raw
map read:

1. A record is OBSTACLE exactly when its cell is in the obstacle set, and it
   then holds the cell's own coordinates. Lanes never write or overwrite an
   OBSTACLE record.
2. A NONE record is 0x0000.
3. A VALID record names either an obstacle in the obstacle set or an entry of
   the clear table.
4. A record of 16 bits is always written whole, and one response or raw read
   returns the four records of one tile as stored at one instant.

Settled map
~~~~~~~~~~~

The block is idle (STATUS bit 5) when the queue, the overflow map and the
clear table are empty, no command is held and every lane is empty. The map is
then settled, and stays so until the next command. An insert or clear makes
bit 5 fall while it is applied, even one that changes no record, so IRQ_STATUS
bit 2 is set again. A no-operation command leaves the block idle. Every
settled map has these properties:

1. Invariants 1 and 2 hold, and no record is RAISE.
2. If the obstacle set is empty, every record is NONE.
3. Otherwise every cell outside the obstacle set is VALID and names a cell in
   the obstacle set.
4. No neighbor offers a better candidate. For every VALID cell c naming o and
   every neighbor n of c whose record names obstacle o' (VALID(o'), or
   OBSTACLE with o' = n), the key of o for c is not worse than the key of o'
   for c.

With the rules above, the reference model settles the overflow scene (49
obstacles on a 7 x 7 grid of pitch 18) and the clear-race scene of the
Benitoite-EDT design review to the exact distance map in every pop order that
it tried. It has not shown that the settled map is independent of pop order in
general. The testbench therefore checks properties 1 to 4 on every settled map,
and compares the map word for word with the model's only in scenes where the
model reaches one map in every order.


Planner port
------------

A request is accepted at edge E0, an edge at which ``pl_req_valid`` and
``pl_req_ready`` are both high. Edge E0 + 7 raises ``pl_rsp_valid`` for one
cycle with ``pl_rsp_cost``. The latency is exactly seven cycles, whatever the
traffic in the rest of the block, and a request can be accepted at every edge.
Responses come in request order.

``pl_req_ready`` is high whenever the core is out of reset and its clearing is
over. The planner port has no response ready, and the planner must take every
response.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``pl_rsp_cost`` bits
     - Record
     - Cell
   * - [7:0]
     - 0
     - (2tx, 2ty)
   * - [15:8]
     - 1
     - (2tx + 1, 2ty)
   * - [23:16]
     - 2
     - (2tx, 2ty + 1)
   * - [31:24]
     - 3
     - (2tx + 1, 2ty + 1)

A request reads one word of one bank. The planner has priority over every
other access to that bank, so lanes and the update unit wait for it. The
response shows the tile as stored at the planner's memory access. The planner
takes no lock, so it can see a tile that a pop in flight has only partly
written, including RAISE records.

Lane throughput of 0.2 pops per lane per cycle holds up to a planner rate
of 0.75 requests per cycle, by the reference model's cycle estimate at two
lanes (0.207 pops per lane per cycle at 0.75 requests per cycle, 0.187 at
one request in every cycle). Above that rate, lanes that need the planner's banks
wait.

Cost of a record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Record state
     - Cost
   * - NONE
     - 0
   * - VALID
     - curve(d2(c, o))
   * - OBSTACLE
     - 254
   * - RAISE
     - 255 (unknown while the raise is pending)

Cost curve
~~~~~~~~~~

The curve is piecewise linear in d2 over four segments, with breakpoints
B1, B2 and B3 (15 bits each) and B0 = 0. Segment k has the base C_k and the
slope S_k (8 bits each). The segment is the largest k from 0 to 3 with
d2 >= B_k, testing B3, then B2, then B1, so any breakpoint values give a
result. Then

   cost = max(0, C_k - (((d2 - B_k) * S_k) >> 4))

with exact integer arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Segment k
     - B_k
     - C_k
     - S_k
     - Cost at the segment's end
   * - 0
     - 0
     - 253
     - 0
     - 253 (d2 = 1)
   * - 1
     - 2
     - 200
     - 64
     - 176 (d2 = 8)
   * - 2
     - 9
     - 160
     - 16
     - 70 (d2 = 99)
   * - 3
     - 100
     - 60
     - 1
     - 0 from d2 = 1060

These are the reset values. The curve falls monotonically from 253 next to an
obstacle to 0 at about 32.5 cells.


Register interface
------------------

Register access
~~~~~~~~~~~~~~~

The registers are 32 bits wide at word-aligned byte offsets. Address bits
[1:0] are ignored. The slave takes one write and one read at a time. The write
address and data can arrive in either order or together, and the response
follows both. Reads and writes are independent, and a read that is in progress
at the same time as a write to the same register returns either the old or the
new value.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Response
     - Case
     - Effect
   * - DECERR (11)
     - Offset not in the register map.
     - None. A read returns 0.
   * - SLVERR (10)
     - Access to a register with "yes" in the Core column while the core is
       in reset or clearing (STATUS bit 1 clear).
     - None. A read returns 0.
   * - SLVERR (10)
     - Write to a read-only register, or read of COMMIT.
     - None. A read returns 0.
   * - SLVERR (10)
     - Write to MAP_ADDR while a raw map read is in progress.
     - None.
   * - OKAY (00)
     - Every other access.
     - As in the register map.

An access that needs the core and is in progress when the core enters or
leaves reset may complete with either OKAY or SLVERR. If the core enters
reset, its effect on the core is lost in the reset.

On RW registers a byte is written only when its strobe is set. On COMMIT and
IRQ_STATUS a bit whose byte strobe is clear is taken as 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 7 47

   * - Offset
     - Name
     - Access
     - Reset
     - Core
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xED7B0200 + LANES
     - no
     - [31:16] 0xED7B, [15:8] version 0x02, [7:0] LANES.
   * - 0x004
     - CTRL
     - RW
     - 0x0000001F
     - no
     - [4:0] lane enable mask. A disabled lane takes no pops beyond those
       it holds at the commit. Bits for lanes at or above LANES are ignored.
   * - 0x008
     - STATUS
     - RO
     - live
     - no
     - See STATUS fields.
   * - 0x00C
     - COMMIT
     - WO
     -
     - yes
     - [0] load the curve, MARKS and CTRL into the core. [1] snapshot the
       counters.
   * - 0x010
     - MARKS
     - RW
     - 0x04000600
     - no
     - [11:0] high-water mark (1536). [27:16] low mark (1024).
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - no
     - [0] overflow event. [1] high-water reached. [2] became idle.
       [3] overflow drained.
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - no
     - [3:0] enable for the IRQ_STATUS bits.
   * - 0x020
     - CURVE_B1
     - RW
     - 0x00000002
     - no
     - [14:0] B1.
   * - 0x024
     - CURVE_B2
     - RW
     - 0x00000009
     - no
     - [14:0] B2.
   * - 0x028
     - CURVE_B3
     - RW
     - 0x00000064
     - no
     - [14:0] B3.
   * - 0x030
     - CURVE_SEG0
     - RW
     - 0x000000FD
     - no
     - [7:0] C0, [15:8] S0.
   * - 0x034
     - CURVE_SEG1
     - RW
     - 0x000040C8
     - no
     - [7:0] C1, [15:8] S1.
   * - 0x038
     - CURVE_SEG2
     - RW
     - 0x000010A0
     - no
     - [7:0] C2, [15:8] S2.
   * - 0x03C
     - CURVE_SEG3
     - RW
     - 0x0000013C
     - no
     - [7:0] C3, [15:8] S3.
   * - 0x040
     - MAP_ADDR
     - RW
     - 0x00000000
     - yes
     - [11:0] tile ``{ty[5:0], tx[5:0]}``. A write starts a raw map read.
   * - 0x044
     - MAP_DATA_LO
     - RO
     - 0x00000000
     - yes
     - Word bits [31:0] of the last raw map read (records 0 and 1).
   * - 0x048
     - MAP_DATA_HI
     - RO
     - 0x00000000
     - yes
     - Word bits [63:32] of the last raw map read (records 2 and 3).
   * - 0x050
     - OVERFLOW_COUNT
     - RO
     - 0x00000000
     - yes
     - Snapshot of the overflow event counter.
   * - 0x060
     - CYCLES_LO
     - RO
     - 0x00000000
     - yes
     - Snapshot of the cycle counter, bits [31:0].
   * - 0x064
     - CYCLES_HI
     - RO
     - 0x00000000
     - yes
     - Snapshot of the cycle counter, bits [63:32].
   * - 0x080 + 4i
     - POPS_i (i = 0 to 7)
     - RO
     - 0x00000000
     - yes
     - Snapshot of lane i's pop counter. Reads 0 for i at or above LANES.

Unlisted bits read as 0 and are ignored on write. At the default LANES = 2, ID reads
0xED7B0202.

STATUS fields
~~~~~~~~~~~~~

STATUS is sampled from the core at each read. Its core fields read as 0 while
the core is in reset. Bit 2 follows the occupancy by one ``clk`` cycle and bit
0 follows the core's reset by one ``ctrl_clk`` cycle, so one read can combine
fields of neighbouring cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - Name
     - Meaning
   * - [0]
     - core in reset
     - The core is in reset.
   * - [1]
     - init done
     - The core is out of reset and its memories are cleared.
   * - [2]
     - above high-water
     - The queue occupancy is at or above the high-water mark.
   * - [3]
     - overflow pending
     - From the first diverted push until the overflow map is empty and the
       occupancy is at or below the low mark.
   * - [4]
     - clear sweep active
     - The clear table holds at least one entry.
   * - [5]
     - idle
     - The map is settled (see Settled map). Also 1 while the core clears
       its memories after a reset, before bit 1 is set.
   * - [6]
     - map read done
     - MAP_DATA holds the word of the tile in MAP_ADDR. Cleared by a write
       to MAP_ADDR and by either reset.
   * - [27:16]
     - occupancy
     - Queue entries in use, 0 to 2064 + LANES.

Raw map read
~~~~~~~~~~~~

A write to MAP_ADDR starts a read of the raw 64-bit word of that tile through
the planner port, in a cycle with no planner request. When STATUS bit 6 is
set, MAP_DATA_LO and MAP_DATA_HI hold the word. The read takes no lock, as for
a planner request. A planner that requests at every edge delays the raw read
for as long as it does so. A core reset ends a raw read in progress without
data, after which MAP_ADDR can be written again.

Curve commit
~~~~~~~~~~~~

The core keeps its own copy of CURVE_B1 to CURVE_SEG3, MARKS and CTRL. Writes
to these registers have no effect on the core until a write of 1 to COMMIT
bit 0, which loads all of them into the core at one ``clk`` edge. A planner
response computed before that edge uses only the old values, and one computed
after it only the new values. Because the edge is not visible at the ports,
either outcome is correct for a request in flight around the commit, but once
a response uses the new values every later response does as well. The core's
copy is reset only by ``rst_n``.


Interrupt
---------

An event sets its IRQ_STATUS bit, which stays set until software writes 1 to
it. If an event and the clearing write fall in the same ``ctrl_clk`` cycle,
the bit stays set. ``irq`` is a register that is high when any bit of
IRQ_STATUS and IRQ_ENABLE is set in both, so it follows them by one
``ctrl_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Event
     - Set when
   * - 0
     - overflow event
     - A push is diverted to the overflow map.
   * - 1
     - high-water reached
     - STATUS bit 2 rises, also when a commit lowers the mark to the
       occupancy or below.
   * - 2
     - became idle
     - The map becomes settled (STATUS bit 5 rises).
   * - 3
     - overflow drained
     - STATUS bit 3 (overflow pending) falls, that is, the overflow map is
       empty and the occupancy is at or below the low mark after an overflow.

Events are collected in the core and handed to the control domain at
``ctrl_clk`` edges, so every event is recorded once, however short. An event
is in IRQ_STATUS within two ``ctrl_clk`` cycles. The
event of bit 3 is taken at the ``clk`` edge after STATUS bit 3 falls.

A core reset clears the overflow map, so STATUS bit 3 falls with it. That
fall is not an event: a core reset in the middle of an overflow never sets
bit 3, and an event of any bit that the core holds but has not yet handed to
the control domain is lost in the reset. A control reset clears IRQ_STATUS
and IRQ_ENABLE and leaves the overflow running in the core. If the overflow
drains while the control domain is in reset, or in the four ``clk`` cycles
after it leaves reset, bit 3 may or may not be set, as for every event (see
Control reset alone). A later drain sets it.

Revision 1.1 of the block (ID version 0x01) has IRQ_STATUS and IRQ_ENABLE
bits [2:0] only. Revision 1.2 (version 0x02) adds bit 3 of both and changes
nothing else at the ports or in the registers.


Counters and snapshot
---------------------

All counters count in the ``clk`` domain and are cleared by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Counter
     - Width
     - Counts
   * - cycles
     - 64
     - Every ``clk`` cycle since the core left reset.
   * - pops, lane i
     - 32
     - Pops that lane i has finished, stale entries included.
   * - overflow
     - 32
     - Pushes diverted to the overflow map.

A write of 1 to COMMIT bit 1 copies every counter into its snapshot register
at one ``clk`` edge. That edge follows by a fixed number of cycles the last of
the write's address handshake, its data handshake and the response handshake
of the write before it, so the difference between two snapshots of the cycle
counter equals the number of ``clk`` cycles between those edges. A
count made at the snapshot edge appears in the next snapshot. Counters wrap.

A lane retires at most one pop per cycle. The throughput of lane i over an
interval is the difference of two POPS_i snapshots divided by the difference
of the two cycle snapshots. At LANES = 2 every enabled lane reaches at least
0.2 pops per cycle on the obstacle-churn workload. The plan gives the
estimates for other counts.


Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as
follows. Where the order is free, the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Update command and lane pop on one tile
     - The update's tile lock and the lane's window are never held at once.
       The command and the pop each take effect whole, in a free order. If
       the command goes first the lane sees its record.
   * - Two lanes on neighboring windows (a shared tile)
     - Overlapping windows are never held at once. The refused pop waits in
       its lane's retry buffer and the lane takes its next pop. The two pops
       take effect whole, in a free order.
   * - Two lanes on disjoint windows in the same banks
     - Both proceed. Each bank grants one access per cycle and a lane
       collects its reads bank by bank. Neither pop waits for ever.
   * - Planner and lane (or update unit) on one bank
     - The planner wins the bank in every cycle and keeps its seven-cycle
       latency. The other access waits.
   * - Bank order below the planner
     - The update unit (stream commands and clear sweep steps in turn), then
       waiting lane writes (oldest first), then lane reads in rotation.
   * - Planner or raw read and a write to the same word
     - The read returns the word before or after the write, in a free order.
       A record is never torn.
   * - Push and pop on one bucket list
     - The push waits until the popped link is captured. No entry is lost or
       duplicated, and the occupancy equals pushes minus pops. The order in
       which the two entries are later popped is free.
   * - Push into a full queue
     - The push is diverted to the overflow map and its group is pushed
       again later.
   * - Clear sweep and a lane on one tile
     - The sweep's tile lock and the lane's window are never held at once.
       The order is free.
   * - Insert of a just-cleared obstacle
     - The stream is held until the clear's table entry retires, then the
       insert is applied. The settled map has the cell as an obstacle.
   * - Clear of an obstacle whose lower wave is still running
     - The clear is applied in stream order. Pops of cells that name the
       obstacle turn into raises because it is in the clear table, and the
       settled map does not name it.
   * - AXI access during core reset or clearing
     - Registers with "yes" in the Core column answer SLVERR with no effect.
       All others are accessed normally.
   * - Core traffic during control reset
     - The core runs on. Its copy of the curve, marks and CTRL is kept.
       Events in the reset window may be lost.
   * - COMMIT while planner traffic runs
     - Each response uses all old or all new coefficients (see Curve commit).
   * - COMMIT while lanes run
     - New marks and lane enables take effect at the commit edge. A lane
       that is disabled finishes the pops it holds, the entry that the queue
       has loaded into its pop register included, and its pop counter counts
       them. The queue loads entries for enabled lanes only.
   * - Snapshot and counter event in one cycle
     - The event is in the next snapshot.
   * - IRQ_STATUS clear and event in one cycle
     - The bit stays set.
   * - Read and write of one register at once
     - The read returns the old or the new value.
