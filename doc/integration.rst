Hooghly-DBF integration notes
=============================

``dbf`` is the back end of the sonar's receive beamformer as one flat hard
block on sky130hd. It holds seven SRAM macros, runs its beam domain on
``beam_clk`` at 80 MHz and its AHB-Lite slave on ``fabric_clk`` at 50 MHz. You
place it as a macro from the views that ``make handoff`` writes. Every figure
below comes from run R5, the routed run of commit c997729, or from sign-off's
whole run on R5, unless a specification is named as its source. The release
runs R6 and R7 rebuilt the same layout, DEF for DEF, from clean checkouts.

Outline and pins
----------------

The origin is the lower-left corner of the die, which is also the abstract's
origin. The core is the specification's 2,518 by 1,679 um (Hooghly-DBF
specification, section Floorplan), cut down to whole sites of 0.46 um and rows
of 2.72 um.

=====  ===============  ======================  ==============================
Item   Lower left (um)  Upper right (um)        Size
=====  ===============  ======================  ==============================
Die    (0, 0)           (2,538.24, 1,700.76)    2,538.24 x 1,700.76 um, 4.317 mm2
Core   (10.12, 10.88)   (2,527.70, 1,689.12)    2,517.58 x 1,678.24 um, 4.225 mm2
=====  ===============  ======================  ==============================

The 317 signal pins are grouped by interface on three edges, and the north edge
has none. Positions are pin centres in R5. The pins are placed again in every
run inside the regions that the floorplan gives each group. Take the exact
positions from the abstract that you integrate. The met3 pins are 0.80 by
0.30 um and the met2 pins 0.14 by 0.485 um.

===============  ==============================  =====  =====  ========================  ====
Interface        Ports                           Edge   Layer  Centres (um)              Pins
===============  ==============================  =====  =====  ========================  ====
Beam input       ``in_*``                        west   met3   y 740.18 to 829.94        67
Corrected beams  ``cb_*``                        east   met3   y 859.86 to 1,010.82      68
Detections       ``det_*``                       east   met3   y 745.62 to 839.46        66
Clocks           ``beam_clk``, ``fabric_clk``    south  met2   x 1,075.71 and 1,076.63   2
Reset and scan   ``beam_rst_n``, ``scan_*``      south  met2   x 1,826.43 to 2,087.71    19
AHB-Lite slave   ``ahb_*``, ``fabric_rst_n``     south  met2   x 2,108.87 to 2,507.23    95
===============  ==============================  =====  =====  ========================  ====

The clock pins enter through the channel west of ``u_send_ram``, which opens
straight into the band of logic between the macro rows, and no other signal
pin shares that stretch of the south edge. The constraints assume that a
``sky130_fd_sc_hd__clkbuf_8`` drives each clock pin and a
``sky130_fd_sc_hd__buf_4`` every other input, and that each output drives
20 fF (one input pin over about 100 um of wire). Re-time the ports if your
drivers or loads differ.

Power
-----

The grid is met1 rails under vertical met4 straps and horizontal met5 straps.
The supply pins ``VDD`` and ``VSS`` are the met5 straps themselves, and the
block has no ring. The met5 straps also cross the SRAMs and join their met4
supply pins, and the macros need no supply connection of their own. Offsets run
from the core's lower and west edges to the first ``VSS`` strap, and positions
are strap centres.

=====  ==========  ==============  ===========  =========================  ==============================
Layer  Width (um)  Pitch, per net  Offset (um)  First ``VSS``, ``VDD``     Extent
=====  ==========  ==============  ===========  =========================  ==============================
met5   1.6         54.4 um         13.6         y 24.48, y 51.68           x 10.12 to 2,527.70, 31 a net
met4   1.6         54.28 um        27.14        x 37.26, x 64.40           broken over the macros
met1   0.48        every row       \-           \-                         the cell rows
=====  ==========  ==============  ===========  =========================  ==============================

You join your grid to the met5 straps. They stop at the core edge, 10.12 um
inside the die on the west and 10.54 um on the east, and were sized to be fed at
those two ends alone. The abstract obstructs li1 and met1 to met4 over the whole
die, and your met4 straps must stop at the block's outline. Met5 is not
obstructed and holds only the supply pins.

