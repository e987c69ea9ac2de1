.. ============================================================================
.. check.rst
.. Check path datasheet
.. ============================================================================

Check Path
==========

1. Design
---------

The check path of a channel computes the pin-level form of every burst, its DBI word and
its four EDC checksums, and it compares every return frame with what was sent or
expected. It reports one check result per frame to retry control within 3 cycles of the
frame's last entry, keeps the detail of failing frames, and turns every final
disposition that retry control hands over into a 64-byte fail record. Each channel has
one check path, in clk_eng.

The path is built from the modules in the following table. The channel engine
instantiates check_path, which holds the other modules and ORs their register responses.

.. list-table:: Modules
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - check_path
     - one channel's check path, with the ports of section 9
   * - edc_unit
     - DBI encoding of write and expected data, write EDC, replay buffer writes, CRC of
       return frames and the EDC compare, EDC registers
   * - crc8_lane
     - CRC-8 of one byte lane over 8 UI as balanced XOR trees
   * - dbi_codec
     - DBI-DC encoder for a row of bytes
   * - read_compare
     - expected-data store, data and DBI compare, check result, fail detail, compare
       registers
   * - fail_capture
     - detail store, record builder with the DBI fold and failing-bit count, capture FIFO
       and record stream
   * - fail_histogram
     - failing UIs of each device pin, section 6.5
   * - check_counter
     - saturating event counter cleared by a register write

Bursts are kept by tag index. A replay carries the tag of the burst it repeats and no
data, so the expected data, the expected EDC and the replay buffer contents written at
the first issue serve every attempt until the burst is final.

2. Burst Data and DBI
---------------------

The engine moves a burst as four 64-bit engine words. Engine word k holds UIs 4k to
4k + 3, 16 bits each, with DQ d of a UI in bit d of its 16 bits. Byte lane b is DQ8b to
DQ8b + 7 with DBI b and EDC b. In the DBI and EDC words, bit 2u + b is pin b at UI u, as
the Interface chapter, section 2.6, gives.

DBI is of the DC kind. A byte lane at one UI that holds more than four 0 bits is
inverted on the pins and its DBI bit is 1. A byte with exactly four 0 bits is sent as it
is. Write DBI and read DBI have separate enables (DBI register, section 7.1). With an
enable off, the engine sends or expects DBI bits of 0 in that direction and does not
decode. The CRC of a return always takes the DBI bits as received.

3. CRC-8
--------

3.1 Definition
~~~~~~~~~~~~~~

The EDC of byte lane b over UIs 8h to 8h + 7 (half h) is the CRC-8 with polynomial
x^8 + x^2 + x + 1 and initial value 0 over the 72 pin-level bits of that lane and half,
with no final inversion. A burst has four checksums. The bits enter a shift register
first bit first. Each step forms the feedback as bit 7 of the register XOR the input
bit, shifts the register left by one, and XORs 0x07 into it when the feedback is 1. CRC
bit n is bit n of the register after the 72nd step.

The input order is set by INPUT_MSB_FIRST. With it at 0, the default, UI 8h comes first
as DQ8b, DQ8b + 1, up to DQ8b + 7 and then DBI b, followed by UI 8h + 1 in the same way.
With it at 1, each UI gives DQ8b + 7 down to DQ8b, and DBI b still comes last.

The output order is set by OUTPUT_MSB_FIRST and EDC_LANE_SWAP. EDC pin p at UI 8h + i
carries the checksum of lane p, or of lane 1 - p when EDC_LANE_SWAP is 1. With
OUTPUT_MSB_FIRST at 1, the default, it carries CRC bit 7 - i, so bit 7 goes out first.
With OUTPUT_MSB_FIRST at 0 it carries CRC bit i. The ASIC model of the testbench must be
built with the same three settings.

3.2 Worked Example
~~~~~~~~~~~~~~~~~~

Lane 0 of half 0 carries the logical bytes in the following table, with write DBI
enabled and the default orders. Bytes 0x01 and 0x00 have more than four 0 bits and are
inverted, while 0xF0, 0x0F and 0x3C have exactly four and are not.

