# GDDR6 Test-Head Traffic Engine

FPGA image of a GDDR6 test head on an LFE5U-85F, speed grade 8, CABGA554. Two channels
each have eight pattern threads, an issue scheduler with a GDDR6 timing checker, replay
and retry, EDC CRC-8 generate and compare, read compare with fail capture, and an LVDS
link to a pin-electronics ASIC. One SDRAM fail log and one USB FIFO bridge with a
register bus serve both. The RTL is SystemVerilog, built with Yosys (read_slang,
synth_ecp5), nextpnr-ecp5 and ecppack, and simulated with Verilator and Icarus.

The documents are in `doc/`, starting at `doc/index.rst`. The specification is
`doc/specification.rst`; `doc/interface.rst` gives what is seen at the ports and
registers.

## Build and test

The test command is

    make test

It runs every check side by side (lint, unit and top-level simulations, the pin check
and its bad tables, whole-design synthesis with packing, device fit and a smoke test of
the netlist, and the planted faults) and ends with a line `N passed, N failed`. A
failure listed in `tests/known_issues.tsv` counts as failed but does not fail the run;
any other failure does. CI runs `bash .ci/run`, which checks for the tools and calls
`make test`. From a clean clone with an empty HOME, `.ci/run` took 12 minutes on a
15-core machine, beside four place-and-route jobs, at commit 2101aaa (whose RTL and tests
are those of c3195a7) and ended with `101 passed, 2 failed`, both listed.

Other targets are given in the following table.

