First route (route-01)
======================

The place-07 database went on through the clock tree (the same settings as
cts-01), global routing with its repair, and detailed routing, to see whether
the floorplan routes before the tree is worked on. It took 3 min 22 s on
eight threads: 147 s for the tree and its repair, 26 s for global routing and
23 s for detailed routing.

Detailed routing ended with no violation in the sixth iteration::

    [INFO DRT-0199]   Number of violations = 8773.
    [INFO DRT-0199]   Number of violations = 1027.
    [INFO DRT-0199]   Number of violations = 400.
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 0.

No signal wire reached TopMetal1 or TopMetal2, and no antenna rule was
broken. The repair behind the tree left setup 0.056 ns short at three CRC
registers of the fragment builder. Setup met on global routes (+0.08 ns),
where the repair added
5,903 more hold buffers to the 10,589 of the tree step, and the utilisation
reached 67%.

============== ============ =========== ============
stage          WNS (ns)     hold cells  utilisation
============== ============ =========== ============
placement      +0.17                    61%
clock tree     -0.056       10,589      64%
global route   +0.08        5,903       67%
detailed route no violation
============== ============ =========== ============

Not checked: extracted timing after detailed routing, the final report, the
GDS and sign-off. The hold buffers come mostly from the 0.97 ns of clock
skew and the scan inputs, which the tree step is to cut.
