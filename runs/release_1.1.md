# Release 1.1 Attempt

`make release` was run once at commit 76c9457, in a fresh clone of the main line with an
empty build folder, on the 15-core machine. Lint, every test, synthesis, the netlist smoke
test, `make long` and coverage passed, but place and route did not finish on any seed
within the session. The run was stopped 1 h 44 min after it began, when place and route
had run for 1 h 29 min. Version 1.1 is therefore
not cut, and version 1.0 (8d3d95a) stays the released image. The steps and their verdicts
are given in the following table.

| Step | Verdict | Seconds | Notes |
|---|---|---|---|
| clean_start | pass | 0 | commit 76c9457, checkout equal to its commit, build folder empty |
| lint | pass | 12 | no Verilator finding in rtl/, slang exit 0 |
| test | pass | 908 | 165 passed, 9 failed, all listed: mutant/M001, M007, M009, top/mix_rate, march_rate, march_rate_ahead, unit/issue_slot_refresh_group, issue_slot_turn, issue_slot_two_slot |
| synth | pass | 0 | up to date from the test step's synthesis |
| netlist_smoke | pass | 569 | build 503 s, run 56 s |
| coverage | pass | 2,071 | 97.9 % of 5,684 lines against 90 %, fail_histogram.sv 153 of 153 |
| long | pass | 2,488 | 4 passed, 1 failed, listed: long/mix_traffic |
| pnr | stopped | | seeds 1 and 4 in the static placer's strict legalisation, seeds 2 and 3 routing, see section 1 |
| pnr_summary, pack, xcheck | not run | | the make run was stopped with place and route |

## 1 Place and Route

Synthesis gave 53,437 LUT4, 6,617 CCU2C, 46,336 FF, 1,351 DPR16X4 and 77 DP16KD, and the
packed design has 78,663 TRELLIS_COMB (94.0 %), 2,069 more than release 1.0 (76,594,
91.6 %). The pins, the pin and I/O lines of constraints/gte_top.lpf, the clock
constraints and the PLL settings are those of 8d3d95a: `git diff --stat 8d3d95a 76c9457
-- constraints/ rtl/clock/ rtl/top/` prints nothing.

Seeds 1 and 4, the committed seed, entered the static placer's strict legalisation of
75,904 cells five minutes after place and route began and were still in it, with no
output, when the run was stopped 1 h 24 min later. Seeds 2 and 3 legalised, and their estimates after
placement are given in the following table, in MHz.

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_eng | 90 | 69.50 | 67.23 |
| clk_tx | 125 | 113.66 | 106.88 |
| clk_sdr | 100 | 119.46 | 118.89 |
| clk_usb | 60 | 118.69 | 133.96 |
| clk_rx, channels A and B | 125 | 137.76, 130.09 | 121.29, 185.22 |

Router1 then left the arcs of the following table, and 49,237 and 47,227 when it was
stopped after 4,149 and 4,169 s. Run 26 routed each seed of the 1.0
netlist in 2,460 to 3,841 s.

| Seed | After 1,000 s | After 2,000 s | After 3,000 s | After 4,000 s |
|---|---|---|---|---|
| 2 | 117,557 | 82,799 | 64,905 | 50,113 |
| 3 | 115,415 | 79,610 | 60,800 | 47,843 |

```
Info: Max frequency for clock                       '$glbnet$clk_eng': 69.50 MHz (FAIL at 90.00 MHz)
Info:     933000 |   ...   |     50113|       ...    4006.00|
```

Closure on the same pins and clocks is lost at this netlist. No seed has a routed
figure, hold, crossing or I/O check, placement picture or bitstream, so none is
committed. The placement was not dumped, so the reports do not show where the congestion
lies. The netlist grew by the two histograms (864 LUT4 equivalents each, runs/histogram.md)
and by 32 LUT4 a channel in read_compare. Both the legaliser that did not finish and the
slow routing follow the fill rising from 91.6 % to 94.0 %, and the histogram is 3.9 times
its bar of 224, so the fix that follows is to bring the histogram towards its bar and
the image back towards the fill at which 1.0 closed, then place again.

## 2 Full-Length Runs

The runs of `make long` gave the figures of the following table.

| Run | Figure | Verdict | Wall time |
|---|---|---|---|
| mix_traffic | 13.149 / 13.144 M bursts/s, 8,192 reads and 8,192 writes a channel, 656 refreshes | miss, listed | 53 s |
| ppm_slow | 100,352 reads a channel at 11.14 M/s, round trip 1,692.7 ns at most | pass | 207 s |
| log_fill | 1,048,576 records, full after 1,677.2 ms, per channel 1,055,399 failing bursts, 1,052,039 and 1,051,294 logged, 3,360 and 4,105 refused | pass | 1,335 s |
| hist_read | 64,000 failing reads a channel, every DQ, DBI and EDC bin 1,024,000 UIs, 11.141 M bursts/s, receive link 98.0 % | pass | 129 s |
| hist_mix | 63,488 failing reads and 63,488 write-EDC frames a channel, DQ and DBI bins 1,015,808, EDC bins 2,031,616, 12.835 / 12.838 M bursts/s | pass | 372 s |

