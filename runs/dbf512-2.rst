dbf512: closure and release 1.0
===============================

These runs closed ``dbf512`` on its frozen RTL (f0077bf) and outline, took
its two pending items to their causes and signed it off with the release
bars. Every layout run used ``make BLOCK=dbf512`` with ``THREADS=4`` to ``8``.
C4 was built on 6 threads and again on 8 after a comment changed in the
settings, and both gave the same final DEF. N9 rebuilt the layout of run N6 on this machine, and its DEF equals
N6's (a4ec75a5a67e3d8e35c4055d19f2cf48), so N9 stands for N6 below. C1 to C4
changed the flow step by step. C4 is the closure layout (final DEF
c5d4b4044193df214a0ff58446cfde8b).

Runs
----

==== ========================================= ======== ========= ========= ======= ===============================
Run  Change                                    Stage    WNS (ns)  Hold (ns) Util.   Decided
==== ========================================= ======== ========= ========= ======= ===============================
N9   none, rebuild of 90ee61b                  final    +0.128    +0.140    47.93%  traces below
C1   synthesis margin 1.75 ns, derived count   final    -0.075    +0.149    47.88%  port buffer after ECO repair
C2   scan ports by chains, buffers first       final    +0.125    +0.140    47.88%  clock tree next
C3   library clock tree, skew bound 0.375 ns   final    +0.287    +0.145    47.89%  margins again
C4   margins 1.85 ns and 0.40 ns               final    +0.437    +0.136    47.93%  closure layout
==== ========================================= ======== ========= ========= ======= ===============================

WNS and hold are the layout tool's final timing (``reports/6_final_timing.rpt``,
beam clock, ss and ff), and utilisation is the route stage's. Sign-off's timing group (``--only timing``) gave
+0.2875 and +0.1399 ns on C3 and +0.4360 and +0.1357 ns on C4. Two studies
on copies of N9 tried the scan ports (S1) and the clock tree (T1) alone; their
figures are quoted where they decided something.

Hand-off read-back
------------------

Run N6 failed the read-back by 55 ps. On the same layout, the functional mode
at ss had three worst setup figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout tool, +0.1144 ns
     - Sign-off, +0.1564 ns
     - Read-back timer, +0.1695 ns
   * - Session
     - ``flow/handoff_sdc.tcl``, ss and ff loaded
     - ss alone
     - ss, tt and ff loaded (ss alone gives the same)
   * - Path
     - ``u_doppler.forward_word[14]`` to ``scan_out[1]``
     - ``scan_in[6]`` to ``u_beam_reset.stage1`` SCD
     - as sign-off
   * - Parasitics
     - the hand-off SPEF, read after the constraints
     - sign-off's own extraction, read first
     - the hand-off SPEF
   * - Budget's reference register
     - ``u_detector.product_qq[16]``, chosen on unextracted latencies
     - ``u_state.difference[11]``
     - ``u_detector.product_qq[16]``, as written in the hand-off SDC
   * - Reference latency
     - 3.1563 ns, early (derate 0.95), at capture
     - 3.5016 ns, late (derate 1.05), at launch
     - 3.4885 ns, late, at launch
   * - Other clock latency
     - launch 3.5323 ns, late
     - capture 3.1396 ns, early
     - capture 3.1396 ns, early
   * - Common path credit
     - +0.1314 ns (to ``clkbuf_2_1__f_beam_clk``)
     - 0 (input path)
     - 0 (input path)

Uncertainty is 0.375 ns in all three. The miss had two causes.

* The hand-off constraints were written with the SDC read before the SPEF.
  The port budgets pick the register nearest the mean clock arrival as they
  are read, and without parasitics that was ``u_detector.product_qq[16]``.
  The final timing and sign-off read the SPEF first and pick another
  register (``u_residual.vector_id``, ``u_state.difference[11]``). This cost
  14 ps in the layout tool (+0.1285 ns with the SPEF first) and gave the
  timer 13 ps more than sign-off.
