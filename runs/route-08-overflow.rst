Global routing overflow (route-08)
==================================

Global routing ended with 928 overflowing tracks on 851 gcell edges in the
base (route-05) and 808 in the pile-up revision (route-06). Detailed routing
cleaned both, but a layout that enters detailed routing with overflow leaves
no room for the ECOs that follow. Each trial below was laid out from the
floorplan with the corner-scaled estimates of route-07 and judged at the end
of global routing (the flow's congestion report, edges by 100 um tile).

Where the edges lay
-------------------

In route-06, 623 of 693 reported edges were vertical, and about 500 of them
lay in the west part of the middle band (x below 800 um, y 800 to 1,100 um),
on Metal2 and Metal4. Cells are sparse there (24 to 50% of the area in 100 um
tiles, against 70 to 88% in the rest of the band). The nets in these edges are
the tower inputs: the 322 pins spread over the whole height of the band, while
placement stacked their input buffers and first registers
(``u_tower_input.data_q``) in a strip about 70 um wide along the edge, at the
height of their loads. Every pin wire therefore ran along the edge. A second,
smaller group lay in the channels and along the inner rows' pin edges
(``u_latency_ring.write_data``, horizontal), and a few in the north corridor
between the second and third SRAM column.

Trials
------

===================================================== ======= =========== =========== ===========
trial                                                 base    pile-up     pile-up     base
                                                      edges   edges       Metal2      Metal3
===================================================== ======= =========== =========== ===========
route-05 / route-06: pins along the band, reserve     851     693         502         111
0.65 (Metal2), 0.5 (Metal3)
pd-01: tower pins gathered in the middle 406 um       162     1,841       1,228       151
pd-02: tower buffer or register held at its pin       75      about 1,900
pd-04: as pd-02, reserve 0.5 and 0.4                  32      246         124         56
pd-03: pins along the band, reserve 0.5 and 0.4       17      130         47          23
===================================================== ======= =========== =========== ===========

Gathering the pins helped the base, whose tower registers sit in the middle of
the band, but the pile-up revision places its tower logic in the upper half
(registers at a median height of 1,400 um) and pulled every wire up along the
edge. Holding each register at its pin moved the crowding to the registers'
own fanout, which runs to the same cluster. Neither is kept.

The reserve that global routing takes off Metal2 and Metal3 for cell pin
access was lowered from 0.65 and 0.5 to 0.5 and 0.4. The detailed router had
wired every overflowing edge of the earlier runs without a violation, and the
crowded strip has few cell pins to serve, so the lower reserve is closer to
the real capacity. With it (pd-03), the base has 17 edges left (12 on
Metal3 and 5 on Metal5, all horizontal above the pin edge of the south inner
SRAM at x 400 to 600 um) and the pile-up revision 130 (47 on Metal2, 49 on
Metal4, 23 on Metal3 and 11 on Metal5; about 70 of them in the tower strip,
the rest along the north inner row and in the north corridor). Detailed
routing of pd-03 ended with no violation in both revisions.

Open
----

Both revisions still end global routing with overflow (17 and 130 edges, at
most 2 tracks on an edge). The remaining causes are the convergence of the
tower wires in the pile-up revision and pin access along the inner SRAM rows.
Not tried: a pin order matched to the frame buffer's placement, and a
partial placement blockage along the inner rows' pin edges.
