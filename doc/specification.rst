Hooghly-DBF specification
=========================

Hooghly-DBF is the back end of a multibeam sonar's receive beamformer. It takes
split-aperture beam samples from the FFT beam stage, removes each beam's Doppler
phase ramp, and finds the bottom by the interferometric zero crossing. The block
is implemented flat as one level, ``dbf``, on sky130hd at 80 MHz, with seven
SRAM macros. The ports and registers are specified in the interface
specification (Hooghly-DBF interface); this document gives the function, the
arithmetic that the reference model and the RTL share, the pipeline, the
memories, the clocking and the floorplan. Section Derivative dbf512 gives what
differs in ``dbf512``, the block for 512 beams a swath.

Data flow
---------

A sample pair enters every cycle. It is written into the segment buffer while
the Doppler estimator accumulates the lag-one conjugate product of A. When a
segment's 256th pair is written, an iterative CORDIC turns the sum into the
segment's phase rate. The buffered segment is then read out at one pair per
cycle through the phase rotator. Each corrected pair goes to the
corrected-beam output and to the detector. The residual phase rate of the
corrected A samples closes the tracking loop. At the end of each segment the
detector emits one detection.

Throughput is one pair per cycle, 80 M pairs/s at 80 MHz. Two swaths of 256
beams at 100 kS/s need 51.2 M pairs/s, so the block has 36% of headroom.

Number formats
--------------

All samples are two's complement. Angles are binary fractions of a turn.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
   * - Input and output sample component
     - 12 bits signed
     - LSB
   * - Phase accumulator
     - 20 bits unsigned, wrapping
     - 2\ :sup:`-20` turn
   * - Increment (phase rate)
     - 19 bits signed, saturating
     - 2\ :sup:`-20` turn per pair
   * - Angle inside every CORDIC
     - 20 bits, wrapping
     - 2\ :sup:`-20` turn
   * - Detector phase
     - 16 bits signed
     - 2\ :sup:`-16` turn
   * - Vectoring magnitude
     - 15 bits unsigned
     - see below

The increment covers a quarter turn per pair either way, which is 90 degrees
per sample. ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity. ``sat19(v)`` clamps v to [-2\ :sup:`18`, 2\ :sup:`18`-1]. ``sat12``
clamps to [-2047, 2047], which is symmetric on purpose.

CORDIC arithmetic
-----------------

N is the micro-rotation count, the parameter ``CORDIC_STEPS`` of the top level
(10 to 12, default 12; 13 and 14 give L = 16, beyond the loop limit). Every
CORDIC in the block uses the angle table

    a\ :sub:`i` = round(atan(2\ :sup:`-i`) / 2π · 2\ :sup:`20`), i = 0 .. 13:
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81,
    41, 20.

Vectoring mode
~~~~~~~~~~~~~~

Vectoring mode finds the angle and magnitude of a vector (x, y).

1. If x and y are both zero, the angle is 0 and the magnitude is 0.
2. Fold: if x < 0, then x = -x, y = -y and z = 2\ :sup:`19` (half a turn).
   Otherwise z = 0.
3. For i = 0 to N-1: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i),
   z' = z + a\ :sub:`i`; otherwise x' = x - (y >>> i), y' = y + (x >>> i),
   z' = z - a\ :sub:`i`. Both updates use the old x and y.
4. The angle is z, taken as 20 bits signed. The magnitude is the final x,
   which is K\ :sub:`N` times the length of the vector.

The gain K\ :sub:`N` is 1.64676 for every N from 10 to 14 (to six digits).

Three vectoring CORDICs are in the block:

.. list-table::
   :header-rows: 1

   * - Use
     - Input x, y
     - Internal width
     - Outputs
   * - Doppler estimate (iterative)
     - Re S, Im S, 33 bits
     - 35 bits
     - est = z, 20 bits signed
   * - Residual (pipelined)
     - Re p >>> 6, Im p >>> 6, 20 bits
     - 22 bits
     - ε = z, 20 bits signed; m = x >>> 5, 15 bits
   * - Detector (pipelined)
     - Re P >>> 5, Im P >>> 5, 20 bits
     - 22 bits
     - φ = z >>> 4, 16 bits signed; m = x >>> 4, 15 bits

The input bounds below keep every intermediate value inside the internal
width, so no value wraps.

Rotation mode
~~~~~~~~~~~~~

Pair j is rotated by minus its phase φ\ :sub:`j` (20 bits). A and B take the same
rotation, which shares one angle path.

1. Quadrant: q = ((φ + 2\ :sup:`17`) >> 18) mod 4 and r = φ - q·2\ :sup:`18`,
   taken as 20 bits signed, so r lies in [-2\ :sup:`17`, 2\ :sup:`17`).
2. Each component is scaled to x = I·4, y = Q·4 (two fraction bits), and
   pre-rotated by -q quarter turns: q = 0 gives (x, y), 1 gives (y, -x),
   2 gives (-x, -y), 3 gives (-y, x).
3. For i = 0 to N-1: if r >= 0, then x' = x + (y >>> i), y' = y - (x >>> i),
   r' = r - a\ :sub:`i`; otherwise x' = x - (y >>> i), y' = y + (x >>> i),
   r' = r + a\ :sub:`i`. The directions depend on r alone.
4. The result (x, y) has 16 bits signed: 14 integer bits and 2 fraction bits.
   Its length is K\ :sub:`N` times the input's.

From the result the block forms three values for each component v:

- the loop tap, ``tap(v) = (v + 2) >>> 2``, 14 bits signed, before gain
  correction, because the residual angle does not depend on the CORDIC gain;
- the gain-corrected value, ``gc(v) = (v·2487 + 2^13) >>> 14``, 13 bits signed,
  where 2487 = round(4096 / K\ :sub:`N`) for every N from 10 to 14;
- the output value, ``sat12(gc(v))``.

A full-scale pair at 45 degrees has a length of 2896. Inside the CORDIC it
reaches 2896 · 1.6468 = 4769, which needs the 14 integer bits. After gain
correction it needs 13 bits, and the output saturates it to ±2047. The detector
takes the unsaturated 13-bit values.

Doppler estimator
-----------------

For the pairs k = 0 .. 255 of a segment with A samples A\ :sub:`k`, the estimator
forms

    S = Σ\ :sub:`k=1..255` A\ :sub:`k`·conj(A\ :sub:`k-1`) + c · A\ :sub:`0`·conj(A\ :sub:`prev`)

where A\ :sub:`prev` is the last A sample of the beam's previous segment, read
from ``u_send_ram``, and c is 1 when the segment has a predecessor and 0 when it
has not. A·conj(B) is (I\ :sub:`a`\ I\ :sub:`b` + Q\ :sub:`a`\ Q\ :sub:`b`) + j
(Q\ :sub:`a`\ I\ :sub:`b` - I\ :sub:`a`\ Q\ :sub:`b`). Each product is at most
2·2048\ :sup:`2` = 2\ :sup:`23`, so 256 of them reach 2\ :sup:`31` and S is held in
33 bits signed, which cannot overflow. The iterative vectoring CORDIC, one
micro-rotation a cycle, gives est, the segment's phase rate in 2\ :sup:`-20`
turn per pair.

A segment has a predecessor when its segment number is not 0 and equals the
stored segment number plus 1 (modulo 256). The stored number and sample are
those of the last complete segment with the same swath and beam. After a beam
reset the clear sweep stores segment 255 and a zero sample, so the first
segment of every beam has no predecessor.

Tracking loop
-------------

Segment start
~~~~~~~~~~~~~

The tracking state of a beam is valid when its stored valid bit is 1 and the
segment has a predecessor. The loop is seeded, with φ\ :sub:`0` = 0 and
inc\ :sub:`0` = sat19(est), when the state is not valid or when
\|est - inc\ :sub:`stored`\| is greater than the re-seed threshold (both as
signed values, the difference in 21 bits). Otherwise the stored state carries
over: φ\ :sub:`0` = phase\ :sub:`stored` · 2\ :sup:`8` and inc\ :sub:`0` =
inc\ :sub:`stored`. Every seeded segment counts in the RESEEDS counter.

Pairs of a segment
~~~~~~~~~~~~~~~~~~

For the pairs j = 0 .. 255 of a segment:

    φ\ :sub:`j+1` = (φ\ :sub:`j` + inc\ :sub:`j`) mod 2\ :sup:`20`

    inc\ :sub:`j` = sat19(inc\ :sub:`j-1` + c\ :sub:`j-D`) for j >= 1

where c\ :sub:`k` is the correction from pair k and c\ :sub:`k` = 0 for k < 1.
D is the loop delay in pairs, D = L + 1, where L is the loop latency in cycles
(below). Pair j is rotated by -φ\ :sub:`j`. The corrected A taps of pairs k-1 and
k give

    p\ :sub:`k` = tap(A'\ :sub:`k`) · conj(tap(A'\ :sub:`k-1`)),  k = 1 .. 255

and the residual CORDIC gives ε\ :sub:`k` and m\ :sub:`k` from p\ :sub:`k` >>> 6.
The correction is

    c\ :sub:`k` = 0 when m\ :sub:`k` < loop threshold, otherwise
    c\ :sub:`k` = (ε\ :sub:`k`·mant + round) >>> shift, with round = 2\ :sup:`shift-1` for
    shift > 0 and 0 for shift = 0.

Pair 0 has no predecessor and gives no correction, so c\ :sub:`0` = 0. The
magnitude threshold keeps pairs that carry only noise from steering the
increment: without it, 244 noise corrections random-walk the increment by about
g·π/√3 a pair.

Segment end
~~~~~~~~~~~

The stored state after the segment is phase\ :sub:`stored` = φ\ :sub:`256` >> 8
(12 bits) and inc\ :sub:`stored` = inc\ :sub:`255+D`, continuing the recurrence
above with the phase frozen, so every one of the 255 corrections reaches the
stored state whatever gap follows the segment. The hardware does this with a
retiring register: when the segment's last pair has entered the rotator, the
outgoing phase and increment move to the retiring register, which takes the
segment's remaining corrections and is written to ``u_trk_ram`` when the last
one lands.

Loop latency
~~~~~~~~~~~~

The loop latency L counts cycles from the edge at which a pair and its phase
enter the rotator to the edge at which the pair's correction is added to the
increment. Pair j's phase is the phase register's value when the pair enters;
at that edge the phase register becomes φ\ :sub:`j` + inc\ :sub:`j`, where
inc\ :sub:`j` is the increment register's value at that edge. Hence D = L + 1.

.. list-table::
   :header-rows: 1

   * - Step
     - N = 10
     - N = 11
     - N = 12
     - N = 13
     - N = 14
   * - Rotation CORDIC: pre-rotation stage, then three micro-rotations a stage
     - 5
     - 5
     - 5
     - 6
     - 6
   * - Conjugate product of successive A taps: multiply, then sum
     - 2
     - 2
     - 2
     - 2
     - 2
   * - Vectoring CORDIC: fold with the first two micro-rotations, then two a stage
     - 5
     - 6
     - 6
     - 7
     - 7
   * - Gated, scaled correction added to the increment
     - 1
     - 1
     - 1
     - 1
     - 1
   * - L (limit 15)
     - 13
     - 14
     - 14
     - 16
     - 16

L = 1 + ceil(N/3) + 2 + ceil(N/2) + 1. The rotation CORDIC's directions depend
on the phase alone, so its angle path runs one stage ahead of the data and the
data path holds only adds, three a stage. A vectoring micro-rotation takes its
direction from the previous sum, so only two fit a stage. The loop limit of 15
cycles therefore allows N up to 12. N = 12 gives L = 14 and D = 15.

