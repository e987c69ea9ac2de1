.. ============================================================================
.. signoff.rst
.. Four-state run, netlist smoke test, coverage, planted faults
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
compares the constraint file with the clock plan. Build products go to
build/signoff/.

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
     - make netlist-smoke (flow/netlist.sh)
     - no, release only (section 3.3)
   * - Line coverage
     - make coverage (flow/coverage.sh, scripts/coverage_report.py)
     - no
   * - Planted faults
     - tests/mutations.tsv, python3 scripts/mutate.py check ID
     - yes, one check per row
   * - Clock constraints
     - tests/checks/clock_constraints.sh, bad_clock_constraints.sh
     - yes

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
and on the netlist. It drives the clocks and idle return links of section 2.1
and contains a small model of the USB FIFO part. The part changes RXF# and its
read data 3 ns after CLKOUT rises and always has room for replies. After the
button the testbench sends the status command (0x05) until bit 0 of the status
word reports the register path ready. It then reads the ID register at
address 0x00000 with command 0x02 and expects the reply 0x82, status 0x00 and
data 0x47544531 (Host and Fail Log, sections 2 and 5). Last, it samples both
transmit links on both edges of their forwarded clocks, which the image
delays by half a UI, and requires 16 idle words in a row on each link within
40 us.

3.2 Netlist and Models
~~~~~~~~~~~~~~~~~~~~~~

flow/netlist.sh runs flow/synth.sh under a lock on build/synth, reads
build/synth/gte_top.json and writes build/signoff/netlist/gte_top.v with
write_verilog and a cell count. It then simulates the netlist in Icarus against cells_sim.v and simcells.v of the installed
Yosys, used in place, and the sim/ecp5 models of the primitives that Yosys
keeps as black boxes. cells_sim.v is compiled with NO_INCLUDES, because it and
its common_sim.vh both include cells_ff.vh. The tristate buffers of usb_d and
sdr_dq stay as $_TBUF_ cells and take their model from simcells.v. Any cell
type without a model stops the run with exit 1 before simulation.

The synthesized design holds two MULT18X18D cells, from a multiply in
issue_scheduler.sv of group_act_lead by the tCK-per-slot register. Neither
Yosys's cells_sim.v nor sim/ecp5 models them, so the run stops there on this
tree. The requirements list no multipliers for any unit.

3.3 Figures
~~~~~~~~~~~

The RTL run passes in Verilator in 78 s, compile included. The register path
is ready 3.36 us after the model starts, and the ID read ends 3.87 us after
it. The same testbench with the expected ID changed to 0x47544532 fails.

The netlist run was tried on an earlier synthesized design of 81,145 LUT4,
44,827 TRELLIS_FF, 7,541 CCU2C, 903 TRELLIS_DPR16X4 and 59 DP16KD, with a
temporary multiplier model outside the repository. Icarus had not finished
elaborating the 193 MB netlist after 37 minutes, so the netlist run is a
release target and stays out of CI. A Verilator build of the same netlist was
tried as well. Its front end took 12 minutes and wrote 276 C++ files, of which
22 had compiled after 6 more minutes, so it was stopped. Neither simulator has
yet run the netlist.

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
fails (exit 3) below 90 % or when a test fails, and exit 1 means that it could
not run. The report is written to build/signoff/coverage/report.md.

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

Before the eight top-level tests from registers to loops of the Verification
chapter, section 4, were added, the same runs on commit 0e71055 gave 92.0 %
(3,804 lines) for tests/top and 95.6 % (3,953 lines) with tests/unit. The
tests/top figure of that commit is the merge of the tests/top runs of the
union run.

The lines that the union leaves uncovered fall in the groups of the following
table.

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
     - not caught. The issue tests do not observe the slot phase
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

7. Not Covered
--------------

The four-state run covers reset and idle traffic only, and no traffic or
domain reset. The smoke test reads one register and watches idle words, so
the engines, the receive path and the SDRAM are not exercised on the
netlist. The netlist runs without timing, so it finds mapping and
initialization faults but no timing faults. Coverage counts lines only,
neither branches nor toggles.
