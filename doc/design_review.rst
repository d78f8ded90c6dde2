Design review
=============

The plan of Hooghly-DBF was reviewed before design work by reviewers who had no
part in it and who had only the requirements and the plan. Each finding below
came with a failing case worked through by hand, and the plan was changed as
stated. A second review of the plan, also by reading alone, added the cases
R2-1 to R2-6. The last column names the bench run (``+test=NAME``) or flow run
that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - At full input rate with no gap between segments, corrections of pairs
       245 to 255 arrived after the next segment had started and were
       dropped. At 51.2 M pairs/s the drain idles and none were lost, so the
       same samples left different stored increments and no model could be
       bit exact.
     - Corrections are applied by pair index. At segment end the phase and
       increment move to a retiring register that takes the remaining
       corrections and is written back when the last one lands.
     - ``rate``: the same samples at full rate and at 51.2 M pairs/s with
       random output stalls, bit exact against the model in both
   * - DR-2
     - serious
     - The residual angle does not depend on amplitude, so noise in the water
       column random-walks the increment by about g·π/√3 per pair.
     - A correction is zero when the residual magnitude is below the loop
       threshold.
     - ``loop``: a locked beam followed by a noise-only segment; the stored
       increment stays within the bound
   * - DR-3
     - serious
     - Three dependent vectoring micro-rotations need about 10.5 ns at the slow
       corner, the whole logic budget. With two a stage the loop took 16
       cycles at N = 12, over the limit of 15.
     - Vectoring at two micro-rotations a stage, rotation at three with its
       angle path one stage ahead, loop gain merged into the increment update:
       14 cycles at N = 12. Stage depths confirmed by synthesising one stage
       of each at the slow corner.
     - placed timing at ss; ``loop`` measures the loop delay in pairs
   * - DR-4
     - moderate
     - Segment-buffer read data lives only from the falling edge to just
       after the next rising edge. A read issued before a stall was lost when
       the capture registers, inside the stall enable, skipped that edge.
     - Capture registers load every cycle outside the stall enable and feed a
       two-word skid buffer; a read issues only with room for it and for every
       read in flight.
     - ``cb_stall``: ``cb_ready`` toggling every cycle and in random bursts,
       no pair lost or repeated
   * - DR-5
     - moderate
     - A register set applied at one instant reaches units that are at
       different segments, and the handshake can carry half of a
       four-register update.
     - A commit register sends the whole set; each segment's descriptor takes
       the set at its first pair, and each unit loads it when that pair
       arrives.
     - ``commit``: new gains and thresholds mid-segment, with and without
       commit
   * - DR-6
     - moderate
     - A fabric reset during a configuration transfer could change held data
       under the beam domain's capture edge, and a beam reset during a status
       snapshot is the mirror case.
     - Crossing data comes from holding registers that the local reset does
       not clear and that load only while request and synchronised
       acknowledge are both low.
     - ``fabric_reset`` and ``beam_reset``, each followed by an access in the
       first cycle after release
   * - DR-7
     - moderate
     - The segment-end word needed 33 bits, and the estimator's sum of 256
       full-scale lag products reaches 2\ :sup:`31`.
     - No valid bit: the clear sweep writes segment 255 and a zero sample.
       The accumulator is 33 bits signed.
     - ``full_scale`` (constant-phase full-scale input) and ``beam_reset``
       (segment k > 0 after a reset)
   * - DR-8
     - moderate
     - A full-scale pair rotated by 45 degrees reaches 2895 and wrapped to
       -1201 in a 12-bit field.
     - ``cb_data`` saturates to ±2047; the detector takes the unsaturated
       13-bit pairs.
     - ``full_scale``: full-scale input at several phases
   * - DR-9
     - moderate
     - Interpolating the phase alone put the crossing at the same place for
       magnitudes 4000 and 40 as for 40 and 4000.
     - The crossing is placed where the amplitude-weighted phase crosses
       zero, by an iterative multiply and divide.
     - ``detect``: asymmetric magnitudes across a crossing
   * - DR-10
     - moderate
     - A 2,480 by 1,650 um core gave 48% with only 0.35 mm2 left for cells
       and taps, and left 17 um at each end of the north row.
     - Core 2,570 by 1,710 um with 45 um at row ends and between macros;
       outline fixed at RTL freeze from the measured area.
     - floorplan check in CI; placement run records utilisation
   * - DR-11
     - minor
     - Port-1 pins on each macro's outer face lay on the core boundary,
       reachable only through a 0.62 um strip.
     - Each macro row stands 15 um inside its outer core edge; the strip is
       blocked for cells and carries the tie-off nets.
     - routing and sign-off on the routed database (no open on those pins)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - A beam reset after pair 99 of a segment, with the source continuing at
       pair 100, joined 156 pairs of one beam to 100 of the next, and every
       later segment stayed misaligned.
     - Every pair's tag is compared; a tag change before the 256th pair
       discards the partial segment and starts a new one.
     - ``beam_reset`` (reset in mid-segment) and ``order`` (tag change inside
       a segment)
   * - R2-2
     - serious
     - A 13-bit rotator path wrapped a full-scale sample inside the CORDIC
       (4767 to -3425), and a model with the same widths wrapped identically.
     - 14 integer bits through the micro-rotations and at the loop tap; 13
       bits after gain correction.
     - ``full_scale``, checked also against a real-valued rotation
   * - R2-3
     - moderate
     - A crossing between pair 255 of one segment and pair 0 of the next had
       no valid range code; an 8-bit unsigned integer read -1 as 255.
     - The range is 17 bits signed in 1/256 of a pair, counted from pair 0
       of the tagged segment.
     - ``detect``: a crossing at the segment boundary
   * - R2-4
     - moderate
     - A commit written while the handshake was busy, such as just after a
       fabric reset, was dropped with no error.
     - A commit copies the registers into a committed set with a pending bit;
       the newest set is sent when the handshake is idle.
     - ``commit``: commit during a transfer, two quick commits
   * - R2-5
     - moderate
     - A beam reset between a register write and its commit activated a set
       that was never committed.
     - After a beam reset the fabric side resends the held last committed
       set.
     - ``commit``: beam reset between write and commit
   * - R2-6
     - moderate
     - The synchronous release of ``fabric_rst_n`` had no timing budget, so a
       late release could split the slave's registers across two cycles.
     - ``fabric_rst_n`` takes the AHB-Lite input budget (9 ns, minimum 0);
       recovery and removal are checked at every corner; no false path.
     - func constraints and sign-off timing (recovery, removal)