The whole drain side is one stall domain, so within a segment pairs enter on
consecutive enabled cycles and the loop delay in pairs is D = L + 1 whatever
the back-pressure.

Detector
--------

For each corrected pair the detector forms P = gc(A')·conj(gc(B')), and its
CORDIC gives the phase φ\ :sub:`k` (16 bits) and the magnitude m\ :sub:`k` (15
bits). A full-scale pair that is not rotated, such as pair 0 of a seeded
segment with A = B = -2048 - j2048, gives Re P = 2\ :sup:`23` exactly, so P is
scaled by 2\ :sup:`-5` into the CORDIC's 20 bits. The magnitude keeps the
scale K·\|P\|/512.

A crossing lies between pairs k-1 and k when

- both \|φ\ :sub:`k-1`\| and \|φ\ :sub:`k`\| are below 2\ :sup:`14` (a quarter turn),
- (φ\ :sub:`k-1` < 0) differs from (φ\ :sub:`k` < 0),
- the segment number lies inside the swath's gate (first <= segment <= last), and
- pair k-1 exists: for k = 0 it is the stored last pair of the beam's previous
  segment, used only when its stored valid bit is 1 and the segment has a
  predecessor.

Its summed magnitude is s = m\ :sub:`k-1` + m\ :sub:`k` (16 bits). The detector
keeps the crossing with the largest s among those with s greater than the
detection threshold. On a tie the earlier crossing stays.

At segment end, with w\ :sub:`a` = m\ :sub:`k-1`·\|φ\ :sub:`k-1`\| and
w\ :sub:`b` = m\ :sub:`k`·\|φ\ :sub:`k`\|, an iterative multiplier and divider
place the crossing where the amplitude-weighted phase crosses zero:

    q = floor(256·w\ :sub:`a` / (w\ :sub:`a` + w\ :sub:`b`)), or 0 when w\ :sub:`a` + w\ :sub:`b` = 0

    range = 256·(k - 1) + q, 17 bits signed, in 1/256 of a pair

A crossing between the previous segment's last pair and pair 0 has a range
from -256 to 0: its integer part is -1, counted from pair 0 of the tagged
segment. The detection carries found = 1, the range and the amplitude s. A
segment with no crossing gives a detection with found = 0 and range and
amplitude 0. The detector then stores φ\ :sub:`255`, m\ :sub:`255` and a valid bit
for the beam's next segment.

Segment framing
---------------

A segment is 256 consecutive accepted pairs with the same tag (swath, beam,
segment). The block counts pairs from the first pair after reset or after the
previous segment ended. A pair whose tag differs from the current segment's
before its 256th pair discards the partial segment (its buffer space and its
estimator sum) and starts a new segment. Each discard counts in the DISCARDS
counter. After 256 pairs the next pair always starts a new segment, even with
the same tag. A beam reset in mid-segment therefore costs the rest of that
segment and nothing more: the source's next pairs carry the old tag until the
next segment, and are discarded when the tag changes.

A partial segment is held until it completes or is discarded. The block does
not flush it when the input stops.

Segment buffer
--------------

The buffer is 256 words of four macros, ``u_segbuf_ram0`` to ``u_segbuf_ram3``,
read and written in lockstep on port 0. A word holds two pairs. A segment
occupies 128 words and starts on a word boundary.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits 23:12
     - Bits 11:0
   * - ``u_segbuf_ram0``
     - A I of the even pair
     - A Q of the even pair
   * - ``u_segbuf_ram1``
     - B I of the even pair
     - B Q of the even pair
   * - ``u_segbuf_ram2``
     - A I of the odd pair
     - A Q of the odd pair
   * - ``u_segbuf_ram3``
     - B I of the odd pair
     - B Q of the odd pair

Bits 31:24 are written as 0. Cycles alternate between write slots and read
slots, so port 0 alone carries one pair per cycle each way. The input side packs
an even and an odd pair into a word and writes it in the next write slot. A
segment is released to the drain when its last pair is written and its estimate
is ready. The buffer holds two segments, so ``in_ready`` falls when 512 pairs
are held, counting the input register. At full rate about 275 pairs are held.

Read data leaves a macro after the falling edge, so it goes straight into
capture registers at the macros' pins, which have half a cycle for the path. The
capture registers load every cycle, outside the stall enable, and feed a
two-word skid buffer. A read is issued only when the skid buffer has room for
it and for every read in flight, so a stall never loses read data.

Beam state
----------

Three 512 x 32 memories hold each beam's state, indexed by {swath, beam}.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - ``u_trk_ram``
     - 31
     - valid
   * -
     - 30:19
     - phase, φ\ :sub:`256` >> 8
   * -
     - 18:0
     - increment, signed
   * - ``u_dst_ram``
     - 31
     - valid
   * -
     - 30:16
     - m\ :sub:`255`
   * -
     - 15:0
     - φ\ :sub:`255`, signed
   * - ``u_send_ram``
     - 31:24
     - segment number
   * -
     - 23:12
     - A I of pair 255
   * -
     - 11:0
     - A Q of pair 255

``u_send_ram`` belongs to the input side: the estimator reads it at a segment's
first pair and writes it when the segment completes. A register of the last
write forwards the data when the next segment has the same index.

``u_trk_ram`` and ``u_dst_ram`` belong to the drain side. Both are read before
a segment starts draining and written when it ends. A segment whose index is
still waiting for its write-back waits for the write. In the normal order the
swaths alternate, so this never stalls. When a write and a read want port 0 in
one cycle, the write goes first and the read follows in the next cycle.

After a beam reset the clear sweep writes every index of the three memories in
512 cycles: invalid tracking and detector state, and segment 255 with a zero
sample. Port 1 of every macro is tied off, with its clock pin tied low.

Configuration
-------------

The registers of the interface specification form one configuration set of 89
bits. Software changes the set by writing registers and then COMMIT. Each
segment is processed with one set, taken when the segment's first pair is
accepted, whatever is in flight. Each unit loads that segment's values when the
segment's first pair reaches it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``beam_clk``
     - 12.5 ns (80 MHz)
     - 50 ns
     - everything but the AHB-Lite slave
   * - ``fabric_clk``
     - 20 ns (50 MHz)
     - 50 ns
     - AHB-Lite slave, register file, committed set

The clocks are asynchronous in both modes. In ``shift`` mode ``scan_mode`` and
``scan_en`` are held at 1 and both clocks run at 20 MHz.

``beam_rst_n`` is asynchronous and is released through ``reset_sync``, a
two-stage synchroniser. ``fabric_rst_n`` is HRESETn, released synchronously to
``fabric_clk``, and is used directly: its release is timed as an input with the
AHB-Lite budget, and recovery and removal are checked at every fabric register.
In ``scan_mode`` both internal resets come straight from their pins.

Crossings
~~~~~~~~~

Two four-phase handshakes cross between the domains. The configuration crossing
carries the committed set from the fabric to the beam domain. The status
crossing carries a snapshot of the four counters from the beam to the fabric
domain, and repeats whenever it is idle. In each, the sender's holding register
is not cleared by the sender's reset, and loads only while the sender's request
is low, the synchronised acknowledge is low, and a settle count of four cycles
after the sender's reset has run out. The receiver captures on the rising edge
of its synchronised request, then raises its acknowledge. Each side returns its
own level to zero after a reset, so the handshake recovers from a reset on
either side, and a reset on the sending side never changes the data under the
receiver's capture edge.

The fabric side keeps the last committed set in the holding register. After a
beam reset the beam domain has no configuration and asks for it with a level
that crosses through a synchroniser. The fabric side then sends the holding
register again without reloading it, so the beam domain resumes with the last
committed set, never with registers that were written but not committed. A
commit that arrives while a transfer is busy stays pending and is sent when the
handshake is idle. A second commit before then replaces the pending one, and
from release 1.4 sets the commit replaced flag (see Status counters).

Status counters
~~~~~~~~~~~~~~~

The beam domain keeps four 16-bit counters, which a beam reset clears and the
status crossing copies to the fabric domain as one snapshot. SEGMENTS counts
each segment whose detection has been queued, DISCARDS each partial segment
that a tag change discards, RESEEDS each segment that seeded the tracking loop,
and DETECTIONS each detection with found = 1. SEGMENTS, RESEEDS and DETECTIONS
count modulo 2\ :sup:`16`, since software takes rates from the differences of
two readings. From release 1.1, DISCARDS saturates: it stops at 0xFFFF and
holds there, whatever further discards come, until a beam reset clears it, so
that a long run of faults upstream never reads as few or none. In release 1.0
DISCARDS wraps modulo 2\ :sup:`16` like the others.

A fabric reset clears the snapshot, and a beam reset leaves it as it was: reads
during a beam reset and just after it return the last snapshot, until the
crossing, which restarts a settle count of four beam cycles after the release,
brings the cleared counters across.

Commit replaced flag
~~~~~~~~~~~~~~~~~~~~

From release 1.4, STATUS bit 2 tells software that a commit replaced a set
that was still pending, so that the lost set does not go without trace. The
flag is a fabric-domain register. It is set when a COMMIT write (a write of 1
to COMMIT bit 0) finds STATUS bit 0 set. It stays set until software writes 1
to STATUS bit 2 (STATUS is RW1C for that bit alone; writes to bits 0 and 1 do
nothing), and a fabric reset clears it. A beam reset leaves it, since it is
fabric state.

The flag reads STATUS bit 0 as it stands in the COMMIT's data phase. In the one
cycle in which the pending set is loaded into the holding register, bit 0 is
still set, so a COMMIT in that cycle sets the flag although the older set is
sent. The flag then reports a replacement that did not happen. Software that
must tell the two apart reads STATUS bit 0 as 0 before it writes COMMIT. An
exact rule, which leaves the flag clear in that cycle, maps onto 22 spares with
three OAI gates, and the third free OAI spare lies 467 um from its logic,
beyond the spares' distance bound, so release 1.4 keeps the plain rule. After a
fabric reset the defaults are pending until the settle count of four fabric
cycles has run out and they are loaded in the fifth, so a COMMIT whose data
phase falls in any of the first five cycles after the release sets the flag.
``dbf512`` takes the exact rule (section Exact commit replaced flag).

Like the configuration registers, a read of STATUS returns bit 2 as it will be
after the write in the same cycle, so a read in the transfer that follows a
COMMIT or a clear shows its effect. A set and a clear never come in one cycle,
since each is a write to its own register and the slave takes one write a
cycle. In consecutive transfers the later write wins: a COMMIT after a clear
leaves the flag set, a clear after a COMMIT leaves it clear. In release 1.0 to
1.3, STATUS bit 2 reads 0 and a write to STATUS does nothing.

From release 1.5, the register file also takes a COMMIT in the read's cycle
into STATUS bit 0, so the read in the transfer that follows a COMMIT shows the
set pending. The read data is registered at the same edge that sets the
pending flag, so without that term the read would show bit 0 as it stood
before the COMMIT, as releases 1.0 to 1.4 do.

Block identifier
~~~~~~~~~~~~~~~~

