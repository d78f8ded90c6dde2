Run E1: release 1.1 as a functional ECO
=======================================

Release 1.1 makes the beam-domain discard counter stop at 0xFFFF (the
specification, Status counters). E1 built it from commit 47216eb as a
functional ECO on release 1.0's final database, then ran sign-off's whole run
with ``signoff/dbf-1.1.toml`` and the own checks in the ECO's build folder.

Start
-----

``make layout`` rebuilt release 1.0 from the unchanged RTL, constraints and
layout scripts after the ECO's make rules were added. Its ``6_final.def`` has
the MD5 sum ``6c2e9872140b2ded148eb64ca9df6caf``, the same as that of the
release run R7, so the ECO starts from the signed-off layout.

The patch
---------

The four patches of ``eco/1.1`` were applied to a copy of the sources, and
synthesis of the patched RTL gave 32,453 cells (1.0: 32,876). Sixteen
register bits are listed (``u_cdc.beam_discards``). Their next-state cones in
the patched netlist hold 39 gates, which read 17 nets of the database: the
counter's own 16 outputs and ``u_input.discard_pulse``.

======================  ======  ===========================================================
Change                  Count   Cells
======================  ======  ===========================================================
Cells added             39      12 nor2_1, 4 xnor2_1, 4 nand4_1, 3 o21a_1, 3 nand2_1,
                                3 and2_1, 2 xor2_1, 2 nor2b_1, or4_1, nand3_1, and3_1,
                                a31oi_1, a21oi_1, a21o_1
Cells removed           35      The old cone ``u_cdc._0208_`` to ``u_cdc._0241_``
                                (7 o21a_1, 7 nand2_1, 6 xnor2_1, 4 nor2b_1, 4 nor2_1,
                                2 inv_1, 2 a21oi_1, nand2b_1, and2_1) and the repair
                                buffer ``rebuffer3504``
Cells resized           0
Cells moved             0       Every cell of 1.0 locked during legalisation
Fill cells              106     removed around the new cells, 110 placed in the gaps
Nets routed again       101     39 new, 17 with new loads, 35 removed with the old cone,
                                and 10 neighbours whose wires the router moved
======================  ======  ===========================================================

The router moved wires of ten nets that the script did not touch, where the
new wires needed their tracks (``_1000_``, ``_1009_``, ``_1141_``, ``net87``,
``net243``, ``net1570``, ``net2261``, ``net2481``, ``u_ahb._029_`` and the clock
leaf ``clknet_leaf_0_u_cdc__0009_``). The clock tree's cells, places and sinks
are unchanged, and the clock checks passed. No antenna diode was needed, since
antenna repair mended four nets by layer changes.

The bounds of the ECO's goals follow from the cone. ``cells_added`` may reach
39, the resynthesized cone's gates, so that any buffer or diode beyond the
cone shows as a miss. ``nets_rerouted`` may reach 110: one output net for each
of the 39 gates, the 17 boundary nets and one net for each of the 35 removed
gates (91 nets that the patch changes), plus 19 for neighbours that the router
moves, about half the cone's size. E1 needed 101.

Timing
------

The patched layout was extracted at every corner. Nothing missed, so the
timing ECO did not run and the patched layout became ``5_eco.odb``. Sign-off's
worst slacks, R7 (release 1.0) against E1:

=====================  ==========  =========  =========  =========
Corner                 Check       R7 (ns)    E1 (ns)    Change
=====================  ==========  =========  =========  =========
ss_100C_1v60, func     setup       +0.1796    +0.1799    +0.0003
ss_100C_1v60, func     hold        +0.4277    +0.4282    +0.0005
tt_025C_1v80, func     setup       +1.1116    +1.1119    +0.0003
tt_025C_1v80, func     hold        +0.2203    +0.2204    +0.0001
ff_n40C_1v95, func     setup       +1.4752    +1.4754    +0.0002
ff_n40C_1v95, func     hold        +0.1381    +0.1381    0
ss_100C_1v60, shift    setup       +4.6263    +4.6263    0
tt_025C_1v80, shift    setup       +7.0037    +7.0037    0
ff_n40C_1v95, shift    setup       +8.0186    +8.0186    0
=====================  ==========  =========  =========  =========

The shift mode's hold slack equals the func mode's at each corner in both
runs. The counter's worst setup slack fell from 4.159 to 3.775 ns and its
worst hold slack from 0.290 to 0.283 ns, both far from binding.

Sign-off and own checks
-----------------------

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 35 changes
    PASS  goals        6 of 6 items passed
            pass cells_moved: 0 (at most 0)
            pass cells_added: 39 (at most 39)
            pass nets_rerouted: 101 (at most 110)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)
    ERROR record       runs/signoff.csv has no row for dbf-1.1
    SIGNOFF FAIL dbf-1.1 (not signed off): 30 passed; failed: record

Every check but ``record`` passed, DRC, LVS, antennas and routing among them. The record had no rows for ``dbf-1.1``
yet. A run with ``--record`` over the checks that give the recorded figures
then wrote them into ``runs/signoff.csv``. The equivalence proof of the ECO's
final netlist against the patched RTL passed. So did the scan shift through
all eight chains, the four-state run, the layer RC and clocks checks and the
hand-off, each with its negative case.

The mutant draw put one mutant into the new logic (the saturation condition
stuck at 1), and the ``registers`` run caught it. The survivors are those of
1.0 (``u_input.frame_valid`` and ``u_doppler.u_cordic.busy`` without reset,
the inverted ``entry_mantissa`` load), which the README lists.

The new test on release 1.0
---------------------------

The patched bench's ``discards`` test, run in the simulator on the unpatched
RTL (``make eco-bench-release``), fails as soon as the count passes 0xFFFF::

    BENCH FAIL (beam cycle 66493): DISCARDS reads 0x009a while pairs arrive, expected 0xffff
    BENCH FAIL (beam cycle 67093): DISCARDS reads 0x02f3 while pairs arrive, expected 0xffff

The long ``wrap`` test drives 65,600 segments and saw SEGMENTS read 0xfff8,
then 0x0002, then 0x0016 around the wrap. It passed in 64 s in the simulator.

Not checked
-----------

- The stage margins do not apply, since the ECO has no placement or clock
  tree stage. The patched nets' timing is judged by sign-off alone.
- The bench's reads of DISCARDS during traffic accept any count of the last 40
  fabric cycles, four times the snapshot's refresh interval. A slower beam
  clock than about 90 ns would need a longer window.
- ``wrap`` uses seeded segments with constant data only, and checks RESEEDS
  and DETECTIONS after the traffic settles, not while it runs.
