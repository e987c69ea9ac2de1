# Issue Path, Out-of-Context Timing

The issue path of one channel (issue_path with issue_scheduler, timing_checker, slot_calendar, inflight_table,
retry_control, replay_buffer and channel_ctrl) was synthesized with `synth_ecp5 -nowidelut` and placed and routed
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static --seed 1`. The
target is 120 MHz. It is not met, and the best figure is 35.5 MHz.

## Runs

The three runs below each decided the next change. The first run's in-flight table is not the one in the
repository: it had a 64 x 64 age matrix and every field in flops, and its synthesis took 30 minutes.

| Run | Change before the run | LUT4 | FF | DPR16X4 | EBR | Fmax clk_eng |
|---|---|---|---|---|---|---|
| 1 | first complete issue path, timing checker with 86 countdowns | 45,760 | 14,243 | 0 | 2 | not placed |
| 2 | in-flight fields in distributed RAM, group found by address match, 70 countdowns, most loaded | 17,946 | 6,893 | 224 | 2 | 28.4 MHz |
| 3 | placement committed a cycle after its window, registered hazard, registered replay head, two-stage retry decision | 18,098 | 7,173 | 224 | 2 | 34.6 MHz |
| 4 | group emission searches from the mask before this cycle's placement | 18,506 | 7,172 | 224 | 2 | 35.5 MHz |

Run 4 reports:

```
Info:     Total LUT4s:     22778/83640    27%
Info:      Total DFFs:      7172/83640     8%
ERROR: Max frequency for clock 'clk_eng': 35.53 MHz (FAIL at 120.00 MHz)
```

## Cause

Run 2 failed on one chain from the replay request queue (a 64-to-1 read of flops) through the group's address in
distributed RAM, the address match, the acceptance hazard and the allocation. Run 3 cut it with registers and
then failed in the slot decision, from the calendar's window compare through the slot choice into the group
search. Run 4 removed the group search from that path. Its worst path now runs from the group's distributed RAM
through the scheduler's watched-bank and step multiplexers into the command fields of the decision, 28 ns of
logic and routing in one cycle.

The remaining work is to register the job's fields and the watched bank so that no distributed RAM read feeds the
slot decision, to precompute the calendar's window compares one cycle ahead (the window of the next cycle is
known), and to split the timing checker's watched-bank copy from its countdown next state. Each of these adds no
cycle to the EDC loop, which is decided in retry control and stays at 7 of the 8 cycles.

## Size

The path uses about 18,500 LUT4 and 224 distributed RAMs of 16 x 4 bits per channel, against the requirements'
estimate of 6,000 LUTs for the issue scheduler with its timing checker (3,500) and the replay buffer with retry
control (2,500). Out of context the separately synthesized parts were 4,210 LUT4 for the timing checker, 1,860
for the slot calendar and 7,180 plus the distributed RAMs for the in-flight table. Its two address matches over
64 entries, the per-entry flags and counters, and the 128 comparisons of the group search are most of it. The
replay buffer takes 2 EBRs, not the 16 of the estimate.

## Not run

Hold is not analysed by nextpnr-ecp5. Only seed 1 was run. The channel engine with the threads and the check path
was not timed as one unit.

## Timing Checker Area

The timing checker alone was synthesized with `synth_ecp5 -nowidelut` and placed and routed out of context at
120 MHz with the static placer, before and after it was rebuilt around absolute tCK times in LUT RAM. Sizes are
counted in LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4), against a goal of 1,500.

```
OUT=build/timing_area/ooc SEED=N flow/ooc.sh timing_checker "clk=120" rtl/gte_pkg.sv \
  rtl/engine/issue_pkg.sv rtl/engine/timing_checker.sv
```

The figures are given in the following table. The rebuilt checker is 62 % smaller but misses both the area goal
and 120 MHz, and it is slower than the countdown version.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 86 countdowns (before) | 4,277 | 884 | 0 | 1,075 | 6,045 | 93.0 MHz | not run |
| absolute times, 12 bits (rejected) | 995 | 432 | 42 | 361 | 2,027 | not run | not run |
| absolute times, 14 bits (committed) | 1,107 | 482 | 60 | 383 | 2,311 | 69.7 MHz | 69.2 MHz |
| 14 bits, origins registered (not kept) | 1,159 | 538 | 60 | 551 | 2,475 | 77.7 MHz | 77.5 MHz |

The committed netlist reports:

```
Info:     Total LUT4s:      2431/83640     2%
Info:      Total DFFs:       383/83640     0%
ERROR: Max frequency for clock 'clk': 69.71 MHz (FAIL at 120.00 MHz)
```

The 12-bit version failed the random comparison of issue_timing on the first streams with full-width registers.
An entry was dropped two 256-tCK epochs after its write while a write recovery of up to 2,050 tCK still ran, so
a PRE or RD was allowed early. No 12-bit epoch length both outlives the longest rule and drops an entry before its
time wraps, so times were widened to 14 bits with epochs of 4,096 tCK. The same comparison found an ACT time that
a busy bank's rewrites kept alive without limit, which is now moved up to the window on every rewrite.

The worst path runs from the tCK counter through the next window's start, the read origins, the reading of a
group entry and two comparisons into a result register, 14.4 ns. Registering the origins for both window sizes
cut it to 12.9 ns at 164 LUT4 equivalents more and was not kept. Reaching 120 MHz needs the watched entries read
in the cycle the bank is given, with the placement of that cycle bypassed into the read, so that only the
comparisons remain in the second cycle.

The split was taken on the 12-bit version by removing one part at a time. The second watched bank costs 414
LUT4 equivalents, the epoch bits 164, the span multiplexers 170, the read-modify-write of the per-bank entries 111
and the refresh interval 96. Each watched bank needs seven readings and eight comparisons, so the two of them
alone are about 830, and the goal of 1,500 is not met.

Hold is not analysed by nextpnr-ecp5. Seeds 3 and 4 were not run, and the countdown version was run on seed 1
only.

## Speed and Size of the Issue Path

The issue path was reworked for the defects found at the top level and for size, and timed out of context with
`SEED=1 flow/ooc.sh issue_path "clk_eng=120" FILES...` at each step, with the same netlist placed again on seed 2
where the table gives a second figure. The target of
120 MHz is still missed after three routed attempts (runs 5, 7 and 8). The best figure is 56.9 MHz (run 8), and
the path without the timing checker is about 11,000 LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x DPR16X4) against
the goal of 6,000.

The runs are given in the following table. The timing checker was being rewritten at the same time, so runs 5
and 6 used intermediate versions of it and runs 7 and 8 the one that keeps absolute end times. Run 6 was stopped
during routing, because the design had moved on. After run 8, named assignment patterns were replaced by
concatenations and two sign tests by explicit differences, which changes no logic.

| Run | Change before the run | LUT4 | CCU2C | DPR16X4 | EBR | FF | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 4 | previous record | 18,506 | 1,464 | 224 | 2 | 7,172 | 35.5 | not run |
| 5 | group members listed one a cycle from the issue-order queue, no per-member slot outputs, ACT lead kept in tCK instead of a product, window of the next cycle, write spacing, failure hold | 13,962 | 1,045 | 274 | 4 | 5,900 | 47.1 | not run |
| 6 | one address comparator set shared by candidate, group and failing write, retry counts and replay queue in distributed RAM, burst complete on word 4 | 10,501 | 1,150 | 252 | 6 | 5,192 | 47.3 placed only | not run |
| 7 | head of the issue-order queue read a cycle ahead, latest attempt from the attempt count bit 0, replay queue popped a cycle after the group, data slots of the next window found a cycle ahead, group fields registered | 10,772 | 1,099 | 308 | 6 | 5,110 | 46.3 | 48.3 placed, routing stopped |
| 8 | window of the next cycle registered, comparator outputs kept as one net | 10,495 | 1,100 | 308 | 6 | 5,113 | 56.9 | 53.1 |

Runs 7 and 8 report:

```
run 7  Info: Max frequency for clock 'clk_eng': 48.72 MHz (FAIL at 120.00 MHz)    (after placement)
run 7  ERROR: Max frequency for clock 'clk_eng': 46.32 MHz (FAIL at 120.00 MHz)
run 8  Info:      Total DFFs:      5113/83640     6%
run 8  Info: Max frequency for clock 'clk_eng': 50.55 MHz (FAIL at 120.00 MHz)    (after placement)
run 8  ERROR: Max frequency for clock 'clk_eng': 56.95 MHz (FAIL at 120.00 MHz)
run 8, seed 2  ERROR: Max frequency for clock 'clk_eng': 53.08 MHz (FAIL at 120.00 MHz)
```

### Cause

Run 5 failed on one chain from the calendar's data-slot compare through the slot choice, the placement, the end
of the replay group and the replay queue's read pointer into the next replay index, 21.2 ns. Run 7 cut both ends
of it (the data slots of a window are found in the cycle before, and the replay queue is popped a cycle after the
group's last placement) and then failed from the frame-cycle counter of the window prediction through the
timing checker's time step and its column-group compares into the placement, 21.6 ns. Run 8 registers the
predicted window. Its worst path, 17.1 ns, lies in the scheduler alone: from the job registers through the
open-row hit, the slot choice and the placement into the command fields and the next step. It is 25 cells deep,
with 4.1 ns of logic and 13.0 ns of routing.

What limits the clock is the slot decision itself. In one cycle it reads the timing checker's earliest legal
times, compares them with each slot of the window, chooses the slot, and from the choice sets the command
fields, the open rows, the next step and the calendar. Routing is three quarters of the delay of that path.
Reaching 120 MHz needs the decision split over two cycles with the candidate times computed a window ahead,
which changes what the timing checker reports and when it takes a placement. Adding a stage to the EDC loop would not help,
because the loop is not on the failing path.

### Size

The blocks were synthesized alone with `synth_ecp5 -nowidelut`, as in the following table. The in-flight table
and the calendar are given as they are now. After run 8 the calendar's prefetch became a ring of eight link
words instead of a shift register (1,903 LUT4 before), and the issue-order queue dropped the slot of each
attempt, which the group scan now reads from the table (4,537 LUT4 and 240 DPR16X4 before). Neither change has
been placed and routed.

| Block | LUT4 | CCU2C | DPR16X4 | EBR | LUT4 equivalents |
|---|---|---|---|---|---|
| in-flight table | 4,381 | 24 | 204 | 4 | 5,245 |
| slot calendar | 1,295 | 223 | 0 | 0 | 1,741 |
| scheduler proper | 1,538 | 170 | 0 | 0 | 1,878 |
| channel control | 998 | 169 | 0 | 0 | 1,336 |
| retry control | 530 | 24 | 8 | 0 | 610 |
| replay buffer | 236 | 0 | 0 | 2 | 236 |
| timing checker | 1,107 | 482 | 60 | 0 | 2,311 |

The address comparators of the in-flight table cost about 3,000 LUT4 in place, against 1,377 for the same 64 x 25
bit compare synthesized alone, and removing them leaves 1,698 LUT4. Keeping the match vector as one net saved
381. The comparators stay in flops, and the other per-burst fields are in distributed RAM, two of them in block
RAM because they are read through a register. The sum of the blocks without the timing checker is now 11,046
LUT4 equivalents, and the in-flight comparators alone are half of the 6,000 allowed.

### Top level

The smoke test was built from the committed tree of the time with the issue-path files swapped in. With every
change but the window of the next cycle, both channels issued 0 of 64 bursts, as before any change. With the
window of the next cycle as well, the test passed on both channels. The words had reached the transmit crossing
two engine cycles after their window, one more than the 8-slot release of the time allows, since the scheduler
commits its decision a cycle after the window. The link has since raised RELEASE_DELAY to 12, and the test
passes with both changes.

Six top-level tests were run on the final files, as given in the following table. The same tests were run with
the previous issue-path files in the same tree for comparison.

| Test | Previous issue path | Final issue path |
|---|---|---|
| smoke | passes | passes |
| dr1_read_write | not run | passes |
| dr1_write_write_read | not run | passes |
| read_retry | fails, channel B logs one hard failure and one pass on retry for a stuck cell | fails the same way |
| write_verify_rate | stops at the edc_unit assertion on two writes 4 cycles apart | runs to the end, 9.16 M bursts/s against the 9.5 M checked |
| latency | stops at the same assertion | runs to the end, several latencies on both channels and one tREFI violation on channel A |

The causes of the three failures with the final files were not found.

### Not run

Hold is not analysed by nextpnr-ecp5. Seeds 3 and 4 were not run. The channel engine was not timed as one unit.

## Slot Decision over Two Cycles

The fourth attempt splits the slot decision over two cycles and then pipelines each path that the routed
reports showed next. Every run used `SEED=N flow/ooc.sh issue_path "clk_eng=120" FILES...` with the RTL files of
tests/unit/issue_order.f, and seed 2 placed the same netlist. The issue path now reaches 83.1 MHz on seed 1 and
82.9 MHz on seed 2, against 55.0 and 52.7 MHz before. The target of 120 MHz is still missed.

In the first cycle of a decision the timing checker's results and the calendar's fits, all for the next
window, are compared with its slots, and fit, offset, time and phase of each slot are registered. The second
cycle applies the window's data slots and the transmit state and sets the command fields from registers. The
timing checker reports against the window after next and includes the placement of its own cycle, so
placements stay three cycles apart and write_verify_rate still measures 9.16 M bursts/s. The first version
(fddd7aa) took that placement in within the checker's single read cycle, which made the checker the worst
path at 21.1 ns. The checker was then split into three stages (f78c6ec). The watched entries are read and
clamped in the cycle the banks are given, combined per result in the next, and the placement that the RAMs
do not yet show is added in the last, from spans chosen when the scheduler offers the command. The scheduler
watches the bank of the job after the one it takes, which hides the three cycles of latency. Retry control
is unchanged, so the EDC loop stays at 7 of the D_EDC bound of 8 cycles. The hazard now reaches the
scheduler a cycle later, so a single thread's bursts are accepted 7 cycles apart at best instead of 6. This
follows from the pipeline and was not measured, and bursts of different threads are still accepted 4 cycles
apart.

The runs are given in the following table, with the figures from the commit named. Fmax is in MHz. Runs
between the commits are left out.

| Commit | Change before the run | LUT4 | CCU2C | DPR16X4 | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 0e71055 | before | 9,909 | 1,108 | 280 | 5,108 | 55.0 | 52.7 |
| fddd7aa | two-cycle decision, placement taken into the checker's one read cycle | 10,451 | 1,332 | 280 | 5,246 | 47.4 | not run |
| f78c6ec | checker read in three stages, free tag index found in two steps | 12,523 | 1,532 | 280 | 6,416 | 61.3 | 59.8 |
| 68ba121 | group views and member list in distributed RAM, hazard registered per entry, offer and placement ends a cycle ahead, next window's phases registered, six-bit compares | 12,321 | 1,502 | 396 | 6,537 | 72.8 | not run |
| 8daa16b | readiness of every fetch candidate selected from registers | 12,617 | 1,500 | 396 | 6,537 | 80.6 | 70.1 |
| a9e7226 | clear kept out of the checker's selects, group start compared with the next window's base | 11,883 | 1,503 | 396 | 6,543 | 83.1 | 82.9 |

The paths that each step removed were the acceptance through the 64-entry free-index chain (19.4 ns before
f78c6ec), the group's address from block RAM, whose output comes 4.3 ns after the clock, through the address
match into the hazard (16.3 ns), the span table of the offered command (14.1 ns), the calendar's fetch through
its 64-way readiness select (14.4 ns), the slot time after the offset (13.7 ns), the frame phase of the next
window (13.9 ns), the acceptance and the clear into the fetch readiness (13.7 ns each), the clear into the held
placement (14.3 ns, seed 2) and the group start's base compare (13.1 ns). The last commit reports:

```
Info:     Total LUT4s:     17265/83640    20%
Info:      Total DFFs:      6543/83640     7%
ERROR: Max frequency for clock 'clk_eng': 83.15 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 82.93 MHz (FAIL at 120.00 MHz)
```

### Cause

On both seeds the worst path is now the first cycle of the slot decision, 12.0 ns, from the job and step
registers through the choice of the result by command kind and watched port, the comparison of the earliest
time with the slot and the slot's other conditions into the prepared fit, with 2.1 ns of logic and 9.5 ns of
routing. Routing was two thirds to four fifths of the worst path in each of the last runs, so no single change
closes 120 MHz. Registering the result port of the job's bank from the next cycle's banks, tried on top of
a9e7226, gave 81.1 and 83.2 MHz and was not kept. The choice by command kind could be registered when the job
is taken, which needs the next step's command in the job selection. A further stage in the decision would
move placements four cycles apart and lower the burst rate.

### Size

The path grew by about 3,200 LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x DPR16X4), mostly in the timing checker.
Alone, with `OUT=build/timing_area/ooc SEED=N flow/ooc.sh timing_checker "clk=120" ...`, the checker of
68ba121 has 2,776 LUT4, 898 CCU2C, 60 DPR16X4 and 1,655 FF, or 4,812 LUT4 equivalents against 2,311 before,
and reaches 129.0 MHz on seed 1 and 128.5 MHz on seed 2. The checker of a9e7226 reaches 115.3 and 121.9 MHz.
The replay group's views and member list moved from four EBRs to 116 DPR16X4. The goal of 1,500 for the
checker is missed further.

### Not run

Hold is not analysed by nextpnr-ecp5. Seeds 3 and 4 were not run, nor seed 2 of fddd7aa and 68ba121. The full
image was not placed at 90 MHz, and the channel engine was not timed as one unit. The pipeline model was not
run again after the hazard moved to two cycles after the candidate's address. yosys-abc aborted in its &mfs
step in the synthesis of f78c6ec, 68ba121 and 8daa16b, and Yosys went on with the mapping written before it, so
those figures come from that netlist.

### Whole Image

The branch tip, 42f5e9f, was synthesized as a whole image with flow/synth.sh and packed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only`. It needs more logic cells than the device has:

