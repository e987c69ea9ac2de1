.. ============================================================================
.. verification.rst
.. Top-level testbench, models and test list
.. ============================================================================

Verification
============

1. Design
---------

The top-level testbench (tb_top) places gte_top on a simulated board and checks it
only at its pins. Each channel's link pins connect to an ASIC model, which holds a
GDDR6 device model with a timing-rule checker. The SDRAM pins connect to an SDR SDRAM
model and the USB FIFO pins to the host side of an FT232H-class bridge. One 25 MHz
oscillator drives all three reference clock inputs. The engine and SDRAM references can
be gated off alone, which takes their PLLs out of lock and holds their domains in reset. The testbench programs the image
only through the bridge byte protocol of the Host and Fail Log chapter, section 2, and
judges the results against a reference model of the pattern threads.

The image is built with lane maps that differ per channel and direction and with the
LSB-first bit order, so every test runs the link on a non-default lane order. The
parameters are given in the following table.

.. list-table:: Top-level parameters under test
   :header-rows: 1

   * - Parameter
     - Value
   * - LANE_MAP_A_TX
     - pairs 4, 6, 1, 3, 5, 7, 0, 2 for logical lanes 0 to 7
   * - LANE_MAP_A_RX
     - pairs 2, 3, 0, 1, 5, 4, 7, 6
   * - LANE_MAP_B_TX
     - pairs 7, 6, 5, 4, 3, 2, 1, 0
   * - LANE_MAP_B_RX
     - pairs 0, 5, 2, 7, 4, 1, 6, 3
   * - LANE_MSB_FIRST
     - 0
   * - CRC_INPUT_MSB, CRC_OUTPUT_MSB, EDC_LANE_SWAP
     - 0, 1, 0 (defaults)
   * - SDRAM_INIT_WAIT
     - 2,000 cycles (20 us), so that tests reach the log within their time

The testbench runs under Verilator with ``--binary --timing --assert``, so the immediate
assertions of the RTL, the D_EDC bound among them, stop a test that breaks them. A
four-state run of gte_top under Icarus (tb_xcheck) checks that no control output is
unknown after reset.

2. Models
---------

2.1 ASIC
~~~~~~~~

The ASIC model samples the transmit pairs on both edges of the forwarded clock. It
aligns when all eight pairs show the A and B training pattern at one bit phase four
times in a row, and it realigns when training appears at another phase. It then forms
one word every four UIs and numbers the slots from the arrival time, so a stopped
transmit clock leaves a gap in the slot count and a realignment never moves device
time backwards.

A write in slot s reserves slots s + K to s + K + 8 for its data and DBI word, where K
mirrors the WRITE_OFFSET register (61 by default). Every other slot is a control word.
A second reservation of one slot is counted as an overlap. Every command is played to
the device K + 9 slots after its slot at tCK slot x TCK_PER_SLOT + offset, so the
spacing of the commands is kept exactly and a write has its data when it plays. Read
frames and write-EDC frames are queued in command order and leave no earlier than the
programmed round trip after their command arrived. The model records every command with
its slot and arrival time, and the largest round trip seen.

When its receiver loses alignment, or the forwarded clock is absent for more than two
slots, the model closes every bank and refreshes the device on its own, one all-bank
refresh per refresh interval starting 32 slots after the loss, until the first command
after it is aligned again (an assumed ASIC behaviour, Specification, section 9).

The return link carries an edge-aligned forwarded clock with UI0 on a rising edge.
LINK_RX_TRAIN_START and LINK_RX_TRAIN_STOP start and stop the training words, and the
model finishes a frame before it starts them. Every transmit word that is neither a
command nor reserved data is counted by its value, which gives the idle and training
words seen on the pins. The knobs of the model are given in the following table.

.. list-table:: ASIC model settings
   :header-rows: 1

   * - Setting
     - Default
     - Effect
   * - write_offset
     - 61
     - K in slots
   * - tck_per_slot
     - 8
     - device clocks in one slot
   * - round_trip_ns
     - 1,000
     - command arrival to the first UI of its return frame, at least
   * - return_ppm
     - 0
     - return clock slow by this many ppm, settable during a test
   * - clock_offset_ps
     - 0
     - return clock later than its data edges
   * - lane_skew_ps
     - 0
     - per-pair delay of the return data
   * - inject()
     -
     - corrupts read data, DBI or EDC, write EDC, write data as received, or the header
       check, for one burst address or any, a given number of times
   * - slip_transmit_link()
     -
     - the ASIC loses its transmit alignment and ignores everything until training
   * - slip_return_link()
     -
     - the return data are delayed by one UI against the clock from the next word on
   * - stop_return_clock()
     -
     - the return clock holds its level for the given time, queued frames are lost
   * - answer_training
     - 1
     - 0 ignores LINK_RX_TRAIN_START, so the image's eye training fails

2.2 GDDR6 Device
~~~~~~~~~~~~~~~~

The device model has 16 banks in four groups, with bank bits 3:2 naming the group as
in the Pattern Thread chapter, section 6.3. It keeps the open row of every bank and a
sparse memory of 256-bit bursts. Write data are stored as decoded from DBI, and read
data are encoded again, so the DBI and EDC words of a read are those of the pins. The
EDC is computed by the testbench's own CRC-8, which gives the check value 0xF4 for the
ASCII string 123456789.

Every command is checked against the rules in the following table. The defaults are the
reset values of the scheduler's timing registers (Interface, section 3.4), in tCK. The
write-to-read and write-recovery rules count from the end of the write burst, write
latency plus 2 tCK after the WR, as device data sheets state them. A refresh lapse is
flagged when a bank has not been refreshed for nine times tREFI, the interval plus eight
postponed refreshes.

