Extraction of one net with its driver cut off
=============================================

On the routed block of commit a68a403 the sign-off extraction gave one of
133,596 loaded nets a network in two pieces::

    fail slow_1p08V_125C: 1 of 133596 loaded nets have no or partial parasitics (unrouted or open?): gen_lane\[1\].u_lane._02692_

The driver is an inverter, ``gen_lane[1].u_lane._19016_`` (``sg13g2_inv_1``,
placed at (2232.00, 612.36) um, flipped), and its output ``Y`` is reached by
a ``Via1_XY`` at (2232.48, 610.26) um. The routed DEF joins four Metal2
segments at that same point, two vertical ones to the pins in the rows above
and below, and two short horizontal ones, west to a third pin and east to the
``Via2`` that leads to the Metal3 trunk::

    NEW Metal2 ( 2232480 610260 ) ( * 613200 )
    NEW Metal2 ( 2232480 606900 ) ( * 610260 )
    NEW Metal2 ( 2232480 610260 ) ( 2232960 * )
    NEW Metal2 ( 2231040 610260 ) ( 2232480 * )
    NEW Metal1 ( 2232480 610260 ) Via1_XY

Sign-off reads the DEF into a new database, where every ``NEW`` statement
becomes a path of its own with no junction record, and its extraction of
that database gave the driver a node of its own::

    *RES
    1 *324794:Y *25964:6 21.2936
    2 *329844:B *25964:16 43.4144
    3 *25964:16 *25964:22 21.4432
    ...

Node 6 has no resistor to nodes 16 and 22, which carry the five loads. The
flow's own extraction of its own database, where the router wrote the wire
with its junctions, connects all six pins of the same net, and the routing
check traces the wires, vias and pins of the DEF with no open. The DEF holds
the connection, so the cut is made where the extraction joins the separate
paths again. The likely place is the point where the via and four segments
meet, which was not confirmed.

The layout of commit de83239, after the congestion fixes, has no such net: sign-off's parasitics check found every loaded net whole, and the row
``benitoite_edt:parasitics:*`` was removed from the pending list. No ECO
stage was added, because there is nothing to route again. If the check
finds such a net on a later layout, the net is to be listed with these lines
as a fault of the tool.
