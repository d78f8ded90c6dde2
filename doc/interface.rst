Hooghly-DBF interface
=====================

This is what you see at the ports and registers of ``dbf``. It is written to
verify from: every value and cycle that a testbench checks is given here or in
the Hooghly-DBF specification, which defines the arithmetic.

Ports
-----

Every valid/ready interface is registered on both sides: data and valid leave
registers, and each ready input goes into a register before it reaches a wide
enable. A transfer happens on a rising edge at which valid and ready are both 1.
The source may withdraw or change a pair that has not been taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``in_valid``
     - in
     - 1
     - beam
     - west
     - a pair is offered
   * - ``in_ready``
     - out
     - 1
     - beam
     - west
     - the block takes the pair
   * - ``in_data``
     - in
     - 48
     - beam
     - west
     - {A I, A Q, B I, B Q}, 12 bits each, A I in bits 47:36
   * - ``in_beam``, ``in_swath``, ``in_segment``
     - in
     - 8, 1, 8
     - beam
     - west
     - the pair's tag
   * - ``cb_valid``, ``cb_ready``
     - out, in
     - 1, 1
     - beam
     - east
     - corrected-beam handshake
   * - ``cb_data``
     - out
     - 48
     - beam
     - east
     - corrected pair, {A I, A Q, B I, B Q}, saturated to ±2047
   * - ``cb_beam``, ``cb_swath``, ``cb_segment``
     - out
     - 8, 1, 8
     - beam
     - east
     - the pair's tag
   * - ``cb_last``
     - out
     - 1
     - beam
     - east
     - the last (256th) pair of a segment
   * - ``det_valid``, ``det_ready``
     - out, in
     - 1, 1
     - beam
     - east
     - detection handshake
   * - ``det_data``
     - out
     - 64
     - beam
     - east
     - detection word
   * - ``ahb_*``
     - 
     - 
     - fabric
     - south
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``, ``hready``, ``hwdata[31:0]`` in; ``hreadyout``,
       ``hresp``, ``hrdata[31:0]`` out
   * - ``beam_clk``, ``fabric_clk``
     - in
     - 1
     - 
     - south
     - 80 MHz and 50 MHz, asynchronous to each other. Each clock may run at
       any frequency up to its rated one, in any ratio to the other
   * - ``beam_rst_n``
     - in
     - 1
     - async
     - south
     - beam-domain reset, active low, asynchronous
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - south
     - HRESETn, active low, released synchronously to ``fabric_clk``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - south
     - test mode and shift enable, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - south
     - scan chains; ``scan_out`` is 0 in the RTL, and chains are inserted in
       the layout

Port budgets
~~~~~~~~~~~~

Budgets are the external delay allowed outside the block, counted from the
mean clock arrival at the registers. A ready input takes its interface's
budget. ``fabric_rst_n`` takes the AHB-Lite input budget, with a minimum
delay of 0 ns, because the slave uses its release directly.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input
     - Output
   * - ``in_*``
     - 4.5 ns
     - 4.5 ns
   * - ``cb_*``
     - 6.0 ns
     - 6.0 ns
   * - ``det_*``
     - 5.5 ns
     - 5.5 ns
   * - ``ahb_*``, ``fabric_rst_n``
     - 9.0 ns
     - 8.0 ns

Beam input
----------

A segment is 256 consecutive accepted pairs with the same tag; the
specification's segment framing section gives the discard rule. Swaths are
interleaved by segment, but any order is accepted. ``in_ready`` is 0 while the
beam domain is in reset, during the 512-cycle clear sweep after it, until the
beam domain holds a configuration, and while 512 pairs are held. Otherwise it
is 1. A pair is held from its acceptance until its word is read from the
segment buffer, and the stages after the buffer hold up to 13 more, so up to
525 pairs can be accepted and not yet out (524 with ``cb_ready`` held 0 from an
empty block). After a discard, ``in_ready``
can stay 0 for one more cycle.

Corrected beams
---------------