.. list-table:: Device rules
   :header-rows: 1

   * - Rule
     - Default
     - Between
   * - tRCD for reads, for writes
     - 18, 12
     - ACT and RD or WR of the bank
   * - tRP
     - 18
     - PRE or PREA and ACT, REFAB, REFPB or MRS
   * - tRAS
     - 32
     - ACT and PRE of the bank
   * - tRC
     - 50
     - ACT and ACT of the bank
   * - tRRD_L, tRRD_S
     - 6, 4
     - ACT and ACT in the same or another group
   * - tFAW
     - 28
     - the first and fifth of five ACTs
   * - tCCD_L, tCCD_S
     - 3, 2
     - RD and RD, or WR and WR, in the same or another group
   * - tWTR_L, tWTR_S
     - 8, 4
     - end of a write burst and RD in the same or another group
   * - read to write
     - 10
     - RD and WR in any bank
   * - tRTP
     - 4
     - RD and PRE of the bank
   * - tWR
     - 18
     - end of a write burst and PRE of the bank
   * - tRFC all-bank, per-bank
     - 120, 60
     - REFAB and any command, REFPB and ACT of the bank
   * - tMRD
     - 16
     - MRS and any command
   * - tREFI
     - 1,900
     - refreshes of a bank, nine intervals at most

The model also flags an ACT to an open bank, a RD or WR to a closed bank, a REFAB or MRS
with a bank open, and two commands on one tCK.

2.3 SDR SDRAM
~~~~~~~~~~~~~

The SDRAM model is a 512 Mb x16 part with 4 banks, 8,192 rows and 1,024 columns at CAS
latency 3. It checks the power-up wait, the precharge, two refreshes and the mode
register load before the first ACT, and the rules tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC,
tMRD and the refresh interval (8,192 refreshes in 64 ms, eight postponed at most). Read
data are valid from 5.4 ns after a clock edge until 2.7 ns after the next, and DQM masks
write bytes at once and read bytes two cycles later. The testbench delays the SDRAM
clock by 4 ns on its way to the part, inside the 3.0 to 5.5 ns that the SDRAM budget
of the Host and Fail Log chapter, section 8, assumes.

2.4 USB Bridge
~~~~~~~~~~~~~~

The bridge model drives CLKOUT at 60 MHz, RXF#, TXE# and the data bus 7.15 ns after
each rising edge, and checks that RD#, WR#, OE# and the FPGA's data meet a setup time
of 7.5 ns. It holds at most 1,024 bytes that the host has not drained, and the host
drains them at 40 MB/s, or not at all while host reading is off. The testbench's host
tasks send the register write, register read, log read and reset commands of the Host
and Fail Log chapter, section 2, and wait for their replies.

2.5 Reference Model
~~~~~~~~~~~~~~~~~~~

The reference model runs a thread's microcode as the Pattern Thread chapter, sections 5
to 7, defines it, and gives the thread's bursts in order with their address and 256 data
bits. The testbench loads the same program into the image through the bridge. After a
test the device contents are compared bit for bit with the image that the threads'
writes leave, and the channel counters with the number of bursts.

3. Test Manifests
-----------------

A top-level test is a manifest tests/top/NAME.f, which scripts/run_tests.py runs as it
runs the unit tests. The header lines are given in the following table, followed by one
source file a line.

.. list-table:: Manifest header
   :header-rows: 1

   * - Line
     - Meaning
   * - ``// top: tb_top``
     - top module
   * - ``// sim: verilator``
     - simulators, verilator or icarus or both
   * - ``// plusargs: +test=NAME``
     - run-time arguments, the test name first
   * - ``// flags: --assert``
     - extra Verilator options
   * - ``// timeout: 900``
     - seconds for the run
   * - ``// define: CRC_ORDER_SWAPPED``
     - Verilog defines of the build

Manifests with the same sources, top, defines and flags share one build, so the tb_top
tests are compiled once, apart from histogram. Its define CRC_ORDER_SWAPPED builds tb_top
with the CRC order parameters at their other values, in the image and in both device
models. The plusarg +threads_first starts every thread of a test through its own
CONTROL register before the channel start, which the Interface chapter, section 5.3,
allows. The smoke test starts the channel alone. A test prints TEST PASSED as its last
line only when every check held.

4. Tests
--------

The top-level tests are given in the following table. Every test ends by checking that
neither device model flagged a timing rule, that no data slot was reserved twice, and
that the SDRAM and bridge models saw no violation.