Review of dbf512
----------------

The review of the plan of the derivative ``dbf512`` added the findings DR-12
to DR-17. It found sound the macro area of 2.470 mm2, the core of about 3,015
by 2,010 um at 48%, the row widths and the south-east corner, the pins on each
edge, the 18-bit tag and the detection word, the clear sweep of both banks at
once in 512 cycles, bank conflicts in and out of swath order, the throughput
at the rated load, the power of 90 to 95 mW with its static drop, and the
clocks, budgets, layers and cell ceiling of the limits. The tests named below
are those of the bench of ``dbf512``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-12
     - serious
     - Two segment-buffer macros stacked at the west end put the upper one's
       port-0 pins against the lower one's port-1 edge, across a channel
       with no cells. Its ``dout0`` wires reached the capture registers over
       at least 432 um (about 68 fF) against the 27.56 fF that the pins may
       drive, in a half-cycle path. The stack also stood under the port-0
       pins of ``u_trk_ram0``.
     - ``u_segbuf_ram0`` and ``u_segbuf_ram1`` side by side above
       ``u_segbuf_ram2`` and ``u_segbuf_ram3``, every port-0 face turned
       into the corner that the four enclose. About 560 um of band stays
       free under the tracking banks.
     - ``check-floorplan`` (macro faces, channels); sign-off's
       ``electrical`` (capacitance) and ``slack`` checks on the
       segment-buffer read path of the routed layout
   * - DR-13
     - serious
     - A read multiplexer straight after two banks side by side had branches
       of at least 369 um (about 58 fF), over twice the 27.56 fF that a
       ``dout0`` pin may drive, on all 96 read bits of the three memories.
     - Each bank's read data is captured at its own pins and multiplexed in
       the next cycle, at the head of the stage that already takes the
       captured word, so no cycle is added. The plan's extra cycle would not
       have come out of a lead time, since at full rate there is none
       (specification, section Beam state and banks).
     - ``banks``: full rate with swaths alternating and not alternating, bit
       exact against the model; sign-off's ``electrical`` and ``slack``
       checks on the state read paths
   * - DR-14
     - moderate
     - The ID rule of ``dbf`` fixes bits 31:16 at 0x0DBF, so the derivative
       could only read 0x0DBF0001, the value of releases 1.0 to 1.3, or
       0x0DBF0002, that of the next base-layer release of ``dbf``. Software
       could not tell from ID whether ``cb_beam`` has 9 bits and what
       detection bit 50 means.
     - A code of its own, 0xD512, in bits 31:16, with revision counts of its
       own in bits 15:0. The first release reads 0xD5120001.
     - ``id``: reads ID on ``dbf512``
   * - DR-15
     - minor
     - A die-area window of 6.00 to 6.32 mm2 would allow 46.9% to 49.4%
       utilisation, and the outline joins the limits only at RTL freeze.
     - No die-area goal in the limits of ``dbf512`` until its RTL freeze,
       then one set from the measured area.
     - the floorplan check's utilisation at 48%; the die-area goal added at
       the RTL freeze of ``dbf512``
   * - DR-16
     - minor
     - The function of release 1.4 with the exact rule of the commit replaced
       flag disagrees with release 1.4's interface in a load cycle. A COMMIT
       in the fifth fabric cycle after a fabric reset sets the flag in
       release 1.4 and not in ``dbf512``.
     - Stated as the one intended difference in the interface specification,
       section Commit replaced flag of dbf512.
     - ``replaced``: a COMMIT in each of the first six cycles after a fabric
       reset, and in a load cycle in traffic
   * - DR-17
     - minor
     - The plan put the north row in the order of ``dbf`` at 3,237 um. Two
       32x256 macros, four 32x512 macros and seven channels of 38.4 um need
       3,961 um.
     - Figure corrected. The conclusion stands, since the row does not fit a
       core of about 3,015 um.
     - none needed

