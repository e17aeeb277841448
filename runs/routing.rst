Clock tree and routing
======================

All runs start from the same placed database at two lanes (127,611
instances, 66% utilization) on four threads. "Own" figures come from the
flow's reports, with the kit's nominal extraction rules after routing, and
"sign-off" figures from ``signoff run ... --only slack,electrical``.

Clock tree buffer distance
--------------------------

With buffers every 160 um the tree had up to 28 levels, 3,869 buffers, a
latency of 2.74 to 3.51 ns and 766 ps of skew, because the trunk from the
south pin to the ends of the 2.5 mm channel was cut into 160 um hops, each a
buffer level. At a buffer distance of 500 um the tree had 7 to 13 levels and
3,440 buffers, with register arrivals of 1.51 to 2.08 ns.

First routed block
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - clock tree, estimated
     - +0.719
     - 0
     - +0.100
   * - global route, estimated
     - +0.771
     - 0
     - +0.098
   * - routed, own extraction
     - +0.362
     - 0
     - +0.043
   * - sign-off, func slow setup and fast hold
     - +0.108
     -
     - +0.046

Detailed routing ended with 0 violations in 59 s. Sign-off failed one item::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 99 ports meet logic with no buffer or pad between: ctrl_rst_n, pl_req_ready, ...

No stage put a buffer on the ports, so ``buffer_ports`` now runs ahead of the
tree (98 input and 85 output buffers). The first final report also showed
hold at -0.471 ns into SRAM ``A_DIN``. That figure was wrong, because the
report ran without the extracted wire loads, and the final stage now writes
the SPEF and reads it back.

Port buffers
------------

Sign-off then gave setup +0.619 ns and hold +0.079 ns, and one failure::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer38986/X 307.7 fF (at most 300)

The estimates before routing carry less wire capacitance on long nets than
extraction does. On one net of the worst setup path (``remap43832/Y``) global
route estimated 0.041 pF of wire and extraction gave 0.070 pF, so design
repair at global route with a 20% margin did not see it. After the first
detailed route the block is now extracted, design repair runs on those
parasitics, and the nets of every changed cell are routed again (30 cells
resized, 55 nets rerouted, 0 violations).

Current result
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, no fill
     - Utilization
     - WNS (ns)
     - Hold (ns)
   * - placement
     - 127,611
     - 66%
     - +0.168, ideal clocks
     -
   * - clock tree, estimated
     - 130,506
     - 67%
     - +0.773
     - +0.100
   * - global route, estimated
     - 131,911
     - 67%
     - +0.816
     - +0.101
   * - routed, own extraction
     - 131,916
     - 67%
     - +0.703
     - +0.067

Sign-off passed slack (42 of 42) and electrical (19 of 19):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func slow
     - +0.613
     - +0.205
   * - func typical
     - +2.338
     - +0.129
   * - func fast
     - +2.820
     - +0.079
   * - shift slow
     - +34.05
     - +0.205
   * - shift fast
     - +37.36
     - +0.079

The worst setup path at sign-off runs from ``u_update_in.table_cell[52]`` to
``u_update_in.new_word[11]``, and the worst hold path from
``u_bank_xbar.bank_data[121]`` to ``A_DIN[57]`` of bank 1. Register clock
arrivals spread over 0.21 ns (1.73 to 1.94 ns, slow corner), port registers
lie within -0.016 and +0.072 ns of the mean, and every SRAM clock pin is
0.47 to 0.58 ns ahead of the mean of its capture registers, as the SRAM read
path budget asks.

Open
----

Global routing ends with 333 tracks over the adjusted capacity on 289 gcell
edges, in one spot near (2.75, 0.52) mm where the wide multiplexers of
``u_update_in`` and the lanes' neighbourhood selection meet in the channel
centre. More congestion iterations, other layer adjustments and cell padding
did not remove it, and cell density there is only 53 to 67%, so the demand is
through-wire. Detailed routing finished with 0 violations all the same. The
fix belongs to placement, with ``u_update_in`` moved toward the north pin
window as the plan places it.

The margin from global route to sign-off on the worst path was 0.2 ns in the
current run but 0.66 ns in the first, because the estimate underrates
long-net capacitance. The per-layer correlation of estimated and extracted
capacitance is not measured yet.
