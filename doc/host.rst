.. ============================================================================
.. host.rst
.. Host bridge, register bus, fail log and SDRAM
.. ============================================================================

Host and Fail Log
=================

1. Design
---------

The host reaches the image through an FT232H-class USB bridge in synchronous FIFO mode.
The bridge logic (host_bridge) runs on clk_usb at 60 MHz, which is the bridge's CLKOUT
on A2 passed through the ULC PLL in zero-delay feedback. It reads command bytes, sends
register requests to clk_eng through a toggle handshake, and returns replies and log
records. The register bus master (reg_master) and the global registers (global_regs) run
on clk_eng at 90 MHz. Fail records from the two channels cross into clk_sdr through one
gray-pointer FIFO each, and the fail log (fail_log, sdram_log_engine) keeps them as a
circular log of 64-byte records in a 512 Mb x16 SDR SDRAM driven by sdram_ctrl at
100 MHz. Records read by the host leave clk_sdr through a third FIFO toward clk_usb.
host_top connects these blocks and is the only instance the top level needs.

The crossings of this block are listed in the following table.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Cell
     - Contents
   * - clk_usb
     - clk_eng
     - cdc_handshake
     - register request (tag, write, address, data)
   * - clk_eng
     - clk_usb
     - cdc_handshake
     - register response (tag, timeout, data)
   * - clk_eng
     - clk_sdr
     - cdc_async_fifo, 512 x 32, one per channel
     - fail record words, w0 first
   * - clk_sdr
     - clk_usb
     - cdc_async_fifo, 512 x 32
     - log read stream
   * - clk_usb
     - clk_sdr
     - cdc_handshake
     - log read request (record count) and record-taken events
   * - clk_sdr
     - clk_usb
     - cdc_handshake
     - log read grant (record count)
   * - clk_sdr
     - clk_eng
     - cdc_handshake
     - log snapshot (pointers, flags, per-channel event counts)
   * - any
     - clk_eng, clk_sdr, clk_usb
     - cdc_sync2
     - the other domains' resets, PLL lock, trigger inputs

2. Host Byte Protocol
---------------------

The host sends commands as bytes and the bridge answers each one with a reply. Commands
are handled one at a time in the order received, and the host may queue the next command
before the previous reply has arrived. Multi-byte fields are little-endian. Byte 0x00 is
a no-operation and is skipped without a reply, so it can pad a command stream.

The commands and their replies are given in the following table.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Host sends
     - Bridge replies
   * - Register write
     - 0x01, address (3 bytes), data (4 bytes)
     - 0x81, status
   * - Register read
     - 0x02, address (3 bytes)
     - 0x82, status, data (4 bytes)
   * - Log read
     - 0x03, maximum record count (2 bytes)
     - 0x83, status, record count N (2 bytes), then N records of 64 bytes
   * - Reset request
     - 0x04, domain mask (1 byte)
     - 0x84, status
   * - Status
     - 0x05
     - 0x85, status, status word (4 bytes)
   * - Any other code
     -
     - 0xFF, 0x04

A register address is the 20-bit word address of the register bus in bits 19 to 0 of
the 3-byte field. The upper four bits are ignored. A register read that fails returns
zero data.

The status byte takes the values in the following table.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - no unit acknowledged the register access within 16 clk_eng cycles
   * - 0x02
     - clk_eng did not answer within 255 clk_usb cycles, because it was in reset or
       a reset interrupted the access
   * - 0x03
     - the log is not available, because clk_sdr is in reset
   * - 0x04
     - unknown command code

A log read returns N records, where N is the smaller of the requested maximum and the
number of records in the log that the bridge has not yet sent. Each record is sent as 16
little-endian 32-bit words, w0 first, in the layout of the fail record of the Check Path
chapter. The log writer sets bit 23 of w0 to the channel whose stream carried the
record. A record leaves the log when the bridge has seen the USB part accept its last
byte.

The reset request asserts the domain resets of its mask (bit 0 clk_eng, bit 1 clk_tx,
bit 2 clk_sdr) for 4,096 clk_usb cycles (68 us), and the reply follows their release.
The clk_usb reset is requested through the global registers instead, because it clears
the bridge itself.

The status word holds the fields in the following table.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - register path ready (both ends of the clk_eng crossing out of reset)
   * - 1
     - log path ready (clk_sdr out of reset)
   * - 2
     - transmit order error seen (section 3)
   * - 15:8
     - unknown command bytes, saturating at 255
   * - 23:16
     - replies with status 0x02, saturating at 255
   * - 31:24
     - protocol version, 0x01