```
Info: 	          TRELLIS_FF:   41410/  83640    49%
Info: 	        TRELLIS_COMB:   89949/  83640   107%
Info: 	        TRELLIS_RAMW:    1725/  10455    16%
```

The main line holds 79,878 TRELLIS_COMB at 3162082, so the fourth attempt adds about 10,000 logic cells to the
image, about 5,000 a channel. The two-cycle decision and the three-stage checker were therefore not taken into
the main line. Its two-step free-index search was taken over alone (e989b86). Closing the issue path needs the
area of the engine cut first, by more than the split adds.

## Two-Cycle Decision on the Main Line

The RTL and unit testbenches of the two-cycle slot decision (0e71055 to 42f5e9f) were applied to the main line
as 9036c3e. The main line had since changed the slot calendar (write fit rule, K = 61) and the free-index search.
Both were kept. The calendar now registers each write fit two windows ahead, so that the first cycle of a
decision finds the fit of the next window held, and a booking of the registering cycle is still compared
against its own slot. The planted fault M004 followed the frame-phase register to its rewritten line and is
still caught by unit/issue_write_group.

The rates of the top-level tests are given in the following table. The 12 unit/issue_* tests pass, and 32 of
the 33 top-level tests that were run pass. mix_rate fails on rate as it does on the main line, and
netlist_smoke was not run at this commit.

| Test | Main line (f0894d1) | Two-cycle decision (9036c3e) |
|---|---|---|
| write_rate, channels 0 and 1 | 10.73 and 10.62 M bursts/s | 10.73 and 10.62 M bursts/s |
| read_rate, channels 0 and 1 | 11.20 M bursts/s | 11.20 and 11.19 M bursts/s |
| write_verify_rate | 11.18 M bursts/s | 11.18 M bursts/s |
| mix_rate, channels 0 and 1 (fails, listed) | 13.29 M bursts/s | 13.20 and 13.21 M bursts/s |

Out of context, with `SEED=N OUT=build/ooc/NAME flow/ooc.sh issue_path "clk_eng=120" FILES...` on the RTL files
of tests/unit/issue_order.f, the merged path reaches 80.8 MHz on seed 1 and 77.4 MHz on seed 2, against 83.1 and
82.9 MHz for the branch alone. The worst path of seed 1 is the first cycle of the decision, from the job
registers into the prepared fit (12.4 ns, 9.7 ns of routing). Seed 2 fails from the frame phase through the
group emission into the write data of the member list in distributed RAM (12.9 ns, 10.0 ns of routing).

The whole image was synthesized with `SYNTH_OUT=build/synth bash flow/synth.sh` and packed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/gte_top.json --lpf constraints/gte_top.lpf
--pack-only`. It needs 90,588 logic cells, 108 % of the device, against 81,503 on the main line:

```
Info: 	          TRELLIS_FF:   41577/  83640    49%
Info: 	        TRELLIS_COMB:   90588/  83640   108%
Info: 	        TRELLIS_RAMW:    1741/  10455    16%
```

### In-Flight Table Area

The in-flight table was the largest engine block in that image, 5,521 LUT4, 24 CCU2C and 320 DPR16X4 in
channel 0. It was synthesized alone at each step with `read_slang -I rtl rtl/gte_pkg.sv
rtl/engine/issue_pkg.sv rtl/engine/inflight_table.sv --top inflight_table; synth_ecp5 -top inflight_table
-nowidelut; stat`, and sizes are counted in LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x DPR16X4). Variants
with one part removed located the cost. Removing the address compare saved 3,259 of the 5,727 LUT4. A
64 x 25-bit compare synthesized alone took 2,143 LUT4, because ABC mapped each entry's compare into over 30
LUT4 where 18 suffice. The other large part was distributed RAM, one copy of a field for each reader.

The compare is now written as 13 kept two-bit equality nets per entry, one LUT4 each, ANDed with the entry's valid
flag. The views that only reach registers were moved to block RAM and are read at the index or pointer of the next
cycle. These are the head's thread and address, the scanned member's fields, the member list, the issue-order
queue (one copy for each of its three readers) and the scan start. The head's write flag stays in distributed RAM,
because it leads retry control's match. Where a write can meet such a read in the same cycle, a copy of the
written entry stands in for the read. Where it cannot, a simulation check says so. The replay group's views stay
in distributed RAM. Placing them in block RAM as well saved 318 more LUT4 equivalents, but its output then led the
address match and the issue path fell to 72.6 MHz (seed 1, 13.8 ns from the block RAM output through the compare),
so it was not kept.

The steps are given in the following table, with the table alone, the issue path out of context and the
packed whole image. Fmax is in MHz.

| Commit | Change | LUT4 | CCU2C | DPR16X4 | DP16KD | FF | LUT4 equivalents | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|---|---|
| f0894d1 | main line, for reference | 4,613 | 24 | 204 | 4 | 2,239 | 5,477 | 55.0 | 52.7 | 81,503 |
| 9036c3e | two-cycle decision taken in | 5,727 | 24 | 320 | 0 | 2,277 | 7,055 | 80.8 | 77.4 | 90,588 |
| a26297a | pairwise compare | 3,639 | 24 | 320 | 0 | 2,277 | 4,967 | not run | not run | not run |
| 9ca0420 | head and scanned fields in block RAM | 3,518 | 24 | 216 | 4 | 2,326 | 4,430 | 79.2 | 82.8 | 85,456 |
| 35e7e4d | member list in block RAM | 3,445 | 24 | 164 | 6 | 2,432 | 4,149 | 81.2 | 83.3 | 84,619 |
| 75e8c8e | issue-order queue in block RAM | 3,337 | 24 | 116 | 9 | 2,453 | 3,849 | 84.8 | 81.3 | 83,796 |
| c9375a5 | scan start and parity in block RAM | 3,288 | 24 | 104 | 10 | 2,477 | 3,752 | 81.5 | 83.8 | 83,622 |
| e5bc6ac | head entries as plain variables, same logic | 3,296 | 24 | 104 | 10 | 2,477 | 3,760 | 77.4 | 77.6 | 83,639 |

The main line's Fmax is that of 0e71055 and its cell count that of run 5 in Whole Image, Place and
Route. The whole image of 82a5b35 was packed for 35e7e4d, whose RTL it carries. The final table is 47 %
smaller than the one taken in and 31 % smaller than the main line's. The issue path out of context is 11,038
LUT4, 1,570 CCU2C, 180 DPR16X4 and 12 DP16KD, against 12,044, 1,565, 396 and 2. The whole image fits, by one
logic cell:

```
Info: 	              DP16KD:      79/    208    37%
Info: 	          TRELLIS_FF:   41977/  83640    50%
Info: 	        TRELLIS_COMB:   83639/  83640    99%
Info: 	        TRELLIS_RAMW:    1309/  10455    12%
ERROR: Max frequency for clock 'clk_eng': 77.40 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 77.58 MHz (FAIL at 120.00 MHz)
```

In the packed image a DPR16X4 costs about six logic cells, not four (a fit of TRELLIS_COMB against LUT4, CCU2C
and DPR16X4 over the packed images), so moving distributed RAM to block RAM saved more there than the LUT4
equivalents show.

The last commit only rewrote the head entries, because Icarus aborted while elaborating a member select on an
element of an unpacked array (head_entry[k].index), and top/xcheck.icarus failed in the full suite at c9375a5. The
logic is unchanged, but ABC mapped it 8 LUT4 larger, the image grew by 17 cells, and the issue path placed at 77.4
and 77.6 MHz instead of 81.5 and 83.8. Over the five netlists of this section the issue path spans 77.4 to 84.8
MHz, against 80.8 and 77.4 MHz when the decision was taken in, so the last figure of seed 1 lies below that of
9036c3e. On every seed of c9375a5 and e5bc6ac but one the worst path lies in the scheduler, in the first cycle of
the decision, with about three quarters of its delay in routing (12.9 ns at e5bc6ac, 9.9 ns of routing). The
exception, seed 2 of c9375a5, runs from the head registers through retry control's pop into the head pointer of
the next cycle and its compare with the tail (11.9 ns). Forming the pointers in parallel would shorten that path.
The five variants tried grew the table alone by 18 to 451 LUT4, because ABC mapped the whole module differently,
and none was placed or kept.

The try and ACT views of the replay group do not lead the address match, and in block RAM they cut the table
to 3,461 LUT4 equivalents (52 DPR16X4). The issue path then placed at 75.1 MHz on seed 1, failing in the
scheduler, and the change was not kept.

The full suite (`python3 scripts/run_tests.py --jobs 5`) ended with `96 passed, 3 failed` at c9375a5, with
top/xcheck.icarus failing besides the listed mix_rate and M001, and with `97 passed, 2 failed`, both listed,
at e5bc6ac. The rates of every top-level test are those of 9036c3e at each commit of this section.

### Not run

Hold is not analysed by nextpnr-ecp5. Seeds 3 and 4 were not run, nor a26297a out of context or in the whole
image, nor seed 2 of either block RAM variant of the group views. The whole image was packed only, not placed and
routed, and one spare logic cell leaves no room to place it. The channel engine was not timed as one unit, and the
pipeline model was not run again. The copies that stand in for a same-cycle write at the head were removed one at
a time and no test failed, so no test reaches those cases. yosys-abc exited with code 134 once in each
out-of-context synthesis of 9ca0420 and of the rejected group views, and Yosys went on with the mapping it had.

## First Cycle of the Slot Decision

The issue path of e5bc6ac placed at 77.4 and 77.6 MHz on seeds 1 and 2, and its worst path ran through the first
cycle of the slot decision. From the step register it passed the step decode, the select of the timing checker's
results by command kind and result port, the six-bit and 14-bit compares with the slot and the group start's limits
and the slot rule into slot_fits, 12.9 ns with 9.9 ns of routing. Each change below registers a value that is known a
cycle ahead, and each was made after the routed report of the run before had shown the path it removes. The cycle
behaviour at the ports is unchanged. The issue path now reaches 81.3 and 87.8 MHz, and the target of 120 MHz is
still missed.

Every run used `SEED=N OUT=build/ooc/NAME flow/ooc.sh issue_path "clk_eng=120" FILES...` with the RTL files of
tests/unit/issue_order.f, each seed synthesized on its own. The runs are given in the following table. Fmax is in
MHz, and LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4. Every netlist has 12 DP16KD.

| Commit | Change before the run | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 1f5d2b0 | main line, RTL of e5bc6ac | 11,038 | 1,570 | 180 | 6,747 | 14,898 | 77.4 | 77.6 |
| fc091f6 | step decode registered with the step | 11,099 | 1,569 | 180 | 6,773 | 14,957 | 82.3 | 83.1 |
| not kept | every compare made for both result ports, port chosen last | 11,873 | 1,611 | 180 | 6,848 | 15,815 | 81.0 | 80.0 |
| 301c9ed | calendar reads the bases of the next two windows as registers | 11,115 | 1,554 | 180 | 6,789 | 14,943 | 80.6 | 81.3 |
| 5bba73c | slot pattern sums registered (803e9ed), three reservations compared ahead of the pop (b7e525e), end of the recovery wait registered | 11,226 | 1,589 | 180 | 6,800 | 15,124 | 84.4 | 80.8 |
| 7d34954 | result port of the job's bank registered | 11,231 | 1,588 | 180 | 6,793 | 15,127 | 81.3 | 86.6 |
| not kept | queued flag of the decided attempt registered, address compare from block RAM in the match cycle | 11,309 | 1,588 | 180 | 6,795 | 15,205 | 90.0 | 88.2 |
| 3d9d463 | queued flag registered with the address compare in the decision cycle (ecd23fc), group start terms registered | 11,338 | 1,595 | 180 | 6,884 | 15,248 | 85.2 | 85.5 |
| 467e085 | second slot's data distance derived from the first | 11,305 | 1,565 | 180 | 6,885 | 15,155 | 86.4 | 83.7 |
| ce16c98 | slot pattern sums looked up by cycle index | 11,331 | 1,560 | 180 | 6,881 | 15,171 | 89.3 | 87.2 |
| 7453c40 | entries in use counted instead of summed | 11,256 | 1,560 | 180 | 6,888 | 15,096 | 88.7 | 81.5 |
| 2abe968 | head pointer plus one and plus two kept in registers | 11,271 | 1,552 | 180 | 6,906 | 15,095 | 81.3 | 87.8 |

The last commit reports:

```
Info:     Total LUT4s:     15455/83640    18%
Info:      Total DFFs:      6906/83640     8%
ERROR: Max frequency for clock 'clk_eng': 81.29 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 87.79 MHz (FAIL at 120.00 MHz)
```

### Cause and Fix

Registering the step decode with the step took three LUT levels off the front of the first cycle. The decode is
formed from the next step, the next write flag and the next ACT flag, so the step's always block now sets them
through variables. The worst paths then left the scheduler. Seed 1 failed in retry control, from the verdict through
the 64-way read of the queued flags into the record queue (12.2 ns). Seed 2 failed in the calendar, where slot_base,
slot_n and slot_n_next were added before every write, data and receive compare (12.0 ns). The calendar now takes the
bases of the next window and of the one after it from issue_path. The next runs showed, one at a time, the window
prediction's adds, the data slot search behind the pop, the recovery wait compare in front of issue_enable, the
job's bank compare in front of the result select (11.9 ns, seed 1), the queued flag of the decided attempt again
(12.4 ns, seed 2), the 64-bit sum of the valid flags behind REPLAY_STATUS (11.6 ns, seed 1) and the issue-order
queue's head pointer add behind the pop (12.3 ns, seed 2). Each was cut by the commit in the table.

The queued flag of the decided attempt is registered from the head's flag with the updates of the match cycle
applied. A failing write in that cycle queues the head when their addresses agree. With that compare in the match
cycle, the head's address from block RAM (4.1 ns after the clock) led the worst path of seed 1 (11.1 ns), so the
compare was moved into the decision cycle against the verdict's address. The next pair of runs, which also carried
the group start terms, fell by 4.8 and 2.7 MHz while the removed path did not return. Over the seven committed
netlists from 5bba73c on, the two seeds span 80.8 to 89.3 MHz, so a single change is judged by the path it removes
rather than by its figure.

Comparing every port in parallel and choosing the port last cost 774 LUT4 and was not kept. yosys-abc exited with
code 134 in both of its syntheses, so its figures come from the mapping Yosys kept.

On the last commit both seeds fail into the step and job registers. Seed 1 runs from the calendar's data slot flags
through the placement and the next step into the registered decode (12.3 ns, 9.9 ns of routing). Seed 2 runs from
the command queue through the open-row hit of the queue head and the next step into the same registers (11.4 ns,
8.8 ns of routing). Both paths were shorter before the decode was registered, because the decode now follows the
next step. Routing is three quarters of every worst path, so no single register closes 120 MHz.

### Checks

Each registered value has a simulation check that compares it with the value it stands for in every cycle. Each
check was seen to fail once on a copy of the RTL with a planted fault, as given in the following table.

| Check | Fault planted | Test that stopped |
|---|---|---|
| step decode against the step | decode kept through a clear | unit/issue_clock_reset |
| result port against the job's bank | port formed from the present bank, not the next | unit/issue_order, unit/issue_traffic |
| group start terms when a group start is prepared | column time loaded only in the start step | 6 of the 12 unit/issue tests, among them unit/issue_write_group |
| queued flag of the decided attempt against the table | address requeue left out | unit/issue_write_group, unit/issue_superseded |
| end of the recovery wait against the count | flag set a cycle early | unit/issue_timeout, unit/issue_clock_reset |
| entries in use against the valid flags | retirement not counted | unit/issue_traffic, unit/issue_read_retry |
| head pointer copies against the pointer | pointer plus two not advanced | unit/issue_traffic |

The window bases are covered by the existing prediction checks of issue_path, which stopped unit/issue_order and
unit/issue_traffic when the frame start took the sums of the wrong cycle. Outside the repository, a testbench ran the
issue path of each commit in lockstep with that of 1f5d2b0 over the ten tb_issue_path cases, comparing every output
in every cycle, and no output differed. A planted change to the write spacing was seen there as a difference.

### Tests and Size

The 12 unit/issue tests pass at every commit. The top-level tests smoke, all_threads, latency, dr1_read_write,
dr1_write_write_read, read_retry, write_rate, read_rate, write_verify_rate, mix_rate, reset_eng, transmit_slip_a and
clock_stop_a were run on four trees: fc091f6 with the calendar bases of 301c9ed, 5bba73c, 7d34954 with the queued
flag that was not kept, and 7453c40 with registers as well. All pass but the listed mix_rate, and every rate and
slot count is the same on the four, as given in the following table. The full suite (`python3
scripts/run_tests.py --jobs 5`) ended with `98 passed, 2 failed` at 2abe968, both failures the listed mix_rate and
M001, with the same rates and slot counts.

| Test | Main line | 7453c40 |
|---|---|---|
| write_rate, channels 0 and 1 | 10.73 and 10.62 M bursts/s | 10.73 and 10.62 M bursts/s (5,965 and 6,025 slots) |
| read_rate, channels 0 and 1 | 11.20 and 11.19 M bursts/s | 11.20 and 11.19 M bursts/s (5,714 and 5,719 slots) |
| write_verify_rate | 11.18 M bursts/s | 11.18 M bursts/s |
| mix_rate, channels 0 and 1 (fails, listed) | 13.20 and 13.21 M bursts/s | 13.20 and 13.21 M bursts/s (4,849 and 4,846 slots) |

The issue path alone grows by 197 LUT4 equivalents, from 14,898 to 15,095, and by 159 flip-flops. The three
reservations compared ahead of the pop cost most of it (135 in the calendar alone, 90 after the second slot's
distance was shared). Counting the entries in use saved about 75.

### Not run

Hold is not analysed by nextpnr-ecp5. Seeds 3 and 4 were not run. The whole image was neither synthesized nor packed
with these commits, so its growth is known only from the issue path alone, and the channel engine was not timed as
one unit. The pipeline model was not run again. The lockstep testbench is not in the repository.

## Slot Timer Copy

The issue path of c109319, whose RTL is that of 2abe968, was placed again and gave the same 81.3 and 87.8 MHz
on seeds 1 and 2. One change was kept, and the issue path now reaches 87.5 and 90.5 MHz on seeds 1 and 2 and
87.3 MHz on seed 3. The target of 120 MHz is still missed.

Every run used `SEED=N OUT=build/ooc/NAME flow/ooc.sh issue_path "clk_eng=120" FILES...` with the RTL files
of tests/unit/issue_order.f, and the sizes are those of the same `synth_ecp5 -nowidelut` of the issue path
alone. The runs are given in the following table. Fmax is in MHz, and every netlist has 180 DPR16X4 and 12
DP16KD.

| Commit | Change | LUT4 | CCU2C | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| c109319 | main line | 11,271 | 1,552 | 6,906 | 15,095 | 81.3 | 87.8 | not run |
| 775d315 | copy of the slot timer a cycle ahead | 11,269 | 1,561 | 6,922 | 15,111 | 87.5 | 90.5 | 87.3 |
| not kept | step decode formed for both placement outcomes, placement selects last | 11,340 | 1,566 | 6,922 | 15,192 | 83.4 | 88.1 | not run |
| not kept | step decode formed for every outcome where it is chosen | 11,393 | 1,562 | 6,922 | 15,237 | 83.6 | 90.3 | 90.9 |

The kept commit reports:

```
Info:     Total LUT4s:     15471/83640    18%
Info:      Total DFFs:      6922/83640     8%
ERROR: Max frequency for clock 'clk_eng': 87.47 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 90.50 MHz (FAIL at 120.00 MHz)
seed 3  ERROR: Max frequency for clock 'clk_eng': 87.32 MHz (FAIL at 120.00 MHz)
```

### Cause and Fix

Two clk_eng paths of run 8 in Whole Image, Place and Route were checked against the RTL first, because they
can show only in the whole image. The first ran from the predicted window size (ahead_n) through the
calendar's window sum into its data-end and receive-fit compares (15.4 ns). Since 301c9ed the calendar
takes the bases of the next two windows as registers and reads no window size, so that path now starts at
flops and only its compares are left. The second ran from the slot timer through frame_start into the base
of the window after next (14.0 ns). It was still present at c109319. The frame start is a decode of the
timer's cycle index that is routed to both channels, and it chose the slot pattern sums in front of the
4-bit and 16-bit adds of all three window bases, with slot_n and slot_base feeding the same adds.

The issue path now keeps its own cycle index, slot base and slot count, each registered a cycle ahead.
The timer shares the engine reset and has a fixed period of 18 cycles, so the copies equal its outputs in
every cycle, and slot_base, slot_n and frame_start are read only by the simulation checks. The removed path
was not timed, because the whole image was not placed. Out of context, where the slot timer lies outside
the netlist, both seeds rose as well, for 16 LUT4 equivalents and 16 flip-flops. Neither worst path of
c109319 ran through the timer's ports, so the rise comes from a different placement rather than from the
removed path.

After this change seeds 1 and 2 failed into the step decode register from the job choice of the idle
step (11.4 ns with 8.9 ns of routing, and 11.1 ns with 8.5 ns). Seed 3 failed in the first cycle of the
decision, from the step decode through the result select and the slot time compare into slot_fits (11.5
ns). The decode follows the chosen step, which is why the first of these paths grew when the decode was
registered. Two ways of forming the decode ahead of the choice were tried. With both placement outcomes
decoded and the placement selecting last, both seeds failed into the in-flight table's scan pointer behind
the group scan condition (12.0 and 11.3 ns). With every outcome decoded where the idle step or the group
scan chooses it, both seeds failed through retry control's requeue, from the channel's flush into the
scheduler (12.0 ns) and from the verdict into the retry timeout (11.1 ns). Each variant removed the decode
from the worst paths, but neither raised Fmax. Over three seeds the second averaged 88.3 MHz against 88.4
MHz for the copy alone, and it cost 126 LUT4 equivalents, so neither was kept. Routing is still three
quarters of every worst path.

### Checks

The copies are compared with the slot timer in every cycle out of reset (slot base, slot count, and the
frame start against a zero cycle index). A copy whose slot count was taken from the present cycle index
instead of the next stopped unit/issue_order and unit/issue_traffic at that check. The prediction checks of
the three window bases are unchanged. In the variant that decodes every outcome where it is chosen, the
existing check of the step decode against the step stopped 8 of the 13 unit/issue tests when the burst
choice decoded the write flag of the previous job.

### Tests and Size

The 13 unit/issue tests pass at 775d315 and with each variant. The top-level tests smoke, all_threads,
latency, dr1_read_write, dr1_write_write_read, read_retry, write_rate, read_rate, write_verify_rate,
mix_rate, reset_eng, transmit_slip_a, clock_stop_a, stale_return and registers were run on the RTL of
775d315. All pass but the listed mix_rate, and every rate and slot count is that of the main line, as given
in the following table.

| Test | 775d315 |
|---|---|
| write_rate, channels 0 and 1 | 10.73 and 10.62 M bursts/s (5,965 and 6,025 slots) |
| read_rate, channels 0 and 1 | 11.20 and 11.19 M bursts/s (5,714 and 5,719 slots) |
| write_verify_rate | 11.18 M bursts/s |
| mix_rate, channels 0 and 1 (fails, listed) | 13.20 and 13.21 M bursts/s (4,849 and 4,846 slots) |

The full suite (`python3 scripts/run_tests.py --jobs 5`) ended with `101 passed, 2 failed` at 2d9552f, both
failures the listed mix_rate and M001, with the same rates and slot counts. The issue path alone grows by 16
LUT4 equivalents, from 15,095 to 15,111, and by 16 flip-flops.

### Not run

Hold is not analysed by nextpnr-ecp5. Seed 3 was run only for the kept commit and the second variant, and
seed 4 was not run. The whole image was neither synthesized, packed nor placed, so the removal of the frame
start path is shown by the RTL and the simulation check only. The channel engine was not timed as one unit,
and the pipeline model was not run again. The variants that were not kept were not run at the top level.

## Table and Retry Paths

The in-flight table, retry control, channel control and the issue path's own registers were reworked for the
failing endpoints that end or start in them, and the issue path was timed out of context at 120 MHz on seeds
1 to 3 before (24c2c9b) and after (dea42e9), with the command below. Endpoints were grouped by the source
line of the end and start flip-flops in the routed netlist, because the cell names that Yosys derives from
nets often name a signal of another module.

```
files=$(grep -v "^//" tests/unit/issue_order.f | grep -v "^tb/")
SEED=N OUT=build/ooc/issue_sN bash flow/ooc.sh issue_path "clk_eng=120" $files
python3 scripts/endpoint_slack.py build/ooc/issue_sN/routed.json build/ooc/issue_sN/report.json \
  build/ooc/issue_sN/delays.tsv clk_eng 8.333 build/ooc/issue_sN/slack.txt
