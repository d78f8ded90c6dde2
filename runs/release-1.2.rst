Release 1.2: runs B1 and L1
===========================

Release 1.2 of ``dbf`` is built from commit 323734b. It changes no design.
The flow library is split into library files under ``flow/``, the kit file
``flow/kits/sky130hd.tcl`` and ``dbf``'s own files under ``blocks/dbf``, and
the functional ECO stage compares every functional pin of each changed
register before it edits the database. Both runs started from a fresh clone
with an empty build folder and an empty home folder, and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``.

B1 is the reference, a build of commit c422d76, the last commit of release
1.1's documents (42 minutes, ``29 passed, 0 failed``, both configurations
``SIGNOFF PASS``). L1 is the release run of commit 323734b.

L1 (commit 323734b)
-------------------

L1 passed every step in 44 minutes::

    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf-1.1: 31 passed; not applicable: rebuilt, levels, faults
    30 passed, 0 failed

Both sign-off runs applied the release bars, and each one's ``record`` check
held its figures to ``runs/signoff.csv`` (18 of 18 items). The step count is
one higher than F2's because of the new negative case ``eco-registers-bad``.

==================================  ====================================  ====================================
File                                L1 MD5                                Same as
==================================  ====================================  ====================================
``build/dbf/6_final.def``           ``6c2e9872140b2ded148eb64ca9df6caf``  R7, F2 and B1
``build/dbf-1.1/6_final.def``       ``74102e71eb050cd314c6aa21f6b9f083``  E1, F2 and B1
==================================  ====================================  ====================================

Every other stage result of both builds is also byte-identical to B1's:
``1_synth.v``, ``2_floorplan.def``, ``3_place.def``, ``3_place.v``,
``4_cts.def``, ``5_route.def``, ``5_eco.def`` and ``6_final.v``.

==================================  ==========================  ======================  ======================
Figure (sign-off's report)          F2, 1.0 and 1.1             L1, 1.0                 L1, 1.1
==================================  ==========================  ======================  ======================
Setup slack, worst                  +0.1796, +0.1799 ns         +0.1796 ns              +0.1799 ns
Hold slack, worst                   +0.1381 ns                  +0.1381 ns              +0.1381 ns
Synthesized cells                   32,876, 32,453              32,876                  32,453
Cell area                           373,429, 373,448 um2        373,429 um2             373,448 um2
Wire length                         1,476,477, 1,477,722 um     1,476,477 um            1,477,722 um
Power on the workload (estimate)    81.598, 81.599 mW           81.598 mW               81.599 mW
Die area                            4.3169 mm2                  4.3169 mm2              4.3169 mm2
Mutants caught, all and control     29 of 30; 17, 18 of 20      29 of 30, 17 of 20      29 of 30, 18 of 20
Cells moved, added, nets rerouted   1.1: 0, 39, 101             \-                      0, 39, 101
==================================  ==========================  ======================  ======================

The own checks gave the same figures as in F2: utilisation 48.01%, beam
clock skew 0.265 ns and fabric clock skew 0.040 ns (0.039 ns in 1.1) at ss,
layer R and C within 2.0% of the fit, stage margins 96.3%, 99.3% and 97.5%,
and the timing models within 4.5 ps of flat timing. Each negative case failed
on its bad input: the flipped macro, the cut scan link, the register without
its reset, the high met2 capacitance, the weak clock buffers, the hopeful
clock tree stage and the short setup checks, in both releases where they
apply.

Functional ECO pin comparison
-----------------------------

In L1's ECO build, the stage compared the 16 bits of the changed register
before it edited the database, and all matched::

    functional eco: register u_cdc.beam_discards[0]$_DFFE_PP0P_ pins CLK D Q RESET_B match

The negative case ``eco-registers-bad`` gave the first bit another kind of
flip-flop in a copy of the patched netlist, and the stage stopped, naming the
register and the pin::

    other flop: u_cdc.beam_discards[0]$_DFFE_PP0P_ becomes a sky130_fd_sc_hd__dfxtp_1 and differs in RESET_B
    functional eco: register u_cdc.beam_discards[0]$_DFFE_PP0P_ is a sky130_fd_sc_hd__dfxtp_1
      in the patched netlist and a sky130_fd_sc_hd__sdfrtp_1 in the database: pin RESET_B differs
    check: the other kind of flip-flop was caught

Layouts and views against B1
----------------------------

The GDS files were compared as layouts by KLayout's layout comparison
(``LayoutDiff.compare`` with smart cell mapping), and again byte by byte after
KLayout had written each one once more without time stamps
(``gds2_write_timestamps = False``).

==================================  ==============  ========================================  ================
GDS                                 Comparison      MD5 without time stamps, B1 and L1        Raw bytes apart
==================================  ==============  ========================================  ================
1.0 ``6_final.gds``                 same            ``04419c41ab4531f55bdf249dadabfdaa``      3,000
1.0 ``handoff/dbf.gds``             same            ``39b9fce6ced8e4e952f29675a098a131``      3,000
1.1 ``6_final.gds``                 same            ``7b83b7cdbac54e2693349bbd71139fa0``      3,000
1.1 ``handoff/dbf.gds``             same            ``ce68df4e8a8e4207bf8310d6a43e3994``      2,000
==================================  ==============  ========================================  ================

The files have equal sizes, and the raw bytes that differ are the time stamps
in the library and structure headers. The same comparison of L1's 1.0 and 1.1
``6_final.gds`` reports the layouts different, as it must.

Every other file of each release's ``handoff`` folder was compared as text
(31 files each, the scratch folder left out). 28 are identical, among them
the LEF, both netlists, the top, the pin list, both modes' SDC, the three
Liberty models, the comparison reports and the read-back results. The three
SPEF files of each release differ in one line, the ``*DATE`` of the
extraction, and are identical without it.

The report files differ in three places, none of them a figure of the
layout. The chain list's comment line reads "scan input to scan output"
where it read "scan_in to scan_out", and the synthesis log and results give
another CPU time and build path.

Search for the block's names
----------------------------

The library and kit files (45 files in ``flow/``, ``tools/`` except its
README, and ``tests/``) were searched in L1's clone for the design name, the
project name, every port of the top module and every ``u_`` name in the RTL,
77 names in all, as whole words::

    names=$(printf '%s\n' dbf Hooghly DBF $ports $instances | sort -u)
    grep -nwF -f names.txt $(git ls-files flow tools tests | grep -v '^tools/README.rst$')

The search found nothing (``matches: 0``). A search for ``dbf``,
``beam_clk`` and ``fabric_clk`` as parts of words, in any case, found nothing
either.

Not checked
-----------

The guide's procedure for a new block has not been run on a second block.
The pin comparison's trace through logic gates was seen to stop the stage on
a control pin moved to another source only on two netlists edited by hand,
which have no make target.