After each reply the bridge strobes SIWU# low for one cycle, so that the part sends a
short reply at once instead of waiting for its latency timer.

3. USB FIFO Interface
---------------------

Every bridge pin passes through an I/O-cell flip-flop. In normal operation the bridge
alternates between a write phase and a read phase. It writes while it has reply bytes
and samples TXE# low, and it reads while RXF# is low and its 16-byte command queue has
room for four more bytes. Reply bytes take precedence over reading. A read phase drives
OE# low one cycle before RD#, as the part requires. Between a write phase and a read
phase the bus is released for one cycle in each direction, so the bridge and the part
never drive the data bus together.

A byte is read at a rising edge when RD# was low and RXF# is low at that edge, and the
bridge keeps exactly those bytes. A byte is written at a rising edge when WR# was low and
TXE# is low at that edge. Because TXE# reaches the bridge's logic one cycle late, a byte
can be driven while the part is full. The bridge therefore keeps every byte until it has
seen it accepted, and on a refused byte it resends from the oldest unaccepted one. This
relies on TXE# staying high for at least two consecutive edges once it rises, which is
an assumed property of the part. A byte accepted out of order sets bit 2 of the status
word. The bridge can then count one byte more than it sent, wait for queue
space that never frees and stop answering. Only the reset button clears
this state, because the clk_usb reset register is reached through the bridge.

4. Register Bus
---------------

The register master in clk_eng issues one access at a time on reg_req_t and ORs the
reg_rsp_t of every unit. An access completes with the first acknowledge 1 to 15 cycles
after the request strobe. When no acknowledge arrives within 16 cycles, the master
returns status 0x01 and records the address. A response whose request arrived while
clk_usb was in reset, or that is pending when clk_usb enters reset, is dropped, because
the bridge restarts its request tags after a reset.

The master answers the window at 0x01000 itself. Its registers are given in the
following table.

.. list-table:: Register bus registers at 0x01000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x01000
     - BUS_REQUESTS
     - read
     - host register accesses since the clk_eng reset
   * - 0x01001
     - BUS_TIMEOUTS
     - read
     - accesses that no unit acknowledged
   * - 0x01002
     - BUS_TIMEOUT_ADDRESS
     - read
     - address of the last such access

5. Global Registers
-------------------

The global registers at 0x00000 are given in the following table. Addresses inside the
window that are not listed read zero.

.. list-table:: Global registers at 0x00000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00000
     - ID
     - read
     - 0x47544531
   * - 0x00001
     - VERSION
     - read
     - 0x00010000
   * - 0x00002
     - SCRATCH
     - read, write
     - any value, cleared by a clk_eng reset
   * - 0x00003
     - PLL_LOCK
     - read
     - bits 3:0, pll_lock as given by the clock and reset block, bit 0 engine, bit 1
       transmit, bit 2 SDRAM and bit 3 bridge PLL
   * - 0x00004
     - RESET_STATUS
     - read, write 1 to clear
     - bits 2:0, clk_tx, clk_sdr and clk_usb in reset now. Bits 10:8, the same
       domains have entered reset since the bit was cleared
   * - 0x00005
     - RESET_REQUEST
     - read, write
     - writing 1 to bit 3 requests a clk_usb reset (rst_req[3]). It asserts 1,024
       clk_eng cycles after the write and lasts 1,024 clk_eng cycles. Bit 3 reads 1 until it ends
   * - 0x00006
     - TRIGGER_CONTROL
     - read, write
     - described below
   * - 0x00007
     - LED_CONTROL
     - read, write
     - bits 7:4 select a fixed value for LEDs 3 to 0, taken from bits 3:0
   * - 0x00008
     - TRIGGER_STATUS
     - read
     - bits 1:0, the trigger inputs
   * - 0x00010
     - CHANNEL_A_STATUS
     - read
     - bits 15:0, channel A summary (Issue Path chapter)
   * - 0x00011
     - CHANNEL_B_STATUS
     - read
     - bits 15:0, channel B summary

The delay of the clk_usb reset lets the reply to the write that requested it leave the
bridge first. The reply to the next command may still be lost if it arrives before the
reset.

TRIGGER_CONTROL selects the source of each trigger output and of each channel's trigger
input. Its fields are given in the following table.

