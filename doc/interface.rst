.. ============================================================================
.. interface.rst
.. Behaviour at the ports and registers
.. ============================================================================

Interface
=========

1. Design
---------

The image presents six groups of ports and one register space. Each channel has an
LVDS link to its pin-electronics ASIC, eight data pairs and a forwarded clock in each
direction. The SDRAM port holds the fail log, and the USB FIFO port carries the host's
commands, register accesses and log reads. Two trigger inputs, two trigger outputs,
four LEDs, a reset button and three reference clocks complete the pin list. Every
register is a 32-bit word on the 20-bit register bus in clk_eng, and the host reaches
it only through the byte protocol of the USB FIFO port.

This chapter gives what a testbench or a host program sees at these ports and
registers. Where the unit chapter already tabulates a format or a register, this
chapter names that table and does not repeat it. Section 5 gives the outcome wherever
two requests can meet on one address or resource.

2. Ports
--------

2.1 Port Groups
~~~~~~~~~~~~~~~

The port groups of gte_top are listed in the following table. Every port has its ball,
bank and I/O standard in the Pin and Bank Plan, section 3.

.. list-table:: Port groups
   :header-rows: 1
   :widths: 18 30 14 38

   * - Group
     - Ports
     - Clock
     - Timing given in
   * - Reference clocks
     - ref_clk_eng, ref_clk_tx, ref_clk_sdr, 25 MHz
     - own
     - Clock and Reset Plan, section 2
   * - Channel A link
     - tx_a_data[7:0], tx_a_clk, rx_a_data[7:0], rx_a_clk
     - eclk_tx, clk_rx_a
     - sections 2.3 to 2.6 of this chapter
   * - Channel B link
     - tx_b_data[7:0], tx_b_clk, rx_b_data[7:0], rx_b_clk
     - eclk_tx, clk_rx_b
     - as channel A
   * - SDRAM
     - sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n, sdr_ba[1:0],
       sdr_a[12:0], sdr_dqm[1:0], sdr_dq[15:0]
     - clk_sdr
     - Host and Fail Log, sections 6.1, 7 and 8
   * - USB FIFO bridge
     - usb_clk, usb_d[7:0], usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n,
       usb_siwu_n
     - clk_usb
     - Host and Fail Log, sections 2, 3 and 8
   * - Board
     - rst_btn_n, trig_in[1:0], trig_out[1:0], led[3:0]
     - clk_eng, reset asynchronous
     - section 2.8 of this chapter

The top level has the parameters in the following table. They mirror the ASIC's lane
mapping and checksum order, which the ASIC team owns, and they change no register.

.. list-table:: Top-level parameters
   :header-rows: 1
   :widths: 30 16 54

   * - Parameter
     - Default
     - Effect
   * - LANE_MAP_A_TX, LANE_MAP_A_RX, LANE_MAP_B_TX, LANE_MAP_B_RX
     - 24'o76543210
     - pair that carries each logical lane, per channel and direction (LVDS Link,
       section 2.1)
   * - LANE_MSB_FIRST
     - 1
     - bit 4l+3 of a word leaves in UI0 of lane l
   * - CRC_INPUT_MSB, CRC_OUTPUT_MSB, EDC_LANE_SWAP
     - 0, 1, 0
     - input order, output order and lane order of the CRC-8 (Check Path, section
       3.1)
   * - SDRAM_INIT_WAIT
     - 20000
     - clk_sdr cycles of COMMAND INHIBIT after a clk_sdr reset (200 us)

2.2 Reset and Reference Clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rst_btn_n low holds the clk_eng, clk_tx, clk_sdr and clk_usb domains in reset, and a
domain also stays in reset while its PLL is unlocked. The receive domains are held by
their link controllers, which are reset with clk_eng. Each domain leaves reset on an edge
of its own clock once its PLL has locked. The transmit domain follows the engine domain
and the receive domains follow their link controllers, and the order among the engine,
SDRAM and bridge domains is free (Clock and Reset Plan, section 3.2). The engine and transmit references must come from one oscillator, because the
slot counter relies on 18 engine cycles lasting exactly 25 slots.

After a release the image comes up without host action. The SDRAM is initialized, both
links run their recovery sequence, and each channel enters IDLE once its link is up and
the quiet period of section 4.1 has passed. The register bus answers as soon as clk_eng
and clk_usb are out of reset and the crossings between them are up.

2.3 Transmit Link
~~~~~~~~~~~~~~~~~

A slot is one 8 ns cycle of clk_tx and carries one 32-bit word, four UIs of 2 ns on
each of the eight pairs. Lane l carries word bits 4l+3 to 4l, UI0 first, and the lane
map places each logical lane on a pair. The forwarded clock runs at 250 MHz with an
edge at every UI boundary. It is delayed by 1 ns against the data, the same on both
channels, so that its edges fall in the middle of the data eyes.

Every slot carries one word. The issue path places commands, write data and DBI words
in stamped slots, and the link sends IDLE_WORD in every other slot. Transmit training
and LINK commands are sent only during recovery. From the request of such a sequence
until it has been sent, the channel's transmit queue takes no new word, and the link
starts the sequence only once the queue has drained. A word stamped for slot s leaves the
pins a fixed L_TX after the start of slot s on either channel, retries included (LVDS
Link, section 4.1). The offset between the engine's slot count and the transmit count
is fixed from one engine or transmit reset to the next.

A write command in slot s reserves nine data slots. Data word 0 to data word
7 leave in slots s + K to s + K + 7 and the DBI word in slot s + K + 8, where K is the
WRITE_OFFSET register (section 3.4). The ASIC treats every slot that a write has not
reserved as a control word. A burst to a row that is not open is preceded by an ACT in
an earlier slot, and by a PRE when another row of its bank is open.

