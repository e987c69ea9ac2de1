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
`make test`. From a clean clone with an empty HOME, `.ci/run` took 20 minutes on a
15-core machine at commit eab6059 and ended with `97 passed, 2 failed`, both listed.

Other targets are given in the following table.

| Target | Runs |
|---|---|
| `make synth` | whole-design synthesis into `build/synth/` (about 11 minutes) |
| `make pack` | nextpnr packing of that netlist |
| `make netlist-smoke` | the smoke test on that netlist in Verilator (about 5 minutes after synthesis) |
| `make pnr` | place and route of seeds 1 to 4 side by side, hold and crossing checks, placement picture, bitstream where timing is met |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make ooc` | out-of-context timing of each unit |
| `make release` | all of the above from a clean tree |

`build/` may be a link to a folder outside the checkout. Flow stages compare the content
of their inputs, not their dates, and skip when nothing changed.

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
| Pattern thread out of context | 120 MHz | met | 132.0 MHz (seed 1), 131.4 MHz (seed 2) | runs/ooc/thread.md, b4db3dc |
| Check path out of context | 120 MHz | met | edc_unit 164.7, read_compare 142.7 MHz (seed 1), 141.9 (seed 2); 4,107 LUT4 equivalents a channel | runs/ooc/check.md, dd99514 |
| Host and SDRAM out of context | a third above each clock | met on seeds 2 and 3, clk_sdr missed on seed 1 | clk_usb 152.9, clk_eng 153.9, clk_sdr 133.00 MHz against 133.01 (seed 1); clk_sdr 134.4 and 134.0 (seeds 2 and 3) | runs/ooc/host.md, 98a9ac8 |
| Crossing cells out of context | 167 MHz | met | FIFOs 182 to 243 MHz, handshake 378 MHz | runs/ooc/clocking.md, 2b15ef6 |
| Issue path out of context | 120 MHz | not met | 77.4 MHz (seed 1) and 77.6 MHz (seed 2) with the two-cycle slot decision, 77.4 to 84.8 MHz over the last five netlists | runs/ooc/issue.md, e5bc6ac |
| Timing checker out of context | 120 MHz | not met | 115.3 MHz (seed 1) and 121.9 MHz (seed 2) in the three-stage version | runs/ooc/issue.md, a9e7226 |
| Whole image fits the device | within 83,640 logic cells | met, by 1 cell | 83,639 TRELLIS_COMB (100.0 %), 41,977 FF, 79 EBR | runs/ooc/issue.md, e5bc6ac |
| Whole image placed and routed | every clock, hold too, 4 seeds | not met on clk_eng | clk_eng 58.7 MHz (seed 1), 58.7 to 61.1 on 4 seeds; every other clock met on all 4, clk_tx 132.5 to 144.9, clk_sdr 100.2 to 114.2; hold slack 0.118 ns (own check, assumed skew); 120 crossings pass | runs/pnr/whole_image.md, run 5, 9624ed2 |
| Top-level tests | all pass | not met | 33 of 34 pass; mix_rate fails on rate | `make test`, e5bc6ac: 97 passed, 2 failed, both listed |
| Four-state run (Icarus) | no unknown control output | met | 21 outputs free of X for 30 us after reset | top/xcheck in `make test`, e5bc6ac |
| Netlist smoke test | passes | met | passes on the synthesized netlist in Verilator | `check/netlist_smoke` in `make test`, e5bc6ac; runs/signoff/netlist_smoke.md |
| Line coverage | 90 % | met | 96.9 % of 4,134 lines by the top-level tests, 97.5 % with the unit tests | runs/coverage.md, e1d15ee |
| Planted faults | each caught | met but for one equivalent fault | 5 of 6 caught, M001 equivalent | tests/mutations.tsv, `make test`, e5bc6ac |


## Known issues

The misses below are open. Each has its reason, and the failing checks among them are
also listed in `tests/known_issues.tsv`, so that `make test` counts them as failed without
failing the run.

1. **Engine clock not met in the whole image.** Placed and routed, clk_eng reaches
   58.7 MHz on seed 1 and 58.7 to 61.1 MHz on four seeds against 90 MHz
   (runs/pnr/whole_image.md, run 5, commit 9624ed2). The worst paths run through the timing
   checker's tCK step and column-group compares (every seed of run 4, 17.1 ns with 11.5 ns of
   routing) and the replay group's member search (seed 1 of run 5, 17.0 ns). Out of context
   the issue path reached 55.0 MHz against 120 MHz (commit 0e71055). The slot decision now
   takes two cycles and the timing checker is read in three stages, and the issue path
   reaches 77.4 and 77.6 MHz alone on seeds 1 and 2 (commit e5bc6ac, runs/ooc/issue.md). Its
   worst path is the first cycle of the decision, 12.9 ns with 9.9 ns of routing. The whole
   image with these changes has been packed but not placed and routed.
2. **Thin clock margins.** clk_tx is met on all four seeds of runs 3 to 5, with 3 % to 27 % to
   spare, after the release compare was moved behind a register. One clk_tx domain still
   serves both sides of the device (second review, decision 5), and nothing holds the slot
   counter and framers next to their banks, so the margin depends on the placement. clk_sdr
   passes on seed 1 of run 5 with 0.2 % to spare (100.2 MHz).
3. **Timing checker** reaches 115.3 and 121.9 MHz out of context on seeds 1 and 2 against
   120 MHz in its three-stage version (commit a9e7226, runs/ooc/issue.md, section Slot
   Decision over Two Cycles), at 4,812 LUT4 equivalents against a goal of 1,500.
4. **Device nearly full.** 81,503 of 83,640 logic cells (97.4 %) after packing (run 5). The
   units exceed the requirements' estimates: a pattern thread 1,402 logic cells against 1,400 (1,654 at run 5, runs/ooc/thread.md),
   the issue path of a channel about 10,500 LUT4 plus its LUT RAM against 6,000, the check
   path 4,107 LUT4 equivalents against 4,000 (6,523 at run 5, runs/ooc/check.md), link_rx
   1,162 with link_tx 482 and link_ctrl about 525 against 1,500. The estimates are not
   targets; the size is recorded as it is. With the smaller check path and threads the image packs
   into fewer cells, but it has not been placed and routed since.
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
8. **Coverage run status.** `make coverage` exits 3 while listed tests fail, and in its build
   unit/host_log failed once on a bridge pin setup time at the first clock edge, from random
   power-up values. Of the 103 uncovered lines, 55 are constant functions that Verilator
   evaluates at elaboration, 20 are unreachable default branches and 21 are error paths that
   no test reaches (runs/coverage.md).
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
15. **SDRAM clock out of context.** Timed alone with flow/ooc.sh, clk_sdr reaches
    133.00 MHz on seed 1, 0.01 MHz short of its 133 MHz target, and 134.4 and 134.0 MHz
    on seeds 2 and 3 (runs/ooc/host.md, commit 98a9ac8). The worst path runs from the read
    side of a record crossing FIFO through the room and ready carry chain of the log engine.

16. **Untested bridge guard.** Each byte in the bridge's transmit queue carries a bit that
    changes whenever the log goes down, so that the last byte of a record queued before a
    clk_sdr reset cannot report a take to the new log. No test shows the guard acting; it
    matters only if the part keeps reading while TXE# is high.