.. list-table:: Top-level tests
   :header-rows: 1

   * - Test
     - Stimulus
     - Checks
   * - smoke
     - bring-up, ID and scratch registers, one march thread per channel, channel start
       alone
     - issued count, no retry or abort, device contents bit-exact, empty log
   * - all_threads
     - eight threads on each channel, eight backgrounds, bank-group-first order on one
     - as smoke, for 16 threads
   * - read_retry
     - one read EDC error on channel A, a stuck bit on channel B
     - REC_PASS_RETRY with 2 attempts, REC_FAIL_HARD with 4 attempts and one failing bit
   * - dr1_read_write
     - (r0, w1) on one address with an EDC error on the read (DR-1)
     - the read passes on its retry, no failure is logged, the device ends with w1
   * - dr1_write_write_read
     - (w, w, r) with a write-data error on the first write (DR-1)
     - the first write passes on its retry, the device ends with the second write
   * - clock_stop_a
     - return clock of channel A stopped for 3 us in mid-traffic
     - channel B completes clean, channel A logs one abort with flag 8, recovers and
       runs a clean test
   * - receive_slip_b
     - one-UI slip of channel B's return link
     - abort with flag 9 on B only, recovery, clean test
   * - transmit_slip_a
     - the ASIC of channel A loses its transmit alignment (second review, case 3)
     - abort with flag 10 on A only, recovery through transmit training, clean test
   * - reset_eng, reset_tx, reset_sdr
     - reset request through the bridge in mid-traffic
     - a register read at once after the reply, both channels back in IDLE, flag 11 on
       both channels after a transmit reset, no abort after an SDRAM reset, clean tests
       afterwards
   * - drain_reset_tx
     - channel A's two threads write eight bursts each with every return held and
       TIMEOUT at 0, so the channel stays in DRAIN once they have ended, while channel B
       runs four threads. A transmit reset through the bridge
     - one REC_ABORT with flag 11 and no other record on each channel, STATUS state,
       aborted bit and flags, the channel summary, ABORTS of 1, ISSUED unchanged from
       before the reset, a register read at once after the reply, clean tests afterwards
       with the aborted bit cleared
   * - stop_at_accept
     - thread 0 of channel A writes a row of 64 bursts and reads it back, alone, and is
       stopped in each of 160 rounds, two of three times through its own CONTROL
       register and otherwise through the channel's. The stop is sent 4 us after the
       start in even rounds (writes) and 9 us in odd rounds (reads), 3.7 ns later in
       each round
     - the checks of thread_stop on the bursts handed over, BURSTS equal to the
       scheduler's allocates for thread 0, req_ready in the cycle after each allocate
       and in no other cycle, no fail record. The test fails unless a thread
       stop's flush (req_drop in the image) falls in the cycle of an acceptance and in
       the cycle after, and a channel stop's in the cycle after, each for a read and
       for a write
   * - reset_usb
     - clk_usb reset through RESET_REQUEST in mid-traffic
     - as reset_sdr
   * - reset_rx_a, reset_rx_b
     - retrain of one link in mid-traffic, which resets its receive domain
     - that channel alone aborts, clean tests afterwards
   * - ppm_slow
     - both return clocks 200 ppm slow, round trip 1.5 us, 1,024 reads
     - all reads clean, round trip below 1.7 us (DR-7)
   * - latency
     - retries on both channels, then a receive recovery of channel A and a second run
     - one issue-to-pin latency on each channel, equal on both (DR-3)
   * - log_drops
     - 256 hard failures while the host does not read
     - logged plus dropped equals the dispositions that write a record (DR-6)
   * - write_verify_rate
     - eight threads loop W(X), R(X)
     - rate printed, above the 9.5 M bursts/s of a held read (DR-2)
   * - write_rate
     - eight threads on each channel write 64 bursts each along one row
     - every burst on the link, device contents bit-exact, rate at least 90 % of the
       11.4 M bursts/s of Specification, section 3
   * - read_rate
     - the same writes, then eight threads read them back
     - clean reads, rate at least 90 % of 11.4 M bursts/s
   * - mix_rate
     - the same writes, then threads 0 to 3 read them while threads 4 to 7 write a new
       row, each thread in a bank of its own
     - clean results, rate at least 90 % of 19.2 M bursts/s
   * - march_rate
     - ASIC round trip 1.5 us, eight threads of each channel write 256 addresses of
       their own (up(w0)), then run up(r0, w1) over them
     - every read and write on the link, clean results, rate at least 90 % of the
       7.66 M bursts/s of one address per T_RT and thread (Specification, section 3)
   * - march_rate_ahead
     - as march_rate, with each thread's reads four addresses ahead of its writes
     - as march_rate, rate at least 90 % of 19.2 M bursts/s
   * - registers
     - every register window read after bring-up, written and read back, accesses
       outside every window, settings and starts written in RUN
     - reset values, clamps of TCK_PER_SLOT and WRITE_OFFSET, read-only and unmapped
       addresses, status 0x01 with BUS_TIMEOUTS and BUS_TIMEOUT_ADDRESS, BUS_REQUESTS,
       ignored writes in RUN, counters of a test and their clears
   * - control
     - LED and trigger settings, trigger starts from both inputs and from the register,
       start with stop, stop in RUN, an abort by a retrain, an MRS, per-bank refresh and
       a K of 20 slots
     - LED and trigger pins, one start for an armed edge only, every issued burst
       checked after a stop, trig_out on the abort and at the next start, the MRS word,
       REFpb at the device, clean tests
   * - thread_stop
     - four threads on each channel. In each of ten rounds one thread of each channel
       is flushed through its own CONTROL register 6 to 13 us after the start while the
       others run on. Then channel A is stopped 24 us into a test while channel B runs
       on, and is started again
     - the flushed thread offers nothing more (its req_valid is watched in the image)
       and keeps its BURSTS count, ISSUED, READS and WRITES equal the bursts handed
       over, the EDC and compare frame counts match them with no failure, no entry is
       live, the device holds every write handed over, the channel ends in IDLE, no fail
       record, a clean test after the restart
   * - thread_stop_accept
     - four threads on channel A. In each of eight rounds one thread is flushed in the
       cycle in which the scheduler accepts one of its bursts (rounds 0 to 3) or in the
       cycle after it (rounds 4 to 7), 3 to 26 us after the start. The flush is forced
       where the thread's CONTROL write raises it, because a write through the bridge
       cannot be placed on one cycle
     - as thread_stop, so the burst accepted at the flush is issued, checked and final
       with its data
   * - reference_loss
     - unknown and no-operation command bytes, SDRAM and engine references stopped
     - status word counts, log read status 0x03, LOG_STATUS and RESET_STATUS, register
       status 0x02 also for an access in flight, recovery and a clean test after it
   * - log_read_reset
     - 96 hard failures with RETRY_LIMIT 0, then a log read stalled by the host and
       an SDRAM reference stop during it
     - record fields, whole records followed by records of zero bytes, received equals
       taken plus refused plus lost
   * - idle_word
     - 20 us of idle links after bring-up
     - the free transmit slots carry IDLE_WORD 0xC139E7B2 (Interface, section 2.4)
   * - train_failure
     - the ASIC of channel A does not answer training after a retrain, later the trained
       taps as an override
     - TRAIN_FAILURES, channel A in QUIET while B runs clean, recovery without host
       action, override taps kept, recovery step 10 in STATUS
   * - compare_settings
     - one failing DQ with DQ_MASK set on it or on another DQ, the data compare off,
       then read and write DBI off in the image and the device
     - no failure when masked or disabled, DATA_FAILS and READ_EXPECT_ERRORS, the
       record's address, DQ and bit count, a clean test without DBI
   * - loops
     - LOOP on both counters, a two-level NEXT nest, JUMP, PTR set and add with the
       PATTERN and PATTERN_COLUMN backgrounds, a descending read-back, a background code
       of 12 and opcode 0x9
     - issued counts and device contents against the reference model, BURSTS, done
       and fault, POINTER and ORIGIN at the end
   * - stale_return
     - the ASIC of channel A holds back every return of a test of writes and reads
       until the oldest burst times out, then sends eight of the held frames in the
       next test, once at least four of their tag indices are in flight again under
       the new generation bit
     - one REC_ABORT with flag 10 and no other record, no retry, failure, abort or
       drop in the next test, every burst issued, device contents bit-exact, the
       frames sent more than 2.2 us after the abort while the channel stays in RUN.
       Compare READ_FRAMES equals the test's reads with no DATA_FAILS, DBI_FAILS or
       FRAME_ERRORS, and the EDC counters exceed the test's frames by at most the
       stale ones
   * - stray_return
     - on channel B, the oldest attempt's write-EDC frame returns with a valid header, its
       own generation bit and tag index 0x2D, which is never issued. In the next test a
       frame with the other generation bit and that index is sent ahead of the oldest
       attempt's frame. Last, a read frame with an issued index and the current
       generation is sent across a trigger start of a one-write test, moved by 5 ns a
       test from 260 ns ahead of the trigger edge until it is taken whole, so its first
       entries are dropped in IDLE and the rest are taken in RUN
     - an abort with flag 9 and no retry for the first frame. The second is discarded,
       with no abort or retry, every burst issued and the device contents bit-exact. For
       the read frame, nothing when every entry was dropped, otherwise an abort with flag 9
       and no retry, and at least one test that takes the frame in part. STATUS shows
       each abort with flags 0x200, and the log holds one REC_ABORT with flag 9 for each
       abort and no other record
   * - stale_return_two_aborts
     - as stale_return, with a second test aborted by a stopped return clock, so the
       generation bit is back at that of the held frames. One held frame is sent at a
       tag index that no burst of the third test has in flight
     - REC_ABORT records with flags 10, 8 and 9 in that order and no other record,
       recovery and a clean test afterwards
   * - histogram
     - built with CRC_INPUT_MSB 1, CRC_OUTPUT_MSB 0 and EDC_LANE_SWAP 1, return clocks
       200 ppm slow on A and 120 ppm fast on B. Five tests, the first four on both channels:
       read data, DBI and EDC errors, write-EDC and write-data errors, a damaged header
       and stuck bits with RETRY_LIMIT 3 on A and 5 on B; DBI off and DQ_MASK 0x00F0 on
       A with the EDC compare off and DQ_MASK 0x8001 on B; HIST_CONTROL 0 on A with the
       data compare off, and the DBI compare off on B; 256 failing reads a channel with
       RETRY_LIMIT 0 on A and an EDC bit flipped in every read frame of B, while the host
       stops reading for 60 us; HIST_CLEAR on A and a test on A alone
     - all 20 bins of both channels after each test, read as HIST_BINn and HIST_HIGH,
       equal the reference, which computes them from the frames that the ASIC models
       send and the data that the threads expect. Reset values, CRC_ORDER, HIST_HIGH
       read twice and through a clear, every bin reached in the first test, A's bins
       unchanged while off, records dropped beyond the log rate, B's EDC1, DBI1 and DQ3
       bins past their low parts. Bits 47:32 of a bin stay 0 in a run of this length
   * - histogram_resets
     - four threads a channel read rows with stuck bits on every fourth column. Each
       domain is reset alone in mid-traffic in the order clk_tx, clk_sdr, clk_rx_a,
       clk_rx_b, clk_usb, clk_eng, with a histogram register read as the first access
       after the release, then a test after the engine reset
     - the outcomes of the Interface chapter, section 5.8. A channel that runs on has
       all 20 bins equal to the reference. An aborted channel's bins lie between its
       bins before the test and the reference of every frame sent, and the next test
       adds exactly its reference. After the clk_usb reset HIST_HIGH returns the
       snapshot of bin 3 taken before it, and after the clk_eng reset every bin,
       HIST_HIGH and HIST_CONTROL read their reset values

