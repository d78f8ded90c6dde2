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

Each clock may run at any frequency up to its rated one, in any ratio to the
other. Each entry is the mean latency from sign-off, with the range over the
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

Release 1.5
-----------

Release 1.5 is release 1.4 with the STATUS read of bit 0 that the interface
specification gives (section Configuration and commit), so that a read in the
transfer right after a COMMIT shows the set pending, and the identifier
0x0DBF0201. It is a metal revision of 1.4 on 1.3's spares, and no cell is
added, removed, moved or resized. Its views come from ``make handoff`` in its
own build folder (``build/dbf-1.5/handoff``).

What changes for you:

- Software reads ID 0x0DBF0201. After a COMMIT, every read of STATUS shows
  bit 0 set until the set is loaded for sending, the first one included, so
  a poll for 0 can start in the next transfer.
- The masks that change are those of li1, mcon, met1, via, met2, via2 and
  met3, as in 1.4. The masks of via3, met4, via4 and met5 and every base
  layer are those of 1.4 and so of 1.3.
- The netlist ``dbf.v`` has the same cells as 1.4's. Two more spares drive
  logic: ``spare_13_nand2_1`` gives pending or commit to pin C of
  ``u_ahb._191_``, the STATUS term of the read, and ``spare_13_xor2_0``, an
  inverter with its B pin on the cluster's tie-high net, gives it not commit.
  Their output nets are ``eco_1_5_spare_13_nand2_1`` and
  ``eco_1_5_spare_13_xor2_0``. The patch of 1.4 that set ID bit 8
  (``spare_17_aoi21_0`` and ``spare_17_mux2_0``) now takes the bit 9 data and
  drives ``ahb_hrdata[9]``, and ``ahb_hrdata[8]`` takes its data net as it
  was before 1.4.
- The two spares are combinational and feed ``ahb_hrdata[0]``, a chained
  register, so the scan chains, those of 1.3 with the same lengths, observe
  them. ``spare_17_flop_0`` stays outside the chains, as in 1.4.
- 10 nets are routed again, all below via3; take 1.5's parasitics and timing
  models with its netlist and GDS.

What does not change: the cells and their places, the abstract ``dbf.lef``
(equal to 1.4's byte for byte), the pins and the clock trees. The timing
models lie within 4.4 ps of 1.5's flat timing at ss, 1.8 ps at tt and 1.5 ps
at ff, against the comparison's tolerance of 20 ps.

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

Derivative dbf512
-----------------

``dbf512`` is the derivative of ``dbf`` for sonar heads with 512 beams in each
swath. It is one flat hard block with ten SRAM macros and the function of
release 1.4 of ``dbf`` in its release 1.0 and that of release 1.5 from its
release 1.1, widened to a 9-bit beam index and with the exact rule
of the commit replaced flag (Hooghly-DBF specification, section Derivative
dbf512). Its clocks, resets, modes, port budgets and routing layers are those
of ``dbf``. You place it as a macro from the views that
``make BLOCK=dbf512 handoff`` writes into ``build/dbf512/handoff``.

The figures below come from run C4, the closure layout, and from sign-off's
whole run R1 on it.

Outline and pins of dbf512
~~~~~~~~~~~~~~~~~~~~~~~~~~

The origin is the lower-left corner of the die, which is also the abstract's
origin. The core is the specification's 3,025 by 2,017 um (Hooghly-DBF
specification, section RTL freeze of dbf512), cut down to whole sites of
0.46 um and rows of 2.72 um.

=====  ===============  ======================  ==============================
Item   Lower left (um)  Upper right (um)        Size
=====  ===============  ======================  ==============================
Die    (0, 0)           (3,045.24, 2,038.76)    3,045.24 x 2,038.76 um, 6.209 mm2
Core   (10.12, 10.88)   (3,035.08, 2,026.40)    3,024.96 x 2,015.52 um, 6.097 mm2
=====  ===============  ======================  ==============================

The 319 signal pins are grouped by interface on three edges, and the north edge
has none. Positions are pin centres in run C4. The pins are placed again in
every run inside the regions that the floorplan gives each group, so take the
exact positions from the abstract that you integrate. The met3 pins are 0.80 by
0.30 um and the met2 pins 0.14 by 0.485 um, as in ``dbf``.

