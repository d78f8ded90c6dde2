STATUS read after a COMMIT: dbf 1.5, dbf512 1.1 and dbf512-90 1.1, runs T1 to T8
=================================================================================

A read of STATUS in the transfer right after a COMMIT showed bit 0 clear,
although the COMMIT had made the set pending. The slave registers the read
data at the end of the read's address phase, and the COMMIT sets the pending
flag at the end of its data phase, the same edge, so the read took bit 0 as
it stood before the COMMIT. Software that commits and polls STATUS for 0 then
went on at once, and a segment that it started could still take the old set.
The same read is in ``dbf`` 1.0 to 1.4, ``dbf512`` 1.0 and ``dbf512-90`` 1.0.

The fix forwards the COMMIT into the read: bit 0 reads pending or a COMMIT in
the same cycle. It is in the shared register unit (``units/dbf_regs.sv``), in
the patch of ``dbf`` 1.5 (``eco/1.5``) and in the patches of release 1.1 of
``dbf512`` and ``dbf512-90`` (``eco/dbf512/1.1``), which switch those blocks
to the shared unit. ``dbf512`` 1.0 and ``dbf512-90`` 1.0 keep their copy in
``rtl/dbf512-1.0``; their synthesized netlist is unchanged, checked by
synthesizing ``dbf512`` both ways, and their final DEFs keep their checksums.
Each release is a metal revision on the spares of the release before, and
counts it in ID bits 15:8: 0x0DBF0201 and 0xD5120101.

The new bench test ``commit_status`` commits a closed gate of swath 0 (first
segment 255, last 0), reads STATUS in the next transfer, which must show bit
0 set, polls to 0, offers a segment whose crossing lies near pair 120 and
requires found = 0, then opens the gate the same way and requires found = 1.
Its models check every STATUS read after a COMMIT. On the releases before,
``eco-bench-release`` runs it and requires failures on ID and on STATUS bit
0::

    BENCH FAIL ... ID reads 0x0dbf0101, expected 0x0dbf0201
    BENCH FAIL ... commit_status: gate closed, read in the transfer after the COMMIT: STATUS reads 0x00000000, bit 0 (pending) expected 1

Working runs
------------

All runs are ``make BLOCK=... THREADS=8 layout`` on this machine, each on the
working tree of the time; T7 is the tree of commit 67117bb for ``dbf``.

T1, the first metal ECO of ``dbf`` 1.5 on 1.4, stopped. The stage left every
spare out of the comparison, so 1.4's flag flip-flop ``spare_17_flop_0``
matched no register, and the stage set out to build the flag again::

    metal eco: 5598 registers and macros in the layout, 5599 in the patched netlist
    metal eco: new register u_regs.commit_replaced$_DFF_PN0_
    Error: ... kind aoi21 has no free spare within 400 um of the logic that or into u_ahb._095_ serves, the nearest is spare_16_aoi21_0 at 419.6 um

Fix: the stage reads the start's ``reports/metal_eco.txt`` and pairs each
spare flip-flop that an earlier revision used with its register's RTL name
(``kept register`` lines). Release 1.4, rebuilt with the changed stage, kept
its final DEF (f2b39862).

T2, with the registers paired, found only the identifier's bits::

    metal eco: 2 changed registers, 0 new registers        (dbf 1.5: ahb_hrdata[8], [9])
    metal eco: 1 changed registers, 0 new registers        (dbf512 1.1: ahb_hrdata[8])

The change of bit 0 shows only when a STATUS read in its address phase meets
a COMMIT in its data phase with nothing pending: two address decodes, a
write, lane 0, data bit 0 and the pending flag at once. By the sample kinds
of the stage that is about one sample in 65,000, so 16,384 samples missed it.
``dbf512`` 1.1 routed and timed clean with the ID change alone; the
equivalence proof would have caught it.

T3 took 131,072 samples. The comparison then took 616 to 648 s against 12 s,
and still missed bit 0 in ``dbf`` and ``dbf512``; ``dbf512-90`` saw it on one
sample. Stopped; more samples is not the way.

T4 gave the stage directed samples: the release names the case in
``metal.txt`` (port and register values), and a quarter of the samples take
those values together. All three found bit 0 in 12 to 14 s::

    metal eco: 3 changed registers, 0 new registers        (dbf 1.5)
    metal eco: 2 changed registers, 0 new registers        (dbf512 1.1, dbf512-90 1.1)