* The read-back compared the timer's worst path with the layout tool's, and
  these were different paths priced differently. The layout tool prices an
  output budget's reference register at its early latency and credits the
  clock path that it shares with the launching register. Sign-off and the
  timer take its late latency with no credit. On ``scan_out[1]`` that is
  (3.4885 - 3.1563) - 0.1314 = 0.201 ns: the timer gives +0.3167 ns and
  sign-off +0.3299 ns where the layout tool gives +0.1144 ns.

``dbf`` passed on the same library and tools because its worst functional
setup path at ss ends at a register, where the three agree. In ``dbf512``
the worst path was a scan port, since every scan port stood in the south-east
corner, up to 2.9 mm from its chain's end.

The constraints are now written with the SPEF read first, and the read-back
compares register endpoints by slack and each output by the arrival of its
worst path, within the same 50 ps, and lists both output slacks (34a18dc).
``make handoff-readback-bad`` swaps the slow SPEF for the fast one and fails
by 0.20 ns on the output arrivals (C4). The layout tool's worst setup against
sign-off's:

==========  ==================  ==================  ===========================
Block       Layout tool (ns)    Sign-off (ns)       Worst path
==========  ==================  ==================  ===========================
dbf 1.0     +0.182              +0.1796             register, both
dbf512 N6   +0.128              +0.1564             output (layout tool), input
dbf512 C4   +0.437              +0.4360             register, both
==========  ==================  ==================  ===========================