Review of the power recovery plan of dbf512
-------------------------------------------

The plan to recover power in ``dbf512`` with clock gates on the beam-state
macros is held and has not been built (specification, part Power recovery
of dbf512). Its review added the findings DR-18 to
DR-22. They belong to the held plan: the tests and runs in the last column are
the ones that the plan must pass when it is built, and none of them has run
yet. The review found sound the power table, the macros' clock energy of 2.21
and 1.53 mW at 80 MHz, the two accesses of each state bank in 512 cycles, the
gating check at ss (worst state-macro chip-select slack 4.29 ns), hold at ff
(0.31 ns), the half-cycle reads, skew, the gates' own power and the static
drop.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - serious (held plan)
     - A latch-based gate closes with its output low. The macro registers its
       chip select at each rising edge and enables a word line from the low
       clock phase and the registered select, so if the clock stops right
       after an access, the last row stays selected with precharge off: about
       510 cycles at the rated load, and without end while the input idles.
     - Each gate's enable is the chip select or the chip select of the cycle
       before, so the macro takes one more edge with the select low before
       its clock stops.
     - held plan, not run: an RTL assertion that every gated macro takes a
       rising edge with its chip select low after each access; the bench at
       the rated load and with the input idle
   * - DR-19
     - serious (held plan)
     - The typical views charge 13.81 pJ for each ``clk0`` edge whatever
       ``csb0`` and ``web0`` hold. In the kit's netlist a deselected macro
       switches only its clock buffers and 47 input registers, about 0.2 mW,
       so gating six macros takes about 12.5 mW off the estimate and about
       1 mW off the silicon.
     - The saving is given as an estimate on the views' flat clock energy,
       with the netlist's figure beside it.
     - held plan, not run: the run record gives both figures, and no target
       rests on the views alone
   * - DR-20
     - moderate (held plan)
     - Reset, the 512-cycle clear sweep and start-up keep every bank selected
       for about 562 of the workload's 9,600 cycles, so the six macros keep
       0.78 mW. The saving is 12.5 mW and the total about 90.0 mW, not 13.3
       and 89 mW.
     - Budget corrected. The segment buffer is judged at the rated load,
       where it never idles.
     - held plan, not run: the workload's power report by group
   * - DR-21
     - moderate (held plan)
     - The configuration and status holds already sit behind instantiated
       gates, and the estimator's accumulators load on every pair, so the
       plan's further saving from inferred gates named no register that could
       give it, and a gate behind a gate adds insertion.
     - Inferred gates are budgeted only once the candidate registers are
       listed with their bit counts and enable rates, none behind an existing
       gate.
     - held plan, not run: synthesis's gate report, and the tree's insertion
       before and after
   * - DR-22
     - moderate (held plan)
     - Gates written into the top module would change the sources of release
       1.0, and its final DEF would lose its checksum.
     - The change goes in as a patch on a copy, as the releases of ``dbf``
       do.
     - held plan, not run: the rebuild of release 1.0 in ``make signoff``
       keeps its checksum