Pairs leave in the order in which their segments were released, and within a
segment in index order, with the input tag. The 256th pair of each segment has
``cb_last`` set. ``cb_data`` and the tags are undefined while ``cb_valid`` is
0, but ``cb_last`` is never unknown: it is 0 after reset. Once ``cb_valid`` is
1, it, ``cb_data``, the tag and ``cb_last`` hold until the transfer.

Detections
----------

One detection leaves for each segment, after the segment's last corrected pair
has left the rotator, in segment order. Once ``det_valid`` is 1, it and
``det_data`` hold until the transfer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - found
   * - 62:50
     - 0
   * - 49
     - swath
   * - 48:41
     - beam
   * - 40:33
     - segment
   * - 32:16
     - range, signed, in 1/256 of a pair, counted from pair 0 of the tagged
       segment (-256 to 0 for a crossing from the previous segment)
   * - 15:0
     - amplitude, the summed magnitude of the two pairs

With found = 0, range and amplitude are 0.

AHB-Lite slave
--------------

The slave has no wait states: ``ahb_hreadyout`` is always 1 and ``ahb_hresp``
always OKAY. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are
1. ``hburst``, ``hprot`` and ``hmastlock`` are ignored. A write of a byte or a
halfword updates only its byte lanes, and a read returns the whole word.
Addresses are word addresses; ``haddr[1:0]`` selects lanes only. An address
that is not in the map reads 0 and ignores writes. ``ahb_hrdata`` is 0 in every
cycle that is not the data phase of a taken read, so the read bus moves only
for reads.

A write updates its register at the end of its data phase. A read in the
transfer that immediately follows a write to the same register returns the
written value. ``fabric_rst_n`` may be released in any cycle, and a transfer in
the first cycle after release is taken.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Default
     - Description
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x0DBF0201
     - block identifier: 0x0DBF in bits 31:16, metal revision in bits 15:8,
       base-layer revision in bits 7:0. Release 1.5 reads 0x0DBF0201, release
       1.4 reads 0x0DBF0101 and releases 1.0 to 1.3 read 0x0DBF0001
   * - 0x004
     - COMMIT
     - WO
     - 0
     - 0
     - writing 1 sends the configuration registers to the beam domain as one
       set; reads 0
   * - 0x008
     - STATUS
     - RO; bit 2 RW1C
     - 0, 1, 2
     - 0
     - bit 0: a commit is pending; bit 1: a transfer is in progress (the
       request is high). After reset the defaults are sent as a pending
       commit, so STATUS reads non-zero for about ten fabric cycles.
       Bit 2, from release 1.4: commit replaced, set when a COMMIT write
       finds bit 0 set; writing 1 clears it, writing 0 leaves it. Releases
       1.0 to 1.3 read 0 in bit 2
   * - 0x010
     - LOOP_GAIN
     - RW
     - 3:0, 10:8
     - 6, 1
     - shift (3:0) and mantissa (10:8) of the loop gain mant·2\ :sup:`-shift`
   * - 0x014
     - LOOP_THRESHOLD
     - RW
     - 14:0
     - 64
     - residual magnitude below which a correction is 0
   * - 0x018
     - RESEED_THRESHOLD
     - RW
     - 18:0
     - 4096
     - largest difference between estimate and tracked increment, in
       2\ :sup:`-20` turn per pair, that keeps the tracked state
   * - 0x01C
     - DETECT_THRESHOLD
     - RW
     - 15:0
     - 128
     - summed magnitude that a crossing must exceed
   * - 0x020
     - SWATH0_GATE
     - RW
     - 7:0, 15:8
     - 0, 255
     - first (7:0) and last (15:8) segment searched for the bottom in swath 0
   * - 0x024
     - SWATH1_GATE
     - RW
     - 7:0, 15:8
     - 0, 255
     - the same for swath 1
   * - 0x030
     - SEGMENTS
     - RO
     - 15:0
     - 0
     - segments whose detection has been queued, modulo 2\ :sup:`16`
   * - 0x034
     - DISCARDS
     - RO
     - 15:0
     - 0
     - partial segments discarded; from release 1.1 the count stops at 0xFFFF
       and holds until a beam reset (release 1.0 wraps modulo 2\ :sup:`16`)
   * - 0x038
     - RESEEDS
     - RO
     - 15:0
     - 0
     - segments that seeded the tracking loop from their estimate
   * - 0x03C
     - DETECTIONS
     - RO
     - 15:0
     - 0
     - detections with found = 1