.. list-table:: Lane 0, UIs 0 to 7
   :header-rows: 1
   :widths: 10 18 18 10 44

   * - UI
     - Logical
     - Pins
     - DBI
     - Bits fed, DQ0 first, DBI last
   * - 0
     - 0xFF
     - 0xFF
     - 0
     - 1111 1111 0
   * - 1
     - 0xFE
     - 0xFE
     - 0
     - 0111 1111 0
   * - 2
     - 0x7F
     - 0x7F
     - 0
     - 1111 1110 0
   * - 3
     - 0xF0
     - 0xF0
     - 0
     - 0000 1111 0
   * - 4
     - 0x0F
     - 0x0F
     - 0
     - 1111 0000 0
   * - 5
     - 0x01
     - 0xFE
     - 1
     - 0111 1111 1
   * - 6
     - 0x3C
     - 0x3C
     - 0
     - 0011 1100 0
   * - 7
     - 0x00
     - 0xFF
     - 1
     - 1111 1111 1

The 72 bits give the checksum 0x26 (0010 0110). EDC0 therefore carries 0, 0, 1, 0, 0,
1, 1, 0 at UIs 0 to 7, which are bits 0, 2, 4 up to 14 of the EDC word. With
INPUT_MSB_FIRST at 1 the same pins give 0xA8. This burst, with every other byte 0xFF,
is one of the known-answer vectors, and ``python3 scripts/crc8_vectors.py --example``
prints it.

3.3 Parallel Form
~~~~~~~~~~~~~~~~~

The CRC with initial value 0 is linear, so each CRC bit is the XOR of the input bits
whose single-bit message sets it. crc8_lane builds these 8 masks at elaboration by
running the shift register on each single-bit message, and every output bit is one XOR
tree of at most 72 inputs, three LUT levels deep. The sum of two blocks' CRCs is the CRC
of their XOR, so partial blocks are summed as they arrive. An engine word fills half of
a block (four UIs), and the DBI bits of a read frame are added when its last entry
arrives. Each instance is told by FED_BITS which of its 72 inputs can be nonzero, and
its trees contain only those. Synthesis keeps the hierarchy, so a constant zero at a
port would not be propagated into the trees.

3.4 Known-Answer Vectors
~~~~~~~~~~~~~~~~~~~~~~~~

scripts/crc8_vectors.py computes DBI and the CRC bit by bit from the definitions above,
checks its CRC against the catalogue value 0xF4 of this polynomial for the ASCII message
"123456789", and writes two files into tests/cases, marked as generated. The files are
given in the following table. ``python3 scripts/crc8_vectors.py --verify`` regenerates
them in memory and exits with 3 when a committed file differs.

.. list-table:: Vector files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - check_crc8_blocks.txt
     - 56 single blocks (64 DQ bits, 8 DBI bits), each with its CRC in both input orders
   * - check_crc8_bursts.txt
     - 33 bursts, each with DBI on and off and all eight order settings, giving the
       logical words, pin-level words, DBI word and EDC word

4. Write and Expected Data
--------------------------

The issue event of a burst (issue_valid) arrives one cycle after the scheduler's
acceptance, in the cycle in which its thread pops it (Issue Path chapter, section 2.1).
A burst whose issue event is in cycle c has its four data words on the write-data bus
(writes) or the expected-data bus (reads) in cycles c + 1 to c + 4. edc_unit registers
each word, applies DBI with the enable of the burst's direction, registers the pin-level
word and adds its partial CRCs. The events that follow are given in the following table.

.. list-table:: Issue-side timing, issue event in cycle c
   :header-rows: 1
   :widths: 22 20 58

   * - Event
     - Cycle
     - Port
   * - Pin-level words 0 to 3
     - c + 3 to c + 6
     - wb (writes) or exp (reads), word k in cycle c + 3 + k
   * - DBI word and EDC word
     - c + 7
     - wb word 4 (writes), chk (every burst)
   * - Expected EDC stored
     - c + 7
     - edc_unit store at the tag index

Replay buffer word 4 carries the DBI word in bits 31 to 0 and the expected write EDC in
bits 63 to 32, the layout of the last entry of a read frame. Replays (issue_evt.replay)
write nothing. A write occupies the replay buffer port for five cycles. Writes reserve
nine data slots each, so they are accepted at least six cycles apart, and a simulation
assertion reports two writes closer than five cycles. The exp and chk ports take
bursts at the minimum spacing of four cycles.

The word 4 write also marks the burst complete in the replay buffer, and the slot
calendar selects its readiness from that flag in the same cycle. wb_valid, wb_word and
wb_index of word 4 are therefore driven from flops of their own rather than from the
flops that hold the sum, its direction and its index, whose other loads lie in edc_unit
and read_compare. The copies are kept as separate cells, so the placer can put them
near the calendar. A simulation assertion compares them with the sum flops in every
cycle.

5. Return Check
---------------

5.1 Pipeline
~~~~~~~~~~~~

