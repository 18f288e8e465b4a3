..  ---------------------------------------------------------------
..  interface.rst   Magpie-PDR ports, registers and behaviour
..  ---------------------------------------------------------------

==============================
Magpie-PDR interface datasheet
==============================

1. Overview
===========

Magpie-PDR takes in-order TCP payload from the segment classifier, finds the
iSCSI PDUs in it and sends one 128-bit descriptor for each PDU to the capture
store manager. This datasheet gives everything that can be seen at the ports
and registers. The behaviour is defined one segment at a time, in the order in
which segments are accepted: every segment sees the effect of every earlier
segment, whatever the spacing between them. The reference model in the
testbench follows this definition.

The block parameter ``WB_ENTRIES`` (3 to 6, set to 4) sizes the context
write-back buffer. Outside the PARAM register it is visible only in the
admission rules of section 4.3.

2. Ports
========

All ports are listed in the next table. Inputs are sampled and outputs are
launched on the rising edge of the clock named in the table.

======================  =====  ======  =========  ==================================================
Port                    Dir    Width   Clock      Description
======================  =====  ======  =========  ==================================================
``clk``                 in     1                  Core clock, 137.5 MHz
``reg_clk``             in     1                  Register clock, ``clk`` divided by two
``rst_n``               in     1                  Core reset, active low
``reg_rst_n``           in     1                  Register reset, active low
``s_axis_tvalid``       in     1       clk        Segment beat valid
``s_axis_tready``       out    1       clk        Segment beat accepted
``s_axis_tdata``        in     64      clk        Payload bytes, lane 0 in bits 7:0
``s_axis_tkeep``        in     8       clk        Byte lanes in use
``s_axis_tlast``        in     1       clk        Last beat of the segment
``s_axis_tuser``        in     131     clk        Segment sideband, valid on the first beat
``m_axis_tvalid``       out    1       clk        Descriptor valid
``m_axis_tready``       in     1       clk        Descriptor accepted
``m_axis_tdata``        out    128     clk        Descriptor
``s_axil_awvalid``      in     1       reg_clk    Write address valid
``s_axil_awready``      out    1       reg_clk    Write address accepted
``s_axil_awaddr``       in     12      reg_clk    Write byte address
``s_axil_wvalid``       in     1       reg_clk    Write data valid
``s_axil_wready``       out    1       reg_clk    Write data accepted
``s_axil_wdata``        in     32      reg_clk    Write data
``s_axil_wstrb``        in     4       reg_clk    Write byte strobes
``s_axil_bvalid``       out    1       reg_clk    Write response valid
``s_axil_bready``       in     1       reg_clk    Write response accepted
``s_axil_bresp``        out    2       reg_clk    Write response, OKAY or SLVERR
``s_axil_arvalid``      in     1       reg_clk    Read address valid
``s_axil_arready``      out    1       reg_clk    Read address accepted
``s_axil_araddr``       in     12      reg_clk    Read byte address
``s_axil_rvalid``       out    1       reg_clk    Read data valid
``s_axil_rready``       in     1       reg_clk    Read data accepted
``s_axil_rdata``        out    32      reg_clk    Read data
``s_axil_rresp``        out    2       reg_clk    Read response, OKAY or SLVERR
``irq``                 out    1       reg_clk    Interrupt, active high, level
``test_mode``           in     1                  Scan test mode, static
``scan_en``             in     1                  Scan shift enable
``scan_in``             in     8                  Scan chain inputs
``scan_out``            out    8                  Scan chain outputs
======================  =====  ======  =========  ==================================================

Every AXI4-Stream and AXI4-Lite handshake follows the AXI rules: a transfer
takes place in a cycle in which both valid and ready are high, and a source
that has raised valid keeps it and its payload until the transfer.

``test_mode`` and ``scan_en`` are held low in functional use. ``scan_in`` is
not read and ``scan_out`` is low in the RTL. Scan insertion connects them.

3. Clocks and resets
====================

3.1 Clocks
----------

``reg_clk`` is ``clk`` divided by two outside the block, with each rising
edge of ``reg_clk`` on a rising edge of ``clk``. Both clocks run whenever
either reset is applied or released.

