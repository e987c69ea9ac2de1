.. ============================================================================
.. signoff.rst
.. Four-state, netlist smoke, coverage, fault and crossing runs
.. ============================================================================

Sign-off Runs
=============

1. Design
---------

Four runs check the image beyond its functional tests. A four-state run in
Icarus looks for unknown values on the outputs of gte_top after reset. A smoke
test drives the synthesized netlist through its pins. A coverage build measures
the lines of rtl/ that the Verilator tests reach. Planted faults in copies of
the tree show that the tests and checks catch real errors. A clock check
compares the constraint file with the clock plan, and a floorplan check
matches the placement regions against the synthesized netlist. Build
products go to build/signoff/.

The runs and their entry points are given in the following table.

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Run
     - Entry point
     - In CI
   * - Four-state run
     - tests/top/xcheck.f (tb_xcheck, Icarus)
     - yes
   * - Smoke scenario on RTL
     - tests/top/netlist_smoke.f (tb_netlist_smoke, Verilator)
     - yes
   * - Smoke scenario on the netlist
     - make netlist-smoke (flow/netlist.sh), tests/checks/netlist_smoke.sh
     - yes
   * - Block RAM model
     - tests/checks/bram_model.sh
     - yes
   * - Line coverage
     - make coverage (flow/coverage.sh, scripts/coverage_report.py)
     - no
   * - Planted faults
     - tests/mutations.tsv, python3 scripts/mutate.py check ID
     - yes, one check per row
   * - Clock constraints
     - tests/checks/clock_constraints.sh, bad_clock_constraints.sh
     - yes
   * - Clock crossings
     - scripts/cdc_check.py from flow/pnr.sh, tests/checks/cdc_cases.sh
     - cases only, the whole image at release
   * - Endpoint slack
     - scripts/route_delays.py and scripts/endpoint_slack.py from flow/pnr.sh
     - no, the whole image at release
   * - Floorplan regions
     - tests/checks/floorplan.sh, bad_floorplan.sh
     - yes
   * - Hold
     - scripts/route_delays.py and scripts/hold_check.py from flow/pnr.sh and
       flow/ooc.sh, tests/checks/hold_cases.sh, bad_hold.sh
     - cases only, the whole image at release
   * - I/O budgets
     - scripts/io_budget.py from flow/pnr.sh, tests/checks/io_budget_cases.sh
     - the committed extract, every seed at release
   * - Seed verdict
     - scripts/pnr_summary.py, tests/checks/pnr_summary_cases.sh
     - cases only, the whole image at release

2. Four-state Run
-----------------

2.1 Scenario
~~~~~~~~~~~~

tb_xcheck drives the three 25 MHz reference clocks and the 60 MHz USB clock,
holds the reset button for 1 us and sends idle words on both return links.
The return clock of channel A runs at 250 MHz and that of channel B 200 ppm
slow and out of phase, as an unlocked ASIC clock would. RXF# is high and TXE#
low, so the bridge neither reads nor writes. The SDRAM power-up wait is cut to
200 cycles so that its initialization falls inside the window.

The run waits until all four PLLs report lock and the clk_eng, clk_tx, clk_sdr
and clk_usb resets are released, at most 50 us after the button. It then
samples every output once a nanosecond for 30 us and fails on any X or Z.

2.2 Outputs Checked
~~~~~~~~~~~~~~~~~~~

Every output of gte_top is checked except the two bidirectional buses. usb_d
and sdr_dq are released whenever the image does not drive them, so Z is their
normal state. On these buses only an X fails the run, because it means a
driven bit of unknown value or two drivers.

The outputs and the rule for each are given in the following table.

.. list-table:: Checked outputs
   :header-rows: 1

   * - Outputs
     - Fails on
   * - tx_a_data, tx_a_clk, tx_b_data, tx_b_clk
     - X or Z
   * - sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n, sdr_ba,
       sdr_a, sdr_dqm
     - X or Z
   * - usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
     - X or Z
   * - trig_out, led
     - X or Z
   * - usb_d, sdr_dq
     - X

2.3 Status on This Tree
~~~~~~~~~~~~~~~~~~~~~~~

Every file of tests/top/xcheck.f compiles in Icarus 13 (iverilog -g2012) on
this tree, and the run passes. All PLLs lock and every domain reset is
released 3.24 us into the simulation, 2.24 us after the button, and none of
the 21 outputs shows an unknown value in the following 30 us. The simulation
takes about 35 s in vvp. Icarus still reports that it makes some always_comb
blocks sensitive to whole vectors, which does not change their results.

Two files of the issue path were rewritten for Icarus, which aborts on a
member select of an element of an unpacked struct array and rejects an enum
assigned from a conditional of enum constants. The changes are given in the
following table.

.. list-table:: Rewrites for Icarus 13
   :header-rows: 1

   * - File
     - Construct
     - Change
   * - timing_checker.sv
     - limit_now[i].dead and limit_now[i].value
     - element copied into a reading_t variable, current, and its members
       selected from that
   * - issue_scheduler.sv
     - queue_req[0].bank, .row, .col and .write
     - head of the queue assigned to a burst_req_t, queue_head, and its
       members selected from that
   * - issue_scheduler.sv
     - step_op and place_op from conditionals (op_t)
     - conditional cast with op_t'(...)
   * - issue_scheduler.sv
     - step from conditionals (step_t)
     - conditional cast with step_t'(...)

Each rewritten module was proved equivalent to its previous version with
Yosys. Both versions are read with read_slang, flattened, and their memories
and asynchronous resets mapped to plain flip-flops, before equiv_make,
equiv_simple, equiv_induct and equiv_status -assert. The issue_scheduler
check uses the rewritten timing_checker on both sides, so each check covers
one file. A copy with one planted fault was checked the same way, to show
that the check can fail. The results are given in the following table.

.. list-table:: Equivalence checks
   :header-rows: 1

   * - Module
     - Gate
     - Result
   * - timing_checker
     - rewritten file
     - proven, 2,155 of 2,155 equivalence cells
   * - timing_checker
     - limit_live cleared on value bit 12 set instead of clear
     - fails, 6 cells unproven (limit_live)
   * - issue_scheduler
     - rewritten file
     - proven, 5,314 of 5,314 equivalence cells
   * - issue_scheduler
     - job_row loaded from queue_req[1] instead of the head
     - fails, 14 cells unproven (job_row)

The unit tests of the issue path (tests/unit/issue_*.f, 12 manifests) pass on
the rewritten files, and tests/checks/lint.sh finds nothing in rtl/.

The run was also made on copies with one fault planted in each. These runs
were made on an earlier copy of the tree, in which the same constructs had
been rewritten by hand, and were not repeated on this tree. Their outcome is given in the following table.