```

### Cause and Fix

Four chains ran through these modules. The requeue came from the verdict through the 26-bit compare of the
decided and requeued addresses, and then fed the adders of the replay request pointers and of the count of
entries in use (replay pointers -2.38 to -2.90 ns). Both tails are now compared with the next head in
advance, so the requeue only selects, and the count follows the acceptances and retirements one cycle late,
because only the STATUS register reads it. The compare itself is made two bits to a LUT into kept nets.
Registering it in the match cycle instead was tried and dropped, because the oldest attempt's address comes
from block RAM and that compare failed at -2.32 ns.

The address lookup ran from the lookup selects (failing_write, an AND of three verdict flops, and
replay_valid) through the key multiplexer, the 64 comparators and the group mask into the entry flags (80
to 286 endpoints, -1.45 to -2.04 ns). Retry control now gives both selects for the next cycle, and the table
registers them beside the comparators. The group mask is the match and the queued flags only, because the
scan skips the leader and a read's group is never scanned. The acceptance reached the same flags through
the address flops' write enables and the index compare of every entry. The address and write flag of a
free entry now follow the candidate in every cycle, and the free index is also kept decoded, so an entry
takes the acceptance through one AND.

The scan pointer was chosen by the scheduler's group_scan and then by the scan start, a block RAM output,
in front of the issue-order queue's read address and its tail compare (-2.24 ns). The pointer now follows
the pending request's start while no scan runs, and the starts are kept in distributed RAM. The return
match ran from the head index multiplexer through the tag compare into the state machine as an order error
and into the return timer's restart. The tag is now compared with both head candidates before their
select, the order error is registered in channel control, and the timer restarts from the registered pop.

Two abort causes therefore move by one cycle. A return tag out of order aborts the channel one cycle after
its match, and a timeout is raised one cycle later than before. An out-of-order return in the last cycle of
DRAIN does not abort, because the channel is in IDLE when it is seen. The running part of issue_enable is
registered from the next state. The STATUS count of entries in use is read one cycle late. No other
behaviour at the ports changes, and the EDC loop keeps its 7 of 8 cycles.

### Checks

Every registered copy or rewritten select has a simulation check against the value it stands for: the
lookup selects, the decoded free index, the registered order error and pop, the tag compare with the head
candidates, the paired address compare, the head-written compares, the replay request flag against its
pointers, the late count against the valid flags of the cycle before, the address of every live entry
against the burst as accepted, and the scan start. Each was seen to fail once on a fault planted in a copy
of the tree and then removed, as the following table gives.

| Planted fault | Check that stopped | Test |
|---|---|---|
| lookup select without the replay request | registered lookup select | unit/issue_write_group |
| free index decoded one entry high | decoded free index | unit/issue_traffic |
| order error register held at 0 | registered order error | unit/issue_order |
| pop register held at 0 | registered pop | unit/issue_timeout, unit/issue_traffic |
| tag of the second candidate compared with the first | tag compare with the head candidates | unit/issue_same_cycle |
| lowest pair of the decided compare forced equal | paired compare of the decided address | unit/issue_traffic |
| head-written compares swapped | selected tail compare | unit/issue_same_cycle |
| replay flag from the wrong tail | replay request flag | unit/issue_read_retry |
| count without the retirements | entries counted in use | unit/issue_traffic |
| column flops not following the candidate | address of a live entry | unit/issue_traffic |
| scan pointer not following the start | scan start | unit/issue_write_group |
| issue_run without DRAIN | registered state decode | unit/issue_traffic |

The forced lowest pair passed all 13 unit/issue tests against the older check of the decided queued flag,
because no test decides a requeued write and a burst whose addresses differ only in those two column bits.
The paired compare is now checked against the plain compare in every cycle.

### Results

The figures are given in the following table. Failing endpoints are counted for the groups that end in the
in-flight table, retry control, channel control or the issue path, or start in one of the first three, and
separately for the groups that start at the issue path's window registers and end in the timing checker,
the scheduler or the calendar, whose logic lies in those modules.

| Seed | Fmax 24c2c9b | Fmax dea42e9 | Failing, all | Table, retry and channel groups (worst) | From the window registers (worst) |
|---|---|---|---|---|---|
| 1 | 85.4 MHz | 91.0 MHz | 1,631 to 1,622 | 379 (-2.384 ns) to 271 (-1.985 ns) | 201 (-2.354 ns) to 258 (-1.820 ns) |
| 2 | 86.5 MHz | 88.9 MHz | 1,810 to 1,623 | 663 (-3.233 ns) to 89 (-1.299 ns) | 229 (-2.803 ns) to 497 (-3.086 ns) |
| 3 | 83.5 MHz | 91.1 MHz | 1,936 to 1,661 | 661 (-2.897 ns) to 109 (-1.292 ns) | 204 (-2.350 ns) to 505 (-2.487 ns) |

dea42e9 reports:

```
seed 1  ERROR: Max frequency for clock 'clk_eng': 91.01 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 88.88 MHz (FAIL at 120.00 MHz)
seed 3  ERROR: Max frequency for clock 'clk_eng': 91.14 MHz (FAIL at 120.00 MHz)
```

What remains in the four modules is the lookup (63 to 79 endpoints into the entry flags, -1.05 to -1.30
ns, with two LUTs still in front of the comparators for the candidate), the pop into the issue-order
queue's read address (-1.99 ns on seed 1), and the lookup select registers behind the result's match, whose
superseded test reads the attempt count and the queued flag at the head index (-1.15 to -1.71 ns). The
worst paths of seeds 2 and 3 run from the window registers into the timing checker's ahead_four sums and
offered times. The four window sizes and tck_per_slot fix that sum a cycle ahead, so it can be registered
in the issue path, but the timing checker would have to take it as a port.

### Tests and Size

The 13 unit/issue tests passed after each commit. The top-level smoke, read_retry, dr1_read_write,
dr1_write_write_read, write_rate, read_rate and latency tests passed on the RTL of 8177acd before two of its
simulation checks were added, at 3932985 and at dea42e9, with the rates of the main line (write_rate 10.73
and 10.62 M bursts/s, read_rate 11.20 and 11.19 M bursts/s). A first run of them at dea42e9 failed to
compile because the disk was full, and passed when run again. The full suite (`python3 scripts/run_tests.py
--jobs 5`) at dea42e9 ended with `100 passed, 3 failed`: the listed mix_rate (13.20 and 13.21 M bursts/s in
4,849 and 4,846 slots, as on the main line) and M001, and check/lint. Verilator reported SYNCASYNCNET,
because four of the new simulation checks read rst_n in processes without the asynchronous reset. They
were moved into processes with it at ca9cb8a, after which lint and the 13 unit/issue tests pass.
The full suite at ca9cb8a ended with `101 passed, 2 failed`, both failures the listed mix_rate and M001.

The issue path out of context grows from 15,136 to 15,218 LUT4 equivalents (11,292 to 11,352 LUT4, 1,562 to
1,557 CCU2C, 180 to 188 DPR16X4), from 6,960 to 7,013 flip-flops, and from 12 to 11 EBRs. Synthesized
alone, the in-flight table falls from 4,195 to 3,975 LUT4 equivalents, retry control rises from 612 to 654
and channel control from 1,332 to 1,355. In context, the commit with the decoded free index and the
registered pop added 99 LUT4 equivalents.

### Not run

Hold is not analysed by nextpnr-ecp5. Seed 4 was not run. Of the intermediate commits, 8177acd and
3932985 were timed on seeds 1 and 2, f6a12e0 on seeds 1 to 3 and 9dbca5f on seed 2 only, its seed 1 being
stopped during routing. The whole image was neither synthesized nor placed, and the channel engine was not timed as
one unit. The pipeline model was not run again, although the return timer and the order-error abort each
act one cycle later.

## Scheduler Decision Paths

The scheduler and the slot calendar were reworked for every failing group of the routed reports that ends in
either module. Each change registers a value that is known a cycle ahead, or forms a result for every outcome
of a late signal and lets that signal select last. The rates and slot counts of the top-level tests that were
run are unchanged. On seeds 1 to 3 the issue path now reaches 97.5, 96.0 and 95.4 MHz, against 85.4, 86.5 and
83.5 MHz at 24c2c9b, and the endpoints that fail in the two modules fall from 185, 326 and 301 to 68, 80 and
73. The target of 120 MHz is still missed.

Every run used the commands below, with each seed synthesized on its own. The endpoint report lists every
failing endpoint of clk_eng. Its worst path agreed with nextpnr's within 3 % on every run but seeds 1 and 2 of
ec8c766, where it was 3.0 % longer (10.565 against 10.253 ns and 10.727 against 10.412 ns). The script exited
with status 1 on those two runs, so their endpoint counts are pessimistic by up to 0.3 ns of slack.

```
files=$(grep -v "^//" tests/unit/issue_order.f | grep -v "^tb/")
SEED=N OUT=build/ooc/NAME bash flow/ooc.sh issue_path "clk_eng=120" $files
python3 scripts/endpoint_slack.py build/ooc/NAME/routed.json build/ooc/NAME/report.json \
    build/ooc/NAME/delays.tsv clk_eng 8.333 build/ooc/NAME/slack.txt