ID reads 0x0DBF in bits 31:16. Bits 15:8 count the metal revisions made on
release 1.3's base layers, and bits 7:0 hold the base-layer revision, which is
1 in every release so far. Releases 1.0 to 1.3 read 0x0DBF0001, since the rule
dates from release 1.4; release 1.1's change to DISCARDS left the ID as it was.
Release 1.4, the first metal revision, reads 0x0DBF0101, and release 1.5, the
second, reads 0x0DBF0201. Each later metal
revision on the same base layers adds 1 to bits 15:8, and a release with new
base layers and a changed register map adds 1 to bits 7:0 and sets bits 15:8
to 0, so software can tell release 1.4 and every later revision from the ones
before it. ``dbf512`` has a code of its own (section Registers and
identifier).

Scan and clock gating
---------------------

Full scan uses eight chains. Chains 0 to 6 hold the beam domain and chain 7 the
fabric domain, so no chain crosses domains, and no chain ends on a
synchroniser's first stage. Clock gates with a test enable are instantiated
through ``clock_gate`` (the kit's ``sdlclkp``) for the drain pipeline's stall
enable, the iterative CORDIC and divider, and the configuration registers. In
shift mode the test enable holds every gate open.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``dbf_input``
     - input register, tag compare, segment framing and discard
   * - ``dbf_doppler``
     - lag-one product of A, 33-bit accumulator, iterative vectoring CORDIC,
       ``u_send_ram``
   * - ``dbf_segbuf``
     - write packing, segment descriptors, read scheduling, capture registers,
       skid buffer and serialiser
   * - ``dbf_state``
     - ``u_trk_ram`` and ``u_dst_ram`` access, clear sweep, same-index
       interlock, start values of each segment
   * - ``dbf_rotator``
     - phase accumulator and increment, retiring register, dual-path rotation
       CORDIC, gain correction, saturation
   * - ``dbf_residual``
     - conjugate product of successive A taps, pipelined vectoring CORDIC,
       gated loop gain
   * - ``dbf_vector_cordic``
     - pipelined vectoring CORDIC, shared by the residual and the detector
   * - ``dbf_detector``
     - conjugate product A times conjugate B, pipelined vectoring CORDIC,
       crossing search, iterative multiplier and divider
   * - ``dbf_output``
     - output registers, detection queue, stall enable
   * - ``dbf_ahb``, ``dbf_regs``, ``dbf_cdc``
     - AHB-Lite slave, register file, crossings and status counters
   * - wrappers
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``

The drain side is one stall domain. One enable, driven from registers in
``dbf_output``, advances it when both output stages have room. Between segments
bubbles may enter, which flushes the last segment when the input stops.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Signals are named as below in the RTL. Every drain-side stream moves on a cycle
in which ``drain_en`` is 1. A per-segment field is valid from the cycle the
segment's first pair is presented until the next first pair is presented, and
each unit latches it when the first pair reaches it.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ``dbf_segbuf`` to ``dbf_rotator``
     - ``dr_valid``, ``dr_first``, ``dr_last``, ``dr_index[7:0]``,
       ``dr_data[47:0]``; per segment ``dr_tag[16:0]`` ({swath, beam,
       segment}), ``dr_phase0[19:0]``, ``dr_inc0[18:0]``,
       ``dr_loop_shift[3:0]``, ``dr_loop_mant[2:0]``,
       ``dr_loop_thr[14:0]``, ``dr_det_thr[15:0]``, ``dr_gate_open``,
       ``dr_prev_valid``, ``dr_prev_phase[15:0]``, ``dr_prev_mag[14:0]``
   * - ``dbf_rotator`` to ``dbf_residual``
     - ``rs_valid``, ``rs_first``, ``rs_last``, ``rs_seg_id``,
       ``rs_ai[13:0]``, ``rs_aq[13:0]``; per segment ``rs_loop_shift``,
       ``rs_loop_mant``, ``rs_loop_thr``
   * - ``dbf_residual`` to ``dbf_rotator``
     - ``corr_valid``, ``corr_last``, ``corr_seg_id``, ``corr[22:0]``
       (signed c\ :sub:`k`, added at the edge that ends the loop)
   * - ``dbf_rotator`` to ``dbf_detector`` and ``dbf_output``
     - ``rc_valid``, ``rc_first``, ``rc_last``, ``rc_index[7:0]``,
       ``rc_ai[12:0]``, ``rc_aq[12:0]``, ``rc_bi[12:0]``, ``rc_bq[12:0]``
       (gain-corrected), ``rc_data[47:0]`` (saturated), ``rc_tag[16:0]``; per
       segment ``rc_det_thr``, ``rc_gate_open``, ``rc_prev_valid``,
       ``rc_prev_phase``, ``rc_prev_mag``
   * - ``dbf_rotator`` to ``dbf_state``
     - ``trk_wr_valid``, ``trk_wr_index[8:0]``, ``trk_wr_data[31:0]``
   * - ``dbf_detector`` to ``dbf_state``
     - ``dst_wr_valid``, ``dst_wr_index[8:0]``, ``dst_wr_data[31:0]``
   * - ``dbf_detector`` to ``dbf_output``
     - ``det_push``, ``det_word[63:0]``, ``det_busy``
   * - ``dbf_output`` to all drain units
     - ``drain_en``

``dr_valid`` with ``dr_first`` starts a segment, and the next 255 enabled
cycles carry its other pairs, with no bubble inside a segment. ``rs_seg_id`` and
``corr_seg_id`` toggle from one segment to the next, so a correction that lands
after the next segment has started goes to the retiring register. The
write-back ports of ``dbf_state`` accept a write in every cycle.

Timing budget
-------------

Of the 12.5 ns period, 0.375 ns is uncertainty (3%), about 0.5 ns is the 5%
derate, and clock-to-output, setup and the scan multiplexer take about 1 ns.
About 10.5 ns remains for logic. A 16-bit add at the slow corner takes about
2.5 ns, and a vectoring micro-rotation with its direction fan-out about 3.5 ns.
Two vectoring micro-rotations, three rotation adds and the conjugate product's
multiply stage are the expected critical paths. The segment-buffer read path
has half a period less the macro's access time, about 4.9 ns.

Port budgets count from the mean clock arrival at the registers. The ports are
registered on both sides, so each budget leaves the logic a whole register
stage: 12.5 - 4.5 = 8 ns on the beam input, 6.5 and 7 ns on the two outputs,
11 ns in and 12 ns out on AHB-Lite.

Stage margins
-------------

Each stage of the flow repairs setup until every endpoint has its stage's
margin in hand. A margin must cover what the endpoints lose from that stage to
sign-off, and 95% of the endpoints must land at sign-off within their stage's
margin. The loss of an endpoint is its slack at the stage less its slack at
sign-off, in the ``func`` mode at the slow corner. The bar is judged on every
endpoint that the stage and sign-off both time, as this requirement names
them. Endpoints within a tenth of the period at sign-off are reported apart,
because they show where a miss would come from, but they are too few (61 to
75) to carry a 95% figure. Synthesis times only register and output
endpoints, and reports its slack after its own margin, which is added back.

Each margin is set at or above the 95th percentile of its stage's loss in the
routed run, rounded up to 0.05 ns. The loss at placement has three parts, the
clock tree, routing and changes in the logic after placement. Over every
endpoint of run R5 the mean loss of 0.18 ns splits into 0.11 ns from
propagated clocks (skew, and the 5% derates on the clock paths below their
common point), 0.07 ns from the clock tree stage to sign-off (routed wires
against estimates) and 0.003 ns from repair and legalisation. The worst 5% of
endpoints lose 0.60 ns, of which routing takes 0.32 ns and the clock tree
0.20 ns. Before setup repair at the clock tree stage was kept from sizing down
and removing buffers, that stage spent the slack that placement had kept above
its own margin for area, so a larger placement margin raised the placement
loss by the same amount. Synthesis times wires by fanout, leaves the buffer
trees of wide enables to layout and knows nothing of the macros' places, so its
loss is largest on enables and on paths to the SRAMs that have slack to spare.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - 95th percentile of the loss (ns)
     - Endpoints within the margin
   * - Synthesis
     - 1.60
     - 1.436
     - 96.3% of 8,425
   * - Placement
     - 0.65
     - 0.498
     - 99.3% of 14,013
   * - Clock tree
     - 0.35
     - 0.288
     - 97.5% of 14,013

The figures are from run R5 (``make margins``). Routing repairs on global
routes with a margin of 0.2 ns and the ECO stage on the routed extraction with
0.05 ns, and both repair hold to 0.15 ns and 0.05 ns.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2,518 by 1,679 um (1.5:1, 4.228 mm2), fixed at RTL freeze
   * - Macro area
     - 4 x 479.78 x 397.50 + 3 x 683.10 x 416.54 = 1.617 mm2
   * - Cells and taps
     - about 0.41 mm2 after scan, the clock tree and repair, 48% utilisation
       with the macros
   * - North row, 15 to 22 um below the north core edge
     - ``u_segbuf_ram0``, ``u_segbuf_ram1``, ``u_trk_ram``, ``u_dst_ram``,
       orientation N (R0), port-0 pins facing the band
   * - South row, 15 to 22 um above the south core edge
     - ``u_segbuf_ram2``, ``u_segbuf_ram3``, ``u_send_ram``, orientation FS
       (MX), port-0 pins facing the band
   * - Channels between macros and at row ends
     - at least 35 um, no cells (38.4 um as placed)
   * - Outer strips
     - between each row and its core edge, no cells; they carry the tie-off
       nets to the port-1 pins

The north row spreads its four macros evenly, so the row ends and the three
channels share the spare width of 2,518 - 2 x 479.78 - 2 x 683.10 = 192.2 um,
38.4 um each. The south row's macros stand under the first three north ones.
A channel carries only the port-1 tie-offs of the macros beside it, at most
one met4 strap pair of the grid and, in the south channel west of
``u_send_ram``, the two clock roots. About 25 nets at the met2 and met3 pitch
and a strap pair need under 25 um, so 35 um is the smallest channel that the
floorplan check accepts. Each row's outer edge is put at the first height of
0.8 um above a multiple of 6.9 um that leaves at least 15 um to the core edge,
where macros of this kind have routed cleanly.

The macros stay in two rows with the segment buffer at the west end. The
input pins are on the west edge, and the buffer's write side and capture
registers lie between the four segment-buffer macros. The beam-state macros
``u_trk_ram`` and ``u_dst_ram`` sit north of the rotator, residual loop and
detector, which read and write them, and ``u_send_ram`` sits south of the
rotator. A single row of seven macros would not fit the core width, and moving
a beam-state macro into the south row would leave no corner for the AHB-Lite
slave and the south pins.

Data flows from west to east through a band about 800 um high between the
rows. The rotator and residual loop follow the segment buffer in the middle,
the detector and output stages lie at the east end next to the ``cb_*`` and
``det_*`` pins, and the south-east corner holds the AHB-Lite slave, the
register file and every south pin. The clock root lies on the south edge. The
placed layout follows that order from west to east without region
constraints. The west end of the band is sparsely used, because the input and
segment-buffer logic is small (about 43,000 um2) beside the rotator, residual
loop and detector (about 210,000 um2), which cluster in the middle and east.

Each macro's port-0 pins lie on its lower edge (and ``csb0``, ``web0`` and, on
the larger macro, ``clk0`` low on its west edge), and its port-1 pins on its
upper edge. The north row stands upright (N), so its port-0 pins face south
into the band. The south row is flipped (FS), so its port-0 pins face north.

Spare cells
~~~~~~~~~~~