.. list-table:: Planted faults in the four-state run
   :header-rows: 1

   * - Fault
     - Outcome
   * - heartbeat counter of global_regs.sv without reset
     - fails, led unknown from the release on
   * - trig_out of global_regs.sv driven with Z in trigger mode 0
     - fails, trig_out unknown from the release on
   * - SDRAM data buffer of sdram_ctrl.sv enabled and driven with X
     - fails, sdr_dq driven with X
   * - led_control of global_regs.sv without reset
     - passes

The last case shows a limit of the run. Icarus takes the else branch of an
if whose condition is unknown, so a register that is read only as a
condition does not carry its unknown value to the pins. The run finds
unknown values that reach an output through data paths, but not every
control register that reset leaves unknown.

3. Netlist Smoke Test
---------------------

3.1 Scenario
~~~~~~~~~~~~

tb_netlist_smoke uses only the pins of gte_top, so it runs unchanged on RTL
and on the netlist. The models of tb_top sit on the pins as they do there: an
ASIC model with its GDDR6 device model on each link, the SDR SDRAM model behind
a 4 ns board delay of sdr_clk, and the FT232H model on the bridge. One 25 MHz
oscillator drives the three reference inputs. The netlist is synthesized with
the default parameters of gte_top, so the lane maps, the checksum order and
SDRAM_INIT_WAIT (20,000 clk_sdr cycles, 200 us) are the defaults, which are
also those of the ASIC model.

After the button the testbench sends the status command (0x05) until bit 0 of
the status word reports the register path ready, reads the ID register
(0x47544531) and waits for both channels to reach IDLE. It then loads thread 0
of each channel through the bridge with a march up(w), up(r, w~), down(r~)
over 8 columns of one row, 32 bursts with 16 reads and 16 writes. Channel A
uses bank 1, row 10 and the checkerboard background, channel B bank 2, row 20
and PRBS. Both channels are started with THREADS 0x01 and CONTROL 0x9.

ASIC model B flips data bit 37 of the first read of bank 2, row 20, column 2
once, after the device has computed its EDC. That read fails its data compare
and its EDC against the received data, is replayed alone because no younger
write to its address has issued, and passes on its second attempt. Channel B
therefore writes one REC_PASS_RETRY record and channel A none. The record
waits ahead of the log until the SDRAM initialization ends, and the testbench
then reads the log with command 0x03 until a read returns no record.

The checks after the frame are given in the following table. The registers
are those of the Interface chapter, section 3.3, the Host and Fail Log
chapter, section 6.5, and the Check Path chapter, section 7, and the record
fields those of the Check Path chapter, section 6.2.

.. list-table:: Checks of the smoke test
   :header-rows: 1

   * - Item
     - Channel A
     - Channel B
   * - ISSUED, READS, WRITES
     - 32, 16, 16
     - 32, 16, 16
   * - RETRIES, PASS_RETRY
     - 0, 0
     - 1, 1
   * - HARD_FAILS, NO_RETRY, ABORTS, LOG_DROPS
     - 0
     - 0
   * - EDC READ_FRAMES, READ_EDC_ERRORS, READ_EXPECT_ERRORS
     - 16, 0, 0
     - 17, 1, 0
   * - EDC WRITE_FRAMES, WRITE_EDC_ERRORS
     - 16, 0
     - 16, 0
   * - compare READ_FRAMES less DATA_FAILS (passing reads), DATA_FAILS,
       DBI_FAILS
     - 16, 0, 0
     - 16, 1, 0
   * - compare RECORDS, DROPPED
     - 0, 0
     - 1, 0
   * - device contents against the reference model of the thread
     - equal
     - equal
   * - log RECEIVED and TAKEN of the channel
     - 0, 0
     - 1, 1
   * - records read from the log
     - none
     - one
   * - record w0
     - no record
     - 0xF7, channel 1, thread 0, 2 attempts, REC_PASS_RETRY, FLAG_WRITE clear
   * - record w3
     - no record
     - bank 2, row 20, column 2, op RD (0x20014022)
   * - record w4 to w11 and w15
     - no record
     - data XOR with bit 37 alone set, one failing bit
   * - record w13 and w14
     - no record
     - received EDC differs from the CRC of the received data
   * - fail histogram, through HIST_BINn and HIST_HIGH
     - DQ5 bin 0
     - DQ5 1, EDC0 7, EDC1 0, every other bin 0

The histogram of channel B follows from the flip alone. DBI is unchanged, and the EDC
bins count the ones of the CRC of a single 1 at bit 23 of the 72 bits fed for lane 0,
half 0, which is 0xDF. Of channel A only the DQ5 bin is read.

The run also requires idle words on both transmit links, no bad control word
at either ASIC model, exactly one injection used, no device timing violation,
no data slot reserved twice, and no SDRAM or bridge pin timing violation in the
models. The flags of a REC_PASS_RETRY record are those of its passing attempt,
so they read 0x000 here, and the failure shows only in the detail words. The
test checks no compare flag of the record for that reason.

3.2 Netlist and Models
~~~~~~~~~~~~~~~~~~~~~~

flow/netlist.sh runs flow/synth.sh, or reads the finished synthesis in the
folder that SYNTH_OUT names. It writes build/signoff/netlist/gte_top.v with
write_verilog and a cell count, and builds the netlist with rtl/gte_pkg.sv,
the testbench packages and models of tb/ and tb_netlist_smoke in Verilator.
The cell models are read in place from the installed Yosys (yosys-config
--datdir) and from the repository, as given in the following table.

.. list-table:: Cell models of the netlist run
   :header-rows: 1

   * - Cells
     - Count
     - Model
   * - LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4
     - 52,541, 43,490, 6,387, 587
     - ecp5/cells_sim.v of Yosys, compiled with NO_INCLUDES
   * - DP16KD
     - 173
     - sim/netlist/DP16KD.sv
   * - TRELLIS_IO
     - 24
     - sim/netlist/TRELLIS_IO.sv
   * - EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS, DCCA
     - 4, 3, 3, 1, 1
     - sim/ecp5, as in the RTL tests
   * - ODDRX2F, ODDRX1F, IDDRX2F, DELAYF, DELAYG
     - 18, 1, 16, 16, 2
     - sim/ecp5, as in the RTL tests

cells_sim.v holds only a black box for DP16KD. Its TRELLIS_IO compares T with
Z, which Verilator rejects as a tristate input, so both cells take models of
the project. Verilator keeps the first of two modules with one name, so the
files of sim/netlist are read ahead of cells_sim.v, and the run fails when the
build log names another file as the first declaration. A cell type without a
model, a missing tool, netlist or stamp file, a build over 30 minutes, a run
over 5 minutes, a simulator exit other than 0 and a last testbench line other
than TEST PASSED each fail the run. The synthesized design holds no
MULT18X18D.

