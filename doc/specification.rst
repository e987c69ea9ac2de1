.. ============================================================================
.. specification.rst
.. GDDR6 test-head traffic engine, device specification
.. ============================================================================

GDDR6 Test-Head Traffic Engine
==============================

1. Design
---------

The traffic engine is the FPGA image of a GDDR6 test head. It drives two pin-electronics
ASICs, one for each channel of the device under test, over LVDS links, and it is reached
by the host through a USB FIFO bridge. Each channel has its own engine. Eight pattern
threads run microcode and emit burst requests with their data backgrounds. An issue
scheduler interleaves the threads under the device timing rules and places every command
and data word in a link slot. The ASIC plays the commands at pin rate with their recorded
spacing and returns read data, DBI and EDC. The engine compares data and EDC with values
computed on chip and replays a failing burst group with its original spacing until it
passes or reaches the retry limit. Every failing burst produces a 64-byte fail record,
and the records of both channels go to a circular log in an SDR SDRAM, from which the
host reads them.

The device is an LFE5U-85F, speed grade 8, in the CABGA554 package. The image is written
in SystemVerilog and built with Yosys (read_slang, synth_ecp5), nextpnr-ecp5 and
ecppack.

The chapters that follow this one describe the units. This chapter holds the figures
that tie them together.

.. list-table:: Document set
   :header-rows: 1

   * - Document
     - Contents
   * - Pin and Bank Plan
     - every port with its ball, bank, I/O standard and clock function
   * - Clock and Reset Plan
     - clocks, PLL settings, resets of each domain, clock crossings
   * - LVDS Link
     - word and frame formats, gearing, training, alignment, latency, recovery
   * - Pattern Threads
     - microcode, address sequencer, data backgrounds, thread registers
   * - Issue Path
     - scheduler, timing checker, calendar, in-flight table, retry, channel control
   * - Check Path
     - DBI, CRC-8, read compare, fail capture, fail record
   * - Host and Fail Log
     - bridge protocol, register bus, SDRAM controller, fail log
   * - Protocol Models
     - the Murphi models of the issue, return and replay rules and their results
   * - Interface
     - behaviour at the ports and registers, outcomes of colliding requests
   * - Verification
     - testbench, models, test list and coverage

2. Resources
------------

The requirements give the following unit estimates. They are estimates, and the design
is neither padded nor cut to meet them. The achieved figures are recorded with each
implementation run in the run records.

.. list-table:: Unit estimates from the requirements
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each
     - EBRs each
     - Clock
   * - Pattern thread
     - 16
     - 1,400
     - 2
     - clk_eng
   * - Issue scheduler and timing checker
     - 2
     - 3,500
     - 4
     - clk_eng
   * - Replay buffer and retry control
     - 2
     - 2,500
     - 16
     - clk_eng
   * - EDC generate and compare
     - 2
     - 2,200
     - 8
     - clk_eng
   * - Read compare and fail capture
     - 2
     - 1,800
     - 6
     - clk_eng
   * - LVDS link framer, gearing, deskew
     - 2
     - 1,500
     - 2
     - clk_tx, clk_rx_a, clk_rx_b
   * - SDRAM controller and fail-log writer
     - 1
     - 2,800
     - 6
     - clk_sdr
   * - Host bridge and register bus
     - 1
     - 2,200
     - 4
     - clk_usb, clk_eng
   * - Total
     -
     - 50,400 (60 % of 83,640)
     - 114 (55 % of 208)
     -

3. Rates
--------

A link slot is one 8 ns cycle of a 125 MHz link clock and carries one 32-bit word over
eight pairs at 500 Mb/s. A burst is BL16 on a x16 channel, 256 data bits, which is eight
link words or four 64-bit engine words. The rates follow from these figures.

.. list-table:: Derived rates, per channel
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Link, each direction
     - 4 Gb/s
     - 8 pairs x 500 Mb/s, or 32 bits x 125 MHz
   * - Engine data path
     - 5.76 Gb/s a bus
     - 64 bits x 90 MHz, separate write-data and expected-data buses
   * - Read burst on the receive link
     - 11 slots, 88 ns
     - header, 8 data words, DBI, EDC, so 11.4 M reads/s
   * - Write burst on the transmit link
     - 11 slots
     - ACT, WR, 8 data words, DBI
   * - Read and write pair
     - 13 slots on each link
     - a read costs 2 transmit slots (ACT, RD), a write 2 receive slots (header, EDC)
   * - Mixed traffic
     - 19.2 M bursts/s
     - 2 bursts every 13 slots (104 ns)
   * - Receive margin
     - 1 slot in 705, 0.14 %
     - one spare slot after every 64 read returns of 11 slots

The engine accepts at most one burst every four engine cycles (22.5 M bursts/s), because
a burst's four data words use one data bus for four cycles. This is above the 19.2 M
bursts/s that the links allow.

