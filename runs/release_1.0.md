# Release 1.0

`make release` was run once at commit 8d3d95a, in a fresh clone of the main line with an
empty build folder, on the 15-core machine with no other job on it. It ran every step of
the release and ended with `release: every step passed` and exit 0 after 2 h 20 min. The
steps and their verdicts from build/release/summary.md are given in the following table.
As in `make test`, a failure listed in tests/known_issues.tsv counts as failed but does not
fail its step, so the notes name the listed misses.

| Step | Verdict | Seconds | Notes |
|---|---|---|---|
| clean_start | pass | 0 | commit 8d3d95a, checkout equal to its commit, build folder empty |
| lint | pass | 10 | no Verilator finding in rtl/, slang exit 0 |
| test | pass | 1,024 | 158 passed, 7 failed, all listed: mutant/M001, top/mix_rate, top/march_rate, top/march_rate_ahead, unit/issue_slot_refresh_group, unit/issue_slot_turn, unit/issue_slot_two_slot |
| synth | pass | 0 | up to date from the test step's synthesis (stamp 72818acfeb05b809) |
| netlist_smoke | pass | 691 | build 575 s, run 106 s |
| long | pass | 2,624 | 2 passed, 1 failed, listed: long/mix_traffic |
| coverage | pass | 1,529 | 97.8 % against 90 %: met |
| pnr | pass | 7,169 | four seeds side by side |
| pnr_summary | pass | 3 | committed seed 4: met; other seeds met: [1, 2] |
| pack | pass | 0 | seed 4 bitstream packed |
| xcheck | pass | 28 | 1 passed, 0 failed |

The netlist smoke test, `make long` and coverage ran beside place and route. They held
the machine for the first 45 minutes of routing, and the seeds routed about a third slower
than in run 26, with the same iterations.

## 1 Place and Route

Synthesis gave the netlist of run 26 (commit a070e43). The tree of 8d3d95a differs from
a070e43 in one moved declaration of retry_control and in scripts and documents. The two
netlists were compared with their source line attributes taken out and are equal, and
every seed placed and routed exactly as in run 26, with the same placer and router
figures and the same checks. The seed 4 placement picture and I/O extract are byte for
byte those of run 26. The routed figures are given in the following table, in MHz unless
marked.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_eng | 90 | 97.30 | 95.90 | 89.48 | 92.30 |
| clk_tx | 125 | 144.22 | 162.92 | 168.01 | 154.66 |
| clk_sdr | 100 | 130.06 | 110.62 | 129.40 | 126.23 |
| clk_usb | 60 | 136.59 | 130.46 | 119.45 | 125.58 |
| clk_rx, channels A and B | 125 | 188.93, 188.36 | 190.66, 181.42 | 175.19, 198.97 | 180.31, 193.80 |
| clk_eng endpoints failing | | 0 | 0 | 1 | 0 |
| Hold worst slack (ns) | | 0.083 | 0.083 | 0.088 | 0.083 |
| Crossings, failing | | 120/0 | 120/0 | 120/0 | 120/0 |
| Router time (s) | | 3,586 | 4,580 | 4,701 | 5,706 |

The committed seed 4 and seeds 1 and 2 meet every clock, with hold passing by the
project's check (the assumed 0.30 ns allowance), all 120 crossings, no negative I/O
margin and the bitstream packed. Seed 3 misses clk_eng by one endpoint at -0.065 ns, the
in-flight table's decided lookup select, and nextpnr exits 1 on it. The packed design
has 76,594 TRELLIS_COMB (91.6 %), 45,340 FF and 77 EBR.

```
| 3 | 1 | yes | 0.088 | 76594 | 45340 | 77 | 1 | hold pass, crossings pass, endpoints pass, I/O budget pass | no |
| 4 | 0 | yes | 0.083 | 76594 | 45340 | 77 | 0 | hold pass, crossings pass, endpoints pass, I/O budget pass | yes |
committed seed 4: met; other seeds met: [1, 2]
```