Both edc_unit and read_compare register each receive entry and read their stores with
the entry's tag index in the same cycle. A read frame is five entries (D0 and D1 up to
D6 and D7, then DBI and EDC), a write-EDC frame one entry and a frame whose header
failed one RXK_ERROR entry. Entries of one frame may have gaps, and a new frame may
start in the cycle after the last one ended. The stages are given in the following
table, with the frame's last entry presented in cycle n.

.. list-table:: Receive stages
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - edc_unit
     - read_compare
   * - n + 1
     - data entries add their partial CRCs, the last entry adds its DBI bits and
       registers the received and computed EDC
     - data entries register their masked pin-level XOR with the expected word, the
       last entry registers the DBI XOR
   * - n + 2
     - compares the EDC words
     - picks each byte's difference flag by the DBI XOR, sets the fail flags
   * - n + 3
     - EDC result valid
     - check result valid, detail writing starts for a failing frame

The check result is therefore valid 3 cycles after the last entry, one cycle inside the
4 cycles that the specification gives the check path in D_EDC. Its fields are all
registered except edc_fail, which passes one gate.

A data entry's masked XOR gives each of its 8 bytes two flags in the following cycle,
one set when the byte differs as received and one set when it differs once inverted.
The DBI XOR of the frame picks one flag per byte at n + 2, so the data compare needs no
inversion of the data themselves. The last data entry comes at least one cycle before
the DBI entry, so its flags are ready in time.

5.2 Read Frames
~~~~~~~~~~~~~~~

The expected-data store holds the pin-level expected words and the expected DBI word of
every read, written by edc_unit at the first issue. The data compare runs on logical
values. Its XOR is the pin-level XOR of received and expected words, with every byte
inverted whose received and expected DBI bits differ, when read DBI is enabled. The XOR
is then masked with DQ_MASK on every UI. A frame is intact when its entries arrive with
indexes 0 to 4 in order, one tag and no other frame in between.

The fields of the check result for a read frame are given in the following table.

.. list-table:: Check result of a read frame
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Set when
   * - data_fail
     - the frame is intact, the data compare is enabled and a masked logical bit differs
   * - dbi_fail
     - the frame is intact, the DBI compare is enabled and the received DBI word differs
       from the expected one
   * - edc_fail
     - the frame is intact, the EDC compare is enabled and the received EDC differs from
       the CRC of the received data and DBI
   * - frame_fail
     - the frame is not intact
   * - write
     - never, it marks write-EDC frames

The received EDC is also compared with the EDC of the expected data. That compare feeds
only the READ_EXPECT_ERRORS counter. The check result does not need it, because
edc_fail already tells a link error from a data failure that the device sent with a
matching EDC.

5.3 Write-EDC and Error Frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write-EDC frame sets write and, with the EDC compare enabled, sets edc_fail when the
returned EDC differs from the expected write EDC stored at its tag index. An RXK_ERROR
entry gives a result with only frame_fail set and the tag field of the entry, which may
be corrupt, and asserts header_fail with it. Only such a result is charged to the oldest
attempt on the link. A frame whose tag index has not been issued since reset is a stray
and gives only frame_fail, and the EDC counters skip a write-EDC frame whose index holds
no expected EDC yet. A stray or a broken read frame leaves header_fail low, because its
header passed its check, so retry control still compares its generation and tag. With
the other generation bit it is discarded, and with a tag other than the oldest attempt's
it aborts the channel with flag 9 (Interface, section 5.2).

6. Fail Detail and Records
--------------------------

6.1 Detail
~~~~~~~~~~

A frame that fails leaves its detail at its tag index when its tag equals the tag of the
latest issue at that index. Older generations and RXK_ERROR frames leave none. The
detail of a read frame is the masked pin-level data XOR, the DBI XOR, the read DBI
enable and DQ_MASK in force at the check, and the received and computed EDC. A write-EDC
frame leaves the received and expected EDC. A passing frame leaves nothing, so a burst
that passes on a retry is logged with the detail of its last failing attempt. A new
issue at an index, and a flush, mark its detail as absent.

6.2 Record Layout
~~~~~~~~~~~~~~~~~

Retry control hands each final disposition over as a log_req_t. The record words are
given in the following table, w0 first, as gte_pkg defines them.