====================  ===============================================  =====  =====  ========================  ====
Interface             Ports                                            Edge   Layer  Centres (um)              Pins
====================  ===============================================  =====  =====  ========================  ====
Beam input            ``in_*``                                         west   met3   y 412.42 to 631.38        68
Detections            ``det_*``                                        east   met3   y 919.70 to 1,008.10      66
Corrected beams       ``cb_*``                                         east   met3   y 1,029.86 to 1,194.42    69
Scan chain 0          ``scan_in``, ``scan_out`` 0                      south  met2   x 598.23 and 638.71       2
Clocks                ``beam_clk``, ``fabric_clk``                     south  met2   x 1,181.51 and 1,182.43   2
Scan chains 1 to 4    ``scan_in``, ``scan_out`` 1 to 4                 south  met2   x 1,881.63 to 1,925.79    8
Reset, scan 5 and 6   ``beam_rst_n``, ``scan_en``, ``scan_mode``,      south  met2   x 2,657.19 to 2,736.31    7
                      ``scan_in``, ``scan_out`` 5 and 6
Fabric scan chain     ``scan_in``, ``scan_out`` 7                      south  met2   x 2,757.47 and 2,762.07   2
AHB-Lite slave        ``ahb_*``, ``fabric_rst_n``                      south  met2   x 2,787.83 to 3,015.07    95
====================  ===============================================  =====  =====  ========================  ====

Each beam chain's ports sit in the free stretch of the south edge nearest the
flops of that chain. Chain 0 uses the channel between ``u_segbuf_ram2`` and
``u_segbuf_ram3``, and chains 1 to 4 the channel between ``u_send_ram0`` and
``u_send_ram1``. Chains 5 and 6 share the west end of the south-east corner
with the beam reset and the scan controls. The clock pins enter through the
channel between ``u_segbuf_ram3`` and ``u_send_ram0``, which opens straight
into the band of logic between the macro rows, and no other signal pin shares
that channel. The fabric chain and the AHB-Lite slave stand further east in
the south-east corner.

The constraints assume the drivers and loads of ``dbf``: a
``sky130_fd_sc_hd__clkbuf_8`` on each clock pin, a ``sky130_fd_sc_hd__buf_4``
on every other input and 20 fF on each output. Re-time the ports if your
drivers or loads differ.

Macros of dbf512
~~~~~~~~~~~~~~~~

The ten SRAMs stand in a north row, a south row and a pair at the west end of
the band (Hooghly-DBF specification, section Floorplan of dbf512). Each macro
is the instance ``u_macro`` inside the unit named in the table. Places are
lower-left corners in um from the die's origin, and the halo is the block's
own keep-out for cells on the west, south, east and north sides, as the
floorplan set them in run C4.

=================  =====================================  ======  ======================  ================================
Unit               Master                                 Orient  Lower left (um)         Halo W, S, E, N (um)
=================  =====================================  ======  ======================  ================================
``u_trk_ram0``     ``sky130_sram_2kbyte_1rw1r_32x512_8``  N       (50.14, 1,592.16)       40.02, 2.00, 71.30, 19.18
``u_trk_ram1``     ``sky130_sram_2kbyte_1rw1r_32x512_8``  N       (804.54, 1,592.16)      71.30, 2.00, 71.30, 19.18
``u_dst_ram0``     ``sky130_sram_2kbyte_1rw1r_32x512_8``  N       (1,558.94, 1,592.16)    71.30, 2.00, 71.30, 19.18
``u_dst_ram1``     ``sky130_sram_2kbyte_1rw1r_32x512_8``  N       (2,313.34, 1,592.16)    71.30, 2.00, 38.68, 19.18
``u_segbuf_ram0``  ``sky130_sram_1kbyte_1rw1r_32x256_8``  N       (110.40, 617.60)        2.00, 2.00, 60.26, 2.00
``u_segbuf_ram1``  ``sky130_sram_1kbyte_1rw1r_32x256_8``  N       (650.44, 617.60)        60.26, 2.00, 2.00, 2.00
``u_segbuf_ram2``  ``sky130_sram_1kbyte_1rw1r_32x256_8``  FS      (110.40, 28.40)         2.00, 17.52, 60.26, 2.00
``u_segbuf_ram3``  ``sky130_sram_1kbyte_1rw1r_32x256_8``  FS      (650.44, 28.40)         60.26, 17.52, 60.26, 2.00
``u_send_ram0``    ``sky130_sram_2kbyte_1rw1r_32x512_8``  FS      (1,190.48, 28.40)       60.26, 17.52, 60.26, 2.00
``u_send_ram1``    ``sky130_sram_2kbyte_1rw1r_32x512_8``  FS      (1,933.84, 28.40)       60.26, 17.52, 35.00, 2.00
=================  =====================================  ======  ======================  ================================