3.2 Resets
----------

Each reset is taken in by a two-stage synchronizer on its own clock. Both its
assertion and its release therefore take effect on the second rising edge of
that clock after the port changes. In ``test_mode`` the port drives the reset
directly.

The minimum lengths in the next table cover the synchronizer, the
initialization of every flip-flop and every handshake between the domains.

=============  ========================  =============================================
Reset          Minimum length            What it clears
=============  ========================  =============================================
``rst_n``      4 ``clk`` cycles          Pipeline, stream and task valid bits (by the
                                         sweep), descriptor FIFO, statistics counters,
                                         core copy of the configuration, BIST state
``reg_rst_n``  4 ``reg_clk`` cycles      AXI4-Lite slave, configuration registers,
                                         interrupt status and enable
=============  ========================  =============================================

A reset of the core domain alone:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from the cycle in which the
  synchronized reset takes effect until the initialization sweep ends.
  Descriptors still in the FIFO are lost.
- After release, the initialization sweep clears the valid bits of the tag
  and task stores. It lasts 257 cycles and writes in the last 256 of them.
  ``s_axis_tready`` stays low until the sweep ends.
- Accesses to core registers (section 7.1) answer SLVERR while the core is in
  reset or in its sweep. Register-domain registers answer OKAY.
- The core copy of the configuration is reloaded from the configuration
  registers when the reset ends.

A reset of the register domain alone:

- The AXI4-Lite ready signals and ``irq`` are low while it lasts.
- The configuration registers return to their reset values. The core keeps
  the configuration that it had before the reset until the register domain is
  out of reset, and then loads the reset values, which take effect from the
  next segment (section 4.4).
- Traffic, descriptors and statistics are not disturbed.

3.3 Sleep and wake-up
---------------------

The pipeline clocks are stopped after 32 consecutive cycles in which
``s_axis_tvalid`` was low, no segment is in the pipeline, the descriptor FIFO
is empty and neither BIST nor the sweep runs. STATUS.ASLEEP is then 1. The input register
and the register bank keep running.

If ``s_axis_tvalid`` rises in cycle c while the core is asleep,
``s_axis_tready`` is low in cycles c, c+1 and c+2 and rises in cycle c+3
unless another condition of section 4.3 holds it low.

4. Segment input
================

4.1 Beats and sideband
----------------------

A segment is a sequence of beats ending with ``s_axis_tlast``. Bytes are in
stream order from lane 0 (``tdata[7:0]``) upwards. ``tkeep`` is contiguous
from lane 0. Every beat but the last has all eight lanes in use, and every beat
has at least one. A segment has 1 to 256 beats. The sideband on the first beat
is laid out as follows.

=============  =============================================
Bits           Field
=============  =============================================
31:0           Source IPv4 address
63:32          Destination IPv4 address
79:64          Source TCP port
95:80          Destination TCP port
127:96         TCP sequence number of the segment's first byte
130:128        Tap port: bits 2:1 the tap, bit 0 the direction
=============  =============================================

4.2 Streams and tags
--------------------

The two directions of one TCP connection on one tap form a stream pair. Let
endpoint X be the pair (address, port) of the source and Y that of the
destination, compared as 48-bit numbers with the address in the upper bits.
The canonical order puts the smaller endpoint first as A and the other as B;
when X is less than Y, A is X and the orientation bit ``o`` is 1, and when X
is greater than Y, A is Y and ``o`` is 0. When X equals Y, ``o`` is the
complement of the direction bit ``d``, so both directions match one entry.

The pair index ``k`` is bits 6:0 of CRC-8 (polynomial 0x07, initial value 0,
no reflection, no final XOR) over 13 bytes, most significant bit first: the
tap (bits 2:1 of the tap port, zero-extended to a byte), A's address (4 bytes,
most significant first), B's address, A's port (2 bytes) and B's port. The
stream index is ``S = {k, d}``, where ``d`` is the direction bit of the tap
port. The partner of stream S is stream ``S ^ 1``.