Sign-off's IR check of R5 solves each net with every met5 strap pin held at the
ideal supply (1.8 V and 0 V) over its whole length. The load is each
instance's power from sign-off's power analysis, drawn through the met4 straps,
met1 rails, vias and SRAM supply pins beneath. The figure is therefore the
block's own drop below met5. Add your grid's drop to it, including the drop
along the met5 straps from the points where you feed them. The limit is the
specification's 3% of 1.8 V per rail.

=====  ======================  ==========  =======================
Rail   Worst static drop (mV)  Limit (mV)  Left for your grid (mV)
=====  ======================  ==========  =======================
VDD    0.89 (``u_send_ram``)    54          53.1
VSS    0.90 (``u_dst_ram``)     54          53.1
=====  ======================  ==========  =======================

Sign-off's power analysis of R5 gives 81.6 mW at tt_025C_1v80 in the func
mode, with the switching activity of the bench's workload test on every pin.
The seven SRAMs take 40.9 mW and the cells 40.7 mW, of which 8.9 mW is in the
clock trees. That is about 45 mA. The grid was sized for about 32 mA, at which
an end-fed met5 strap drops about 6 mV along its length. At R5's current that
becomes about 8.5 mV if you feed the straps at their ends only.

Clocks and resets
-----------------

Both clock pins are on the south edge. The clocks are asynchronous to each
other in every mode, and each has its own tree. The latency in the table is the
insertion delay from the clock pin to the registers, with the routed
parasitics of each corner.

==============  ========  ======  ============================  ============================
Clock           func      shift   Latency at ss_100C_1v60 (ns)  Latency at ff_n40C_1v95 (ns)
==============  ========  ======  ============================  ============================
``beam_clk``    12.5 ns   50 ns   2.990 (2.782 to 3.047)        1.129 (1.069 to 1.156)
``fabric_clk``  20 ns     50 ns   1.619 (1.602 to 1.642)        0.623 (0.607 to 0.643)
==============  ========  ======  ============================  ============================

Each entry is the mean latency from sign-off, with the range over the
registers from the clock check of R5 in parentheses. The beam tree reaches
5,196 clock pins and the fabric tree 390.

Each port budget is the external delay allowed outside the block, counted from
the mean clock arrival at the block's registers (Hooghly-DBF interface, section
Port budgets). Every minimum external delay is 0 ns. The written constraints
tie each budget to a reference register whose latency lies near that mean.

================================  ==========  ==========  ===========
Interface                         Clock       Input (ns)  Output (ns)
================================  ==========  ==========  ===========
``in_*``                          beam_clk    4.5         4.5
``cb_*``                          beam_clk    6.0         6.0
``det_*``                         beam_clk    5.5         5.5
``ahb_*``, ``fabric_rst_n``       fabric_clk  9.0         8.0
``scan_in``, ``scan_out`` 0 to 6  beam_clk    10.0        10.0
``scan_in``, ``scan_out`` 7       fabric_clk  10.0        10.0
================================  ==========  ==========  ===========

``beam_rst_n`` may be asserted and released at any time. Its release passes
through ``reset_sync``, a two-stage synchroniser, and the pin is bounded to
10 ns to every flop it resets. ``fabric_rst_n`` is HRESETn and reaches the
fabric registers directly. You must release it synchronously to
``fabric_clk`` within the AHB-Lite input budget. Its recovery and removal are
checked at every fabric register.

=========================  ============================================================
Reset                      What the outputs do
=========================  ============================================================
``beam_rst_n`` low         ``in_ready``, ``cb_valid`` and ``det_valid`` are 0 within one
                           cycle of the reset reaching the domain, and ``cb_last`` is 0.
                           Samples in flight are dropped.
``beam_rst_n`` released    After two ``beam_clk`` edges a clear sweep runs for 512
                           cycles while the beam domain fetches the last committed set.
                           ``in_ready`` then rises.
``fabric_rst_n`` low       ``ahb_hreadyout`` is 1 and ``ahb_hrdata`` 0. The beam domain
                           runs on with its current set.
``fabric_rst_n`` released  A transfer in the first cycle is taken. STATUS reads non-zero
                           for about ten cycles while the defaults are sent.
both held                  ``in_ready`` stays 0 until the fabric side has sent its set.
=========================  ============================================================