The three rate tests measure from the ASIC's command log between the first and last RD
or WR of the run. They print the bursts per second, the share of each link in use (a
command takes one transmit slot, a write nine more for its data and DBI and two receive
slots for its EDC frame, a read 11 receive slots) and the spacing of consecutive column
commands. The 10 % allowance covers refresh and the two ends of the run.

march_rate and march_rate_ahead measure the same way over the element after the up(w0)
pass, and also print the mean spacing from a RD to the WR of its address and from a WR
to the next RD of its thread. mix_rate, march_rate and march_rate_ahead fail on rate and
are listed in tests/known_issues.tsv. In the coverage run of commit 1bbca44
(runs/coverage.md), whose RTL and testbench are those of the committed tree, they gave
the rates of the following table, with every other check of the three tests passing.
They were not run through scripts/run_tests.py on this tree.

.. list-table:: Rate tests at 1bbca44, per channel
   :header-rows: 1

   * - Test
     - Bar
     - Channel A
     - Channel B
   * - mix_rate
     - 17.28 M bursts/s
     - 13.37 M bursts/s
     - 13.33 M bursts/s
   * - march_rate
     - 6.89 M bursts/s
     - 6.27 M bursts/s
     - 6.27 M bursts/s
   * - march_rate_ahead
     - 17.28 M bursts/s
     - 11.86 M bursts/s
     - 11.85 M bursts/s

The latency test takes the stamp of every ACT, RD and WR word from the push port of
each link_tx, counted when the slot counter runs, and the start of the stamped slot from
the slot timer's frame_start and slot_base, with a signed difference. It then matches
each of those commands to its arrival at the ASIC. Refresh and precharge words repeat
exactly and are left out of the match.

The model tests in the following table check the testbench's own models. Each was seen
to fail on a deliberately broken copy (a tFAW check that allows five ACTs, a reversed UI
order, a missing tRP check).

.. list-table:: Model tests
   :header-rows: 1

   * - Test
     - Checks
   * - model_gddr6_rules
     - every device rule flags at one tCK short and not at its spacing, the CRC-8 check
       value, DBI encoding, write and read back
   * - model_asic_link
     - the ASIC model against a behavioural link end with non-default lane order in both
       directions: training, write and read frames bit-exact, EDC injection, timing
       violation, slips in both directions, clock stop, 200 ppm
   * - model_host
     - bridge echo, TXE# with the host not reading, SDRAM initialization, write and
       read bursts at CAS latency 3, tRP flagged

4.1 Stops and Arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit tests in the following table check the stop, round-robin and DRAIN rules at
single engine cycles, which the pins of tb_top do not resolve. The first three run in
the issue-path testbench of the Issue Path chapter, section 9, and the last drives one
pattern thread whose scheduler side the testbench plays cycle by cycle.