The counts are those of the netlist of commit fdeda57 (section 3.4). The
block RAM model holds 1,024 rows of 18 bits loaded from INITVAL_00 to
INITVAL_3F. It reads one clock edge after the address, without the output
register, and supports widths 1 to 36, byte enables, the three write modes
and a synchronous or asynchronous output reset. Other settings stop the
simulation. Of the 173 DP16KD of this netlist, 165 are 36-bit
pseudo-dual-port memories, 6 are 9 bits wide and 2 are 18 bits wide, the
last eight with READBEFOREWRITE, and every one has zero contents.

tests/checks/bram_model.sh checks the model against the mapping of
synth_ecp5. It synthesizes the memories of tests/cases/bram_shapes.sv, which
cover widths 1, 4, 9, 18 and 36, the three write modes, a read reset, two
clocks, initial contents and one LUT RAM. The netlist is then compared with
the RTL after every clock for 39,936 cycles of random accesses, a third of
them with the write address equal to the read address. Seven faults planted
by hand in copies of the model (INITVAL field position, row address, the
halves of a 36-bit word, nibble and bit position, write-through, port A read)
were each caught, one of them through the check itself, which then exits 3.

3.3 Two-state Simulation
~~~~~~~~~~~~~~~~~~~~~~~~

Verilator has no X or Z, so the netlist run shows the behaviour of the logic
from one defined start and never an unknown value. Every TRELLIS_FF starts at
its REGSET value, as the device does after configuration, and every DP16KD
at its INITVAL. The X bits left in the netlist are the contents of LUT RAMs
that no initial value sets (INITVAL of all 587 TRELLIS_DPR16X4) and unused
RAM data inputs. Verilator fixes each of them at an arbitrary 0 or 1 when it
builds the model, where the bitstream holds 0. A path that depends on them
would show as a wrong value for the values drawn, not as an unknown.

The run therefore does not show the following:

* unknown values of any origin, in the RTL or the netlist. The four-state
  run of section 2 covers the outputs of the RTL after reset.
* contention or a floating bus on usb_d and sdr_dq. Two drivers resolve
  without an error, and a released bus reads as 0 or 1, never as Z.
* timing. The cells have zero delay and their specify blocks are ignored,
  so setup, hold and metastability are not simulated, and a synchronizer
  always settles in one cycle. SDRAM read capture and the bridge pins are
  timed only against the figures of the models, with the image's outputs
  changing on the clock edge.
* the order of events that fall on one instant. A reset release and a
  clock edge at the same time resolve by the order of evaluation, which can
  differ between the RTL and the netlist (section 3.4).

3.4 Figures
~~~~~~~~~~~

The netlist run was made again on commit fdeda57, whose RTL is that of
34b7bee, with ``bash flow/netlist.sh`` from an empty build folder, beside a
coverage run and a full-length log run (load 9 to 13 on 15 cores). It
synthesized the tree (content stamp acb648a79293b7b7) in about 4 minutes,
and the netlist of 103,267 cells passed in 777 s: 468 s to build and 80 s
to simulate 211 us. Every check of section 3.1 held, each step at the time
of the netlist run below to 0.01 us, and the build peaked at 4.6 GB. The RTL run of
tests/top/netlist_smoke.f passed in the coverage run of section 4 on commit
1bbca44, whose RTL and testbench are those of fdeda57. The figures below, and the bad inputs, are those of the earlier
runs, which were not repeated.

The runs below are of commit 0c01065. The netlist run read the synthesis
with content stamp d2d919bc8c54d2ee, which is also the stamp of the sources
of this tree, so the netlist is that of the committed RTL. It holds 105,826
cells in 254 modules and is 57 MB of Verilog. The times at which the
testbench saw each step are given in the following table. A channel's IDLE is
seen by polling STATUS once a microsecond, so those times are up to about
1.5 us late.

.. list-table:: Smoke test on RTL and netlist
   :header-rows: 1

   * - Step
     - RTL, tests/top/netlist_smoke.f
     - Netlist
   * - register path ready
     - 3,349.9 ns
     - 3,366.6 ns
   * - both channels in IDLE after bring-up
     - 50.40 us
     - 50.42 us
   * - both frames ended (IDLE seen)
     - 93.03 us
     - 93.06 us
   * - counters of both channels checked
     - 112.66 us
     - 112.70 us
   * - SDRAM initialized, LOG_STATUS 0x3
     - 206.96 us
     - 207.00 us
   * - record read and checked
     - 209.26 us
     - 209.31 us
   * - end of the simulation
     - 211.33 us
     - 211.38 us
   * - result
     - pass
     - pass

The netlist run took 573 s: 498 s to build (Verilator front end 323 s, C++
with three jobs 150 s) and 68 s to simulate 211 us (3.1 us/s). The machine
ran other jobs with a load average of about 20 on 15 cores. Run again as
check/netlist_smoke through scripts/run_tests.py with a load average of 40 to
55, the same tree took 1,776 s: 1,664 s to build (front end 1,441 s, C++
194 s) and 103 s to simulate. That is close to the limit of 1,800 s that the
runner sets for a check, so on a machine loaded like this the check can time
out, and the build and not the simulation is the cause. The build peaks at
4.9 GB of memory. The SDRAM initialization of the default SDRAM_INIT_WAIT sets
the simulated time, because the frame and the counter reads end about 95 us
before the log can be read. A larger frame would cost little simulation time
until it reaches that point, but 32 bursts a channel were kept. The C++ is
compiled at -O0, because the build and not the simulation sets the time. The
RTL run takes 6 s to simulate. Icarus had not finished elaborating an earlier
netlist of this design after 37 minutes and is no longer used for this run.

Two copies of the testbench were run as bad inputs. Without the injection
the netlist run fails, with the checks on the retry counters, the EDC and
compare counters, the missing record and the injection count of channel B
failing. With the expected failure moved to channel A, the RTL run fails on
the counters and the log checks of both channels and on the channel bit of
the record. Both show the testbench failing on a wrong outcome at its
counters and at its log.

The netlist reaches the register path one usb_clk cycle (16.7 ns) later than
the RTL, and the later steps two or three cycles later. The bridge PLL places clk_usb on the edges of usb_clk, and its LOCK rises on
an edge of usb_clk, so the asynchronous release of the clk_usb reset meets a
rising edge of clk_usb at 1,225.0 ns. The RTL releases rst_usb_n one cycle
later, at 1,241.6 ns. In the netlist the release passes through two LUT4s
before the LSR of the synchronizer flops and arrives after the edge, so
rst_usb_n follows at 1,258.3 ns. Either count is correct for a reset
synchronizer. With the host one cycle later, its accesses meet clk_eng at
another phase, which would account for the further cycles. That was not
traced.

4. Line Coverage
----------------

