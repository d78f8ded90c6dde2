dbf512-90: closure and release 1.0
===================================

These runs built the release layout of the speed grade ``dbf512-90`` from
its frozen RTL (82333a6), with ``dbf512`` release 1.0's exact pins and the
scan chains' ends at their ports, derived its stage margins again and signed
it off with the release bars. Every layout run used ``make BLOCK=dbf512-90
THREADS=8``.

Runs
----

==== =================================================== ======== ========= ========= ======= ====================
Run  Change                                              Stage    WNS (ns)  Hold (ns) Util.   Decided
==== =================================================== ======== ========= ========= ======= ====================
G4   first full pass (6ff3aa3)                           final    +1.023    +0.135    48.07%  release layout next
G5   pins from 1.0's abstract, chain ends at the ports   final    +0.914    +0.135    48.09%  release layout
==== =================================================== ======== ========= ========= ======= ====================

WNS and hold are the layout tool's final timing (``reports/6_final_timing.rpt``,
beam clock, ss and ff), and utilisation is the clock check's routed figure.
G5 was built on the working tree of 732e293 (commits 5832c9d and 732e293:
the pin table and the chain-end setting of the grade, and the flow's pin
comparison and chain-end measure). Its final DEF has the checksum
b8d6b7918a68f8e34e2036d395162683. A first build of the same sources on 4
threads gave the same timing, chain ends and pin comparison and served only
to try the checks. No later change touched a stage input of the grade, so G5
is the release layout.

K3, ``make BLOCK=dbf THREADS=8 layout`` and ``make BLOCK=dbf512 THREADS=8
layout`` on the same working tree, rebuilt every release of ``dbf`` and
``dbf512`` after the flow change to the stitch (which reran their placement):
1.0 6c2e9872140b2ded148eb64ca9df6caf, 1.1 74102e71eb050cd314c6aa21f6b9f083,
1.3 b02ab2021e775a592806fd094dfe0364, 1.4 f2b3986293120325f434f5a4b57edbe3
and ``dbf512`` c5d4b4044193df214a0ff58446cfde8b, all unchanged.

Pins
----

G4 placed its pins again by ``dbf512``'s region rules, and 247 of its 321
pins differed in place from ``dbf512`` release 1.0's (same edges and
layers). G5 sets every signal pin from ``blocks/dbf512-90/dbf512-1.0_pins.txt``,
the table that ``make pin-reference`` wrote from 1.0's hand-off abstract
(final DEF c5d4b404...). The pin placer's own command was tried first and
moved 116 met2 pins of 0.485 um height by 2 to 3 nm in y (its centre
rounding), so the floorplan stage sets each pin's rectangle directly. On
G5::

    abstract: PASS, outline 3045.240 x 2038.760 um and all 321 pins (393 shapes) of build/dbf512-90/handoff/dbf512.lef equal to blocks/dbf512-90/dbf512-1.0_pins.txt
    move pin: 1 rectangles of scan_out[6] moved by 0.46, 0 um
    abstract: pin scan_out[6] is OUTPUT SIGNAL met2 2674.140 0.000 2674.280 0.485, not OUTPUT SIGNAL met2 2673.680 0.000 2673.820 0.485
    abstract: FAIL, 1 differences between build/dbf512-90/scratch/moved_pin.lef and blocks/dbf512-90/dbf512-1.0_pins.txt (321 pins)
    check: the moved pin was caught
    abstract: PASS, outline 3045.240 x 2038.760 um and all 321 pins (393 shapes) of build/dbf512/handoff/dbf512.lef equal to blocks/dbf512-90/dbf512-1.0_pins.txt

The last line is ``check-pins-reference``, the table against ``dbf512``'s
own abstract as built in this build folder from its release layout.

Scan chain ends
---------------

Distances are Manhattan, from the port's pin centre to the end flop's
centre, on the final database; "least" is the distance of the chain's flop
nearest that pin. G4's figures are its chain list measured on its own final
database with the same script.