.. list-table:: TRIGGER_CONTROL fields
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0, 5:4
     - trig_out[0], trig_out[1] source
     - 0 bit 8 or 9 of this register, 1 channel A event, 2 channel B event, 3 trig_in of
       the same index
   * - 17:16, 19:18
     - channel A, channel B trigger source
     - 0 none, 1 trig_in[0], 2 trig_in[1], 3 bit 24 or 25 of this register

Without an override, LED 0 shows that every PLL is locked, LEDs 1 and 2 show bit 0
(busy) of the channel A and B summaries, and LED 3 blinks at about 1.3 Hz.

6. Fail Log
-----------

6.1 Organization
~~~~~~~~~~~~~~~~

The log holds 2^20 = 1,048,576 records of 64 bytes, which is the whole SDRAM. Record
index r is stored in bank r[1:0], row r[19:7], columns 32 x r[6:2] to 32 x r[6:2] + 31,
so consecutive records fall in different banks. Each record is 32 beats of 16 bits. Beat
2w holds bits 15:0 of word w and beat 2w + 1 holds bits 31:16.

The log keeps three record counters in clk_sdr. The write index counts records written,
the read index counts records taken by the host, and the fetch index counts records read
out toward the bridge. The indices count modulo twice the capacity, 2^21, so the log
holds write index minus read index records modulo 2^21 and is full at 1,048,576.

6.2 Writing
~~~~~~~~~~~

A channel's record is taken from its crossing FIFO once the FIFO holds all 16 words.
The two channels are served alternately. The whole-record test is registered, and a
record starts only in the second of two idle cycles, so records are at least 18 clk_sdr
cycles apart (5.6 M records/s against the 1.25 M of the log write budget). When the log
has room, counting the records already being staged, the record is copied into one of
two 16-word staging buffers and then written to the SDRAM. When the log is full, the
record is taken and dropped, and counted as refused for its channel. A full log
therefore never stalls fail capture.

6.3 Reading
~~~~~~~~~~~

A log read command sends its count to clk_sdr, which grants at most the records not yet
fetched and replies with the grant. The engine then reads the granted records into the
stream FIFO while that FIFO has room for them. Reads and writes alternate when both are
waiting. The bridge reports each record whose last byte the USB part has accepted, and
only then does the read index advance. A record that the host does not drain therefore
stays in the log, and the bridge waits on TXE#.

The bridge has two record buffers of 16 words in LUT RAM. It copies a record from the
stream into a free buffer and queues the record's first byte only when all 16 words are
held. The next record is fetched while the previous one is sent, so the bridge can
queue one byte every clk_usb cycle, which is the 60 MB/s of the FIFO bus. The unit
testbench measures 59.6 MB/s over 48 records with the part always ready, against the
host drain of about 40 MB/s that the specification assumes.

6.4 Accounting
~~~~~~~~~~~~~~

Every record that a channel hands to the log ends in exactly one of three states: taken
by the host, refused by a full log, or lost to a reset of clk_sdr. The counters live in
clk_eng, so they survive resets of clk_sdr and clk_usb. Refusals and takes are reported
from clk_sdr as counts since the previous snapshot. When clk_sdr enters reset, every
record received and not yet taken or refused is counted as lost, and records that arrive
while clk_sdr is in reset are taken whole and counted as lost. Once the log has been
drained, received equals taken plus refused plus lost for each channel. Together with
fail capture's dropped counter (Check Path chapter), every failing burst is then either
logged or counted as dropped.

The counters restart at a clk_eng reset, while the log keeps its records. The identity
therefore holds over any interval that begins with an empty log after a clk_eng reset.
Records refused or taken in the last snapshot interval before a clk_sdr reset, about
0.2 us, are counted as lost instead.

6.5 Log Registers
~~~~~~~~~~~~~~~~~

The log registers at 0x02000 are read-only and given in the following table. The
pointers come from the latest snapshot and lag clk_sdr by under 0.3 us.

.. list-table:: Log registers at 0x02000
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x02000
     - LOG_STATUS
     - bit 0 clk_sdr running, bit 1 SDRAM initialized, bit 2 log full
   * - 0x02001
     - LOG_CAPACITY
     - records the log holds, 1,048,576
   * - 0x02002
     - LOG_WRITE_INDEX
     - records written since the clk_sdr reset, modulo 2^21
   * - 0x02003
     - LOG_READ_INDEX
     - records taken since the clk_sdr reset, modulo 2^21
   * - 0x02004
     - LOG_COUNT
     - records in the log, 0 to 1,048,576, the difference of the two indices modulo
       2^21
   * - 0x02010 + 4c
     - RECEIVED
     - records channel c handed to the log
   * - 0x02011 + 4c
     - REFUSED
     - records of channel c refused by a full log
   * - 0x02012 + 4c
     - TAKEN
     - records of channel c taken by the host
   * - 0x02013 + 4c
     - LOST
     - records of channel c lost to a clk_sdr reset