make coverage builds every Verilator manifest of tests/top with
--coverage-line, runs it, merges the results with verilator_coverage and
reports each file of rtl/, the total and the uncovered regions, largest first.
A file or line that no test compiles still counts, because the list of
coverable lines comes from a build of gte_top itself. Manifest folders given in
COVERAGE_FOLDERS, or as arguments of flow/coverage.sh, replace tests/top, and
several folders give the union of their runs. A run passes when its last
testbench line is TEST PASSED, as in scripts/run_tests.py. The coverage run
fails (exit 3) below 90 % or when a test fails that tests/known_issues.tsv does
not list, and exit 1 means that it could not run. A listed test that fails
still counts its lines and is named in the report. check/coverage_report_cases
runs the report on a small trace with a listed failure, an unlisted one and a
total below the minimum. The report is written to
build/signoff/coverage/report.md.

The figures of commit e1d15ee are given in the following table. Both runs
used three jobs on a shared machine.

.. list-table:: Line coverage of rtl/, 4,134 coverable lines
   :header-rows: 1

   * - Command
     - Covered
     - Percent
     - Failed runs
     - Time
   * - make coverage
     - 4,007
     - 96.9
     - idle_word, log_read_reset, write_verify_rate
     - 13 min
   * - make coverage COVERAGE_FOLDERS="tests/top tests/unit"
     - 4,031
     - 97.5
     - the same and unit/host_log
     - 16 min

Both totals are above the 90 % target, but both runs exit 3 because three
top-level tests fail. They are the known misses of tests/known_issues.tsv.
unit/host_log passes under scripts/run_tests.py and fails only in the coverage
build, where its bridge model reports a control setup time of 3.83 ns at the
first clock edge (8.3 ns). That build starts from other random initial values
than the build of scripts/run_tests.py. The cause has not been traced further.

The latest figure, on commit 1bbca44 with ``JOBS=4 make coverage`` in 22 minutes, is
5,416 of 5,539 lines (97.8 %). That run exited 3, because mix_rate, march_rate and
march_rate_ahead fail on rate as listed, before listed failures were allowed. Their
lines are counted (runs/coverage.md).

Before the eight top-level tests from registers to loops of the Verification
chapter, section 4, were added, the same runs on commit 0e71055 gave 92.0 %
(3,804 lines) for tests/top and 95.6 % (3,953 lines) with tests/unit. The
tests/top figure of that commit is the merge of the tests/top runs of the
union run.

The lines that the union leaves uncovered fall in the groups of the following
table, with line numbers of commit e1d15ee. After the area work and the two-cycle
slot decision, tests/top alone covered 4,557 of 4,683 lines (97.3 %) on commit
1e6d5db, and those uncovered lines were not sorted again.

.. list-table:: Uncovered lines with tests/top and tests/unit
   :header-rows: 1

   * - Group
     - Lines
     - Files
   * - Constant functions, which Verilator evaluates while it elaborates
     - 55
     - crc8_lane.sv, channel_ctrl.sv (timing_reset), link_rx_train.sv
       (nibble_ui), issue_path.sv and slot_timer.sv (slots_in_cycle)
   * - Default branches of case statements that name every state
     - 20
     - host_bridge.sv, reg_master.sv, sdram_ctrl.sv, channel_ctrl.sv,
       issue_scheduler.sv, thread_sequencer.sv, global_regs.sv, link_ctrl.sv,
       link_rx.sv, link_rx_frame.sv, link_rx_train.sv, link_tx.sv
   * - Error paths that no test reaches
     - 21
     - link_ctrl.sv (synchronization timeout, 4,096 cycles without a clock, the
       clears of HEADER_ERRORS to UNDERRUNS), host_bridge.sv 520-523 (the log
       going down while a grant is awaited), retry_control.sv 329-330 (a full
       record queue), link_rx.sv 331 (a receive FIFO overflow),
       link_rx_train.sv 550-551 (an offset that is not one-hot),
       inflight_table.sv 389 (a younger write to the address of a read in
       flight, which the write hold prevents)
   * - Other branches
     - 7
     - timing_checker.sv 90, 92, 98 and 525, cdc_async_fifo.sv 86-87,
       pattern_thread.sv 441

5. Planted Faults
-----------------

The rows of tests/mutations.tsv were drawn with scripts/mutate.py before any
of them was run. Each check applies one fault to a copy of the tree under
build/mutants/ and passes when a catching test fails there.

The rows drawn for sign-off and their outcome are given in the following
table.

.. list-table:: Planted faults
   :header-rows: 1

   * - Row
     - File and fault
     - Catching checks
     - Outcome
   * - M001
     - crc8_lane.sv, state declared 9 bits wide
     - unit/check_crc8, unit/check_edc
     - not caught. Equivalent, because bit 8 is only ever written with 0 and
       the function returns bits 7 to 0
   * - M002
     - link_rx_frame.sv, && to || in the write-EDC entry condition
     - unit/link_loopback
     - caught
   * - M003
     - fail_capture.sv, != REC_ABORT to == REC_ABORT
     - unit/check_path
     - caught
   * - M004
     - issue_scheduler.sv, frame phase register stuck at 0
     - unit/issue_traffic, unit/issue_order, unit/issue_write_group
     - caught by unit/issue_write_group
   * - M005
     - gte_top.lpf, ref_clk_tx frequency halved
     - check/clock_constraints
     - caught
   * - M006
     - crc8_lane.sv, 9 x ui to 10 x ui in the bit position, drawn after M001
     - unit/check_crc8, unit/check_edc
     - caught

6. Clock Constraints
--------------------

clock_constraints.sh reads every FREQUENCY constraint of the LPF and compares
it with the clock inputs of the clock plan: 25 MHz on ref_clk_eng, ref_clk_tx
and ref_clk_sdr, 250 MHz on rx_a_clk and rx_b_clk and 60 MHz on usb_clk. A
missing, different or extra constraint is a violation (exit 3). The negative
check runs it on tests/cases/clock_lpf_half_usb.lpf, which has usb_clk at
30 MHz. The check reads the LPF only, so a wrong PLL setting in the RTL is
left to the place-and-route reports.

7. Clock Crossings
------------------

7.1 Method
~~~~~~~~~~

scripts/cdc_check.py reads the routed netlist and the --detailed-timing-report
JSON of one nextpnr run, and flow/pnr.sh runs it on every seed. A register
input, block RAM port, IOLOGIC input, CLKDIVF RST or ECLKSYNCB STOP whose
fan-in cone starts at a register of another clock is a crossing endpoint.
The cone is followed through LUTs, carry chains and the write side of LUT
RAM. A LUT RAM output is a start point of its write clock, and a 36-bit block
RAM writes both data ports on CLKA and reads both on CLKB. Endpoints are
grouped by launch clock, capture clock, crossing cell and kind.