While the transmit domain is held in reset its edge clock is stopped, and the pins carry
no words. From the release until the slot counter is aligned every slot carries
IDLE_WORD.

2.4 Transmit Words
~~~~~~~~~~~~~~~~~~

A control word carries its kind in bits 31 to 28. The command word has the fields in
the following table.

.. list-table:: Command word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 31:28
     - kind, 0x3
   * - 27:24
     - op
   * - 23:20
     - tCK offset of the command within its slot, below TCK_PER_SLOT
   * - 19:16
     - bank, or mode register number for MRS
   * - 15:2
     - ACT row. RD and WR tag in bits 15 to 9 and column in bits 8 to 2. MRS value in
       bits 15 to 4. LINK code in bits 15 to 12. Zero for the other ops
   * - 1:0
     - check. Bit 1 is the inverted XOR of bits 31, 29 and every odd bit down to 3.
       Bit 0 is the XOR of bits 30, 28 and every even bit down to 2

The ops are given in the following table.

.. list-table:: Command ops
   :header-rows: 1
   :widths: 10 14 76

   * - Op
     - Name
     - Use
   * - 0x1
     - ACT
     - open a row
   * - 0x2
     - RD
     - read a burst, answered by a read frame
   * - 0x3
     - WR
     - write a burst, answered by a write-EDC frame
   * - 0x4
     - PRE
     - close the row of one bank
   * - 0x5
     - PREA
     - close every bank, sent first after every flush
   * - 0x6
     - REFAB
     - all-bank refresh
   * - 0x7
     - REFPB
     - per-bank refresh, banks in turn
   * - 0x8
     - MRS
     - mode register write requested through the MRS register
   * - 0x9
     - LINK
     - link control, code 0x1 LINK_RX_TRAIN_START, 0x2 LINK_RX_TRAIN_STOP,
       0x3 LINK_TX_TRAIN_NEXT

The tag of a RD or WR is the wire tag, the generation bit in bit 15 and the 6-bit tag
index in bits 14 to 9. A replay carries the tag of its burst. IDLE_WORD is 0xC139E7B2. None of its nibbles equals one of its own rotations, which
the alignment-loss rule of the LVDS Link chapter, section 6, relies on.
Transmit training sends TRAIN_WORD_A (0x88888888) and TRAIN_WORD_B (0xEEEEEEEE)
alternately for 256 slots, starting with A, and then a LINK_TX_TRAIN_NEXT command.

2.5 Receive Link
~~~~~~~~~~~~~~~~

The ASIC returns its own forwarded clock, edge-aligned with the data, at the same bit
rate and lane format as the transmit link. The image trains a delay for every pair and
finds the word boundary on the training words, so the pairs of one link may be skewed by
a spread of at most 3 UIs (LVDS Link, section 5).

The ASIC is assumed to answer every RD with a read frame of 11 words (header, data
word 0 to data word 7, DBI word, EDC word) and every WR with a write-EDC frame of 2
words (header, EDC word), in the order the commands left the pins. Idle words fill the
slots between frames, and a valid header or idle word arrives at least every 11 slots.
These are assumed figures of the ASIC (specification, section 9). The header has the
fields in the following table.

.. list-table:: Return header
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 31:28
     - kind, 0x5 for a read frame and 0x6 for a write-EDC frame
   * - 27:21
     - wire tag of the command that the frame answers
   * - 20:8
     - status, not interpreted by the image
   * - 7:0
     - check, the XOR of bits 31:24, 23:16 and 15:8 with 0x5A

The rule by which the receive framer declares the alignment lost, and the bound on the
time it takes, are given in the LVDS Link chapter, section 6.

2.6 Burst Data on the Link
~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst is BL16 on sixteen DQ pins. Data word w (0 to 7) holds UI 2w in bits 15 to 0
and UI 2w + 1 in bits 31 to 16, with DQ15 in the highest bit of each half. In the DBI
and EDC words, bit 2u + b is pin b (DBI0 and DBI1, or EDC0 and EDC1) at UI u. Byte lane
b is DQ8b to DQ8b + 7 together with DBI b and EDC b.

DBI is of the DC kind. A byte lane at one UI is inverted on the pins when it holds more
than four 0 bits, and its DBI bit is then 1. The EDC of a byte lane over UIs 8h to
8h + 7 is the CRC-8 with polynomial x^8 + x^2 + x + 1 over the 72 pin-level bits of that
half, so a burst carries four checksums. The bit order of the CRC input and output and
the lane order are given in the Check Path chapter, section 3.1. Write data leave the
image with DBI applied when write DBI is enabled, and read data are decoded when read
DBI is enabled (Check Path, section 7.1).

2.7 SDRAM and USB FIFO
~~~~~~~~~~~~~~~~~~~~~~

The SDRAM port drives one 512 Mb x16 SDR part at 100 MHz with CAS latency 3. The
command sequence, refresh interval and the place of each record in the part are given
in the Host and Fail Log chapter, sections 6.1 and 7, and the pad timing in its
section 8. No access is made until the initialization after a clk_sdr reset has ended.

The USB FIFO port follows the synchronous FIFO protocol of an FT232H-class part at
60 MHz. The byte commands, replies and status codes are given in the Host and Fail Log
chapter, section 2, and the pin behaviour in its section 3. The bridge reads no byte
while clk_usb is in reset.

2.8 Triggers and LEDs
~~~~~~~~~~~~~~~~~~~~~

