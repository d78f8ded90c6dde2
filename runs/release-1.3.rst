Release 1.3: runs D1, D2 and M1
===============================

Release 1.3 adds 22 clusters of spare cells and decap fill to release 1.1's
routed database, as the spare ECO of ``flow/spare_eco.tcl``, with every cell of
1.1 locked. The mix, pitch, count and distance bound are derived in the
Hooghly-DBF specification, section Spare cells.

D1 (working tree before commit 731861a)
---------------------------------------

The stage ran by hand on the working build's ``build/dbf-1.1/6_final.odb``,
followed by the timing check and the final stage, in under two minutes. Its
report::

    spare eco: 22 of 25 tiles of 320.0 um hold 100 or more logic cells
    spare eco: 162166 decaps over 1544473 sites (1932445 um2)
    spare eco: 0 antenna violations, 0 design rule violations
    timing: 5_route setup wns 0.182 ns, hold wns 0.138 ns, 0 electrical violations, 0 misses

Legalisation moved the new cells by at most 17.2 um from their cluster's
centre. Sign-off's whole run on this layout (without the release bars) failed
two checks::

    FAIL  frozen       5 of 6 items passed
            fail clock_tree: 22 changes: spare_00_flop_0 (added), spare_01_flop_0 (added), ... and 17 more
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dbf-1.3: run once with --record, and commit it

The comparison of the clock tree counts every added flip-flop, although the
spare flip-flops' clocks are tied low and no clock reaches them. They were
listed under ``except`` in ``signoff/dbf-1.3.toml``, with that reason. The
record needed a run with ``--record`` (D2). Everything else passed, DRC and
LVS with the decaps included. ``placement`` passed with fill cells replaced,
since sign-off leaves fill and decaps out of it.

In D1 the distance bound stood at 650 um, from a first estimate with one
drive-2 gate of 5.5 kOhm on both wires. The specification's derivation takes
the mean of the mix's gates at their slower edge (9.6 kOhm) instead, which
gives 400 um. The spare check of D1's layout passed at both bounds.

D2 (code of commit 91f3788)
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working build rebuilt
releases 1.0 and 1.1 from the changed settings, then built 1.3 and ran every
step of the three releases::

    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dbf-1.1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dbf-1.3: 30 passed; not applicable: rebuilt, levels, faults, record
    48 passed, 0 failed

The new kit and block settings change every stage's stamp, so releases 1.0
and 1.1 were rebuilt. Their ``6_final.def`` kept R7's
``6c2e9872140b2ded148eb64ca9df6caf`` and F2's
``74102e71eb050cd314c6aa21f6b9f083``, and their rows of
``runs/signoff.csv`` came out unchanged. Release 1.3's ``6_final.def``
(``b02ab2021e775a592806fd094dfe0364``) is the same as D1's. The ``dbf-1.3``
rows of ``runs/signoff.csv`` come from this run.

M1 (clean checkout of commit 1f26f7d)
-------------------------------------

M1 started from a fresh clone of commit 1f26f7d, with an empty build folder
and an empty home folder, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from the RTL to the GDS,
then 1.1 as a functional ECO on it and 1.3 as a spare ECO on 1.1, and ran
every step of the three releases in 71 minutes::

    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf-1.3: 31 passed; not applicable: rebuilt, levels, faults
    48 passed, 0 failed

All three runs applied the release bars, and each one's ``record`` check held
its figures within 2% of ``runs/signoff.csv`` (18 of 18 items). The final
DEFs have the MD5 sums of D2: 1.0 ``6c2e9872140b2ded148eb64ca9df6caf`` (R7),
1.1 ``74102e71eb050cd314c6aa21f6b9f083`` (F2) and 1.3
``b02ab2021e775a592806fd094dfe0364``. Every figure below is the same in D2
and M1. The abstracts of 1.0 and 1.1 are equal byte for byte as well.
Mutants: 29 of 30 caught in all three, 17 of 20 (1.0) and 18 of 20 (1.1 and
1.3) of the control mutants.

Spares
------

==================  ===========  ====================  =========================
Kind                Master       Placed (22 clusters)  Farthest flip-flop (um)
==================  ===========  ====================  =========================
``nand2``           ``nand2_2``  66                    315.3
``nor2``            ``nor2_2``   66                    313.5
``inv``             ``inv_2``    44                    329.8
``aoi21``           ``a21oi_2``  22                    310.2
``oai21``           ``o21ai_2``  22                    324.8
``xor2``            ``xor2_2``   22                    317.5
``mux2``            ``mux2_2``   22                    327.2
``buffer``          ``buf_8``    22                    323.2
``flop``            ``dfrtp_1``  22                    333.9
tie                 ``conb_1``   22                    \-
==================  ===========  ====================  =========================

The farthest flip-flop from every kind is ``u_state.detect_word[1]``, at
most 333.9 um from a spare, against the bound of 400 um. Every flip-flop has at
least one cluster within the bound. ``make next-eco-check-spares``::

    spares: 5579 flip-flops, 308 spares and 22 tie cells in 22 clusters
    spares: flop sky130_fd_sc_hd__dfrtp_1 farthest flip-flop u_state.detect_word\[1\]$_DFFE_PP_ at 333.9 um, bound 400.0 um
    spares: every spare input is on its cluster's LO and every spare output is open
    spares: PASS