From release 1.3 the layout holds clusters of spare cells, so that a later fix
can be made by changing metal and vias alone. Each cluster holds the gates that
fixes of this block's control and datapath logic most often need, one
flip-flop and the tie cell that holds their inputs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - In a cluster
     - Use in a fix
   * - ``nand2``
     - ``nand2_2``
     - 3
     - enables, decodes and counter terms
   * - ``nor2``
     - ``nor2_2``
     - 3
     - the same, in the other polarity
   * - ``inv``
     - ``inv_2``
     - 2
     - polarity changes
   * - ``aoi21``
     - ``a21oi_2``
     - 1
     - select and hold terms of state logic
   * - ``oai21``
     - ``o21ai_2``
     - 1
     - the same, in the other polarity
   * - ``xor2``
     - ``xor2_2``
     - 1
     - comparators, parity and counter bits
   * - ``mux2``
     - ``mux2_2``
     - 1
     - data selects and bypasses
   * - ``buffer``
     - ``buf_8``
     - 1
     - long or heavily loaded nets
   * - ``flop``
     - ``dfrtp_1``
     - 1
     - added state, with the asynchronous active-low reset of the design's
       registers
   * - tie
     - ``conb_1``
     - 1
     - holds every spare input low

The gates have drive 2, so that a spare can drive a net to logic a few hundred
microns away. Release 1.1's change, the largest made so far, took 39 gates,
of which 17 were two-input NAND and NOR gates (two with an inverted input) and
6 were XOR or XNOR gates, so two-input NAND and NOR gates take the largest
share of a cluster.

The bound on the distance from any flip-flop to the nearest spare of each
master follows from the wire that a fix can afford. A fix that uses a spare
routes a signal from the logic near a flip-flop to the spare and back, two
wires of the flip-flop's distance d each. The added wire may take 1.25 ns at
the slow corner, a tenth of the period. That leaves every endpoint whose slack
in release 1.1 is 1.5 ns or more (98.9% of them) at least 0.25 ns for the
spare gate itself. Each wire is driven by a gate of drive 2. At the slow corner such
a gate's delay rises by 5 to 13.5 ps for every fF of load, 9.6 on average over
the mix's gates at their slower edge. The routed wire has 0.158 fF/um (met3,
the largest of met2 to met4 in the fitted layer RC) and 1.67 ohm/um (met2).
The two wires then cost 2 x 9.6 kOhm x 0.158 fF/um x d plus 2 x 1/2 x 1.67
ohm/um x 0.144 fF/um x d^2, which reaches 1.25 ns at d = 399 um. The bound
is 400 um, measured as the Manhattan distance between cell centres. The input
load of a spare (2 to 5 fF) adds under 0.05 ns and is left in the rounding.

The bound holds delay, not the transition limit. Release 1.4, the first fix
on the spares, kept at least 3.45 ns at ss on every path through a spare,
but the NOR, AOI and OAI spares drive about 17 kOhm on their rising edge, and
a branch of 300 to 400 um from one of them, or from a weak cell of the
layout that the fix taps, reached up to 2.6 ns of slew against the limit of
1.2 ns. A fix therefore keeps such branches short, or drives them from a NAND,
inverter or buffer spare, which the metal ECO's binding does by a slew
estimate (flow library guide, section Metal ECO).

The clusters stand on a square grid of 320 um over the core. Each grid tile
that holds at least 100 logic cells gets one cluster, placed at the centre of
its logic cells, so the clusters follow the logic and leave the empty corners
beside the macros alone. At 320 um the tile's logic lies within about 320 um
of its centre, under the bound with room for the centre's shift towards dense
logic. The grid gives 22 clusters, which hold 308 spares and 22 tie cells,
330 cells in all. That is 0.92% of the 35,920 cells placed in release 1.1 (taps
and fill aside), the usual order of about 1%, and follows from the bound, the
pitch and the contents rather than from a chosen share. A larger pitch would
put flip-flops beyond the bound, and a smaller one would add clusters that no
flip-flop needs for the bound.

Spares are named ``spare_NN_KIND_I``, where ``NN`` is the cluster's number
from ``00``, ``KIND`` the kind above and ``I`` the spare's index within its
kind. The tie cell is ``spare_NN_tie`` and its low output drives the net
``spare_NN_tie_low``. A fix finds the nearest free spare of a kind by a query
for ``spare_*_KIND_*`` sorted by distance, taking the first whose output pin
is on no net. Every spare has ``dont_touch`` set in the database, so that no
repair sizes, moves or removes it.

Every input of every spare, the flip-flop's clock, data and reset included,
is tied to its cluster's low net, and every output is left open. The spare
flip-flops' clock pins are tied rather than hung on leaves of the clock tree.
A flip-flop on a leaf would load that leaf, change its skew and draw clock
power in every cycle, for state that nothing reads, and it would change the
tree that release 1.1 signed off. A fix that uses a spare flip-flop moves its
clock pin in metal from the tie net to the nearest leaf net of its domain and
times the leaf again. Its reset pin joins the domain's reset net the same way.
The spare flip-flops join no scan chain. They capture only constants, a chain
through them would change the chain lengths and the chain list that the
release's scan patterns follow, and a fix that uses one cannot stitch it into
a chain in metal alone. The scan check lists them as the flip-flops outside
the chains.

Decap fill
~~~~~~~~~~

From release 1.3 the free rows hold decap cells where one fits, and fill cells
only in the rest. Each free interval takes the widest decap that fits, from
``decap_12`` down to ``decap_3``, until less than three sites remain, and fill
cells close it. The sites beside a tie cell or another padded cell stay fill,
as the kit's padding asks. Releases 1.0 and 1.1 keep their fill as signed off.

Power
-----

The grid is met4 (vertical) and met5 (horizontal) straps over met1 rails. The
met5 straps cross the macros and join their met4 supply pins. Signals route on
met1 to met4. The static drop limit is 3% of 1.8 V per rail, 54 mV. Expected
power is 20 to 30 mW of logic and 28 mW for seven macros at 4 mW each, about
30 mA.

RTL freeze
----------

The RTL is frozen at commit 091abf0. Later RTL changes need a reason from a
report, a review or a failing test. A change after release is made as a
functional ECO: the frozen RTL stays as it is, and the change is a patch that
the build applies to a copy (release 1.1's saturating DISCARDS count, see
Status counters). At freeze the routed block (run R2) had
370,630 um2 of cells without taps and fill, and 413,000 um2 with taps, beside
1,616,466 um2 of macros.

The outline follows from that area at 48% utilisation and 1.5:1. Cells, taps
and macros of 2,029,466 um2 at 48% need a core of 4.228 mm2, which at 1.5:1 is
2,518 by 1,679 um. The die adds a pin margin of about 10 um on each side,
rounded up to whole sites and rows. The die area may lie between 4.26 and
4.33 mm2, which holds utilisation between about 47.9% and 48.7% for the frozen
design's area. Synthesis and repair change the routed cell area by a few
percent from run to run, so the routed utilisation is held to that window.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Core
     - 2,518.00
     - 1,679.00
     - 4.228
   * - Die, with 10.12 um (east, west) and 10.88 um (north, south) for pins
     - 2,538.24
     - 1,700.76
     - 4.317

Derivative dbf512
-----------------

``dbf512`` is the back end for sonar heads with 512 beams in each of the two
swaths. It is a second block of the same flow library and kit, with the top
module ``dbf512``, its own block folder and its own locked sign-off limits.
Its function is that of release 1.4 of ``dbf`` in its release 1.0 and that of
release 1.5 from its release 1.1: DISCARDS saturates as from release 1.1, and
STATUS bit 2 holds the commit replaced flag. Everything in
the sections above holds for ``dbf512`` unless a section below changes it.
Apart from the doubled beam count and what follows from it, the one intended
difference in function is the exact rule of the commit replaced flag.

Ports and formats
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``dbf``
     - ``dbf512``
   * - Beams per swath
     - 256
     - 512
   * - ``in_beam``, ``cb_beam``
     - 8 bits
     - 9 bits
   * - Segment tag {swath, beam, segment}
     - 17 bits
     - 18 bits
   * - State index {swath, beam}
     - 9 bits, 512 entries
     - 10 bits, 1,024 entries
   * - Detection word bit 50
     - 0 (reserved)
     - beam bit 8
   * - Reserved detection bits, read as 0
     - 62:50
     - 62:51

The other ports and their clocks, budgets and edges, the resets and modes,
the signal and supply layers, the eight scan chains with the domains apart,
the clock gates and the micro-rotation count N = 12 are those of ``dbf``. In
the internal interfaces, ``dr_tag`` and ``rc_tag`` have 18 bits and
``trk_wr_index`` and ``dst_wr_index`` have 10 bits.

The detection word keeps every field of ``dbf`` in its place, and beam bit 8
takes bit 50, the lowest of the bits that ``dbf`` reserves. Software written
for ``dbf`` that reads the beam from bits 48:41 alone sees it modulo 256, so
software reads ID first (section Registers and identifier of dbf512).

Beam state and banks
~~~~~~~~~~~~~~~~~~~~

Each of the three state memories holds 1,024 words of 32 bits with the fields
of section Beam state. A memory is made of two 512 x 32 macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``), one bank for each swath.

.. list-table::
   :header-rows: 1

   * - State
     - Swath 0
     - Swath 1
   * - Tracking state
     - ``u_trk_ram0``
     - ``u_trk_ram1``
   * - Detector state
     - ``u_dst_ram0``
     - ``u_dst_ram1``
   * - Segment-end sample
     - ``u_send_ram0``
     - ``u_send_ram1``

The segment buffer is that of ``dbf``, ``u_segbuf_ram0`` to
``u_segbuf_ram3`` (``sky130_sram_1kbyte_1rw1r_32x256_8``). The block holds
ten macros against seven in ``dbf``.

Each bank is addressed by the 9-bit beam, and the swath bit selects the bank.
The read data of each bank is captured in registers at that bank's port-0
pins, as in ``dbf``, and the two registered words are multiplexed in the next
cycle by a registered copy of the swath bit. The multiplexer is kept out of
the half-cycle read path on purpose. Placed straight after two banks that
stand side by side, it would need branches of at least 369 um (about 58 fF)
from ``dout0`` pins that may drive 27.56 fF, which about 159 um of wire uses
up. Repair would then put buffers into a path that has only half a cycle,
since the macros give their read data after the falling edge.