The trigger outputs leave from I/O-cell registers on clk_eng and the LEDs from fabric
registers on clk_eng. All of them are low while clk_eng is in reset. Each trigger
input passes a two-flop synchronizer and one register before it is used, so a pulse is
seen for certain when it stays high for two engine cycles (22 ns). An armed channel
whose trigger source is selected in TRIGGER_CONTROL (Host and Fail Log, section 5)
starts its test on the rising edge of that source. The channel leaves IDLE on the
fourth or fifth clk_eng edge after the pin rises.

Each trigger output follows its source one engine cycle later, and its pin settles
within that cycle (I/O Timing Budgets, section 6). The channel event source is the
aborted bit of that channel (section 3.6), which rises when the channel aborts and
falls at its next start. The LED sources are given in the Host and Fail Log chapter,
section 5.

3. Registers
------------

3.1 Access
~~~~~~~~~~

A register address is a 20-bit word address. The register master in clk_eng makes one
access at a time, in the order the host's commands arrive, so two accesses never meet
on the bus. A write takes effect within 15 engine cycles of its request and before its
reply leaves the bridge. Inside a unit's window an unmapped address reads 0 and ignores
writes, and a write to a read-only register is ignored. Bits outside a register's fields
read 0. An access outside every window
is not acknowledged and ends with status 0x01 after 16 cycles. A clk_eng reset returns
every setting and counter to its reset value and leaves the microcode and pattern
memories of the threads as they were. Section 3.7 gives the values of the host
registers after the reset.

3.2 Register Map
~~~~~~~~~~~~~~~~

The windows and the tables that define their registers are given in the following
table. Channel A has its base at 0x10000 and channel B at 0x20000.

.. list-table:: Register windows
   :header-rows: 1
   :widths: 30 34 36

   * - Window
     - Contents
     - Registers given in
   * - 0x00000 to 0x00FFF
     - identity, resets, triggers, LEDs, channel summaries
     - Host and Fail Log, section 5, and sections 3.6 and 3.7 of this chapter
   * - 0x01000 to 0x01FFF
     - register bus status
     - Host and Fail Log, section 4, and section 3.7 of this chapter
   * - 0x02000 to 0x02FFF
     - fail log
     - Host and Fail Log, section 6.5, and section 3.7 of this chapter
   * - channel + 0x0000 to 0x00FF
     - channel control and counters
     - section 3.3
   * - channel + 0x0100 to 0x01FF
     - link control and status
     - LVDS Link, section 10
   * - channel + 0x0200 to 0x02FF
     - scheduler and device timing
     - section 3.4
   * - channel + 0x0300 to 0x03FF
     - replay and retry
     - section 3.5
   * - channel + 0x0400 to 0x04FF
     - DBI and EDC
     - Check Path, section 7.1
   * - channel + 0x0500 to 0x05FF
     - compare, fail capture and fail histogram
     - Check Path, sections 7.2 and 7.3
   * - channel + 0x8000 + 0x800 t
     - pattern thread t, 0 to 7
     - Pattern Thread, section 4

Every other address is outside every window. Registers of sections 3.3 to 3.5 answer
one cycle after the request.

3.3 Channel Control
~~~~~~~~~~~~~~~~~~~

The channel control registers are given in the following table. The settings THREADS,
QUIET and TIMEOUT take a write only while the channel is in QUIET or IDLE. The counters
are 32 bits wide and wrap.

.. list-table:: Channel control, channel + 0x000
   :header-rows: 1
   :widths: 9 16 12 12 51

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CONTROL
     - W
     - 0
     - bit 0 start, bit 1 stop, bit 2 arm the trigger, bit 3 clear the counters. Each
       bit acts when written as 1, and the register reads 0
   * - 0x01
     - STATUS
     - R
     - 0
     - bits 2:0 channel state (section 4.1), bit 3 busy, bit 4 link up, bit 5 aborted,
       bits 15:8 busy threads, bits 27:16 flags of the last abort record
   * - 0x02
     - THREADS
     - RW
     - 0xFF
     - bits 7:0, threads started by a channel start
   * - 0x03
     - QUIET
     - RW
     - 200
     - bits 15:0, engine cycles of the quiet period (2.2 us)
   * - 0x04
     - TIMEOUT
     - RW
     - 360
     - bits 15:0, engine cycles that the oldest attempt on the link may wait for its
       return (4 us). 0 turns the timeout off
   * - 0x08
     - ISSUED
     - R
     - 0
     - first attempts of bursts placed in a slot
   * - 0x09
     - READS
     - R
     - 0
     - first attempts of reads
   * - 0x0A
     - WRITES
     - R
     - 0
     - first attempts of writes
   * - 0x0B
     - RETRIES
     - R
     - 0
     - replay attempts placed in a slot, companions included
   * - 0x0C
     - HARD_FAILS
     - R
     - 0
     - REC_FAIL_HARD dispositions
   * - 0x0D
     - PASS_RETRY
     - R
     - 0
     - REC_PASS_RETRY dispositions
   * - 0x0E
     - NO_RETRY
     - R
     - 0
     - REC_FAIL_NORETRY dispositions
   * - 0x0F
     - ABORTS
     - R
     - 0
     - aborts
   * - 0x10
     - LOG_DROPS
     - R
     - 0
     - dispositions lost because the record queue ahead of fail capture was full

3.4 Scheduler
~~~~~~~~~~~~~

The scheduler registers are given in the following table. Device timing is counted in
tCK, and the defaults assume 8 tCK per slot. Every register here other than MRS takes a
write only while the channel is in QUIET or IDLE, because a replay must see the rules
that its first attempt saw.