```

The runs are given in the following table. Sizes are those of the issue path's `synth_ecp5 -nowidelut`, every
netlist has 180 DPR16X4 and 12 DP16KD, LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4, and Fmax is in MHz.

| Commit | Change | LUT4 | CCU2C | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| 24c2c9b | start | 11,292 | 1,562 | 6,960 | 15,136 | 85.4 | 86.5 | 83.5 |
| a35001d | step, decode and job bank selected last by issue enable and placement, commit time registered, open rows from the offered command, index after the fetch pointer registered (25d1b76) | 11,317 | 1,556 | 6,949 | 15,149 | not run | 93.5 | not run |
| 96993ef | start slots at the head and room for a fetch registered (886fd3c), column table written a cycle late, second slot's phase from the first slot's operands | 11,234 | 1,557 | 6,999 | 15,068 | not run | 94.1 | not run |
| b84d362 | data lead registered in the calendar (5c7ebd3), burst decode for row hit and miss | 11,360 | 1,563 | 7,017 | 15,206 | 94.0 | 89.1 | 93.7 |
| ec8c766 | slot rule terms kept apart from the earliest-time compares | 11,389 | 1,565 | 7,016 | 15,239 | 97.5 | 96.0 | 95.4 |
| not kept | each rule's fit and the far flag kept as nets | 12,213 | 1,575 | 7,025 | 16,083 | 93.1 | stopped | not run |
| not kept | fetch's booking compares made from flops, advance selecting last | 12,108 | 1,577 | 7,025 | 15,982 | stopped | 89.0 | 93.4 |

Seed 1 was also placed on the tree of a35001d with the changes of 96993ef but the room flag, and reached 95.3
MHz. The kept netlist reports:

```
ERROR: Max frequency for clock 'clk_eng': 97.53 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 96.04 MHz (FAIL at 120.00 MHz)
seed 3  ERROR: Max frequency for clock 'clk_eng': 95.44 MHz (FAIL at 120.00 MHz)
Info:      Total DFFs:      7016/83640     8%
```

The failing endpoints of the two modules are given by group in the following table, as count and worst slack
in ns on seeds 1, 2 and 3. Endpoints are assigned to a group by the source lines of their end and start flops,
because the cell names that Yosys derives from nets do not name the register.

| Group | 24c2c9b | ec8c766 |
|---|---|---|
| step and job registers from the channel state | 112 / 252 / 224, -0.65 / -3.23 / -2.17 | 0 / 5 / 0, - / -1.38 / - |
| step registers from the command queue (open-row hit) | 20 / 8 / 14, -3.38 / -2.73 / -3.64 | 6 / 8 / 9, -1.63 / -1.39 / -1.28 |
| slot fits from the step registers | 10 / 11 / 11, -2.45 / -2.76 / -2.27 | 11 / 11 / 11, -1.87 / -2.04 / -2.27 |
| calendar data slot search | 4 / 4 / 4, -2.05 / -2.12 / -1.91 | 1 / 0 / 0, -0.07 / - / - |
| calendar write fit | 1 / 1 / 1, -1.47 / -1.46 / -1.53 | 1 / 2 / 1, -0.30 / -1.11 / -1.31 |
| calendar fetch (ready_next) | 13 / 12 / 2, -1.36 / -1.34 / -1.50 | 13 / 13 / 20, -0.92 / -0.83 / -1.75 |
| other endpoints in the two modules | 25 / 38 / 45, -2.16 / -1.31 / -1.12 | 36 / 41 / 32, -1.05 / -0.51 / -1.18 |
| total | 185 / 326 / 301 | 68 / 80 / 73 |

### Cause and Fix

At 24c2c9b the worst endpoints of the scheduler were its step registers. The issue enable and the flush come
from channel control as LUTs of its state flags, reach the placement about 4 ns after the clock, and the
placement then led eight more LUT levels into the step state machine, which Yosys had extracted and
re-encoded. The step is now kept as it is written (fsm_encoding none). Its next value, decode and bank are
formed from flops for an idle start, a placement and neither, held as kept nets, and chosen last by the issue
enable and the placement. The open rows take the offered command, which
equals the placed one in every placing cycle, so the placement is only their enable. This removed the group
from seeds 1 and 3 and left 5 endpoints on seed 2.

The step registers also failed from the command queue, through the 16-way read of the open rows and the row
compare of the queue head. A burst's first step is now decoded for a hit and a miss, and the hit selects between
them. The group now fails by 1.3 to 1.6 ns, against 2.7 to 3.6 ns at 24c2c9b. The open-row read and compare
themselves are unchanged.

The calendar's data slot search read each of the three start slots through an 8-way select of the reservation
ring before its 16-bit distance. The three start slots are now registers that shift on a pop and take the
booking of the cycle when it lands on one of them. The lead of the next window over the data end is registered
in the calendar from the base of the window after it, one subtraction per case of the data end, and replaces the
scheduler's subtraction in front of the group start's base compare. The fetch's room for two words is
registered from the next level and the fetch of the cycle, and the index one past the fetch pointer is a
register with the booking bypassed into it. The second slot's frame phase is the first slot's operands plus one
instead of a second modulo add. The commit register holds the placement time against the next window, so the
timing checker reads it from a flop, and the column table is written a cycle after the acceptance with a bypass
for a read in that cycle.

The slot fits are now the worst group of the two modules on every seed and the worst path of the whole issue
path on seed 3 (10.5 ns, about three quarters of it routing). They run from the step decode through the
select of the earliest time by command kind and result port (four LUT levels), a 12-bit compare and four more
LUT levels into slot_fits. Keeping the rule terms that do not depend on the earliest time apart gained 1.7 to 6.9 MHz over
b84d362 without moving this path. Keeping each rule's fit as a net as well made yosys-abc abort (code 134) on
both syntheses, Yosys kept its fallback mapping with 824 more LUT4, and the change was taken back. The
calendar fetch group still fails, now from the fetch's advance, which follows the flush, into the bypass
compares of the booking. Comparing the booking at, one past and two past the fetch pointer from flops and
selecting by the advance last removed the group on seeds 2 and 3, but yosys-abc aborted in the same way on all
three syntheses (719 more LUT4), and that change was taken back too. Seed 2 of the first variant and seed 1
of the second were stopped in routing.

Groups that end in the timing checker or the in-flight table and start at the scheduler's commit or step
registers are not in the table. Ending in the timing checker from the scheduler's flops there are 190, 221
and 195 endpoints at 24c2c9b (worst -1.82, -2.69 and -2.10 ns) and 274, 242 and 281 at ec8c766 (worst -1.92,
-2.39 and -1.79 ns). The worst of them run from the commit bank through the checker's bank compare into its
held placement. Yosys merges a duplicated register with its original (tried with and without keep), so the
commit fields were not copied.

### Checks

Each register that stands for another value and the delayed column write have a simulation check that
compares them in every cycle in which they are used, and the calendar testbench compares the data lead with
the data end in every cycle after the first out of reset. Each check was seen to fail once on a copy of the RTL
with a planted fault, as given in the following table, and the fault was then removed.

| Check | Fault planted | Tests that stopped |
|---|---|---|
| index after the fetch pointer against the reservation ring | booking bypass left out | unit/issue_calendar, unit/issue_traffic |
| start slots at the head against the reservation ring | booking bypass left out | unit/issue_calendar, unit/issue_traffic |
| room for a fetch against the word level | room taken from the present level | unit/issue_calendar, unit/issue_traffic |
| data lead against the data end, at group starts | floor case taken from the base of the next window | 7 of the 13 unit/issue tests |
| data lead against the data end, testbench | held case or booking case off by one window or one slot | unit/issue_calendar |
| column behind the delayed write against the accepted column | write to the neighbouring tag index | unit/issue_read_retry, unit/issue_replay_hold |
| commit time against the window time | advance of a one-slot window in every window | unit/issue_order, unit/issue_traffic |
| second slot's phase against the first | one slot left out | unit/issue_order, unit/issue_traffic |
| step decode against the step (existing) | row-hit decode with the previous job's write flag, or placed decode with the idle write flag | unit/issue_traffic |
| placed command against the offered command | offered command ignoring the group run | unit/issue_superseded, unit/issue_write_group |

The held case of the data lead was reached only by the calendar testbench. Planted there in the RTL check
alone, it stopped none of the 13 unit/issue tests nor dr1_write_write_read, dr1_read_write and read_retry,
so no group starts while write data are reserved past the next window in those tests. Writing the column
table with the next cycle's free index or enabling it by the acceptance itself stopped nothing, because a
candidate is held at least two cycles before it is accepted, so both faults are equivalent there. The check that
no placement falls in an idle or scan step was not seen to fail on its own, because its planted fault stopped
first at the older check of placements in consecutive windows.

### Tests and Size

The 13 unit/issue tests pass at every commit of the table. At the RTL of ec8c766, `python3 scripts/run_tests.py
--only 'unit/issue|top/(smoke|read_retry|dr1|write_rate|read_rate|latency)' --jobs 4` ended with `20 passed, 0
failed`, and the rates and slot counts are those of the main line: write_rate 10.73 and 10.62 M bursts/s (5,965
and 6,025 slots), read_rate 11.20 and 11.19 M bursts/s (5,714 and 5,719 slots). The calendar testbench declares
the new data_lead port of slot_calendar, which issue_path does not see.

The full suite (`python3 scripts/run_tests.py --jobs 5`) was run three times. The first run stopped short when
the disk filled ("No space left on device" in 22 compiles) and is not counted. The second, at the RTL of
ec8c766, ended with `100 passed, 3 failed`. Besides the listed mix_rate and M001, top/xcheck.icarus failed to
elaborate, because Icarus requires a cast on the burst's first step. The cast was added in cd60092, which
changes no logic, and the third run ended with `101 passed, 2 failed`, both listed. mix_rate still measures
13.20 and 13.21 M bursts/s (4,849 and 4,846 slots) and write_verify_rate 11.18 M bursts/s, as on the main line.

The issue path grows by 103 LUT4 equivalents, from 15,136 to 15,239, and by 56 flip-flops. Synthesized alone
with `read_slang -I rtl ...; synth_ecp5 -nowidelut; stat`, the scheduler with its timing checker and calendar
grows from 9,013 to 9,172 LUT4 equivalents and the calendar alone from 2,174 to 2,222, as given in the following
table.

| Block | Commit | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents |
|---|---|---|---|---|---|---|
| issue_scheduler with timing_checker and slot_calendar | 24c2c9b | 6,143 | 1,299 | 68 | 3,109 | 9,013 |
| issue_scheduler with timing_checker and slot_calendar | ec8c766 | 6,284 | 1,308 | 68 | 3,178 | 9,172 |
| slot_calendar | 24c2c9b | 1,660 | 257 | 0 | 517 | 2,174 |
| slot_calendar | ec8c766 | 1,698 | 262 | 0 | 588 | 2,222 |

The whole image, synthesized with flow/synth.sh and packed with `nextpnr-ecp5 ... --pack-only` by the
synth_pack check, grows by 379 logic cells and 138 flip-flops for its two issue paths:

```
24c2c9b  TRELLIS_COMB     75571 /   83640   90.4 %     TRELLIS_FF       43834 /   83640   52.4 %
cd60092  TRELLIS_COMB     75950 /   83640   90.8 %     TRELLIS_FF       43972 /   83640   52.6 %
```

### Not run

Hold is not analysed by nextpnr-ecp5. Seed 4 was not run, and seeds 1 and 3 were not run for the first two
commits of the table. The whole image was packed but not placed with these commits, so the paths from the
channel state are shown out of context only, and the channel engine was not timed as one unit.
The pipeline model was not run again. The variants that were not kept were not run at the top level. The
out-of-context runs used the RTL of ec8c766, and cd60092 was not placed again, since a cast and a comment are
its only changes.

## Timing Checker Write and Offer Paths

At 24c2c9b the issue path placed at 85.4, 86.5 and 83.5 MHz on seeds 1 to 3, and 1,161, 1,140 and 1,193 of its
failing endpoints at 120 MHz ended or started in the timing checker. Four commits pipeline the checker's
per-bank writes, its read origins, its channel limits, the held placement and the refresh count. The checker's
failing endpoints fall to 362, 312 and 348, and those of the whole path from 1,631, 1,810 and 1,936 to 802,
882 and 1,055. The issue path now places at 90.0, 86.9 and 88.2 MHz. The target of 120 MHz is still missed, and
the checker grew by 321 LUT4 equivalents.

Every run used `SEED=N OUT=build/ooc/NAME flow/ooc.sh issue_path "clk_eng=120" FILES...` with the RTL files of
tests/unit/issue_order.f, followed by `scripts/endpoint_slack.py` on the same folder with clk_eng and 8.333 ns.
The sizes are those of the issue path in the same synthesis. The runs are given in the following table. Fmax is
in MHz, the last column gives the failing endpoints that end or start in timing_checker.sv on seeds 1, 2 and 3,
and every netlist has 180 DPR16X4 and 12 DP16KD.

| Commit | Change | LUT4 | CCU2C | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 | Checker endpoints |
|---|---|---|---|---|---|---|---|---|---|
| 24c2c9b | main line | 11,292 | 1,562 | 6,960 | 15,136 | 85.4 | 86.5 | 83.5 | 1,161, 1,140, 1,193 |
| 7d05edd | offered bank read a cycle before its commit, written a cycle after it, first stage reads the write registers, read origins from the registered four windows | 11,557 | 1,593 | 7,120 | 15,463 | 90.2 | 83.8 | not run | 572, 641 |
| b97aef4 | window sizes, refresh steps and refresh sign registered, origins from the count less each offset, later end from its difference, held bank relations registered | 11,376 | 1,612 | 7,190 | 15,320 | 92.1 | 85.6 | not run | 395, 422 |
| e17704d | clear kept out of the refresh step select | 11,371 | 1,613 | 7,190 | 15,317 | 89.1 | 84.6 | not run | 429, 515 |
| 2576e4f | later channel limit from the registered span plus 4,096 | 11,513 | 1,614 | 7,223 | 15,461 | 90.0 | 86.9 | 88.2 | 362, 312, 348 |
| not kept | on b97aef4, spans registered alone with every sum formed in the commit cycle, and the limit choice of 2576e4f | 12,176 | 1,596 | 7,134 | 16,088 | 85.0 | 86.6 | not run | 424, 436 |
| not kept | the same with the refresh select of e17704d | 12,249 | 1,593 | 7,134 | 16,155 | 92.4 | 92.1 | not run | 491, 426 |
| not kept | on 2576e4f, spans registered alone, with the count less the old end read at the offer | 12,360 | 1,582 | 7,162 | 16,244 | 89.5 | 91.9 | 90.7 | 387, 346, 342 |

The simulation checks were moved afterwards (03cc408, 92e6ff9), and the checker alone then synthesizes to the same
cell counts. 2576e4f reports:

```
Info:     Total LUT4s:     15821/83640    18%
Info:      Total DFFs:      7223/83640     8%
ERROR: Max frequency for clock 'clk_eng': 90.00 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 86.85 MHz (FAIL at 120.00 MHz)
seed 3  ERROR: Max frequency for clock 'clk_eng': 88.18 MHz (FAIL at 120.00 MHz)
```

The endpoint report names a flop after a net that it drives, so many flops of the scheduler carry checker
names (slot_fits and slot_time behind ahead_four or offered, is_banked behind slot_fits). The groups below were
therefore taken from the source line of each flop in the routed netlist. By that count, the failing endpoints
of the checker fell as given in the following table, with the worst slack in ns. A distributed RAM cell counts
20 endpoints, all with the slack of its worst input.

| Group | 24c2c9b, seeds 1, 2, 3 | 2576e4f, seeds 1, 2, 3 |
|---|---|---|
| per-bank RAM writes, from the placement's time and bank | 700, 600, 720 (-2.90) | 0, 16, 0 (-0.31, now the write registers) |
| read origins, from the slot timer's window sizes | 75, 76, 61 (-2.80) | 0, 1, 2 (-0.12) |
| channel limits, from the placement time and the window size | 91, 91, 92 (-2.35) | 24, 68, 17 (-1.01) |
| held placement, from commit_valid and the window size | 110, 110, 110 (-2.69) | 58, 0, 54 (-0.72) |
| refresh count and refresh_due, from the window size and the flush | 19, 19, 18 (-2.34) | 1, 0, 0 (-1.25) |
| results, from commit_valid and the held placement | 84, 120, 72 (-1.94) | 84, 87, 87 (-1.96) |
| spans of the offered command, from the scheduler's offer | 41, 88, 75 (-2.00) | 71, 28, 87 (-2.00) |
| first stage, from the watched banks | 0, 11, 0 (-0.32) | 87, 76, 42 (-1.36) |
| other (ACT history, epoch bits, second stage, offered spans) | 41, 25, 45 (-1.21) | 37, 36, 59 (-1.07) |

### Cause and Fix

The per-bank write read the placed bank's entries, subtracted the origin, compared the result with the new
reading and wrote the later end, all in the commit cycle, and the RAM write inputs failed by up to 2.9 ns. The
entries are now read at the offered bank in the cycle before the commit, and the later end is the one whose
difference from the old end is positive. That difference less one is summed from flops, so only the placement
time is added in the commit cycle, and the write happens from registers a cycle later. A watched bank that is
read in the cycle of its write takes the write registers instead of the RAM. This bypass put a 2:1 select in
front of the first stage's subtraction, which now fails by up to 1.4 ns from the scheduler's watched-bank flops.

The read origins and the limits, the held placement and the refresh count each decoded a window size from the
slot timer's flops in the issue path. The timer shifts its window sizes by one every cycle, so each size is now
registered a cycle ahead inside the checker, and the read origins add the four windows registered a cycle before
and the newest size to the tCK count less each rule's offset. The held placement keeps its time against the
next cycle's window and takes its bank relations from registers. The refresh count adds one registered step and
registers its sign, which led the scheduler's step choice (-3.1 ns on seed 2 of 7d05edd). A channel limit is
chosen from the span plus 4,096, registered from the offered command, less the limit, plus the placement time.

The spans of the offered command still fail from the scheduler's offer through the span select into the sums
with the tCK count. Registering the spans alone and forming every sum in the commit cycle removed all but 1 to 3
of those endpoints. In all three such syntheses yosys-abc aborted in its &mfs step and Yosys kept the mapping
written before it. The issue path grew by 770 to 840 LUT4 equivalents, and the checker's second stage then failed
by 1.8 to 3.1 ns, so no variant was kept. The results still fail from
commit_valid, whose fan-out covers every held and fresh term.

### Checks

Each registered value has a simulation check against the value it stands for: the read origins and the window
sizes against the slot timer's look-ahead, the refresh steps and the refresh sign against the count, the
offered entries and their live bit against the entries at the commit, the first stage's reads against entries
written at once, the later-end and later-limit choices against the readings, the held time and the bank
relations against the banks of the second stage, and the sums and the count less the old end in the variants
not kept. The
look-ahead checks wait out reset and any write of the timing registers or the slot length. Each check was seen
to stop unit/issue_timing on a planted fault (the newest window taken from the window before, the bypass
removed, the offered live bit without the epoch turn, the refresh step taken a window late, the later end with
its sign inverted, the refresh sign taken strictly below zero, the held time moved by the wrong window, the
offered group compared on the wrong bits, the limit difference without the less one), and the fault was removed.

### Tests and Size

`python3 scripts/run_tests.py --only 'unit/issue|top/(smoke|read_retry|dr1|write_rate|read_rate|latency)' --jobs 4`
passed its 20 checks at b97aef4 and 2576e4f, each run on a copy of the tree. It passed at 7d05edd as well, but
that run used the working tree, and its top-level tests may have been built while the next change was being
edited. e17704d alone ran unit/issue_timing, unit/issue_traffic and
unit/issue_order, which passed.

The full suite (`python3 scripts/run_tests.py --jobs 5`) at 2576e4f ended with `100 passed, 3 failed`. Besides the
listed mix_rate and M001, check/lint failed with SYNCASYNCNET on the engine reset, because the clocked blocks of
the new simulation checks read rst_n. The checks were first put behind a flag set out of reset (03cc408). Its full
suite again ended with `100 passed, 3 failed`, now with top/netlist_smoke failing instead of check/lint, because
with random initial state the flag let the later-end check read the flops before the first reset reached them.
The checks now run in the active branch of reset-clocked blocks (92e6ff9). Neither change alters the synthesized
checker, which keeps the cell counts of 2576e4f. The full suite at 92e6ff9 ended with `101 passed, 2 failed`,
both failures the listed mix_rate and M001. Every rate and slot count is that of the main line: write_rate
10.73 and 10.62 M bursts/s (5,965 and 6,025 slots), read_rate 11.20 and 11.19 M bursts/s (5,714 and 5,719
slots), write_verify_rate 11.18 M bursts/s and mix_rate 13.20 and 13.21 M bursts/s (4,849 and 4,846 slots).

The checker alone, synthesized with `read_slang -I rtl rtl/gte_pkg.sv rtl/engine/issue_pkg.sv
rtl/engine/timing_checker.sv --top timing_checker; synth_ecp5 -top timing_checker -nowidelut; stat`, is given
in the following table. The first commit added 320 LUT4 equivalents, and its bypass alone has 84 two-input
selects (three RAMs, 14 bits, two watched banks). The second took 99 off, and the limit choice added 96.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents |
|---|---|---|---|---|---|
| 24c2c9b | 2,724 | 898 | 60 | 1,655 | 4,760 |
| 7d05edd | 2,984 | 928 | 60 | 1,816 | 5,080 |
| b97aef4 | 2,841 | 950 | 60 | 1,885 | 4,981 |
| 2576e4f | 2,941 | 950 | 60 | 1,920 | 5,081 |

### Not run

Hold is not analysed by nextpnr-ecp5. Seed 3 was run only for 24c2c9b, 2576e4f and the second variant not kept,
and seed 4 was not run. The whole image was neither synthesized, packed nor placed, so the effect on clk_eng in
the image and on its fill is not known. The channel engine was not timed as one unit, and the pipeline model was
not run again.

## Merged Rework

The three reworks above were merged at commit fb2cb0a, and the issue path and the timing checker were placed
again out of context with the commands of those sections (OUT=build/ooc/issue14_sN and build/ooc/tc15_sN).
Failing endpoints are counted by scripts/endpoint_slack.py at 120 MHz after its carry correction (983801e).

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| issue path, 24c2c9b | 11,292 | 1,562 | 180 | 6,960 | 15,136 | 85.4 | 86.5 | 83.5 |
| issue path, fb2cb0a | 11,784 | 1,616 | 188 | 7,335 | 15,768 | 97.9 | 96.5 | 102.3 |
| timing checker alone, fb2cb0a | 2,941 | 950 | 60 | 1,920 | 5,081 | 124.4 | 125.8 | not run |

At fb2cb0a 687, 547 and 540 of the issue path's 15,854 endpoints miss 120 MHz on seeds 1 to 3, against
about 1,800 at 24c2c9b. The timing checker alone now passes 120 MHz on both seeds, where a9e7226 reached
115.3 and 121.9 MHz. The issue path still misses it by 15 % to 20 %.

```
ERROR: Max frequency for clock 'clk_eng': 97.85 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk_eng': 96.54 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk_eng': 102.29 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'clk': 124.35 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 125.79 MHz (PASS at 120.00 MHz)
```

The commits after fb2cb0a (registered flush and issue enable, round robin by find-first) were not placed out
of context.

## Main Line at 7221934

The issue path of commit 7221934, whose RTL is that of 0e7bf5c (registered flush and issue enable, round robin
by find-first searches), was placed out of context on seeds 1 to 3 with the command of section Table and Retry
Paths (OUT=build/ooc/issue17_sN).

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| issue path, fb2cb0a | 11,784 | 1,616 | 188 | 7,335 | 15,768 | 97.9 | 96.5 | 102.3 |
| issue path, 7221934 | 11,696 | 1,612 | 188 | 7,333 | 15,672 | 93.2 | 100.4 | 94.5 |

578, 520 and 438 of the 15,853 endpoints miss 120 MHz, against 540 to 687 at fb2cb0a. The registered flush and
round robin removed their own groups, but the worst paths stayed in the scheduler's placement (slot_fits from
slot_time, -2.4 ns; the timing checker's bank flags from the step decodes, -1.7 to -2.0 ns), in the in-flight
table's order RAM reads, and in retry control's younger-write flag behind the address match.

```
clk_eng                                        93.2       120.0  FAIL
clk_eng                                       100.4       120.0  FAIL
clk_eng                                        94.5       120.0  FAIL
```

### Registered receive fit, not kept

The calendar's receive fit (rx_fits) was computed a cycle ahead from the free slot, the floor and the booked
slot, with the booking selecting last, to take its subtraction out of the scheduler's slot fits. The issue
tests and the read, write and mix rate tests gave the same figures as before, and its simulation check failed
on top/read_rate when the spare slot was dropped from the booked value. Out of context it was slower, at 77.3
and 79.4 MHz on seeds 1 and 2 with 531 and 700 endpoints failing. Its worst paths ran from place_write to
plain_ok and column_ok (-4.6 and -2.6 ns on seed 1), and their cause was not traced. It was not merged.

## Registered Acceptance

In run 16 of the whole image the worst clk_eng path on every seed ran from retry control's replay flag through
the scheduler's acceptance to a thread queue's enables, and the same acceptance fed the check path's bus
capture. req_ready, the issue event (issue_valid, issue_evt) and the data bus direction (accepted,
accepted_write) now leave flops beside the scheduler. The issue event's fields are selected by the replay
commit, and the candidate's fields load in every cycle without a candidate, so the acceptance drives neither
of them. The issue path was placed out of context on seeds 1 to 3 and the pattern thread on seed 1, with the
commands below.

```
engine="rtl/gte_pkg.sv rtl/engine/issue_pkg.sv $(echo rtl/cdc/*.sv) $(ls rtl/engine/*.sv | grep -v issue_pkg | tr '\n' ' ')"
OUT=build/ooc/NAME SEED=N bash flow/ooc.sh issue_path "clk_eng=120" $engine
OUT=build/ooc/NAME SEED=1 bash flow/ooc.sh pattern_thread "clk=120" $engine
python3 scripts/endpoint_slack.py build/ooc/NAME/routed.json build/ooc/NAME/report.json \
    build/ooc/NAME/delays.tsv clk_eng 8.333 build/ooc/NAME/slack.txt