The multiplexer does not add a cycle. It stands at the head of the cycle that
``dbf`` already spends on the captured word, so every state read returns its
word in the same cycle as in ``dbf``. A cycle of its own would not have come
out of a lead time, because at full rate there is none. The drain runs
segments back to back, and the tracking and detector read of the next segment
is issued in the cycle in which the previous one is released (cycle F). The
banks capture the words at F+1, the compare stage multiplexes them and
subtracts the seed at F+2, the decide stage follows at F+3, and the segment
starts at F+4, in the same cycle in which the previous segment's last pair
enters the rotator. Only a backed-up drain leaves lead time, about 500 cycles
when the next segment is released 14 cycles after the start of the one before.
The segment-end sample has no lead either. It is read at a segment's first
pair (cycle A), captured at A+1 and multiplexed and used at A+2, as in
``dbf``. A separate stage would therefore have delayed every segment's start
by one cycle. Synthesis gives the multiplexer paths 1.47 ns (into the seed
difference) and 2.82 ns (into the estimator's previous sample) beyond its
1.6 ns margin, and the placed layout of run N2 3.0 ns.

Writes and reads keep the port-0 rules of ``dbf``. When a write and a read
meet on one bank in one cycle, the write is taken first and the read follows
in the next cycle. In the normal order the swaths alternate, so the
write-back of one segment and the start of the next go to different banks and
never meet. When the swaths do not alternate, both go to the same bank, and
the same-index interlock and the write-first rule apply as in ``dbf``. The
interlock compares the 10-bit index. Its result is registered, because the
compare in front of the fetch's fan-out to four macros and the pending entries
missed the cycle in synthesis (-0.61 ns). The registered value is one cycle
old, which is safe because its inputs change only in cycles in which the
fetch is held anyway: a new pending entry keeps the fetch busy for the
following cycles, and the cycle after a segment start is skipped. A fetch that
a write-back of the same index held therefore starts one cycle later than in
``dbf``. An assertion of the state unit checks in every cycle that no fetch
is issued while the unregistered compare finds its index pending.

Clear sweep
~~~~~~~~~~~

After a beam reset the clear sweep takes 512 cycles, as in ``dbf``. It steps
through the 512 beam addresses and writes both banks of each memory in the
same cycle, with the clear values of section Beam state: invalid tracking and
detector state, and segment 255 with a zero sample. ``in_ready`` stays 0
during the sweep.

Rated load
~~~~~~~~~~

Throughput stays one pair per cycle, 80 M pairs/s at 80 MHz. Shared by two
swaths of 512 beams, that allows up to 78.1 kS/s per beam. The rated load is
75 kS/s per beam, 76.8 M pairs/s, which leaves 4% of headroom against 36% in
``dbf``.

Registers and identifier
~~~~~~~~~~~~~~~~~~~~~~~~

The register map is that of release 1.4 in release 1.0 and that of release 1.5
from release 1.1, with two differences: the value of ID and the rule of STATUS
bit 2 (next section).

ID reads 0xD512 in bits 31:16, the code of ``dbf512``. Bits 15:8 count the
metal revisions made on the base layers of ``dbf512``, and bits 7:0 hold its
base-layer revision, which starts at 1. The first release reads 0xD5120001,
release 1.1, the first metal revision, reads 0xD5120101, and later releases
count in these two fields by the rule of section Block identifier. Software tells the two blocks apart by bits 31:16, which decide
the width of the beam index and the meaning of detection bit 50. A code of its
own is needed because the rule of ``dbf`` fixes bits 31:16 at 0x0DBF, and a
derivative under that rule could only read a value of one of the releases of
``dbf``.

Exact commit replaced flag
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dbf512`` sets STATUS bit 2 when a COMMIT write finds STATUS bit 0 set,
except in a load cycle, the cycle in which the pending set is loaded into the
holding register. In a load cycle the older set is sent and nothing is
replaced. The flag stays clear, and the COMMIT's set becomes pending as in
release 1.4. Release 1.4 kept the plain rule only because the exact rule found
no third OAI spare within the spares' distance bound (section Commit replaced
flag). A new base layout has no such limit.

This is the one intended difference from release 1.4. A COMMIT whose data
phase falls in a load cycle leaves the flag clear in ``dbf512`` and sets it in
release 1.4. After a fabric reset the defaults are pending until they are
loaded in the fifth fabric cycle, which is a load cycle. With a single COMMIT
after the release, whose data phase comes at the earliest in the second
cycle:

.. list-table::
   :header-rows: 1

   * - Fabric cycle of the COMMIT's data phase
     - STATUS bit 0 in that cycle
     - STATUS bit 2, release 1.4
     - STATUS bit 2, ``dbf512``
   * - 2 to 4
     - 1, defaults pending
     - set
     - set
   * - 5
     - 1, defaults loaded in this cycle
     - set
     - clear
   * - 6
     - 0, nothing pending
     - clear
     - clear

Clearing, resets and reads of the flag behave as in section Commit replaced
flag. With the exact rule the flag never reports a replacement that did not
happen, so software need not read STATUS bit 0 as 0 before it writes COMMIT.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro area
     - 4 x 479.78 x 397.50 + 6 x 683.10 x 416.54 = 2.470 mm2
   * - Cells
     - about 38,000 placed: about 36,400 of logic (``dbf`` placed 35,920
       before its spares) and about 1,560 spare and tie cells
   * - Cells and taps
     - about 0.45 mm2, 48% utilisation with the macros
   * - Core
     - 3,025 by 2,017 um (1.5:1, 6.101 mm2)
   * - Die
     - 3,045.24 by 2,038.76 um, 6.209 mm2

The logic grows by the capture registers and multiplexers of the second banks,
the registered interlock and the wider index. The first synthesis with N = 12
gave 33,534 cells, of them 5,765 registers, against 32,883 for ``dbf``, so the
micro-rotation count stays at 12. The placed layout of run N5 holds 37,951
cells, of which 36,393 are logic, repair and clock cells and 1,558 are spare
and tie cells, and the routed layout 38,638. The plan's figure of about 36,500
with the spares assumed a spare share like that of ``dbf`` (330 cells). The
slew-derived bound of section Spare cells and decaps of dbf512 needs about
4.7 times as many, and the planned size is corrected to about 38,000 placed
cells. The logic itself lies within 500 cells of that of ``dbf``. The
closure layout (run C4), synthesized with the margin of 1.85 ns of section
Timing of dbf512, has 33,352 synthesized cells, 37,677 placed and 38,312
routed.

The outline is fixed at the RTL freeze from the measured area by the rule of
section RTL freeze (see section RTL freeze of dbf512).

Floorplan of dbf512
~~~~~~~~~~~~~~~~~~~

Ten macros do not fit two rows in the order of ``dbf``. A north row with the
two upper segment-buffer macros and the four beam-state macros of one kind
would need 2 x 479.78 + 4 x 683.10 + 7 x 38.4 = 3,961 um against a core
width of about 3,015 um. The macros stand as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - North row, 15 to 22 um below the north core edge
     - ``u_trk_ram0``, ``u_trk_ram1``, ``u_dst_ram0``, ``u_dst_ram1``
       (2,732 um of macros), orientation N (R0), port-0 pins facing the band
   * - South row, 15 to 22 um above the south core edge
     - ``u_segbuf_ram2``, ``u_segbuf_ram3``, ``u_send_ram0``,
       ``u_send_ram1`` (2,326 um of macros), orientation FS (MX), port-0
       pins facing the band
   * - West end of the band
     - ``u_segbuf_ram0`` and ``u_segbuf_ram1`` side by side, about 190 um
       above the south row and about 100 um inside the west edge, over
       ``u_segbuf_ram2`` and ``u_segbuf_ram3``, orientation N (R0), port-0
       pins facing south
   * - Channels between macros and at row ends
     - the rules of section Floorplan: at least 35 um, no cells
   * - Band between the rows
     - about 1,150 um high

The channels follow the kit's spacing between SRAMs of 60 um rather than the
plan's 55 um. The north row keeps row ends of 40.02 um (west) and 38.68 um
(east) and shares the rest equally, which gives channels of 71.30 um. The
south row and the segment-buffer pair have channels of 60.26 um, so the
south-east corner is 418.18 um wide, against the plan's 490 um, which is ample
for the AHB-Lite slave, the register file and the crossings (about
17,000 um2 of cells in synthesis). Every macro's top edge lies about 0.8 um
above a multiple of 6.9 um from the core's lower edge, which routed cleanly
in ``dbf``, and so the rows stand 17.52 um (south) and 19.18 um (north)
inside the core edges. The band between the rows is 1,166 um high, and the
segment-buffer pair stands 191.70 um above the south row and 100.28 um inside
the west edge. The macros' pin data confirm the arrangement. Every port-0 pin
lies on the lower edge or low on the west edge of its macro, and port 1 is
tied off, so the upright pair over the flipped south pair gives all four
port-0 edges of the segment buffer one shared gap.

The four segment-buffer macros enclose a corner at the west end, and every
port-0 face looks into it. The capture registers sit close to all four.
A stack of two segment-buffer macros would not work. It would put the upper
macro's port-0 pins against the lower one's port-1 edge, over 430 um from the
capture registers, against the 27.56 fF that a ``dout0`` pin may drive.

Data flows from west to east through the band. The input logic lies between
the west edge and the segment-buffer macros, next to the ``in_*`` pins, and
the write packing, capture registers and skid buffer lie in the enclosed
corner. The estimator lies next to ``u_send_ram0`` and ``u_send_ram1``. About
560 um of band stay free between the upper segment-buffer macros and the
tracking banks, and the rotator and residual loop stand there and east of
it, under the tracking banks. The detector and output stages lie at the east
end under the detector banks, next to the ``cb_*`` and ``det_*`` pins. The
west edge carries 68 signal pins and the east edge 135.

The south edge carries the clocks, the scan ports, the beam reset and the
AHB-Lite slave. Both clocks enter through the channel between
``u_segbuf_ram3`` and ``u_send_ram0``, which no other pin shares. The scan
stitch cuts each domain's flip-flops into slices of equal count from west to
east, and each beam chain's ``scan_in`` and ``scan_out`` go into the free
stretch of the south edge nearest its slice: the channel between
``u_segbuf_ram2`` and ``u_segbuf_ram3`` (chain 0), the channel between
``u_send_ram0`` and ``u_send_ram1`` (chains 1 to 4) and the south-east corner
(chains 5 and 6). The slice centres that choose the stretch are those of the
placed chains. The fabric chain's ports stand at the west end of the AHB-Lite
pins, and ``beam_rst_n``, ``scan_en`` and ``scan_mode`` in the corner west of
them.

The places below are those of the frozen outline (run N5), in um from the
die's lower-left corner. The core runs from (10.12, 10.88) to
(3,035.12, 2,027.88).

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left x (um)
     - Lower left y (um)
   * - ``u_trk_ram0``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - N
     - 50.14
     - 1,592.16
   * - ``u_trk_ram1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - N
     - 804.54
     - 1,592.16
   * - ``u_dst_ram0``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - N
     - 1,558.94
     - 1,592.16
   * - ``u_dst_ram1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - N
     - 2,313.34
     - 1,592.16
   * - ``u_segbuf_ram0``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - N
     - 110.40
     - 617.60
   * - ``u_segbuf_ram1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - N
     - 650.44
     - 617.60
   * - ``u_segbuf_ram2``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - FS
     - 110.40
     - 28.40
   * - ``u_segbuf_ram3``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - FS
     - 650.44
     - 28.40
   * - ``u_send_ram0``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - FS
     - 1,190.48
     - 28.40
   * - ``u_send_ram1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - FS
     - 1,933.84
     - 28.40

Timing of dbf512
~~~~~~~~~~~~~~~~

The timing budget, the port budgets and the stage margins are those of
``dbf``. Three kinds of path are new, and registered interfaces and the
pipeline keep each of them within one register stage.

- The bank multiplexer on the state read data has a whole cycle between the
  capture registers and the register after it.
- The same-index interlock compares one bit more than in ``dbf``.
- Wires of up to about 3 mm run from the segment buffer in the south-west to
  the outputs in the east, the drain enable among them, which leaves
  registers in ``dbf_output``.

The read path from each bank into its capture registers keeps the half cycle
of section Timing budget.

The stage margins follow the rule of section Stage margins, judged on the
closure layout (run C4). The margins of ``dbf`` left too little for
synthesis, and a new synthesis margin moves the netlist, so synthesis and the
clock tree stage were derived twice. At 1.60 ns synthesis held 94.1% of its
endpoints (95th percentile 1.748 ns, run N6). At 1.75 ns the netlist moved,
and synthesis held 94.7% (1.801 ns) and the clock tree stage 94.7% (0.360 ns,
run C3). The margins below hold on run C4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - 95th percentile of the loss (ns)
     - Endpoints within the margin
   * - Synthesis
     - 1.85
     - 1.630
     - 97.0% of 8,923
   * - Placement
     - 0.65
     - 0.621
     - 95.7% of 14,697
   * - Clock tree
     - 0.40
     - 0.257
     - 99.2% of 14,697