Scan
----

Full scan uses eight chains, each with its own ``scan_in`` and ``scan_out``
bit, and no chain crosses a clock domain. The chains are stitched in the
layout. ``scan_out`` is 0 in the RTL, and patterns must run on the netlist.

=======  ==============  ==============================
Chain    Clock           Flops in R5
=======  ==============  ==============================
0 to 6   ``beam_clk``    741, and 742 in chains 3 and 6
7        ``fabric_clk``  390
=======  ==============  ==============================

Hold ``scan_mode`` and ``scan_en`` at 0 in operation. To shift, hold both at 1
and run both clocks at 20 MHz. ``scan_en`` selects every flop's scan input and
holds every clock gate open. ``scan_mode`` takes both internal resets straight
from their pins, bypassing ``reset_sync``, so your tester controls the beam
reset directly. The chains are not balanced with yours. Your shift length must
cover the 742-flop chains unless you join chains to even them out.

Views and corners
-----------------

``make handoff`` writes every view into ``handoff/`` of the build folder.

===========  =================================================  ===============================
View         Files                                              Use
===========  =================================================  ===============================
Abstract     ``dbf.lef``                                        placement and routing
Layout       ``dbf.gds``                                        the GDS merge
Models       ``dbf_ss.lib``, ``dbf_tt.lib``, ``dbf_ff.lib``     top timing in the func mode
Netlists     ``dbf.v``, ``dbf_physical.v``                      flat timing and simulation, LVS
Parasitics   ``dbf_ss.spef``, ``dbf_tt.spef``, ``dbf_ff.spef``  flat timing with ``dbf.v``
Constraints  ``dbf_func.sdc``, ``dbf_shift.sdc``                flat timing, one mode each
===========  =================================================  ===============================

Close setup at ss_100C_1v60 with ``dbf_ss.lib`` (parasitics from the max
rules) and hold at ff_n40C_1v95 with ``dbf_ff.lib`` (min rules). The tt views
use the nominal rules. The models cover the func mode only. Time the shift
mode with ``dbf.v``, the parasitics and ``dbf_shift.sdc``.

The models' setup and hold checks include the block's derates, but their
clock-to-output delays do not (the hand-off record in runs). Apply the same
derates to the ``dbf`` instance in your top, 0.95 early and 1.05 late on cell
and net delays. Without them the clock-to-output delays came out up to 0.58 ns
optimistic in a trial. With them each of R5's models matched the flat block
within 20 ps on every port that has a timed path.

Sign-off passed R5 with 0.180 ns of setup slack at ss_100C_1v60 and 0.138 ns
of hold slack at ff_n40C_1v95 in the func mode, and 4.626 ns of setup slack at
ss_100C_1v60 in the shift mode.

Release 1.1
-----------

Release 1.1 changes one register's behaviour. DISCARDS (0x034) stops at
0xFFFF and holds there until a beam reset clears it, where release 1.0 wraps
modulo 2\ :sup:`16`. SEGMENTS, RESEEDS and DETECTIONS still wrap, and the
status crossing and its snapshot are as before.

The change was made as a functional ECO on release 1.0's routed database, so
the pins, the outline, the placement of every cell of 1.0, the clock trees and
the power grid are unchanged. Only the next-state logic of the discard counter
was replaced, by 39 new cells in free sites. The views have the same names and
the same ports as 1.0's and come from ``make handoff`` in the ECO's build
folder (``build/dbf-1.1/handoff``). Take 1.1's timing models and parasitics
together with its netlist and GDS, since the patched nets' parasitics and the
counter's timing arcs differ slightly from 1.0's.

Release 1.2 changes no view of 1.0 or 1.1.

Release 1.3
-----------

Release 1.3 is release 1.1 with spare cells and decap fill added, so that a
later fix can be made in metal and vias alone. Its function, ports, pins,
outline, abstract and clock trees are those of 1.1, and no cell of 1.1 has
moved. It was made as an ECO on 1.1's routed database, and its views come from
``make handoff`` in its own build folder (``build/dbf-1.3/handoff``).

What changes for you:

