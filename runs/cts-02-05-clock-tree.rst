Clock tree (cts-02 to cts-05, route-02)
=======================================

These runs built the clock trees with the hooks of the tree step on the
8-row netlist (120,847 cells) and its place-08 placement, and took the last
of them through routing. Each tree step took 50 to 100 s on eight threads.

Tree depth
----------

The stock settings of cts-01 gave a core_clk tree of 20,401 buffers, 20 to 36
levels deep, with 2.4 to 3.4 ns of latency and 0.97 ns of skew. With the skew
bounded to 150 ps and the repeaters kept 200 um apart (cts-02), the builder
balanced every branch to the slowest and the tree went 34 to 37 levels deep
and 4.9 to 5.1 ns late. Left to place its own repeaters, with buffers of
size 4 to 16 only, it built 5,247 buffers in 11 to 13 levels::

    [INFO CTS-0901]  Latency 2145.9 - 2282.7 ps, skew 136.8 ps, largest slew at a register 99.7 ps
    [INFO CTS-0901]  Latency 750.1 - 759.0 ps, skew 9.0 ps, largest slew at a register 51.1 ps

=================================== ======= ========= ===========
repeater distance                   levels  buffers   latency (ns)
=================================== ======= ========= ===========
stock (taken as 151 um), no bound   20-36   20,401    2.40-3.38
200 um, skew 150 ps                 34-37    9,584    4.92-5.09
500 um, skew 150 ps                 14-17    5,871    2.64-2.77
builder's own, skew 150 ps          11-13    5,247    2.15-2.28
=================================== ======= ========= ===========

scan_enable and axi_clk
-----------------------

In cts-03 the repair behind the tree found 6,605 failing endpoints, nearly all
at the scan enable pins of the clock gates (-2.2 ns). The flow times
scan_enable within one core_clk period, and the gates are clocked about
1 ns before the registers. The repair then replaced 2,500 buffers of the new
scan_enable tree with chains of size-8 inverters. scan_enable only moves
between shift cycles of 40 ns, so the flow's constraints now give it six
periods of the capturing clock. A first try counted the hold multicycle at
the launch clock (cts-04), which moved the hold check of the axi_clk
registers 30 ns late; both multicycles are now counted at the capture end.

The axi_clk delay chain first ended 0.27 ns past the core_clk mean, because
the buffers were stacked on one point and spread by legalising only after the
last measurement. Each buffer is now placed on its own row and legalised
before the next measurement (12 buffers, axi_clk mean 2.33 ns against
2.33 ns).

SRAM clock pins
---------------

Hanging the SRAM clock pins on a tree buffer within 400 um gave arrivals from
0.82 to 2.70 ns against the aim of 1.73 ns, since only leaf levels of the tree
lie near the SRAMs and the wire to the pin was not foreseen. Each pin now has
a buffer beside it, fed through repeaters every 250 um from the tree buffer
that fits, measured after legalising and chosen again with the error found.
In route-02 the twelve pins see the clock at 1.50 to 1.86 ns at the slow
corner, 0.31 to 0.67 ns before the registers' mean.

Results
-------

=================== =========== =========== =========== ==========
run                 setup (ns)  hold cells  hold area   util.
=================== =========== =========== =========== ==========
route-01 (stock)    +0.08       16,492      +2.5%       67%
cts-03              +0.001       4,373      +1.1%
cts-05              +0.080       3,450      +0.7%       63%
route-02            +0.014       4,338                  64%
=================== =========== =========== =========== ==========

route-02 routed with no router violation in the sixth iteration and no antenna
left after 50 diodes. The global routes overflowed by 298 tracks before
repair. On the extracted layout (one extraction for both corners):

=========== ========== ========== ======== ==========
corner      setup (ns) hold (ns)  core_clk axi_clk
                                  skew     skew
=========== ========== ========== ======== ==========
slow        +0.014     +0.167     0.220    0.009
fast        +2.128     +0.069     0.089    0.005
=========== ========== ========== ======== ==========

The core_clk registers sit at 2.06 to 2.28 ns (mean 2.17 ns) at the slow
corner, and the axi_clk registers at 2.18 ns. Skew here is the spread of the
registers' mean of early and late arrival.

Not checked on this netlist: sign-off, the GDS merge and the antenna rules of
the kit's deck.
