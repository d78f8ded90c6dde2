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
