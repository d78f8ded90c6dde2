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