```

The issue path runs are given in the following table. Sizes are those of `synth_ecp5 -nowidelut`, every
netlist has 188 DPR16X4 and 11 DP16KD, LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4, and Fmax is in
MHz with the failing endpoints of 120 MHz in parentheses. Seeds 2 and 3 of the first row are those of section
Main Line at 7221934, whose RTL is the same. Seed 1 was placed again at 3bd2c52 and gave the same figures.

| Commit | Change | LUT4 | CCU2C | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| 3bd2c52 | start (RTL of 0e7bf5c) | 11,696 | 1,612 | 7,333 | 15,672 | 93.2 (578) | 100.4 (520) | 94.5 (438) |
| 3ed6e0a | req_ready, issue event and bus direction registered, thread queue hold | 11,699 | 1,617 | 7,380 | 15,685 | 102.9 (302) | 102.0 (541) | 100.5 (362) |
| 64f307b | issue event fields selected by the replay commit | 11,719 | 1,620 | 7,379 | 15,711 | 101.8 (591) | 100.2 (342) | 103.3 (224) |
| a1a7990 | candidate fields load without the acceptance | 11,723 | 1,615 | 7,379 | 15,705 | 101.7 (298) | 95.4 (381) | 99.6 (232) |

```
ERROR: Max frequency for clock 'clk_eng': 93.22 MHz (FAIL at 120.00 MHz)      3bd2c52, seed 1
ERROR: Max frequency for clock 'clk_eng': 101.73 MHz (FAIL at 120.00 MHz)     a1a7990, seed 1
ERROR: Max frequency for clock 'clk_eng': 95.38 MHz (FAIL at 120.00 MHz)      a1a7990, seed 2
ERROR: Max frequency for clock 'clk_eng': 99.56 MHz (FAIL at 120.00 MHz)      a1a7990, seed 3
```

The pattern thread runs are given in the following table, in the same units. Both pass with no failing
endpoint.

| Commit | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 |
|---|---|---|---|---|---|---|
| 3bd2c52 | 935 | 94 | 45 | 1,066 | 1,303 | 140.4 |
| a1a7990 | 920 | 94 | 45 | 1,067 | 1,288 | 137.8 |

The acceptance's groups among the failing endpoints of the issue path are given in the following table, as
count and worst slack in ns. The failing list of seeds 2 and 3 at the start was not kept, so only seed 1 is
compared there.

| Group | 3bd2c52, seed 1 | 64f307b, seeds 1 / 2 / 3 | a1a7990, seeds 1 / 2 / 3 |
|---|---|---|---|
| candidate fields (cand_thread, cand_req) | 28, -0.87 | 29 / 29 / 29, -0.62 / -0.55 / -0.62 | 0 / 0 / 0 |
| candidate valid flag | 0 | 0 / 0 / 0 | 0 / 0 / 1, - / - / -0.02 |
| data bus direction (accepted_write) | 1, -0.19 | 0 / 0 / 0 | 0 / 0 / 0 |

### Cause and Fix

The acceptance is decided from the hold terms of the scheduler, the in-flight table and retry control, and
before this change it was also req_ready, the issue event and the enable of the candidate register. In the
whole image the threads and the check path's capture flops are spread over the channel, so the acceptance
reached them through two long routes in the cycle of its decision. With the registers, the thread pops the
burst in the cycle after the acceptance, the check path sees the issue event in that cycle, and the data words
follow in the four cycles after it, so the check path's bookkeeping is unchanged relative to the event. A
thread still shows the request it had offered in that cycle, so the round robin leaves out the thread whose
ready is set, and its simulation check uses the same offers. The thread offers its next request in the cycle of
its last word read, so a thread is still taken at most every four cycles and the scheduler sees the next
request in the same cycle as before.

A thread flush in the cycle of an acceptance would have freed the head slot before the ready arrived, and the
in-flight entry and the issue event would then have stood for a burst whose data never come. The thread queue
now keeps that slot for one cycle without offering it, drains it when the ready comes and frees it otherwise.
A replay attempt's issue event is one cycle later as well, and nothing is accepted in the cycle of a replay
commit, so the events keep their order. A channel flush in the cycle of an issue event does not cancel it, and
the check path's own flush in that cycle discards the capture that it would start, as it discarded one a cycle
old before. The EDC loop and the issue-to-pin latency do not pass through the acceptance.

Out of context the threads and the check path are not in the netlist, so the routes that cost most in the
whole image are not seen here. What is seen is that the candidate group left the failing list, and that the
registers cost 46 flip-flops and 33 LUT4 equivalents. Fmax rose on seeds 1 and 3 at every commit (by 8.5 to
9.7 and 5.1 to 8.8 MHz) and fell on seed 2 at a1a7990 (95.4 against 100.4). The three commits differ by up to
6.6 MHz on one seed, so the last two changes show no gain beyond the seed spread. The worst groups left are the
timing checker's window flags from the step decodes (ahead_four, end_short, -1.1 to -2.2 ns), the scheduler's
slot fits and the in-flight table's order RAM reads and group mask.

### Checks

A simulation assertion in the thread queue reports a req_ready that does not follow an offer or a kept slot of
the cycle before. It stopped unit/thread_rate and unit/thread_random when the testbench's scheduler stand-in
was planted to raise req_ready without an offer. The round robin's assertion stopped unit/issue_traffic and
unit/issue_stop when the pick was planted to use the unmasked offers. A new assertion reports an acceptance in
the cycle of a replay commit. Removing the commit term from the acceptance passed five issue tests, because a
pending replay request blocks the same cycles, so the assertion was seen failing on unit/issue_traffic with the
field select planted to take every column commit. With the thread queue's hold removed, unit/thread_hold and
unit/thread_flush failed, and top/thread_stop_accept failed four checks in every round (offers after the flush,
BURSTS, ISSUED and WRITE_FRAMES). Each fault was planted in a scratch copy.

### Tests and Rates

`python3 scripts/run_tests.py --jobs 6` at 820abb6 (RTL of a1a7990) ended with `105 passed, 2 failed`, the two
being the listed top/mix_rate and mutant/M001. The two new checks are unit/thread_hold and top/thread_stop_accept.
The rate tests place every burst in the same slots as before, because a thread is still offered and accepted
in the same cycles. Their figures are given in the following table, in M bursts/s for channels 0 and 1.

| Test | 3bd2c52 | 820abb6 |
|---|---|---|
| mix_rate (listed miss) | 13.37 / 13.33 | 13.37 / 13.33 |
| read_rate | 11.20 / 11.19 | 11.20 / 11.19 |
| write_rate | 10.73 / 10.62 | 10.73 / 10.62 |
| write_verify_rate | 11.18 | 11.18 |

Write data now reach the replay buffer one cycle later relative to the acceptance, which takes a cycle from
the margin of a write placed at K_MIN. top/control was run on both commits with its K of 20 slots changed to 12, in
a scratch copy, and passed on both with no underrun.

### Not run

The whole image was not placed and routed, so the effect on the routes between the scheduler, the threads and
the check path, the cause of this change, is not measured. The issue path was not placed on a fourth seed, and
the timing checker and the check path were not placed again. The protocol models were not changed or run, and
hold was not analysed.

## Placement and Table Paths

The issue path of 3bd2c52, whose RTL is that of 0e7bf5c, was placed again out of context on seeds 1 and 2 and gave
the figures of section Main Line at 7221934 to the last digit. Eight changes were then made to the scheduler's
placement, the calendar, the in-flight table and the replay buffer, each for a group of the routed endpoint
report, and timed in five runs. Seven were kept. The issue path now reaches 106.4 and 98.8 MHz on seeds 1 and 2,
against 93.2 and 100.4 MHz, with 204 and 312 failing endpoints against 578 and 520, and it is 107 LUT4 equivalents
smaller. The target of 120 MHz is still missed.

Every run used the commands below, each seed synthesized on its own. Endpoints were grouped by the source line
of their end and start flip-flops, taken from each cell's src attribute in the routed netlist, because the
names that the endpoint report derives from nets often name a signal of another module.

```
engine="rtl/gte_pkg.sv rtl/engine/issue_pkg.sv $(echo rtl/cdc/*.sv) $(ls rtl/engine/*.sv | grep -v issue_pkg)"
OUT=build/ooc/NAME SEED=N bash flow/ooc.sh issue_path "clk_eng=120" $engine
python3 scripts/endpoint_slack.py build/ooc/NAME/routed.json build/ooc/NAME/report.json \
    build/ooc/NAME/delays.tsv clk_eng 8.333 build/ooc/NAME/slack.txt