A March element that reads an address and then writes it, such as up(r0, w1), is bound by
the ordering rule of section 6 rather than by the links. The write waits until the read
of its address is final, and a thread offers its requests in order, so a thread completes
at most one address per T_RT. Eight threads therefore give 2 x 8 bursts per 2.09 us, or
7.66 M bursts/s per channel. A thread can hide the wait by reading n addresses ahead of
its writes. At the mixed rate each thread places one read and write pair every 8 x 104 ns
= 0.83 us, so n must be at least 2.09 / 0.83 = 2.5, and n = 4 is used. The microcode
expresses this with loop 0 choosing between the read and the write of a pair, at a column
stride of -n, and loop 1 stepping the column. The first n reads and the last n writes of
each row are written out as ADDR and BURST pairs (Pattern Thread, section 5). The
measured rates are given in the following table, from top/march_rate and
top/march_rate_ahead at commit 03b97af, with 256 addresses a thread on all eight threads
of both channels and the ASIC's round trip at 1.5 us.

.. list-table:: March element rates, per channel
   :header-rows: 1

   * - Element
     - Derived
     - Channel A
     - Channel B
   * - up(r0, w1)
     - 7.66 M bursts/s, one address per T_RT and thread
     - 6.27 M bursts/s
     - 6.27 M bursts/s
   * - up(r0, w1), each read 4 addresses ahead
     - 19.2 M bursts/s, mixed traffic
     - 11.86 M bursts/s
     - 11.85 M bursts/s

Both miss 90 % of their derived rate. In the plain element a write reaches the ASIC
282 slots (2.26 us) after its read, because its acceptance and placement follow the read's
result, and the thread's next read follows the write by 36 slots, so an address takes
about 2.55 us. Reading ahead lifts the rate by 1.9 times. There a write follows its read
by 746 slots, well beyond T_RT, so the hold no longer binds, and the scheduler's limits on
mixed traffic remain (top/mix_rate).

The receive clock is not locked to the reference. The return clock may be slow by up to
200 ppm (an ASIC figure, assumed). The receive margin absorbs a clock that is slow by up
to 1,400 ppm, so booked reads never build a backlog.

The host side has the following rates. The SDRAM gives 16 bits x 100 MHz x 70 % =
1.12 Gb/s. Host reads of the log take at most 0.48 Gb/s (8 bits x 60 MHz), which leaves
0.64 Gb/s, or 1.25 M records/s of 64 bytes, for log writes. The sustained log rate is the
host drain, about 40 MB/s for an FT232H-class bridge (assumed), which is 0.63 M records/s.
A 512 Mb SDRAM holds 1,048,576 records. A full log refuses new records, and every failing
burst that is not logged is counted in its channel's dropped counters.

4. Sizes Derived from the Round Trip
------------------------------------

The round trip from a burst's issue to its result bounds every table that holds a burst
until it is final. It is the sum of the transmit latency, the ASIC's turnaround, the wait
for the receive slot booked for the return, the receive path and the check.

.. list-table:: Issue-to-result time
   :header-rows: 1

   * - Part
     - Time
     - Source
   * - Issue to pins, L_TX
     - 0.116 us (14.5 slots)
     - LVDS Link, latency section
   * - ASIC link input to link output
     - at most 1.5 us
     - ASIC figure, assumed
   * - Wait for the booked receive slot
     - at most 0.192 us
     - RX_HORIZON slots, 24 by default (Issue Path, section 2.3)
   * - Read frame on the receive link
     - 88 ns
     - 11 slots
   * - Receive gearing, framing and crossing
     - at most 0.1 us
     - LVDS Link, receive section
   * - Compare and retry decision
     - 89 ns
     - D_EDC = 8 engine cycles
   * - Total, T_RT
     - at most 2.09 us
     -

The derived depths are given in the following table. A depth is rounded up to a power
of two.

.. list-table:: Derived depths, per channel
   :header-rows: 1

   * - Table
     - Need
     - Depth
     - Derivation
   * - In-flight table and tags
     - 41
     - 64
     - 19.2 M bursts/s x 2.09 us
   * - Replay buffer
     - 41 bursts
     - 64 bursts of 8 data words, DBI and expected EDC
     - one entry per in-flight tag
   * - Expected-data store
     - 41 bursts
     - 64 bursts of 256 bits
     - one entry per in-flight tag, kept for replays
   * - Slot calendar
     - 272 + K slots
     - 512 slots
     - a replay group spans at most one loop of T_RT, D_EDC included (262 slots),
       plus K and the 9 write-data slots and the slot entering the window (Protocol
       Models, section 6)
   * - Return timeout
     - 2.09 us
     - 4 us (default)
     - about twice T_RT, programmable
   * - Quiet period after a reset or an abort
     - 2.09 us
     - 2.2 us (default)
     - longer than T_RT, so no return from before is left, programmable

The fail-capture FIFO absorbs a run of failures while the fail log drains. Both channels
share 1.25 M records/s of log writes, so a channel that fails every burst at 19.2 M
bursts/s fills any FIFO. Its depth is chosen for bursts of failures and given in the Check
Path chapter. Records that do not fit are counted.

5. Latency
----------