Unused bits read 0. The counters are a snapshot of beam-domain counters, which
the status crossing refreshes whenever it is idle, about every 10 fabric
cycles. Reading them a few microseconds after the traffic stops gives the final
values.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers (0x010 to 0x024) take effect only through COMMIT.
A write of 1 to COMMIT copies them into the committed set and sets STATUS bit 0.
A read returns STATUS bits 0 and 1 as they stand in its address phase, with
bit 0 also set by a COMMIT whose data phase is that cycle. This holds from
release 1.5 of ``dbf`` and release 1.1 of ``dbf512`` and ``dbf512-90``; in
earlier releases a read whose address phase is a COMMIT's data phase shows
bit 0 as it stood before that COMMIT.
When the configuration handshake is idle, the committed set is loaded into the
holding register, bit 0 clears and bit 1 stays set until the beam domain has
acknowledged. A load cycle is the fabric cycle in which the pending set is
loaded into the holding register for sending, and STATUS bit 0 still reads 1 in
it. With the handshake idle, a COMMIT's set is loaded in the cycle after its
data phase, which is then a load cycle. A commit written while a transfer is in progress is kept pending
and sent after it, and the newest commit wins. After STATUS reads 0, every
segment whose first pair is accepted from then on uses the new set. A segment
that starts during the transfer uses either the old or the new set, whole.

From release 1.4, a COMMIT that finds STATUS bit 0 set replaces the pending set
and sets STATUS bit 2, so software can tell that a set was lost. Bit 2 stays
set until a write of 1 to it or a fabric reset. A COMMIT in the cycle in which
the pending set is loaded into the holding register also sets bit 2, although
that set is sent; software that must tell the two apart waits for bit 0 to
read 0 before it writes COMMIT.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``beam_rst_n`` low
     - All samples in flight are dropped and the segment buffer is emptied.
       ``in_ready``, ``cb_valid`` and ``det_valid`` are 0 within one cycle
       of the reset reaching the domain. The beam-domain counters clear.
   * - ``beam_rst_n`` low or released, from release 1.4
     - STATUS bit 2 keeps its value: it is fabric state.
   * - ``beam_rst_n`` released
     - After two ``beam_clk`` edges the clear sweep runs for 512 cycles. The
       beam domain asks the fabric side for the last committed set. When both
       are done, ``in_ready`` rises, and a pair offered in the first cycle of
       ``in_ready`` is taken. ``in_ready`` is 1 from the 515th ``beam_clk``
       edge after the release (the 513th in ``scan_mode``), or later while the
       fabric side has not sent its set. The first segment of every beam is seeded.
   * - ``fabric_rst_n`` low
     - The registers return to their defaults, STATUS bit 2 (from release 1.4)
       included. The beam domain runs on with its current set. The slave
       returns ``hreadyout`` 1 and ``hrdata`` 0.
   * - ``fabric_rst_n`` released
     - The defaults become the committed set and are sent to the beam domain
       as one set. A transfer in the first cycle after release is taken. The
       defaults are pending until they are loaded in the fifth cycle, so from
       release 1.4 a COMMIT whose data phase falls in the first five cycles
       sets STATUS bit 2.
   * - both held in reset
     - The beam domain waits with ``in_ready`` 0 until the fabric side has sent
       its set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write, then read of one register in the next transfer
     - the read returns the written value
   * - COMMIT while a transfer is in progress
     - pending; sent when idle; the newest commit wins
   * - configuration registers written but not committed, then a beam reset
     - the beam domain resumes with the last committed set
   * - fabric reset during a configuration transfer
     - the transfer completes with consistent data; the defaults follow
   * - beam reset during a status snapshot
     - the fabric keeps its last snapshot; the next one carries zeroed counters
   * - a segment and the write-back of an earlier segment with the same index
     - the later segment waits until the write-back is done
   * - state write and state read on one memory in one cycle
     - the write goes first, the read next cycle
   * - segment-buffer write and read
     - writes use even cycles and reads odd cycles; they never meet
   * - a tag change inside a segment
     - the partial segment is discarded, the pair starts a new segment
   * - from release 1.4: COMMIT that finds STATUS bit 0 set
     - the pending set is replaced and STATUS bit 2 is set
   * - from release 1.4: COMMIT in the cycle that the pending set is loaded for
       sending
     - the loaded set is sent, the new one is pending, and STATUS bit 2 is set
   * - from release 1.4: set and clear of STATUS bit 2
     - never in one cycle (each is a write to its own register); in
       consecutive transfers the later one wins
   * - from release 1.4: write of 1 to STATUS bit 2, then a read of STATUS in
       the next transfer
     - the read returns bit 2 clear, as for any written register; a read after
       a COMMIT that sets the flag returns bit 2 set
   * - from release 1.4: fabric reset while STATUS bit 2 is set
     - the flag clears; after release the defaults are pending, and a COMMIT
       whose data phase falls in the first five cycles after release sets it
       again
   * - from release 1.4: beam reset while STATUS bit 2 is set
     - the flag stays set
   * - the first cycle after each reset
     - beam: a pair is taken in the first cycle of ``in_ready``; fabric: an
       AHB-Lite transfer is taken in the first cycle after release