The delay of an endpoint is nextpnr's own arrival time at it, which contains
clock-to-output, LUT, carry and routing delays but no clock tree delay, so no
connection delay is assumed anywhere. The report lists the arrivals at a
sink in the order of its driver's launch clocks and names the first, which
identifies each arrival where at most two clocks reach the sink. nextpnr does
not time a LUT RAM read from its write clock, so such a read is taken as the
largest arrival at the endpoint plus the 0.717 ns WCK to F delay of the
speed-8 Trellis database. An endpoint with no reported arrival fails, and so
does a register input that nextpnr times from another clock but the check
did not reach.

7.2 Kinds and Bounds
~~~~~~~~~~~~~~~~~~~~

Every endpoint must be one of the kinds in the following table. N is counted
in the netlist for each cell and is 4 for every FIFO and handshake of the
image (POINTER_STAGES and LEVEL_STAGES).

.. list-table:: Crossing kinds
   :header-rows: 1

   * - Kind
     - Endpoint
     - Bound
   * - synchronizer
     - DI or M of the first stage of cdc_sync2, of a FIFO pointer chain or of
       a handshake level chain, fed by one register of the launch clock
     - smaller period of the two clocks
   * - held word
     - dst_data of cdc_handshake, launched by its own held_data
     - N destination periods
   * - FIFO memory read
     - read-clock register fed from cdc_async_fifo storage, or the inside of
       a dual-clock block RAM of a FIFO
     - N read periods
   * - reset synchronizer
     - LSR of a reset_sync chain
     - one capture period on the spread of the arrivals
   * - listed exception
     - a reset or clock-tree control named in the script with its reason
     - 4 engine periods (44.4 ns)

The held-word bound follows from the handshake. held_data is loaded on the
edge that raises the request and does not change until the acknowledge has
returned. The first request stage can take the request no earlier than that
edge, and dst_data loads on the edge after the last of the N stages, so the
word has at least N destination periods to arrive.

The FIFO bound follows in the same way. A word is written on the write edge
that also advances the gray write pointer, and the reader uses it only after
the pointer has passed the N stages of wr_gray_chain, which is at least N
read periods after that edge. The registered decode and the valid flag add
two more periods, which are not counted. The bound is 32 ns into clk_tx,
40 ns into clk_sdr, 44.4 ns into clk_eng and 66.7 ns into clk_usb.

A reset_sync chain asserts at once and retimes the release, so its delay
needs no bound. The release must however reach the second flop less than one
period after the first, or the second flop may see the first rise while it
is still leaving reset.

7.3 Listed Exceptions
~~~~~~~~~~~~~~~~~~~~~

The resets and controls of the edge-clock trees cross from clk_eng without a
synchronizer. Each is released while ECLKSYNCB holds its edge clock, so no
flop behind it sees an edge until it has settled. The exceptions are given in
the following table.

.. list-table:: Listed exceptions
   :header-rows: 1

   * - Source (clk_eng)
     - Sinks
     - Reason
   * - clock_reset tx_clk_div_rst
     - ODDRX2F RST of both transmit links, transmit CLKDIVF RST
     - released RELEASE_CYCLES (4) engine cycles before tx_stop falls. A
       simulation assertion in clock_reset checks that the edge clock has
       been stopped for two cycles at the release and stays stopped for
       RELEASE_CYCLES cycles after it
   * - clock_reset tx_stop
     - ECLKSYNCB STOP of the transmit tree
     - resynchronized by two ECLK flops inside ECLKSYNCB
   * - link_rx tree_reset
     - IDDRX2F RST, receive CLKDIVF RST, presence_count
     - released STEP_CYCLES (4) engine cycles before tree_stop falls. A
       simulation assertion in link_rx checks that tree_stop has been high
       for two cycles at the release and stays high for STEP_CYCLES cycles
       after it, and that eclk_rx has no edge from the falling engine edge
       after the release until tree_stop falls
   * - link_rx tree_stop
     - ECLKSYNCB STOP of the receive tree
     - resynchronized by two ECLK flops inside ECLKSYNCB

The receive tree assertion was run in the top-level tests reset_rx_a,
reset_rx_b, clock_stop_a, receive_slip_b, train_failure, reference_loss and
smoke, which pass. On a copy of link_rx whose restart lets tree_stop fall
before the tree reset is released, it stopped top/reset_rx_a at the first
restart. Synthesis leaves it out.

The up level of every link state (bit 0 of sync_wr_state, sync_rd_state,
sync_src_state and sync_dst_state) is LINK_UP decoded from two flops. It is
accepted as glitch-free, because LINK_UP is entered only from LINK_WAIT (01
to 10, passing 00 or 11, which both decode to 0) and left only to LINK_DOWN,
which changes one bit. Bit 0 of link_rx status_crossing carries lost_rx |
overflow_rx and is accepted for the same reason. Both flops only rise while
rst_rx_n is released, because the framer leaves F_LOST only by reset and
overflow_rx is sticky, and rst_rx_n clears both, so the OR never pulses.

7.4 Results
~~~~~~~~~~~

The check was run on the routes of seeds 1 to 4 of the whole image at commit
0e71055. The results are given in the following table, with the largest
delay of each kind against its bound.

.. list-table:: Crossings on the whole image
   :header-rows: 1

   * - Seed
     - Crossings
     - Failing
     - Synchronizer (ns)
     - FIFO memory read (ns)
     - Reset spread (ns)
     - Exceptions (ns)
   * - 1
     - 152
     - 32
     - 3.46 / 8.00
     - 8.88 / 44.4
     - 1.18 / 8.00
     - 5.52 / 44.4
   * - 2
     - 152
     - 32
     - 2.82 / 10.0
     - 8.45 / 32.0
     - 0.58 / 8.00
     - 6.71 / 44.4
   * - 3
     - 152
     - 32
     - 2.79 / 10.0
     - 8.60 / 44.4
     - 3.09 / 8.00
     - 7.26 / 44.4
   * - 4
     - 152
     - 32
     - 2.33 / 8.00
     - 8.73 / 44.4
     - 0.18 / 11.1
     - 5.96 / 44.4

On every seed the 152 crossings are 120 synchronizers (32 of them on a
decoded up level and 2 on lost or overflow), 9 held words, 7 FIFO memory
reads, 7 reset synchronizers and 9 listed exceptions. Every delay is inside its bound. The largest read of
the link_tx word FIFO into clk_tx is 8.65 ns against 32 ns (seed 4). The
storage of that FIFO is LUT RAM (word_fifo.memory.*$DPRAM_COMB*, written on
clk_eng), not flops. The earlier figures of up to 40 ns for these paths came
from the first version of the check. It followed the write enable through the
LUT RAM as if it were logic, added 1.0 ns and a LUT delay for every
connection without a reported delay (every LUT input and carry connection,
because nextpnr reports arrivals at register inputs only), and then added the
arrival reported at the endpoint, which already covers the whole path.