Review of the speed grade dbf512-90
-----------------------------------

The plan of the speed grade was first drawn for 100 MHz. Its review, made
from the requirements, the plan and the routed reports of release 1.0 of
``dbf512`` by reading and hand calculation alone, added the findings DR-23 to
DR-27, and the grade was set at 90 MHz. It found sound the periods and
uncertainties, the ports' inside windows, the scan ports' functional budget
leaving nothing at 10 ns, the throughput and per-beam rates, the loop latency
against the model's loop delay, the slack rows of the residual, input,
rotator, detector and detection groups, the count of failing endpoints, the
cells against the ceiling, power and static drop, the crossings' capture
bounds, the half-cycle reads, the SRAMs' minimum period, reset recovery and
hold. The tests named below are those of the bench of ``dbf512``, run at the
grade's period.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-23
     - serious
     - At 10 ns nearly every stage of the tracking loop misses on release
       1.0's layout: the residual products by 1.76 ns, the rotator by up to
       1.38 ns, each residual CORDIC stage by 0.50 to 1.03 ns, about 13.7 ns
       over the loop against 2.2 ns to spare. The wide operators are already
       fast structures, the residual products already take radix-4 digits,
       and the model's loop delay allows no added stage.
     - The grade runs at 90 MHz, where the loop misses by 0.68 ns at most and
       the correction, increment and phase stages keep 0.35 to 0.72 ns. The
       loop is synthesized and placed at the grade's period first, and if a
       stage still misses after rebalancing, the fastest clock that closes is
       recorded.
     - the grade's first synthesis and placement at 11.11 ns, each loop
       stage's slack in its run record (runs G1 and G2); ``loop`` at
       11.11 ns against the model
   * - DR-24
     - serious
     - ``cb_segment[5]`` keeps +2.332 ns at 12.5 ns but -0.093 ns at 10 ns
       through the two-slot output multiplexer; the plan had quoted
       ``cb_data`` alone.
     - The table names ``cb_segment``, which keeps +0.984 ns at 11.11 ns.
     - sign-off's port timing in the ``func`` mode at ss on the grade's
       routed layout (run G3)
   * - DR-25
     - serious
     - The project's clock check bounds insertion at 30% of the period, 3.00
       ns at 10 ns, and release 1.0's beam tree reaches 3.033 ns.
     - At 11.11 ns the bound is 3.33 ns, stated in the budget table, and the
       grade's tree is held to it.
     - the project's clock check on the grade's routed layout (run G3)
   * - DR-26
     - serious
     - The utilisation window of 47.6% to 48.4% leaves about 6% of the cell
       area, and the plan's 10% growth would have put a drop-in at about
       48.6% routed.
     - Growth estimated at 2% to 5% at 90 MHz. The outline is decided from the
       first synthesis at the grade's period, before the first full pass, and
       the drop-in holds only below about 5% growth.
     - the floorplan and clock checks' utilisation on the grade's layouts
       (runs G2 and G3)
   * - DR-27
     - serious
     - The state compare (``u_state.difference``, -0.43 ns at 10 ns) and the
       estimator's accumulator (-0.64 ns) are one-cycle paths on which each
       segment start waits. A stage there would delay every segment start by
       a cycle, 256 pairs in 257 cycles, which the bench's own checks do not
       see.
     - Both are listed; they meet at 11.11 ns (+0.644 and +0.441 ns) and gain
       no stage. The limits' throughput goal of 90.0 M pairs/s catches a loss
       of one pair in 257.
     - ``workload``: the throughput figure against the goal (90.01 M pairs/s
       at 11.11 ns)

