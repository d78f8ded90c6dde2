Release 1.4: working runs W1 to W6, P1 and M2
=============================================

Release 1.4 adds the commit replaced flag in STATUS bit 2 and the identifier
0x0DBF0101 to release 1.3 as a metal revision: the change is mapped onto 1.3's
spare cells by the metal ECO stage (flow library guide, section Metal ECO), no
cell is added, removed, moved or resized, and every shape on via3, met4, via4
and met5 stays as in 1.3.

Mapped cone
-----------

Synthesis of the patched RTL onto the spare kinds gives 41,493 cells. The
comparison of its registers with 1.3's final netlist on 16,384 samples finds
two changed registers and one new one::

    metal eco: 2 changed registers, 1 new registers
    metal eco: changed register u_ahb.ahb_hrdata\[2\]$_DFF_PN0_
    metal eco: changed register u_ahb.ahb_hrdata\[8\]$_DFF_PN0_
    metal eco: new register u_regs.commit_replaced$_DFF_PN0_
    metal eco: u_ahb._053_ takes the or of itself and the and of u_ahb._089_ and u_ahb._099_ (8 spares)
    metal eco: u_ahb._089_ takes the or of itself and the and of u_ahb._079_ and u_ahb._089_ (4 spares)
    metal eco: the cones take 22 spares: flop 1, inv 9, nand2 5, nor2 4, oai21 1, aoi21 2
    metal eco: the patches of 3 registers agree on a second set of samples

``ahb_hrdata[2]`` keeps its old data net behind an AOI and an inverter that
add the STATUS read of bit 2 (the read decode, the read enable and the flag's
next state). ``ahb_hrdata[8]`` does the same with the ID read's decode. The
flag's next state takes eight gates: the clear decode of a STATUS write with
byte lane 0 and data bit 2 (six gates on the layout's write-address and
write-enable nets), the hold term, and an OAI that adds the set term of
``commit`` and STATUS bit 0, both nets of 1.3. The flag is the spare
flip-flop ``spare_17_flop_0``, whose clock pin joins
``clknet_leaf_7_fabric_clk`` 6.2 um away and whose reset pin joins the fabric
reset net ``net2261``.

Spares used
-----------

23 spares of clusters 13, 16 and 17, of 308:

=====================  ===========  ========  =======  ===============================  ==========
Spare                  Master       As kind   Cluster  Drives                           From (um)
=====================  ===========  ========  =======  ===============================  ==========
``spare_17_flop_0``    ``dfrtp_1``  flop      17       ``spare_13_nand2_0/A``           70.6
``spare_17_oai21_0``   ``o21ai_2``  oai21     17       flop's D, ``spare_17_nor2_0/A``  115.5
``spare_17_inv_0``     ``inv_2``    inv       17       ``spare_17_nand2_1/A``           127.1
``spare_17_nand2_1``   ``nand2_2``  nand2     17       ``spare_13_nor2_2/A``            63.5
``spare_17_nand2_0``   ``nand2_2``  nand2     17       ``spare_13_nor2_2/B``            93.3
``spare_16_inv_0``     ``inv_2``    inv       16       ``spare_17_nand2_0/B``           340.0
``spare_13_nor2_2``    ``nor2_2``   nor2      13       ``spare_13_nand2_2/A``           200.6
``spare_13_nand2_2``   ``nand2_2``  nand2     13       ``spare_13_nand2_0/B``           287.7
``spare_13_nand2_0``   ``nand2_2``  nand2     13       ``spare_17_oai21_0/B1``          204.5
``spare_17_nor2_0``    ``nor2_2``   inv       17       ``spare_13_nor2_1/A``            144.9
``spare_17_nor2_2``    ``nor2_2``   nor2      17       ``spare_17_nand2_2/A``           111.7
``spare_17_nand2_2``   ``nand2_2``  nand2     17       ``spare_17_nor2_1/A``            121.3
``spare_17_nor2_1``    ``nor2_2``   nor2      17       ``spare_13_oai21_0``             80.2
``spare_13_oai21_0``   ``o21ai_2``  inv       13       ``spare_13_nor2_1/B``            148.4
``spare_13_nor2_1``    ``nor2_2``   nor2      13       ``spare_13_aoi21_0/A2``          210.7
``spare_13_inv_0``     ``inv_2``    inv       13       ``spare_13_aoi21_0/A1``          164.1
``spare_13_aoi21_0``   ``a21oi_2``  aoi21     13       ``spare_13_mux2_0/S``            316.3
``spare_17_buffer_0``   ``buf_8``   buffer    17       ``spare_13_aoi21_0/B1``          35.6
``spare_13_mux2_0``    ``mux2_2``   inv       13       ``ahb_hrdata[2]`` D              166.0
``spare_17_inv_1``     ``inv_2``    inv       17       ``spare_17_aoi21_0/A1``          50.4
``spare_13_inv_1``     ``inv_2``    inv       13       ``spare_17_aoi21_0/A2``          326.0
``spare_17_aoi21_0``   ``a21oi_2``  aoi21     17       ``spare_17_mux2_0/S``            69.0
``spare_17_mux2_0``    ``mux2_2``   inv       17       ``ahb_hrdata[8]`` D              23.6
=====================  ===========  ========  =======  ===============================  ==========