```

The runs are given in the following table. Sizes are those of the issue path's `synth_ecp5 -nowidelut`, every
netlist has 11 DP16KD, LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4, Fmax is in MHz, and the endpoint
report agreed with nextpnr's worst path to the picosecond on every run.

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 | Failing, seeds 1 and 2 |
|---|---|---|---|---|---|---|---|---|---|
| 3bd2c52 | start | 11,696 | 1,612 | 188 | 7,333 | 15,672 | 93.2 | 100.4 | 578, 520 |
| aa39e2a | group-run flag registered with the step (9e9858b), younger-write flag from the match of the cycle before (d34de81), calendar fetch outcomes formed before the advance | 11,766 | 1,625 | 188 | 7,400 | 15,768 | 97.7 | 98.9 | 332, 427 |
| 163814e | in-flight block RAMs marked no_rw_check | 11,484 | 1,618 | 188 | 7,246 | 15,472 | 100.0 | 100.0 | 208, 301 |
| 8e1a9ce | head candidates' latest and queued flags, retry counts written a cycle late | 11,564 | 1,623 | 192 | 7,257 | 15,578 | 99.0 | 103.0 | 462, 262 |
| 4efb613 | completion flag of an allocated index cleared a cycle late | 11,567 | 1,615 | 192 | 7,264 | 15,565 | 106.4 | 98.8 | 204, 312 |
| 35dafc9, not kept | receive end less the horizon registered with the end | 11,574 | 1,636 | 192 | 7,315 | 15,614 | 93.3 | 96.0 | 253, 297 |

The kept netlist (4efb613, whose logic is that of the branch tip) was also placed on seed 3, where it reached
98.7 MHz with 193 failing endpoints, against 94.5 MHz and 438 endpoints for the same RTL as 3bd2c52 in section
Main Line at 7221934 (that seed was not placed again here). The branch tip, 8e4545d, synthesized to the same
cell counts and placed at 106.4 MHz on seed 1 again. The kept netlist reports:

```
Info:      Total DFFs:      7264/83640     8%
ERROR: Max frequency for clock 'clk_eng': 106.36 MHz (FAIL at 120.00 MHz)
seed 2  ERROR: Max frequency for clock 'clk_eng': 98.76 MHz (FAIL at 120.00 MHz)
seed 3  ERROR: Max frequency for clock 'clk_eng': 98.70 MHz (FAIL at 120.00 MHz)
```

The failing endpoints are given by group in the following table, as count and worst slack in ns on seeds 1 and
2. Groups are named by the flops they end in and, where it matters, start from.

| Group | 3bd2c52 | 4efb613 |
|---|---|---|
| scheduler's prepared slot fits | 11 / 10, -2.39 / -1.56 | 5 / 5, -1.00 / -1.79 |
| scheduler's step registers from the queue head (open-row hit) | 10 / 6, -1.71 / -0.47 | 9 / 0, -0.79 / - |
| scheduler's step registers from other starts | 7 / 85, -0.58 / -0.76 | 14 / 28, -0.75 / -1.56 |
| checker's span sums and offered spans from the step or member registers | 98 / 104, -0.95 / -1.37 | 0 / 7, - / -0.21 |
| checker's results from the commit registers | 43 / 35, -1.11 / -0.77 | 28 / 32, -0.75 / -0.85 |
| checker's first stage and group RAMs | 40 / 22, -0.75 / -0.34 | 0 / 80, - / -0.91 |
| checker's epoch flags and ACT history from the window registers | 3 / 2, -0.37 / -0.24 | 56 / 4, -1.07 / -0.38 |
| in-flight entry flags | 128 / 106, -1.37 / -1.02 | 32 / 72, -0.65 / -1.07 |
| in-flight lookup select registers | 2 / 2, -0.64 / -1.11 | 2 / 1, -0.68 / -0.07 |
| retry count RAM writes from the verdict | 112 / 4, -0.74 / -0.01 | 0 / 4, - / -0.11 |
| replay buffer completion flags | 43 / 56, -0.64 / -1.54 | 0 / 0 |
| calendar index after the fetch pointer | 12 / 0, -1.60 / - | 0 / 0 |
| in-flight block RAM reads and writes | 9 / 8, -1.65 / -0.93 | 16 / 8, -0.97 / -1.65 |
| acceptance registers (candidate and queue) | 29 / 50, -0.87 / -0.99 | 0 / 1, - / -0.03 |
| other | 31 / 30, -0.49 / -1.63 | 42 / 70, -0.86 / -0.66 |
| total | 578 / 520 | 204 / 312 |

### Cause and Fix

The timing checker's span sums (98 and 104 endpoints) started at the scheduler's step register. The offered
command was chosen by a compare of the step with the group run, three LUTs deep, before the checker's span
select and its 14-bit sums. Whether the step is a group run is now a flop, set with the step from the placement
alone, because an idle step never enters the run. The offered command, the offered bank and the run placement
read it, and the group left both seeds but for 7 endpoints at -0.21 ns.

The in-flight table's younger-write flags were enabled through the lookup match, whose key can be the
verdict's address, so the verdict led a 26-bit compare into 64 flag enables (-1.37 ns). A candidate is looked up
in the cycle before its acceptance as well, because the hazard is known only after two clean lookups, so the
flag is now set from the match of that cycle, registered with the entries' write flags. What is left of the
entry group is the queued flags behind the requeue of a failing write, which must follow the verdict's compare
in its own cycle.

The worst path of seed 1 (-1.65 ns) and several near it ran from an order RAM output into a flop that Yosys
added in front of another block RAM. Every block RAM of the table is read through a register while its write
port runs in the same cycle, so synthesis emulated old data on an address collision with a compare of the read
and write addresses, and the read address came from the order RAM. No such read is used when it meets a write:
the order and member-list reads are replaced by the copies of their writes, the scanned fields are never
written during a scan, and a head read at a freshly allocated index is not matched. The RAMs now carry
no_rw_check, which removed the compares, 189 LUT4 and 166 flip-flops in the table alone.

Whether the oldest attempt is its burst's latest and whether it is queued were read at the selected head index,
so the pop of the cycle before chose the index in front of a 64-way read of the queued flags and of the attempt
parity in distributed RAM (-1.90 ns into the lookup select on seed 1 of aa39e2a). Both flags are now read at
both head candidates and the pop selects last, with a one-bit copy of the attempt parity for the second read.
The retry counts were written at the verdict's index in the decision cycle (112 RAM inputs on seed 1). They are
written a cycle later from registers, and a read of the head's count in that cycle takes the held value.

The replay buffer cleared the completion flag of an allocated index in the acceptance cycle, so the acceptance
reached 64 flags (-1.54 ns on seed 2). The flag is now cleared a cycle later from registers. The index is
neither booked, fetched nor written in that cycle, which a simulation check confirms, so the late clear is never
seen. The calendar's index after the fetch pointer and the readiness of the next fetch were selected behind the
fetch's advance, and both are now formed for each outcome with the advance selecting last.

Registering the receive end less the horizon with the end, so that each receive fit would be one subtraction,
put the limit's subtraction behind the end's own next-value chain. That chain failed by 2.4 and 2.1 ns on
42 and 38 endpoints, and the change was reverted (3e85d10).

The worst paths of the kept netlist are the checker's ACT history and epoch flags from the window registers on
seed 1 (-1.07 ns), which a registered epoch turn would remove, and the prepared slot fits from the receive fit
on seed 2 (-1.79 ns). The scheduler's step registers, the checker's first stage and results, the queued flags
behind the requeue and the member list's block RAM write behind the scan still fail by up to 1.65 ns. The acceptance group fell from 29 and 50 endpoints to 0 and 1, and
the checker's first stage (seed 2) and epoch flags (seed 1) rose, with no change to that logic, so those moves
come from the placement.

### Checks

Each value that is now registered or selected differently has a simulation check against the value computed
the old way, and each check was seen to stop the tests given in the following table on a fault planted in a
copy of the tree, which was then removed.

| Check | Fault planted | Tests that stopped |
|---|---|---|
| group-run flag against the step | flag not held while the run waits | unit/issue_write_group |
| registered reads behind the candidate against its match at the acceptance | write flags of the entries left out | unit/issue_clock_reset, issue_stop, issue_timeout, issue_traffic, issue_write_group |
| index after the fetch pointer against the reservation (existing) | booking left out of the held outcome | unit/issue_calendar, unit/issue_traffic |
| readiness chosen by the advance against the readiness of the next index | booking left out of the held outcome | unit/issue_calendar, unit/issue_traffic |
| head candidates' flags against the flags at the head index | candidates swapped | unit/issue_same_cycle |
| retry count behind the delayed write against the count | acceptance writing the requeue value | unit/issue_read_retry, issue_retry_limit, issue_superseded, issue_traffic, issue_write_group |
| completion flags against those cleared at the allocation | cleared index one high | unit/issue_traffic |
| receive fit from the registered limit (not kept) | horizon sum one low | unit/issue_calendar, unit/issue_traffic |

Two faults stopped no test. The latest flag taken from the first head candidate alone is equivalent in the 14
unit tests, because no result is matched right after a pop while the two candidates' flags differ, and removing
the bypass of the retry counts is too, because no test reads the head's count in the cycle after its write. The
check that no matched head reads an address in the cycle of its entry's allocation first covered every valid
head and stopped unit/issue_stop, at a stale head index read in the cycle after the first placement into an
empty issue-order queue and never matched. It was narrowed to matched heads, and no fault was planted for the
narrowed form.

### Tests and Size

The 14 unit/issue tests passed at every kept commit and with the variant not kept. The rate tests were run on
3bd2c52 and on 4efb613 and gave the same figures, as the following table shows.

| Test | 3bd2c52 | 4efb613 |
|---|---|---|
| write_rate, channels 0 and 1 | 10.73 and 10.62 M bursts/s (5,965 and 6,025 slots) | 10.73 and 10.62 M bursts/s (5,965 and 6,025 slots) |
| read_rate, channels 0 and 1 | 11.20 and 11.19 M bursts/s (5,714 and 5,719 slots) | 11.20 and 11.19 M bursts/s (5,714 and 5,719 slots) |
| write_verify_rate | 11.18 M bursts/s | 11.18 M bursts/s |
| mix_rate, channels 0 and 1 (fails, listed) | 13.37 and 13.33 M bursts/s (4,788 and 4,802 slots) | 13.37 and 13.33 M bursts/s (4,788 and 4,802 slots) |

The full suite (`python3 scripts/run_tests.py --jobs 6`) at b4d878b, whose RTL is that of 4efb613, ended with
`103 passed, 2 failed`, both failures the listed mix_rate and M001, with the rates of the table above. Lint, the
four-state run and both netlist smoke tests passed.

The issue path shrinks from 15,672 to 15,565 LUT4 equivalents and from 7,333 to 7,264 flip-flops. The group-run
flag, the younger-write register and the calendar outcomes added 96, the no_rw_check attribute took 296 off, the
head candidates and the late retry write added 106, and the late flag clear took 13 off. The whole image,
synthesized and packed by check/synth_pack in that full suite, needs 76,143 logic cells (91.0 %) and 44,460
flip-flops, against 76,283 and 44,626 at 0e7bf5c (Whole Image, Place and Route, run 16):

```
DP16KD              77 /     208   37.0 %
TRELLIS_FF       44460 /   83640   53.2 %
TRELLIS_COMB     76143 /   83640   91.0 %
```

### Not run

Hold is not analysed by nextpnr-ecp5. Seed 3 was run for the kept netlist only and seed 4 not at all, and the
whole image was synthesized and packed but not placed, so the effect on clk_eng in the image is not known. The
timing checker was not changed and was not placed alone. The variant not kept was not run at the top level. The
channel engine was not timed as one unit, and the pipeline model was not run again.

## Merged Tree at bac580e

The registered acceptance and the table and placement changes were timed apart, each on its own branch. The
tree that holds both (bac580e) was placed out of context on seeds 1 and 2 with the commands of section
Placement and Table Paths (OUT=build/ooc/issue_mN).

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| issue path, 7221934 | 11,696 | 1,612 | 188 | 7,333 | 15,672 | 93.2 (578) | 100.4 (520) |
| registered acceptance, a1a7990 | | | | | | 101.7 (298) | 95.4 (381) |
| table and placement paths, 4efb613 | | | | | 15,565 | 106.4 (204) | 98.8 (312) |
| both, bac580e | 11,603 | 1,613 | 192 | 7,309 | 15,597 | 98.6 (287) | 98.0 (222) |

Fmax is in MHz with the endpoints failing 120 MHz in parentheses. The two changes together fail fewer endpoints
than either start, but the worst path stays between 98 and 106 MHz, and the target of 120 MHz is still missed.
The worst groups are now a replay buffer read into the in-flight table's placed_valid (-1.8 ns), slot_fits and
slot_time behind placed_valid and the calendar's data end, retry control's younger-write flag behind the list
entry and the lookup, and the timing checker's group RAM writes behind watch_bank.

```
seed 1:  -1.809  inflight_table.placed_valid  <-  retry_control.replays.0.0_DO
         -1.640  issue_scheduler.slot_fits  <-  issue_scheduler.slot_time