The placed setup slack at ss on run C4 is +0.614 ns, with the fitted layer RC,
the scan flip-flops, the clock gates, the 5% derates and the clock
uncertainty in. It is timed on ideal clocks, as placement comes before the
tree.

Each scan chain's ports stand on the south edge in the free stretch nearest
the chain's slice (section Floorplan of dbf512), because in the functional
mode the budgets of section Timing budget hold on ``scan_in`` and
``scan_out`` too. With every scan port in the south-east corner, chain ends
lay up to 2,895 um from their ports, and ``scan_out[1]`` missed by 0.113 ns in
run N3. On run C4 the longest distance is 1,262 um, from the last flip-flop of
chain 6 to ``scan_out[6]``.

The layout tool and sign-off price an output budget's reference register
differently. The layout tool takes the register's early clock latency and
credits the clock path that it shares with the launching register, and
sign-off and the timer take its late latency with no credit. At ss an output
then has 0.05 to 0.2 ns less slack in the layout tool. The timing ECO steers
by the layout tool's figure, which is the lower. On run C4 the worst setup
path at ss ends at a register, and the two give +0.437 and +0.436 ns.

Power of dbf512
~~~~~~~~~~~~~~~

The plan gave 90 to 95 mW: ten macros at 4 mW each and 50 to 55 mW of
logic. It counted the macros at their fixed 4 mW alone, but sign-off adds the
4 mW to what the macros' typical views give on the workload, 1.55 mW for a
1 kbyte macro and 2.23 mW for a 2 kbyte one. The closure layout (run C4)
takes 102.5 mW on the workload in sign-off's run R1, which is an estimate on
the macros' views and fixed share. The expected power is therefore about
103 mW, 57 mA at 1.8 V.

.. list-table::
   :header-rows: 1

   * - Group
     - ``dbf512`` (mW)
     - ``dbf`` release 1.0 (mW)
     - Difference (mW)
   * - Clock network
     - 10.2
     - 8.9
     - +1.3
   * - Registers
     - 20.6
     - 19.7
     - +0.9
   * - Combinational logic
     - 12.1
     - 12.1
     - 0.0
   * - Macros
     - 59.6 (40 fixed, 19.6 from the views)
     - 40.9 (28 fixed, 12.9 from the views)
     - +18.7
   * - Spares and decaps, leakage
     - 0.0007
     - none (release 1.3 adds 0.0005)
     - 0.0
   * - Total
     - 102.5
     - 81.6
     - +20.9

Nine tenths of the difference from ``dbf`` are the three added 2 kbyte
macros (3 x 6.23 mW). The clock network grows with the larger tree (436
beam-clock buffers and inverters) and the registers with the second banks'
capture registers. The logic of 42.9 mW lies below the plan's 50 to 55 mW.
The 1,577 spare cells leak 0.004 uW and the 228,840 decaps 0.74 uW, which is
nothing beside the rest. The grid is that of ``dbf``, scaled to the core, and
the static drop limit stays 3% of 1.8 V per rail. The drop at 102.5 mW is
0.89 mV on ``VDD`` (at ``u_send_ram0``) and 0.87 mV on ``VSS`` (at
``u_dst_ram0``), an estimate on the same views.

Spare cells and decaps of dbf512
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare clusters and decaps are part of the first layout of ``dbf512``. The
layout flow places them itself, and no spare ECO adds them to a routed
layout later. The clusters are placed with the logic, so that repair, the
clock tree and the router work around them from the start. Names, ties,
the tied clocks of the spare flip-flops and their place outside the scan
chains follow section Spare cells. The bound, pitch, mix and count differ,
and are derived below.

The decaps follow the rule of section Decap fill, but they are placed by the
timing ECO, ahead of its detailed route, and not at placement. A fill at
placement would take the free sites that the clock tree and timing repair
need for their buffers and resized cells. The ECO takes the decaps out while
it repairs and puts them back in every free interval before it routes. The
spare check counts the decaps and fails a layout without them.

Distance bound
^^^^^^^^^^^^^^

The bound of ``dbf`` holds delay, and release 1.4 showed that the transition
limit binds first (run record of release 1.4, section Timing through the used
spares). The bound of ``dbf512`` is therefore derived from the slew. The
metal ECO estimates a changed net's slew at the slow corner as
2.5e-4 ns per kOhm of its driver's resistance and per um of the half
perimeter of its pins, and keeps 10% of the 1.2 ns limit free (flow library
guide, section Metal ECO). A driver of R kOhm can then take a branch of up to
1.08 / (2.5e-4 x R) = 4,320 / R um. The resistances below are the timer's
drive resistances from the kit's Liberty at ss.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Drive (kOhm)
     - Longest branch (um)
   * - ``nand2``
     - ``nand2_2``
     - 7.95
     - 543
   * - ``nor2``
     - ``nor2_2``
     - 16.64
     - 260
   * - ``inv``
     - ``inv_2``
     - 7.04
     - 614
   * - ``aoi21``
     - ``a21oi_2``
     - 18.39
     - 235
   * - ``oai21``
     - ``o21ai_2``
     - 17.24
     - 251
   * - ``xor2``
     - ``xor2_2``
     - 17.42
     - 248
   * - ``mux2``
     - ``mux2_2``
     - 7.92
     - 545
   * - ``buffer``
     - ``buf_8``
     - 2.37
     - 1,823
   * - ``flop``
     - ``dfrtp_1``
     - 13.29
     - 325

A fix routes one wire from the logic near a flip-flop to a spare and one back.
The spare drives the wire back, and a net of the layout drives the wire out.
The weakest spare kind, the AOI, takes 235 um. The layout's drive-1
inverters, NAND gates, buffers and flip-flops (12.1 to 18.2 kOhm) take 237 to
358 um, and a bound that suits the AOI suits the wire out of them. The bound
is 230 um, from any flip-flop to the nearest spare of each kind, rounded down
because the slew estimate is a fit to one layout.

At 230 um the delay holds even with the slowest gate of the mix (13.5 ps per
fF) instead of the mean of section Spare cells. The two wires take
2 x 13.5 kOhm x 0.158 fF/um x 230 um + 1.67 ohm/um x 0.144 fF/um x
(230 um)\ :sup:`2` = 0.98 + 0.01 = 0.99 ns, inside the 1.25 ns of that
derivation.

A net of a weaker layout cell takes a shorter branch, 137 to 154 um from the
drive-1 NOR, AOI, OAI and XOR gates (28 to 32 kOhm) and 123 um at 35 kOhm.
A fix taps such a function on a stronger net, or puts a buffer spare next to
the weak driver, as the metal ECO's binding does. Stronger masters for the
weak spare kinds would not lengthen the bound, because the wire out of the
layout's drive-1 cells limits it at about the same length.

Pitch and tiles
^^^^^^^^^^^^^^^

In release 1.3 of ``dbf`` the grid of 320 um left the farthest flip-flop
333.9 um from a spare, 1.04 times the pitch, under a bound of 1.25 times the
pitch. The same ratio gives 230 / 1.25 = 184 um, and the pitch is 180 um.
The farthest flip-flop is then expected at about 1.04 x 180 = 188 um, 42 um
inside the bound. A tile gets a cluster when it holds at least 15 logic cells.
The density of the rule of ``dbf`` (100 cells in a tile of 320 um is 32 in a
tile of 180 um) left thin strips of logic at the band's edges without a
cluster: at 30 cells the placed layout had one flip-flop
(``u_segbuf.dr_gate_open``) 237.9 um from its nearest multiplexer spare, and
at 15 every flip-flop has each kind within 179 um.

Cluster mix
^^^^^^^^^^^

Inside the band, at this pitch, at least two clusters lie within 230 um of
any point.
A point midway along a tile's edge is 90 um from two tile centres and 270 um
from the next ones, and a point in the middle of the band has four or five.
The mix is sized so that two clusters hold a fix of the size of release 1.4's,
which took 22 spares and a buffer. That fix lacked a third OAI near the
register file, which kept the exact rule out of release 1.4, and inverters.
It needed 9, one of them a duplicate that one inverter could have served (run
record of release 1.4, section Not checked), and took 4 from a NOR, an OAI
and the two multiplexer spares. It used no XOR spare, and the multiplexers
served only as inverters.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - In a cluster of ``dbf``
     - In a cluster of ``dbf512``
     - In ``dbf512`` (82 clusters)
     - Release 1.4's fix
   * - ``nand2``
     - ``nand2_2``
     - 3
     - 3
     - 246
     - 5
   * - ``nor2``
     - ``nor2_2``
     - 3
     - 3
     - 246
     - 4
   * - ``inv``
     - ``inv_2``
     - 2
     - 4
     - 328
     - 9, of which 4 stand-ins
   * - ``aoi21``
     - ``a21oi_2``
     - 1
     - 2
     - 164
     - 2
   * - ``oai21``
     - ``o21ai_2``
     - 1
     - 2
     - 164
     - 1, and 3 for the exact rule
   * - ``xor2``
     - ``xor2_2``
     - 1
     - 1
     - 82
     - 0
   * - ``mux2``
     - ``mux2_2``
     - 1
     - 1
     - 82
     - 0, besides 2 as inverters
   * - ``buffer``
     - ``buf_8``
     - 1
     - 1
     - 82
     - 1
   * - ``flop``
     - ``dfrtp_1``
     - 1
     - 1
     - 82
     - 1
   * - tie
     - ``conb_1``
     - 1
     - 1
     - 82
     - \-

Two clusters then hold 8 inverters, 4 AOI and 4 OAI gates, 6 NAND and 6 NOR
gates, 2 flip-flops and 2 buffers, which covers that fix without stand-ins
once the duplicate inverter goes. The XOR stays at one a cluster. It is the
largest spare gate, release 1.4 used none, and release 1.1's change, which
took 6 XOR or XNOR gates of 39, lay in the status counters, where the extra
clusters below add more. The multiplexers stay for data selects, now that
inverters no longer need stand-ins.

Release 1.4's fix in the register file and the AHB-Lite slave had to reach
300 to 467 um. ``dbf512`` therefore adds one cluster of the same mix at the
centre of the cells of each of ``u_regs``, ``u_ahb`` and ``u_cdc``, three in
all. A fix in the fabric logic can then draw on up to five clusters within
the bound.

Count
^^^^^

The band and the south-east corner, less the two segment-buffer macros that
stand in the band, cover about 3.3 mm2, or about 100 tiles of 180 um. On the
placed layout of the frozen outline (run N5), 79 tiles hold 15 logic cells or
more, and with the three extra clusters that makes 82 clusters of 18 spares
and a tie cell, 1,558 cells (1,476 spares and 82 tie cells). That is 4.0% of
the placed cells, against 0.92% in ``dbf``. The share follows from the bound.
Against the 330 cells of ``dbf`` the spares grow by (320 / 180)\ :sup:`2` =
3.2 for the pitch and 19 / 15 for the larger mix, and the extra clusters add
57 cells. The count of the grid follows the placed logic. The placement stage
derives it by the tile rule above and writes it at the head of its spare
report, and the spare check holds the layout to that count. Before that, the
settings carried a count that the stage had to match, and it came out 79, 81
and 84 on one outline as pins and margins moved. On the closure layout
(run C4) 80 tiles hold 15 logic cells or more, which with the three extra
clusters gives 83 clusters and 1,577 cells. The farthest flip-flop lies
183.0 um from a spare of its kind (``make BLOCK=dbf512 check-spares``, run
C4), inside the bound of 230 um.