=====  ===========  ===========  =========  ============  ============  =========
Chain  In, G4 (um)  In, G5 (um)  Least, G5  Out, G4 (um)  Out, G5 (um)  Least, G5
=====  ===========  ===========  =========  ============  ============  =========
0      830.6        497.5        497.5      758.1         501.2         501.2
1      1,111.4      973.1        973.1      1,095.3       977.6         974.0
2      977.2        602.1        602.1      626.3         609.6         603.0
3      650.6        563.5        563.5      736.9         534.7         525.8
4      836.1        889.4        889.4      1,240.7       936.3         925.3
5      792.0        657.7        657.7      651.0         602.8         592.4
6      340.1        580.7        580.7      1,277.0       527.9         518.2
7      811.7        61.1         59.5       54.0          57.8          54.9
=====  ===========  ===========  =========  ============  ============  =========

On G4 the worst end lay 976.5 um beyond its least distance (chain 6 out,
least 300.5 um with G4's own pins). On G5 the worst lies 11.0 um beyond
(chain 4 out), inside the bound of 100 um; the in ends sit on their least
distance but for chain 7 (1.5 um, the flop moved in detailed placement). The
out ends lie a few um beyond theirs because the nearest flop to ``scan_out``
is often the chain's first flop, since both pins of a chain sit side by side.
The least distances of the beam chains, 497.5 to 974.0 um, are set by the
south macro row between the pins and the band of logic (specification,
section Scan chain ends of dbf512-90). The chains' wire between flops moved
by -0.8 to +0.7 mm a chain against run R4's rebuild of G4 (on G5, 11.0 to
16.4 mm for the beam chains and 7.0 mm for the fabric chain, as the stitch
reports them). Domains and slices are as before, and the scan check
shifts 256 bits through each of the 8 chains.

The negative case reorders G5's chain list along the U and measures it::

    scan ends: chain 6 out end 1179.7 um from scan_out[6], least 518.2 um, 661.5 um beyond, FAIL
    scan ends: chain 7 in end 823.2 um from scan_in[7], least 59.5 um, 763.7 um beyond, FAIL
    scan ends: FAIL, 9 chain ends more than 100 um beyond their least distance (worst 763.7 um)
    check: the chains in the old order were caught

Stage margins
-------------

From ``make margins`` after sign-off's whole run on G5 (its slow-corner
endpoint slacks):

==========  ======  ======================  ======================  =========
Stage       Margin  G4 (95th percentile)    G5 (95th percentile)    G5 spare
==========  ======  ======================  ======================  =========
Synthesis   2.00    95.8% (1.877 ns)        96.9% (1.707 ns)        0.293 ns
Placement   0.65    95.0% (0.647 ns)        96.4% (0.567 ns)        0.083 ns
Clock tree  0.40    97.9% (0.295 ns)        99.1% (0.280 ns)        0.120 ns
==========  ======  ======================  ======================  =========

The flow's final slack lies within 0.002 ns of sign-off's at 95% of the
14,697 endpoints. The margins are kept (specification, section Stage margins
of dbf512-90). Before that run, ``make margins`` on G5 read G4's sign-off
slacks, which the build folder still held, and failed placement and the
clock tree stage (88.4% and 84.9%): the check compares with whatever
sign-off run the folder holds, so its verdict is only read after sign-off's
whole run on the same layout, as ``make signoff`` orders it.

Figures against G4
------------------