A halo fills each channel to the next macro of its row and reaches from each
row to its core edge. The south row's west end is left open to the input
logic, and ``u_send_ram1`` keeps 35 um clear to its east. Every other side
keeps 2 um, so the channels and the outer strips hold no cells. The macros
need nothing from you. The block's met5 straps cross them and join their met4
supply pins, and the abstract obstructs li1 and met1 to met4 over the whole
die, the macros included.

Power of dbf512
~~~~~~~~~~~~~~~

The grid is that of ``dbf`` scaled to the core. It is met1 rails under
vertical met4 straps and horizontal met5 straps, with the widths, pitches and
offsets of ``dbf``. The supply pins ``VDD`` and ``VSS`` are the met5 straps
themselves, and the block has no ring. The met5 straps also cross the SRAMs
and join their met4 supply pins. Offsets run from the core's lower and west
edges to the first ``VSS`` strap, and positions are strap centres.

=====  ==========  ==============  ===========  =========================  ==============================
Layer  Width (um)  Pitch, per net  Offset (um)  First ``VSS``, ``VDD``     Extent
=====  ==========  ==============  ===========  =========================  ==============================
met5   1.6         54.4 um         13.6         y 24.48, y 51.68           x 10.12 to 3,035.08, 37 a net
met4   1.6         54.28 um        27.14        x 37.26, x 64.40           broken over the macros
met1   0.48        every row       \-           \-                         the cell rows
=====  ==========  ==============  ===========  =========================  ==============================

You join your grid to the met5 straps. They stop at the core edge, 10.12 um
inside the die on the west and 10.16 um on the east, and were sized to be fed
at those two ends alone. The abstract obstructs li1 and met1 to met4 over the
whole die, and your met4 straps must stop at the block's outline. Met5 is not
obstructed and holds only the supply pins.

The limit on the static drop is the specification's 3% of 1.8 V per rail, and
the block's own drop below met5 leaves the rest for your grid, as for ``dbf``.

=====  ========================  ==========  =======================
Rail   Worst static drop (mV)    Limit (mV)  Left for your grid (mV)
=====  ========================  ==========  =======================
VDD    0.89 (``u_send_ram0``)    54          53.1
VSS    0.87 (``u_dst_ram0``)     54          53.1
=====  ========================  ==========  =======================

Sign-off's power analysis of run C4 (run R1) gives the figures below at tt_025C_1v80
in the func mode, with the switching activity of the bench's workload test on
every pin. The SRAMs' share holds 40 mW that sign-off's limits count as a fixed
4 mW for each active macro, besides the 19.6 mW that their typical views give.

=================  ==========
Part               Power (mW)
=================  ==========
Clock trees        10.2
Registers          20.6
Combinational      12.1
SRAMs              59.6
Total              102.5
=================  ==========

That is about 57 mA. The grid was sized for about 53 mA, at which an end-fed
met5 strap drops about 10 mV along its length. At 57 mA that becomes about
11 mV if you feed the straps at their ends only.

Clocks and resets of dbf512
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks are asynchronous to each other in every mode, and each has its own
tree. The latency in the table is the insertion delay from the clock pin to
the registers, with the routed parasitics of each corner.

==============  ========  ======  ============================  ============================
Clock           func      shift   Latency at ss_100C_1v60 (ns)  Latency at ff_n40C_1v95 (ns)
==============  ========  ======  ============================  ============================
``beam_clk``    12.5 ns   50 ns   2.953 (2.831 to 3.033)        1.139 (1.097 to 1.166)
``fabric_clk``  20 ns     50 ns   1.797 (1.775 to 1.849)        0.697 (0.686 to 0.717)
==============  ========  ======  ============================  ============================

Each entry is the mean latency from sign-off, with the range over the clock
pins from the clock check of run C4 in parentheses. The beam tree reaches
5,384 clock pins, the ``clk0`` pins of the ten SRAMs among them, and the
fabric tree 391. The clock check holds skew to 3% of the period and insertion
delay to 30%, which is 0.375 ns and 3.75 ns for ``beam_clk``.

