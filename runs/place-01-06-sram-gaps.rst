Routing between the SRAM rows (place-01 to place-06)
====================================================

All six runs placed the same base netlist (120,847 cells, 27,132 registers,
netlist sha256 20e620b566d1) in the 3037.44 um by 2169.72 um outline, and
ended with the placement reports. Timing met at every run within a few
picoseconds, so the runs were judged by the global-route estimate that the
placement report makes (the flow's layer adjustments, Metal2 to Metal5).

Cause
-----

In place-01 the four SRAM rows had 128 um at each end and 200 um gaps, and
the placer filled the gaps with logic. Global routing overflowed by 10,345
tracks, nearly all vertical, at the mouths of the gaps and of the control
corridor::

    Metal2   455905  257906  56.57%   0 / 10 / 7428
    Metal4  1347871  663005  49.19%   0 /  3 / 2592
    Tightest area (1915.2, 1828.8) (1944.0, 1857.6) um: 141% of what
    detailed routing can fill; 1.4% of the die is above 100%.

Making the gaps placement blockages (place-02) and then widening them to
332 um with the rows flush against the core's ends (place-03) moved the
overflow to the 10 um strip between the core and the die, which the router
used to pass the ends of the rows. Closing that strip on Metal2 and Metal4
(place-04) only turned the overflow horizontal, into the channels and over
the outer SRAMs.

The wires were counted by net in place-04. The SRAM wrapper ties about 200
pins of each macro (BIST inputs, and the write mask in the ring), so 2,472
tie cells drive one SRAM pin each. The placer had left 2,025 of them in the
middle band, about a thousand of these for the outer rows, whose wires then
crossed the gaps beside the SRAMs' own address, data and control wires. Moving each tie to its pin
after global placement (place-05) changed nothing, because the half-density
blockage over the channels also kept the detailed placer out, and it put
the ties back into the middle band.

Fix
---

The floorplan keeps the gaps as placement blockages, closes the strips at the
ends of the rows on Metal2 and Metal4, and makes the channel blockages soft,
so that global placement stays out while the ties (and later the hold
buffers of the SRAM inputs) are legalised beside their pins. A hook after
global placement moves every tie of an SRAM pin to that pin. With these,
place-06 overflowed by 278 tracks, 0.1% of the die above 100%.

======== ============================================= ======== ======== ======
run      change                                        overflow WNS (ns) util.
======== ============================================= ======== ======== ======
place-01 200 um gaps open to cells, 128 um at the ends   10,345    +0.10   61%
place-02 gaps blocked, 40 um at the ends                  5,287    +0.20   61%
place-03 rows flush with the core, 332 um gaps            2,337    +0.23   61%
place-04 ends of the rows closed to vertical wires        6,648    -0.01   61%
place-05 ties moved to their pins, channels half dense    6,698    +0.16   61%
place-06 channels soft-blocked                              278    +0.25   61%
======== ============================================= ======== ======== ======

Not checked: the overflow is the global-route estimate on the placement, not
a detailed route. Utilisation is cells and macros over the core after
placement repair.
