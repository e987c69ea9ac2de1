.. ============================================================================
.. io_timing.rst
.. Timing budgets of the external interfaces
.. ============================================================================

I/O Timing Budgets
==================

1. Design
---------

Every external interface of the image has a timing budget in this chapter. Each budget
adds up the delays from one launching register to one capturing register across the
pins and the board, and ends with the margin left on each side of the capture window.
The figures come from three sources, named in the Source column of every table.

* Routed figures are taken from run 26, seed 4, the committed seed (tree of commit
  a070e43, nextpnr-ecp5 0.11.1). Seed 4 of the release run (commit 8d3d95a) gave the
  same extract, byte for byte.
* Device figures are the I/O cell and buffer delays of the speed-8 timing database of
  Project Trellis (cells.json). The database gives three values for each delay, and the
  budgets take the smallest and the largest. The database gives one buffer delay for
  each I/O standard, without drive strength or slew rate. One receive figure is taken
  from the ECP5 and ECP5-5G High-Speed I/O Interface technical note, section 5.13.2.2,
  which quotes the family data sheet.
* Figures marked ASSUMED belong to other parts, to the board, or to the device where
  neither source gives them. Section 7 lists them all.

Seed 4 of run 26 meets every clock, clk_eng at 92.30 MHz. Run 23 seed 4 (commit
802a442), which missed clk_eng at 85.83 MHz, gave the same figures but for the trigger
inputs, LEDs and reset button, whose fabric routes differ by seed. Run 20 seed 4 (commit
c1cf074), which met every clock and gave this chapter its earlier figures, had the
earlier clock RTL. Its bridge PLL closed the loop ahead of the
global buffer of clk_usb, and its trigger outputs left from fabric flops. The transmit,
receive and SDRAM budgets are the same in both runs, and sections 5 and 6 give the
bridge and trigger figures of run 20 where they differ.

nextpnr-ecp5 times no path to or from a pin, and it gives dedicated clock and I/O wires
fixed delays. Every load of a global clock is reached in 0 ns, every edge clock load in
0 ns, and every connection between an I/O cell and its pad in 0.05 to 0.1 ns. Routed
skews between pins of one interface therefore come out as zero. The budgets carry the
clock skew and the global insertion delay as assumed figures instead.

scripts/io_budget.py reads routed.json, delays.tsv, report.json and pnr.log of one seed,
writes the routed I/O figures of every port to an extract, and prints the budgets of
this chapter from it. It stops with an error when an input file is missing or a line
does not parse, and when a port of the pin table has no pad in the routed design. It
exits with 3 when a margin is negative. The
extract of run 26 seed 4 is runs/pnr/run26_seed4_io.tsv, and the tables below were
printed from it with the following command. The extracts of run 23 and run 20 seed 4
are kept as runs/pnr/run23_seed4_io.tsv and runs/pnr/run20_seed4_io.tsv.

::

    python3 scripts/io_budget.py --extract runs/pnr/run26_seed4_io.tsv --rst

flow/pnr.sh runs the script on every routed seed and writes the budgets to
io_budget.txt and the extract to io_extract.tsv beside the seed. scripts/pnr_summary.py
fails a seed whose budgets exit 3, whose script crashed or did not run, or whose report
is missing or lacks its count of findings (Sign-off Runs, section 11). The extract of
run 20 seed 4 gives one negative margin, the bridge input hold of -1.011 ns. A finding is a
negative margin. The clock figures of the seed are printed but are not findings, because the
margins use the nominal periods and the seed summary judges the clocks. On run 26 seed 4 no
margin is negative and the script exits 0.
The committed extract is replaced with the following command, where SEED is the folder
of the committed seed.

::

    python3 scripts/io_budget.py --seed SEED --label "run N seed S, commit C" \
        --write-extract runs/pnr/runN_seedS_io.tsv

check/io_budget_cases in `make test` runs the script on the committed extract, on
tests/cases/io_budget_missing_pin.tsv (the run 20 extract without usb_txe_n), on a
missing seed folder and on a copy of the committed extract whose bridge PLL output is
1 ns late. The first must find every table of this chapter unchanged (option
--check-doc) and exit 0, the next two must fail with the pin or the file named, and the
last must exit 3 with the bridge input hold named as a negative margin. With
the pin check taken out of a copy of the script, the bad case was passed through and
the check failed. A copy of this chapter with the bridge input hold changed from 0.143
to 0.142 ns was rejected by --check-doc against the run 23 extract, whose bridge figures
are those of run 26.

