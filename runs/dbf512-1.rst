dbf512: first full pass and RTL freeze
======================================

``dbf512`` is the second block through the flow library. These runs took it
from its first synthesis to a routed, signed-off layout on the frozen
outline, and the library changes that the second block needed are listed at
the end. Every run used ``THREADS=8`` and ``make BLOCK=dbf512``. Runs N1 to
N6 were made on the working tree, N7 on a clean checkout.

Sharing the units with dbf
--------------------------

The units that differ between the blocks only in widths and banking were
parameterized in ``rtl``. Before that form was taken for ``dbf``, both of its
synthesized netlists were rebuilt from it and compared with the released
builds::

    make synth BUILD=build/rtl-share THREADS=4
    cmp build/rtl-share/1_synth.v build/dbf/1_synth.v            (no output)
    make BUILD=build/rtl-share next-synth THREADS=4
    cmp build/rtl-share-1.1/1_synth.v build/dbf-1.1/1_synth.v    (no output)

Both are byte-identical, so release 1.0 uses the shared units. ``dbf_regs``
and ``dbf_cdc``, which releases 1.1 and 1.4 patch, keep release 1.0's text in
``rtl`` and have shared forms in ``units``. ``make in-step`` proves release 1.4
rebuilt with those forms equal to 1.4's RTL (``EQUIVALENT (exit 0)``, 23 s),
and ``make in-step-bad`` shows the proof failing against 1.0's RTL
(``NOT-EQUIVALENT (exit 1)``).

A full rebuild of all four releases of ``dbf`` with the changed library, in
``build/lib-dbf`` from the same sources, gave the released final DEF
checksums: 1.0 6c2e9872140b2ded148eb64ca9df6caf, 1.1
74102e71eb050cd314c6aa21f6b9f083, 1.3 b02ab2021e775a592806fd094dfe0364 and
1.4 f2b3986293120325f434f5a4b57edbe3.

Runs
----

==== ================================= ============ ========= ========= ======= ==================================
Run  Change                            Stage        WNS (ns)  Hold (ns) Util.   Decided
==== ================================= ============ ========= ========= ======= ==================================
N1   first RTL, core 3,015 x 2,010     placement    +0.703    \-        \-      floorplan of the plan holds
N2   final RTL, core 3,012 x 2,008     placement    +0.700    \-        47.87%  no RTL change for timing
N3   kit layer RC, derived spares      final        -0.113    +0.143    48.41%  outline, tile rule
N4   frozen outline 3,025 x 2,017      final        +0.170    +0.134    47.96%  layer RC fit
N5   fitted layer RC                   sign-off     +0.157    +0.140    47.93%  port buffer at ECO
N6   input ports buffered in the ECO   sign-off     +0.157    +0.140    47.93%  bench reached inside
==== ================================= ============ ========= ========= ======= ==================================

Utilisation is that of the routed layout where the run reached it, over
cells, taps and macros.

N1 and N2 were timed at placement with ideal clocks, scan flops, clock
gates, 5% OCV and the 0.375 ns uncertainty in. The worst paths were the scan
ports in the functional mode (+0.70 ns, wires of up to 2.2 mm from chain
ends to the south-east corner), the conjugate-product multipliers (+1.08 ns),
the CORDIC micro-rotations (+1.24 ns) and the bank multiplexer (+3.0 ns). The
registered interlock left +6.8 ns. A global route of N2 had no overflow. No
path called for an RTL change. Both runs later turned out to have had no
layer RC at all: the technology set-up gave a block without a fitted file
the text of the cut resistances as its layer values (library change below).

N3 was the first run with the kit's layer RC and the spare derivation of the
specification (bound 230 um, pitch 180 um, a tile needing 30 logic cells).
The grid gave 70 clusters against the 97 estimated, and one flip-flop
(``u_segbuf.dr_gate_open``) lay 237.9 um from its nearest multiplexer spare,
so ``make check-spares`` failed. With 15 logic cells a tile the farthest
flip-flop came to 178 um. N3's routed area, 458,059 um2 of cells and taps
with 2,470,081 um2 of macros, was 48.41% of its core and set the frozen
outline (specification, section RTL freeze of dbf512). Its one setup miss was
the functional-mode path to ``scan_out[1]`` from ``u_doppler.forward_word[22]``
(-0.113 ns), a chain end 2 mm from the port, which the larger core of N4 no
longer showed.

N4 was routed on the frozen outline, and the layer RC was fitted to its
extraction (``make BLOCK=dbf512 fit-rc``, 38,220 nets):