.. list-table:: Scheduler, channel + 0x200
   :header-rows: 1
   :widths: 9 18 10 10 53

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - TCK_PER_SLOT
     - RW
     - 8
     - bits 4:0, 1 to 16. A write of 0 gives 1 and one above 16 gives 16
   * - 0x01
     - WRITE_OFFSET
     - RW
     - 61
     - bits 5:0, K in slots. A write below 12 gives 12
   * - 0x02
     - MARGIN_READS
     - RW
     - 64
     - bits 7:0, read returns booked per spare receive slot. 0 books no spare slot
   * - 0x03
     - RX_HORIZON
     - RW
     - 24
     - bits 7:0, slots by which receive booking leads the issue slot
   * - 0x04
     - REFRESH
     - RW
     - 0x1
     - bit 0 refresh enabled, bit 1 per-bank refresh instead of all-bank
   * - 0x05
     - MRS
     - RW
     - 0
     - a write in IDLE sends one MRS with register bits 3:0 and value bits 15:4. A
       read gives bit 0, the MRS still waiting
   * - 0x10 to 0x22
     - timing
     - RW
     - below
     - bits 9:0 of the rules in the next table
   * - 0x23
     - TREFI
     - RW
     - 1900
     - bits 15:0, refresh interval

The device timing rules occupy the offsets in the following table. Each is a 10-bit
count of tCK.

.. list-table:: Device timing, channel + 0x210
   :header-rows: 1
   :widths: 12 26 12 12 26 12

   * - Offset
     - Rule
     - Reset
     - Offset
     - Rule
     - Reset
   * - 0x10
     - write latency
     - 7
     - 0x1A
     - tCCD_S
     - 2
   * - 0x11
     - tRCD for reads
     - 18
     - 0x1B
     - tWTR_L
     - 8
   * - 0x12
     - tRCD for writes
     - 12
     - 0x1C
     - tWTR_S
     - 4
   * - 0x13
     - tRP
     - 18
     - 0x1D
     - read to write
     - 10
   * - 0x14
     - tRAS
     - 32
     - 0x1E
     - tRTP
     - 4
   * - 0x15
     - tRC
     - 50
     - 0x1F
     - tWR
     - 18
   * - 0x16
     - tRRD_L
     - 6
     - 0x20
     - tRFC all-bank
     - 120
   * - 0x17
     - tRRD_S
     - 4
     - 0x21
     - tRFC per-bank
     - 60
   * - 0x18
     - tFAW
     - 28
     - 0x22
     - tMRD
     - 16
   * - 0x19
     - tCCD_L
     - 3
     -
     -
     -

3.5 Replay and Retry
~~~~~~~~~~~~~~~~~~~~

The replay registers are given in the following table. RETRY_LIMIT takes a write only
while the channel is in QUIET or IDLE.

.. list-table:: Replay, channel + 0x300
   :header-rows: 1
   :widths: 9 16 10 10 55

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - RETRY_LIMIT
     - RW
     - 3
     - bits 3:0, replays that a burst's own failures may cause
   * - 0x01
     - STATUS
     - R
     - 0
     - bits 6:0 bursts in the in-flight table, bit 8 a replay group waiting

3.6 Channel Summary
~~~~~~~~~~~~~~~~~~~

CHANNEL_A_STATUS (0x00010) and CHANNEL_B_STATUS (0x00011) hold the summary bits in the
following table. Bits 31 to 4 read 0.

.. list-table:: Channel summary
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - busy, the channel is testing, aborting or recovering
   * - 1
     - aborted, set by an abort and cleared by the next start
   * - 2
     - link up
   * - 3
     - receive framer aligned

3.7 Host Register Reset Values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Host and Fail Log chapter gives the registers of the first three windows without
their reset values, which are given in the following table for a clk_eng reset.

.. list-table:: Host register values after a clk_eng reset
   :header-rows: 1
   :widths: 44 56

   * - Registers
     - Value
   * - ID, VERSION, LOG_CAPACITY
     - constant, 0x47544531, 0x00010000 and 1,048,576
   * - SCRATCH, RESET_REQUEST, TRIGGER_CONTROL, LED_CONTROL
     - 0
   * - RESET_STATUS
     - bits 10:8 are 0, bits 2:0 show the domains in reset
   * - PLL_LOCK, TRIGGER_STATUS, CHANNEL_A_STATUS, CHANNEL_B_STATUS
     - the live state, through a two-flop synchronizer where it comes from another
       domain
   * - BUS_REQUESTS, BUS_TIMEOUTS, BUS_TIMEOUT_ADDRESS
     - 0
   * - RECEIVED, REFUSED, TAKEN, LOST of both channels
     - 0
   * - LOG_STATUS, LOG_WRITE_INDEX, LOG_READ_INDEX, LOG_COUNT
     - 0 until the first snapshot from clk_sdr after the reset, and the state of the
       log from then on, which the reset does not change

4. Test Operation
-----------------

4.1 Channel States
~~~~~~~~~~~~~~~~~~

Each channel runs through the states in the following table, shown in bits 2 to 0 of
its STATUS register.

.. list-table:: Channel states
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - State
     - Behaviour
   * - 0
     - QUIET
     - returns are discarded. The scheduler places refreshes, and nothing else, while the
       transmit domain is ready. The state ends after QUIET cycles with the link up and
       the transmit domain ready, and restarts its count whenever either drops
   * - 1
     - IDLE
     - ready for a start. The scheduler keeps refreshing the device and sends mode
       register writes. A dropped link or transmit domain returns to QUIET
   * - 2
     - RUN
     - threads offer bursts, the scheduler accepts and issues them, returns are checked
   * - 3
     - DRAIN
     - no new burst is accepted. Bursts in flight finish, replays included
   * - 4
     - ABORT
     - one cycle, which flushes the channel and queues its abort record
   * - 5
     - RECOVER
     - the link runs its recovery. The scheduler places refreshes only, as in QUIET, and
       postpones those that fall due while a training or LINK sequence is sent. The state
       ends in QUIET once the link is up again