On the routes of runs 3, 4, 5, 8, 9 and 10 of the whole image (commits 3162082,
e989b86, 9624ed2, 51c4f8d, a169b4b and 1223314, four seeds each), after the change of
section 7.5, the check finds 120 crossings on every seed and no failure. The 32 decoded up levels are single flops
there and count as synchronizers.

7.5 Findings
~~~~~~~~~~~~

The 32 failures are the same on all four seeds and have one cause.

Every cdc_async_fifo and cdc_handshake sends its alive level (state not
LINK_DOWN) to the other side through cdc_sync2. alive is a LUT of the two
link-state flops, and the LINK_WAIT to LINK_UP step changes both, so alive can
fall for the skew between them. An end already in LINK_UP that samples the
pulse goes to LINK_DOWN and both ends restart, and a word or request accepted
in the first cycles after the other end came up can be lost. There is one
failure for each direction of the 7 FIFOs and 9 handshakes (meta[1] of
sync_wr_state, sync_rd_state, sync_src_state and sync_dst_state). The routed
delays are 1.6 to 2.7 ns against 8 to 11.1 ns, so only the structure fails.
The cells now code LINK_UP as 2'b11 and send bit 0 as alive and bit 1 as up,
so each level is one flop. The whole image has not been routed and checked
again with that change, and the routes above are of the earlier cells.

7.6 Cases in CI
~~~~~~~~~~~~~~~

tests/checks/cdc_cases.sh synthesizes two designs of tests/cases/ with clk_a
at 90 MHz and clk_b at 125 MHz, places and routes them out of context on the
LFE5U-85F and runs the check, in about 10 s. cdc_good_top carries a level
through cdc_sync2, words through cdc_async_fifo and codes through
cdc_handshake, and must exit 0. cdc_bad_top takes a clk_a word straight into
clk_b flops and resets a clk_b counter from a clk_a flop, and must exit 3
with both faults reported. The bad case fails as it must. Before the change
of section 7.5 the good case also exited 3, on the alive levels of its FIFO
and handshake. With the change it exits 0.

8. Endpoint Slack
-----------------

nextpnr-ecp5 prints the worst path of each clock only. The hook
scripts/route_delays.py runs after routing and writes the routed delay of
every net sink. scripts/endpoint_slack.py then propagates arrival times over
the routed netlist from every clk_eng flop and block RAM and reports each
endpoint's setup slack, the count of endpoints slower than a list of rates,
the failing endpoints grouped by signal, and the worst path of the worst
groups. Cell delays are the slowest corner of the speed-8 cell timing of the
device database, clock skew is taken as zero, and paths from other clocks are
left out. The report fails (exit 1) when its worst path differs from
nextpnr's by more than 3 %. It failed so once, on two out-of-context runs of
the issue path, because it charged the carry through the second LUT of a
slice, which nextpnr does not. With that corrected (commit 983801e) its worst
path has equalled nextpnr's on every run read since. A missing or empty delay
file or an unparsed line makes it exit 2.

9. Floorplan
------------

The floorplan places channel A's engine on the left half of the device, next
to its links in banks 6 and 7, and channel B's engine on the right half,
next to banks 2 and 3. The host bridge, register bus, fail log and SDRAM
controller sit at the top between the two engines, below banks 0 and 1. Each
link unit is held beside the bank of its pins, the receive side with its
link control beside bank 7 or 2 and the transmit side beside bank 6 or 3.
Clocking, the slot timer and the transmit slot counter are left free.

scripts/floorplan.py applies the floorplan as a nextpnr pre-place hook. It
matches cells by the prefix of their hierarchical name, creates one
rectangular region for each group and constrains every logic, flop,
distributed RAM and block RAM cell of the group to it. I/O cells and clock
primitives keep the places that the LPF gives them. The regions of the
following table are in tiles (X 0 to 126, Y 0 to 95) and give the
TRELLIS_COMB cells of each group against the LUT4 sites in its rectangle,
as the hook printed them for the netlist of commit 67025dc.

.. list-table:: Placement regions
   :header-rows: 1

   * - Region
     - Cells
     - Tiles
     - LUT4 cells
     - LUT4 sites
     - Fill
   * - engine_a
     - g_channel[0].u_engine
     - X 0-68, Y 0-95
     - 31,858
     - 45,560
     - 69.9 %
   * - engine_b
     - g_channel[1].u_engine
     - X 58-126, Y 0-95
     - 31,852
     - 45,560
     - 69.9 %
   * - host
     - u_host
     - X 24-102, Y 0-26
     - 4,297
     - 14,536
     - 29.6 %
   * - link_a_rx
     - g_channel[0].u_link_rx, g_channel[0].u_link_ctrl
     - X 0-18, Y 12-52
     - 1,859
     - 5,168
     - 36.0 %
   * - link_a_tx
     - g_channel[0].u_link_tx
     - X 0-18, Y 50-95
     - 464
     - 5,576
     - 8.3 %
   * - link_b_rx
     - g_channel[1].u_link_rx, g_channel[1].u_link_ctrl
     - X 108-126, Y 12-52
     - 1,862
     - 5,168
     - 36.0 %
   * - link_b_tx
     - g_channel[1].u_link_tx
     - X 108-126, Y 50-95
     - 464
     - 5,576
     - 8.3 %

The image fills 91.4 % of the 83,640 LUT4 sites, so the regions cannot be
disjoint. An engine takes 38 % of the device, and in one half it would fill
76 % before the link and host cells beside it. Each engine region therefore
spans 69 tile columns, 67 of them with logic, and the two share 11 columns
in the middle, which fills each to 70 % on its own. The link
regions span the rows of their bank's pins (20 to 44 for the receive banks,
56 to 92 for the transmit banks) with about eight rows of margin. The host
region covers the top 27 rows between columns 24 and 102, in the middle
because its register bus and fail log reach both engines. The bridge pins
(columns 4 to 20) lie left of it and the SDRAM pins (69 to 121) partly right
of it, which clk_usb and clk_sdr can afford, with 22 % or more to spare in
the free runs. A region binds only its own cells, and any other cell may be
placed in it.

The hook counts flop, distributed RAM and block RAM cells against their
sites in the same way, and none of those fills exceeds 42 %. It stops the
run with an error (nextpnr exit 125, cause in floorplan.txt beside the seed)
when a region matches no cell, so that a renamed hierarchy cannot drop its
region, or when a region holds more cells of a type than it has sites.

tests/checks/floorplan.sh runs the hook on the packed netlist without
placing it, so `make test` sees a rejected region long before a
place-and-route run. It exits 3 when the hook rejects a region and 1 when
the hook gives no report. bad_floorplan.sh hands it a copy of the hook with
channel B's engine prefix misspelt and must see exit 3. A copy with
engine_a cut to columns 0 to 30 was rejected as well (31,858 cells for
19,720 sites).