seed 2:  -1.870  inflight_table.placed_valid  <-  retry_control.replays.0.0_DO
         -1.082  issue_scheduler.start_act_ok  <-  issue_scheduler.place_op   (12 endpoints)
```

Seed 3 was not run on this tree.

## Replay Record and Table Enables

The issue path was placed out of context on seeds 1 to 3 before and after a rework of the in-flight table
and retry control, aimed at the groups that the net names of the endpoint report gave as the replay record
read into placed_valid, the younger-write flag behind the lookup, the group mask enables and the head write
flags. The commands are those of section Registered Acceptance, each netlist synthesized on its own. Failing
endpoints were then grouped by the source line of their end and start flops, from each cell's src attribute,
and the worst path of each group was traced cell by cell.

### Cause

The net names misled on the two largest groups. The worst path of the unit, reported as
`inflight_table.placed_valid <- retry_control.replays.0.0_DO`, starts at a flop of the scheduler's command
queue (issue_scheduler, `queue_index`) and ends at its step register, through ten LUTs of the scheduler's
step decode. Its flops carry those names because Yosys named their nets from a chain that begins at the
replay RAM. The replay record is already read into a register (replay_index), and no replay RAM output
reaches a decision, so retry control's replay read was left as it was. The path listing in each
slack.txt is also wrong after its first step, because scripts/endpoint_slack.py looks up the next driver
on the driving cell rather than on the cell just passed. The paths here were traced again from the same
arrival times with that lookup corrected in a scratch copy, and the script itself was not changed. The groups reported as
`retry_control.head_younger_write` and `inflight_table.group_mask` end at the in-flight table's entry flags
(valid, queued and younger_write), 76 and 40 endpoints on seeds 1 and 2. Their paths ran from the lookup key
(the verdict's address, the replay group's address or the select registers) through the key multiplexer,
the pair compares, three LUTs of the entry's AND and two more LUTs of the requeue and the enable into each
queued flag. The head candidates' write flags were read from distributed RAM at an index that leaves the
order RAM late (-1.06 and -0.97 ns).

In run 18 of the whole image, seed 1's worst group in these modules ran from a verdict flop through a 3.6 ns
route to the AND that forms `failing`, and on through the scheduler's scan readiness into its step register
(-1.83 ns, 17 endpoints). Seed 2's ran from the verdict's address through the decided attempt's queued flag
and the retirement, then the index compare of each entry, into the entry flags (-0.55 ns, 10 endpoints).

### Fix

The issue order now stores each attempt's write flag with its index and attempt parity, so the head
candidates' write flags leave the block RAM through the same written-entry select as the index. The
flag is read at the placed index from a distributed RAM when the attempt is written, and the read beside
the head candidates was removed. Each entry's address compare ANDs its pairs four at a time into kept nets,
two LUTs deep. A failing write's group match enters the last LUT in front of each queued flag, with the other
updates formed beside it in kept nets. A free entry is never queued, so the acceptance no longer reaches the
queued flags, and a free entry's younger-write flag is held clear instead of being cleared by the
acceptance. The decided index is registered decoded beside the verdict, so the retirement and the requeue
reach each entry through one AND. Retry control gives `failing` and `failing_write` from flops of their own,
set from the match cycle's terms, so the placer can move them towards the scheduler. No cycle at the ports
moves, and the EDC loop keeps its 7 of 8 cycles.

### Results

The netlists are given in the following table. Sizes are those of `synth_ecp5 -nowidelut`, each netlist has
11 DP16KD, LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4, and Fmax is in MHz with the endpoints failing
120 MHz in parentheses. The branch tip 43547fc has the RTL of 39296cd.

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| b72b2b9 | start (RTL of bac580e) | 11,603 | 1,613 | 192 | 7,309 | 15,597 | 98.6 (287) | 98.0 (222) | not run |
| c9ebb8b | write flag in the issue order | 11,631 | 1,619 | 188 | 7,309 | 15,621 | 103.9 (305) | not run | not run |
| 39296cd | failing flops (8c9fdf1), entry flags and decoded decided index | 11,662 | 1,624 | 188 | 7,375 | 15,662 | 105.2 (134) | 105.7 (114) | 105.2 (173) |
| 5459983, not kept | queued flags without the retirement's clear | 11,661 | 1,625 | 188 | 7,374 | 15,663 | 99.0 (182) | not run | not run |
| 81f2902, not kept | superseded flag of each head candidate selected in the last LUT | 11,717 | 1,625 | 192 | 7,375 | 15,735 | 100.2 (257) | 102.7 (120) | 101.6 (399) |
| 80c0154, not kept | 5459983 and a member list that starts where the one before ended | 11,670 | 1,628 | 188 | 7,375 | 15,678 | 102.7 (133) | 104.4 (144) | 102.2 (210) |

```
ERROR: Max frequency for clock 'clk_eng': 98.60 MHz (FAIL at 120.00 MHz)     b72b2b9, seed 1
ERROR: Max frequency for clock 'clk_eng': 98.01 MHz (FAIL at 120.00 MHz)     b72b2b9, seed 2
ERROR: Max frequency for clock 'clk_eng': 105.23 MHz (FAIL at 120.00 MHz)    39296cd, seed 1
ERROR: Max frequency for clock 'clk_eng': 105.70 MHz (FAIL at 120.00 MHz)    39296cd, seed 2
ERROR: Max frequency for clock 'clk_eng': 105.19 MHz (FAIL at 120.00 MHz)    39296cd, seed 3
```

The start reproduced the figures of section Merged Tree at bac580e to the last digit. The endpoint report
agreed with nextpnr's worst path to the picosecond on every run. The failing endpoints are given by group in
the following table, as count and worst slack in ns.

| Group | b72b2b9, seeds 1 / 2 | 39296cd, seeds 1 / 2 / 3 |
|---|---|---|
| entry flags behind the lookup, the requeue and the acceptance | 76 / 40, -1.25 / -0.97 | 2 / 5 / 28, -0.22 / -0.19 / -0.40 |
| head candidates' write flags | 2 / 2, -1.06 / -0.97 | 0 / 0 / 0 |
| lookup select, verdict and failing flops from the head index | 3 / 2, -0.84 / -0.70 | 3 / 2 / 2, -1.17 / -0.67 / -0.75 |
| queued flag of the decided attempt from the head index | 1 / 1, -0.54 / -0.10 | 2 / 2 / 2, -0.84 / -0.57 / -0.63 |
| member list byte enables behind the scan | 2 / 6, -0.30 / -0.68 | 6 / 4 / 6, -0.69 / -0.42 / -0.54 |
| order RAM read addresses | 14 / 0, -0.54 / - | 2 / 7 / 3, -0.05 / -0.27 / -0.09 |
| other ends in the table or retry control | 7 / 23, -0.36 / -0.39 | 7 / 4 / 3, -0.29 / -0.20 / -0.17 |
| from the table or retry control into other units | 16 / 5, -0.48 / -0.65 | 3 / 2 / 4, -0.88 / -0.28 / -0.63 |
| scheduler, timing checker and calendar | 166 / 143, -1.81 / -1.87 | 109 / 88 / 125, -0.88 / -1.13 / -1.17 |
| total | 287 / 222 | 134 / 114 / 173 |

The worst path of seed 1 at 39296cd is the new `failing` flop's input, from the head index through the
64-way read of the queued flags and the superseded term (-1.17 ns). Out of context the placer puts that flop
beside the scheduler, its reader, which is the purpose of the change in the whole image, where the clock is
90 MHz. Selecting each head candidate's superseded flag in the last LUT (81f2902) took that group to -0.04 ns
on seed 1, but the scheduler's and timing checker's groups rose with it and Fmax fell on all three seeds, so
it was reverted. Dropping the retirement's clear of the queued flags (5459983) is an equivalent change,
because a queued attempt is never retired, and removed one LUT4, yet seed 1 fell to 99.0 MHz. The member
list change moved the list's write address off the scheduler's group_scan, but the failing inputs of that
block RAM are ADA0 to ADA3, which act as byte enables in its data width, and they follow the write enable
behind the scan's parity compare with try_for_member's output. Both were reverted. Netlists that differ by
one LUT placed 6 MHz apart, so a seed's Fmax is a weak measure of a single change here.

### Checks

Each registered or restructured value has a simulation check against the value computed the old way, and
each check was seen to stop the tests given in the following table on a fault planted in a scratch copy of
the tree at 43547fc, which was then removed.

| Check | Fault planted | Tests that stopped |
|---|---|---|
| head's write flag from the issue order against the flag at its burst's index | write flag stored as 0 | unit/issue_read_retry, issue_traffic |
| registered failure flags against the verdict | failing set also for a superseded result | unit/issue_superseded |
| decoded decided index against the decided index | decoded from the first head candidate alone | unit/issue_same_cycle, issue_traffic |
| live and queued flags against updates by index compare | replay placement not clearing the queued flag | unit/issue_read_retry, issue_superseded, issue_write_group |
| younger-write flag of a live entry against the flag set at its acceptance | flag set at every acceptance | unit/issue_traffic, issue_write_group |
| no free entry queued | queued flag set at the retirement | unit/issue_traffic, issue_write_group |

Holding a free entry's younger-write flag at its old value, rather than clear, passed every unit/issue test
and top/dr1_read_write, top/dr1_write_write_read and top/read_retry, because no test reuses the index of a
read whose flag was set. The write flag check skips the cycle after a placement at the head, in which the
head registers still hold the entry read before it and no result can be matched. The member list check of
80c0154 was seen failing on a list started one entry late, and was reverted with its change.

### Tests and Size

The 17 unit/issue tests passed after each commit. `python3 scripts/run_tests.py --only 'unit/issue|unit/thread|top/' --jobs 4`
ended with `67 passed, 1 failed` at 80c0154 and again at 43547fc, the failure being the listed top/mix_rate.
The rates are given in the following table in M bursts/s for channels 0 and 1, and each run took the same
number of slots as at 3bd2c52.

| Test | 3bd2c52 and 4efb613 | 80c0154 | 43547fc |
|---|---|---|---|
| mix_rate (listed miss) | 13.37 / 13.33 | 13.37 / 13.33 | 13.37 / 13.33 |
| read_rate | 11.20 / 11.19 | 11.20 / 11.19 | 11.20 / 11.19 |
| write_rate | 10.73 / 10.62 | 10.73 / 10.62 | 10.73 / 10.62 |
| write_verify_rate | 11.18 | 11.18 | 11.18 |

The full suite (`python3 scripts/run_tests.py --jobs 6`) at 91f9410, whose RTL is that of 39296cd, ended
with `113 passed, 2 failed`, both failures the listed top/mix_rate and mutant/M001. Lint, the four-state run
and the netlist smoke test passed.

The issue path grows by 65 LUT4 equivalents and 66 flip-flops, from 15,597 to 15,662 and from 7,309 to
7,375. The decoded decided index takes 64 flip-flops, and the write flag in the issue order removed four
DPR16X4. The whole image, synthesized and packed by check/synth_pack in that suite, needs 76,292 logic
cells (91.2 %) and 44,818 flip-flops, against 76,393 and 44,684 at bac580e (Whole Image, Place and Route,
run 18):

```
DP16KD              77 /     208   37.0 %
TRELLIS_FF       44818 /   83640   53.6 %
TRELLIS_COMB     76292 /   83640   91.2 %
```

### Not run

Hold is not analysed by nextpnr-ecp5. The whole image was synthesized and packed but not placed, so the
effect of the failing flops and the decoded decided index on the routes of run 18 is not measured. Seed 4 was not run, c9ebb8b and 5459983 were placed on
seed 1 only, and the timing checker was not placed alone. The protocol models were not run again.

## Scheduler Decision Paths after the Merged Tree

The scheduler's step, slot fit and placement paths of the merged tree were reworked out of context. The queue
head's open-row compare left the step registers, and the slot fit now compares the step's result on both
result ports of the timing checker before the port selects. The issue path places at 103.6, 105.2 and 103.1
MHz on seeds 1 to 3 at b1d5f5f, against 98.6, 98.0 and 99.3 MHz at b72b2b9 (whose RTL is that of bac580e).
The target of 120 MHz is still missed, and more endpoints fail than before (418 to 439 against 222 to 335),
almost all of them the open-row enables behind the placement. The kept changes are all in the scheduler and
add 181 LUT4 equivalents. Every run used the commands below, and the endpoint report agreed with nextpnr's
worst path within 3 % on every run.

```
engine="rtl/gte_pkg.sv rtl/engine/issue_pkg.sv $(echo rtl/cdc/*.sv) $(ls rtl/engine/*.sv | grep -v issue_pkg | tr '\n' ' ')"
OUT=build/ooc/NAME SEED=N bash flow/ooc.sh issue_path "clk_eng=120" $engine
python3 scripts/endpoint_slack.py build/ooc/NAME/routed.json build/ooc/NAME/report.json \
    build/ooc/NAME/delays.tsv clk_eng 8.333 build/ooc/NAME/slack.txt
