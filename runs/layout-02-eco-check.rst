Layout 02: layout check on the release 1.1 layouts
==================================================

The layout check holds a layout to the floorplan and scan targets
(utilisation, outline, keep-outs, pin sides, SRAM orientation, scan chains
and routing layers). It read the placed DEF of a revision, and the release
1.1 revisions have none, since the counter clear is made on release 1.0's
routed database. The project's own checks left them out, and ``make check-layout
REVISION=base-eco`` asked for a ``3_place.def`` of base-eco, so that a dry
run of it listed the patched copy of the rtl, synthesis, floorplan and
placement of a new layout.

Fix
---

For ``base-eco`` and ``pileup-eco`` the target now checks ``6_final.def``
and the chain file that the counter clear wrote, with ``CHECK_STAGE=final``.
Release 1.0 is checked on its placed design as before
(``CHECK_STAGE=place``). The ECO's final DEF is made from the released
database by the counter clear and the final stage alone, so the chain of
prerequisites ends at release 1.0's ``6_final.odb``. A dry run
(``make -n check-layout REVISION=base-eco``, and the same for pileup-eco)
now lists only the counter clear, the final stage and the check. These two
stages appear only because the checkout's scripts are newer than the layouts
in the build folder, so the runs below passed ``-o`` with the final DEF to
check the layouts as they stand.

A final layout contains cells that a placed one lacks, and the old check
failed the base ECO layout with 8,105 cells of unknown origin
(clock, reset and scan enable trees, SRAM clock buffers, the ``axi_clk``
delay chain, antenna diodes and the clear's gates). With the final stage the
check

* counts the trees, SRAM clock buffers and delay chain, the antenna diodes
  and the cells of the counter clear (``eco_clear_*``) in groups of their
  own, and bounds the whole final utilisation,
* counts the routed signal nets and reports the highest layer used, and fails
  if no net is routed, since the layer check would then pass unseen,
* traces every scan link from ``scan_in`` through each flop to ``scan_out``
  through buffers, delay cells and inverters, and fails a link that does not
  follow the chain file or passes an odd number of inverters.

The stitching trace also runs on release 1.0's placed layouts, and it passed
there without a line of output, so that their report is unchanged.

Limits
------

================================== ================ ======================================================
limit                              final ECO layout reason
================================== ================ ======================================================
netlist cells and SRAMs            planned +-1.2    the outline's basis, as in release 1.0, which grows
                                                    by 0.59 and 0.76 points after placement
flow's ties, port and repair cells at most 5.0%     release 1.0's bound, with hold buffers now
                                                    counted as repair cells
final utilisation, base-eco        at most 67.7%    release 1.0's final 67.37%, plus 0.25 points
final utilisation, pileup-eco      at most 71.8%    release 1.0's final 71.53%, plus 0.25 points
die aspect, keep-outs, pin sides   as release 1.0   the clear changes none of them, and every cell
                                                    added after placement must also stay outside
                                                    the halos and blockages
SRAM orientation and place         as release 1.0   unchanged
signal layers                      Metal5 at most   now measured on wires, where the placed DEF had none
scan chains and stitching          as the file      the clear's chain file must describe its wiring
================================== ================ ======================================================

The 0.25 points are 220 cells, the cells the clear may add under its
sign-off goal, each at most the 63.5 um2 of its scan flip-flop, over the
5,578,453 um2 core. No release 1.0 bound was changed. The planned figure of
an ECO revision is that of its release (60.6% and 63.0%).

Results
-------

Runs at ``1d85a51`` with this change, ``make -o FINAL_DEF check-layout
REVISION=...`` for the ECO layouts and ``-o PLACED_DEF`` for release 1.0, on
one core each. The release 1.0 final layouts were checked with the same
script (``CHECK_STAGE=final``, no total bound) for comparison. Shares are
of the core::

    netlist cells and SRAMs 60.36% of the core (cells 2249132 um2, SRAMs 1118166 um2, core 5578453 um2), planned 60.6% within 1.2
    added by the flow 3.95% (ties 40541 um2, port buffers 4057 um2, repair buffers 175570 um2), at most 5.0
    added after placement 3.07% (clock, reset and scan enable trees 171111 um2, antenna diodes 71 um2)
    counter clear cells 0.028% (156 cells, 1577 um2)
    final layout 67.41%, at most 67.7
    keep-outs 16 (12 SRAM halos of 10 um and 4 blockages), 0 cells inside
    signal nets routed 131440, highest layer Metal5, at most Metal5
    scan links 24625, 522 of them through inverters, 0 not as the chain file orders them
    layout check: passed

======================== ======== ======== ========== ========== ========== ==========
figure                   base     pile-up  base       pile-up    base-eco   pileup-eco
                         placed   placed   final 1.0  final 1.0  final      final
======================== ======== ======== ========== ========== ========== ==========
netlist cells and SRAMs  59.77%   62.30%   60.36%     63.06%     60.36%     63.06%
ties, ports, repair      3.46%    4.14%    3.94%      4.97%      3.95%      4.97%
after placement                            3.07%      3.50%      3.07%      3.50%
counter clear cells                        0          0          0.028%     0.027%
whole layout             63.22%   66.44%   67.37%     71.53%     67.41%     71.56%
routed signal nets                         131,267    150,519    131,440    150,691
scan flops               24,606   24,943   24,606     24,943     24,609     24,946
links through inverters                    522        835        522        835
result                   pass     pass     pass       pass       pass       pass
======================== ======== ======== ========== ========== ========== ==========

The clear's 175 and 174 cells are its 156 and 154 ``eco_clear_*`` cells,
three registers, which are counted with the netlist, and 16 and 17 fanout
buffers, which are counted as repair cells. The whole final utilisation
agrees with the flow's final report (3,758,342 and 3,990,177 um2 of design
area in release 1.0). An ECO layout check took 60 to 65 s and 0.97 GB, a
placed one 11 s.