Note that the static placer of nextpnr-ecp5 0.11.1 solves its analytic
placement without the regions and applies them only when it legalises and
in the annealing that follows. A cell that the solver puts outside its
region is moved to a legal site inside it, searched outward from the
solver's position, so a region that disagrees with the solver costs
wirelength at legalisation.

nextpnr does not hold every cell to its region. In the trial 29 and 31 of
the 118,650 constrained cells ended 1 to 9 tiles outside an edge.

`make pnr` holds the four link regions alone. In the trial of the whole
floorplan on seeds 1 and 2, clk_eng reached 71.9 and 77.7 MHz, against
86.9 MHz on the one seed that routed without it, and clk_tx rose from 139.4
to 174.2 and 179.1 MHz (Whole Image, Place and Route, section Floorplan
Trial). With the link regions alone, on the netlist of run 18, clk_eng
reached 80.1, 89.2 and 85.8 MHz on seeds 1 to 3 against 76.4 and 85.8 MHz
without regions on seeds 1 and 2, every seed routed, and clk_tx stayed at
159 MHz or more (run 19). flow/pnr.sh runs the hook with the link regions
by default, with every region when PNR_FLOORPLAN is 1 and without it when
PNR_FLOORPLAN is 0 (FLOORPLAN_SET=link or all in the hook). It writes the
hook's table to floorplan.txt beside the seed and includes the hook and
its region set in the seed's stamp, so a changed floorplan places the
seed again.

10. Hold
--------

10.1 Method
~~~~~~~~~~~

nextpnr-ecp5 does not analyse hold. The hook scripts/route_delays.py
writes sinks.tsv beside each seed, with the earliest and latest routed delay
of every net sink. Each is summed over the pips of the net's own route, from
the sink wire back to the driver, with the smaller and the larger database
figure of each pip. nextpnr reports zero for every sink of a global net, so
the hook walks the global clock trees as well, and the lines at clock pins
(CLK, CLKA, CLKB, WCK) are the clock arrivals. The global router binds three
connections of every tree without a pip. The walk follows them through the
Trellis global layout of the device and adds no delay for them, because the
database has none. They are given in the following table.

.. list-table:: Connections of a global tree without a pip
   :header-rows: 1

   * - Connection
     - From
     - To
   * - spine row
     - the quadrant's PCLK wire
     - G_HPRX at the spine of the tile's tap column
   * - spine
     - G_VPTX at the spine row
     - G_VPTX at the tap, in the tile's row
   * - branch
     - L_HPBX or R_HPBX at the tap
     - G_HPBX of the tile, up to 13 columns away

A clock sink that the walk cannot reach leaves no sink file, and the check
then fails. scripts/hold_check.py propagates the earliest data arrival from
every flop and block RAM output to every register input on the same clock
net. A path starts at the launch clock's earliest arrival plus the smallest
clock to output of the speed-8 database (0.328 ns for a flop, 4.074 ns for a
block RAM) and adds the earliest routed delay of each connection and zero
for each LUT, which is a lower bound. Flop inputs DI, M, CE and LSR, block
RAM inputs on the clock of their port, and the WAD, WD and WRE inputs of LUT
RAM on WCK are checked. A 36-bit block RAM writes both data ports on CLKA and
reads both on CLKB. The slack of a pair is::

    launch clock early + clock to output + path - capture clock late - hold - allowance

with the largest hold figure of the database for the pin. The check exits
3 on a violation, 1 when an input is missing and 2 when a line of the sink
file, its closing line or the clock arrival of a checked register is
missing or unusable.

10.2 Clock Arrivals and Allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pip of the global tree carries 50 ps in the database, and the last pip
into a slice 24 to 34 ps. A slice clock pin is reached over 7 pips, a block
RAM or LUT RAM clock pin over 6, so the routed arrivals of one net differ by
at most 0.084 ns, and only at the tile. The DCC and the centre multiplexer
are common to every sink of a net and cancel between launch and capture.
The routed figures do not see the three connections of section 10.1, which
carry the long spine and branch wires where the skew of the tree arises.
The project has no device figure for them, so the allowance keeps the
assumed 0.30 ns of the earlier check and is charged on top of the routed
difference. When launch and capture leave the tree at the G_HPBX wire of one
tile, they share all three connections and differ only by pips that the
routed figures hold, so no allowance is charged. Each node of the
propagation keeps its two earliest arrivals from different tiles, which
gives every capture the worst of both cases exactly.

The clock ports of an out-of-context run are not routed. There every clock
arrival is zero and the verdict rests on the allowance alone.

10.3 Results
~~~~~~~~~~~~

Seeds 2, 3 and 4 of run 20 (c1cf074) were loaded again from their routed
netlists with `nextpnr-ecp5 --run scripts/route_delays.py` at commit
41e859f. On each seed the delay file written then equals the one written
after routing, all 432,116 lines. The clock arrivals of seed 4 are given in
the following table, and those of seeds 2 and 3 span the same figures.

.. list-table:: Clock arrivals of run 20 seed 4
   :header-rows: 1

   * - Clock net
     - Clock pins
     - Earliest (ns)
     - Latest (ns)
   * - clk_eng
     - 46,452
     - 0.250
     - 0.334
   * - clk_tx
     - 770
     - 0.300
     - 0.334
   * - clk_rx_a, clk_rx_b
     - 1,034 each
     - 0.274
     - 0.334
   * - clk_sdr
     - 903
     - 0.250
     - 0.334
   * - clk_usb
     - 674
     - 0.250
     - 0.334

The check is compared with the earlier one in the following table. The
earlier check counted 110,429 endpoints on every seed.

.. list-table:: Hold on run 20
   :header-rows: 1

   * - Seed
     - Earlier check, 0.30 ns (ns)
     - Routed arrivals, 0.30 ns (ns)
     - Routed arrivals, 0.60 ns (ns)
     - Violations at 0.60 ns
     - Routed arrivals, no allowance (ns)
   * - 2
     - 0.435
     - 0.083
     - -0.217
     - 7,945
     - 0.291
   * - 3
     - 0.118
     - 0.083
     - -0.217
     - 8,274
     - 0.305
   * - 4
     - 0.118
     - 0.086
     - -0.214
     - 8,560
     - 0.305

The check counts 142,213 endpoints on every seed, 106,684 flop, 3,777 block
RAM and 31,752 LUT RAM inputs. On every seed the worst path runs between two
flops on different tiles. On seed 4 it runs between two flops of fold_dbi in channel
A's read compare, with a data arrival of 0.952 ns against a capture clock of
0.334 ns and a hold of 0.232 ns. The seeds pass for any skew of the unseen
connections up to 0.383 ns (seeds 2 and 3) and 0.386 ns (seed 4).