=====  ===============  ===============  =====
Layer  R, fit / kit     C, fit / kit     Used
=====  ===============  ===============  =====
met1   1.003            0.919            665 mm
met2   1.002            0.907            542 mm
met3   1.005            0.828            431 mm
met4   1.003            0.838            158 mm
=====  ===============  ===============  =====

N5, on the fitted values, was the first whole sign-off run. It passed 28
groups and failed two:

::

    FAIL  electrical   18 of 19 items passed, 105 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: beam_rst_n
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dbf512: run once with --record, and commit it

Repair had split the net of ``beam_rst_n`` between a new buffer and the
first stage of the reset synchroniser. The library's timing ECO now buffers
any input port that drives more than one load after its repair (it buffered
``beam_rst_n`` and ``fabric_rst_n``), and N6 ran with ``--record``.

N6 passed ``electrical`` and wrote the block's rows into
``runs/signoff.csv``, but failed ``design``:

::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/dbf512_tb.sv:169 dut.u_state

The bench's check of the registered interlock read ``dut.u_state``, which
sign-off does not allow. The check moved into ``rtl/dbf_state.sv`` as an
assertion that holds only with two banks (``fetch_with_pending_index``), and
the bench no longer reaches inside. On a copy of the RTL whose fetch ignores
the registered interlock, the assertion fails in the ``order,banks`` run at
beam cycle 1064, and the run then fails bit exactness from cycle 1076. The
assertion left ``dbf``'s 1.0 netlist byte-identical and ``dbf512``'s netlist
unchanged.

The clean run N7
----------------

N7 is ``make signoff`` over both blocks in a clean checkout of commit fcba634
with an empty home folder. It built both blocks' layouts side by side and
then ran the sign-off steps one at a time. ``dbf``'s part passed whole:
``SIGNOFF PASS dbf: 30 passed``, ``dbf-1.1: 31 passed``, ``dbf-1.3: 31
passed``, ``dbf-1.4: 31 passed``, and every own check, negative case and
hand-off step, ``make in-step`` and ``in-step-bad`` included. The final DEFs
kept the releases' checksums (1.0 6c2e9872140b2ded148eb64ca9df6caf, 1.1
74102e71eb050cd314c6aa21f6b9f083, 1.3 b02ab2021e775a592806fd094dfe0364,
1.4 f2b3986293120325f434f5a4b57edbe3). ``dbf512``'s final DEF equals N6's
(a4ec75a5a67e3d8e35c4055d19f2cf48). Its sign-off run failed on one item
alone, and its own checks failed on the two pending items:

::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL dbf512 (not signed off): 29 passed; failed: record
    signoff: FAIL dbf512 margins
    signoff: FAIL dbf512 handoff
    84 passed, 3 failed

N6's recording run had no power figure, since its power group could not
build the bench, and commit 81ecbd0 added the row from a run with ``--only
power --record`` on the same layout (102.134 mW, N7 102.13). N7 took 153
minutes.

N8 ran sign-off's whole run again on the working build of commit 4e1495f,
whose layout is N6's and N7's, with the power row in place::

    SIGNOFF PASS dbf512: 30 passed; not applicable: frozen, rebuilt, levels, faults

The commits after
fcba634 change ``dbf512``'s CI groups (coverage from the RTL freeze), the
pending list, the power row of the recorded figures and documents.

Figures of N6
-------------

Sign-off of N6 and the project's own checks on its layout (final DEF MD5
a4ec75a5a67e3d8e35c4055d19f2cf48). The own checks ran on the working build
after N6, the hand-off and margins with N6's sign-off results.

=========================================  ====================================================
Figure                                     N6
=========================================  ====================================================
Setup, worst over modes and corners        +0.156 ns (func, ss); shift +2.780 ns
Hold, worst                                +0.140 ns (ff)
Synthesized cells                          33,524, 5,765 registers
Placed and routed cells                    37,951 placed, 38,695 at sign-off
Die, core                                  6.209 mm2; 3,025 x 2,017 um core
Utilisation, routed                        47.93% (window 47.6% to 48.4%)
Wire length                                1.83 m; 0 router and 0 DRC violations
Power on the workload                      102.1 mW (estimate, from a run with ``--only power``)
Clock skew and insertion at ss             beam 0.297 ns (limit 0.375), 3.383 ns;
                                           fabric 0.094 ns