Your clock tree must allow for these latencies. Deliver each clock to the
block's pin earlier than to your own registers by the block's mean latency,
so that the edge reaches the block's registers with yours. If your tree
builder balances to the clock pins, give each pin the mean latency of the
table as its insertion delay. The latency of ``beam_clk`` falls by 1.81 ns
from ss to ff and that of ``fabric_clk`` by 1.10 ns, and your balance must
hold at both corners. The spread of the block's registers about the mean is
timed inside the block. At the port registers it is at most 0.070 ns for
``beam_clk`` and 0.051 ns for ``fabric_clk`` at ss.

Each port budget is the external delay allowed outside the block, counted from
the mean clock arrival at the block's registers (Hooghly-DBF interface,
section Port budgets). ``dbf512`` reads the constraint files of ``dbf``, so the
budgets are the same. Every minimum external delay is 0 ns.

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

The resets behave as in ``dbf`` (section Clocks and resets). ``beam_rst_n`` is
asynchronous and may be asserted and released at any time. Its release passes
through ``reset_sync``, a two-stage synchroniser, and the pin is bounded to
10 ns to every flop it resets. After the release the clear sweep runs for 512
cycles and writes both banks of each state memory, and ``in_ready`` stays 0
during the sweep. ``fabric_rst_n`` is HRESETn on the AHB-Lite side and reaches
the fabric registers directly. You must release it synchronously to
``fabric_clk`` within the AHB-Lite input budget. Its recovery and removal are
checked at every fabric register.

Scan of dbf512
~~~~~~~~~~~~~~

Full scan uses eight chains, seven in the beam domain and one in the fabric
domain, each with its own ``scan_in`` and ``scan_out`` bit. No chain crosses a
clock domain. The chains are stitched in the layout. ``scan_out`` is 0 in the
RTL, and patterns must run on the netlist.

=======  ==============  ==============================  ===============================================
Chain    Clock           Flops in run C4                 Ports
=======  ==============  ==============================  ===============================================
0        ``beam_clk``    767                             channel of ``u_segbuf_ram2`` and ``u_segbuf_ram3``
1 to 4   ``beam_clk``    768, and 767 in chain 3         channel of ``u_send_ram0`` and ``u_send_ram1``
5 and 6  ``beam_clk``    768                             south-east corner
7        ``fabric_clk``  391                             south-east corner
=======  ==============  ==============================  ===============================================

Hold ``scan_mode`` and ``scan_en`` at 0 in operation. To shift, hold both at 1
and run both clocks at 20 MHz. ``scan_en`` selects every flop's scan input and
holds every clock gate open. ``scan_mode`` takes both internal resets straight
from their pins, bypassing ``reset_sync``, so your tester controls the beam
reset directly. Your shift length must cover the 768-flop chains unless you
join chains to even them out. The spare flip-flops are outside every chain.

What software must do differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dbf512`` has the register map of ``dbf`` with a new value of ID and the
exact rule of STATUS bit 2, that of release 1.5 from its release 1.1 and that
of release 1.4 in its release 1.0, and its beam index is one bit wider
(Hooghly-DBF interface, section Derivative dbf512). The table compares the
current releases.

===========================================  ====================  ==============
Item                                         ``dbf``, release 1.5  ``dbf512`` 1.1
===========================================  ====================  ==============
ID                                           0x0DBF0201            0xD5120101
Beams per swath                              256                   512
``in_beam``, ``cb_beam``                     8 bits                9 bits
Detection word bit 50                        0 (reserved)          beam bit 8
Reserved detection bits, read as 0           62:50                 62:51
STATUS bit 2 after a COMMIT in a load cycle  set                   clear
===========================================  ====================  ==============

Read ID first and tell the blocks apart by its bits 31:16. 0x0DBF means
``dbf``, with an 8-bit beam index and bit 50 of the detection word at 0.
0xD512 means ``dbf512``, with a 9-bit beam index and beam bit 8 in bit 50. In
``dbf512`` bits 15:8 of ID count the metal revisions made on its base layers,
and bits 7:0 hold its base-layer revision, which starts at 1 (Hooghly-DBF
specification, section Registers and identifier). The other fields of the
detection word keep their places, with beam bits 7:0 in bits 48:41. Software
that takes the beam from bits 48:41 alone sees it modulo 256.