The earlier check used nextpnr's reported arrival at each register input as
the delay of its last connection. That arrival already holds the launch
flop's clock to output and the logic and routing before it, so clock to
output was counted twice and each path was credited about 0.33 ns. Its
292,344 connections without a report line counted as zero, against 34 edge
clock (ECLK) sinks now. The three violations at 0.60 ns reported for seed 1
came from that version.

10.4 Run 23
~~~~~~~~~~~

Run 23 (Whole Image, Place and Route) routed the RTL of commit 802a442 on
seeds 1 to 4, and flow/pnr.sh ran the check on each. The results are given in
the following table.

.. list-table:: Hold on run 23
   :header-rows: 1

   * - Seed
     - Routed arrivals, 0.30 ns (ns)
     - Routed arrivals, 0.60 ns (ns)
     - Violations at 0.60 ns
     - Routed arrivals, no allowance (ns)
   * - 2
     - 0.083
     - not run
     - not run
     - not run
   * - 3
     - 0.083
     - not run
     - not run
     - not run
   * - 4
     - 0.083
     - -0.217
     - 7,839
     - 0.305

Seed 1 also passes at 0.083 ns. The check counts 141,837 endpoints on every
seed of run 23.

10.5 Runs 24 and 26
~~~~~~~~~~~~~~~~~~~

Runs 24 (commit 5b8ef4b) and 26 (commit a070e43) meet every clock on the
committed seed 4 and on other seeds (Whole Image, Place and Route). The check
ran on every seed of both runs, and the seed 4 netlist of run 26 was checked
again by hand at other allowances. The results are given in the following
table.

.. list-table:: Hold on runs 24 and 26
   :header-rows: 1

   * - Run and seeds
     - Routed arrivals, 0.30 ns (ns)
     - Routed arrivals, 0.60 ns (ns)
     - Violations at 0.60 ns
     - Routed arrivals, no allowance (ns)
   * - 24, seeds 1 to 4
     - 0.083
     - not run
     - not run
     - not run
   * - 26, seeds 1, 2 and 4
     - 0.083
     - not run
     - not run
     - not run
   * - 26, seed 3
     - 0.088
     - not run
     - not run
     - not run
   * - 26, seed 4
     - 0.083
     - -0.217
     - 8,173
     - 0.291

The check counts 141,837 endpoints on every seed. The verdict therefore still
rests on the assumed 0.30 ns allowance, as on run 23.

10.6 Cases in CI
~~~~~~~~~~~~~~~~

tests/checks/hold_cases.sh synthesizes tests/cases/hold_case_top.sv, places
and routes it on the device with the pins of tests/cases/hold_case.lpf, so
that its clock is on the global tree, and runs the check in about 2 s. It
fails unless the capture flop's clock was walked across all three
connections, and must exit 0 (worst slack 0.197 ns). bad_hold.sh replaces
that flop's clock arrival by the made-up 1.5 ns of
tests/cases/hold_late_capture.tsv and must exit 3 with the violation at
that flop (-0.614 ns). A missing sink file exits 1, and a sink file without
its closing line, with a non-numeric delay or without one clock arrival
exits 2.

10.6 Not Checked
~~~~~~~~~~~~~~~~

Registers in IOLOGIC and SIOLOGIC, the edge clocks and paths between two
clock nets are not checked for hold. Paths between clocks are left to the
crossing check of section 7. The LUT delays are taken as zero, and the
allowance is assumed.

11. Seed Verdict
----------------

flow/pnr.sh runs the hold, crossing, endpoint and I/O budget checks on every routed
seed and keeps each exit status beside the seed. scripts/pnr_summary.py passes a seed
only when nextpnr and ecppack exited 0, every clock of the image meets its target, the
worst hold slack is not negative, no clk_eng endpoint fails, and each of the four checks
exited 0 with its report in place and its result line readable. A check that found a
violation (exit 3), crashed or exited otherwise, did not run, or left no report or an
unreadable one fails its seed, and the summary names the check and the cause. A seed
that nextpnr stopped with an error of its own before any report, such as a placement it
could not legalise, fails with nextpnr's exit status and error line. A seed folder with no
report and no nextpnr exit status means the run never happened, and the summary then exits
1 without a verdict. Otherwise the summary exits 0 when the committed seed and one other
pass and 3 otherwise.

check/pnr_summary_cases in ``make test`` builds seed folders from tests/cases/pnr_seed/
and runs the summary on eleven cases. Eight of them are both seeds passing, which must exit 0, and a
negative I/O margin, a missing I/O budget report, an I/O budget check that never ran, a
crashed crossing check, a crashed endpoint script on the second seed, a hold report
without its figure and a cut I/O budget report, each of which must exit 3 and name its
cause. The summary of commit b7c0cd7 gave exit 0 on six of the seven bad cases and
exit 3 only on the hold report without its figure, and the check failed on it. Three
later cases cover a committed seed that nextpnr stopped (exit 3), a seed folder without a
run (exit 1), and a third seed stopped beside two that pass (exit 0, the other seed met).
The summary before that change gave exit 1 on the first, and the check failed on it.

On run 23 the summary fails every seed on clk_eng. It also names the I/O
budget check on each, because scripts/io_budget.py then exited 3 on the clk_eng
miss, which it repeated as a finding. A finding is now a negative margin only, so a
seed that misses a clock fails on the clock alone, and tests/checks/io_budget_cases.sh
requires exit 0 on the committed extract and exit 3 with the bridge input hold named on a
copy whose bridge PLL output is 1 ns late. The hold and crossing checks pass on every seed, no
I/O margin is negative, and the bridge input hold
that failed run 20 seed 4 is 0.143 ns on each (I/O Timing Budgets).

On run 24 (commit 5b8ef4b) the summary passes all four seeds, and on run 26
(commit a070e43) it passes the committed seed 4 and seeds 1 and 2 and fails
seed 3 on clk_eng alone (89.48 MHz, one endpoint at -0.065 ns), so both runs
exit 0. The make and pnr.sh processes of run 24 were stopped while nextpnr
routed, so its checks were run on each seed by hand with the commands of
flow/pnr.sh (Whole Image, Place and Route, section Run 24).

12. Not Covered
---------------

The four-state run covers reset and idle traffic only, and no traffic or
domain reset. The smoke test runs one march frame of 32 bursts a channel with
one retried read and reads its record from the log (section 3.1), so the
engines, the receive path and the SDRAM are exercised on the netlist, but no
abort, recovery, domain reset or full log. The netlist runs two-state and
without timing, so it finds mapping and initialization faults but neither
unknown values nor timing faults (section 3.3). Coverage counts lines only,
neither branches nor toggles.