Every issued word leaves the pins a fixed L_TX slots after its issue, retries included.
The scheduler stamps each word with its slot number, and the transmit side releases it
when the one transmit slot counter reaches the stamp plus a fixed offset. Both channels
read that counter, so their latencies are equal. The counter is aligned once after the
transmit domain leaves reset and never reloaded while it runs. An engine reset also
resets the transmit domain so that both slot counts restart together.

The EDC loop is bounded by D_EDC = 8 engine cycles. The bound runs from the cycle in which
the last receive entry of a return frame is presented to the engine to the cycle in which
the scheduler's slot decision uses the result. The check path takes at most 4 cycles and
the issue path the other 4. A simulation assertion in the issue path checks the bound on
every frame.

6. Ordering and Replay
----------------------

Bursts to one burst address reach the device in their logical order, and their results
resolve in issue order. The rules are those of the Protocol Models chapter, which gives
the models that check them, and the Issue Path chapter, which gives their implementation.
In short, a read issues at once and its result is final only when every older write to its
address is final. A write to an address waits until every older read of that address is
final, retries included. A failing write replays with every younger in-flight burst to its
address in their original order. From a failure until its replay group has left the pins,
every new burst to that address is held.

The scheduler will be rebuilt to the revised slot decision of the Issue Path chapter,
section 10, which changes the following at the ports. Reads and writes are accepted in
turn when both are offered. Commands and returns of bursts to different banks can leave
in another order than the bursts were accepted, and so can their fail records, while
bursts to one address keep their order. Refreshes reach the link as a PREA and a group of
four REFab once in four intervals on average. The WRITE_OFFSET register resets to 56. A
1:1 mix of row hits at the reset values is then bound by the receive link and the
refresh groups at 13.97 slots a pair, or 17.89 M bursts/s, against the 17.28 M that the
rate tests ask.

7. Resets
---------

Each clock domain has its own reset, asserted asynchronously and released synchronously.
A domain that keeps running clears its end of every crossing with the reset domain
synchronously, from that domain's reset synchronized into it. Transfers are blocked first.
The effect of a reset of each domain alone is given in the following table.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - clk_eng
     - both channels stop and lose their in-flight state. The transmit domain is reset with
       it and realigned. After release each channel discards returns for 2.2 us before issuing.
   * - clk_tx
     - both channels abort with abort records, since issued words are lost. The slot counter
       realigns after release.
   * - clk_rx_a or clk_rx_b
     - that channel aborts and recovers its receive link. The other channel runs on.
   * - clk_sdr
     - records in the SDRAM log and in the crossing FIFOs are lost and counted as dropped. The
       log restarts empty. The engines run on.
   * - clk_usb
     - a register access in progress is lost. The log read pointer does not advance for a
       record the bridge had not taken. The engines run on.

8. Register Map
---------------

Registers are 32 bits wide at word addresses on a 20-bit register bus in clk_eng. The
address windows are given in the following table. Each unit chapter lists its registers.

.. list-table:: Register windows
   :header-rows: 1

   * - Base
     - Size
     - Contents
   * - 0x00000
     - 0x1000
     - global registers (Host and Fail Log)
   * - 0x01000
     - 0x1000
     - bridge and register-bus status
   * - 0x02000
     - 0x1000
     - fail log
   * - 0x10000, 0x20000
     - 0x10000
     - channel A, channel B
   * - channel + 0x0000
     - 0x100
     - channel control and counters (Issue Path)
   * - channel + 0x0100
     - 0x100
     - link control and status (LVDS Link)
   * - channel + 0x0200
     - 0x100
     - device timing registers (Issue Path)
   * - channel + 0x0300
     - 0x100
     - replay and retry (Issue Path)
   * - channel + 0x0400
     - 0x100
     - EDC (Check Path)
   * - channel + 0x0500
     - 0x100
     - compare, fail capture and fail histogram (Check Path)
   * - channel + 0x8000 + 0x800 x thread
     - 0x800
     - pattern thread (Pattern Threads)

9. External Assumptions
-----------------------

The figures below belong to other parts. Each budget that uses one marks it as assumed.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Part
     - Figure
   * - ASIC
     - samples the transmit link on the centered forwarded clock
   * - ASIC
     - returns an edge-aligned forwarded clock with its data
   * - ASIC
     - sends the training words on request and realigns on the transmit training words
   * - ASIC
     - sends only training words from LINK_RX_TRAIN_START to LINK_RX_TRAIN_STOP, and may
       drop the returns it holds or send them after the stop
   * - ASIC
     - at most 1.5 us from its link input to its link output
   * - ASIC
     - return clock slow against the reference by up to 200 ppm
   * - ASIC
     - a valid header or idle word at least every 11 slots on the receive link
   * - ASIC
     - plays every command a fixed delay after its slot, with the tCK offset it carries
   * - ASIC
     - refreshes the device on its own, a precharge-all and then one all-bank refresh
       every tREFI, from a loss of transmit alignment or of the forwarded clock until the
       first command after realignment, and waits 32 slots after the loss so that the
       commands already played meet their rules
   * - SDRAM
     - 512 Mb x16 SDR, CL 3, 100 MHz
   * - Bridge
     - FT232H-class synchronous FIFO, about 40 MB/s sustained