6.6 Resets
~~~~~~~~~~

A reset of clk_sdr alone empties the log and its crossing FIFOs. The records involved
are counted as lost (section 6.4), the SDRAM is initialized again, and the engines run
on. A log read that starts while clk_sdr is in reset returns status 0x03 and no records.

A log read in progress still sends the number of records given in its reply, because
that count has already been sent. The outcome for each record of the reply is given in
the following table.

.. list-table:: Records of a log read when clk_sdr goes down
   :header-rows: 1
   :widths: 40 60

   * - Record when the log goes down
     - Sent as
   * - Bytes already queued toward the part
     - the whole record, completed from the bridge's buffer
   * - Held whole in a buffer, no byte queued yet
     - 64 zero bytes
   * - Words still arriving from the stream
     - 64 zero bytes, and the words already held are dropped
   * - Not yet fetched
     - 64 zero bytes

Every record after the first record of zero bytes is also of zero bytes, so the host
receives whole records followed by zero records and never a record cut short. A zero
record is recognized by its fourth byte, which is bits 31:24 of w0 and holds 0xF7 in
every record from the log. Words are sent little-endian, so the first byte of a record
is bits 7:0 of w0, the low flag bits, and it can be zero in a whole record.

A record completed from the buffer is never reported taken, because the log it came from
is gone, so it is always counted as lost although the host holds it whole. The same holds
for a record whose last byte the part accepts after the reset begins, and for one whose
take had not reached clk_sdr before the reset (section 6.4). After an interrupted read
the host can therefore hold more whole records than TAKEN counts.

A reset of clk_usb alone loses the reply in progress. The host should discard the
partial reply and clear the part's receive buffer. Records the bridge had not reported
taken stay in the log and are sent again. A record whose last byte the part accepted
just before the reset can be sent a second time, and its sequence number in w2
identifies it. Register accesses in flight are dropped as described in section 4.

No port of the block accepts a transfer while the logic behind it is in reset. The
record inputs are held not ready during a clk_eng reset, the SDRAM port accepts no
access until initialization ends, and the bridge reads no byte while clk_usb is in
reset.

7. SDRAM Controller
-------------------

The controller drives a 512 Mb x16 SDR SDRAM (4 banks, 8,192 rows, 1,024 columns) at
100 MHz with CAS latency 3 and burst length 8. After reset it holds COMMAND INHIBIT for
200 us, then precharges all banks, gives 8 auto refreshes and loads the mode register
(0x033). It accesses one record at a time with a bank closed after every access. The
command steps of one access are given in the following table.

.. list-table:: Record access, in 10 ns cycles from ACTIVE
   :header-rows: 1

   * - Cycle
     - Command
     - Rule
   * - 0
     - ACTIVE, bank r[1:0], row r[19:7]
     -
   * - 2, 10, 18, 26
     - READ or WRITE, 8 beats each
     - tRCD 20 ns
   * - 2 to 33
     - write data, one beat a cycle
     -
   * - 35
     - PRECHARGE of the bank
     - tWR 2 cycles after the last write beat, tRAS met
   * - 37
     - next ACTIVE
     - tRP 20 ns

An auto refresh is issued every 740 cycles (7.4 us) between accesses, so the longest
interval, one access later, is 7.77 us against the 7.8125 us that 8,192 rows in 64 ms
require. A refresh occupies 7 cycles (tRFC 70 ns).

Read data are captured by the I/O-cell registers five cycles after the cycle that
decides the READ. The SDRAM clock leaves through an ODDR inverted, so the SDRAM samples
commands in the middle of the controller's cycle, and CAS latency 3 places the read data
on the fourth controller edge after the command leaves.

The efficiency follows from the access length. A record moves 32 beats in 37 cycles,
and refresh takes 7 cycles in 740, so the efficiency is 32 / 37 x (1 - 7 / 740) =
85.7 %, or 1.37 Gb/s against the 70 % (1.12 Gb/s) of the requirements. This is
2.68 M records/s, which covers the 1.25 M records/s of log writes and the 0.94 M
records/s that the bridge bus can carry at 60 MB/s. The controller testbench measures
85.6 % on a stream of writes.

8. I/O Timing Budgets
---------------------