- The netlist ``dbf.v`` holds 330 more cells: 22 clusters of 14 spares and a
  tie cell each, named ``spare_NN_KIND_I`` and ``spare_NN_tie`` (the
  Hooghly-DBF specification, section Spare cells). Every spare input is tied
  low and every spare output is open. The 22 spare flip-flops are outside the
  scan chains, which are unchanged.
- The free rows hold 162,166 decap cells, on 98.6% of the sites that fill
  held in 1.1, and fill cells in the rest. The decaps are in the GDS and the
  physical netlist ``dbf_physical.v`` only, as are taps and fill.
- Power rises by about 2 uW in sign-off's analysis (81.599 to 81.601 mW).
  About 0.5 uW is the leakage of the decaps and spares as the kit's typical
  Liberty gives it, and the rest follows from the moved wires. The static
  drop is unchanged. The kit's views give no capacitance for the decaps, so
  no figure for the added decoupling is stated.
- The router moved the wires of 54 nets near the new cells, four of them clock
  leaves, so take 1.3's parasitics and timing models with its netlist and
  GDS.

- The timing models' ``area`` counts the decaps (3,925,304 um2, against
  1,989,914 um2 in 1.1). Take the block's area from the abstract.

What does not change: the abstract ``dbf.lef`` is byte for byte that of 1.1,
with the same pins, obstructions and supply straps. The timing models are
written from 1.3's layout. Their tables differ from 1.1's by up to 10 ps at
ss and 6 ps at tt, at the largest slews and loads, and each model lies within
4.5 ps of 1.3's flat timing at every corner, as 1.1's did, against the
comparison's tolerance of 20 ps.

Release 1.4
-----------

Release 1.4 is release 1.3 with the commit replaced flag in STATUS bit 2 and
the identifier 0x0DBF0101 (the interface specification, sections Register map
and Configuration and commit). It is a metal revision: the change is mapped
onto the spare cells that 1.3 placed, and no cell is added, removed, moved or
resized. Its views come from ``make handoff`` in its own build folder
(``build/dbf-1.4/handoff``).

What changes for you:

- Software reads ID 0x0DBF0101, and STATUS bit 2, which is write-1-to-clear.
  A COMMIT that finds STATUS bit 0 set sets it, also in the cycle in which
  the pending set is loaded for sending; see the interface specification for
  every case in which requests meet on it.
- The masks that change are those of li1, mcon, met1, via, met2, via2 and
  met3. The masks of via3, met4, via4 and met5 and every base layer are
  those of 1.3; sign-off's ``[frozen]`` comparison holds them shape for
  shape, the fill and decaps included.
- The netlist ``dbf.v`` has the same cells as 1.3's. 23 spares now drive
  logic; each keeps its name ``spare_NN_KIND_I``, and its output net is
  named ``eco_1_4_spare_NN_KIND_I``. The flag is held in ``spare_17_flop_0``,
  whose clock pin is on the fabric clock's leaf ``clknet_leaf_7_fabric_clk``
  and whose reset pin is on the fabric reset tree.
- ``spare_17_flop_0`` is outside every scan chain, which are those of 1.3
  with the same lengths. The chains neither load nor observe it, so the scan
  patterns miss the faults on its own pins and those that only its state
  excites, such as the hold term of its next state and the flag's share of
  the STATUS read. The rest of its next-state spares feed the STATUS read of
  bit 2, which ``ahb_hrdata[2]``, a chained register, captures. No fault
  simulation has counted the cost; test the flag functionally, as the
  bench's ``replaced`` test does.
- 45 nets are routed again, all below via3; take 1.4's parasitics and
  timing models with its netlist and GDS.

What does not change: the cells and their places, the abstract ``dbf.lef``
(that of 1.3, with the same pins, obstructions and straps, but with its PIN
blocks in another order, since 1.4's database is read back from DEF), the
pins, and the timing models, which lie within 4.4 ps of 1.4's flat timing at
every corner against the comparison's tolerance of 20 ps.

Estimates
---------

The SRAMs have a typical Liberty view only (1.8 V, 25 C), which every corner
reads under a 10% derate, twice the cells'. The following figures rest on it
and are estimates at every corner:

- the power and both static drops,
- paths that start or end at an SRAM inside the block,
- the minimum periods that the models give for ``beam_clk`` and ``fabric_clk``.

The port arcs of the models are not estimates, because no port's worst path
passes an SRAM.