.. list-table:: Unit tests of stops, arbitration and DRAIN
   :header-rows: 1
   :widths: 22 38 40

   * - Test
     - Stimulus
     - Checks
   * - issue_round_robin
     - one thread reads address X, then a write to X and two bursts of two other threads
       are offered from one cycle, the write's thread first after the reader in
       round-robin order. Three rounds, two of them wrapping from thread 7 to 0
     - the write's candidate is dropped on its hold before the next thread is taken,
       the two others are taken next in round-robin order and the write last, no record,
       the device ends with the write (Issue Path, section 2.1)
   * - issue_stop_accept
     - one thread offers 12 reads or 12 writes. A channel stop, or a flush of that thread
       alone with the channel in RUN, is placed at each of 16 successive cycles
     - no acceptance after the flush cycle, and the checks of issue_stop on every
       accepted burst. The test fails unless a thread's own flush meets an acceptance in
       its cycle and in the cycle after for reads and for writes, and a channel stop
       meets one in the cycle after
   * - issue_drain_abort
     - four threads end with results still to come, and tx_ready drops in DRAIN for 100
       cycles
     - abort within 20 cycles of the loss, one REC_ABORT with flag 11 alone, STATUS with
       state RECOVER, the aborted bit and flags 0x800 while tx_ready is low, QUIET and
       then IDLE, ABORTS of 1, no burst taken and no ACT, RD or WR after the abort, ISSUED
       equal to the bursts placed before it, then a clean test with the aborted bit
       cleared
   * - thread_stop_accept
     - a write and read loop. The testbench accepts bursts one by one, raising req_ready
       in the cycle after each acceptance, and places the flush port or a CONTROL bit 1
       write in the cycle of the acceptance of burst n or in the cycle after, for a write
       and a read each
     - the flush lands in the intended cycle, every req_ready follows a request offered
       in the cycle before, the burst has its four data words and every
       burst equals the reference model, busy is high while word 2 is driven and low from
       word 3 on, nothing is offered after the flush, BURSTS is n + 1, STATUS is 0
       (Pattern Thread, section 8.1)

In these tests the acceptance cycle is the cycle in which the scheduler allocates the
burst (allocate in the issue scheduler). The thread sees its req_ready in the next cycle,
and the issue event and the accepted flags come in that cycle too. A flush in the
allocate cycle is in the acceptance cycle, and one in the cycle of req_ready is in the
cycle after. A thread flushed in the acceptance cycle no longer offers the request when
its req_ready arrives, so the thread stand-ins of the issue path testbench take req_ready
alone as the acceptance, as the thread queue does. They check that it follows an
allocate for that thread and a request offered in the cycle before.

A channel stop cannot meet an acceptance in its flush cycle, because the stop moves the
channel to DRAIN in the cycle in which the thread flush is raised, and nothing is
accepted in DRAIN. Only a thread's own flush can, so issue_stop_accept requires that
case for thread flushes alone.

4.2 In-Flight Ordering and Model Scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit tests in the following table run in tb_issue_inflight, which drives issue_path
through its ports alone. Its thread, check-path and ASIC stand-ins are those of the
issue-path testbench, and it reads the channel state from the STATUS register and the
generation bit from the tag of each column command. Its ASIC stand-in answers each
attempt 80 cycles (0.89 us) after its push, in issue order, and a test can hold a return
until another attempt has its slot, or keep it back so that it comes one cycle before
the next return. Every test checks the records, the attempts in them, the commands to
each address in pin order, the device contents, the counters and the device rules, and
that every replay keeps its frame phase and tCK offset and no data slot is reserved
twice.

.. list-table:: Unit tests of in-flight ordering
   :header-rows: 1
   :widths: 22 38 40

   * - Test
     - Stimulus
     - Checks
   * - issue_head_second
     - results in consecutive cycles, one of a superseded attempt and one of a latest
       attempt, in both orders. A read of a failing write's address has its superseded
       result held until the write's replay returns. A younger write of the group has
       its superseded result held until its replay has a slot, and a read of another
       address returns in the cycle before. Five offsets of the second burst
     - one REC_PASS_RETRY of the failing write with 2 attempts, the group replayed in
       order, the superseded results discarded, REPLAYS 2. The test fails unless each
       order is reached in every round
   * - issue_retry_count
     - a read failing twice with its replays answered one cycle after their push, and a
       write group at RETRY_LIMIT 1 whose leader fails on its replay while the
       companion's replay fails in the next cycle
     - REC_PASS_RETRY with 3 attempts for the read. For the group, REC_FAIL_HARD of the
       leader with 2 attempts and REC_PASS_RETRY of the companion with 3, the companion
       replayed alone, REPLAYS 3
   * - issue_data_lead
     - a write of another address accepted just before a failing write's result reaches
       the decision and placed after it, at 10 offsets and all 18 frame phases of the
       failing write
     - the replay group starts after the last reserved data slot. The test fails
       unless at least 3 groups start a frame after a same-phase slot that lay between
       the other write's command and its data
   * - issue_model_NAME
     - the scenario tests/cases/model_NAME.txt of the Issue and Replay Protocol Models,
       section 7, for chained_group, failure_bypass, group_replay, read_then_write,
       replay_gap, replay_window, superseded_attempt and write_order, every sweep offset
     - every expect statement of the scenario

A scenario's issue event is the push of the attempt's column command, and its return
event is the result less the check path's three cycles. An offer timed from a return
is set when the attempt is placed, so one timed earlier than that placement is made at
it (43 of the 120 offsets of chained_group). Addresses X and Y are bank 4, row 6,
column 8 and bank 9, row 3, column 2.

4.3 Timing Checker Offers
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit tests in the following table run in tb_issue_timing_held, which drives the
timing checker alone as the scheduler does. The scheduler offers the command of its step
in every cycle in which it waits, and the checker needs the offer only in the cycle before
the commit. The testbench holds an offer from 1 to more than 8 cycles, or replaces offers
of random commands only in the last one or two cycles, lets a fitting placement be refused
up to six times, and commits most placements with a negative time in the window before the
commit, as the scheduler does. In every cycle it compares each result of both watched
banks, the channel results and refresh_due with a reference model written from the rule
table of the Issue Path chapter, section 3, in which PREA counts as a PRE of every bank.
A result later than the model's is lost rate, and an earlier one is a violation.