Derivative dbf512
-----------------

``dbf512`` has the ports and registers of ``dbf`` for 512 beams in each swath:
those of release 1.5 from its release 1.1, and those of release 1.4 in its
release 1.0. The sections below give what differs, and every other value and
cycle above holds for it. The Hooghly-DBF specification, section Derivative
dbf512, gives its function.

Ports of dbf512
~~~~~~~~~~~~~~~

The beam fields of both tags are one bit wider. Every other port, budget and
edge is as in section Ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``in_beam``, ``in_swath``, ``in_segment``
     - in
     - 9, 1, 8
     - beam
     - west
     - the pair's tag, beams 0 to 511
   * - ``cb_beam``, ``cb_swath``, ``cb_segment``
     - out
     - 9, 1, 8
     - beam
     - east
     - the pair's tag

Beam input of dbf512
~~~~~~~~~~~~~~~~~~~~

The block takes one pair per cycle, 80 M pairs/s, which allows up to
78.1 kS/s for each of the 1,024 beams. The rated load is 75 kS/s per beam,
76.8 M pairs/s. ``in_ready`` behaves as in section Beam input, with the
clear sweep of 512 cycles after a beam reset.

Detections of dbf512
~~~~~~~~~~~~~~~~~~~~

The fields of ``dbf`` keep their places, and beam bit 8 takes bit 50.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - found
   * - 62:51
     - 0
   * - 50
     - beam bit 8
   * - 49
     - swath
   * - 48:41
     - beam bits 7:0
   * - 40:33
     - segment
   * - 32:16
     - range, signed, in 1/256 of a pair, counted from pair 0 of the tagged
       segment (-256 to 0 for a crossing from the previous segment)
   * - 15:0
     - amplitude, the summed magnitude of the two pairs

With found = 0, range and amplitude are 0. Read ID before you decode the
word. Software that takes the beam from bits 48:41 alone sees it modulo 256.

Register map of dbf512
~~~~~~~~~~~~~~~~~~~~~~