Release 1.0 before and after
----------------------------

``make check-layout REVISION=base`` and ``REVISION=pileup`` were run on the
placed layouts before and after the change. Everything that OpenROAD printed
is the same in both runs, line for line, and both passed.

Bad inputs
----------

Every run below exited with code 1. The edited files were copies outside the
build folder.

======================================= ==========================================================
input                                   report
======================================= ==========================================================
base-eco chains, clear register moved   ``FAIL 3 scan links differ from the chain file``
base-eco DEF, one wire on TopMetal1     ``FAIL 1 signal nets above Metal5``
base-eco DEF, release 1.0's chains      ``layout check: 5 failed`` (three flops in no chain, the
                                        flop count and 3 scan links)
base-eco held to 67.37%                 ``FAIL final layout at 67.41%, over 67.37%``
base placed, one register moved         ``FAIL 3 scan links differ from the chain file``
no ``CHECK_STAGE``                      ``FAIL CHECK_STAGE is '', not place or final``
missing chain file                      ``couldn't open ...``
======================================= ==========================================================

In the base ECO layout ``u_registers.counter_clear`` was moved from position
811 of chain 9 to its end, where the first version of the clear had appended
its registers, and in the placed base layout ``dropped_accepts[25]`` from the
same position. The wire was a Metal3 segment of ``eco_clear_write_bit_out``.
The check before this change passed the placed base layout with the moved
register, since every flop was still in exactly one chain.

Not checked
-----------

* The check was not run from ``make ci`` or ``make signoff``, and the own
  checks still leave it out for the release 1.1 revisions.
* Without ``-o``, the target in this checkout would first redo the counter
  clear and the final stage in the build folder, as any target behind them
  would, because the scripts were checked out after the layouts were made.
* The pile-up layouts hold their ties, port and repair cells at 4.97% of the
  5.0% bound, since hold buffers count there (about 1,700 um2 left).
* The chain file's clock column is not traced to a clock port, and the
  stitching trace passes inverters in pairs only. The scan shift simulation
  checks the shift through each chain.
* Cells are still told apart by the names the flow gives them, so a tree or
  insertion named otherwise fails as a cell of unknown origin.