The tag store holds one entry for each pair index: A, B, the tap, the
orientation of direction 0 (``o0``) and a valid bit for each direction. A
segment is looked up as follows.

- The entry matches when it has a valid direction and holds the same A, B and
  tap, and ``o ^ d`` equals ``o0``.
- Hit: it matches and direction d is valid. The stream continues.
- New direction: it matches and direction d is not valid. Direction d is set
  valid and stream S starts from its initial state.
- New: no direction is valid. The entry is written with this connection and
  only direction d valid. Stream S starts from its initial state.
- Evict: a direction is valid and the entry does not match. The entry is
  written as for a new pair, so both old streams are gone. Stream S starts
  from its initial state, and its first descriptor carries EVICT.

Streams S and ``S ^ 1`` are linked while both directions of the entry are
valid. A link therefore ends exactly when either direction is evicted.

4.3 Admission
-------------

``s_axis_tready`` is high in a cycle unless one of the following holds:

- the core is in reset or in its sweep, or BIST is running (section 7.3);
- CTRL.ENABLE was 0 in the core copy in the previous cycle;
- the core is asleep or waking up (section 3.3);
- fewer than 8 of the 12 descriptor FIFO entries are free. This holds back
  every beat, including beats inside a segment;
- the next beat is the first beat of a segment, and fewer than
  ``max(2, ceil(7 / WB_ENTRIES))`` cycles have passed since the first beat of
  the previous segment was accepted;
- the next beat is the first beat of a segment and no write-back buffer entry
  is free. An entry is held from a segment's first beat until six cycles
  after its last beat.

With 4 buffer entries, segments of one beat can be accepted every 2 cycles and
segments of two or more beats at one beat a cycle, for any mix of streams.
With 3 entries, one-beat segments are accepted every 3 cycles.

4.4 Configuration sampling
--------------------------

The configuration in force for a segment is the core copy in the cycle in
which its first beat is accepted. The core copy follows CTRL one ``clk`` cycle
after the register clock edge at which a write takes effect. Software changes
CTRL between segments only.

5. PDU parsing
==============

5.1 Markers and sequence numbers
--------------------------------

Each stream expects its next segment to start at sequence number E, which is
the previous segment's sequence number plus its byte count (modulo 2^32). A
stream that starts from its initial state takes the segment's own sequence
number as E.

When CTRL.MARKER_EN is 1, with m = CTRL.MARKER_SHIFT, every payload byte whose
sequence number s has ``s mod 2^m >= 2^m - 8`` is a marker byte. Marker bytes
are removed before parsing. The eight bytes of one marker hold a 32-bit
pointer P twice, most significant byte first. P counts the marker-free bytes
from the byte after the marker to the start of the next PDU.

A segment whose sequence number is not E (a gap) abandons the PDU in progress
without a descriptor, and its stream enters the hunt state. In the hunt state
every byte is discarded. A marker whose eight bytes are all seen in the hunt
state and whose two copies are equal and below 2^24 ends the hunt: the stream
skips P marker-free bytes and then parses a PDU from its first byte, and that
PDU's descriptor carries RESYNC. A marker with unequal copies, or one only
partly seen, is ignored. Without markers a stream stays in the hunt state
until it is evicted.

A stream that starts from its initial state parses a PDU from the segment's
first (marker-free) byte.

5.2 PDU layout and digests
--------------------------

A PDU is made of the regions in the next table, in this order.

==============  ==========================================  =====================================
Region          Length in bytes                             Present
==============  ==========================================  =====================================
BHS             48                                          always
AHS             4 x TotalAHSLength (BHS byte 4)             when TotalAHSLength is not 0
Header digest   4                                           when CTRL.HDIG_EN is 1
Data segment    DataSegmentLength (BHS bytes 5 to 7)        when DataSegmentLength is not 0
Padding         (4 - DataSegmentLength mod 4) mod 4         with the data segment
Data digest     4                                           when CTRL.DDIG_EN is 1 and data is present
==============  ==========================================  =====================================