A load cycle is the fabric cycle in which the pending set is loaded into the
holding register for sending. In ``dbf512`` a COMMIT whose data phase falls in
a load cycle leaves STATUS bit 2 clear, because the older set is sent and
nothing is replaced. Every other COMMIT that finds STATUS bit 0 set sets
bit 2, as in release 1.4. You can therefore trust bit 2 without reading bit 0
as 0 before each COMMIT (Hooghly-DBF interface, section Commit replaced flag
of dbf512).

Views and corners of dbf512
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make BLOCK=dbf512 handoff`` writes every view into ``build/dbf512/handoff``.

===========  ==========================================================  ===============================
View         Files                                                       Use
===========  ==========================================================  ===============================
Abstract     ``dbf512.lef``                                              placement and routing
Layout       ``dbf512.gds``                                              the GDS merge
Models       ``dbf512_ss.lib``, ``dbf512_tt.lib``, ``dbf512_ff.lib``     top timing in the func mode
Netlists     ``dbf512.v``, ``dbf512_physical.v``                         flat timing and simulation, LVS
Parasitics   ``dbf512_ss.spef``, ``dbf512_tt.spef``, ``dbf512_ff.spef``  flat timing with ``dbf512.v``
Constraints  ``dbf512_func.sdc``, ``dbf512_shift.sdc``                   flat timing, one mode each
===========  ==========================================================  ===============================

Close setup at ss_100C_1v60 with ``dbf512_ss.lib`` (parasitics from the max
rules) and hold at ff_n40C_1v95 with ``dbf512_ff.lib`` (min rules). The tt
views use the nominal rules. The models cover the func mode only. Time the
shift mode with ``dbf512.v``, the parasitics and ``dbf512_shift.sdc``.

The netlist holds the spare clusters that the layout placed with the logic,
83 in run C4, each of 18 spares and a tie cell, named ``spare_NN_KIND_I`` and
``spare_NN_tie`` (Hooghly-DBF specification, section Spare cells and decaps of
dbf512). Every spare input is tied low and every spare output is open. The
decaps are in the GDS and the physical netlist ``dbf512_physical.v`` only, as
are taps and fill.

As for ``dbf``, the models' setup and hold checks include the block's
derates, but their clock-to-output delays do not. Apply the same derates to
the ``dbf512`` instance in your top, 0.95 early and 1.05 late on cell and net
delays. With them the models of run C4 matched the flat block on every port
that has a timed path.

======  ==========================  ========================  ==============
Corner  Largest difference (ps)     Port and check            Tolerance (ps)
======  ==========================  ========================  ==============
ss      10.0                        ``cb_segment[4]`` late    20
tt      3.7                         ``det_data[45]`` late     20
ff      1.8                         ``scan_out[6]`` early     20
======  ==========================  ========================  ==============

The hand-off also reads the netlist, the parasitics and each mode's
constraints back into the timer and compares its worst slacks with those of
the layout tool on the same layout. Register endpoints compare by slack and
outputs by the arrival of their worst path, each within 50 ps. The output
slacks are listed apart, because the two tools price the reference register of
an output budget differently. The layout tool takes that register's early
latency and credits the common clock path, where the timer takes its late
latency without that credit. The timer's output slacks are therefore larger,
by 0.055 to 0.216 ns in run C4, while the arrivals agree within 2 ps.

===============  ========================  =================  ========================  ========================
Mode and check   Register slack (ns),      Worst output       Arrival (ns),             Output slack (ns),
                 timer and layout                             timer and layout          timer and layout
===============  ========================  =================  ========================  ========================
func ss setup    0.437, 0.437              ``scan_out[6]``    4.581, 4.583              0.644, 0.497
func ss hold     0.545, 0.544              ``scan_out[1]``    3.770, 3.770              0.915, 0.699
func ff setup    1.561, 1.562              ``scan_out[6]``    1.700, 1.700              1.625, 1.571
func ff hold     0.136, 0.136              ``scan_out[5]``    1.403, 1.403              0.268, 0.197
shift ss setup   2.481, 2.480              ``scan_out[6]``    4.581, 4.583              37.019, 36.872
shift ff setup   7.281, 7.281              ``scan_out[6]``    1.700, 1.700              38.000, 37.946
===============  ========================  =================  ========================  ========================

Sign-off's whole run R1 on run C4 gave the slacks below. The worst setup path in
the func mode runs from ``scan_in[3]`` to a flop's scan data input, inside the
10 ns budget of the scan ports.