RTL freeze of dbf512
~~~~~~~~~~~~~~~~~~~~

The RTL of ``dbf512`` is frozen at commit f0077bf, with the units shared with
``dbf`` as they stand there. Later RTL changes need a reason from a report, a
review or a failing test, as for ``dbf``. The first full layouts called for
no change of function or timing. The one change after the first commit of the
derivative's RTL (a445e1d) moved the check of the registered interlock from
the testbench into an assertion of the state unit, because sign-off refuses a
bench that reaches inside the design, and it left both netlists unchanged.
Run N2 gave a placed setup slack at ss of +0.70 ns, but N2 was timed without
layer RC, so its wires were too fast. On the closure layout (run C4), with the
fitted layer RC, scan, clock gates, OCV and uncertainty in, placed setup
slack at ss is +0.614 ns. Every miss after the freeze lay in the floorplan,
the scan ports, the stage margins or the layout flow, and none called for an
RTL change.

At freeze the first routed layout on the estimated core of 3,012 by 2,008 um
(run N3) had 458,059 um2 of cells and taps, without decaps and fill, beside
2,470,081 um2 of macros. The outline follows from that area at 48%
utilisation and 1.5:1, by the rule of section RTL freeze. Cells, taps and
macros of 2,928,140 um2 at 48% need a core of 6.100 mm2, which at 1.5:1 is
3,025 by 2,017 um. The die adds the pin margin of ``dbf``, 10.12 um east and
west and 10.88 um north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Core
     - 3,025.00
     - 2,017.00
     - 6.101
   * - Die
     - 3,045.24
     - 2,038.76
     - 6.209

The die area may lie between 6.157 and 6.260 mm2, which holds utilisation
between about 47.6% and 48.4% for the frozen design's area at 1.5:1. The
routed layouts on the frozen outline gave 47.96% (run N4) and 47.93% (runs N5
and N6), and the layout settings hold the routed utilisation to that window.
The die-area goal can join the limits of ``dbf512`` with these figures.

Power recovery of dbf512
------------------------

A plan to take power out of ``dbf512`` with clock gates is held: it is not
scheduled and nothing of it is built. It stands here, corrected by its review
(design review, section Review of the power recovery plan of dbf512, findings
DR-18 to DR-22), for a later release.

On the workload at tt, release 1.0 of ``dbf512`` takes 102.46 mW in sign-off's
run R1: 40.00 mW of fixed macro power (4 mW for each of ten SRAMs), 19.58 mW
from the macros' views, 20.63 mW in registers, 12.09 mW in combinational
logic and 10.17 mW in the clock network. The typical views charge each
``clk0`` edge the same energy whatever ``csb0`` and ``web0`` hold, 13.81 pJ for
a 2 kbyte macro and 9.59 pJ for a 1 kbyte one, so the six beam-state macros,
selected about twice in 512 cycles, are charged 13.3 mW.

- A clock gate on each beam-state macro would be enabled by the bank's chip
  select or by the chip select of the cycle before, so that the macro takes
  one edge with its select low before its clock stops (DR-18). On the views
  this saves 12.5 mW on the workload, to about 90.0 mW in all, since reset,
  the clear sweep and start-up keep every bank selected for about 562 of the
  workload's 9,600 cycles (DR-20). The saving rests on the views' flat clock
  energy. In the kit's netlist a deselected macro switches only its clock
  buffers and 47 input registers, about 0.2 mW, so the silicon would save
  about 1 mW; the run record of the change is to give both figures (DR-19).
- Clock gates inferred on registers loaded once a segment are budgeted only
  once the candidates are listed with their bit counts and enable rates, none
  of them behind an existing gate (DR-21).

The change would go in as a patch on a copy of the sources, as the releases
of ``dbf`` do, so that release 1.0 still rebuilds to its checksum (DR-22).
Every figure of this plan is an estimate on typical-only views.

Speed grade dbf512-90
---------------------

``dbf512-90`` is ``dbf512`` closed at 90 MHz. Its function, ports, register map
and identifier are those of ``dbf512`` at the same release, bit exact
on the same model and testbench, and the tracking loop's latency stays 14
cycles (section Loop latency). The grade is a level of its own, with the
block folder ``blocks/dbf512-90``, the sign-off configuration
``signoff/dbf512-90.toml`` and its limits, and the build folder
``build/dbf512-90``. Everything in part Derivative dbf512 holds for the grade
unless a section below changes it. Release 1.0 of ``dbf512`` and the four
releases of ``dbf`` rebuild to their final DEF checksums, so every change that
the grade needs is a parameter or a file of the grade (section RTL for 90
MHz).

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Rate
     - ``dbf512``
     - ``dbf512-90``
   * - Beam clock
     - 80 MHz, 12.5 ns
     - 90 MHz, 11.11 ns
   * - One pair a cycle
     - 80 M pairs/s, 78.1 kS/s a beam
     - 90 M pairs/s, 87.9 kS/s a beam
   * - Rated load, 24 pairs in 25 cycles
     - 76.8 M pairs/s, 75.0 kS/s a beam
     - 86.4 M pairs/s, 84.4 kS/s a beam

A beam's rate is the pair rate over the 1,024 beams of both swaths. The period
is 11.11 ns rather than 11.111 ns because the testbench builds its clock from
half periods in whole picoseconds: at 11.111 ns it would run at 11.112 ns and
its workload run would fail its own one-pair-a-cycle check. 11.11 ns is
90.009 MHz.

Clocks and budgets of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``dbf512``
     - ``dbf512-90``
   * - Beam clock, ``func``
     - 12.5 ns, setup uncertainty 0.375 ns
     - 11.11 ns, 0.333 ns
   * - Fabric clock, ``func``
     - 20 ns, 0.6 ns
     - unchanged
   * - Both clocks, ``shift``
     - 50 ns, 1.5 ns
     - unchanged
   * - Hold uncertainty
     - 0.05 ns
     - unchanged
   * - Skew limit, 3% of the period
     - 0.375 ns
     - 0.333 ns
   * - Insertion bound, 30% of the period
     - 3.75 ns
     - 3.33 ns
   * - ``in_*`` budget, and what it leaves inside
     - 4.5 ns, 7.6 ns
     - 4.5 ns, 6.3 ns
   * - ``cb_*``
     - 6.0 ns, 6.1 ns
     - 6.0 ns, 4.8 ns
   * - ``det_*``
     - 5.5 ns, 6.6 ns
     - 5.5 ns, 5.3 ns
   * - ``ahb_*``, fabric clock
     - 9 ns in, 8 ns out
     - unchanged
   * - ``scan_in``, ``scan_out`` of the beam chains, ``func``
     - 10 ns, 2.1 ns
     - 2.2 ns, 8.6 ns
   * - ``scan_in[7]``, ``scan_out[7]`` (fabric chain), ``func``
     - 10 ns
     - unchanged
   * - Every scan port, ``shift``
     - 10 ns
     - unchanged

The port budgets of the requirements stay in nanoseconds, since the
neighbours' delays do not shrink with this block's clock, and each leaves less
inside the block. The requirements give the scan ports no budget. ``dbf512``
gives them the shift mode's 10 ns in both modes, which at 11.11 ns would leave
0.78 ns inside, against the 1.69 ns that the worst scan input of release 1.0
takes through its hold buffer. The scan ports serve only the tester, which in
the shift mode takes a fifth of the period on each side (section Timing of
dbf512). In the functional mode a scan port matters only where the tester
drives it at the functional clock, so the grade gives the beam chains' ports
the same fifth of the functional period, 2.2 ns, and 8.6 ns inside. The
fabric chain's clock is unchanged, and its ports keep 10 ns. The shift mode
keeps 10 ns on every scan port.

Tracking loop at 11.11 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The model's loop delay fixes the loop latency at 14 cycles (section Loop
latency), so no stage may be added inside the loop, and each stage must close
within one period. At ss a stage has 11.11 ns less 0.333 ns of uncertainty
and 0.6 to 0.7 ns of the scan flip-flop's setup, about 10.1 ns for the
launching register's clock-to-output, its logic and wires, all with the 5%
derate. On release 1.0's routed layout, with 1.348 ns taken off every slack,
the residual products would miss by 0.679 ns and the rotator stages by 0.305
ns (design review, DR-23). That layout was built at 12.5 ns, and its repair
stopped once 12.5 ns was met.

Synthesized and placed at the grade's own period (run G1, release 1.0's RTL),
every loop stage meets with more than 1.4 ns in hand. The loop was therefore
not rebalanced: its RTL, its stages and their count are those of release 1.0.
The table gives each loop stage's worst setup slack at ss with the fitted
layer RC, the scan flip-flops, the clock gates, the 5% derates and the
uncertainty in; placement is timed on ideal clocks and the routed figure is
the layout tool's on the extraction.

.. list-table::
   :header-rows: 1

   * - Loop step (cycles)
     - Registers
     - Placed, G1 (ns)
     - Placed, G4 (ns)
     - Routed, G4 (ns)
   * - Rotation CORDIC (5)
     - ``u_rotator.rs_a*``, ``a_x``, ``a_y``, ``b_x``, ``b_y``, ``phase``
     - +1.459
     - +1.492
     - +1.026
   * - Conjugate product and sum (2)
     - ``u_residual.product_*``, ``vector_y``
     - +1.661
     - +1.476
     - +1.106
   * - Vectoring CORDIC (6)
     - ``u_residual.u_cordic.*``
     - +1.598
     - +1.519
     - +1.248
   * - Correction into the increment (1)
     - ``u_residual.corr*``, ``u_rotator.increment``, ``retire_increment``,
       ``retire_phase``
     - +2.012
     - +1.553
     - +1.230

The run record of the first pass of dbf512-90 gives the worst slack of every
register group on runs G1 to G4, placed and routed.

Had a loop stage missed, the plan was to move logic between loop stages
without changing their count, towards the correction, increment and phase
stages, and after three such rebalancings to record the fastest clock at which
the loop closes. Neither was needed.

RTL for 90 MHz
~~~~~~~~~~~~~~

One change was made, outside the loop. Every other path closed at 11.11 ns by
synthesis and layout at the grade's period.

*Input handshake.* In release 1.0, ``in_ready`` is a register whose input is
formed from the held count after this cycle's pair. ``in_valid`` arrives 4.5
ns into the cycle and runs through the count's adder and the compare into it:
on run G1 that path (``in_valid`` to ``u_input.in_ready``) had 4.0 ns of logic
after the port and +1.575 ns placed, and on release 1.0's layout at 11.11 ns
it would miss by 0.616 ns (the plan's figure, release 1.0's routed slack
less 1.348 ns). The grade forms
the same value after the registers: ``in_ready`` is a registered enable AND
the held count below 512, so it depends on registered state alone and is 1
in exactly the cycles in which release 1.0's register is 1. The held count
still adds the pair taken; its worst path from ``in_valid`` had +1.771 ns
placed on G1 and +1.921 ns on G4 (``held_count``), and ``in_ready`` became an
output from two registers through one gate, +3.197 ns placed on G4 against its
4.5 ns budget. The change is ``READY_FROM_STATE`` in ``dbf_input``, off by
default. On G1 the old path already met, so the grade does not need the
change to close at 11.11 ns. It was made because the plan asks for
``in_ready`` from registered state: the neighbour's 4.5 ns now ends at the
input register and the held count, and no longer runs into ``in_ready``.