2. Transmit Links
-----------------

Each channel sends eight data pairs and a forwarded clock from ODDRX2F cells on edge
clock 1 of its bank (LVDS Link, section 3.4). The clock ODDRX2F sends 1010, so its
edges fall on the UI boundaries, and its DELAYG of 40 taps moves them to the middle of
the data UI at the ASIC. Both channels take eclk_tx from one ECLKSYNCB through the edge
clock bridge. The routed delay from the bridge to the edge clock buffers of banks 6 and
3 is 0.2 ns on both sides.

The budget of channel A is given in the following table. Channel B gives the same
figures.

================================================= ================= =========================
Figure                                            Value             Source
================================================= ================= =========================
UI at 500 Mb/s                                    2.000 ns          link rate
edge clock to lanes and clock, largest difference 0.000 ns          routed
IOLDO to pad, largest difference                  0.000 ns          routed
ODDRX2F ECLK to IOLDO                             0.973 to 0.977 ns device
LVDS PADDO to pad                                 0.957 to 0.959 ns device
clock DELAYG, 40 taps                             0.800 to 1.200 ns routed taps, ASSUMED step
DELAYG insertion at tap 0                         0.000 ns          ASSUMED
board mismatch, clock to any lane                 0.050 ns          ASSUMED
LVDS jitter and duty-cycle distortion             0.150 ns          ASSUMED
ASIC setup, hold                                  0.200, 0.200 ns   ASSUMED
lane-to-lane skew at the FPGA pins                0.006 ns          routed and device
================================================= ================= =========================

The lane-to-lane skew at the FPGA pins is the spread of the two device delays, because
every lane and the clock take the same routed delays. The margins at the ASIC are given
in the following table. The skew term holds the lane skew and the board mismatch.

================= ======== =================================================
Margin            Value    Derivation
================= ======== =================================================
setup at the ASIC 0.469 ns smallest clock delay - skew - jitter/2 - setup
hold at the ASIC  0.469 ns UI - largest clock delay - skew - jitter/2 - hold
================= ======== =================================================

The two margins are equal because the clock delay is centred on half a UI. A tap step
off its nominal 25 ps moves the clock off the centre by 40 times the error, so the step
is the figure that this budget rests on. Both margins stay positive for any step from
8.3 to 41.7 ps.

3. Receive Links
----------------

The ASIC returns its clock edge-aligned with the data. The clock enters on PCLKT7_0 or
PCLKT2_0 and drives edge clock 0 of its bank through an ECLKSYNCB, and each data pair
passes a DELAYF into an IDDRX2F on that edge clock. Training sweeps every DELAYF over
its 128 taps and places each pair in the middle of its own eye (LVDS Link, section
5.2), so the offset between the clock and data paths and the skew below one UI drop out.
Word alignment then absorbs whole UIs of skew, a spread of at most 3 between the pairs.

The budget of channel A is given in the following table. Channel B gives the same
figures.

======================================================== ================= ===============================
Figure                                                   Value             Source
======================================================== ================= ===============================
UI at 500 Mb/s                                           2.000 ns          link rate
clock pad to ECLKSYNCB, to edge clock buffer, to IDDRX2F 0.350 ns          routed
data pad to IDDRX2F, largest                             0.050 ns          routed
lanes, largest difference of pad and edge clock routes   0.000 ns          routed
IDDRX2F setup, hold to ECLK                              0.284, 0.098 ns   device
aligned GDDRX2 receive window at the pins                0.688 ns          device, technical note 5.13.2.2
DELAYF range, 127 steps                                  2.540 to 3.810 ns ASSUMED step
ASIC pair-to-pair skew                                   0.700 ns          ASSUMED
ASIC jitter and edge spread per UI                       0.400 ns          ASSUMED
board mismatch, pair to pair                             0.050 ns          ASSUMED
======================================================== ================= ===============================

The aligned window is tDVE_GDDRX2 less tDVA_GDDRX2, (0.344 ns + UI/2) - (-0.344 ns +
UI/2), which the technical note gives for a fixed input delay at the highest rate. It
is larger than the setup and hold of the IDDRX2F alone, so both are given. The margins
are given in the following table.

=========================================== ======== ====================================================
Margin                                      Value    Derivation
=========================================== ======== ====================================================
eye beyond the sampling window and one step 1.188 ns UI - eye loss - setup - hold - largest step
eye beyond the aligned window and one step  0.882 ns UI - eye loss - aligned window - largest step
delay range beyond one UI and the window    0.158 ns 127 x smallest step - UI - setup - hold
skew that word alignment absorbs (3 UIs)    5.250 ns 3 UI - ASIC skew - board mismatch - FPGA lane spread
=========================================== ======== ====================================================