===================  ======  ============  ==========
Check                Mode    Corner        Slack (ns)
===================  ======  ============  ==========
Setup                func    ss_100C_1v60  0.436
Hold                 func    ff_n40C_1v95  0.136
Setup and recovery   shift   ss_100C_1v60  2.481
===================  ======  ============  ==========

Release 1.1 of dbf512 and dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 of ``dbf512`` and of ``dbf512-90`` takes the STATUS read of
bit 0 of release 1.5 of ``dbf`` and the identifier 0xD5120101. Each is a
metal revision of its own release 1.0 on the spare clusters that its layout
placed, so the outline, pins, cells and clock trees are those of its 1.0,
and each grade stays a drop-in for the other at the same release. The
views come from ``make BLOCK=dbf512 handoff`` and ``make BLOCK=dbf512-90
handoff`` in ``build/dbf512-1.1/handoff`` and ``build/dbf512-90-1.1/handoff``.

- Software reads ID 0xD5120101. After a COMMIT, every read of STATUS shows
  bit 0 set until the set is loaded for sending, the first one included.
- The masks that change are those of li1, mcon, met1, via, met2, via2 and
  met3. Those of via3, met4, via4 and met5 and every base layer are those of
  1.0.
- Nine spares drive logic in each, named ``spare_NN_KIND_I`` with output
  nets ``eco_1_1_spare_NN_KIND_I``: in ``dbf512`` seven in cluster 62 and
  two in cluster 63, and in ``dbf512-90`` five in cluster 83, two in 68 and
  two in 69. They are combinational and feed ``ahb_hrdata[0]`` and
  ``ahb_hrdata[8]``, chained registers, so the unchanged chains observe them.
- ``dbf512`` routes 18 nets again and ``dbf512-90`` 22, all below via3; take
  each release's parasitics and timing models with its netlist and GDS.

Each abstract equals that of its 1.0 with the PIN blocks in name order, since
a metal revision's database is read back from DEF. The timing models lie
within 8.7, 3.7 and 1.2 ps of the flat block at ss, tt and ff in ``dbf512``
1.1, and within 6.0, 2.7 and 1.6 ps in ``dbf512-90`` 1.1, against 20 ps.

Estimates of dbf512
~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical Liberty view only (1.8 V, 25 C), which every corner
reads under a 10% derate, twice the cells'. Their power is counted at a fixed
4 mW each from sign-off's limits on top of that view. The following figures
rest on them and are estimates at every corner:

- the power, its SRAM share above all, and the static drops once analysed,
- paths that start or end at an SRAM inside the block,
- the minimum periods that the models give for ``beam_clk`` and
  ``fabric_clk``.

The port arcs of the models are not estimates, because no port's worst path
passes an SRAM at any corner.

Speed grade dbf512-90
---------------------

``dbf512-90`` is ``dbf512`` with the beam clock at 90 MHz (11.11 ns), a
drop-in for ``dbf512`` at the same release: same function, register map, ID,
outline, macro places and pins (Hooghly-DBF specification, part Speed grade
dbf512-90). Release 1.0 of the grade is built from commit 1b12a4f;
the figures below come from its release layout, run G5 (final DEF
b8d6b7918a68f8e34e2036d395162683), and from sign-off's whole runs on it.
Everything in part Derivative dbf512 holds for the grade except what
follows.

What differs from dbf512 for the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``beam_clk`` runs at up to 90 MHz, with 0.333 ns of setup uncertainty. The
  fabric clock and the scan shift clocks are unchanged. At one pair a cycle
  the block takes 90 M pairs/s and is rated for 86.4 M pairs/s (24 pairs in
  25 cycles), 84.4 kS/s a beam on two swaths of 512 beams.
- The port budgets of ``in_*``, ``cb_*``, ``det_*`` and ``ahb_*`` are the same
  nanoseconds as for ``dbf512``, which leaves less inside the block. In the
  functional mode the beam chains' ``scan_in`` and ``scan_out`` 0 to 6 carry
  2.2 ns, a fifth of the period; the fabric chain and the shift mode keep
  10 ns.