```
figure   channel 0: 64000 read and 0 write-EDC frames failing, DQ and DBI bins 1024000 UIs, EDC bins 1024000 UIs, smallest bin 1024000, 11.141 M bursts/s, receive 98.0 %, transmit 11.2 %
figure   channel 0: 63488 read and 63488 write-EDC frames failing, DQ and DBI bins 1015808 UIs, EDC bins 2031616 UIs, smallest bin 1015808, 12.835 M bursts/s, receive 66.7 %, transmit 59.0 %
```

## 3 Coverage and Netlist

Coverage builds every manifest of tests/top with line coverage, and the top-level tests
cover 5,567 of 5,684 lines of rtl/ (97.9 %), with every line of fail_histogram.sv and
read_compare.sv. The netlist smoke test passed on the synthesized netlist and read the
bins of channel B after its injected failure (DQ5 1, EDC0 7, every other bin 0).

## 4 Not Run or Not Checked

pnr_summary, pack and the four-state run (xcheck) did not run, because the make run was
stopped with place and route. top/xcheck passed in the test step of the same run. `make
model` and `make ooc` are not release steps and were not run.

## 5 Later Place and Route

The same netlist was placed and routed again by `make -j4 pnr` with the routers left to
finish (runs/pnr/whole_image.md, run 29). Seeds 2 and 3 met every clock with clk_eng at
96.90 and 91.73 MHz, and seeds 1 and 4, the committed seed, ended in the static placer's strict legalisation with
the design at its utilisation limit. The committed seed was then changed to 2. No release
run has been made since, so version 1.1 is still not cut.

## Second Attempt at b1aaed8

`make release` was run again at b1aaed8, in a fresh clone with an empty build folder,
after the replay group, return-pair alignment, stray return and slot length mends
(runs/rtl_faults.md). Every step passed except the seed summary, because clk_eng is met on
no seed (runs/pnr/whole_image.md, run 30). Version 1.1 is therefore not cut. The steps and
their verdicts are given in the following table.

| Step | Verdict | Seconds | Notes |
|---|---|---|---|
| clean_start | pass | 0 | |
| lint | pass | 13 | |
| test | pass | 1,054 | 169 passed, 9 failed, all listed |
| synth | pass | 0 | up to date from the test step's synthesis |
| netlist_smoke | pass | 644 | build 557 s, run 78 s |
| long | pass | 2,805 | 4 passed, 1 failed, listed: long/mix_traffic at 13.149 and 13.144 M bursts/s |
| coverage | pass | 2,423 | 97.9 % of 5,741 lines against 90 % |
| pnr | pass | 7,428 | seeds 1 and 3 not placed, seeds 2 and 4 routed |
| pnr_summary | FAIL | 2 | committed seed 2: not met (clk_eng 80.21 MHz); other seeds met: none (seed 4 84.08 MHz) |
| pack | pass | 0 | seed 2's bitstream |
| xcheck | pass | 26 | |

An earlier start at 31ee695 was stopped during place and route, because its test step had
failed on top/xcheck (Icarus could not elaborate a part select of the offset placement) and
on check/io_budget_cases (the receive table of the I/O budget chapter did not match the
script's output). Both were mended in b1aaed8, which changes the written form of the
offset placement and not its logic.

## Third Attempt at ff111fd

ff111fd takes retry control's decision out of the logic in front of the in-flight table's
queued flags and group claim, on which every failing endpoint of the second attempt lay
(runs/pnr/whole_image.md, run 31). `make release` was run at ff111fd in a fresh clone with
an empty build folder. Seeds 1 and 3 meet every clock, but the committed seed 2 and seed 4
could not be legalised, so the seed summary fails and the committed seed has no bitstream.
Version 1.1 is therefore not cut. The steps and their verdicts are given in the following
table.

| Step | Verdict | Seconds | Notes |
|---|---|---|---|
| clean_start | pass | 0 | |
| lint | pass | 13 | |
| test | pass | 1,037 | 169 passed, 9 failed, all listed |
| synth | pass | 0 | up to date from the test step's synthesis |
| netlist_smoke | pass | 830 | build 757 s, run 65 s |
| long | pass | 2,720 | 4 passed, 1 failed, listed: long/mix_traffic at 13.149 and 13.144 M bursts/s |
| coverage | pass | 2,533 | 97.9 % of 5,735 lines against 90 % |
| pnr | pass | 8,773 | seeds 2 and 4 not placed, seeds 1 and 3 routed |
| pnr_summary | FAIL | 2 | committed seed 2: not met; other seeds met: [1, 3] (clk_eng 97.80 and 96.85 MHz) |
| pack | FAIL | 0 | seed 2 has no placement, so no ecppack result |
| xcheck | pass | 26 | |

The CI script ran from a fresh clone at ff111fd beside the release run and gave 169 passed,
9 failed, all listed, in 1,194 s.