The sweep must cover one whole UI and the sampling window, so that every pair sees one
eye bounded on both sides. With the smallest assumed step the range exceeds this by
0.158 ns, and at the nominal 25 ps by 0.793 ns. Training fails when a pair's best eye
is below 4 taps (LVDS Link, section 5.2), so a closed eye is reported and not sampled.

4. SDRAM
--------

Every SDRAM pin leaves and enters through an I/O-cell register on clk_sdr, and sdr_clk
leaves through an ODDRX1F that sends 0 then 1, so the SDRAM clock rises in the middle
of the controller's cycle. Commands, addresses and write data are launched on a
rising edge of clk_sdr and sampled half a cycle later. A data pin is turned on by its
TSREG in the cycle of the first write beat, so the slower of the OREG and TSREG paths
is taken for write data. For a read the command leaves on edge 0, the SDRAM drives the
data tAC after its clock edge two cycles later, and the input register takes it on
edge 4 (Host and Fail Log, section 7).

The budget is given in the following table. The part figures are those of a 512 Mb x16
SDR part at CAS latency 3, which the specification assumes.

======================================== ==================================== =======
Figure                                   Value                                Source
======================================== ==================================== =======
OREG CLK to IOLDO                        1.018 ns                             device
TSREG CLK to IOLTO                       0.763 ns                             device
ODDRX1F CLK to IOLDO (sdr_clk, inverted) 0.739 to 0.743 ns                    device
LVCMOS33 PADDO to pad, PADDT to pad      1.819 to 2.193 ns, 2.113 to 2.542 ns device
LVCMOS33 pad to PADDI                    0.921 to 0.970 ns                    device
IOLDO and IOLTO to pad, largest          0.100, 0.050 ns                      routed
pad to IREG, largest                     0.100 ns                             routed
IREG setup, hold                         0.317, 0.258 ns                      device
clk_sdr skew between two I/O cells       0.300 ns                             ASSUMED
trace, each way; mismatch                0.500, 0.050 ns                      ASSUMED
tIS, tIH                                 1.500, 0.800 ns                      ASSUMED
tAC, tOH at CAS latency 3                5.400, 2.700 ns                      ASSUMED
======================================== ==================================== =======

The margins are given in the following table.

===================================== ======== ====================================================================
Margin                                Value    Derivation
===================================== ======== ====================================================================
command, address, write data setup    2.453 ns T/2 + fastest clock - slowest data - skew - mismatch - tIS
command, address, write data hold     3.751 ns T/2 + fastest data - slowest clock - skew - mismatch - tIH
read capture setup at the fourth edge 3.877 ns 4T - skew - setup - (T/2 + clock + trace + 2T + tAC + trace + input)
read capture hold at the fourth edge  1.821 ns T/2 + clock + trace + 3T + tOH + trace + input - 4T - skew - hold
===================================== ======== ====================================================================

Every path starts and ends in an I/O cell, so the insertion delay of clk_sdr is common
to both ends and drops out. Only the skew between two I/O cells enters. The read window
at the input register spans 35.5 to 42.4 ns after the launching edge for the figures
above, around the capture edge at 40 ns.

5. USB FIFO Bridge
------------------

The bridge part drives CLKOUT at 60 MHz into A2, and the ULC PLL makes clk_usb from it.
Every bridge pin passes through an I/O-cell register on clk_usb. The PLL runs with
CLKOP feedback, and CLKFB is taken from the output of the global buffer of clk_usb,
which clock_reset places itself (usb_buffer). The loop therefore holds the DCCA and the
global tree, and clk_usb reaches a bridge I/O register at CLKOUT at the pin plus the
input buffer and the route to CLKI, less the feedback route beyond the tree. nextpnr
gives that route 0 ns, like every other global load (Clock and Reset Plan, section
2.2). CLKFB and an I/O cell are two loads of one global, so the skew between them is
charged as the assumed 0.30 ns.

The budget is given in the following table. The part figures are FT232H-class
synchronous FIFO figures, as the specification assumes. CLKOUT at the part leads the
FPGA pin by one trace.