The timing budgets of the SDRAM and bridge pins are given in the I/O Timing Budgets
chapter, sections 4 and 5, from routed delays, the device timing and the assumed part
figures. They replace the estimates that were made here before the image was routed.

The input hold is the bridge margin that the clock placement decides. A clk_usb edge
must reach the input registers, plus their hold time, before a part output that
changes 1.0 ns after CLKOUT arrives there. A later clk_usb makes this margin smaller,
so the clock is never shifted later, and the input setup margin (8.9 ns) needs no
help. The bridge PLL closes its loop through the global tree of clk_usb for this
reason (Clock and Reset Plan, section 2.2).

The estimate took a delay of 3.0 to 5.5 ns from a clk_sdr edge to the SDRAM clock at
the part. The routed figures give 3.158 to 3.536 ns (ODDRX1F, pad route, LVCMOS33 buffer
and the assumed 0.5 ns trace). The SDRAM testbench delays the clock by 4 ns, which lies
inside the estimate but 0.46 ns beyond the routed range.

9. Verification
---------------

The unit tests run in Verilator. tb_sdram_ctrl drives the controller against an SDRAM
model that checks the initialization sequence, tRCD, tRP, tRAS, tRC, tRFC, tWR, tMRD,
the refresh interval, setup and hold at the SDRAM pins, and bus turnaround, and it reads
back records written at random and edge addresses. It also measures the write
efficiency and resets clk_sdr in the middle of a burst with an access in the first cycle
after release. It runs in Icarus as well.

tb_host_log drives host_top through an FT232H model on the bridge pins and the SDRAM
model, with two record sources and a register responder whose acknowledge latency covers
1 to 15 cycles. It covers register reads and writes, the bus timeout, unknown commands,
log reads with random TXE# stalls, a log that fills while the host does not read, a
reply that the host does not drain, a reset of clk_sdr alone and of clk_usb alone in
mid-traffic with an access at release, a clk_sdr reset during a log read that the part
holds off, the clk_usb reset register and an engine reset through the bridge. In the
held-off read the part stops inside record 0, while record 1 has started in the
bridge's queue and record 2 is held whole, so exactly two whole records must arrive,
followed by 14 records of zero bytes. The testbench also times a log read of 48 records
with the part always ready, which must reach the host drain of 40 MB/s. After each
phase it checks received = taken + refused + lost for each channel and that every
record the host holds is bit-exact. The host must hold the taken records exactly,
except that it may hold up to two more for each clk_sdr reset (sections 6.4 and 6.6).
This testbench runs in Verilator only, because Icarus cannot elaborate its queue
arguments.

A second run of tb_host_log (host_take_guard, plusarg +take_guard, reset hold of 4,096
cycles) shows that a record end accepted after a clk_sdr reset takes nothing from the
new log (section 6.6). Once the bridge has started to send, it reads no command until
every byte it holds has been accepted, so the host sends four commands together: a log
read of three channel 0 records, a reset request for clk_sdr, a reset request with an
empty mask, and a log read of four channel 1 records. The part accepts all but the last
byte of the first reply. That byte waits in the bridge while clk_sdr is reset, and the
read of the new log is granted during the 68 us of the empty request, after channel 1
has filled the log. The part then accepts the waiting byte and all but the last byte of
the new log's first record, and clk_usb is reset. The values that must then be read are
given in the following table.

.. list-table:: Take guard results
   :header-rows: 1

   * - Register
     - After the clk_usb reset
     - After a read of the new log
   * - LOG_READ_INDEX
     - 0
     - 4
   * - LOG_COUNT
     - 4
     - 0
   * - TAKEN, channel 0
     - 2
     - 2
   * - LOST, channel 0
     - 1
     - 1
   * - TAKEN, channel 1
     - 0
     - 4

The host must hold the three records of the first reply and, from the read after the
clk_usb reset, all four records of the new log whole. With the epoch compare of the
bridge removed, LOG_READ_INDEX reads 1 after the clk_usb reset, record 0 of the new log
is never sent again, and the run fails.

The FT232H model of the top-level testbench drains the bytes it takes at
40 MB/s, one byte at a time, and holds TXE# high for a second edge whenever
it rises, which is the property that section 3 assumes of the part. Without
that hold, TXE# rises for single edges once the part's buffer is full, and
the log_drops test stops on its third log read as section 3 describes.

The I/O-cell flip-flops and the ODDR are simulated with small models kept with the
unit tests. Timing out of context is recorded in the run records of the host block. The
pad timing of section 8 has not yet been checked against routed delays, because that
needs the full image on the committed pins.