.. list-table:: Unit tests of the timing checker with held offers
   :header-rows: 1
   :widths: 22 38 40

   * - Test
     - Stimulus
     - Checks
   * - issue_timing_held
     - ACTs to banks 0, 4, 8 and 12 at 7, 8 and 9 cycles apart, each offered for 1 to 4
       cycles, with banks 13 and 1 watched. Then 24 streams of 300 commands each, most at
       the checker's own earliest time, with random registers, ACT-dense streams with a long
       tFAW, refresh on in some streams, clears and long gaps
     - every result and refresh_due in every cycle, and each placement against the model.
       The test fails unless tFAW binds bank 13 in one case and tRRD_L in another, at least
       100 ACTs are placed at the checker's time and 20 at the tFAW bound, and offers of 1,
       2 and more than 8 cycles, 100 refusals and 100 negative times are reached
   * - issue_timing_act_age
     - with the reset values of the registers, a RD to bank 3 whose ACT time has expired,
       then another 8,190 tCK later in 2,100 rounds, and 8,200 tCK later in 520 rounds.
       The rounds step through the phase of the commits against the epochs of 4,096 tCK
     - every result in every cycle against the model, as in issue_timing_held
   * - issue_timing_write_read
     - streams of RD and WR with tCCD_S above WRITE_LATENCY + 4 + tWTR_S
     - every result in every cycle against the model, including tCCD_S from WR to RD

The register values of issue_timing_held keep tCCD_S at or below WRITE_LATENCY + 4 +
tWTR_S, because above it the rule table and the checker differ, which is the case of
issue_timing_write_read. issue_timing_act_age and issue_timing_write_read fail and are
listed in tests/known_issues.tsv.

4.4 Slot Decision
~~~~~~~~~~~~~~~~~

The unit tests in the following tables run in tb_issue_slot, which drives issue_path
through its ports with the thread and check-path stand-ins of section 4.2 and plays every
command on the link into the GDDR6 device model of section 2.2. There the device model's
write recovery and write-to-read rules count the 4 tCK of a BL16 burst, as the Issue Path
chapter, section 3, gives them. Every test fails on a device rule, on a REFab, REFpb or MRS
inside the hold of an earlier ACT, PRE, PREA or REFpb (Issue Path, section 3), and on a
PRE to a closed bank, neither of which the device model checks, on a column command to a bank not open at its row, a data
slot that holds another word, a read that does not see the data of the logical order and
on the acceptance checks of section 4.2. The registers hold their reset values except
WRITE_OFFSET, which is 56. Each round starts from closed banks, because a mode register
write is placed first, which closes every bank with PREA.

A scenario test reads tests/cases/model_slot_NAME.txt, a counterexample of the slot
pipeline model (Issue and Replay Protocol Models, section 9.4), or tests/cases/slot_NAME.txt,
a case of the Design Review chapter, section 6, in the scenario format of the Issue and
Replay Protocol Models, section 7. The statements added for the slot cases are given in
the following table.

.. list-table:: Added scenario statements
   :header-rows: 1
   :widths: 34 66

   * - Statement
     - Meaning
   * - ``timing NAME VALUE``
     - the timing register NAME (tRTW, tRRD_S and the like) and the device model's rule
       take VALUE
   * - ``roundtrip FIRST LAST``
     - every offset of the sweep runs once for each round trip from FIRST to LAST engine
       cycles, so a replay group starts at every frame phase against the other bursts
   * - ``phases``
     - every offset of the sweep runs once from each of the 18 frame phases
   * - X+row, X+col
     - addresses in X's bank at another row (9) and at another column (12) of X's row

The ASIC stand-in answers an attempt one cycle after its push unless the scenario gives
a round trip. That is the slot pipeline model's loop of two cycles from a commit to its
result, because the transmit entry is pushed in the cycle after the commit. The
expectations of some scenarios hold only at that loop (model_slot_group_in_commit
expects a younger read of the address after the replay, which a round trip of 80 cycles
places before it).

An offer timed before an issue that has not yet happened, and a refresh timed from an
issue or a return, are placed from the latency from the start to that issue. Probe runs
without the items so timed, with refresh off, measure it at each of the 18 frame phases.
A refresh falls due on the channel's own interval, which runs from reset and is never
restarted, so before every round the test waits for a refresh of the idle channel and
starts the round so that the next one falls at the wanted offset. The refresh event is
the cycle in which the idle channel places the refresh, a few cycles after it falls due,
so a refresh sweep is widened by four cycles on both sides. A sweep of a burst is not
widened, because the expectations hold only over the scenario's own range. A per-bank
refresh takes X's bank, the bank after the last one refreshed, and Y then lies in the
same bank group or in another one. The test fails unless the first refresh of a round is
the one planned and the offsets reached span the sweep, within a cycle for an offer timed
before an issue, because the burst it adds can move that issue. A refresh that falls due
just before an issue also delays that issue, so not every offset in the span is reached
(model_slot_group_closed_bank reaches -9 and 2 to 12 on the scheduler of the Issue Path
chapter, sections 2.3 to 3.1).

.. list-table:: Unit tests of the slot decision, scenarios
   :header-rows: 1
   :widths: 24 46 30

   * - Test
     - Stimulus
     - Checks
   * - issue_slot_NAME
     - model_slot_NAME.txt for act_pair, group_closed_bank, group_in_commit, late_member,
       member_in_flight, prea_after_group, queue_behind_group, queue_removal,
       refresh_after_read, refresh_all, refresh_pair, refresh_queue, refresh_reopen and
       refresh_step_write
     - every expect statement of the scenario
   * - issue_slot_refab_write
     - a row-hit WR with a group of all-bank refreshes falling due from 12 cycles before
       to 12 cycles after its issue (R4)
     - device rules, the write kept and in the device
   * - issue_slot_refab_act
     - a WR to a closed bank with the refreshes falling due around its ACT (R4)
     - as issue_slot_refab_write
   * - issue_slot_refpb_write
     - as issue_slot_refab_write with a per-bank refresh of the WR's bank (R4)
     - as issue_slot_refab_write
   * - issue_slot_group_row
     - a failing write with its own ACT and a WR to another row of its bank offered from
       14 cycles before to 4 after the failing result, at round trips of 80 to 97 cycles
       (R5)
     - device rules, REC_PASS_RETRY with 2 attempts, both rows hold their writes
   * - issue_slot_act_read
     - tRP 23, a read of X's row offered 0 to 20 cycles after a read of another
       row of its bank, from each of the 18 frame phases, so that the ACT's earliest time
       is the last tCK of a slot (R6)
     - device rules (tRP, tRCD_RD), both reads kept
   * - issue_slot_group_rules
     - tRTW 40, a failing write with its own ACT and a read of another bank offered from
       16 cycles before to 4 after the failing result, at round trips of 80 to 97 cycles
       (R8)
     - device rules (tRTW), REC_PASS_RETRY with 2 attempts, the write in the device