============================================ ================= =================
Figure                                       Value             Source
============================================ ================= =================
CLKOUT pad to PADDI                          0.921 to 0.970 ns device
PADDI to PLL CLKI                            0.250 ns          routed
PLL CLKOP to DCCA                            0.150 ns          routed
clk_usb global to CLKFB, beyond the tree     0.000 ns          routed
clk_usb skew, CLKFB to an I/O cell           0.300 ns          ASSUMED
PLL static phase error                       0.100 ns          ASSUMED
I/O flop clock after CLKOUT at the FPGA pin  0.771 to 1.620 ns sum of the above
OREG, TSREG CLK to pad, slowest              3.355 ns          device and routed
OREG CLK to pad, fastest                     2.937 ns          device and routed
pad to IREG                                  1.021 to 1.070 ns device and routed
IREG setup, hold                             0.317, 0.258 ns   device
trace, each signal and CLKOUT                0.500 ns          ASSUMED
part setup, hold                             8.000, 0.000 ns   ASSUMED
part CLKOUT to D, RXF#, TXE#                 1.000 to 7.150 ns ASSUMED
TXE# high for at least 2 edges once it rises -                 ASSUMED
============================================ ================= =================

The margins are given in the following table.

========================================= ======== =======================================================
Margin                                    Value    Derivation
========================================= ======== =======================================================
D, WR#, RD#, OE#, SIWU# setup at the part 2.692 ns T - trace - (clock lag + FPGA out + trace) - part setup
D, WR#, RD#, OE#, SIWU# hold at the part  4.708 ns trace + clock lag + FPGA out + trace - part hold
D, RXF#, TXE# setup at the I/O flop       8.901 ns T + clock lag - (part tco + FPGA in) - setup
D, RXF#, TXE# hold at the I/O flop        0.143 ns part tco + FPGA in - clock lag - hold
========================================= ======== =======================================================

Every margin is positive. The input hold of 0.143 ns is the smallest. It rests on the
assumed skew and PLL phase error, and stays positive while the two add up to no more
than 0.543 ns. In run 20 nextpnr inserted the buffer itself and fed CLKFB from the PLL
output through 0.696 ns of general routing, so the tree stayed outside the loop.
clk_usb then reached the I/O registers 1.525 to 2.774 ns after CLKOUT at the pin, with
the global insertion assumed at 1.0 to 2.0 ns, and the input hold was -1.011 ns. The
margins of both runs are given in the following table.

============================== ========= ========
Margin                         Run 20    Runs 23, 26
============================== ========= ========
output setup at the part       1.538 ns  2.692 ns
output hold at the part        5.462 ns  4.708 ns
input setup at the I/O flop    9.655 ns  8.901 ns
input hold at the I/O flop     -1.011 ns 0.143 ns
============================== ========= ========

A late TXE# sample would make the bridge count a byte as accepted or refused against
the part's own decision, which the resend rule of the Host and Fail Log chapter, section
3, does not cover. That rule also rests on TXE# staying high for two edges once it
rises, which is a property of the part and is marked ASSUMED here.

6. Triggers and Status Pins
---------------------------

The trigger inputs, the reset button, the trigger outputs and the LEDs are placed in
bank 4. The trigger outputs leave from I/O-cell registers on clk_eng, and the other
pins use fabric flops on clk_eng. The inputs are asynchronous and pass a two-flop
synchronizer, and the outputs have no receiver timing. Their budget gives the latency
and the spread of each group. The figures are given in the following table.

====================================== ================= ================
Figure                                 Value             Source
====================================== ================= ================
trig_in pad to first synchronizer flop 4.861 to 5.165 ns routed
trig_out IOLDO to pad                  0.100 ns          routed
led flop to pad                        5.601 to 6.125 ns routed
rst_btn_n pad to reset hold logic      5.223 to 6.565 ns routed
OREG CLK to IOLDO                      1.018 ns          device
LVCMOS33 PADDO to pad                  1.819 to 2.193 ns device
clk_eng global insertion               1.000 to 2.000 ns ASSUMED
clk_eng skew between two I/O cells     0.300 ns          ASSUMED
trig_out after its clk_eng edge        3.937 to 5.311 ns sum of the above
====================================== ================= ================

The margins are given in the following table.

================================================= ========= ============================
Margin                                            Value     Derivation
================================================= ========= ============================
trig_in pulse of 2 T beyond one sampling cycle    10.507 ns 2T - T - route spread - skew
trig_out valid within its engine cycle            5.800 ns  T - slowest clock to pad
trig_out[0] to trig_out[1] skew against one cycle 10.811 ns T - pad route spread - skew
================================================= ========= ============================

