ECO 01: counter clear on the released layouts
==============================================

The counter clear of release 1.1 was made on the routed databases of release
1.0 by ``flow/counter_clear.tcl`` (``make REVISION=base-eco final`` and
``REVISION=pileup-eco``), at commit ``f8f784b``. The released databases were
those of the release 1.0 run, byte for byte. Sign-off then ran on the layouts
of the base revision, as listed below.

Netlist change
--------------

The script finds every register by the name that synthesis gave it and
changes the released netlist in place:

* the ``D`` input of each bit of ``EVENT_COUNT`` (24), ``DROPPED_BCS`` (16)
  and ``DROPPED_ACCEPTS`` (32) gets a gate that loads 0 on the clear, and bit
  0 an XOR that takes the old bit out, so it loads the increment alone,
* each bit of the stored event number (24) is held at 0 for a store in the
  clear's cycle,
* the eight bits of the drop count since the last store are seen as 0 in the
  clear's cycle by every reader except the scan chain,
* a decode of the AXI slave's buffers writes the request register for a
  write of bit 0 with its strobe to 0x014, and answers OKAY to reads and
  writes of 0x014, and bit 12 of an ``ID`` read is set,
* three scan flip-flops are added, the request on ``axi_clk`` and the
  one-cycle clear and its one-cycle-late copy on ``core_clk``, each with its
  own reset multiplexer on the synchronous reset.

``equiv`` proved the changed netlist equal to the synthesis of the patched
RTL, and the equivalence tool proved it equal to the patched RTL in 45 s.

Placement, clocks and scan
--------------------------

============================= ================= =================
figure                        base-eco          pileup-eco
============================= ================= =================
cells added                   175               174
of them buffers for fanout    16                17
nets rerouted                 354               353
released cells moved          0                 0
router violations, antennas   0, 0              0, 0
overflow after the increment  none new          3 gcell edges, all
                                                with free tracks
============================= ================= =================

New cells stand at the centre of the cells they connect to (x 1,750 to
2,090 um and y 1,440 to 1,670 um, beside the accept queue and the AXI slave),
and
the detailed placer moved only them. Every leaf of a register's clock tree
holds eight sinks, as the tree builder clusters them, and the free leaves
nearby feed the SRAMs 0.5 ns early. The first run hung the clear on such a
leaf and missed hold by 0.098 ns at the fast corner on ``DROPPED_ACCEPTS``.
The script now takes a free leaf within 1000 um whose arrival is within
0.1 ns of the registers the new one talks to, or adds a leaf buffer on the
parent net of a neighbour's leaf, and stops otherwise (it stopped with
0.555 ns before that rule).

====================================== ======================== ========================
register                               base-eco                 pileup-eco
====================================== ======================== ========================
``counter_clear_request`` (axi_clk)    leaf 13, 2.286 / 2.283 ns leaf 25, 2.291 / 2.278 ns
``counter_clear`` (core_clk)           new leaf, 2.265 / 2.306   leaf 179, 2.352 / 2.337
``counter_clear_delayed`` (core_clk)   new leaf, 2.380 / 2.340   leaf 305, 2.382 / 2.333
====================================== ======================== ========================

Arrivals are the leaf's and the neighbours' mean at the slow corner. No leaf
passes a clock gate. In the pile-up revision the leaf of
``counter_clear_delayed`` is 688 um from the register, so its clock wire is
long, and the arrival was still within 0.05 ns. Each new register joins its clock's chain beside the
nearest register of that chain (chain 15 and chain 9 in both revisions, 2 to
25 um away). The first version appended them to the chain ends, and
sign-off's ``electrical`` check found 328 fF on the released register at the
end of chain 8, 1,240 um away. ``make scan-shift`` passed on every chain of
the first base layout.

Sign-off of the base layout
---------------------------

``signoff run ... -D revision=base-eco --only logic,timing,layout,project``
on the base layout of release 1.1 (the decks and the function group were not
part of this run, and the pile-up layout was not signed off after the last
change of the script)::

    PASS  equiv        6 of 6 items passed
          note: compared only with scan_enable = 0, test_mode = 0
    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed

=============================== ================= =================
figure                          release 1.0 base  base-eco
=============================== ================= =================
setup, ``func``, slow (ns)      +0.326            +0.326
setup, ``func``, fast (ns)                        +2.222
hold, slow / fast (ns)          +0.183 / +0.049   +0.183 / +0.049
setup, ``shift``, slow (ns)     +2.877            +2.188
hold, ``shift``, fast (ns)                        +0.049
=============================== ================= =================

Sign-off's ``frozen`` figures for the base layout: 175 cells added, none
removed, resized or moved, and 415 nets rerouted (the script counts the 354
whose pins it changed, and the router rewired 61 more around them), within
the goals of 220 cells and 420 nets set from the estimate. Power on the
workload was 111.5 mW (111.4 mW in release 1.0) and the static drop 0.16%.
``goals`` and ``record`` failed in this run because the bench was left out
(no latency figures) and ``runs/signoff.csv`` has no row for the release 1.1
revisions, which only a whole run with ``--record`` writes.

The worst ``shift`` path now runs from ``core_reset_n``, which test mode
passes straight to the synchronous reset, through the clear's gate into
``DROPPED_ACCEPTS``, and keeps 2.19 ns.

What failed on the way
----------------------

* The bench's ``registers`` and ``clear`` runs caught a read of ``COMMAND``
  answered with SLVERR. The RTL patch was fixed, and the layout script had
  answered OKAY from the start.
* The script's own check that no released cell moves failed once (one
  register moved by one site after antenna repair), and the released cells
  now stay locked to the end.
* Two whole sign-off runs side by side ran out of memory (a DRC process was
  killed at 13 GB), so ``make signoff`` runs them one after the other.
* The CI's parallel steps wrote the pile-up copy of the RTL twice at once,
  and the copies are now made first.

Not run
-------

The release 1.1 run (``make signoff`` and ``make handoff`` from a clean
checkout) was not part of this record. It ran later at ``1424683`` and gave
SIGNOFF PASS on both ECO layouts, which were the same DEFs as here (record
"Release 1.1").