.. list-table:: Fail record
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - w0
     - bits 31:24 0xF7, bit 23 channel, bits 22:20 thread, bits 19:16 attempts, bits 15:12
       kind, bits 11:0 flags, all but the first two from the request
   * - w1
     - time stamp bits 31:0
   * - w2
     - bits 31:16 sequence number, bits 15:0 time stamp bits 47:32
   * - w3
     - bits 31:28 bank, bits 27:12 row, bits 11:4 column, bits 3:0 op
   * - w4 to w11
     - logical data XOR of the failing read, w4 holding link data word 0 (UIs 0 and 1)
   * - w12
     - received DBI word XOR expected DBI word
   * - w13
     - EDC word received
   * - w14
     - EDC computed on chip, the CRC of the received data for a read and the expected
       write EDC for a write
   * - w15
     - bits 31:16 failing data bits, bits 15:9 tag, bits 8:0 zero

The codes of the kind, flags and op fields are given in the following table.

.. list-table:: Record codes
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Values
   * - kind
     - 0x1 REC_FAIL_HARD, 0x2 REC_PASS_RETRY, 0x3 REC_FAIL_NORETRY, 0xA REC_ABORT
   * - flags
     - bit 0 data, bit 1 DBI, bit 2 EDC, bit 3 frame, bit 4 write; in a REC_ABORT
       record the abort cause of Interface, section 4.3 (bits 6, 8, 9, 10 and 11)
   * - w3 op
     - the command op of Interface, section 2.4 (RD 0x2, WR 0x3)

The builder forms w4 to w11 and the failing-bit count of w15 from the detail. It reads
detail word 4 (DBI XOR, enable and mask) in the cycle the request leaves the queue and
the four data words in the next four cycles. Each data word has the bytes whose DBI
differs inverted, when read DBI was enabled at the check, and the mask applied, and it
is registered before it enters the capture FIFO. Its ones are counted in two stages, so
the count is complete when w15 is written.

The time stamp is the count of engine cycles from the end of the clk_eng reset to the
cycle in which the request was taken. Both channels share that reset, so their stamps
can be compared. The sequence number counts every request taken since reset, including
those dropped later, so a drop shows as a gap. A record carries the detail of section
6.1 only when its tag still owns the detail at its index. A write record (op OP_WR or
flag FLAG_WRITE) carries only w13 and w14 of it, and a REC_ABORT record carries none.
Words without detail are 0.

6.3 Capture FIFO and Drops
~~~~~~~~~~~~~~~~~~~~~~~~~~

log_ready is high whenever the check path is out of reset. A request enters a queue of
four. The builder takes one request every 9 cycles and writes its record into the
capture FIFO, 64 bits a cycle. The FIFO holds 64 records (1,024 words, two EBRs), one for
every in-flight entry, so a whole in-flight table that fails at once is kept while the
log drains. The stream sends the 16 words of each record in order at up to one word a
cycle, with rec_last on w15.

A record is dropped whole and counted in DROPPED when its request finds the queue full,
or when the FIFO has no room for all 16 words when its build starts. A dropped record
still takes its sequence number.

6.4 Timing Rules
~~~~~~~~~~~~~~~~

A log request must come at least one cycle after the check result that made the burst
final, so that the detail is marked present before the request samples it. The first
issue of a burst clears its index's present flag one cycle after the issue event, so
no frame of that index may be checked in the cycle of its issue or the cycle after. A
return takes far longer, and a simulation assertion checks the rule. The detail
writer puts word 4 into the store in the result cycle and data words 0 to 3 in the four
cycles after it, so the builder, which reads word 4 two cycles after the result at the
earliest, always finds a complete detail. The builder reads the detail at most 45
cycles after the request. A failing frame of a newer burst at the same index could
replace the detail before then. A queued request therefore loses its detail when its
index is written in any cycle from its request to the cycle it leaves the queue, and a
record whose index is written while it is built is written again without detail. The
newer burst can only be issued after the older one is final, so the case needs a round
trip under 45 cycles.

6.5 Fail Histogram
~~~~~~~~~~~~~~~~~~

The fail histogram of a channel counts the failing UIs of each device pin of the
channel over every checked attempt. It has one 48-bit bin per pin, as given in the
following table. Engine words, DBI words and EDC words are in device terms (section 2),
so a bin belongs to its pin whatever the link lane map and bit order of the LVDS Link
chapter and the CRC order parameters of section 3.1 are set to.

.. list-table:: Histogram bins
   :header-rows: 1
   :widths: 14 20 66

   * - Bin
     - Pin
     - Failing UI
   * - 0 to 15
     - DQ0 to DQ15
     - the logical data bit of DQ d differs from the expected bit, after the DBI of both
       sides has been undone as in section 5.2, and DQ d is not masked by DQ_MASK
   * - 16, 17
     - DBI0, DBI1
     - the received DBI bit differs from the expected DBI bit
   * - 18, 19
     - EDC0, EDC1
     - the received EDC bit differs from the computed EDC bit, the CRC of the received
       data for a read and the expected write EDC for a write