``dbf512-90`` 1.1 mapped onto 9 spares and passed its timing check.
``dbf`` 1.5 needed an AOI21 for the or-with-and patch of bit 0, and none was
free within the 400 um bound (nearest 403.1 um). ``dbf512`` 1.1 routed, but
its timing check found four electrical violations on one net::

    spare_62_aoi21_1/A2                     1.20    1.46   -0.26 (VIOLATED)
    u_ahb._199_/Y                           1.20    1.46   -0.26 (VIOLATED)
    u_ahb._199_/Y (max capacitance)         0.02    0.02   -0.00 (VIOLATED)

``u_ahb._199_`` is an ``a2111oi_1``, whose four-high stack the slew estimate
does not see: the estimate kept the net under 1.08 ns. Fix: ``dbf512``'s
directions keep spare inputs off ``a2111oi_1`` drivers (``avoid``).

T5 built the bit 9 and bit 0 patches of ``dbf`` from NAND gates (``nand``)
and rebuilt OAI gates from NAND, NOR and inverters. The cones then took 16
spares (inverters 8, NAND2 6, NOR2 2) where 15 logic spares of any kind are
free within 400 um of ``u_ahb``; 1.4 used the 23 nearest, all of cluster 17's
AOI and OAI gates among them. It stopped on a NAND2 at 420.1 um.

Fix: the directions can move a pin onto a layout net and rewire a pin to one
spare gate (flow library guide, section Metal ECO). The STATUS read takes
pending at pin C of ``u_ahb._191_``, a ``nand3_1``; pending or commit there
makes the whole change of bit 0, and it is the NAND of not pending
(``u_cdc._0161_``) and not commit. The identifier needs no spare: 1.4's patch
of bit 8 computes bit 8's data or the ID read, so fed with bit 9's data it
gives the new bit 9, and bit 8 takes its data net as it was before 1.4.

T6 rewired with not commit from ``_2434_``, the ``nand3_1`` that drives the
commit clock gate's inverter. The nearest free NAND2 stands 329 um away, and
the timing check found 13 electrical violations, the worst::

    _3093_/Y (the nand3_1 of _2434_)        1.20    2.19   -0.99 (VIOLATED)
    u_ahb._180_/Y (for the ID patch)        1.20    1.93   -0.73 (VIOLATED)

``dbf512`` 1.1 with ``avoid`` passed in T6: 9 spares, 18 nets, setup +0.437
ns and hold +0.136 ns at the routed stage.

T7 takes not commit from the clock gate's enable (``u_regs.u_commit_gate._01_``,
an ``inv_1``) through a spare inverter, and makes the identifier by the
three moves. The comparison then finds no changed register, and the stage
binds two spares::

    metal eco: 0 changed registers, 0 new registers
    metal eco: the cones take 2 spares: inv 1, nand2 1
    used spare_13_nand2_1 ... as nand2 cluster 13 ... drives u_ahb._191_/C distance 329.2 um
    used spare_13_xor2_0 ... as inv cluster 13 ... drives spare_13_nand2_1/B distance 79.4 um
    timing: 5_route setup wns 0.167 ns, hold wns 0.138 ns, 0 electrical violations, 0 misses

Results
-------

=========================  ======================  ======================  ======================
Figure                     ``dbf`` 1.5 (T7)        ``dbf512`` 1.1 (T6)     ``dbf512-90`` 1.1 (T4)
=========================  ======================  ======================  ======================
Spares used                2 (NAND2, XOR2 as       9 (clusters 62, 63)     9 (clusters 68, 69,
                           inverter)                                       83)
Pins moved by direction    4                       0                       0
Nets routed again          10                      18                      22
Masks changed              li1 to met3 and their   li1 to met3 and their   li1 to met3 and their
                           cuts                    cuts                    cuts
Setup ss, beam (ns)        +0.167 (1.4: +0.170)    +0.437 (1.0: +0.437)    +0.914 (1.0: +0.914)
Setup ss, fabric (ns)      +3.440                  +4.470                  +4.805
Hold ff (ns)               +0.138                  +0.136                  +0.135
Final DEF                  f69e48fe...             cc97c82c...             e96a3b07...
=========================  ======================  ======================  ======================

The routed figures are the stage's own timing at the final stage. The bounds
of ``nets_rerouted`` in each release's configuration are the nets of its
change list (``reports/metal_changes.txt``), 10, 18 and 22.