"As kind" is the gate that the spare serves as. Five spares stand in for an
inverter: two multiplexers that select the tie cells' high and low outputs
(so ``spare_13_tie_high`` and ``spare_17_tie_high`` are new nets), an OAI with
its inputs joined, and a NOR with one input low. ``spare_17_buffer_0`` carries
``ahb_hrdata[2]``'s old data net, whose driver ``a21oi_1`` would see a slew of
2.52 ns by the estimate, to the AOI in cluster 13 (0.28 ns after). "From" is
the distance from the spare to the mean place of the cells it joins.

Mask list and ECO counts
------------------------

The rerouted wires and vias use li1, mcon, met1, via, met2, via2 and met3
(``reports/metal_finish.txt``), so those are the revision's masks. The
routing step held 37,444 nets as special wiring, routed 43 changed nets anew
and kept the wiring of two (``net2938`` and ``net2960``, which reach met4),
joining their new pins to a met1 to met3 wire. It found 0 design rule and 0
antenna faults, every unchanged net and every held-layer shape as in 1.3, in
11 s.

The bound on ``nets_rerouted`` in ``signoff/dbf-1.4.toml`` follows from the
stage's change list, since the routing step changes no other net: one output
net for each of the 23 used spares, the two tie-high nets, the 17 layout nets
that a spare input joins (the two old data nets among them, which also lose
their register's pin) and the three tie-low nets that the used spares leave,
45 in all.

==================  =====  ====  ====
Figure              Bound  P1    M2
==================  =====  ====  ====
``cells_added``     0      0     0
``cells_removed``   0      0     0
``cells_moved``     0      0     0
``cells_resized``   0      0     0
``nets_rerouted``   45     45    45
==================  =====  ====  ====

Sign-off counts 45 rerouted nets, as the stage's own report does: the report
compares each net's wiring statement by statement with 1.3's.

Timing through the used spares
------------------------------

``make next-next-eco-check-metal`` times the worst path through each used
spare's output on 1.4's extraction. The fabric clock's period is 20 ns, and
every such path lies in the fabric domain:

=====================  ======  ========  =======  ======  ======  ======
Spare                  Kind    Setup ss  Hold ff  Out um  In um   From um
=====================  ======  ========  =======  ======  ======  ======
``spare_13_aoi21_0``   aoi21   3.448     0.764    7.5     284.1   316.3
``spare_13_mux2_0``    inv     3.448     0.764    332.9   13.6    166.0
``spare_17_buffer_0``  buffer  3.448     0.783    284.1   37.3    35.6
``spare_17_aoi21_0``   aoi21   3.856     0.629    16.3    308.2   69.0
``spare_17_mux2_0``    inv     3.856     0.629    65.9    16.3    23.6
``spare_17_nor2_1``    nor2    4.434     0.764    299.9   211.8   80.2
``spare_17_nand2_2``   nand2   4.434     0.822    28.6    195.6   121.3
``spare_13_oai21_0``   inv     4.434     0.764    4.0     299.9   148.4
``spare_13_nor2_1``    nor2    4.434     0.764    6.0     290.7   210.7
``spare_17_oai21_0``   oai21   5.025     0.320    18.5    300.7   115.5
``spare_17_nor2_0``    inv     5.025     0.889    290.7   18.5    144.9
``spare_13_nand2_0``   nand2   5.025     0.362    300.7   318.0   204.5
``spare_13_nand2_2``   nand2   5.025     0.362    4.9     913.1   287.7
``spare_13_inv_1``     inv     5.504     0.885    308.2   636.2   326.0
``spare_13_inv_0``     inv     5.682     0.884    5.4     636.2   164.1
``spare_17_inv_1``     inv     5.814     0.698    5.9     221.7   50.4
``spare_17_nor2_2``    nor2    5.970     0.822    2.2     553.2   111.7
``spare_17_inv_0``     inv     10.924    0.822    17.1    165.8   127.1
``spare_17_nand2_1``   nand2   10.924    0.822    304.4   160.2   63.5
``spare_13_nor2_2``    nor2    10.924    0.727    15.4    304.4   200.6
``spare_17_nand2_0``   nand2   12.152    0.727    301.5   410.8   93.3
``spare_16_inv_0``     inv     12.152    0.955    410.8   292.4   340.0
``spare_17_flop_0``    flop    13.721    0.580    318.0   185.3   70.6
=====================  ======  ========  =======  ======  ======  ======

"Out" is the routed length of the spare's output net and "In" that of its
longest input net, the layout net it taps included. The specification's
distance bound allows 1.25 ns of added wire for two wires of up to 400 um at
the mix's mean drive of 9.6 kOhm. The measured delay stays well inside that:
the worst path through a spare keeps 3.45 ns at ss. The bound does not hold
the slew limit, though. At ss the NOR, AOI and OAI spares drive about
17 kOhm on their rising edge, and the layout's own cells that the cone taps
between 12 and 35 kOhm, so a branch of 300 to 400 um from either reached 1.2
to 2.6 ns of slew against the limit of 1.2 ns (runs W4 and W5). This is the
first measured case for the weakness that the bound takes the mix's mean
drive: timing holds, the transition limit binds, and the binding had to
estimate slew, buffer one net and use stand-ins to stay under it.

Sign-off
--------

P1 ran ``make next-next-signoff-eco-full SIGNOFF_FLAGS=--record`` on the
working build of commit f3747aa, with the flow of that commit::

    PASS  frozen       12 of 12 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS dbf-1.4: 30 passed; not applicable: rebuilt, levels, faults, record

``[frozen]`` held ports, pins, pin order, outline, placement,
``base_layers``, the clock tree (with ``spare_17_flop_0`` excepted) and the
shapes of via3, met4, via4 and met5. Its final DEF has SHA-256
``53f8621d...e9e9``; the working build was rebuilt from the final code and
gave the same file. The ``dbf-1.4`` rows of ``runs/signoff.csv`` come from P1.

M2 (clean checkout of commit ed554f0)
-------------------------------------

M2 started from a fresh clone of commit ed554f0 with an empty build folder and
an empty home folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``.
It rebuilt release 1.0 from the RTL, then 1.1, 1.3 and 1.4 as ECOs, and ran
every step of the four releases in 102 minutes::

    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf-1.3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf-1.4: 31 passed; not applicable: rebuilt, levels, faults
    69 passed, 0 failed

Each ``record`` check held its figures to ``runs/signoff.csv`` (18 of 18).
The final DEFs of 1.0, 1.1 and 1.3 kept their MD5 sums
(``6c2e9872140b2ded148eb64ca9df6caf``, ``74102e71eb050cd314c6aa21f6b9f083``,
``b02ab2021e775a592806fd094dfe0364``), and 1.4's equals P1's (SHA-256
``53f8621d...e9e9``). ``next-next-eco-abstract`` gave::

    eco: the abstract of 1.3 equals this build's byte for byte, 4120 lines
    eco: the abstract of 1.4 equals this build's with the pins in name order, 4120 lines


Release 1.4 against 1.3
-----------------------

=====================================  ==================  ==================
Figure                                 Release 1.3 (M1)    Release 1.4 (M2)
=====================================  ==================  ==================
Setup slack, worst                     +0.1799 ns          +0.1679 ns
Hold slack, worst                      +0.1382 ns          +0.1378 ns
Placed cells (taps, fill, decaps out)  36,250              36,250
Spares used                            0 of 308            23 of 308
Cell area                              376,393 um2         376,393 um2
Wire length                            1,478,939 um        1,484,664 um
Power on the workload (estimate)       81.601 mW           81.607 mW
Static IR drop (estimate)              0.9 mV              0.9 mV
Utilisation (``check-clocks``)         48.08%              48.08%
Clock skew, beam and fabric at ss      0.265, 0.039 ns     0.265, 0.054 ns
Fabric setup slack, worst              +5.107 ns           +3.448 ns
Layer RC, worst (``check-rc``)         2.0%                2.0%
Hand-off models against flat           4.5 ps worst        4.4 ps worst
Abstract ``dbf.lef``                   equal to 1.1's      equal to 1.3's, pins in name order
=====================================  ==================  ==================

The worst endpoint is the same in both, the scan input ``scan_in[2]`` into
``u_doppler.send_data[19]``'s scan data pin, and lost 12 ps to a rerouted
neighbour of its last net ``net3476``, whose own wiring and resistance
(220 Ohm) stayed as in 1.3. The output net of ``spare_17_nor2_0``
(``eco_1_4_spare_17_nor2_0``) runs 128 um of met3 on the track next to the
686 um met3 run of ``net3476``, a track that was empty there in 1.3, and
couples 16.0 fF to it. Because the new wire also shields ``net3476`` from its
farther neighbours, the net's load rose by 7.4 fF, which slows
``rebuffer3476`` and the wire by 8.2 ps and adds 3.1 ps of setup time through
the slower edge at the pin. The capture clock (``beam_clk`` through
``clknet_leaf_118_beam_clk``) moved by 0.1 ps and none of the path's clock
nets was rerouted, while the input delay's reference moved by 0.3 ps, since
another beam register (``u_rotator.rc_bi[9]`` for ``u_input.segment_set[45]``)
is now nearest to the clock's mean arrival. The table comes from a comparison
of the two releases' sign-off extractions at ss in OpenSTA, whose slacks equal
the sign-off figures above. With 1.3's parasitics of ``net3476`` read into
1.4, the slack is +0.1792 ns, so that net accounts for 11.3 of the 12 ps.

==========================================  ==========  ==========  =========
Stage at ss                                 1.3         1.4         Change
==========================================  ==========  ==========  =========
``net3476`` coupling to the spare's net     0           16.04 fF    +16.04 fF
``net3476`` load, pin included              106.55 fF   113.99 fF   +7.43 fF
``rebuffer3476`` delay                      0.2631 ns   0.2695 ns   +6.4 ps
``net3476`` wire delay                      0.0147 ns   0.0165 ns   +1.8 ps
``rebuffer3475`` and ``hold7151``           0.6785 ns   0.6788 ns   +0.3 ps
Input delay reference (clock arrival)       3.1401 ns   3.1404 ns   +0.3 ps
Slew at the scan data pin                   0.1676 ns   0.1756 ns   +8.0 ps
Library setup time                          0.6213 ns   0.6244 ns   +3.1 ps
Capture clock at ``CLK``                    15.3410 ns  15.3409 ns  -0.1 ps
Slack                                       +0.1799 ns  +0.1679 ns  -12.0 ps
==========================================  ==========  ==========  =========

The fabric clock's worst setup slack fell to 3.45 ns on the new paths through
the spares, and its skew rose from 0.039 to 0.054 ns with the flag's
flip-flop on ``clknet_leaf_7_fabric_clk``, against the limit of 0.600 ns.

The picture ``runs/dbf-1.4_metal.png`` was drawn by ``flow/picture_metal.tcl``
(``make next-next-eco-picture``) from the final DEF: the used spares in
green, their new nets in yellow over the cells, clusters 13 (upper left), 17
(middle) and 16 (lower right, the long vertical net).

What failed on the way
----------------------

- W1: with uniform random words the comparison found no changed register,
  since no sample hit a read decode of the address bus. Each bus now takes
  one of eight kinds of value in each sample (random, all 0, all 1, or a
  small number in its low bits).
- W2: the whole new cones took 58 spares, 28 of them NAND gates, since the
  spare-mapped netlist shares few nets with 1.3's. The patch on each changed
  register's old data net and the match of nets under their gates' care
  brought that to 22 to 26.
- W3: the first RTL change kept the flag clear in the cycle in which the
  pending set is loaded for sending. That rule maps onto 22 spares with
  three OAI gates, and the third free OAI spare lies 467 um from its logic,
  so the stage stopped on the bound::

      metal eco: kind oai21 has no free spare within 400 um of the logic that _3601_ serves, the nearest is spare_16_oai21_0 at 466.7 um

  The release keeps the plain rule, and the
  specification, section Commit replaced flag, states the case.
- W4: the first routed layouts bound each gate to the nearest spare and
  missed the 1.2 ns transition limit on up to eight nets, by up to 1.2 ns,
  where a weak driver took a branch of 300 um or more::

      spare_16_nand2_1/A   1.20   2.41  -1.21 (VIOLATED)
      u_ahb._179_/Y        1.20   2.41  -1.21 (VIOLATED)

  The binding now estimates each changed net's slew from its driver's
  resistance and the half perimeter of its pins (``metal_slew_factor``,
  2.5e-4 ns per kOhm and um, fitted on that layout), binds the gates that tap
  the weakest nets first, lets NOR, NAND, AOI, OAI, XOR and multiplexer
  spares stand in for an inverter, and puts a spare buffer on a net that
  stays over. With factors of 2.8e-4 and 2.1e-4, two and three nets still
  missed; with 2.5e-4, stand-ins and one buffer, none did.
- W5: a patch for ``ahb_hrdata[8]`` taken from another bit's cone agreed on
  every sample of the first set and was wrong. The equivalence proof refuted
  it::

      [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
      diagnosis: suspect: u_ahb.ahb_hrdata[8]$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_1) net at its data

  The patch now comes from the register's own cone, and every patch is
  checked on a second, independent set of samples. On the wrong patch that
  check stops the stage::

      metal eco: the patches of u_ahb.ahb_hrdata\[8\]$_DFF_PN0_ fail on a second set of samples

- W6: 1.4's abstract listed the pins in another order than 1.3's, since the
  routed database is read back from DEF, so ``eco-abstract`` failed on the
  bytes. It now compares again with the PIN blocks in name order, and the two
  abstracts are then equal.

Not checked
-----------

- The sample words test the patches, and a second set checks them; only the
  equivalence proof of the final netlist (passed in P1 and M2) decides.
- Two inverters of the same layout net ``net1570`` stand in the cone
  (``spare_13_inv_0`` and ``spare_13_inv_1``), one for each changed read bit,
  where one would serve.
- The slew estimate is a fit to this block's first routed 1.4 layout; it has
  not been tried on another change.
- The scan chains neither load nor observe ``spare_17_flop_0``, so the scan
  patterns miss the faults on its pins and those that only the flag's state
  excites. No fault simulation has counted them; the bench's ``replaced``
  test covers the flag functionally.