4.2 A Test
~~~~~~~~~~

The host loads the thread programs and settings while the channel is IDLE, then writes
1 to bit 0 of CONTROL or arms the trigger with bit 2. The start is taken only in IDLE
with the link up, the transmit domain ready and no MRS waiting. Every thread enabled in
THREADS is started in the next cycle, and the channel enters RUN. It enters DRAIN when
every enabled thread has ended or the host writes 1 to bit 1 of CONTROL, which also
flushes the threads. It returns to IDLE once the scheduler is idle and the in-flight
table is empty, so every burst of the test is final by then.

Every final burst produces at most one record, as the Issue and Replay Protocol Models
chapter, section 2.5, gives. The record layout, its sequence number and its time stamp
are given in the Check Path chapter, section 6.2. A record dropped on its way to the log
leaves a gap in its channel's sequence numbers, and the time stamps of both channels
count from the same clk_eng reset.

4.3 Abort
~~~~~~~~~

A channel in RUN or DRAIN aborts when one of the causes in the following table is seen.
The abort stops issue at once, frees every in-flight entry without a record, toggles the
generation bit and writes one REC_ABORT record, whose flags carry the cause. The link
then recovers, and the channel passes QUIET before it can start again. Data slots of
earlier writes that fall due after the abort can carry other words, so the device
contents at those addresses are undefined. The other channel
is not affected, except by a transmit reset, which both channels see.

.. list-table:: Abort causes
   :header-rows: 1
   :widths: 10 90

   * - Flag
     - Cause
   * - 6
     - a transmit word was late, or a traffic word was dropped by the link
   * - 8
     - the forwarded receive clock was lost
   * - 9
     - receive alignment was lost, or a return with a valid header carried a tag other
       than that of the oldest attempt on the link
   * - 10
     - the oldest attempt on the link waited longer than TIMEOUT for its return
   * - 11
     - the transmit domain is not ready or refused a word, as after a transmit reset

A drop of link_up in RUN or DRAIN aborts the channel at once. The flag comes from the
cause that link control holds for that drop, which is read only in that cycle, so the
cause of an earlier drop never aborts a later test. A drop for a retrain or a cleared
enable bit has no cause of its own and is reported with flag 9.

5. Colliding Requests
---------------------

5.1 Bursts to One Burst Address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst address is one bank, row and column of a channel. Bursts to different addresses
never wait for each other, except behind a replay group. The outcomes for bursts that
meet on one address are given in the following table. The rules are those of the Issue
and Replay Protocol Models chapter, section 2.

.. list-table:: Bursts to one address
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two threads offer bursts to one address
     - The scheduler takes the threads in round-robin order, so which goes first is
       free. Once accepted, the bursts reach the device in acceptance order. Each read
       is compared with the expected data of its own thread, whatever another thread
       wrote there.
   * - A read follows an older write
     - The read is not held. It reads what the write placed. If the write's result is a
       failure below the retry limit, the read joins the write's replay group, its
       result is discarded, and it is replayed after the write with the spacing last
       played. If the write fails at the limit, the read is judged on what it read.
   * - A write follows an older read
     - The write is held in its thread until the read is final, retries included. The
       other threads go on.
   * - A write follows an older write
     - The write is not held. The device ends with the younger data. A failing older
       write below the limit replays together with the younger one, in their order.
   * - A new burst meets a failure on its address
     - From the cycle after the failing result reaches the slot decision until the last
       command of the replay group has its slot, no new burst is accepted on any
       address. A burst accepted later gets a later slot than every command of the
       group. Bursts accepted before the failure keep their place ahead of the group,
       and one to the failing address is also replayed in the group.
   * - A new burst is offered in the cycle the failure reaches the slot decision
     - The burst must be held (Issue and Replay Protocol Models, section 2.2). See
       section 6.
   * - Two replay groups wait
     - Groups are booked one at a time, in the order their failures reached the slot
       decision.
   * - A read fails while a younger write to its address is in flight
     - Cannot arise, because that write is held. Should it arise, the read is logged as
       REC_FAIL_NORETRY and counted in NO_RETRY.
   * - A return belongs to an attempt that a replay has superseded
     - The result is discarded. It writes no record and uses no retry.
   * - A tag index is reused while the record of its earlier burst waits in fail
       capture
     - The record is written without its detail, and its data, DBI, EDC and bit-count
       words read 0 (Check Path, section 6.4).

5.2 Returns and Link Events
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of link events and irregular returns are given in the following table.