```

The runs are given in the following table. Sizes are those of the issue path's `synth_ecp5 -nowidelut`, every
netlist has 192 DPR16X4 and 11 DP16KD, LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4, and Fmax is in
MHz with the endpoints failing 120 MHz in parentheses. The rows marked as working tree were run on b72b2b9 with
the change uncommitted.

| Commit | Change | LUT4 | CCU2C | FF | LUT4 equivalents | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| b72b2b9 | start | 11,603 | 1,613 | 7,309 | 15,597 | 98.6 (287) | 98.0 (222) | 99.3 (335) |
| working tree, not kept | open-row flags of the queued bursts with the placement applied | 11,640 | 1,617 | 7,314 | 15,642 | 98.8 (299) | 100.1 (252) | not run |
| working tree, not kept | first form of 9678873 without the scan select; yosys-abc aborted | 12,517 | 1,682 | 7,351 | 16,649 | 92.5 (339) | 90.8 (354) | not run |
| working tree | the same with the scan select, yosys-abc completed | 11,829 | 1,670 | 7,342 | 15,937 | 99.1 (282) | 98.6 (501) | not run |
| 9678873 | the same with the receive fit applied last | 11,817 | 1,665 | 7,341 | 15,915 | 103.1 (187) | 100.8 (384) | 101.4 (192) |
| b1d5f5f | timing checker changes of 9678873 taken back | 11,744 | 1,633 | 7,326 | 15,778 | 103.6 (439) | 105.2 (437) | 103.1 (418) |
| bcd3a69, not kept | open row written whenever an ACT is offered | 11,788 | 1,642 | 7,326 | 15,840 | 99.4 (234) | 98.1 (264) | 100.8 (270) |

The kept netlist reports:

```
ERROR: Max frequency for clock 'clk_eng': 103.63 MHz (FAIL at 120.00 MHz)     b1d5f5f, seed 1
ERROR: Max frequency for clock 'clk_eng': 105.20 MHz (FAIL at 120.00 MHz)     b1d5f5f, seed 2
ERROR: Max frequency for clock 'clk_eng': 103.15 MHz (FAIL at 120.00 MHz)     b1d5f5f, seed 3
Info:      Total DFFs:      7326/83640     8%
```

The failing endpoints of the groups that end in the scheduler or the timing checker are given in the following
table, as count and worst slack in ns on seeds 1, 2 and 3. A group is named by the source lines of its end and
start flops in the routed netlist, because the endpoint report names a flop after a net that it drives.

| Group | b72b2b9 | b1d5f5f |
|---|---|---|
| step and job registers from the queue head | 8, -1.81 / 7, -1.87 / 7, -1.26 | 0 / 0 / 0 |
| slot fits from the checker's results | 6, -1.64 / 0 / 9, -1.37 | 0 / 0 / 3, -1.36 |
| slot fits from the step and job registers | 0 / 6, -1.30 / 2, -1.74 | 2, -1.10 / 8, -1.17 / 0 |
| slot fits from the slot timer (receive fit) | 1, -1.36 / 1, -0.98 / 0 | 0 / 0 / 0 |
| checker results from the commit register | 29, -0.98 / 34, -0.79 / 37, -0.76 | 24, -0.75 / 47, -0.80 / 6, -0.27 |
| checker results from the held placement | 0 / 16, -1.08 / 6, -0.25 | 0 / 10, -0.87 / 2, -0.08 |
| checker first stage from the watched banks | 31, -0.94 / 0 / 66, -1.36 | 62, -0.78 / 1, -0.12 / 20, -0.55 |
| checker first stage from the write registers | 33, -0.72 / 32, -0.53 / 0 | 0 / 0 / 39, -0.62 |
| checker end and reading bases from the prepared command | 20, -0.64 / 19, -0.69 / 0 | 23, -0.92 / 10, -0.24 / 1, -0.31 |
| step and job enables from the calendar's data slots | 26, -0.58 / 0 / 28, -0.39 | 226, -1.12 / 233, -1.03 / 195, -0.87 |

### Cause and Fix

The worst path on seeds 1 and 2 ran from the queue head through the 16-way read of the open rows, the 14-bit
row compare and the burst decode into the step registers (-1.8 ns). Whether the bank of the candidate and of
each queued burst is open, and open at its row, is now held in flops. The candidate reads the open rows in
the cycle after it loads, which is early enough because a candidate waits at least two cycles for its hazard
lookups. The queued flags leave out the command in the commit register and apply it from flops as they move.
A first form applied the placement itself to the flags, and the placement then led the queue registers
(-1.44 ns on seed 1), so it was not kept. The head is taken only in an idle step, which never follows the
commit of an ACT or a PRE, so the head's flags are used with only a PREA or REFab of the commit register
applied.

The slot fits ran from the checker's result registers through the select of the step's result by command
kind and result port, a 7-bit compare and two more LUT levels (-1.3 to -1.7 ns). The result is now selected on
both ports, each is compared whole with a bound chosen by the rule from flops (the slot's last tCK, registered,
or a group start's slot time), and the port of the job's bank selects after the compares. The receive fit,
which follows the calendar's 16-bit subtraction and signed compare, is applied at the last LUT. Both fit groups
from the results and from the slot timer are gone on seeds 1 and 2, and the fit now fails from the step
registers by up to 1.17 ns.

Retry control's failing flag reached the step decode through four LUT levels of the idle choice in run 18 of
the whole image (-0.45 ns on seed 2). The start of a replay group scan is now formed as an outcome of its own
and is selected by the failing flag with only the placement behind it. This path does not fail out of context,
so the change is not measured here.

The timing checker's first stage selected the write registers of a bank written in the same cycle in front of
each reading. Forming the readings from the RAM and from the write registers and letting the bypass select
last removed both first-stage groups on seeds 1 and 2 (9678873), but it added 113 LUT4 equivalents to the
checker. The next window's tCK count registered for the end bases and the ACT result of a placement chosen from
flops added 44 more without a measured gain, since the base and result groups still failed at 9678873. These
three changes were taken back (b1d5f5f) to stay near the area allowance of the issue path, and the checker is
unchanged. Registering the prepared command's spans for the end bases was tried as well. It needs the offered
command one cycle earlier at the checker, and the testbench of the timing checker offers for one cycle only.
Holding its offers for two cycles made the unchanged checker fail one of its checks ("tFAW: OP_ACT bank 13
earliest 13, expected 10"), so that change was not run further and the cause of that failure was not found.

At b1d5f5f the open rows' 224 enables behind the placement are the largest group (195 to 233 endpoints, up to
-1.12 ns). An ACT goes only to a closed bank and is still offered with the same row in the cycle after its
placement, so writing its row whenever it is offered takes the placement out of those enables. That change
(bcd3a69) removed the group and lowered the failing endpoints to 234, 264 and 270 on seeds 1 to 3, but the
issue path placed at 99.4, 98.1 and 100.8 MHz, with the receive fit failing by 1.86 ns on seed 2, so it was
taken back (ae35b58).

### Checks

Each new register has a simulation check against the value computed the earlier way, and the fit is compared
with the fit of the job's port formed as before. Each check was seen to fail on a fault planted in a copy of
the tree, as given in the following table, and the copy was then discarded.

| Check | Fault planted | Tests that stopped |
|---|---|---|
| open-row flags of the queued bursts against the open rows | ACT's row compare left out where the commit is applied | unit/issue_traffic, unit/issue_stop |
| open-row flags of the accepted candidate against the open rows | candidate's hit flag without the row compare | unit/issue_traffic |
| slot fit from both ports against the fit of the job's port | slot's last tCK registered one tCK late | the 7 unit/issue tests run |

Two faults stopped nothing. Leaving a REFab out of the commit applied to the head's flags passed the 17
unit/issue tests and top/smoke and top/latency. It is equivalent, because a REFab is placed only when no bank
is open, after a PREA whose commit has already cleared the flags. Taking a group start's ACT bound from its
column time passed the 17 unit/issue tests and top/read_retry, dr1_read_write and dr1_write_write_read, so no
test places a group start with its ACT at a slot where the two times decide the fit differently.

### Tests and Rates

`python3 scripts/run_tests.py --only 'unit/issue|top/' --jobs 4` on the RTL of b1d5f5f ended with `56 passed,
1 failed`, the failure being the listed top/mix_rate, and the full suite (`python3 scripts/run_tests.py --jobs
6`) on the same RTL ended with `113 passed, 2 failed`, both listed (mix_rate and M001). The 17 unit/issue tests, lint and top/xcheck.icarus
also passed at 9678873 and b1d5f5f. The rate tests place every burst in the same slots as before, because no
visible cycle moved. They were run on b72b2b9 in a copy of the tree and on b1d5f5f, with the figures given in
the following table, in M bursts/s for channels 0 and 1.

| Test | b72b2b9 | b1d5f5f |
|---|---|---|
| mix_rate (listed miss) | 13.37 / 13.33 (4,788 and 4,802 slots) | 13.37 / 13.33 (4,788 and 4,802 slots) |
| read_rate | 11.20 / 11.19 (5,714 and 5,719 slots) | 11.20 / 11.19 (5,714 and 5,719 slots) |
| write_rate | 10.73 / 10.62 (5,965 and 6,025 slots) | 10.73 / 10.62 (5,965 and 6,025 slots) |
| write_verify_rate | 11.18 | 11.18 |

The issue path grows by 181 LUT4 equivalents and 17 flip-flops, from 15,597 to 15,778, all in the scheduler.
The whole image, synthesized and packed by check/synth_pack in the full suite on the RTL of b1d5f5f, needs 466
more logic cells for its two issue paths than in run 18 (76,393 at bac580e):

```
DP16KD              77 /     208   37.0 %
TRELLIS_FF       44722 /   83640   53.5 %
TRELLIS_COMB     76859 /   83640   91.9 %
```

### Not run

Hold is not analysed by nextpnr-ecp5. Seed 4 was not run, seed 3 was not run for the working-tree rows, and the
whole image was synthesized and packed but not placed, so the effect on clk_eng in the image is not known. The scan select was aimed at a path of the whole image and is not measured. The timing checker and
the slot calendar were not placed alone, the channel engine was not timed as one unit, and the pipeline model
was not run again. The calendar's readiness of the next fetch behind the EDC unit's write (run 18) was not
changed, because separating the late completion from the flags needs a port of the replay buffer. The round
robin's pick into the candidate register and the replay flag in front of the acceptance were not changed.

## Merged Tree at 857f402

The tree of whole-image run 21 (857f402) holds the replay record and table enables, the scheduler decision
paths, the thread and EDC completion flops, and the calendar's readiness with the word 4 write compared after the
flag select. The issue path was placed out of context on seeds 1 and 2 with the commands of section Placement
and Table Paths (OUT=build/ooc/issue_r21sN), with eight whole-image jobs on the machine.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| both, bac580e | 11,603 | 1,613 | 192 | 7,309 | 15,597 | 98.6 (287) | 98.0 (222) |
| table enables alone, 39296cd | | | | | 15,662 | 105.2 (134) | 105.7 (114) |
| scheduler decision alone, b1d5f5f | | | | | 15,778 | 103.6 (439) | 105.2 (437) |
| merged, 857f402 | 11,706 | 1,644 | 188 | 7,392 | 15,746 | 106.3 (158) | 105.6 (183) |

Fmax is in MHz with the endpoints failing 120 MHz in parentheses. The merged tree is the fastest of the main
line on both seeds, and 120 MHz is still missed by about 1.1 ns. The worst groups are the slot fit behind the
calendar's data end (-1.08 and -1.13 ns), the scheduler's idle_decode and slot_time behind the step decode and
the replay placement (-0.6 to -0.95 ns), the timing checker's first-stage RAMs behind watch_bank (-0.58 to
-0.80 ns), and the member list behind the scan (-0.8 to -0.95 ns).

```
seed 1:  -1.078  issue_scheduler.slot_fits  <-  issue_scheduler.slot_calendar.data_end_next
         -0.966  retry_control.head_younger_write  <-  inflight_table.head_index_at[0]
seed 2:  -1.134  issue_scheduler.slot_fits  <-  issue_scheduler.slot_calendar.data_end_next
   16    -0.954  issue_scheduler.idle_decode  <-  issue_scheduler.step_decode
```

Seed 3 was not run on this tree.

## Main Line at a070e43

The main line at a070e43 holds the timing checker corners, the scan done flag without the scan start, the
calendar's word 4 compare against each candidate index and the group lookup select formed in the in-flight
table (whole-image runs 24 and 26). The issue path was placed out of context on seeds 1 and 2 with
`OUT=build/ooc_head/issue_path.seedN SEED=N bash flow/ooc.sh issue_path "clk_eng=120"` and the engine files of
flow/ooc_all.sh, with two whole-image runs on the machine.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| merged, 857f402 | 11,706 | 1,644 | 188 | 7,392 | 15,746 | 106.3 (158) | 105.6 (183) |
| 2bae31b, scan group bit registered | | | | | | 80.7 | 86.2 |
| a070e43 | 11,754 | 1,655 | 188 | 7,392 | 15,816 | 103.7 (115) | 104.1 (414) |

At 2bae31b the scanned entry's group bit was registered as the entry loaded, which put the 64-way mask read
behind the issue-order block RAM output (inflight_table.list_put behind order_for_scan, -4.06 ns on seed 1), so
a070e43 reads it after the scan index again. The worst groups at a070e43 are those of 857f402, the slot fit behind
the calendar's data end and the first-stage RAMs of the timing checker:

```
seed 1:  -1.309  issue_scheduler.slot_fits  <-  issue_scheduler.slot_calendar.data_end_next
   22    -0.686  issue_scheduler.timing_checker.rd_group_ram.1.2_DO  <-  issue_scheduler.watch_bank
seed 2:  -1.271  issue_scheduler.slot_fits  <-  issue_scheduler.idle_decode
   10    -1.093  issue_scheduler.timing_checker.end_short  <-  issue_scheduler.step_decode
```

120 MHz is missed by about 1.3 ns on both seeds. Seed 3 was not run.