Multi-byte BHS fields are big-endian. The header digest is the CRC32C of the
BHS and AHS, and the data digest the CRC32C of the data segment and padding
(the iSCSI CRC: reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF,
final XOR 0xFFFFFFFF). A digest is sent least significant byte first. A
mismatch sets HDIG or DDIG. When CTRL changes between segments of one PDU, a
digest is present when its enable is 1 in the configuration of the segment
that holds the last byte of the region before it (the header, or the data and
padding).

5.3 Header fields
-----------------

The fields below are taken from the BHS. Byte numbers count from 0.

===========  ============  ==================================================
Bytes        Field         Use
===========  ============  ==================================================
0, bits 5:0  Opcode        descriptor; sequence and task actions
0, bit 6     I             immediate delivery
1, bit 7     F             final
1, bit 0     S             status in a Data-In PDU
4            TotalAHSLen   layout
5 to 7       DSL           layout; offset update
16 to 19     ITT           task key
24 to 27     CmdSN/StatSN  window check, StatSN update
28 to 31     ExpStatSN/    check against the partner; window update
             ExpCmdSN
32 to 35     MaxCmdSN      window update
36 to 39     DataSN        Data-In and Data-Out check
40 to 43     BufferOffset  Data-In and Data-Out check; R2T; descriptor
===========  ============  ==================================================

The defined opcodes are 0x00 to 0x06 and 0x10 from the initiator, and 0x20 to
0x26, 0x31, 0x32 and 0x3F from the target. The vendor-specific opcodes are 0x1C
to 0x1E from the initiator and 0x3C to 0x3E from the target, as given in
Internet Small Computer System Interface (iSCSI) Protocol (Consolidated),
section 11.2.1.2 (Opcode). Every other opcode is undefined. Opcodes with bit 5
set are target PDUs.

A PDU is parsed and described whatever its opcode, with the lengths, padding,
digests and markers of sections 5.1 and 5.2. Only defined opcodes take
sequence or task actions, so a PDU with a vendor-specific opcode does not count
as a target PDU for learned or for any check. An undefined opcode sets OPCODE.
Release 1.4 takes the vendor-specific opcodes as undefined, so it also sets
OPCODE for them and counts them in OPCODE_ERRORS. Releases 1.5 and 1.6
describe them without OPCODE.

5.4 Sequence words and checks
-----------------------------

Every stream has a sequence word. Its initial state has ``learned`` 0.

==========  =============  ======================================
Bits        Field          Meaning
==========  =============  ======================================
31:0        exp_cmd_sn     ExpCmdSN from the stream's target PDUs
63:32       max_cmd_sn     MaxCmdSN from the stream's target PDUs
94:64       next_stat_sn   bits 30:0 of the next StatSN
95          learned        a target PDU has been seen
==========  =============  ======================================

Each action below takes place when the byte that completes its field is
parsed, in the PDU's own stream S with partner P = S ^ 1. Only defined
opcodes take actions.

===========  ===============================  ==================================================
BHS byte     PDU                              Action
===========  ===============================  ==================================================
27           target PDU that advances         next_stat_sn of S = StatSN + 1
             StatSN (see below)
27           R2T (0x31), or NOP-In (0x20)     next_stat_sn of S = StatSN
             with ITT 0xFFFFFFFF
27           SCSI Command (0x01) with I 0     window check of CmdSN against P's word
31           any target PDU                   exp_cmd_sn of S = bytes 28 to 31
31           SCSI Command (0x01)              ExpStatSN check against P's word
35           any target PDU                   max_cmd_sn of S = bytes 32 to 35
35           target PDU that set              learned of S = 1
             next_stat_sn at byte 27
===========  ===============================  ==================================================

The target PDUs that advance StatSN are 0x21 to 0x24, 0x26, 0x32 and 0x3F,
NOP-In (0x20) with an ITT other than 0xFFFFFFFF, and Data-In (0x25) with S
set. A Data-In without S carries no StatSN and leaves next_stat_sn and
learned as they are. A sequence gap on stream S (section 5.1) clears learned
of S, because the lost bytes may have carried window updates.