A pin's UIs are counted only when the check result of the frame sets the fail flag of
that pin's compare, which makes the enables of section 7.2 and DQ_MASK apply to the
histogram exactly as they apply to the compare. The frames that count are given in the
following table.

.. list-table:: Frames counted
   :header-rows: 1
   :widths: 30 24 46

   * - Frame
     - Bins
     - Condition
   * - Read frame, intact, of the latest issue at its index
     - DQ, DBI and EDC
     - DQ bins with data_fail, DBI bins with dbi_fail, EDC bins with edc_fail
   * - Write-EDC frame of the latest issue at its index
     - EDC
     - edc_fail
   * - Read frame not intact, stray frame, RXK_ERROR frame
     - none
     - frame_fail is set, and the entries of such a frame cannot be placed on UIs
   * - Frame of an older issue at its index
     - none
     - the frame gives no record and no compare count (section 7.2), and its flags are
       ignored here too

Every attempt of a burst has its own check result, so the first issue and each retry are
counted alike. A read that is replayed in the group of a failing write is counted on
every return, including those whose results retry control discards, so one burst can
add more attempts than RETRY_LIMIT allows its own failures. A result in the cycle of a
flush is counted as well. The count does not depend on
the log request, the request queue or the capture FIFO, so bursts that are dropped,
refused or never logged are counted in full. A passing frame adds nothing. The UIs
compared on one pin are 16 for each read frame in READ_FRAMES of section 7.2, for the DQ
and DBI bins, and 16 for each read or write-EDC frame of the latest issue, for the EDC
bins.

The histogram takes registered copies of the check result, the DBI XOR, the received and
computed EDC and read DBI enable and mask of section 6.1 in the result cycle, and the
four data words of the detail writer in the four cycles after it. It is not on the path
from the return to retry control and adds no cycle to D_EDC. DBI and EDC bins take up to
16 UIs in the cycle after the result, and each DQ bin up to 4 UIs in each of the four
cycles after that.

The highest rates of failing UIs on one pin occur with every bit of every burst failing,
and they are bounded by the links alone. A read frame takes 11 receive slots (88 ns), so
a DQ or DBI pin fails at most 16 UIs every 88 ns, or 181.8 M UIs/s. An EDC pin fails on
reads and writes alike. With row hits a read takes 1 transmit and 11 receive slots and a
write 10 transmit and 2 receive slots, so at most 1/6 burst a slot (4 reads to 5 writes)
fits both links, which is 20.8 M bursts/s and 333.3 M UIs/s on an EDC pin. The
scheduler's placement rule gives less (Issue Path chapter, section 2.3), but the
width does not rest on it. A 48-bit bin therefore wraps after 2^48 / 333.3 M =
8.44 x 10^5 s at the earliest, which is 9.8 days for an EDC bin and 17.9 days for a DQ
or DBI bin. A test of up to 9 days never wraps a bin. Bins do not saturate, and after
that length they wrap to 0.

Each bin is held as a low part in flip-flops beside the compare and a high part in
distributed RAM. The low part is 7 bits for DQ and DBI bins and 9 bits for EDC bins. A
carry out of a low part sets the carry flag of its bin, and one incrementer visits the
20 bins in turn, one a cycle, and adds the flag to the high part. A register read takes
the visit of its bin in the cycle after the request, and the turn of the others then
waits a cycle. A register read command is at least 4 bytes at one byte a clk_usb cycle, which
is at least 6 engine cycles, so at most 4 reads fall in any 24 cycles and a bin is
visited at least once in every 24 cycles. A low part needs at least 32 cycles to carry twice: a DQ bin takes at
most 4 UIs a cycle (128 / 4), a DBI bin 16 UIs a read frame at least 5 cycles apart
(8 frames), and an EDC bin at most 16 UIs a cycle (512 / 16). No carry is therefore
lost at the highest rate.

7. Registers
------------

7.1 EDC
~~~~~~~

The EDC registers at channel base + 0x400 are given in the following table. Writes take
effect in the next cycle. A counter saturates at 0xFFFFFFFF and is cleared by a write of
any value. A clear in the cycle of a counted event wins. Unmapped offsets in the window
read 0. The counters are cleared through the synchronous reset of their flops, from the
reset until the first clock edge after its release, which keeps the clear out of the
carry chain.

