# GDDR6 Test-Head Traffic Engine

FPGA image of a GDDR6 test head on an LFE5U-85F, speed grade 8, CABGA554. Two channels
each have eight pattern threads, an issue scheduler with a GDDR6 timing checker, replay
and retry, EDC CRC-8 generate and compare, read compare with fail capture, and an LVDS
link to a pin-electronics ASIC. One SDRAM fail log and one USB FIFO bridge with a
register bus serve both. The RTL is SystemVerilog, built with Yosys (read_slang,
synth_ecp5), nextpnr-ecp5 and ecppack, and simulated with Verilator and Icarus.

Version 1.0 is the tree of commit 8d3d95a, on which `make release` passed every step from a
clean checkout (runs/release_1.0.md), and it is the released image. The main line has since
added a per-pin fail histogram to each channel's fail capture (Check Path, sections 6.5 and
7.3), states the refresh postponement as a rule (Issue Path, section 2.6), and mends four
faults found at the ports: replay groups of a write whose replay fails again, the joint
word alignment of skewed return pairs, stray returns with a valid header, and refreshes
placed around a TCK_PER_SLOT write (runs/rtl_faults.md). Its release run at b1aaed8 missed
clk_eng on both seeds that placed, every failing endpoint on the in-flight table's queued
flags behind retry control's decision. ff111fd takes that decision out of the logic in
front of those flags (Issue Path, section 8), and its release run passed every step but
the seed summary and the committed seed's bitstream: seeds 1 and 3 meet every clock, clk_eng
at 97.80 and 96.85 MHz, but the committed seed 2 and seed 4 could not be legalised at the
fill of 94.06 % (runs/release_1.1.md, runs/pnr/whole_image.md, runs 30 and 31). Version 1.1
is therefore not cut (known issue 27).
What is met and what stays open are given under Status and Known issues.

The documents are in `doc/`, starting at `doc/index.rst`. The specification is
`doc/specification.rst`; `doc/interface.rst` gives what is seen at the ports and
registers.

## Build and test

The test command is

    make test

It runs every check side by side (lint, unit and top-level simulations, the pin check
and its bad tables, whole-design synthesis with packing, device fit and a smoke test of
the netlist, the floorplan regions against the netlist, and the planted faults) and ends with a line `N passed, N failed`. A
failure listed in `tests/known_issues.tsv` counts as failed but does not fail the run;
any other failure does. CI runs `bash .ci/run`, which checks for the tools and calls
`make test`. From a clean clone with an empty HOME, `.ci/run` took 18 minutes (1,083 s) at
commit a3293ad, whose RTL is that of b1aaed8, on the 15-core machine beside a place and route
run, and ended with `169 passed, 9 failed`, all listed.

Other targets are given in the following table.