The checks are made when S is linked and P's word has learned set. The window
check sets SEQ if ``(CmdSN - exp_cmd_sn) mod 2^32`` exceeds
``(max_cmd_sn - exp_cmd_sn) mod 2^32``, or if ``(max_cmd_sn + 1) mod 2^32``
equals exp_cmd_sn, which closes the window to every CmdSN. The ExpStatSN
check sets SEQ if ``(ExpStatSN - next_stat_sn) mod 2^31`` lies between 1 and
2^30 - 1. An SCSI Command whose ExpStatSN check is not made for lack of a link
or of learned counts once in UNCHECKED_CMDS.

5.5 Task slots
--------------

The task store has 256 slots. The initiator stream of a PDU is S for an
initiator PDU and ``S ^ 1`` for a target PDU. A PDU's slot is
``ITT[7:0] ^ initiator stream`` and its key is the initiator stream with
``ITT[31:8]``. A slot holds a valid bit, the key, the expected DataSN (8
bits) and the expected buffer offset (23 bits). PDUs whose ITT is 0xFFFFFFFF
take no task action. Each action takes place when the byte named in the next
table is parsed.

========  ======================  ================================================================
BHS byte  PDU                     Action
========  ======================  ================================================================
19        SCSI Command (0x01)     If the slot is valid, TASK is set and TASK_COLLISIONS counts.
                                  The slot is then written with the key, DataSN 0 and offset DSL
                                  bits 22:0, which is 0 for a command without immediate data.
19        SCSI Response (0x21)    A valid slot with the same key is freed. Otherwise TASK is set
                                  and TASK_NOT_FOUND counts.
43        Data-Out (0x05),        If the slot is valid with the same key, DATASN is set when
          Data-In (0x25)          DataSN bits 7:0 or BufferOffset bits 22:0 differ from the
                                  expected values, and the slot then expects DataSN + 1 and
                                  BufferOffset + DSL. A Data-In with S set then frees the slot.
                                  If the slot is not valid or holds another key, TASK is set,
                                  TASK_NOT_FOUND counts and the slot is left as it is.
43        R2T (0x31)              If the slot is valid with the same key, it then expects DataSN 0
                                  and the R2T's BufferOffset bits 22:0. No flag is set. If the
                                  slot is not valid or holds another key, TASK is set,
                                  TASK_NOT_FOUND counts and the slot is left as it is.
========  ======================  ================================================================

A write task is therefore checked burst by burst. Unsolicited Data-Out PDUs
start at DataSN 0 after the immediate data, and the Data-Out PDUs that answer
an R2T start at DataSN 0 at the R2T's Buffer Offset. The Data-In PDUs of a
read task count on from DataSN 0 at offset 0 across the whole task. A DataSN
or offset error is missed only when it is a multiple of 256 PDUs or of 8 MiB.

The slot keeps one expected DataSN and offset for the task, and its word has
no spare bit. The following cases are therefore not checked or are flagged
although the traffic is correct:

- R2TSN, the Target Transfer Tag, the Desired Data Transfer Length and the F
  bit of the last Data-Out of a burst are not checked.
- When more than one R2T of a task is outstanding, a Data-Out that answers an
  earlier R2T and follows a later one is flagged DATASN.
- In a bidirectional task the Data-In and Data-Out PDUs share the
  expectation, and an R2T restarts it, so the task is flagged DATASN.
- An R2T that passes the tap while unsolicited Data-Out PDUs of the same
  task are still to follow restarts the expectation, so the rest of the
  unsolicited burst is flagged DATASN.

5.6 Limits of the checks
------------------------

The checks follow from the rules above and miss or flag the cases below.

- A stream that starts from its initial state in the middle of a PDU, after
  an eviction or on a connection that was running before capture began, is
  parsed from that byte as if a PDU began there. It does not hunt until a
  sequence gap occurs.
- A command that follows a lost target segment, before the gap shows on the
  next target segment, is checked against the window learned before the loss
  and can be flagged SEQ.
- A sequence gap clears learned, so the partner's commands count in
  UNCHECKED_CMDS until a target PDU that sets next_stat_sn is parsed again.