The traffic tests in the following table check the promises of the Issue Path chapter,
section 10.11, that can be seen at the ports, the ACT window of R7 and the refresh
limits of the Issue Path chapter, section 2.6. Their ASIC stand-in answers every attempt
80 cycles after its push.

.. list-table:: Unit tests of the slot decision, traffic
   :header-rows: 1
   :widths: 24 46 30

   * - Test
     - Stimulus
     - Checks
   * - issue_slot_order
     - eight threads, 24 random reads and writes each over 32 addresses in eight banks of
       all four groups, rows 1 and 2, all-bank refresh on
     - the column commands of every address in acceptance order, every read sees the
       data of the logical order, no record. Bursts of different banks placed out of
       acceptance order are counted and allowed
   * - issue_slot_two_slot
     - as issue_slot_order
     - at least 10 windows with two commands and 10 commands in the window after a
       command
   * - issue_slot_act_window
     - tFAW 600, eight threads of 24 bursts each, every burst a row miss over eight
       banks of all four groups, so that ACTs gather behind the ACT window (R7)
     - device rules (tFAW, tRRD_S, tRRD_L), the checks of issue_slot_order, and at least
       5 ACTs placed within two slots of the window's end
   * - issue_slot_turn
     - threads 0 to 3 offer 16 reads and threads 4 to 7 16 writes, each on its own bank
     - every acceptance that finds both kinds offered takes the kind other than the one
       taken before, and at least 20 such acceptances
   * - issue_slot_refresh_group
     - all-bank refresh from reset, 320 random bursts and then 2,400 idle cycles
     - every refresh is a PREA followed by exactly four REFab with no other command
       between them, no bank left unrefreshed for nine intervals (device model), and the
       REFab count within eight below and one above the intervals passed
   * - issue_slot_refresh_limit
     - all-bank refresh turned off and on, then 480 reads, 480 writes, 480 random reads
       and writes and 480 row misses over eight banks, each stretch from eight threads
     - every REFab in a pair at least tRFCab apart, and each limit of the Issue Path
       chapter, section 2.6, with the owed and ahead counts read from the timing
       checker's interval count in every cycle. The test fails unless at least 5
       refreshes of each stretch fall due with bursts in the command queue
   * - issue_slot_refresh_recovery
     - eight threads of 200 row misses, reads and writes in turn, an abort by clock_lost
       in the cycle in which the third refresh of the test falls due, the transmit queue
       closed for 212 cycles and link_up low meanwhile
     - one abort record, the channel back in IDLE, no device rule broken, the first REFab
       after the abort and the interval without a REFab across it within the limits of
       the Issue Path chapter, section 6

issue_slot_two_slot, issue_slot_turn and issue_slot_refresh_group test behaviour that
only the revised slot decision has. They fail on the scheduler of sections 2.3 to 3.1 and
are listed in tests/known_issues.tsv.

5. Not Covered
--------------

The following cases are not yet covered by a top-level test, for the reasons given.

* The scenarios of the protocol models (tests/cases/model_*.txt) are run at the issue
  path's ports (section 4.2), not at the pins, because their events are single engine
  cycles. model_return_after_abort and model_transmit_slip need link faults and a held
  return, which tb_issue_inflight does not model, and are not run. The DR-1 tests cover
  two of the scenarios in spirit at the pins.
* The retry count's read in the cycle after its write is not reached. The count is
  written in the cycle after an acceptance or a requeue. An accepted index has no
  attempt on the link yet, and a requeued index was decided on its latest attempt, so
  its next attempt is a replay placed several cycles later. Over the issue unit tests
  the nearest pop of an index after its count was written came 9 cycles later
  (issue_same_cycle).
* A full log is not reached through the engines. The log holds 1,048,576 records,
  which takes seconds of traffic. log_drops checks the accounting with the host not
  reading, but not refusal. Refusal and the wrap of the log indices are checked on the
  log path alone by log_fill and log_wrap (section 6.1).
* The D_EDC bound is checked only by the RTL's own assertion.
* A record end that waits in the bridge across a clk_sdr reset is not accepted after a
  read of the new log has been granted, because the host tasks wait for each reply
  before sending the next command. The unit test host_take_guard covers that case
  (Host and Fail Log, section 9).
* The write-then-verify rate is measured over a short run only. The full-length runs
  of the release (section 6) are not part of these tests.
* A return from two aborts back carries the generation bit of the test in progress. At
  the tag index of the oldest attempt it is taken as that attempt's result. Only the
  quiet period, with the ASIC's assumed round trip, keeps it from arriving, so no test
  checks that case. stale_return_two_aborts covers the other indices.
* A read frame with a valid header whose entries are not intact reaches the check path
  only across a start, because the parser always writes the five entries of a read
  frame. stray_return reports, for every test of its sweep, the result of that frame and
  the first attempt on the link, both counted from the start. The first attempt comes
  later (122 ns against 89 ns at most), so the frame never meets an attempt on the link.
* issue_stop_accept drives the issue path from thread stand-ins, so it cannot see a
  fault of the thread queue. A queue that frees its head slot on a flush in the
  acceptance cycle passes it, and fails thread_stop_accept (busy, offers after the flush,
  STATUS and burst data) and stop_at_accept (channel A does not return to IDLE).
* In stop_at_accept the bridge, not the testbench, sets the cycle of each stop, so the
  cases it requires are reached by sweeping the stop time. A change of the bridge or
  the register path that moves those cycles can leave a case unreached, and the test
  then fails rather than passing without it.
* The flush term for a lost tx_ready in DRAIN cannot be seen by a test. A channel in RUN
  or DRAIN takes a lost tx_ready as abort cause 11 in the same cycle, so its next state
  is ABORT and the flush is raised for that reason alone. A Yosys equivalence check
  (equiv_make, equiv_simple, equiv_induct) of channel_ctrl with and without the DRAIN
  term, at the channel_ctrl of commit 3bd2c52, proved all 1,000 compared signal bits
  equal. That check is not part of the test run.