Two rows differ from section Register map.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Default
     - Description
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0xD5120101
     - block identifier: 0xD512 in bits 31:16, metal revision on the base
       layers of ``dbf512`` in bits 15:8, base-layer revision in bits 7:0.
       Release 1.1 reads 0xD5120101 and release 1.0 reads 0xD5120001
   * - 0x008
     - STATUS
     - RO; bit 2 RW1C
     - 0, 1, 2
     - 0
     - bits 0 and 1 as in ``dbf``. Bit 2: commit replaced, set when a COMMIT
       write finds bit 0 set outside a load cycle; writing 1 clears it,
       writing 0 leaves it

Bits 31:16 of ID tell the blocks apart. 0x0DBF means ``dbf``, with an 8-bit
beam index and bit 50 of the detection word at 0. 0xD512 means ``dbf512``,
with a 9-bit beam index and beam bit 8 in bit 50.

Commit replaced flag of dbf512
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``dbf512`` a COMMIT whose data phase falls in a load cycle (section
Configuration and commit) leaves STATUS bit 2 clear, because the older set is
sent and nothing is replaced. The COMMIT's set becomes pending and is sent after
the transfer. In release 1.4 of ``dbf`` the same COMMIT sets bit 2. This is the
one intended difference in function from release 1.4 (Design review, section
Review of dbf512, DR-16).

After a fabric reset the defaults are pending, and they are loaded in the
fifth fabric cycle after the release. For a single COMMIT after the release,
counted by the cycle of its data phase, which comes at the earliest in the
second cycle, after the address phase of the first transfer:

.. list-table::
   :header-rows: 1

   * - Cycle
     - STATUS bit 0
     - What happens
     - STATUS bit 2, ``dbf512``
     - STATUS bit 2, release 1.4
   * - 2 to 4
     - 1
     - the COMMIT replaces the pending defaults
     - set
     - set
   * - 5
     - 1
     - the defaults are loaded and sent, the COMMIT's set is pending
     - clear
     - set
   * - 6
     - 0
     - the defaults are in transfer, the COMMIT's set is pending
     - clear
     - clear

In traffic the same holds. A COMMIT that meets the load cycle of an earlier
commit leaves bit 2 clear, and one in the cycles before it, while bit 0 is
set, sets bit 2. Clearing by a write of 1, the read of bit 2 in the transfer
after a write, and the effect of each reset are as in release 1.4. You can
trust bit 2 without reading bit 0 as 0 before each COMMIT.

Where requests meet in dbf512
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases differ from section Where requests meet or are new. Every other
case is as there.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - state write and state read on one bank in one cycle
     - the write goes first, the read next cycle
   * - write-back of a segment and start of the next, swaths alternating
     - they go to different banks and never meet
   * - write-back of a segment and start of the next, same swath
     - they go to one bank; a segment with the same index waits for the
       write-back, and a write and a read in one cycle are taken write first
   * - COMMIT in the cycle that the pending set is loaded for sending
     - the loaded set is sent, the new one is pending, and STATUS bit 2 stays
       clear
   * - fabric reset, then a COMMIT
     - a data phase in cycles 2 to 4 after release sets STATUS bit 2, one in
       cycle 5 or later does not

Speed grade dbf512-90
---------------------

``dbf512-90`` is ``dbf512`` at a beam clock of 90 MHz. Its ports, the budgets
of section Port budgets, its register map, identifier, cycles and outline are
those of ``dbf512`` at the same release; only the clock and the rates differ. The
Hooghly-DBF specification, part Speed grade dbf512-90, gives its timing,
with the functional-mode budget of the beam scan chains' ports, which serve
only the tester.

- The beam clock runs at up to 90 MHz, a period of 11.11 ns, where ``dbf512``
  takes 12.5 ns. The fabric clock and the scan shift clocks are unchanged.
- The block takes one pair per cycle, 90 M pairs/s, up to 87.9 kS/s for each
  of the 1,024 beams. The rated load is 86.4 M pairs/s, 84.4 kS/s a beam.
- The port budgets of section Port budgets hold in nanoseconds at the faster
  clock.