.. list-table:: Returns and link events
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - The forwarded clock of one channel stops in a test
     - That channel aborts with flag 8 and recovers once the clock has been present
       for CLOCK_WAIT. The other channel runs on, and its latency does not change.
   * - Receive alignment is lost in a test
     - That channel aborts with flag 9 and recovers. The other channel runs on.
   * - The ASIC slips on the transmit link and stops answering, while idle words still
       return
     - The oldest attempt times out and the channel aborts with flag 10. Recovery trains
       the channel's transmit lanes before its receive lanes, and clk_tx keeps running.
   * - The host retrains the link, or clears its enable bit, while returns are
       outstanding
     - The link drops and the receive domain is held in reset, so the outstanding
       returns are lost. In a test the channel aborts at once with flag 9 and recovers.
       Out of a test the channel returns to QUIET.
   * - A return carries the other generation bit
     - It is discarded without a compare or a record.
   * - A return with a valid header carries a tag other than the oldest attempt's
     - The channel aborts with flag 9.
   * - A header fails its check
     - The frame is taken as a frame failure of the oldest attempt on the link. It is
       counted in the link's HEADER_ERRORS and, during a test, in FRAME_ERRORS. The
       fourth within 256 slots is an alignment loss.
   * - A return arrives while the channel is in QUIET, IDLE, ABORT or RECOVER
     - It is discarded ahead of the check path, so no counter or bin counts it.
   * - A traffic word falls due while the transmit link sends training
     - The word is dropped and the underrun flag set. Training runs only during
       recovery, after the channel has aborted.

5.3 Host Accesses During a Test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of host accesses that meet a running test are given in the following
table. Every access is acknowledged, including a write that is ignored, so the host
reads a register back to see whether a write was taken.

.. list-table:: Host accesses during a test
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Outcome
   * - Write to THREADS, QUIET, TIMEOUT, a scheduler register or RETRY_LIMIT outside
       QUIET and IDLE
     - Ignored.
   * - Write to the MRS register outside IDLE
     - Ignored. In IDLE the MRS is sent once the scheduler reaches it, and a start
       written before then is ignored.
   * - Trigger start in the cycle of an MRS write in IDLE or in the cycle after it
     - The start is taken, because the waiting MRS blocks starts only from the second
       cycle after the write. The scheduler places the MRS ahead of the test's first
       burst.
   * - Second MRS write while MRS still reads 1
     - The waiting register number and value are replaced, and the last MRS that the
       device receives carries those of the second write. One MRS can go ahead of it.
       It carries the first value when the first MRS was placed before the cycle in
       which the second write reached the scheduler, and the second value when both
       fell in one cycle. Which of the three outcomes occurs depends on that cycle and
       is free. In the last case MRS reads 0 while the repeated MRS waits, so a start
       can be taken then, and the MRS is placed ahead of the test's first burst.
   * - Write to a timing register or TCK_PER_SLOT in QUIET or IDLE
     - Takes effect for the next command. The scheduler takes a new TCK_PER_SLOT one
       engine cycle after the register, so a command placed in the cycle in which the
       register changes still has the old slot length. No command is placed in the six
       cycles that follow, and a refresh or MRS that falls due meanwhile is placed after
       them with an offset below the new value and its spacing kept in tCK across the
       change. A timing register reaches the spans of the timing checker two cycles after
       its write, so a refresh placed in those two cycles holds later commands by the
       old value.
   * - Write to a thread register other than CONTROL while the thread is busy
     - Ignored. Reads of its microcode and pattern memories return 0 meanwhile, and
       reads of its settings return the last value written.
   * - Write to a thread register near the cycle in which a trigger starts the channel
     - A write that reaches the thread's register port no later than the cycle in which
       the channel takes the start is taken, and a later one is ignored as above. The
       thread copies ENTRY when it starts, one cycle after the channel, so an ENTRY
       taken in that cycle is used from the next start. Every other setting and both
       memories are read after the start, so a value taken then applies to the whole
       test. A read of a setting after the start shows whether its write was taken.
       A memory reads 0 while the thread is busy, so a memory write is checked after
       the test.
   * - Write to the DBI, ENABLE or DQ_MASK registers
     - Takes effect in the next cycle. Bursts in flight are then sent or checked under
       two settings, so these registers are written only while the channel is IDLE.
   * - Write to a link register
     - CLOCK_WAIT is compared from the cycle after the write, also in a wait for the
       clock already under way. That wait ends once the clock has been present without
       a break for the new count of cycles since the wait began, which is in the cycle
       after the write when the clock has already been present that long. The tap
       override is used at the next training, and one written while a training runs
       can be taken in part. A retrain or a cleared enable bit drops the link at once
       (section 5.2).
   * - Write to TRIGGER_CONTROL while a channel is armed
     - A change of the channel's trigger source that raises the selected level is a
       rising edge and starts the channel. Setting bits 24 and 25 in one write, with
       both channels armed and sources 3, starts both channels in the same cycle.
   * - Counter clear in the cycle of a counted event
     - The channel control counters register each event before they count it. A clear
       through CONTROL bit 3 therefore loses an event of the cycle before the write
       reaches channel control, and an event of the write's own cycle is counted after
       the clear. The link counters and the check path counters count in the cycle of
       the event, and a clear written to the counter wins over an event of its own
       cycle, which is lost.
   * - Start while the channel is not IDLE, or is IDLE with an MRS waiting
     - Ignored, and not kept for later.
   * - Trigger edge while the channel is not IDLE
     - Ignored. The channel stays armed until a start is taken.
   * - Trigger edge and start write in the same cycle
     - One start.
   * - Start and stop in one CONTROL write
     - In IDLE the start is taken and the stop ignored. In RUN the stop is taken.
   * - Start and arm in one CONTROL write in IDLE
     - The start is taken, and the channel is not left armed.
   * - Start and counter clear in one CONTROL write in IDLE
     - Both act, so the test's counts start from zero.
   * - Stop outside RUN
     - Ignored.
   * - Start of one thread through its own CONTROL register while the channel is IDLE
     - The thread runs and offers bursts, which are accepted only once the channel is
       in RUN. A channel start leaves a busy thread running.
   * - Stop of one thread through its own CONTROL register while the channel is in RUN
     - The thread drops its queued bursts and goes idle. Its accepted bursts are
       completed, and the other threads run on. The thread counts as ended, so the
       channel enters DRAIN once every enabled thread has ended.
   * - Reset request through the bridge
     - As section 5.5 for the domains of the mask.