.. list-table:: EDC registers
   :header-rows: 1
   :widths: 9 22 14 9 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - DBI
     - RW
     - 0x3
     - bit 0 write DBI, bit 1 read DBI
   * - 0x01
     - CRC_ORDER
     - R
     - 0x0702
     - bits 15:8 polynomial 0x07, bit 2 EDC_LANE_SWAP, bit 1 OUTPUT_MSB_FIRST, bit 0
       INPUT_MSB_FIRST, reset value for the default parameters
   * - 0x02
     - READ_FRAMES
     - R, write clears
     - 0
     - read frames checked
   * - 0x03
     - READ_EDC_ERRORS
     - R, write clears
     - 0
     - read frames whose EDC differs from the CRC of the received data
   * - 0x04
     - READ_EXPECT_ERRORS
     - R, write clears
     - 0
     - read frames whose EDC differs from the EDC of the expected data
   * - 0x05
     - WRITE_FRAMES
     - R, write clears
     - 0
     - write-EDC frames checked
   * - 0x06
     - WRITE_EDC_ERRORS
     - R, write clears
     - 0
     - write-EDC frames whose EDC differs from the expected write EDC

The EDC counters count every read or write-EDC frame that reaches the path, intact or
not, and do not depend on the enables of section 7.2.

7.2 Compare and Fail Capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compare registers at channel base + 0x500 are given in the following table. They
behave as in section 7.1. A read frame whose tag differs from that of the latest issue at
its index, such as a return of an older generation, is discarded without a compare, so
READ_FRAMES, DATA_FAILS and DBI_FAILS skip it. The EDC counters of section 7.1 still
count it.

.. list-table:: Compare registers
   :header-rows: 1
   :widths: 9 18 14 9 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ENABLE
     - RW
     - 0x7
     - bit 0 data compare, bit 1 DBI compare, bit 2 EDC compare
   * - 0x01
     - DQ_MASK
     - RW
     - 0
     - bits 15:0, a 1 leaves that DQ out of the data compare and the record
   * - 0x02
     - READ_FRAMES
     - R, write clears
     - 0
     - intact read frames of the latest issue at their index
   * - 0x03
     - DATA_FAILS
     - R, write clears
     - 0
     - results with data_fail
   * - 0x04
     - DBI_FAILS
     - R, write clears
     - 0
     - results with dbi_fail
   * - 0x05
     - FRAME_ERRORS
     - R, write clears
     - 0
     - results with frame_fail
   * - 0x06
     - RECORDS
     - R, write clears
     - 0
     - records written to the capture FIFO
   * - 0x07
     - DROPPED
     - R, write clears
     - 0
     - records dropped at the queue or the FIFO
   * - 0x08
     - CAPTURE_LEVEL
     - R
     - 0
     - bits 15:0, records in the FIFO, a partly sent one included
   * - 0x09
     - SEQUENCE
     - R
     - 0
     - bits 15:0, sequence number of the next request

Every register answers one cycle after the request. A read in the cycle of an update
returns the value before it.

7.3 Fail Histogram
~~~~~~~~~~~~~~~~~~

The histogram registers share the compare window at channel base + 0x500. They are
given in the following table. HIST_CONTROL, HIST_CLEAR and HIST_HIGH answer one cycle
after the request and HIST_BINn two cycles after it.

.. list-table:: Histogram registers
   :header-rows: 1
   :widths: 12 18 14 9 47

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x10
     - HIST_CONTROL
     - RW
     - 0x1
     - bit 0 enable
   * - 0x11
     - HIST_CLEAR
     - W
     - 0
     - a write of any value clears every bin, reads 0
   * - 0x12
     - HIST_HIGH
     - R
     - 0
     - bits 15:0 bits 47:32 of the latest snapshot, bits 20:16 its bin number
   * - 0x20 to 0x33
     - HIST_BIN0 to HIST_BIN19
     - R
     - 0
     - bits 31:0 of bin 0 to 19, and a snapshot of the whole bin

A read of HIST_BINn takes a snapshot of all 48 bits of bin n in the cycle after the
request and returns its low 32 bits. The cycle between keeps the path from the register
bus, which comes from the host corner of the device, out of the incrementer. HIST_HIGH returns the upper 16 bits of that same snapshot
until the next read of a bin, so a bin is read as HIST_BINn followed by HIST_HIGH, and
the two words are consistent. The outcomes where requests meet are given in the
following table.