=============================================  ==========================  ==========================
Figure                                         G4                          G5 (release)
=============================================  ==========================  ==========================
Synthesized cells                              35,190                      35,190 (same netlist)
Placed cells, routed cells                     39,678, 40,549              39,832, 40,698
Utilisation, placed and routed                 47.90%, 48.07%              47.93%, 48.09%
Placed setup at ss                             +1.476 ns                   +1.372 ns
Sign-off setup, func ss                        +1.023 ns                   +0.915 ns
Sign-off setup and recovery, shift ss          +2.581 ns                   +2.961 ns
Sign-off hold, ff                              +0.135 ns                   +0.135 ns
Loop stages, final                             +1.026 ns or more           +0.914 ns or more
Beam clock skew, insertion at ss               0.295 ns, 2.724-3.019 ns    0.240 ns, 2.739-2.978 ns
Fabric clock skew at ss                        0.076 ns                    0.097 ns
Spare clusters, farthest flop                  82, 177.6 um                84, 184.2 um
Layer RC, worst deviation                      1.1%                        1.3%
Hand-off models at ss, tt, ff                  9.2, 4.7, 2.2 ps            8.6, 3.5, 3.2 ps
Pins equal to 1.0's                            74 of 321                   321 of 321
Longest chain end to its port                  1,277.0 um                  977.6 um
Worst end beyond its least distance            976.5 um                    11.0 um
Wire                                           1.833 m                     1.828 m
Power on the workload (estimate)               110.57 mW                   110.53 mW
Static drop                                    0.93 mV                     0.93 mV
=============================================  ==========================  ==========================

The fixed pins cost about 0.1 ns of setup slack: the worst path is now a
rotator tap (``u_rotator.rs_aq[13]``, +0.915 ns) where G4's was +1.023 ns.
The clock tree came out with less skew. Both layouts keep every loop stage
above +0.9 ns.

Worst paths
-----------

From the whole sign-off run's reports (``timing/MODE/CORNER/setup.rpt``,
``hold.rpt`` and ``sta.tsv``), G5:

=====  ======  =====================  ===================================================  ==========
Mode   Corner  Check                  Endpoint                                             Slack (ns)
=====  ======  =====================  ===================================================  ==========
func   ss      setup                  ``u_rotator.rs_aq[13]$_DFF_P_/D``                    +0.915
func   ss      hold                   ``u_cdc.beam_discards[10]$_DFFE_PP0P_/SCD``          +0.571
func   tt      setup                  ``u_output.drain_en$_DFF_PP1_/D``                    +3.106
func   tt      hold                   ``u_rotator.rc_index[1]$_DFF_P_/SCD``                +0.254
func   ff      setup                  ``u_output.drain_en$_DFF_PP1_/D``                    +3.766
func   ff      hold                   ``u_doppler.stage4_first$_DFF_P_/D``                 +0.135
shift  ss      recovery               ``u_doppler.read_pending$_DFF_PP0_/RESET_B``         +2.961
shift  tt      recovery               ``u_doppler.read_pending$_DFF_PP0_/RESET_B``         +6.128
shift  ff      recovery               ``u_doppler.read_pending$_DFF_PP0_/RESET_B``         +7.456
=====  ======  =====================  ===================================================  ==========

Hold in the shift mode is the func mode's at each corner (same endpoints).
At tt and ff the worst setup check is the output unit's drain enable, whose
port budget does not shrink with the corner, where at ss it is a rotator tap
of the tracking loop.

Setup, func, ss: from the rotator's second stage to a tap register, inside
the rotator's gated subtree (lines between left out)::

    Startpoint: u_rotator.a_y[3][11]$_DFF_P_
    Endpoint: u_rotator.rs_aq[13]$_DFF_P_
      3.0519 ^ u_rotator.a_y[3][11]$_DFF_P_/CLK
      1.0487    4.1005 ^ u_rotator.a_y[3][11]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
      0.2155   12.3875 v u_rotator._16354_/Y (sky130_fd_sc_hd__xnor2_1)
                         12.3875   data arrival time
               13.8848 ^ u_rotator.rs_aq[13]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
     -0.3330   13.5518   clock uncertainty
      0.1942   13.7459   clock reconvergence pessimism
     -0.4433   13.3026   library setup time
                0.9151   slack (MET)

No violation was left for an ECO: the route stage and the library's timing
ECO stage on the routed database (``5_eco``: setup +0.914 ns, hold +0.127 ns
before it, no slew or capacitance violation, 0 DRC and antenna violations)
closed the layout, and sign-off found none.

The layout picture of G5 is ``runs/dbf512-90-1.0_routed.png``.

Sign-off
--------