5.4 Fail Records and the Log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes where records meet in fail capture and in the log are given in the
following table. Every failing burst is either logged or counted, in LOG_DROPS, DROPPED,
or the log's REFUSED and LOST counters.

.. list-table:: Records and the log
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Both channels hand records to the log in one cycle
     - Each channel has its own crossing FIFO, so both records are taken in that
       cycle. The log engine takes a record whole from its FIFO once all 16 words are
       there, and serves the two channels alternately when both have one waiting,
       channel A first after a clk_sdr reset. The order between the channels'
       records is otherwise free, and a record can be logged ahead of an earlier
       failure of the other channel. The time stamps, which count from the same
       clk_eng reset, order them. Within a channel the records keep their sequence
       order. Bit 23 of w0 names the channel.
   * - The host reads the log while records are written
     - A log read grants only records whose SDRAM write had ended at least two clk_sdr
       cycles before the request reached clk_sdr. Records written later wait for the
       next read. The
       SDRAM alternates between record reads and record writes when both wait, so a
       log read never stops the log writes.
   * - The host reads the log during the SDRAM initialization after a clk_sdr reset
     - The log is empty and no record can be written yet, so the reply grants 0
       records with status 0x00.
   * - A record arrives at a full log
     - It is taken and dropped, and counted in the channel's REFUSED counter. A full
       log never makes fail capture wait.
   * - A record finds the capture FIFO without room
     - It is dropped whole and counted in DROPPED, and its sequence number is missing
       from the log.
   * - A disposition finds the record queue ahead of fail capture full
     - It is dropped and counted in LOG_DROPS.
   * - The host does not drain a log read
     - The bridge waits on TXE#. A record leaves the log only when the part has
       accepted its last byte, so nothing is lost.

5.5 Reset of One Domain
~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain clears both ends of every crossing that it shares. The end in the
running domain clears synchronously and refuses transfers first, so no port accepts a
transfer while the logic behind it is in reset (Clock and Reset Plan, section 4.2). The
outcome when the other side is transferring is given in the following table.

.. list-table:: Reset of one domain during transfers
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Outcome
   * - clk_eng
     - Both channels stop and lose their in-flight state and their capture FIFOs, and
       the counters restart. The transmit domain is reset with it and realigned, and
       both links recover. A register access in flight ends with status 0x02. A record
       partly in the crossing toward clk_sdr is lost. The log keeps its records.
   * - clk_tx
     - Words in both transmit crossings are lost and the push port refuses words until
       the slot counter has realigned. Both channels abort with flag 11 and recover.
   * - clk_rx_a or clk_rx_b
     - Driven only by the link controller during recovery. A channel in a test enters
       recovery only through an abort, and a channel out of a test returns to QUIET.
       Entries in that receive crossing are lost.
   * - clk_sdr
     - The log and its crossings empty, and the records involved are counted as LOST.
       Records that arrive during the reset are taken whole and counted as LOST. A log
       read in progress completes the record whose bytes have started, which is also
       counted as LOST, and sends every later record as 64 zero bytes (Host and Fail
       Log, section 6.6). A new log read returns status 0x03. The engines run on.
   * - clk_usb
     - The reply in progress is lost and register accesses in flight are dropped.
       Records that the bridge had not reported taken stay in the log and are sent
       again. A record whose last byte the part accepted just before the reset can
       arrive twice, with one sequence number. The engines run on.

The outcomes for a host transfer under way when one domain is reset are given in the
following table. A register access is in flight from its command byte until its reply is
queued, and a log read until the part has accepted the last byte of its last record.

.. list-table:: Reset of one domain during a host transfer
   :header-rows: 1
   :widths: 14 43 43

   * - Domain
     - Register access in flight
     - Log read in flight
   * - clk_eng
     - Answered with status 0x02 and zero data once the bridge has waited 255 clk_usb
       cycles for the request crossing or the response. A write that reached its
       register before the reset is undone by the reset, unless it wrote a thread
       memory.
     - Completes, because the log stream does not pass clk_eng. RECEIVED, REFUSED,
       TAKEN and LOST restart from 0, and the log registers read 0 until the first
       snapshot after the release.
   * - clk_tx, clk_rx_a or clk_rx_b
     - Completes. The link registers are in clk_eng.
     - Completes.
   * - clk_sdr
     - Completes. LOG_STATUS, LOG_WRITE_INDEX, LOG_READ_INDEX and LOG_COUNT read 0
       while clk_sdr is in reset.
     - As the clk_sdr row of the table above. A read that has not yet been granted is
       answered with status 0x03.
   * - clk_usb
     - Lost with its reply. A write that had reached its register stays in effect.
     - Lost with its reply. Records not reported taken stay in the log and are sent by
       the next read.

An access in the first cycle after a release waits until both ends of its crossing are
up, which takes at most 16 cycles of the slower clock, and then completes normally. A
register command that the bridge cannot pass within 255 clk_usb cycles is answered with
status 0x02.

5.6 Host Requests in Sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge takes one command at a time. It reads the next command byte only after the
reply to the previous command has been queued, so requests never overlap on the
register bus or at the log. The outcomes of commands sent back to back are given in the
following table.