* Of the slot decision review (Design Review, section 6), R4's mode register write is
  not tested. MRS is written only while the channel is idle, after the in-flight table has
  emptied, so it never falls due around a WR's decision at the ports. R7's exact case,
  ACTs at 0, 6, 12 and 18 tCK with the next two in consecutive windows, is not set up;
  issue_slot_act_window reaches the ACT window with a long tFAW instead. R9 needs a queued
  write that waits hundreds of slots and is not written. R1 to R3 are rate cases of the
  top-level rate tests, and R10 and R11 concern the model and the text.
* On the scheduler of sections 2.3 to 3.1 the cases of R4, R5 and R8 cannot break a rule,
  because placements at least three cycles apart span at least 25 tCK. The shortest
  distance from the other burst's RD to the group's WR in issue_slot_group_rules was
  128 tCK. Those tests are meant for the revised slot decision.
* The device model takes the write data of a WR when its data slots arrive and plays the
  command later, so a scheduler that reserves the wrong slots is caught by the data
  check and the overlap count, not by a device rule.

6. Full-Length Runs
-------------------

``make long`` runs five simulations that are too long for ``make test``, with the bars
of the following table. scripts/long_runs.py builds each testbench once under
Verilator, with C++ at -O2 and one thread, runs three at a time and writes one
result file per run and a summary to build/long/. It reads the figures from the lines
that the testbenches print and judges every bar itself. A run fails when a testbench
check fails or TEST PASSED is missing, when the simulation exits abnormally or runs past
its time-out, when a figure is missing, or when a figure misses its bar. Each run is sized
for under an hour of one core, and its time-out is two hours of wall time, because the
machine is shared. The result file gives the commit, the wall and CPU time and the
simulation speed. A failed run that tests/known_issues.tsv lists under its long/ name
counts as failed and is named in the summary, and the command then exits 0, as
scripts/run_tests.py does. Any other failed run makes it exit non-zero. ``make long LONG_ARGS=--short`` runs the same checks on short
lengths into build/long/short/, and unit/log_fill runs the short log fill in
``make test``.

.. list-table:: Full-length runs
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Bar
   * - mix_traffic
     - threads 0 to 3 of each channel write 32 rows of 64 bursts each, then read them
       back while threads 4 to 7 write 32 rows of their own, on both channels at once,
       refresh on at the reset interval
     - at least 1 ms from the first to the last RD or WR, as many reads as writes,
       90 % of 19.2 M bursts/s on each channel (Specification, section 3), and the
       checks of check_clean with every read counted by the EDC unit and the compare
       and none failing
   * - ppm_slow
     - both return clocks 200 ppm slow, ASIC round trip 1.5 us, eight threads of each
       channel read one row each 196 times, 100,352 reads a channel
     - the largest round trip of the last 10,000 reads at most one slot (8 ns) above that
       of the first 10,000, and every round trip below the 1.7 us of the Issue Path
       chapter, section 2.5, with the checks of check_clean
   * - log_fill
     - two record sources at the fail log's inputs, one failing burst every 1.6 us on
       each channel (1.25 M records/s together), while the host reads the log in
       requests of 1,024 records at the bridge's 40 MB/s. Writing goes on for 10 ms after
       the log is first seen full, then the log is drained
     - on each channel logged + refused + lost + dropped equal to the failing bursts and
       TAKEN equal to the records the host holds, LOG_COUNT at 1,048,576 and never above
       it, LOG_COUNT read at 1,048,576 at least once with the write index wrapped and the
       read index not, the full flag seen, records refused, the write rate within 0.1 % of
       1.25 M records/s, and every record bit-exact and in order
   * - hist_read
     - RETRY_LIMIT 0, eight threads of each channel read one row each 125 times, 64,000
       reads a channel, and the ASIC model inverts the DBI word and the CRC of every
       read frame, so every DQ, DBI and EDC bit fails
     - every bin of both channels equal to 16 UIs for each failing read frame that the
       ASIC sent, READ_FRAMES equal to that count, every bin at least 10^6 UIs, the
       receive link at least 95 % in use, and the device timing checks of check_models
   * - hist_mix
     - RETRY_LIMIT 0, the stimulus of mix_traffic with 248 rows a thread, and the ASIC
       model fails every bit of every read frame and every write-EDC frame
     - every DQ and DBI bin equal to 16 UIs for each failing read frame and every EDC bin
       to 16 for each failing read or write-EDC frame, READ_FRAMES and WRITE_FRAMES equal
       to those counts, as many reads as writes, every bin at least 10^6 UIs, and the
       device timing checks of check_models

The round trip is measured by the ASIC model from a command's arrival to the first word
of its return frame, for every frame. The mixed-traffic and read runs take the board,
its models and host tasks of tb_top, and so do the two histogram runs. long_traffic instantiates tb_top and runs it with
+test=idle, which matches part of the name idle_word and selects none of its tests, so
that only long_traffic drives the board.

6.1 Log Path Testbench
~~~~~~~~~~~~~~~~~~~~~~

The whole image simulates about 2,900 clk_eng cycles a second, so the 0.84 s of a log
filled without draining, and the 3.4 s of a log filled and drained, would each take
hours. tb_log_fill simulates about 250,000 clk_eng cycles a second (runs/long_runs.md),
so it holds the log path alone. It contains host_top, which is the bridge, the register
bus master, the global registers, the fail log with its crossings and log engine, and
the SDRAM controller, with the SDR SDRAM and FT232H models of the top-level testbench.
It leaves out the following parts of the image:

* both channel engines, so fail capture is replaced by a source per channel with a
  queue of four records, its depth, that counts a failing burst as dropped when the
  queue is full;
* the record contents of fail capture, which the sources replace with a serial number
  in w2 and words derived from it;
* clock_reset, so the three clocks run free from the start, the domain resets come
  from reset synchronizers in the testbench, and clk_usb is CLKOUT itself rather than
  the output of the zero-delay PLL;
* the register windows of the channels, whose responses are tied to zero;
* the link units, the triggers and the status pins.

The short version in unit/log_fill builds the same testbench with INDEX_BITS = 12, a
log of 4,096 records, and holds the log full for 200 us. The log indices count modulo
twice the capacity, so unit/log_wrap builds it with INDEX_BITS = 8, a log of 256
records, reads the log 16 records at a time and holds it full for 400 us. Its write
index wraps while the log is full, and the test fails unless LOG_COUNT reads 256 there.
Before each LOG_COUNT the poll reads LOG_READ_INDEX and then LOG_WRITE_INDEX, and a
write index below the read index read before it marks a reading across the wrap.