.. list-table:: Histogram requests that meet
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Frame result and enable write
     - A frame is counted in full when the enable is set in its result cycle and not at
       all when it is clear. A write takes effect in the next cycle.
   * - Frame result and HIST_CLEAR write in cycle c
     - Frames whose result came in cycle c or earlier are not counted, including the
       UIs of such frames still in the histogram's pipeline. Frames whose result comes
       in cycle c + 1 or later are counted in full. Every bin reads 0 from cycle c + 1
       until its first new UI. HIST_HIGH keeps the snapshot taken before the clear until
       the next bin read.
   * - Bin read while the bin is incremented
     - The snapshot holds every UI of the frames whose result came at least 8 cycles
       before the request and none of the frames whose result came after it. A frame
       in between can be partly in it, and its other UIs appear in a later read. Once
       the channel has had no result for 8 cycles, every read returns the final count.
   * - Channel abort (flush)
     - Counts are kept. A frame whose result came before the flush is counted in
       full, because the detail writer finishes the frame's four data words through
       the flush. A result in the cycle of the flush is counted in full, as the
       compare counters count it, although retry control does not take it. Frames still
       in the receive pipeline give no result.
   * - HIST_HIGH read without a bin read since the last snapshot
     - Returns the upper word of the latest snapshot again.

8. Flush and Reset
------------------

flush (the channel's abort) clears the receive and issue pipelines, the frame in
progress and the detail presence of every index. Results of frames still in the pipeline
are lost, which is what an abort needs. The request queue, the capture FIFO, the
counters, the histogram and the registers are kept, so records already handed over still
reach the log. The detail writer finishes the data words of a frame whose result came
before the flush, so its detail and its histogram counts are complete.
The reset of clk_eng clears everything, the capture FIFO and the time stamp included.
While it is asserted, log_ready, rec_valid, result_valid, wb_valid and the register
acknowledge are low. The counters clear on the clock edges during the reset, of which
the reset synchronizer gives at least two. The first cycle after its release accepts a
request on every port. The histogram's high parts are cleared in the 20 cycles after the
release, and every bin reads 0 from the first cycle. The histogram in a reset of each
other domain is given in the Interface chapter, section 5.8.

9. Ports
--------

The ports of check_path are given in the following table. All are in clk_eng.

.. list-table:: check_path ports
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Function
   * - clk, rst_n
     - in
     - clk_eng and its reset
   * - flush
     - in
     - channel abort, section 8
   * - reg_req, reg_rsp
     - in, out
     - register bus, windows at CHANNEL_BASE + 0x400 and + 0x500
   * - issue_valid, issue_evt
     - in
     - burst popped by its thread in this cycle, or replay attempt committed in the cycle
       before
   * - wd_valid, wd_data
     - in
     - write data, words 0 to 3 in cycles c + 1 to c + 4
   * - ex_valid, ex_data
     - in
     - expected read data, same timing
   * - rx_valid, rx_entry
     - in
     - receive entries, one a cycle at most
   * - wb_valid, wb_index, wb_word, wb_data
     - out
     - replay buffer write port, section 4
   * - result_valid, result
     - out
     - check_result_t, 3 cycles after the frame's last entry
   * - header_fail
     - out
     - the result comes from an RXK_ERROR entry, with result
   * - log_valid, log_req, log_ready
     - in, in, out
     - final dispositions, section 6.3
   * - rec_valid, rec_data, rec_last, rec_ready
     - out, out, out, in
     - record stream, w0 first

The parameters of check_path are CHANNEL_BASE, CHANNEL (record bit 23),
INPUT_MSB_FIRST, OUTPUT_MSB_FIRST, EDC_LANE_SWAP and CAPTURE_WORDS (1,024). edc_unit
passes read_compare the pin-level expected words (exp), the DBI word of each burst
(chk), the read DBI enable and its EDC result, which arrives in the same cycle as the
compare's own.

10. Resources and Timing
------------------------

The size of the check path is counted in LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4) in a synthesis of check_path with the hierarchy kept, as in the whole
image. The modules are given in the following table.

.. list-table:: Size of one channel's check path
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Module
     - Instances
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT4 equivalents
   * - check_counter
     - 11
     - 44
     - 187
     - 0
     - 418
   * - crc8_lane
     - 12
     - 402
     - 0
     - 0
     - 402
   * - dbi_codec
     - 1
     - 153
     - 0
     - 0
     - 153
   * - edc_unit
     - 1
     - 802
     - 3
     - 0
     - 808
   * - read_compare
     - 1
     - 974
     - 0
     - 8
     - 1,006
   * - fail_capture
     - 1
     - 964
     - 75
     - 31
     - 1,238
   * - check_path
     - 1
     - 33
     - 0
     - 0
     - 33
   * - Total
     - 28
     - 3,372
     - 265
     - 39
     - 4,058