Its negative case removes the seven clusters whose origin lies in the west
900 um of the core, over the segment buffer's logic, and the check fails on
the count and on every master's distance::

    dropped 105 spares of region 0 0 900 1679 um from the core corner 10.12 10.88
    spares: FAIL 15 clusters, not 22 (missing 00 01 02 03 04 05 06)
    spares: FAIL nand2 sky130_fd_sc_hd__nand2_2 is 789.5 um over the bound at u_segbuf.capture_data\[73\]$_DFF_P_
    spares: FAIL, 19 problems
    check: the layout without the spares of 0 0 900 1679 was caught

The scan check lists the spare flip-flops as the only ones outside the chains
(``scan: 5601 flip-flops, 5579 in the chains, 22 outside``), and its negative
case, with one chained flip-flop left out of the chain list, fails on it
(``scan: FAIL, u_cdc.config_set[28]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_2) is in
no chain and is no spare``).

Decaps
------

=========================================  ==========================
Figure                                     Release 1.3
=========================================  ==========================
Free sites in 1.1 (fill)                   1,568,214
Sites taken by spares and tie cells        2,354
Decap cells                                162,166
Decap sites                                1,544,473
Decap area                                 1,932,445 um2
Share of the free sites left after spares  98.63%
Fill sites left                            21,387, in 16,394 cells
=========================================  ==========================

The fill sites left are the gaps under three sites and the sites beside tie
and other padded cells.

ECO counts and their bounds
---------------------------

The bounds in ``signoff/dbf-1.3.toml`` follow from the clusters:

- ``cells_added``: the 22 clusters of 14 spares and a tie cell, 330 cells.
  Sign-off counts neither decaps nor fill as cells. Antenna repair may add
  no diode, or the stage stops.
- ``cells_removed``: none, since only fill cells make way.
- ``nets_rerouted``: the 22 tie nets, and the neighbours whose wires the
  router moves where the new cells' pins need access. Each cluster holds 15
  cells in about 134 um2 of rows that routed wires cross, and up to four
  moved neighbours a cluster are allowed, 88 in all, so the bound is 110.

==================  =====  =========================================
Figure              Bound  M1
==================  =====  =========================================
``cells_moved``     0      0
``cells_added``     330    330
``cells_removed``   0      0
``nets_rerouted``   110    76: 22 tie nets and 54 neighbours
==================  =====  =========================================

The 54 neighbours were found by comparing each net's routing in the two final
DEFs, which gives sign-off's count of 76 exactly. Four of them are clock leaf
nets (``clknet_leaf_57_beam_clk``, ``clknet_leaf_61_beam_clk`` and two gated
leaves), whose cells and sinks are unchanged. The stage's own report counts
55 nets whose wire length changed, since a reroute can keep its length.

Release 1.3 against 1.1
-----------------------

=====================================  ==================  ==================
Figure (M1)                            Release 1.1         Release 1.3
=====================================  ==================  ==================
Setup slack, worst                     +0.1799 ns          +0.1799 ns
Hold slack, worst                      +0.1381 ns          +0.1382 ns
Placed cells (taps, fill, decaps out)  35,920              36,250
Cell area                              373,448 um2         376,393 um2
Wire length                            1,477,722 um        1,478,939 um
Power on the workload (estimate)       81.599 mW           81.601 mW
Leakage (estimate)                     91.39 uW            91.92 uW
Static IR drop (estimate)              0.9 mV              0.9 mV
Utilisation (``check-clocks``)         48.01%              48.08%
Clock skew, beam and fabric at ss      0.265, 0.039 ns     0.265, 0.039 ns
Layer RC, worst (``check-rc``)         2.0%                2.0%
Hand-off models against flat           4.5 ps worst        4.5 ps worst
Abstract ``dbf.lef``                   4,120 lines         equal to 1.1's
=====================================  ==================  ==================

Setup moved by 0.07 ps and hold by 0.02 ps. The leakage rose by 0.53 uW, which
the kit's typical Liberty gives the decaps (0.0032 nW each) and the spares. The
rest of the 2.3 uW follows from the moved wires. Power and IR drop rest on the
SRAMs' typical-only views and are estimates. The decaps' capacitance is in no
view of the kit, so the added decoupling was not measured, and the static IR
analysis does not see it.

The hand-off netlist ``dbf.v`` of 1.3 holds 330 instances named ``spare_*``,
where 1.1's holds none, and the 162,166 decaps only in ``dbf_physical.v``.
``make next-eco-abstract`` compared the abstracts::

    eco: the abstract of 1.3 equals this build's, 4120 lines

The picture ``runs/dbf-1.3_spares.png`` was drawn from D2's final DEF by
``flow/picture_spares.tcl`` (``make next-eco-picture``) and scaled to 1,200
pixels. The decaps fill the rows in grey, the logic shows darker and the
spares are marked in green.

Not checked
-----------

- No fix has yet used a spare. Whether a metal-only change reaches a spare's
  pins without base-layer changes is for the next release's ``[frozen]`` run
  with ``base_layers`` kept.
- ``dont_touch`` is set in the database only, and the DEF that the checks
  read does not carry it, so no check confirms it.
- The spare check's negative case finds the core's corner as the middle of
  the die's margin, which holds for this die.