Coverage                                   99.8% of lines, 99.1% of branches
Mutants (N5)                               29 of 30, 18 of 20; survivors as in ``dbf``
Scan shift                                 8 chains, 256 bits each, 0 wrong
Four-state run                             no control output unknown, RTL and netlists
Layer R and C                              worst 2.3% from a fresh fit
Spares                                     82 clusters, 1,558 cells, farthest 176.9 um of 230
Stage margins                              synthesis 94.1% (FAIL), placement 95.3%,
                                           clock tree 96.6%
Hand-off read-back                         func ss setup +0.1695 ns in the timer against
                                           +0.1144 ns in the layout tool (FAIL, 50 ps)
=========================================  ====================================================

The synthesis margin of 1.6 ns, taken from ``dbf``, held 94.1% of 8,923
endpoints; the 95th percentile of the loss from synthesis to sign-off was
1.748 ns, so ``dbf512`` needs 1.75 ns. That setting changes every stage, so it
waits for the next layout and stands in the pending list. The hand-off
read-back's difference has not been traced to a path.

Library changes for a second block
----------------------------------

Each change below was needed by ``dbf512`` or found while setting it up by the
steps of the flow library guide, section Starting a new block. None names a
block, and ``dbf``'s results are unchanged (checksums above).

=====================================  =========================================================================
File                                   Change and reason
=====================================  =========================================================================
``Makefile``, ``flow/blocks.mk``,      The root ``Makefile`` named one block. ``BLOCK`` now picks one of
``blocks/NAME/block.mk``               ``BLOCKS``, each block's make settings (build folder, design file,
                                       releases, ECO folder, thread count) stand in its ``block.mk``, and
                                       ``make signoff`` and ``make ci`` without ``BLOCK`` cover every block with
                                       one count, the layouts side by side and the sign-off runs one at a time.
``flow/flow.mk``                       The constraint files come from the setting ``sdc_files`` instead of every
                                       file in ``constraints``, which entered every block's stamps. ``dbf``'s
                                       list is unchanged in content and order. ``FUNCTION_GROUPS`` lets a block
                                       leave coverage out until its RTL freeze. ``SHARED_UNITS`` adds the
                                       in-step proof.
``flow/setup.tcl``                     Defaults of the new settings (``sdc_files``, ``place_spares``,
                                       ``spare_focus``, ``decap_fill``), which give ``dbf``'s behaviour.
``flow/eco.mk``                        Release sources are copied from the folders that the design file names
                                       (``units`` too) and from the root, not from the design file's folder;
                                       release patches come from the block's ``ECO_DIR``; the metal ECO's
                                       negative case takes its patch from the block.
``flow/spares.tcl``, ``place.tcl``,    Spare clusters in the first layout, created after design repair and
``spare_eco.tcl``, ``check_spares``    legalised with the rest, with extra clusters near named logic; the spare
                                       ECO shares the code (release 1.3 unchanged); the check counts the extra
                                       clusters and the decaps.
``flow/eco.tcl``, ``flow/cts.tcl``,    Library clock-tree and timing-ECO stages for a block without its own. The
``flow/layout.mk``                     timing ECO adds decap fill after the last cell moves (a fill at placement
                                       would take the sites that the tree and repair need) and buffers input
                                       ports that repair left on logic.
``flow/place.tcl``                     Channel-mouth blockages group macros into rows by overlapping height,
                                       since a pair of macros inside the band was paired with the row below it.
``flow/tech.tcl``                      A block without fitted layer RC got the cut resistances as its layer
                                       values, so its stages ran with no layer RC.
``flow/kits/sky130hd.tcl``             The SRAMs' clock pins, which a block script had named.
``doc/flow.rst``                       The guide for several blocks, and the steps as they were followed.
=====================================  =========================================================================

Not checked or still open
-------------------------

- The stage margins of ``dbf512`` are ``dbf``'s, and the synthesis margin
  misses (pending, above).
- The hand-off read-back differs by 55 ps at ss (pending, above).
- Power, 102.1 mW, exceeds the plan's 90 to 95 mW; it is an estimate on
  the SRAMs' typical views at 4 mW each.
- The spare count must equal the grid's exactly, so each layout change that
  moves the logic can stop the placement stage until the setting follows
  (79 in N5 and N6, 81 and 84 in earlier runs on the same outline).
- Decaps are not placed in the placement stage but in the timing ECO, before
  detailed routing, for the reason above.
- The scan ports sit in the south-east corner, and chain ends lie up to
  2.2 mm from them. Their functional-mode paths are the tightest after the
  multipliers.