The shortage cases of ``dbf512`` and ``dbf512-90`` take three counters into
each read of the shared unit (``tests/cases/spare_shortage_units.patch``).
With two, the cones took 72 XOR2 against 83 free, and the stage stopped on the
second set of samples instead; with three it stops on the count::

    metal eco: the cones need 210 spares of kind xor2, and the design holds 83 free
    check: the cone beyond the xor2 spares was caught

Sign-off, runs T8 and T9
------------------------

T8 ran every sign-off step of the three releases on the working build of
commits 9411844 to 4c0ebc1 (the steps that ``make signoff`` lists for them),
in which no layout changed. The first pass failed five steps for reasons of
the flow, not of the layouts:

- ``eco-metal-bad`` of ``dbf`` 1.5 stopped on a cone that reads the flag's
  spare flip-flop, whose net the stage had left out of its index (fixed in
  5129aa4), then on AOI, OAI and inverter spares instead of XOR2, since the
  shortage patch's XORs fit 1.4's free XOR2 once the read bits were built
  whole (84f0e71). The shortage cases of ``dbf512`` and ``dbf512-90`` took
  72 XOR2 against 83 and stopped on the second set of samples (133fa1f).
- ``eco-check-scan`` and its negative case of ``dbf`` 1.5 found no rule for
  1.4's copy of the chain list, which only 1.4's own check writes, and
  ``eco-check-spares`` of ``dbf512`` 1.1 and ``dbf512-90`` 1.1 found no
  cluster count of the placement stage in the ECO build (0b03061: both
  reports now come from the first release's build).

Each passed when run again. Sign-off's whole runs with ``--record``::

    SIGNOFF PASS dbf512-1.1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL dbf512-90-1.1 (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record
    SIGNOFF PASS dbf-1.5: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's count fault patched the root's ``rtl/dbf_input.sv``, which 1.1's
bench does not read (``no item of bench went from pass to fail``). 1.1's
configuration plants it in its copy of the sources (4c0ebc1), and the faults
check then passed alone (1 of 1, 217 s).

T9 ran sign-off's whole run with ``--release`` on each release::

    SIGNOFF PASS dbf512-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf512-90-1.1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dbf-1.5: 31 passed; not applicable: rebuilt, levels, faults

Each record check passed 18 of 18 figures, and the grade's faults check 1 of
1. The runs took 28, 29 and 18 minutes, one after another.

Some of the groups of ``dbf-1.5``'s release run::

    PASS  frozen       11 of 11 items passed, 126 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  slack        48 of 48 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  lvs          11 of 11 items passed, 582 s
    PASS  drc          3 of 3 items passed, 1083 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Its goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 (at most 0), ``nets_rerouted`` 10 (at most 10).

=========================  ==============  ================  ==================
Figure (sign-off)          ``dbf`` 1.5     ``dbf512`` 1.1    ``dbf512-90`` 1.1
=========================  ==============  ================  ==================
Setup, worst (ns)          +0.168          +0.436            +0.915
Hold, worst (ns)           +0.138          +0.136            +0.135
Power (mW, estimate)       81.607          102.46            110.53
Static IR drop (mV)        0.9             0.89              0.93
Mutants, all / control     96.7% / 85%     96.7% / 90%       96.7% / 90%
Hand-off models, ss (ps)   4.4             8.7               6.0
Nets routed again (goal)   10 (10)         18 (18)           22 (22)
=========================  ==============  ================  ==================

The control mutants of ``dbf`` 1.5 are 1.0's draw, with the same three
survivors (``entry_mantissa``, ``busy`` and ``pending_track[1]``) that the
README lists for 1.0 and 1.1.

Checks of the directions
------------------------

Each check of the directions was seen to fail once, by hand on scratch
copies of the directions (no make target runs them):

- ``dbf512`` 1.1 with ``u_cdc.status_pending`` misspelled stops after the
  comparison::

      Error: ... the directed source register u_cdc.status_pendng is no source of either netlist

- A line ``register u_ahb.write_enable one`` stops the stage as it reads the
  file (``unread line``).
- ``dbf`` 1.5 with the rewire's inverter left out, the NAND of not pending
  and commit, leaves ``ahb_hrdata[0]`` as a changed register, and the stage
  goes on to patch it::

      metal eco: 1 changed registers, 0 new registers
      metal eco: changed register u_ahb.ahb_hrdata\[0\]$_DFF_PN0_