- ``in_ready`` is formed from registered state alone, the ready enable and
  the held-pair count through one gate, where ``dbf512`` drives it from one
  register; it is 1 in the same cycles. In the ss model its clock-to-output
  delay at the least load is 5.13 to 5.33 ns against 4.60 to 4.75 ns for
  ``dbf512`` release 1.0, about 0.5 ns later (tt 2.79 to 2.89 ns, ff 1.82 to
  1.89 ns). Sign-off times it at ss with +3.245 ns of setup slack against
  the 4.5 ns budget (``dbf512`` release 1.0: +5.269 ns at 12.5 ns, run R4),
  and at ff with +0.804 ns of hold slack.
- At ss the beam clock's insertion delay runs from 2.739 to 2.978 ns (mean
  2.862 ns), skew 0.240 ns, and at ff from 1.052 to 1.122 ns. The fabric
  clock's runs from 1.887 to 1.984 ns at ss and 0.720 to 0.749 ns at ff.
- The block takes 110.5 mW on the workload at 11.11 ns, an estimate on the
  SRAMs' typical views and fixed share (``dbf512``: 102.5 mW at 12.5 ns),
  and the static drop is 0.93 mV.

Pins and outline of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline and every pin are ``dbf512`` release 1.0's, to the nanometre:
the die of 3,045.24 x 2,038.76 um, the 319 signal pins with their layers and
rectangles, and the supply pins of the same grid, so a top built on 1.0's
abstract takes the grade unchanged. The grade does not place its pins: it
takes them from ``blocks/dbf512-90/dbf512-1.0_pins.txt``, a table of 1.0's
abstract. The pin check, ``make BLOCK=dbf512-90 check-pins``, compares the
grade's abstract with that table pin by pin (name, direction, use, layer and
rectangle) and the outline, and fails on one pin moved by one track
(``check-pins-bad``); ``check-pins-reference`` compares the table with
``dbf512``'s own abstract. On G5 all 321 pins and the outline are equal. The
abstract's module name is ``dbf512``.

Each scan chain of the grade begins at the flip-flop of its slice nearest
its ``scan_in`` and ends at the one nearest its ``scan_out``, so the chain
ends lie 0 to 11 um beyond the least distance that their slices allow. The
beam chains' ends still lie 497 to 978 um from their pins, since the south
macro row stands between the pins and the logic.

Views and corners of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make BLOCK=dbf512-90 handoff`` writes every view into
``build/dbf512-90/handoff`` from the committed sources. The files have
``dbf512``'s names, since the top module is ``dbf512``.

===========  ==========================================================  ===============================
View         Files                                                       Use
===========  ==========================================================  ===============================
Abstract     ``dbf512.lef``                                              placement and routing
Layout       ``dbf512.gds``                                              the GDS merge
Models       ``dbf512_ss.lib``, ``dbf512_tt.lib``, ``dbf512_ff.lib``     top timing in the func mode
Netlists     ``dbf512.v``, ``dbf512_physical.v``                         flat timing and simulation, LVS
Parasitics   ``dbf512_ss.spef``, ``dbf512_tt.spef``, ``dbf512_ff.spef``  flat timing with ``dbf512.v``
Constraints  ``dbf512_func.sdc``, ``dbf512_shift.sdc``                   flat timing, one mode each
===========  ==========================================================  ===============================

The corners, the derates to apply in your top and the use of each view are
those of ``dbf512``. With them the models of G5 matched the flat block on
every port with a timed path, within 8.6 ps at ss (``scan_out[1]`` early),
3.5 ps at tt (``scan_out[2]`` early) and 3.2 ps at ff (``scan_out[1]``
late), against 20 ps. The read-back of the netlist, parasitics and each
mode's constraints agreed with the layout tool within 1.4 ps on register
slacks and 1.0 ps on output arrivals.

Sign-off's whole run on G5 gave these worst slacks:

===================  ======  ============  ==========
Check                Mode    Corner        Slack (ns)
===================  ======  ============  ==========
Setup                func    ss_100C_1v60  0.915
Setup                func    tt_025C_1v80  3.106
Setup                func    ff_n40C_1v95  3.766
Hold                 func    ss_100C_1v60  0.571
Hold                 func    tt_025C_1v80  0.254
Hold                 func    ff_n40C_1v95  0.135
Setup and recovery   shift   ss_100C_1v60  2.961
===================  ======  ============  ==========

The worst setup path at ss is a stage of the tracking loop inside the
rotator; at tt and ff it is the output unit's drain enable, whose port
budget does not shrink with the corner. The estimates of section Estimates
of dbf512 hold for the grade.