G5R1, ``make BLOCK=dbf512-90 THREADS=8 SIGNOFF_FLAGS=--record signoff`` on the
working build of 732e293, gave ``SIGNOFF PASS dbf512-90: 30 passed; not
applicable: frozen, rebuilt, levels, record`` in the whole run (DRC 1,637 s
of it), wrote the figures into ``runs/signoff.csv`` (1b12a4f), and its 20
steps all passed (``20 passed, 0 failed``): layout, the whole run, scan with
the chain-end bound, four-state, layer RC, clocks, margins, hand-off, spares
and pins, each with its negative case, ``handoff-readback-bad`` and
``check-pins-reference``.

G5R2, ``make BLOCK=dbf512-90 THREADS=8 SIGNOFF_FLAGS=--release
signoff-full`` on the same build at commit 1b12a4f, gave ``SIGNOFF PASS
dbf512-90: 31 passed; not applicable: frozen, rebuilt, levels`` with the
release bars, its record check 18 of 18 and the die-area goal met, in 37
minutes beside the continuous integration run below. Nothing of the grade is
on the pending list.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 1b12a4f with an empty home folder passed
(``26 passed, 0 failed``: 14 steps of ``dbf``, 6 of ``dbf512``, 6 of
``dbf512-90``, coverage now among the grade's function groups) in 1,015 s,
with G5R2 running beside it.

Clean-checkout run
------------------

Run R5 is the run behind the release: a clean clone of the release commit
1b12a4f with an empty home folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, from 16:06:43 to 19:16:22 on 2026-12-24 (11,379 s,
190 minutes). It built the six layouts side by side and then ran sign-off's
whole run with the release bars on each, one at a time.

==============  ========================  =============  ================================
Configuration   Sign-off verdict          Passed checks  Final DEF checksum
==============  ========================  =============  ================================
``dbf`` 1.0     ``SIGNOFF PASS``          30             6c2e9872140b2ded148eb64ca9df6caf
``dbf-1.1``     ``SIGNOFF PASS``          31             74102e71eb050cd314c6aa21f6b9f083
``dbf-1.3``     ``SIGNOFF PASS``          31             b02ab2021e775a592806fd094dfe0364
``dbf-1.4``     ``SIGNOFF PASS``          31             f2b3986293120325f434f5a4b57edbe3
``dbf512``      ``SIGNOFF PASS``          30             c5d4b4044193df214a0ff58446cfde8b
``dbf512-90``   ``SIGNOFF PASS``          31             b8d6b7918a68f8e34e2036d395162683
==============  ========================  =============  ================================

The grade's run named frozen, rebuilt and levels as not applicable and passed
its record check 18 of 18. Each checksum equals the README's: those of
``dbf``'s four releases and of ``dbf512`` 1.0 as they were released, and the
grade's G5's. The run closed with ``109 passed, 0 failed``: 72 steps of
``dbf``'s releases, 17 of ``dbf512`` and 20 of ``dbf512-90``, every own check
and negative case among them. The grade's margins step gave 96.9%, 96.4% and
99.1% again, the pin comparison 321 of 321 pins equal, and the scan check's
worst chain end 11.0 um beyond its least distance, as on G5. The run's build
folder was not kept, so no report of it is committed beyond these figures.

Not checked
-----------

- The beam chains' ends lie 497 to 978 um from their pins. That is the least
  their slices allow with the south macro row between the pins and the logic;
  no stitch order shortens it, and no run tried another slice plan.
- ``make margins`` judges whatever sign-off run the build folder holds; its
  verdict counts only after sign-off's whole run on the same layout, as
  ``make signoff`` orders it. Nothing checks that the two belong together.
- The hand-off's SPEF copies keep their sources' times cut to whole seconds,
  so the views are written again, with the same content, before each later
  step that reads them.
- On ``dbf`` and ``dbf512`` the scan check reports each chain end's distance
  but holds no bound, since neither sets ``scan_ends_at_ports``.
- ``in_ready`` leaves the grade about 0.5 ns later than it leaves ``dbf512``
  (sign-off output slack +3.245 ns in G5R1 against +5.269 ns for ``dbf512``
  in R4); the integration notes give the top this figure, and no top-level
  timing run was made.