A trigger input held for two engine cycles (22.2 ns) is therefore taken on at least
one clk_eng edge, as the Interface chapter, section 2.8, requires. A trigger output
settles at its pin within the engine cycle after its edge, with 5.800 ns to spare at
the largest assumed insertion. The I/O-cell register fixes its delay, so the margin no
longer changes with the seed. In run 20 the outputs left from fabric flops, and the
route from the flop to the pin (5.740 to 6.002 ns on seed 4) was most of the cycle.
That margin was 0.521 ns on seed 4, -0.364 ns on seed 2 and -0.002 ns on seed 3. The
LEDs and rst_btn_n have no timing requirement. The reset button is asserted
asynchronously and released through the reset synchronizers (Clock and Reset Plan,
section 3).

The reference clocks enter their PLLs on the dedicated inputs with a routed delay of
0.25 ns and have no data relation to any pin.

7. Assumed Figures
------------------

The figures marked ASSUMED are given in the following table, with what each stands for.
They are kept in one table of scripts/io_budget.py.

===================== =============== =====================================================================
Figure                Value           Stands for
===================== =============== =====================================================================
global_skew           0.30 ns         skew of one global clock between two I/O cells, the figure that
                                      scripts/hold_check.py also assumes
global_insert         1.0 to 2.0 ns   DCCA and global tree insertion, which nextpnr-ecp5 models as zero
pll_phase             0.10 ns         static phase error of a PLL in feedback
tap_step              20 to 30 ps     DELAYF and DELAYG step, 25 ps nominal as in the simulation models
delay_insert          0 ns            DELAYG insertion at tap 0 beyond the data path's own output path
board_skew            0.05 ns         trace mismatch between two pairs or signals of one interface
trace                 0.50 ns         board trace of a single-ended signal
lvds_jitter           0.15 ns         LVDS output jitter and duty-cycle distortion, peak to peak
asic_setup, asic_hold 0.20, 0.20 ns   ASIC link receiver setup and hold to its forwarded clock
asic_skew             0.70 ns         skew between the ASIC's return pairs, the loopback testbench figure
asic_eye_loss         0.40 ns         jitter and edge spread of the ASIC's return data in one UI
sdram_tis, sdram_tih  1.50, 0.80 ns   SDRAM input setup and hold
sdram_tac, sdram_toh  5.40, 2.70 ns   SDRAM access time at CAS latency 3 and output hold
usb_setup, usb_hold   8.00, 0.00 ns   bridge part setup and hold of D, WR#, RD# and OE#
usb_tco               1.00 to 7.15 ns bridge part CLKOUT to D, RXF# and TXE#
txe_high_edges        2               edges for which TXE# stays high once it rises
===================== =============== =====================================================================

8. Findings
-----------

The budgets of run 26 seed 4 leave no negative margin, so the script reports no
finding. The margins that rest on one or two assumed
figures are given in the following table.

=============================== ========= ====================================================================
Budget                          Margin    Finding
=============================== ========= ====================================================================
USB FIFO bridge, input hold     0.143 ns  rests on the assumed skew between CLKFB and an I/O cell and the
                                          PLL phase error. It is negative if the two exceed 0.543 ns together
Transmit links, setup and hold  0.469 ns  rests on the DELAYG step and its insertion at tap 0. A step
                                          outside 8.3 to 41.7 ps makes one margin negative
Receive links, delay range      0.158 ns  rests on the DELAYF step. A step below 18.8 ps leaves a sweep
                                          shorter than one UI and the sampling window
=============================== ========= ====================================================================

Three findings of run 20 seed 4 no longer hold. The bridge input hold of -1.011 ns was
recovered by closing the loop through the placed buffer, as section 5 gives, and the
bridge output setup no longer falls with the global insertion. The trigger output
margin, which changed with the seed and was negative on seeds 2 and 3, is fixed by the
I/O-cell register of section 6. A phase lead of clk_usb on CLKOS was also placed and
routed in the clock test design but not kept, because the testbenches connect the
bridge pins to the part model without pad or trace delay (Clock and Reset Plan,
section 2.2).

The routed skews of sections 2 and 3 are zero by nextpnr's model of dedicated wires, not
by measurement. The same model gives the bridge feedback route beyond the tree 0 ns.
The device figures of the database were not checked against the family data sheet,
whose tables were not found. The budgets of the Host and Fail Log chapter, section 8,
were made before routed figures existed and are replaced by sections 4 and 5 of this
chapter.