The seed 4 placement is in pnr/release_1.0_placement.png. The 5th to 95th percentiles of
the tile coordinates of each block, read from the routed netlist of seed 4 with the block
colours of that picture, are given in the following table.

| Block | Cells | X | Y |
|---|---|---|---|
| channel A | 56,212 | 4 to 56 | 6 to 89 |
| channel B | 56,173 | 65 to 122 | 9 to 90 |
| host | 6,994 | 54 to 121 | 2 to 26 |
| clocking and the rest | 4,151 | 8 to 121 | 3 to 89 |

## 2 Full-Length Runs

The runs of `make long` gave the figures of the following table. Each run's C++ was
built at -O2, and the build of the traffic testbench took most of the step's 2,624 s.

| Run | Figure | Bar | Verdict | Wall time |
|---|---|---|---|---|
| mix_traffic | 13.149 / 13.144 M bursts/s over 1,246 us, 8,192 reads and 8,192 writes a channel, transmit link 60.4 %, receive link 68.4 %, 656 refreshes | 17.28 M bursts/s | miss, listed | 70 s |
| ppm_slow | 100,352 reads a channel at 11.14 M/s, receive link 98.0 %, round trip 1,692.4 / 1,692.3 ns at the start, 1,692.0 / 1,691.9 ns at the end, 1,692.7 ns at most | end at most start + 8 ns, all below 1,700 ns | pass | 253 s |
| log_fill | 1,048,576 records, full after 1,677.2 ms, writes 1.2500 M records/s, host drain 39.99 MB/s; per channel 1,055,399 failing bursts, 1,052,039 and 1,051,294 logged, 3,360 and 4,105 refused, none lost or dropped | logged + refused + lost + dropped equal to failing bursts, LOG_COUNT at the capacity and never above it | pass | 1,543 s |

```
figure   channel 0: 13.149 M bursts/s over 1246.0 us, 8192 reads, 8192 writes, transmit 60.4 %, receive 68.4 %, 656 refreshes
figure   capacity 1048576, LOG_COUNT peak 1048576, full after 1677.162 ms, first refusal after 1677.162 ms, writes 1.2500 M records/s, host drain 39.99 MB/s
```

## 3 Coverage, Four-State Run and Netlist

Coverage builds every manifest of tests/top with line coverage. The top-level tests
cover 5,410 of 5,533 lines of rtl/ (97.8 %). Of the 41 runs, mix_rate, march_rate and
march_rate_ahead fail on rate as listed, and their lines are counted. The largest
uncovered regions are crc8_lane.sv lines 24 to 56 (25 lines, functions evaluated only for
constants) and channel_ctrl.sv lines 184 to 204 (21 lines).

top/xcheck passed under Icarus in 28 s. Every PLL locked and every domain left reset at
3,237.0 ns, and none of the 21 checked outputs was unknown in the 30 us that followed. The netlist smoke test ran one march frame a channel through the
link pins on the synthesized netlist, with a retried read logged and read back through the
bridge, and passed.

## 4 What Is Open

The release meets every clock on the committed seed and two others, and every check of the
release passes, but these targets are not met and stay in the README's known issues:

- top/mix_rate and long/mix_traffic, 13.1 to 13.4 M bursts/s against 17.28 M. The revised
  slot decision reached the rate in three attempts but not its clock (runs/issue_rebuild.md).
- top/march_rate and top/march_rate_ahead, on rate.
- Three slot decision tests that describe the revised decision.
- The issue path out of context at 120 MHz, best 106.3 and 105.6 MHz.
- The 85 % aim for the logic cells, at 91.6 %.
- The clk_eng margin of 2.5 % on the committed seed, and seed 3 at 89.48 MHz.
- The hold verdict rests on an assumed 0.30 ns allowance.

## 5 Not Run or Not Checked

`make model` and `make ooc` are not release steps and were not run. The unit tests were
not added to the coverage run. The bitstream was packed but not loaded into a device.