| Target | Runs |
|---|---|
| `make synth` | whole-design synthesis into `build/synth/` (about 11 minutes) |
| `make pack` | nextpnr packing of that netlist |
| `make netlist-smoke` | the smoke test on that netlist in Verilator (about 5 minutes after synthesis) |
| `make pnr` | place and route of seeds 1 to 4 side by side, hold, crossing and endpoint checks, placement picture and bitstream; the summary marks a seed that misses timing as failing |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make ooc` | out-of-context timing of each unit |
| `make release` | all of the above from a clean tree |

`build/` may be a link to a folder outside the checkout. Flow stages compare the content
of their inputs, not their dates, and skip when nothing changed. Called by hand,
`PNR_OUT=folder PNR_PLACER=heap PNR_ROUTER=router2 bash flow/pnr.sh SEED` places and routes
one seed into another folder or with nextpnr's other placer or router; `make pnr` uses
none of them. `scripts/pnr_dump.py` is a nextpnr hook that writes the placement and the
flop groups, and `scripts/placement_report.py` reports from it (runs/pnr/whole_image.md,
run 8). nextpnr prints only the worst path of each clock, so `flow/pnr.sh` and
`flow/ooc.sh` also run the hook `scripts/route_delays.py`, which writes the routed delay
of every net sink, and `flow/pnr.sh` then runs `scripts/endpoint_slack.py`, which times
every clk_eng endpoint from those delays and lists the failing ones by group with the
worst path of each (`slack_eng.txt` beside each seed). Its worst path must equal
nextpnr's within 3 %, or it fails.

## Tools

Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 and ecppack (Project Trellis), Verilator
5.046, Icarus Verilog 13 and Python 3 are used from the machine image. `.ci/run` installs
missing ones from Debian's packages where it can and fails otherwise. The protocol models
need Debian's `rumur`, compiled with `cc -O2 -mcx16`.

## Status

Each figure below names the run record it comes from and the commit whose tree it was
made on. Targets are those of the requirements and are not eased.

| Item | Target | Status | Figure | Source |
|---|---|---|---|---|
| Pinout, banks, I/O standards | every port pinned and checked | met | 102 port bits, 14 bad tables rejected | `check/pins`, `check/pins_bad_cases`, commit 2b15ef6 |
| Clock structure places and routes | all clocks | met on the clock block alone | clk_eng 267, clk_tx 223, clk_sdr 410, clk_usb 386, rx 303/296 MHz | runs/ooc/clocking.md, 2b15ef6 |
| Protocol models | rules checked, under 5 minutes each | met | 878,955 and 488,091 states; every plan rule and wrong rule fails | doc/protocol.rst, 8bd4577 |
| Link units out of context | 167 MHz | met | link_tx 174.8 MHz, link_rx 202.7 MHz (seed 1) | runs/ooc/link.md, 857fd5d and 2e62066 |
| Pattern thread out of context | 120 MHz | met at b4db3dc | 132.0 MHz (seed 1), 131.4 MHz (seed 2); not timed again after the read-copy change of 51c4f8d | runs/ooc/thread.md, b4db3dc |
| Check path out of context | 120 MHz | met at dd99514 | edc_unit 164.7, read_compare 142.7 MHz (seed 1), 141.9 (seed 2); 4,107 LUT4 equivalents a channel; not timed again after the counter change of 2ebf36a | runs/ooc/check.md, dd99514 |
| Host and SDRAM out of context | a third above each clock | met on seeds 1 to 3 | clk_usb 148.5, clk_eng 154.6, clk_sdr 142.5 MHz (seed 1); clk_sdr 134.6 and 136.6 (seeds 2 and 3) | runs/ooc/host.md, 6a8f64c |
| Crossing cells out of context | 167 MHz | met | FIFOs 182 to 243 MHz, handshake 378 MHz | runs/ooc/clocking.md, 2b15ef6 |
| Issue path out of context | 120 MHz | not met | 87.5, 90.5 and 87.3 MHz (seeds 1 to 3) after the first cycle of the slot decision was shortened and the slot timer copied | runs/ooc/issue.md, 775d315 |
| Timing checker out of context | 120 MHz | not met on seed 1 | 115.3 MHz (seed 1) and 121.9 MHz (seed 2) | runs/ooc/issue.md, a9e7226; the same figures on 1e6d5db |
| Whole image fits the device | within 83,640 logic cells | met | 75,550 TRELLIS_COMB (90.3 %), 43,710 FF, 79 EBR | runs/pnr/whole_image.md, run 11, c3195a7 |
| Whole image placed and routed | every clock, hold too, 4 seeds | not met on clk_eng | run 11 (c3195a7): clk_eng 75.2, 76.5, 73.1 and 71.8 MHz on seeds 1 to 4, every other clock met on every seed (clk_tx 131.7 to 144.5 MHz), hold slack 0.118 ns (own check, assumed skew), 120 crossings pass, routed in 21 to 62 minutes a seed; run 8 (51c4f8d): clk_eng 65.1 to 71.3; run 5 (9624ed2): clk_eng 58.7 to 61.1 | runs/pnr/whole_image.md, runs 5 and 8 to 11 |
| Top-level tests | all pass | not met | 35 of 36 pass; mix_rate fails on rate | `make test`, c3195a7: 101 passed, 2 failed, both listed |
| Four-state run (Icarus) | no unknown control output | met | 21 outputs free of X for 30 us after reset | top/xcheck in `make test`, c3195a7 |
| Netlist smoke test | passes | met | passes on the synthesized netlist in Verilator | `check/netlist_smoke` in `make test`, c3195a7; runs/signoff/netlist_smoke.md |
| Line coverage | 90 % | met | 97.3 % of 4,683 lines by the top-level tests | runs/coverage.md, 1e6d5db |
| Planted faults | each caught | met but for one equivalent fault | 5 of 6 caught, M001 equivalent | tests/mutations.tsv, `make test`, c3195a7 |


## Known issues

The misses below are open. Each has its reason, and the failing checks among them are
also listed in `tests/known_issues.tsv`, so that `make test` counts them as failed without
failing the run.

1. **Engine clock not met in the whole image.** Run 11 (commit c3195a7) routes clk_eng at
   75.2, 76.5, 73.1 and 71.8 MHz on seeds 1 to 4 against 90 MHz, the best of any run; run 10
   reached 66.1 to 75.2 MHz, run 8 65.1 to 71.3 MHz and run 5 58.7 to 61.1 MHz
   (runs/pnr/whole_image.md). The slot
   decision's first cycle, which limited run 8, is now registered (runs/ooc/issue.md, sections
   First Cycle of the Slot Decision and Slot Timer Copy), and the issue path reaches 87.5 and
   90.5 MHz out of context on seeds 1 and 2 (commit 775d315) against 120 MHz, with its worst
   paths in the step decode and the first cycle of the decision, about three quarters
   routing. In the whole image the worst paths now cross units or spread within one, each with
   11 to 12.6 ns of routing: a thread's request through the scheduler's hazard logic, the
   accepted strobe and req_ready back into its queue, channel control's state into the
   capture FIFO's clear and the scheduler's step decode and replay-group logic, and retry
   control's verdict into its generation and log request logic. Run 7 (commit 4b2b40e) did not finish routing: the area cut of the
   pattern thread had given its read copies and write data 4,156 flops in small clear groups,
   which the legaliser spread over the die. Run 8 puts them in one group a thread.
2. **Thin clock margins.** clk_tx is met on every routed seed of runs 3 to 6, with 2 % to
   27 % to spare (127.8 MHz on seed 1 of run 6). One clk_tx domain still serves both sides of
   the device (second review, decision 5), and nothing holds the slot counter and framers
   next to their banks, so the margin depends on the placement. In run 8 it passes with 2 % to
   13 % to spare (128.0 to 141.2 MHz). It fails on seeds 3 and 4 of run 9 (116.9 and 113.5
   MHz) and on seed 1 of run 10 (121.1 MHz), each time from the flop in link_tx that
   registers the shared slot counter's ready level, which the placer puts beside the slot
   counter, up to 49 tiles from the rest of its link_tx. Commit c3195a7 registers that level
   twice in each link_tx, and in run 11 clk_tx passes on all four seeds at 131.7 to 144.5 MHz.
   The rest of the transmit side is still held next to its bank by nothing but the placer. clk_sdr
   passed with 0.2 % to spare on seed 1 of run 5 and with 25 % or more in run 8.
3. **Timing checker** reaches 115.3 and 121.9 MHz out of context on seeds 1 and 2 against
   120 MHz in its three-stage version (commit a9e7226, runs/ooc/issue.md, section Slot
   Decision over Two Cycles), at 4,812 LUT4 equivalents against a goal of 1,500.
4. **Unit sizes above the estimates.** The image packs into 75,548 of 83,640 logic cells
   (90.3 %) at 1223314, against 81,503 (97.4 %) at run 5, after the check path, the pattern
   thread and the in-flight table were cut (runs/ooc/check.md, runs/ooc/thread.md,
   runs/ooc/issue.md) and the two-cycle slot decision and three-stage timing checker were
   added. In the whole-image synthesis, counted as LUT4 + 2 x CCU2C + 4 x DPR16X4, a pattern
   thread is about 1,250 against the estimate of 1,400, the issue path of a channel about
   15,200 with its channel control against 6,000 (timing checker 4,800, in-flight table
   3,800, slot calendar 2,100, scheduler 2,100), and the check path about 4,100 against
   4,000. The estimates are not targets; the size is recorded as it is.
5. **Mixed link rate.** top/mix_rate reaches 13.3 M bursts/s against 90 % of the 19.2 M derived
   in the specification (runs/link_rate.md), after three attempts. The 13 slots a pair of the
   specification leave out two limits of the scheduler. Commands are placed at least four slots
   apart and never on a write-data slot, which needs at least 14 slots a pair, and the write
   fit at K = 61 gives a round of four reads and four writes at least 60 slots. At the
   RX_HORIZON default of 24 every second round takes 70, and each refresh pair costs a further
   50 to 80 slots. A horizon of 32 keeps the rounds at 60 slots (14.3 M) but takes a read's
   round trip to 1.75 us, past the 1.7 us of ppm_slow, and taking reads and writes in turn was
   slower (12.2 M). Writes alone reach 10.7 M (write_rate passes, after the calendar fit and
   the WRITE_OFFSET default of 61), reads 11.2 M and the write-then-verify loop 11.2 M.
   Read-then-write patterns wait a round trip per address, because a write waits for older
   reads of its address (second review, decision 2), and that cost is not measured. A due
   refresh is placed as two REFab 15 slots apart every second interval, because the timing
   checker counts a refresh a cycle late; the average rate of refreshes is unchanged and the
   device model flags no rule, but the pairing is not intended.
6. **Hold** is not analysed by nextpnr-ecp5. scripts/hold_check.py bounds same-clock hold from
   the routed minimum delays, zero logic delay and an assumed 0.30 ns clock-skew allowance
   (the device's skew figure is not in the project's sources). With 0.60 ns it reports three
   violations on block RAM address pins of seed 1, so the verdict rests on that assumption.
   Clock crossings are listed and bounded by scripts/cdc_check.py from the routed delays
   (Sign-off Runs, section 7). Its first version misread the synchronizer cells; corrected, it
   found the alive levels of the crossing cells decoded from two flops, which is fixed, and all
   120 crossings of run 3 pass. Nine of them (edge clock stops, gearing resets and receive
   tree resets) pass as listed exceptions with written reasons, and the receive tree reset has
   no simulation assertion.
7. **Netlist smoke test scope.** The test on the synthesized netlist brings the image up,
   reads one register through the bridge and watches idle words on both transmit links. The
   engines, the receive path and the SDRAM are not exercised on the netlist, and the
   simulation is two-state, so unknown values and bus contention are not seen.
8. **Coverage run status.** `make coverage` exits 3 while listed tests fail. At 1e6d5db the
   top-level tests cover 97.3 % of 4,683 lines, and the uncovered lines were not sorted by
   cause again. In an earlier build with the unit tests, unit/host_log failed once on a bridge
   pin setup time at the first clock edge, from random power-up values (runs/coverage.md).
9. **Planted faults.** M001 is an equivalent fault (a CRC state bit that is never set or
   read); it stays listed and M006 was drawn in its place.
10. **Protocol-model scenarios** in tests/cases/model_*.txt are not replayed by a testbench;
    the issue unit tests cover their cases by hand (doc/issue.rst, section 9).
11. **Full log.** The log of 1,048,576 records is not filled in simulation; top/log_drops
    checks logged plus dropped on 256 records with the host not reading.
12. **Bridge refusal rule.** The bridge relies on the part holding TXE# high for two edges
    once it rises; a part that breaks this hangs the bridge until the reset button
    (Host and Fail Log, section 3).
13. **ASIC assumptions.** The ASIC refreshes the device on its own while its transmit link is
    lost, and plays every command a fixed delay after its slot (Specification, section 9).
    These need the ASIC team's confirmation.
14. **Bridge timing budget** (review finding DR-8) is derived from assumed part figures; the
    routed figures were not taken from a passing run.
15. **Paths without a test and design assumptions.** The in-flight table's copies that stand
    in for a block RAM read in the cycle of its write are reached by unit/issue_same_cycle
    only through answers faster than the link and ASIC can give (runs/issue_tests.md). The
    thread's read copies rely on one register access at a time, which a simulation assertion
    checks. The thread's stride table relies on words that are never written reading
    zero from configuration, and both thread RAMs drop Yosys's read-write bypass, which relies
    on the host never writing and reading one in the same cycle. A wrong FED_BITS setting of
    a CRC tree would drop inputs silently, and only the check_edc vectors would catch it. The
    check counters clear on clock edges during reset, which relies on each reset lasting at
    least two clock edges. yosys-abc aborted in a few out-of-context syntheses of the issue
    path, and Yosys went on with its earlier mapping (runs/ooc/issue.md); the whole-image
    synthesis of run 7 had no such abort.
16. **Bridge take guard.** unit/host_take_guard shows the guard acting: a log reply whose last
    byte is held by the part across a clk_sdr reset, with further commands queued behind it,
    takes nothing from the new log (Host and Fail Log, section 9). Its check that the case
    was set up reads internal bridge signals, and it waits fixed times rather than for
    events.
17. **Quiet period.** The issue-to-result time now includes the wait for the booked receive
    slot, 2.09 us in all, and the quiet period after a reset or an abort is 2.2 us
    (Specification, section 4). top/stale_return sends returns of an aborted test after the
    quiet period and sees them dropped, and the compare counters now skip them as well. A
    return from two aborts back at the tag index of the oldest attempt would be taken as its
    result; nothing but the quiet period keeps it away, and no test covers it.
18. **Flop groups and routing time.** The flops of one half tile share their clock and reset
    net. The thread's read copies still form one clear group of about 200 flops a thread
    without a LUT of their own, and each module still inverts its reset locally, so the image
    has about 500 clock and reset groups (runs/pnr/whole_image.md, run 8). No check in
    `make test` watches these counts, so a change that splits them again is seen only in a
    place-and-route run. In runs 8 to 11 a seed routed in 19 to 66 minutes. The heap placer did not finish legalising run 7's netlist in an hour.
