Release 1.1: runs F1 and F2
===========================

Release 1.1 of ``dbf`` is built from commit 54f74f4, by which it is named, as
is release 1.0 by commit dd73788. Both runs started from a fresh clone of the
repository, with an empty build folder and an empty home folder, and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It rebuilds release 1.0
from the RTL to the GDS, runs sign-off's whole run with the release bars and
every own check of 1.0, then builds release 1.1 as a functional ECO on 1.0's
final database and does the same for it, and closes with the count of its
steps.

F1 (commit 242c180)
-------------------

Release 1.0 passed sign-off (``SIGNOFF PASS dbf: 30 passed``) and its own
checks, but the hand-off step failed::

    handoff: PASS, views in build/dbf-1.1/handoff
    handoff: FAIL, eco-handoff is missing or empty
    signoff: FAIL handoff

The hand-off rule checks every prerequisite as a view file, and the ECO's
views had been added to it as the phony prerequisite ``eco-handoff``. They
became an order-only prerequisite (commit 0151808), ``make handoff`` passed
for both releases in the working build, and F1 was stopped during the ECO's
sign-off run, since the fix changes no view.

F2 (commit 54f74f4)
-------------------

F2 passed every step in 41 minutes::

    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf-1.1: 31 passed; not applicable: rebuilt, levels, faults
    29 passed, 0 failed

Both sign-off runs applied the release bars, and each one's ``record`` check
held its figures within 2% of ``runs/signoff.csv`` (18 of 18 items). Release
1.0's ``6_final.def`` has the MD5 sum ``6c2e9872140b2ded148eb64ca9df6caf``, the
same as R7's, and release 1.1's ``6_final.def`` (``74102e71eb050cd314c6aa21f6b9f083``)
is the same as that of the working run E1, so the figures of the record E1
hold for F2.

=================================  ==========================  ==========================
Figure                             Release 1.0                 Release 1.1
=================================  ==========================  ==========================
Setup slack, worst                 +0.1796 ns                  +0.1799 ns
Hold slack, worst                  +0.1381 ns                  +0.1381 ns
Synthesized cells                  32,876                      32,453
Cell area                          373,429 um2                 373,448 um2
Wire length                        1,476,477 um                1,477,722 um
Power on the workload (estimate)   81.598 mW                   81.599 mW
Mutants caught, all and control    29 of 30, 17 of 20          29 of 30, 18 of 20
Frozen: ports, pins, pin order,    not frozen                  unchanged, 35 removed cells
outline, placement, clock tree                                 excepted
Cells moved, added, nets rerouted  \-                          0, 39, 101 (bounds 0, 39, 110)
Utilisation (``check-clocks``)     48.01%                      48.01%
Layer RC, worst (``check-rc``)     2.0%                        2.0%
Hand-off models against flat       4.5 ps worst                4.5 ps worst
=================================  ==========================  ==========================

The own checks of both releases passed with their negative cases: scan shift
through the eight chains, the four-state run, layer RC, clocks and the
hand-off. Release 1.0's stage margins passed (synthesis 96.3%, placement
99.3%, clock tree 97.5%). The ECO has no stages of its own, so the margins
check was not run on it. The equivalence proof of 1.1's final netlist
against the patched RTL passed, the new ``discards`` test failed on 1.0's RTL
on DISCARDS as it must, and the ``wrap`` test passed.