6. Descriptor output
====================

One descriptor leaves for each PDU whose last byte was parsed, in the order
in which the PDUs end. Its fields are given in the next table.

========  ================  ======================================
Bits      Field             Value
========  ================  ======================================
7:0       stream            stream index S
13:8      opcode            BHS byte 0 bits 5:0
14        final             F
15        immediate         I
23:16     ahs_length        TotalAHSLength
47:24     data_length       DataSegmentLength
79:48     task_tag          ITT
111:80    buffer_offset     BufferOffset for 0x05 and 0x25, else 0
119:112   flags             see below
127:120   reserved          0
========  ================  ======================================

The flag bits are listed in the next table.

=====  ========  ===============================================================
Bit    Name      Set when
=====  ========  ===============================================================
0      HDIG      the header digest differs
1      DDIG      the data digest differs
2      RESYNC    the PDU is the first after a hunt ended by a marker
3      EVICT     the PDU is the first of a stream that evicted another
4      SEQ       CmdSN outside the window, or ExpStatSN ahead of StatSN
5      DATASN    DataSN or buffer offset differs from the task's
6      TASK      slot collision on a command, or no task for data, R2T or status
7      OPCODE    the opcode is undefined (section 5.3). Release 1.4 also sets
                 it for the vendor-specific opcodes, 1.5 and 1.6 do not.
=====  ========  ===============================================================

The FIFO holds 12 descriptors. Admission stops while fewer than 8 are free,
because up to 7 PDU ends can still be in the pipeline. The FIFO therefore
never overflows and no descriptor is lost or reordered, whatever
``m_axis_tready`` does. With no descriptor waiting, a PDU's descriptor is
valid on ``m_axis`` from the 11th cycle after the cycle in which the beat that
ends the PDU is accepted.

7. Registers
============

7.1 Register map
----------------

The registers are listed in the next table. Addresses are byte addresses;
accesses are 32 bits wide and ``s_axil_wstrb`` is ignored. Address bits 1:0
are ignored. An address that is not listed answers SLVERR and reads 0. A
write to a read-only register answers OKAY and changes nothing. Bits that the
table does not list read 0 and ignore writes. Core registers answer SLVERR
while STATUS.CORE_READY is 0, and writes to them then have no effect.

========  ===========  ====  =====  ===========  ==================================================
Address   Name         Type  Core   Reset        Fields
========  ===========  ====  =====  ===========  ==================================================
0x000     ID           RO    no     0x4D504452   block identifier
0x004     PARAM        RO    no     see fields   3:0 WB_ENTRIES, 15:8 streams - 1 (255),
                                                 23:16 task slots - 1 (255)
0x008     CTRL         RW    no     0x00000D01   0 ENABLE, 1 HDIG_EN, 2 DDIG_EN, 3 MARKER_EN,
                                                 12:8 MARKER_SHIFT
0x00C     STATUS       RO    no     0            0 CORE_READY (1 when the core is out of reset
                                                 and its sweep, also during BIST), 1 BIST_BUSY,
                                                 2 ASLEEP, 3 FIFO_STOP
0x010     IRQ_STATUS   W1C   no     0            0 BIST_DONE, 1 ERROR, 2 EVICT
0x014     IRQ_ENABLE   RW    no     0            same bits as IRQ_STATUS
0x018     STAT_CLEAR   WO    yes                 0 CLEAR: writing 1 clears every counter;
                                                 reads 0
0x020     BIST_CTRL    RW    yes    0            0 START (reads 0), 1 INJECT, 7:4 INJECT_MACRO
0x024     BIST_DONE    RO    yes    0            14:0 one bit a macro, in the order of 7.3
0x028     BIST_FAIL    RO    yes    0            14:0 one bit a macro
0x100     counters     RO    yes    0            24 counters of 32 bits, 0x100 + 4 x n (7.2)
========  ===========  ====  =====  ===========  ==================================================