A first form counted the offered pair as taken whenever ``in_ready`` was high
(run G2). It dropped ``in_ready`` for a cycle at 511 pairs held when no pair was
offered, which would have changed the interface, and it was replaced before
the first full pass.

*Not changed.* The detector's products and CORDIC stages closed by synthesis
at the grade's period (+1.449 and +1.415 ns placed on G1, +1.510 and +1.483
ns on G4), so no stage was added there. The state compare (``u_state.difference``)
and the estimator's accumulator are one-cycle paths on which each segment
start waits; they kept their single stage (+1.288 and +1.350 ns routed on G4), and
the workload's throughput of 90.01 M pairs/s shows no added cycle (design
review, DR-27).

*One source.* ``dbf512`` takes the grade's choices from a package,
``dbf512_grade``, that each grade's design file lists once:
``rtl/dbf512_grade.sv`` holds release 1.0's choice and
``blocks/dbf512-90/dbf512_grade.sv`` the grade's. The alternative, a second
copy of ``dbf512.sv`` and ``dbf_input.sv`` for the grade, would have to be kept
in step with release 1.0 by hand. With the parameter off, ``dbf`` and
``dbf512`` synthesize to netlists byte for byte equal to their releases', and
``dbf512``'s layout rebuilds to its final DEF checksum
(c5d4b4044193df214a0ff58446cfde8b).

*Checks.* The locked bench passes all 12 runs at 11.11 ns, the loop test among
them, with a throughput of 90.01 M pairs/s. An assertion in ``dbf_input`` holds
the count to 512; with the ready compare moved to 514 it fails three runs of
the bench, which sign-off's planted fault shows. Mutants and the equivalence
proof of the grade's placed netlist are in the run record.

Size and outline of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at 11.11 ns (run G1, release 1.0's RTL, synthesis margin
1.85 ns) gave 34,466 cells, 3.3% more than ``dbf512``'s 33,352, and 340,067
um2 of logic, 2.7% more than its 331,024 um2. That is below the growth of about
5% at which the plan keeps ``dbf512``'s outline, so the grade keeps its
outline, macro places and pins and is a drop-in for the top.

The RTL at freeze, with the input handshake changed, synthesized to 35,857
cells at a synthesis margin of 1.85 ns (run G3) and to 35,190 at the grade's
derived margin of 2.0 ns (run G4), 5.5% more than ``dbf512``, with 344,376 um2
of logic, 4.0% more. Synthesis at a target it cannot reach moves its count by
a few percent with small changes of the RTL or the margin (34,125 cells on
run G2, whose RTL differs only in the form of the input handshake). The
utilisation that the outline
rests on moved far less: 47.90% placed and 48.07% routed on G4, inside the
window of 47.6% to 48.4%, against 47.75% and 47.94% for ``dbf512`` (run C4).

.. list-table::
   :header-rows: 1

   * - Item
     - ``dbf512`` release 1.0 (run C4)
     - ``dbf512-90`` (run G4)
   * - Synthesized cells
     - 33,352
     - 35,190 (+5.5%)
   * - Placed cells, with 1,558 to 1,577 spare and tie cells
     - 37,677
     - 39,678 (+5.3%)
   * - Routed cells
     - 38,312
     - 40,549 (+5.8%)
   * - Utilisation, placed and routed
     - 47.75%, 47.94%
     - 47.90%, 48.07%
   * - Spare clusters
     - 83
     - 82

Power of dbf512-90
~~~~~~~~~~~~~~~~~~

Power scales with the clock, apart from the macros' fixed 40 mW: 40 + 62.5 x
1.125, about 110 mW on the workload. Sign-off gives 110.57 mW on the workload
of run G4 at 11.11 ns (an estimate on the macros' typical views and fixed
share), against 102.46 mW for ``dbf512`` at 12.5 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - ``dbf512`` (mW, run R1)
     - ``dbf512-90`` (mW, run G4)
   * - Clock network
     - 10.17
     - 11.02
   * - Registers
     - 20.63
     - 23.01
   * - Combinational logic
     - 12.09
     - 14.53
   * - Macros, 40 mW of them fixed
     - 59.58
     - 62.01
   * - Total
     - 102.46
     - 110.57

The logic's share grows by about the clock ratio and by the larger cells of
the faster netlist. The static drop is 0.93 mV, 0.05% of 1.8 V, against the
limit of 3%.

Stage margins of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage margins follow the rule of section Stage margins, judged on the
grade's own routed layouts. On run G3, with the margins of ``dbf512``,
synthesis at 1.85 ns held 94.6% of its endpoints (95th percentile of the loss
1.901 ns), and placement (96.2%, 0.581 ns) and the clock tree stage (97.1%,
0.360 ns) held. Synthesis was set to 2.0 ns, one step above the rounded
1.95 ns, because a new synthesis margin moves the netlist (section Timing of
dbf512). On run G4 every stage holds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - 95th percentile of the loss (ns)
     - Endpoints within the margin
   * - Synthesis
     - 2.00
     - 1.877
     - 95.8% of 8,923
   * - Placement
     - 0.65
     - 0.647
     - 95.0% of 14,697
   * - Clock tree
     - 0.40
     - 0.295
     - 97.9% of 14,697

Placement held with 3 ps to spare on G4, so the margins were derived again
on the release layout, run G5, which has 1.0's exact pins and the chains'
new ends. Every stage holds there with room:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - 95th percentile of the loss on G5 (ns)
     - Spare (ns)
     - Endpoints within the margin
   * - Synthesis
     - 2.00
     - 1.707
     - 0.293
     - 96.9% of 8,923
   * - Placement
     - 0.65
     - 0.567
     - 0.083
     - 96.4% of 14,697
   * - Clock tree
     - 0.40
     - 0.280
     - 0.120
     - 99.1% of 14,697

The margins are kept rather than lowered to the derived percentiles: a new
synthesis or placement margin moves the netlist and the layout, which would
have to be judged again on another full pass, and each stage already holds
95% with a spare of at least 83 ps.

RTL freeze of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of ``dbf512-90`` is frozen at commit 82333a6: the units and top of
``dbf512`` release 1.0 with the grade's package, which turns
``READY_FROM_STATE`` on. Later RTL changes need a reason from a report, a
review or a failing test, as for ``dbf``. The first full pass (run G4) is
built from that RTL with the derived margins of section Stage margins of
dbf512-90.

The grade keeps the outline of ``dbf512`` (section Size and outline of
dbf512-90). On run G4 the routed block has 462,594 um2 of cells and taps,
without decaps and fill, beside 2,470,081 um2 of macros, 2,932,675 um2 in
all, 48.07% of ``dbf512``'s core. By the rule of section RTL freeze, that
area at 48% and 1.5:1 needs a core of 6.110 mm2, 0.15% more than the core
kept, so the drop-in outline stands:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Core
     - 3,025.00
     - 2,017.00
     - 6.101
   * - Die
     - 3,045.24
     - 2,038.76
     - 6.209

For the grade's area at 1.5:1, utilisation between 47.6% and 48.4% needs a
die area between 6.166 and 6.269 mm2. The drop-in's 6.209 mm2 lies inside
that window and inside ``dbf512``'s window of 6.157 to 6.260 mm2. The
die-area goal of the limits of ``dbf512-90`` carries these figures, and the
layout settings hold its routed utilisation to 47.6% to 48.4%.

Pins of dbf512-90
~~~~~~~~~~~~~~~~~

A drop-in must put every pin where the top expects ``dbf512`` release 1.0's.
Placed again by ``dbf512``'s region rules, the grade's pins did not land in
the same places: 247 of the 321 pins of run G4 differed from 1.0's in place,
though none in edge or layer. The grade therefore takes 1.0's pins as they
are. The table ``blocks/dbf512-90/dbf512-1.0_pins.txt`` holds 1.0's outline
(3,045.24 x 2,038.76 um) and its 393 pin shapes, 319 signal pins and the two
supply pins with 37 met5 stripes each, by name, direction, use, layer and
rectangle. It is written by ``make BLOCK=dbf512-90 pin-reference`` from
1.0's hand-off abstract, whose layout's final DEF has the checksum
c5d4b4044193df214a0ff58446cfde8b, and is committed, so the grade builds from
committed files alone. The floorplan stage gives each signal port one pin
with the table's layer and rectangle, set directly in the database; the pin
placer was not used for this, since it rounds the centre of a pin of odd
height (0.485 um on met2) by a few nanometres. The supply pins come from
``dbf512``'s grid, which the grade keeps.

The pin check compares the grade's hand-off abstract with the table: the
outline, and every pin's direction, use, layer and rectangles, to the
nanometre. Its negative case moves ``scan_out[6]`` by one met2 track, 0.46
um, and the check must fail on that pin alone. A third step compares the
table with ``dbf512``'s own abstract where ``make signoff`` has just built
it.

Scan chain ends of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan pins are those of ``dbf512``, each chain's pair in the stretch of
the south edge nearest its slice, and the beam chains' slices lie in the
band above the south macro row. No beam flip-flop lies nearer than about
500 um to a south-edge pin, so the least distance that a slice allows runs
from 497.5 um (chain 0) to 974.0 um (chain 1); the fabric chain's slice
reaches to within 54.9 um of its pins. Along the U that ``dbf512`` uses, a
chain starts at the south-west corner of its slice and ends at the
south-east, wherever its pins lie, and on run G4 the ends lay up to
1,277.0 um from their pins, up to 976.5 um beyond the least distance
(chain 6's ``scan_out``).

The grade sets ``scan_ends_at_ports``: after the slices are cut and ordered,
each chain begins at the flip-flop of its slice nearest its ``scan_in`` and
ends at the flip-flop nearest its ``scan_out`` that may end a chain (not a
synchroniser's first stage), and the flip-flops between keep their order
along the U, run in the direction that needs less wire to the two ends.
Domains and slices are unchanged, and the chains shift as before. The scan
check reports each end's distance beside its least distance and fails when
an end lies more than 100 um beyond it (``scan_end_bound``). Its negative
case reorders the release's chain list along the U, which the check must
fail.

Release 1.0 of dbf512-90
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 of the grade is built from commit 1b12a4f: the RTL frozen at
82333a6, the derived margins, 1.0's pins (section Pins of dbf512-90) and the
chains' ends at their ports (section Scan chain ends of dbf512-90). Its
release layout is run G5, final DEF b8d6b7918a68f8e34e2036d395162683, which
``make signoff`` rebuilds beside the releases of ``dbf`` and ``dbf512``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (run G4)
     - Release 1.0 (run G5)
   * - Setup at ss, func and shift (ns)
     - +1.023, +2.581
     - +0.915, +2.961
   * - Hold at ff (ns)
     - +0.135
     - +0.135
   * - Cells synthesized, placed, routed
     - 35,190, 39,678, 40,549
     - 35,190, 39,832, 40,698
   * - Utilisation placed, routed
     - 47.90%, 48.07%
     - 47.93%, 48.09%
   * - Beam clock skew and insertion at ss (ns)
     - 0.295, 3.019
     - 0.240, 2.978
   * - Pins equal to release 1.0 of ``dbf512``
     - 74 of 321
     - 321 of 321
   * - Worst chain end beyond its least distance (um)
     - 976.5
     - 11.0
   * - Power on the workload (mW, estimate)
     - 110.57
     - 110.53

The fixed pins cost about 0.1 ns of setup slack at ss, and every stage of
the tracking loop keeps more than 0.9 ns. The die of 6.209 mm2 lies inside
the die-area goal of 6.166 to 6.269 mm2.