| Target | Runs |
|---|---|
| `make synth` | whole-design synthesis into `build/synth/` (about 11 minutes) |
| `make pack` | nextpnr packing of that netlist |
| `make netlist-smoke` | the smoke test on that netlist in Verilator, one march frame a channel with a retried read and its log record (about 13 minutes after synthesis) |
| `make -j4 pnr` | place and route of seeds 1 to 4 side by side (plain `make pnr` runs them one after another), hold, crossing, endpoint and I/O budget checks, placement picture and bitstream; the summary fails a seed that misses timing, that nextpnr stops with an error, or whose check fails, crashes or leaves no report, and stops without a verdict on a seed folder that has no run |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make long` | the full-length Verilator runs: 1.25 ms of mixed traffic on both channels, 100,352 reads a channel against return clocks 200 ppm slow, the fail log filled to 1,048,576 records while drained, and every bit of every return failing on both channels at the full read rate (hist_read) and in a 1:1 mix (hist_mix), with every histogram bin read back |
| `make ooc` | out-of-context timing of each unit |
| `make release` | from a clean checkout and an empty build folder: lint, every test, synthesis, then the netlist smoke test, `make long` and coverage beside the four seeds with their checks, the committed seed's bitstream and the four-state run, each step logged and timed, ending in one summary that fails on any failed or skipped step. As in `make test`, a failure listed in `tests/known_issues.tsv` counts as failed without failing `make long` or coverage |

`build/` may be a link to a folder outside the checkout. Flow stages compare the content
of their inputs, not their dates, and skip when nothing changed. Called by hand,
`PNR_OUT=folder PNR_PLACER=heap PNR_ROUTER=router2 bash flow/pnr.sh SEED` places and routes
one seed into another folder or with nextpnr's other placer or router. By default the hook
`scripts/floorplan.py` holds the link units in regions beside their banks (Sign-off Runs,
section 9). `PNR_FLOORPLAN=1` adds the engine and host regions, which lowered clk_eng in
their trial (Whole Image, Place and Route, section Floorplan Trial), and `PNR_FLOORPLAN=0`
places without regions. `scripts/pnr_dump.py` is a nextpnr hook that writes the placement and the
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
| Protocol models | rules checked, under 5 minutes each | met | message and issue pipeline models as before (878,955 and 488,091 states); slot pipeline model of the revised decision, slot_decided 308,783 states in 16 s, every wrong rule fails as stated, whole `make model` 5 min 51 s | doc/protocol.rst, section 9, b7fe9b9 |
| Link units out of context | 167 MHz | met | link_tx 174.8 MHz, link_rx 202.7 MHz (seed 1) | runs/ooc/link.md, 857fd5d and 2e62066 |
| Pattern thread out of context | 120 MHz | met | 143.9 MHz (seed 1), 147.8 MHz (seed 2) with its tables in LUT RAM; the block RAM form (140.4 and 146.8 MHz, 4601536) was taken back after run 22 | runs/ooc/thread.md, a9a5f8c; runs/ooc/area.md |
| Check path with the fail histogram out of context | 120 MHz | met | check_path 139.3 and 137.2 MHz (seeds 1 and 2), hold 0.057 ns | runs/histogram.md, section 2, 95d8e8c |
| Fail histogram size | under 224 LUT4 equivalents, no EBR (a tenth of read_compare and fail_capture) | not met after three attempts | 864 LUT4 equivalents (552 LUT4, 112 CCU2C, 22 DPR16X4), 447 FF, no EBR, a channel, on the main line; the drain form 805 to 942 and short of 120 MHz, the pin-level form 751 with a changed count rule, neither adopted | runs/histogram.md, sections 2 and 3, 95d8e8c and 4c6cb19; known issue 25 |
| Fail histogram function | bins of every pin exact, no count lost at the highest rate | met in simulation | unit/check_histogram, top/histogram and top/histogram_resets pass; hist_read and hist_mix read 1,024,000 and up to 2,031,616 UIs a bin back exactly | runs/histogram_tests.md; runs/release_1.1.md, section 2, 76c9457 |
| Refresh rule of the main line | limits of Issue Path section 2.6 | met | 1 owed, 1 ahead, 2.02 tREFI between REFab against 2.19; after an abort 1.44 and 3.28 tREFI against 1.62 and 3.81; the four rate tests unchanged | runs/refresh_rule.md, 6b8874f |
| Check path out of context, release 1.0 | 120 MHz | met | check_path 139.7 and 140.7 MHz (seeds 1 and 2) with the detail owner in the summary store, 3,978 LUT4 equivalents flattened (runs/ooc/area.md, FAILCAP); 138.1 and 138.5 MHz with the completion flops; edc_unit 164.7 and 165.2 MHz, read_compare 142.8 and 145.5 MHz after the counter change; 4,107 LUT4 equivalents a channel at dd99514 | runs/ooc/check.md, 9034bbb and 0c1402e |
| Host and SDRAM out of context | a third above each clock | met on seeds 1 to 3 | clk_usb 148.5, clk_eng 154.6, clk_sdr 142.5 MHz (seed 1); clk_sdr 134.6 and 136.6 (seeds 2 and 3) | runs/ooc/host.md, 6a8f64c |
| Crossing cells out of context | 167 MHz | met | FIFOs 182 to 243 MHz, handshake 378 MHz | runs/ooc/clocking.md, 2b15ef6 |
| Issue path out of context | 120 MHz | not met | 103.7 and 104.1 MHz (seeds 1 and 2) at a070e43 with 115 and 414 of 15,784 endpoints failing; best 106.3 and 105.6 MHz at 857f402; the rebuilt slot decision, kept off the main line, 24.9 and 24.1 MHz at ed8824e, 39.5 and 38.6 MHz at 8bd1166 and 54.5 and 56.1 MHz at 3867ee3 in its three attempts | runs/ooc/issue.md, sections Merged Tree at 857f402 and Main Line at a070e43; runs/issue_rebuild.md |
| Timing checker out of context | 120 MHz | met on seeds 1 and 2 | 124.4 and 125.8 MHz; seed 3 not run | runs/ooc/issue.md, section Merged Rework, fb2cb0a |
| Timing checker corners | ACT time without wrap, tCCD_S from WR to RD as the device standard | met | unit/issue_timing_act_age and unit/issue_timing_write_read pass as written; the chapter, the checker and the device model apply the same rule | Issue Path, sections 3 and 3.1; 5ba33dc, d26dd47 |
| Whole image fits the device | within 83,640 logic cells | met | 78,671 TRELLIS_COMB (94.06 %), 46,254 FF, 77 EBR at ff111fd (run 31); 78,787 (94.2 %) at b1aaed8 (run 30); 78,663 (94.0 %) at 76c9457; 76,594 (91.6 %) at release 1.0; the 85 % aim is not met (item 4) | runs/pnr/whole_image.md, runs 26, 30 and 31; runs/release_1.1.md |
| Whole image of the main line placed and routed | every clock, hold too, committed seed and one of three others | not met | run 31 (ff111fd, committed seed 2): seeds 1 and 3 meet every clock, clk_eng at 97.80 and 96.85 MHz with no endpoint failing, clk_tx 147.78 and 166.17, clk_sdr 128.02 and 131.46 MHz, hold 0.083 ns, crossings and I/O budgets pass, bitstreams packed; the committed seed 2 and seed 4 could not be legalised at 94.06 %. Run 30 (b1aaed8): seeds 2 and 4 miss clk_eng at 80.21 and 84.08 MHz with 4 and 5 of 133,390 endpoints failing, all on the in-flight table's queued flags behind retry control's verdict; every other clock met (clk_tx 162.95 and 158.48, clk_sdr 123.95 and 120.64 MHz), hold 0.083 ns, crossings and I/O budgets pass, bitstream packed; seeds 1 and 3 not legalised. Run 29 (4437bf9, RTL of 76c9457, before the four mends) met every clock on seeds 2 and 3 (clk_eng 96.90 and 91.73 MHz) with seeds 1 and 4 not legalised (known issue 27) | runs/pnr/whole_image.md, runs 27 to 31 |
| Whole image of release 1.0 placed and routed | every clock, hold too, committed seed and one of three others | met | run 26 (a070e43): the committed seed 4 meets every clock (clk_eng 92.30 MHz), and so do seeds 1 and 2 (97.30 and 95.90 MHz); seed 3 reaches 89.48 MHz with one endpoint at -0.065 ns. Every other clock is met on every seed (clk_tx 144.2 to 168.0, clk_sdr 110.6 to 130.1, clk_usb 119.5 to 136.6, clk_rx 175.2 to 199.0 MHz); hold 0.083 to 0.088 ns by the project's check with 0.30 ns assumed (item 6), 120 crossings pass, no negative I/O margin, bitstreams pack; the summary exits 0. Run 24 (5b8ef4b) met every clock on all four seeds, clk_eng 93.19 to 95.53 MHz | runs/pnr/whole_image.md, runs 24 and 26; the release run at 8d3d95a gave run 26's figures on every seed (runs/release_1.0.md) |
| Top-level tests | all pass | not met | 42 of 45 pass; mix_rate (13.37 and 13.33 M bursts/s), march_rate and march_rate_ahead fail on rate, all listed | `.ci/run` from a clean clone at ff111fd: 169 passed, 9 failed, all listed (three top-level rate tests, three slot decision tests, M001, M007, M009), 1,194 s beside the release run |
| Replay groups, return-pair alignment, stray returns, TCK_PER_SLOT writes | each rule of its chapter at the ports | met in simulation, with gaps (known issue 28) | unit/issue_replay_regroup, unit/link_word_skew, top/stray_return and unit/issue_tck_per_slot fail on the RTL of f212ad8 and pass at b1aaed8 and ff111fd | runs/rtl_faults.md; `.ci/run` at a3293ad and ff111fd |
| I/O timing budgets | one per external interface, assumed figures marked | met | transmit and receive links, SDRAM, bridge and trigger pins from run 26 seed 4, which meets every clock, no negative margin; bridge input hold 0.143 ns on assumed skew and part figures | doc/io_timing.rst, runs/pnr/run26_seed4_io.tsv, a070e43 |
| Full-length runs | stated rates in Verilator | not met | release run at 76c9457 as below, with hist_read and hist_mix passing (runs/release_1.1.md, section 2); at 8d3d95a: mixed traffic 13.149 and 13.144 M bursts/s over 1.25 ms (miss, listed); 100,352 reads a channel against 200 ppm slow return clocks, round trip 1,692.7 ns at most and flat (pass); fail log filled to 1,048,576 records while drained at 39.99 MB/s, every failing burst logged or refused (pass) | runs/release_1.0.md, section 2, 8d3d95a |
| Release 1.0 | `make release` from a clean checkout | cut at 8d3d95a | every step passed in 2 h 20 min: lint, 158 of 165 checks with the 7 failures listed, synthesis, the netlist smoke test, the four seeds (committed seed 4 and seeds 1 and 2 meet every clock), the bitstream, `make long` with mix_traffic listed, 97.8 % coverage and the four-state run; the targets of known issues 1, 3, 4, 5, 6, 10 and 23 stay open | runs/release_1.0.md |
| Release 1.1 | `make release` from a clean checkout | not cut | at ff111fd every step passed but the seed summary and the committed seed's bitstream, which has no placement: lint, 169 of 178 checks with the 9 failures listed, synthesis, the netlist smoke test, `make long` with mix_traffic listed, 97.9 % coverage, place and route and the four-state run; seeds 1 and 3 meet every clock, the committed seed 2 and seed 4 did not place (known issue 27). At b1aaed8 every step passed but the seed summary: lint, 169 of 178 checks with the 9 failures listed, synthesis, the netlist smoke test, `make long` with mix_traffic listed, 97.9 % coverage, place and route, the bitstream and the four-state run; clk_eng is met on no seed (known issue 27). The attempt at 76c9457 was stopped during routing | runs/release_1.1.md; runs/pnr/whole_image.md, runs 29 to 31 |
| Four-state run (Icarus) | no unknown control output | met | 21 outputs free of X or Z for 30 us after a release at 3,237 ns | top/xcheck, runs/release_1.0.md, section 3, 8d3d95a; top/xcheck also passed in the release runs at 76c9457 (51 s), b1aaed8 (26 s) and ff111fd (26 s) |
| Netlist smoke test | passes, with traffic | met | one march frame a channel through the link pins, a retried read logged and read back, and channel B's histogram bins read back after its injected failure, 830 s at ff111fd, 644 s at b1aaed8, 569 s at 76c9457, 691 s at 8d3d95a | `make release`, runs/release_1.1.md; runs/release_1.0.md; runs/signoff/netlist_smoke.md |
| Line coverage | 90 % | met | 97.9 % of 5,735 lines at ff111fd, of 5,741 at b1aaed8 and of 5,684 at 76c9457 (runs/release_1.1.md); 97.8 % of 5,533 lines at 8d3d95a, with the three listed rate tests failing on rate and counted | runs/release_1.1.md; runs/release_1.0.md, section 3 |
| Planted faults | each caught | met but for three equivalent faults | 7 of 10 caught, M001, M007 and M009 equivalent | tests/mutations.tsv, `.ci/run` at b6f2692 |


## Known issues

The misses below are open. Each has its reason, and the failing checks among them are
also listed in `tests/known_issues.tsv`, so that `make test` counts them as failed without
failing the run.

1. **Engine clock margin.** Run 26 (commit a070e43, the RTL of the main line) meets
   clk_eng on the committed seed 4 at 92.30 MHz and on seeds 1 and 2 at 97.30 and 95.90
   MHz, but seed 3 reaches 89.48 MHz, one endpoint failing by -0.065 ns. That endpoint is
   the in-flight table's decided lookup select, behind the 64-way read of the queued flags
   and retry control's failing_write_next. Run 24 (5b8ef4b) met clk_eng on all four seeds
   at 93.19 to 95.53 MHz. Both runs follow two changes to run 23's chain: the scan's done
   flag without the scan start, and the calendar's word 4 compare against each candidate
   index. The margin on the committed seed is 2.5 %, against the third that the out-of-context
   rule asks (item 3), so a change elsewhere in the engine can move a seed below 90 MHz
   again (runs/pnr/whole_image.md, runs 24 and 26).
2. **Clock margins.** `make pnr` now holds the link units in regions beside their banks,
   and clk_tx reached 148 to 164 MHz on every seed of runs 19 to 21, 143 to 171 MHz on
   every seed of run 23 and 144 to 172 MHz on every seed of runs 24 and 26. Without them clk_tx
   missed on seed 2 of run 18 (102.9 MHz), with channel A's transmit word FIFO placed in the
   middle of the device, two 50-column hops from its pop logic beside bank 6. The engine and
   host regions of the full floorplan cost clk_eng 9 to 15 MHz in their trial and are left
   out (runs/pnr/whole_image.md, sections Floorplan Trial and Run 19). One clk_tx domain
   still serves both sides of the device (second review, decision 5). clk_sdr passed with
   0.2 % to spare on seed 1 of run 5 and with 15 % or more in runs 14 to 24, and with 10.6 % on seed 2 of run 26 (110.62 MHz).
3. **Issue path out of context** reaches 103.7 and 104.1 MHz on seeds 1 and 2 at a070e43
   against 120 MHz, with 115 and 414 of its 15,784 endpoints failing, and its best figures
   are 106.3 and 105.6 MHz at 857f402 (runs/ooc/issue.md, sections Merged Tree at 857f402
   and Main Line at a070e43), after 98.6 and 98.0 MHz at bac580e and 93.2, 100.4 and 94.5
   MHz at 7221934. The worst groups left are the slot fit behind the calendar's data end
   (-1.3 ns), the timing checker's first-stage RAMs behind watch_bank (-0.6 to -0.7 ns),
   the checker's end_short behind the step decode (-1.1 ns on seed 2) and the member list
   behind the scan. Registering the scanned entry's group bit put a 64-way read behind a
   block RAM output and cost 20 MHz, so it was taken back (a070e43). Netlists that differ
   by one LUT place up to 6 MHz apart, so single-seed comparisons decide little. The
   timing checker alone passes at 124.4 and 125.8 MHz on seeds 1 and 2 at fb2cb0a (seed 3
   not run). The rebuilt issue path of the revised slot decision (item 5) reached only
   24.9 and 24.1 MHz at ed8824e, because its decision stage is not yet registered as the
   Issue Path chapter, section 10.10, describes, its second attempt, with that stage
   registered, 39.5 and 38.6 MHz at 8bd1166, and its third 54.5 and 56.1 MHz at 3867ee3
   (runs/issue_rebuild.md).
4. **Unit sizes above the estimates, and the 85 % aim.** The image packs into 76,594 of
   83,640 logic cells (91.6 %) with 77 EBRs at a070e43 (run 26), against the aim of 85 %.
   Out of context the issue path is 15,746 LUT4 equivalents at 857f402 (LUT4 + 2 x CCU2C +
   4 x DPR16X4), against the estimate of 6,000 with its channel control; the timing checker
   alone is 5,081 against 1,500. A pattern thread is about 1,300 against 1,400 (1,299 at
   a9a5f8c) and the check path about 4,100 against 4,000 (runs/ooc/thread.md,
   runs/ooc/check.md). Moving every thread table into block RAM saved 4,300 logic cells
   (72,598, 86.8 %), but the 96 extra EBRs stretched each thread towards the fixed EBR rows,
   the placement had 46 % more wire and no seed routed within an hour (run 22), so the tables
   were taken back to LUT RAM (42ce301); the fail capture's owner moved into spare block RAM
   bits and stays. Moving only the queue words and setting copy (48 EBRs) freed 2,304 cells
   with the histogram in, but again doubled the wire after the first legalisation, and it was
   taken back too (runs/pnr/whole_image.md, run 28). The rebuilt issue path of item 5 was 23,492 LUT4 equivalents, and with its
   checker reduced to 8,208 the image packed into 90,456 cells (108 %), so it was taken back
   (runs/issue_rebuild.md). Of the 1,307 DPR16X4 left, the in-flight tables hold 224, read in
   the cycle of use on the issue path, and the threads 720. The estimates are not targets; the
   size is recorded as it is.
5. **Mixed link rate.** top/mix_rate, in which threads 0 to 3 read and threads 4 to 7 write,
   each thread in a bank of its own, reaches 13.3 M bursts/s against 90 % of the 19.2 M derived
   in the specification (runs/link_rate.md), after three attempts on the scheduler of the Issue
   Path chapter, sections 2.3 to 3.1. Commands are placed at least three slots apart, 4.17 on
   average, and never on a write-data slot. The write fit at K = 61 gives a round of four reads
   and four writes at least 60 slots, and each refresh pair costs 50 to 80 slots more. A due all-bank refresh is placed as two REFab, tRFCab or more apart, once in two
   intervals, because the timing checker's count reaches the scheduler a cycle late. This is
   now the stated rule of the Issue Path chapter, section 2.6, kept so as not to touch the
   issue path's clock margin (item 1), and unit/issue_slot_refresh_limit and
   unit/issue_slot_refresh_recovery check its limits (runs/refresh_rule.md). The four rate
   tests print the same figures as at the release of 8d3d95a. The revised slot decision
   (Issue Path, section 10, reviewed in Design Review, section 6, and model-checked in Protocol
   Models, section 9) derives 17.89 M. It was built (9ed5c33 to 3bdf016) and reached 17.75 and
   17.39 M on mix_rate, 10.27 and 10.42 M on write_rate and 7.03 M on march_rate, but it did not
   fit the device or its clock (items 3 and 4), and ppm_slow, registers, issue_stop and
   issue_slot_late_member failed on it, so the main line keeps the old scheduler
   (runs/issue_rebuild.md). That was the first attempt at the revised decision. The second
   (df6e72a to f426fa5, merged into the history only at 4604ac7) registered the decision
   stage and moved the bank rules into distributed RAM. It kept the rates (mix_rate 17.75
   and 17.39 M), passed every unit/issue test and came to 15,971 LUT4 equivalents against
   15,746, but it reached only 39.5 and 38.6 MHz out of context, its worst path still running
   from a bank end in RAM through the row lane's fit and placement in one cycle (-17 ns).
   ppm_slow (1,700.3 ns against 1,700) and registers (WRITE_OFFSET reset 56 against 61)
   still failed on it (runs/issue_rebuild.md, section Second Attempt). The third (4a4a79a to
   629ff27, merged into the history only at f5f8af6) compared the RAM ends with registered slot
   ends, let the row lane keep off the column candidate's slots instead of waiting for its
   choice and formed the stream fit a cycle ahead. It kept the rates and the unit/issue tests
   and reached 54.5 and 56.1 MHz out of context at 16,338 LUT4 equivalents (3867ee3), its worst
   path now the column lane's reach bypass in series with the queue removal (-10 ns). After
   three attempts the revised decision stays off the main line, and its best figure is
   17.75 and 17.39 M at 56.1 MHz out of context (runs/issue_rebuild.md, section Third Attempt).
6. **Hold allowance assumed.** nextpnr-ecp5 does not analyse hold. scripts/hold_check.py
   takes the launch and capture clock arrivals of each same-clock pair from the routed global
   trees, which scripts/route_delays.py walks pip by pip into sinks.tsv, and the earliest
   routed delay of each connection, with LUT RAM write inputs and block RAM ports per clock
   (41e859f). The Trellis database gives no delay for the three pipless spine and branch
   connections of a global tree, so an assumed 0.30 ns is charged where launch and capture
   leave the tree at different tiles. It is not derived, because the device's skew figure is
   not in the project's sources. Run 20's seeds 2 to 4, reloaded at 41e859f, pass with 0.083
   to 0.086 ns, and would pass up to 0.383 to 0.386 ns of allowance; at 0.60 ns they report
   7,945 to 8,560 violations (runs/signoff/hold.md). Every seed of run 23 (802a442) passes at
   0.083 ns, and seed 4 reports 7,839 violations at 0.60 ns (Sign-off Runs, section 10.4). Every seed of runs 24 and 26 passes at 0.083 to 0.088 ns, and run 26 seed 4 reports
   8,173 violations at 0.60 ns and passes at 0.291 ns without an allowance (section 10.5). Clock crossings are listed and bounded by
   scripts/cdc_check.py from the routed delays (Sign-off Runs, section 7). Nine pass as listed
   exceptions with written reasons, and the receive tree reset, one of them, has its
   simulation assertion in link_rx (eb1c857).
7. **Netlist smoke test scope.** The test on the synthesized netlist runs one march thread per
   channel (32 bursts each) through the link pins with the ASIC, device, SDRAM and bridge
   models, retries one corrupted read on channel B and reads its record back from the log
   through the bridge (runs/signoff/netlist_smoke.md; passed in 777 s at fdeda57 and in 691 s
   in the release run at 8d3d95a). It does
   not cover aborts, link recovery, domain resets or a full log, and the simulation is
   two-state, so unknown values and bus contention are not seen.
8. **Coverage scope.** The release run covers 97.8 % of 5,533 lines with the top-level
   tests alone (runs/release_1.0.md, section 3). The largest uncovered regions are functions
   evaluated only for constants, and the other uncovered lines were not sorted by cause. A
   listed test that fails still counts its lines, and an unlisted failure fails the run.
9. **Planted faults.** M001 is an equivalent fault (a CRC state bit that is never set or
   read); it stays listed and M006 was drawn in its place. Of the four rows drawn on the fail
   histogram, M008 and M010 are caught by unit/check_histogram, and M007 (a reset value
   written as '0 in place of 1'b0) and M009 (a mask copy one bit wider, the bit never read)
   are equivalent, proved by a Yosys induction; both stay listed, and M009 and M010 were
   drawn in their places (runs/histogram_tests.md, section 3).
10. **Slot decision tests ahead of the scheduler.** unit/issue_slot_two_slot,
   unit/issue_slot_turn and unit/issue_slot_refresh_group test behaviour that only the
   revised slot decision of the Issue Path chapter, section 10, has: commands in both slots
   of a window and in consecutive windows, reads and writes accepted in turn, and refreshes
   placed as a PREA and a group of four REFab. The scheduler of sections 2.3 to 3.1 places
   commands at least three cycles apart, accepts in round-robin order and places refreshes
   in pairs, so the three fail. On the rebuilt scheduler of item 5, since taken back,
   two_slot and turn passed, while refresh_group (no PREA ahead of a group when every bank is
   closed) and issue_slot_late_member (a replay member placed 1,024 slots late) failed
   (runs/issue_slot_tests.md). Its second attempt fixed both, and all 25 slot tests passed on
   it at 8bd1166 and on the third at 3867ee3 (runs/issue_rebuild.md, sections Second Attempt
   and Third Attempt).
11. **Protocol-model scenarios.** Eight of the ten scenarios in tests/cases/model_*.txt are
    replayed at the issue path's ports by the unit/issue_model_* tests, not at the pins.
    model_return_after_abort and model_transmit_slip need link faults that the unit testbench
    does not model, and are not replayed (Verification, section 5). The in-flight testbench
    copies its device checker and stand-ins from the issue-path testbench rather than sharing
    them.
12. **Full log.** LOG_COUNT read 4,293,918,720 once the 21-bit write index had wrapped,
    because it was formed at 32 bits; it is now taken at the index width (34b7bee), and
    unit/log_wrap reads it across the wrap of a 256-record log. `make long` fills the full
    log of 1,048,576 records at 1.25 M records/s while the host drains it at 40 MB/s, on the
    log path alone (tb_log_fill), and passed at da816a6 in 1,192 s with logged plus refused
    equal to the failing bursts of each channel (runs/long_runs.md), and again in the release
    run at 8d3d95a in 1,543 s (runs/release_1.0.md, section 2). The engines do not fill
    the log in any run.
13. **Bridge refusal rule.** The bridge relies on the part holding TXE# high for two edges
    once it rises; a part that breaks this hangs the bridge until the reset button
    (Host and Fail Log, section 3).
14. **ASIC assumptions.** The ASIC refreshes the device on its own while its transmit link is
    lost, and plays every command a fixed delay after its slot (Specification, section 9).
    These need the ASIC team's confirmation.
15. **Bridge timing budget** (review finding DR-8). Run 20's routed bridge input hold was
    -1.011 ns, because nextpnr fed the PLL's feedback ahead of its own global buffer. The PLL
    now closes its loop through the placed clk_usb buffer, and run 23 gives 0.143 ns on every
    routed seed. That margin rests on the assumed 0.30 ns skew between the feedback and an I/O
    cell, the assumed PLL phase error and the part's assumed minimum clock to output of 1.0 ns
    (I/O Timing Budgets), and the part figures still need the bridge datasheet's confirmation.
16. **Paths without a test and design assumptions.** The in-flight table's copies that stand
    in for a block RAM read in the cycle of its write are reached by unit/issue_same_cycle
    only through answers faster than the link and ASIC can give (runs/issue_tests.md). The
    thread's read copies rely on one register access at a time, which a simulation assertion
    checks. The thread's stride table relies on words that are never written reading
    zero from configuration, and both thread RAMs drop Yosys's read-write bypass, which relies
    on the host never writing and reading one in the same cycle. The fail capture keeps only the generation bit of a detail's owner
    tag, which relies on each detail being written at its own tag's index, as a simulation
    assertion checks. A wrong FED_BITS setting of
    a CRC tree would drop inputs silently, and only the check_edc vectors would catch it. The
    check counters clear on clock edges during reset, which relies on each reset lasting at
    least two clock edges. The in-flight table's block RAMs are marked no_rw_check, because
    every read that meets a write to its entry is replaced by a copy or not used; one
    simulation check covers the head's read in the cycle of its entry's write, and a later
    read of one of these RAMs in the cycle of its write without a copy would simulate with
    the old data but differ in the device. yosys-abc aborted in a few out-of-context syntheses of the issue
    path, and Yosys went on with its earlier mapping (runs/ooc/issue.md); it aborted again
    (code 134) in the issue path's synthesis at e163216, so that run's figures are not used. The
    whole-image synthesis of run 7 had no such abort. The leader compare of the replay group scan
    (scan_hit in inflight_table.sv) is reached by no test, because a scan starts after the
    leader's failing attempt; with it left out, 18 group and retry tests still passed
    (runs/issue_tests.md, section Assertions of the Closure Changes).
17. **Bridge take guard.** unit/host_take_guard shows the guard acting: a log reply whose last
    byte is held by the part across a clk_sdr reset, with further commands queued behind it,
    takes nothing from the new log (Host and Fail Log, section 9). Its check that the case
    was set up reads internal bridge signals, and it waits fixed times rather than for
    events.
18. **Quiet period.** The issue-to-result time now includes the wait for the booked receive
    slot, 2.09 us in all, and the quiet period after a reset or an abort is 2.2 us
    (Specification, section 4). top/stale_return sends returns of an aborted test after the
    quiet period and sees them dropped, and the compare counters now skip them as well. A
    return from two aborts back at the tag index of the oldest attempt would be taken as its
    result; nothing but the quiet period keeps it away, and no test covers it.
19. **Flop groups and routing time.** The flops of one half tile share their clock and reset
    net. The thread's read copies still form one clear group of about 200 flops a thread
    without a LUT of their own, and each module still inverts its reset locally, so the image
    has about 500 clock and reset groups (runs/pnr/whole_image.md, run 8). No check in
    `make test` watches these counts, so a change that splits them again is seen only in a
    place-and-route run. In runs 8 to 11 a seed routed in 19 to 66 minutes. At 91 % of the logic cells and
    with up to twelve place-and-route jobs on the machine, four of the eight seeds of runs 14
    and 15 were still routing 86 minutes after their run began and were stopped, and seed 4 of
    run 15 took 92 minutes. In run 18 seeds 1 and 2 routed in 33 and 62 minutes, and seeds 3 and
    4 were stopped unrouted after 141 and 108 minutes of routing, with six to ten other jobs on
    the machine. With the link regions, every seed of run 19 routed in 65 to 83 minutes, and
    in runs 20 and 21 six of seven placed seeds routed in 57 to 77 minutes, while seed 1 of run
    20 was stopped after 92 minutes of routing with its overused wires no longer falling. Seed
    2 of run 21 stayed in the static placer's strict legalisation for 54 minutes and was
    stopped; why was not examined. The heap placer did not finish legalising run 7's netlist
    in an hour. With the thread tables in block RAM (run 22) no seed routed within an hour,
    and run 23 routed all four seeds in 49 to 79 minutes of routing.
20. **Cycles moved in this pass.** Registering for speed moved these by one cycle, as the
    Issue Path chapter gives: a record and a counter event follow their decision one cycle
    later; an out-of-order return aborts the channel one cycle later, and one seen in the last
    cycle of DRAIN no longer aborts; FLAG_TIMEOUT rises one cycle later; the STATUS count of
    in-flight entries is read one cycle late; channel control's state machine sees tx_ready one
    cycle later, and the flush and issue enable two cycles after the transmit crossing; a
    thread's req_ready and the check path's issue event come one cycle after the scheduler's
    acceptance, and the burst's data words one cycle later than before (the thread still
    offers its next request four cycles after the acceptance). The
    protocol models were not changed for these; run again at b72b2b9 they gave the same
    verdicts and state counts, and the moved cycles are not part of either model. The scheduler takes a new
    TCK_PER_SLOT a cycle after the register and places nothing in the six cycles that follow.
    A timing register reaches the checker's spans up to two cycles after its write, so a
    refresh placed then holds later commands by the old value (Interface, section 5.3).
21. **Checks with a gap found by planted faults.** A transmit loss in DRAIN is now tested by
    unit/issue_drain_abort and top/drain_reset_tx. Dropping the DRAIN term of the registered
    flush still passes both, because it is an equivalent fault. A lost tx_ready is abort cause
    11 in RUN and DRAIN, so the next state is ABORT and the flush is raised for that reason.
    A Yosys equivalence check of channel_ctrl with and without the term proved them equal
    (Verification, section 5), and a channel that aborts in RUN alone fails
    unit/issue_drain_abort. A round robin that prefers the thread last taken, as a search that
    starts at that thread or as a pointer moved only by acceptances, fails
    unit/issue_round_robin. A thread queue that frees the head slot accepted in the flush cycle
    (the hold of the registered acceptance taken out) fails unit/thread_stop_accept,
    unit/thread_hold, unit/thread_flush and top/stop_at_accept; unit/issue_stop_accept cannot
    see it, because its bench has stand-in threads.
    unit/issue_stop_accept flushes a thread in the cycle of an acceptance and in the cycle
    after, and top/stop_at_accept does so with real threads, issue path and check path through
    the bridge. Its first version, with stops among writes alone, failed on the same thread
    queue fault (channel A did not return to IDLE). A
    channel stop cannot meet an acceptance in its flush cycle, because the channel is in DRAIN
    from that cycle. unit/thread_hold and top/thread_stop_accept also place a
    thread's flush in the cycle of its acceptance and in the cycle after it. A latest flag taken
    from the first head candidate only now fails unit/issue_head_second, and a calendar that
    ignores its held data end fails unit/issue_data_lead. The retry count's bypass, which no stimulus at the
    ports reached (the nearest read of an index came 9 cycles after its count was written,
    runs/issue_tests.md), was removed with a written proof that the read never meets its
    write (Issue Path, section 8) and a simulation assertion (e163216). A held
    data lead one slot larger is caught only by the scheduler's assertion, and the
    scheduler's "no placement in the idle or scan step" check was not planted alone.
22. **Machine disk.** The disk filled while run 13 placed and the nextpnr logs lost their later
    lines; that run's figures come from its report files. A Verilator build of the tests failed
    once for the same reason and passed when run again after cleaning.
23. **Read-then-write rate.** top/march_rate runs up(r0, w1) over 256 addresses on all eight
    threads of both channels and reaches 6.27 M bursts/s a channel against 90 % of the 7.66 M of
    one address per T_RT and thread (Specification, section 3), because a write waits for the
    result of the older read of its address, 282 slots in all. With each read four addresses
    ahead of its write (top/march_rate_ahead) the hold no longer binds and the channel reaches
    11.86 M against 90 % of 19.2 M, the limits of item 5. Both are listed.
24. **Mode register write repeated.** A second MRS register write one to three cycles after the
    first, while the first still waits, places the second value alone (gaps of 1 and 2) or
    twice (gap 3), and at gap 3 the MRS register reads 0 for two cycles while the repeated
    command still waits, so a start taken then can leave before it (unit/issue_mrs_repeat,
    Interface, section 6).
25. **Fail histogram size.** The histogram of one channel is 864 LUT4 equivalents (552
    LUT4, 112 CCU2C, 22 DPR16X4) with 447 flip-flops and no EBR at 95d8e8c, against the bar
    of 224, a tenth of the 2,244 of read_compare and fail_capture at release 1.0
    (runs/histogram.md, sections 1 and 2). Three attempts have missed it. The second form
    adds each bin's gain to a 48-bit stored count at its visit, without carry flags; it came
    to 942, or 805 and 817 with a mark per bin, which missed 120 MHz out of context at 98.7
    to 108.1 MHz. The third counts DQ UIs at pin level, without undoing DBI, and came to 751,
    but it changes the count rule and charges one faulty bit to up to seven other pins with
    read DBI on, so it is not adopted (runs/histogram.md, section 3). The 20 low parts and
    their adders, fixed by the count rule and by counting without loss at the highest rate,
    are about 378 of the drain form, so the bar is out of reach of the specified function,
    and the main line keeps the first form. With both channels the packed image grows by
    2,069 logic cells to 78,663 (94.0 %) at 76c9457 (runs/release_1.1.md), of which 192 are
    the 96 CCU2C that nextpnr adds to the histograms' 48 carry chains
    (runs/pnr/whole_image.md, run 28).
26. **Fail histogram counting and tests.** DQ bins count the logical data compare, so with
    read DBI on one DBI pin error at one UI adds 1 to each DQ bin of its byte and the EDC bin
    counts the CRC mismatch it causes (Design Review, section 7, H4); pin-level counting is
    not built. A DQ_MASK write in mid-frame, which the Interface chapter allows only in IDLE,
    can count a masked UI (H9), and no test covers it. The 24-cycle visit bound rests on the
    bridge spacing register commands at least 6 engine cycles apart, which the histogram does
    not enforce. Bits 47:32 of a bin are only read as 0 in simulation, and the 48-bit wrap
    is never reached. Same-cycle meetings of a result with a clear, an enable write or a
    flush are tested in unit/check_histogram only, on one channel and one order setting. In
    top/histogram_resets an aborted channel's bins are checked against bounds, the counts
    before the reset and every frame sent, not exactly. A read replayed in a failing
    write's group (H5) is not known to be exercised at the top level
    (runs/histogram_tests.md).
27. **Closure of the main line.** The packed image has 78,671 logic cells (94.06 %) at
    ff111fd, 2,077 more than release 1.0 (91.6 %). At this fill nextpnr's static placer
    cannot legalise every seed ("Unable to find legal placement for all cells, design is
    probably at utilisation limit"): seeds 1 and 4 in run 29 (4437bf9, RTL of 76c9457), seeds
    1 and 3 in run 30 (b1aaed8) and the committed seed 2 and seed 4 in run 31 (ff111fd). In
    run 29, before the four RTL mends, seeds 2 and 3 met every clock, clk_eng at 96.90 and
    91.73 MHz, while the committed seed 4 did not place; the committed seed was then changed
    to 2, with that reason, after the result was seen. In run 30, with the mends, seeds 2 and
    4 routed with clk_eng at 80.21 and 84.08 MHz, every failing endpoint on the in-flight
    table's queued flags and group claim behind retry control's decision (worst -1.357 ns, 14
    LUT levels). ff111fd moved that decision out of the logic in front of those flags, and in
    run 31 seeds 1 and 3 meet every clock, clk_eng at 97.80 and 96.85 MHz, with hold,
    crossings, I/O budgets and bitstreams passing, but the committed seed does not place, so
    the release rule is not met and version 1.1 is not cut. The seed was not changed after
    this result. Run 31 is the first attempt against this target after run 30, and it closed
    the timing but not the legalisation. Earlier attempts to lower the fill or ease the
    placement did not help: the thread queue words and setting copy in block RAM (2,304 fewer
    cells, but twice the wire after legalisation and estimates of 65.5 to 74.4 MHz, run 28),
    nextpnr's heap placer (no legal placement on any seed), and regions for the pattern
    threads (strict legalisation did not end in 80 minutes); synthesis without -nowidelut
    does not fit (104 %). nextpnr adds two CCU2C to each of the 971 carry chains, 3,884 cells
    in all, which is the next place to look for room. The pins, constraints, clocks and PLL
    settings are those of 8d3d95a (runs/pnr/whole_image.md, runs 27 to 31).
28. **Gaps in the tests of the four RTL mends.** The replay group claim, the joint offsets of
    the return pairs, the stray return rule and the slot length change each have a test that
    fails on the RTL of f212ad8 and passes on the main line (runs/rtl_faults.md). The third
    case of top/stray_return, a read frame with a valid header whose entries are not intact
    while an attempt is on the link, cannot be made at the ports, because the parser writes
    every entry of a read frame, so no committed test reaches it. Before its mend,
    unit/issue_tck_per_slot fails on the scheduler's fit assertion at 8 to 1 tCK a slot, and
    the REFab of the first case found (16 to 8) falls, under the cycle of effect stated in
    Interface, section 5.3, in the last window of the old length. The hold of six cycles after
    a slot length change and the in-flight table's single claim flag rest on simulation
    checks, not on a proof. A spread of more than 3 UIs between return pairs is not reported,
    and FRAME_ERRORS counts a stray with the other generation bit, which is then discarded.
    The decided attempt's queued flag gates a write group's set of the queued flags, and a
    copy of the RTL at ff111fd without that gate passed unit/issue_replay_regroup,
    unit/issue_write_group, unit/issue_read_retry, unit/issue_retry_limit,
    unit/issue_model_group_replay and unit/issue_superseded. By reasoning the gate changes
    nothing, because a failing write's result is kept only from an unqueued attempt, an
    attempt queued in its match cycle was queued by a group of its own address, and the
    hazard holds every new burst to that address, so every entry that the set reaches is
    already queued. This is not proven, and the gate is kept.