MARKER_SHIFT values below 6 act as 6 and values above 20 as 20. ``irq`` is
high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. ERROR is set by
each descriptor with a flag and EVICT by each eviction. An IRQ_STATUS bit is
set within 16 core cycles of the beat that causes it; BIST_DONE at the end of
a BIST run. A status bit that is set in the same cycle as its clear stays set.

7.2 Statistics counters
-----------------------

The counters are kept in the core domain and wrap at 2^32. Each event is
counted within 16 core cycles of the beat that causes it. A read returns a
whole value captured on one register clock edge. An event in the cycle in
which STAT_CLEAR takes effect is counted after the clear.

===  ==================  ====================================================
n    Name                Counts
===  ==================  ====================================================
0    SEGMENTS            segments accepted
1    BEATS               beats accepted
2    BYTES               payload bytes accepted, markers included
3    PDUS                descriptors written into the FIFO
4    NEW_STREAMS         segments looked up as new or new direction
5    EVICTIONS           segments looked up as evict
6    SEQ_GAPS            segments with a sequence gap
7    HUNT_SEGMENTS       segments that start while their stream hunts, not
                         the segment whose gap starts the hunt
8    RESYNCS             hunts ended by a marker
9    MARKER_MISMATCH     markers seen in the hunt state with unequal copies
10   MARKERS             markers whose last byte was removed
11   HDIG_ERRORS         descriptors with HDIG
12   DDIG_ERRORS         descriptors with DDIG
13   SEQ_ERRORS          descriptors with SEQ
14   UNCHECKED_CMDS      SCSI Commands not checked for lack of a link or window
15   TASKS_OPENED        SCSI Commands written into a slot
16   TASKS_CLOSED        slots freed
17   TASK_COLLISIONS     SCSI Commands that found their slot valid
18   TASK_NOT_FOUND      data, R2T or status PDUs without their task
19   DATASN_ERRORS       descriptors with DATASN
20   OPCODE_ERRORS       descriptors with OPCODE. Release 1.4 counts the
                         vendor-specific opcodes too, 1.5 and 1.6 only the
                         undefined ones.
21   STALL_CYCLES        cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low
22   FIFO_STOP_CYCLES    cycles in which the FIFO stop is set, whether or
                         not a beat waits
23   ERROR_PDUS          descriptors with any flag
===  ==================  ====================================================

7.3 Memory BIST
---------------

Writing BIST_CTRL with START set begins a run. Admission stops after the
segment in progress, if any, has been accepted whole, and the run waits until
no segment is in the pipeline. Descriptors already in the FIFO
still leave. Every memory enable is then held low for one cycle on each side
of the change of the macros' BIST enables. This also holds when a core reset
ends a run: the reset stops the march access at once, the BIST enables fall
on the next ``clk`` edge, and no macro is accessed while the core is in reset
or on the first edge after the reset ends.

March C- runs on all 15 macros at once at the core clock, through port B for
writes and port A for reads on the two-port macros. Each macro's collar
compares its read data and records a failure. BIST_DONE and BIST_FAIL read 0
while a run is in progress. When the run ends, BIST_DONE has a bit set for
each macro, BIST_FAIL a bit for each failed macro, and IRQ_STATUS.BIST_DONE
is set. BIST_DONE and BIST_FAIL answer SLVERR during the 256-cycle sweep that
starts with IRQ_STATUS.BIST_DONE. Read them once STATUS.CORE_READY is 1.
After the sweep every stream and task is invalid. Counters keep their values.

With INJECT set, the collar of macro INJECT_MACRO inverts bit 0 of its
expected data on every read, so that macro alone fails. A START written while
a run is in progress is ignored.

The macro order for BIST_DONE and BIST_FAIL is: 0 and 1 the tag macros, 2 to 9
the context macros 0 to 7, 10 to 12 the sequence macros 0 to 2, 13 and 14 the
task macros 0 and 1.

7.4 AXI4-Lite ordering
----------------------

The slave handles one write and one read at a time. A write's address and
data may arrive in either order or together, and the write takes effect in
the cycle in which both have been accepted. When a read and a write are
accepted in the same register cycle, the read returns the value from before
the write. A new address is not accepted until the previous response of its
kind has been taken.