The fix changes the hand-off constraints of ``dbf`` too, though not its
layouts: their port budgets now name ``u_residual.u_cordic.angle_stage[5][8]``
and ``u_cdc.count_segments[0]`` instead of ``u_segbuf.skid_data[0][24]`` and
``u_cdc.config_hold[0]``, and its read-back agrees within 1 ps on register
endpoints and 2 ps on output arrivals (release 1.0's build).

The timing ECO reads the SPEF before the constraints and steers by the layout
tool's figure, which is the lower where they differ. On C4 the read-back
gives register slacks within 1 ps and output arrivals within 2 ps at ss and
ff; the output slacks differ by 0.05 to 0.22 ns, the layout tool's lower.

Port buffers in the ECO
-----------------------

C1 missed by 0.075 ns where the ECO had seen +0.055 ns. The ECO buffered
input ports that drive more than one load after its setup and hold repair,
and the new ``scan_in_2_port_buffer`` (``buf_4``, 0.29 ns) went untimed::

    10.00   14.09 ^ input external delay
    0.29    14.40 ^ scan_in_2_port_buffer6566/X (sky130_fd_sc_hd__buf_4)
    0.47    14.87 ^ hold6448/X (sky130_fd_sc_hd__buf_1)
            -0.07   slack (VIOLATED)

The buffers now go in ahead of repair (0759b15), and C2 needed none.

Stage margins
-------------

==========  ======  ====================  ======================  ==========================
Stage       Margin  C3 (95th percentile)  C4 (95th percentile)    C4 endpoints within
==========  ======  ====================  ======================  ==========================
Synthesis   1.75    94.7% (1.801 ns)      1.85 ns: 97.0% (1.630)  8,923
Placement   0.65    95.8% (0.564 ns)      0.65 ns: 95.7% (0.621)  14,697
Clock tree  0.35    94.7% (0.360 ns)      0.40 ns: 99.2% (0.257)  14,697
==========  ======  ====================  ======================  ==========================

N6 had held 94.1% at 1.60 ns. The derived 1.75 ns moved the netlist (33,127
cells against 33,534), and C3 missed at synthesis and at the clock tree, so
both were derived again from C3 and rounded up to 0.05 ns. C4 holds all three.
The check was run with sign-off's timing facts of the same layout
(``SIGNOFF_FACTS``) and again inside R1.

Placed timing
-------------

Runs N1 and N2 were timed with no layer RC at all (run record of the first
pass), so their placed figure of +0.70 ns was too good. With the fitted layer
RC, scan flops, clock gates, 5% OCV and the uncertainty in, placed setup at ss
was +0.279 ns on N9 and is +0.614 ns on C4 (``reports/3_place_timing.rpt``).

Scan chain ends
---------------

The ports of each beam chain now stand in the free stretch of the south edge
nearest its slice, and the fabric chain's with the bus slave (4413743). The
stitch reports each chain's distance from its ports. Before: N9's final DEF.
After: C4's stitch report.

=====  ===========  ===========  ============  ============
Chain  In, N9 (um)  In, C4 (um)  Out, N9 (um)  Out, C4 (um)
=====  ===========  ===========  ============  ============
0      2,895.3      837.4        2,145.3       688.2
1      1,858.5      1,084.7      1,761.9       1,068.7
2      1,829.6      958.6        1,653.1       606.8
3      1,429.3      639.7        1,244.5       782.6
4      1,273.8      859.2        1,112.8       873.7
5      834.0        929.6        673.4         785.0
6      105.8        1,127.9      1,165.0       1,262.0
7      948.6        928.7        117.2         105.1
=====  ===========  ===========  ============  ============

The longest distance fell from 2,895 to 1,262 um. The functional-mode path to
``scan_out[1]`` had missed by 0.113 ns in N3 and was the worst path of N6
(+0.1144 ns); on C4 the worst scan output at ss has +0.4966 ns in the layout
tool (``scan_out[6]``). Eight chains remain, the domains apart, and no chain
ends on a synchroniser's first stage (``check-scan``). Chain 6 did not
improve: its U ends high in the east of the band, and the nearest free
stretch is the corner. Chain 1's nearest stretch is the clock channel, which
no other pin may share. The slice centres that choose each stretch are taken
from placed chains, so a change that moves the placement much needs them
again.

Clock tree
----------

``blocks/dbf512/cts.tcl`` gave way to ``flow/cts.tcl``; the swap alone left
the tree's DEF unchanged (T1). N9's tree and C4's:

==========================================  ======================  ======================
Figure                                      N9                      C4
==========================================  ======================  ======================
Beam clock buffers and inverters            331                     436
Beam clock gates                            9                       9
Beam levels to the sinks                    9 to 11                 9 to 11
Beam clock wire, routed                     101,118 um              97,933 um
Fabric clock buffers and inverters          34                      73
Fabric clock wire, routed                   7,702 um                7,930 um
Beam insertion at ss (``check-clocks``)     3.086 to 3.383 ns       2.831 to 3.033 ns
Beam skew at ss, ff                         0.297, 0.117 ns         0.202, 0.070 ns
Fabric skew at ss, ff                       0.094 ns, \-            0.074, 0.031 ns
Clock network power (sign-off)              9.65 mW                 see Power
==========================================  ======================  ======================

The insertion came from three parts. The root wire runs 455 um from the
south pin up the clock channel to the first inverter at the channel's mouth
(0.18 ns at ss), since no cell can stand inside the macros' halos. The upper
levels drive nets of 0.9 to 1.8 mm through ``clkinv_16`` and ``clkbuf_16``
at about 0.35 ns a level. The clock gates are sinks at the leaf level of the
main tree, and each adds a tree of its own (``u_detector.u_work_cg`` 0.49 ns
and two to three more stages). With a skew bound of 0.15 ns the builder kept
0.303 ns back for legalisation and routing, which took the whole bound
(its own message), and it padded every branch without a gate with two to four
buffers a few microns apart up to the gated ones. The north-row SRAMs are fed
from leaves of their own through about 160 um of wire, and their rising edge
lies within 0.025 ns of the register mean. Their falling edge, which launches
the read data, arrives 0.07 to 0.15 ns early at ss and sets the routed skew,
and no option of the builder balances it; the tree report now lists it.

The stage takes its skew bound from the settings (``cts_max_skew``, 0.375 ns
for ``dbf512``, the beam clock's limit; 0.30 ns gave the same tree). These did
not help, each tried once at the clock tree stage on T1 (latest beam register
at ss, against 3.380 ns): ``-root_buf clkbuf_16`` 4.136 ns, clusters of 64
within 200 um 3.62 ns, only the strong clock cells 3.62 ns,
``-distance_between_buffers 500`` 3.81 ns, a cluster diameter of 100 um
3.334 ns with 715 buffers, and either non-default rule no change.

Spare count
-----------

The settings of N5 and N6 held 79 grid clusters, and the stage stopped when
the grid gave another number; on one outline it gave 79, 81 and 84 as pins and
margins moved. The placement stage now derives the count (2971e76): 77 on C1,
80 on C2 to C4, with the three focus clusters 83 clusters of 19 cells. The
spare check reads the count from the stage's report and still holds the
230 um bound: on C4 the farthest flip-flop is 183.0 um from a ``buf_8`` and at
most 177.7 um from every other kind. Its negative case (no spares west of
1,080 um) fails on the count (66 clusters, not 83) and on every kind's
distance (791.8 to 808.3 um over).

Decaps
------

The ECO placed 228,840 decaps over 2,195,400 sites on C4, after its repair
and before its detailed route; the specification now says so and why. The
spare check counts them.

Power
-----

Sign-off's power check on C4 (run R1, the workload at 12.5 ns, tt) against
that of ``dbf`` release 1.0 (``--only power`` on the same library and tools).
The spares and decaps are summed from ``power/instances.tsv``.

==============================  ===========  ===========
Group                           dbf512 (mW)  dbf (mW)
==============================  ===========  ===========
Clock network                   10.17        8.87
Registers                       20.63        19.72
Combinational logic             12.09        12.12
Macros (fixed 4 mW each, view)  59.58        40.89
Spares, leakage                 0.000004     \-
Decaps, leakage                 0.0007       \-
Total                           102.46       81.60
==============================  ===========  ===========

The plan's 90 to 95 mW counted the macros at the fixed 4 mW alone, and
sign-off adds that to what their typical views give (1.55 mW a 1 kbyte and
2.23 mW a 2 kbyte macro here). The three added 2 kbyte macros take 18.7 of
the 20.9 mW over ``dbf``. The specification's planned figure is now about
103 mW. N9 had 102.13 mW, with 9.65 mW in the clock network; the larger tree
of C4 costs about 0.5 mW. Static drop at that power: 0.89 mV on VDD and
0.87 mV on VSS (0.05%).

Worst paths
-----------

From R1's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

Setup, func, ss: the scan input of a state register, which the functional
mode times against the 10 ns scan budget, through the hold fix that the
fast corner asks for::

    Startpoint: scan_in[3] (input port clocked by beam_clk)
    Endpoint: u_doppler.send_bank[1][17]$_DFFE_PP_
      3.1006 ^ u_detector.u_cordic.y_stage[1][7]$_DFF_P_/CLK   reference register
     10.0000   13.1006 v input external delay
      0.1925   13.2931 v scan_in[3] (in)
      0.5430   13.8361 v hold4971/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
               15.2396 ^ u_doppler.send_bank[1][17]$_DFFE_PP_/CLK
     -0.3750   14.8646   clock uncertainty
     -0.5924   14.2722   library setup time
                0.4360   slack (MET)

The layout tool's final timing gives this path too, at +0.437 ns.

Setup, shift, ss: the worst check is the recovery of the beam reset, which
scan mode takes straight from its pin to every flop, against its 10 ns
bound. It crosses the die from the south-east corner to the input logic in
the west through about 25 buffers and the scan-mode multiplexer::

    Startpoint: beam_rst_n (input port)
    Endpoint: u_input.segment_tag[2]$_DFFE_PP0P_
      0.0400    0.0400 ^ beam_rst_n (in)
      0.1980    0.2380 ^ load_slew3606/X (sky130_fd_sc_hd__buf_8)
      0.2653    1.9189 ^ _3504_/X (sky130_fd_sc_hd__mux2_1)
      0.7425    7.8025 ^ rebuffer2695/X (sky130_fd_sc_hd__clkbuf_4)
                7.8197 ^ u_input.segment_tag[2]$_DFFE_PP0P_/RESET_B
     10.0000   10.0000   max_delay
      0.3008   10.3008   library recovery time
                2.4811   slack (MET)

The worst setup check between registers in the shift mode at ss is
``u_cdc.config_request`` to its synchroniser's first stage, +8.3957 ns.

Hold, ff: a scan connection between two clock-gated domains::

    Startpoint: u_detector.u_cordic.valid_stage[3]$_DFF_PP0_
    Endpoint: u_rotator.rc_last$_DFF_P_
                1.0914 ^ u_detector.u_cordic.valid_stage[3]$_DFF_PP0_/CLK
      0.1923    1.2836 ^ u_detector.u_cordic.valid_stage[3]$_DFF_PP0_/Q
      0.0002    1.2838 ^ u_rotator.rc_last$_DFF_P_/SCD
                1.2026 ^ u_rotator.rc_last$_DFF_P_/CLK
      0.0500    1.2526   clock uncertainty
     -0.0435    1.2091   clock reconvergence pessimism
     -0.0610    1.1481   library hold time
                0.1357   slack (MET)

The layout picture of C4 is ``runs/dbf512_routed.png`` and the congestion
picture ``runs/dbf512_congestion.png``. The picture comes from a global route
of C4's clock tree database by the drawing tool with the route stage's layers
and adjustments, because the router's guides carry no gcell usage for it; on
the same database its usage was 1 to 8% off the router's per layer, with a
per-gcell correlation of 0.94 to 0.97, and both place the router's two
reported hot spots at 100%. Of 76,653 gcells clear of the macros, 820 are at
90% or more and none over capacity. The crowded places are the channel
above the south row (y 560 to 615 um), the strip under the north row and the
middle of the band, where the rotator, residual loop and detector meet.

Sign-off
--------

R1, the whole sign-off with ``--record`` on the working build of C4 (commit
65aca60), gave ``SIGNOFF PASS dbf512: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` in 28 minutes, and wrote the figures into
``runs/signoff.csv`` (8dd5a04). R2, the whole run with ``--release`` on the
same build (commit 8dd5a04), gave ``SIGNOFF PASS dbf512: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, its record check 18 of 18.
Nothing of ``dbf512`` is on the pending list. Every own check and its
negative case passed on C4: scan shift (8 chains of 256 bits) and the chain
list, four-state, floorplan and scan settings (utilisation 47.75% placed),
skew and utilisation window (47.94% routed), layer RC (worst 1.3%), stage
margins, spares (farthest 183.0 um) and hand-off (models within 10.0 ps at
ss, 3.7 ps at tt, 1.8 ps at ff; read-back within 2 ps).

Clean-checkout run
------------------

R3 ran on a clean checkout of commit 44d584c with an empty home folder:
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, from 23:56 to 02:16 on
2026-12-23/24 (139 minutes). It rebuilt every layout and ran sign-off's whole
run with the release bars on all five configurations::

    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf-1.3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf-1.4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    89 passed, 0 failed

The 89 steps are 72 of ``dbf``'s four releases and 17 of ``dbf512``'s
(layout, whole run, scan, four-state, layer RC, clocks, margins, hand-off and
spares, each with its negative case, and ``handoff-readback-bad``). Final DEF
checksums: 1.0 6c2e9872140b2ded148eb64ca9df6caf, 1.1
74102e71eb050cd314c6aa21f6b9f083, 1.3 b02ab2021e775a592806fd094dfe0364, 1.4
f2b3986293120325f434f5a4b57edbe3, all unchanged, and ``dbf512``
c5d4b4044193df214a0ff58446cfde8b, equal to C4's, on which R1 and R2 signed it
off. The margins step gave 97.0%, 95.7% and 99.2% again.

Not checked
-----------

The congestion picture is not drawn from the router's own global route. The
scan pin stretches rest on slice centres read off placed chains. No own check
holds the distance from a chain end to its port; the stitch only reports it.
Study runs S1 and T1 were made on copies of N9 and are quoted, not repeated.