Review of the grade's first full pass
-------------------------------------

A second reading of the grade, of its first full pass as landed (the run
record of the grade's first step, RTL and first full pass; the
specification's part Speed grade dbf512-90; the integration notes' section
of the grade), ran no flow. It corrected the method of DR-23, DR-24 and
DR-27: their slacks at 11.11 ns were release 1.0's routed slacks at 12.5 ns
less the period difference, but release 1.0 was repaired only until 12.5 ns
was met, so the method overstates the delay at a shorter period. On run G1
every loop stage met by +1.46 to +2.01 ns placed, about 2.1 ns above those
figures; the grade of 90 MHz stands, and a faster grade is judged only on its
own first synthesis and placement at its period. It added three findings.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-28
     - serious
     - The grade is called a drop-in with every pin of ``dbf512``, but its
       pins were placed again by region rules in each run, so their exact
       places could differ from release 1.0's, and a top built on 1.0's
       abstract would miss them. Nothing compared the two (on run G4, 247
       of 321 pins differed in place).
     - The grade's pins take the exact layers and rectangles of ``dbf512``
       release 1.0's from a committed table of its abstract; a check
       compares the grade's abstract with that table pin by pin, and the
       outline (specification, section Pins of dbf512-90).
     - ``check-pins`` on the release layout (run G5: all 321 pins and the
       outline equal), ``check-pins-bad`` (``scan_out[6]`` moved by one
       met2 track: caught) and ``check-pins-reference`` (the table against
       ``dbf512``'s own abstract)
   * - DR-29
     - moderate
     - The first full pass asked for chain ends near their ports; they lay
       up to 1,277 um from them (chain 6's ``scan_out``, 976.5 um beyond the
       least that its slice allows), and neither the stitch's settings nor
       the scan check bounded that distance.
     - Each chain of the grade begins and ends at the flip-flops of its
       slice nearest its ports, a setting of the grade, so that ``dbf512``
       release 1.0 rebuilds to its checksum; the scan check states each
       end's distance beside its least and holds it within 100 um of it
       (specification, section Scan chain ends of dbf512-90).
     - ``check-scan`` on the release layout (run G5: worst end 11.0 um
       beyond its least distance), ``check-scan-bad`` (the chain list in
       the old order: 9 ends over the bound, caught)
   * - DR-30
     - minor
     - The placement margin held 95.0% of endpoints with 3 ps to spare, so
       any change to the layout could tip the margins check.
     - The stage margins are derived again on the release layout and stated
       with their spare (specification, section Stage margins of
       dbf512-90).
     - ``margins`` on the release layout (run G5: synthesis 96.9%,
       placement 96.4%, clock tree 99.1%)