The total is 58 above the estimate of 4,000 LUTs for the two units. The path also
holds 3,133 flip-flops and 10 EBRs. The EBRs are the expected-data store (2), the
detail store (2), the summary store (2), the capture FIFO (2), the expected EDC store
(1) and the expected DBI store (1), against the estimate of 14. The owner of each
index's detail, its data flag and the generation bit of its tag, takes two of the eight
bits that the two EBRs of the summary store leave spare beside the EDC pair. The index
field of the tag is the word's own address, which a simulation assertion checks. The
builder reads that word at the head's index in the cycle the request leaves the queue,
so the owner is registered in time for step 0. The issued tags and the request queue
are LUT RAM, because both are read in the cycle their value is used.

The fail histogram adds one module to each channel. In the same synthesis, fail_histogram
has 552 LUT4, 112 CCU2C and 22 DPR16X4, 864 LUT4 equivalents, with 447 flip-flops and no
EBR. Its bar is a tenth of the 2,244 LUT4 equivalents that read_compare and fail_capture
had at release 1.0, that is 224, so the histogram misses it by a factor of 3.9. The 20
low parts and their adders take a pin's UIs as fast as they arrive, up to 64 a cycle,
and the high parts, their incrementer and the read of a low part for a snapshot take the
rest. A narrower structure would lose counts at the highest rate of section 6.5 or
count fewer pins.

Each module was timed alone out of context at 120 MHz on seeds 1 and 2. The figures of
the check path's out-of-context run record are summarized in the following table, with
the lower frequency of the two. The out-of-context synthesis flattens each module, so
its logic cells are not comparable with the sizes above.

.. list-table:: Out-of-context results, one channel
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Module
     - Logic cells
     - Flip-flops
     - EBRs
     - Achieved
   * - edc_unit
     - 1,532
     - 864
     - 1
     - 164.7 MHz
   * - read_compare
     - 2,653
     - 2,242
     - 9
     - 141.9 MHz

11. Verification
----------------

The unit tests are given in the following table. Each prints TEST PASSED when every
check has held and stops with an error otherwise.

.. list-table:: Unit tests
   :header-rows: 1
   :widths: 18 14 68

   * - Test
     - Simulators
     - Coverage
   * - check_crc8
     - Verilator, Icarus
     - crc8_lane in both input orders against the block vectors
   * - check_dbi
     - Verilator, Icarus
     - every byte value through the encoder with the enable on and off, and decoded back
       in the testbench
   * - check_edc
     - Verilator
     - eight edc_unit instances, one per order setting, against the burst vectors on
       the write, expected and receive sides, single-bit errors in data, DBI and EDC,
       frames back to back with and without gaps, error frames, flush in mid-frame and
       mid-burst, the closest burst spacings, counters, a reset in mid-frame and a frame
       in the first cycle after it
   * - check_xprop
     - Icarus, Verilator
     - check_path in four states, with no unknown control output, result or record word
       after reset, including a stray frame at an index never issued
   * - check_path
     - Verilator
     - check_path with non-default orders against a reference model written from this
       document, which is first checked against the vectors. It covers every kind of
       error, broken frames, stale generations, pass on retry, write and abort records,
       masks and enables, flush, the detail replaced before or during a build, the FIFO
       full with the stream stalled, queue overrun, and a reset in mid-record with a
       request and a register access in the first cycle after release
   * - check_histogram
     - Verilator
     - check_path with lanes swapped and both orders LSB first against a model of the
       bins written from sections 6.5 and 7.3. It covers every frame kind of the frames
       counted, DQ_MASK and the enables, read DBI on and off, every bit failing with
       read frames back to back and write-EDC frames in every cycle, the clear and the
       enable written in and beside a result cycle, bin reads from 2 cycles before to 9
       cycles after a result against the 8-cycle bound, a flush from the result cycle to
       5 cycles after it and in the receive pipeline, HIST_HIGH read again, and six
       clk_eng resets in mid-traffic with every bin read in the 20 cycles after a release.
       Register requests are kept 6 cycles apart, the closest the bridge allows

The commands ``python3 scripts/run_tests.py --only check_`` and
``python3 scripts/crc8_vectors.py --verify`` run them. Together check_edc and check_path
reach every line of the RTL, apart from the functions that crc8_lane runs at
elaboration. The check_edc and check_path testbenches do not run in Icarus, whose
support of queues and unpacked task arguments they exceed, although the RTL compiles in
Icarus. The expected EDC of a read (READ_EXPECT_ERRORS) is checked by counter only.