.. list-table:: Host requests in sequence
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A register write followed by a read of the same register
     - The read returns the written value, because the write has taken effect before
       its reply is queued.
   * - Two writes to one register
     - The second value remains. Each reply follows its own write.
   * - A command byte that is not a command
     - Answered with 0xFF and 0x04. The bytes after it are read as the next command,
       so the arguments of a damaged command are taken as commands.
   * - A log read followed by any command
     - The next command is read after the last record byte of the reply has been
       queued toward the part.
   * - A reset request followed by a register access
     - The reply to the reset request follows the release of the domains. The access
       then waits for its crossing to come up, as section 5.5 gives.
   * - A register access that times out with status 0x02, followed by another
     - The bridge moves to the next request tag, so a late response to the first access
       is discarded and never taken as the answer to the second.

5.7 Reads of Live Values
~~~~~~~~~~~~~~~~~~~~~~~~

A register read returns the value its unit holds in the cycle in which the request
reaches it. Two registers are never read in one cycle, and two reads sent back to back
are at least one command round trip apart, so counters read one after another belong
to different moments. The outcomes of reads of values that change are given in the
following table.

.. list-table:: Reads of live values
   :header-rows: 1
   :widths: 30 70

   * - Read
     - Outcome
   * - Channel counters (ISSUED to LOG_DROPS) during a test
     - Each counter lags its events by one cycle, and counters read in turn need not
       agree with each other. They are final and consistent once the channel has
       returned to IDLE.
   * - Check path and link counters during a test
     - The value of the cycle of the read. The check path counters and the link
       counters saturate, and the channel counters wrap.
   * - Log registers at 0x02000
     - LOG_STATUS, LOG_WRITE_INDEX, LOG_READ_INDEX and LOG_COUNT come from one
       snapshot of clk_sdr and agree with each other. They lag the log by under 0.3 us.
   * - RECEIVED, REFUSED, TAKEN and LOST
     - RECEIVED counts a record when it leaves its channel, and the other three count
       it when its snapshot arrives, so RECEIVED leads their sum by the records still
       on their way. The identity of the Host and Fail Log chapter, section 6.4, holds
       once the log has been drained.
   * - BUS_REQUESTS
     - The count of accesses before the read itself.
   * - A thread's BURSTS, INDEX01, INDEX23, REPEAT and POINTER
     - The live value while the thread runs, and 0 until its first start after a
       clk_eng reset.
   * - TAPS_LOW, TAPS_HIGH and OFFSETS of a link
     - These pass a two-flop synchronizer from the receive domain. During a recovery
       they can show values of the training under way, and they hold the trained
       values once STATUS bit 4 (trained) is set.
   * - PLL_LOCK, TRIGGER_STATUS, RESET_STATUS
     - The state two to three engine cycles earlier, through a two-flop synchronizer.

5.8 Fail Histogram
~~~~~~~~~~~~~~~~~~

Each channel counts the failing UIs of its 20 device pins in the bins of the Check Path
chapter, section 6.5, read through the registers of its section 7.3. The two channels'
histograms share nothing, so traffic, aborts and register accesses of one channel never
change the other's bins. The histogram is in clk_eng. The outcome of a reset of one
domain alone is given in the following table.

.. list-table:: Fail histogram in a reset of one domain
   :header-rows: 1
   :widths: 18 82

   * - Domain
     - Outcome
   * - clk_eng
     - Every bin, HIST_HIGH and HIST_CONTROL return to their reset values. The
       registers give no acknowledge while the reset is asserted. An access in the first
       cycle after the release completes, and every bin reads 0.
   * - clk_tx
     - Both channels abort. Each keeps its counts, including every frame whose result
       came before the abort, and counts again when its test restarts.
   * - clk_rx_a or clk_rx_b
     - That channel aborts and keeps its counts. Entries lost in its receive crossing
       give no result and are not counted. The other channel counts on.
   * - clk_sdr
     - No change. Records lost by the log are counted in the bins as any other
       failing burst.
   * - clk_usb
     - No change to the bins. A register access in flight is dropped, and a snapshot
       already taken stays in HIST_HIGH.

6. Open Points
--------------

The failure bypass of the Issue and Replay Protocol Models chapter, section 2.2, is
implemented, so no burst to a failing address is accepted in the cycle in which the
failure reaches the slot decision. The outcomes of section 5 were read from the RTL of
commit fafba84. Those of a second MRS write, a thread register write at a trigger start,
a counter clear against an event, a CLOCK_WAIT write during a wait, a log read during
log writes, records of both channels in one cycle and a domain reset during a host
transfer were read again from the RTL of commit 34b7bee. Of these only the second MRS
write was simulated. unit/issue_mrs_repeat writes MRS twice in IDLE, 1 to 32 engine
cycles apart, in the issue-path testbench. The device received the first value and then
the second at gaps of 4 cycles and more, the second value alone at gaps of 1 and 2, and
the second value twice at a gap of 3, where MRS read 0 for 2 cycles while the repeat
waited. The test fails when the last MRS does not carry the second value or more than
two are sent, and it failed on a copy of the scheduler that kept the first value while
one waited. No outcome of section 5 is left to the host any longer. Where an order is
free, the table says so.

The outcomes of sections 5.3, 5.6 and 5.7 are not each covered by a test. The counter
clear against an event in the same or the previous cycle, a thread register write in
the cycle of a start, a CLOCK_WAIT write
during a wait, the trigger start after an MRS write, the trigger start by a
TRIGGER_CONTROL write and the partial override have no test. The resets of section 5.5
are tested in mid-traffic by the reset tests of the Verification chapter, section 4,
and the clk_sdr reset during a log read by log_read_reset, but a clk_eng or clk_usb
reset with a register access in flight is not.

When a second MRS write meets the placement of the first, MRS reads 0 before the
device has received the last MRS, so a host that polls MRS before it starts a test
cannot tell that one more MRS will precede the test's first burst.
