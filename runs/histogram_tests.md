# Fail Histogram Tests

## 1 Unit Test

unit/check_histogram drives one check_path, built with EDC_LANE_SWAP at 1 and both CRC
orders LSB first, and checks every bin against a model written from the Check Path
chapter, sections 6.5 and 7.3. It was run at 04a37ab, the merge of the histogram RTL,
with `python3 scripts/run_tests.py --only unit/check_histogram`, and again at b48965a
beside the other check path tests.

```
PASS unit/check_histogram.verilator (60 s)
4886 results, 2045 bin reads, 4402 frames counted
TEST PASSED
```

A bin read is checked against two sums of the model, the frames whose result came 8
cycles or more before the request and the frames whose result came up to the request,
so the two are equal wherever the chapter gives one answer. Register requests are kept
6 engine cycles apart, the closest that a register command over the bridge allows,
because the visits of the high parts rely on that spacing.

The RTL then moved the bin read a cycle later (eaa1902), and HIST_BINn answers two
cycles after the request, as section 7.3 now gives. The test failed on it with 5,850
errors, the first `register 10520: no acknowledge one cycle after`. The test was changed
where the text changed (3b235b7): a bin read must have no acknowledge in the cycle after
the request and one two cycles after it, and the model takes the snapshot in the cycle
after the request, with the 8-cycle bound as before. It then passed in 64 s with the
same counts. Four scratch copies of the RTL, not committed, each failed it: a bin read
answered in one cycle (4,090 errors), read_compare acknowledging a bin read as well
(2,045), the low part of the snapshot taken in the request cycle (5 bins out of bounds)
and the RTL before eaa1902 (5,850). The snapshot cycle itself is seen only through such
disagreements across a carry, because a design that took the whole snapshot a cycle
early would still lie inside the 8-cycle bound.

## 2 Full-Length Runs

`python3 scripts/long_runs.py --only hist` ran both histogram runs at b48965a side by
side, in 7 min 3 s of wall time, on a machine shared with other builds. The ASIC model
inverts the DBI word of every read frame, which inverts every logical bit with read DBI
on, and sends the inverse of the CRC of what it sends, so every DQ, DBI and EDC bit of
every return fails. RETRY_LIMIT is 0 on both channels, so every burst fails hard at its
first attempt.

```
run      long/hist_read
time     148 s wall, 138 s CPU
figure   channel 0: 64000 read and 0 write-EDC frames failing, DQ and DBI bins 1024000 UIs, EDC bins 1024000 UIs, smallest bin 1024000, 11.141 M bursts/s, receive 98.0 %, transmit 11.2 %
run      long/hist_mix
time     423 s wall, 413 s CPU
figure   channel 0: 63488 read and 63488 write-EDC frames failing, DQ and DBI bins 1015808 UIs, EDC bins 2031616 UIs, smallest bin 1015808, 12.835 M bursts/s, receive 66.7 %, transmit 59.0 %
```

Channel 1 gave the same counts. Every one of the 40 bins of each run read back exactly
16 UIs for each failing read frame that the ASIC sent, plus 16 for each write-EDC frame
in the EDC bins. A DQ low part of the read run therefore carried 8,000 times and an EDC
low part of the mix 3,968 times, with no count lost. The mix reaches 12.84 M bursts/s,
below the 13.15 M of mix_traffic, and the cause was not examined.

`make long` was not run as a whole. With three runs at a time, the two new runs fit
beside the 20 min of log_fill (runs/long_runs.md), so the total stays near 20 min plus
the build of long_traffic, which took 21 min here on the loaded machine.

## 3 Planted Faults

Four rows were drawn on fail_histogram.sv with `scripts/mutate.py draw` and the catch
pattern `^unit/check_histogram\.verilator$`, each committed before its first run. The
results of `python3 scripts/run_tests.py --only '^mutant/M0(07|08|09|10)$'` are given in
the following table.

| Row | Seed | Fault | Result |
|---|---|---|---|
| M007 | 2026 | `edc_take <= 1'b0;` in reset becomes `edc_take <= '0;` | not caught, equivalent |
| M008 | 2026 | `bin_add[EDC_BIN + p]` becomes `bin_add[EDC_BIN - p]` | caught |
| M009 | 2027 | `logic [15:0] mask;` becomes `logic [16:0] mask;` | not caught, equivalent |
| M010 | 2028 | `&&` in the DQ overflow becomes `\|\|` | caught |

Both misses were proven equivalent with Yosys, with the original and the faulty
fail_histogram read side by side and `proc; memory -nomap; memory_map; async2sync;
equiv_make; equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert`, which
proved all 1,718 equivalence cells of each. M009 needed `splitnets w:mask` first, so
that the mask bits pair by name. M009 was drawn in place of M007 and M010 in place of
M009. Both stay listed.

## 4 Checks Shown Failing

Each check was seen to fail on a bad input, in a scratch copy of the tree where the
design was changed, or with plusargs that break the run.

| Check | Bad input | Result |
|---|---|---|
| unit test, all bins | the testbench of 1310d67 on the RTL before the histogram | 3,686 errors, TEST FAILED |
| clear in the result cycle | `counted` without `!clear_request` | bins 18 and 19 too high after the clear, TEST FAILED |
| clear of UIs in the pipeline | the DQ word flag without `!clear_request` | DQ bins 20 instead of 16, TEST FAILED |
| HIST_HIGH kept | the snapshot's upper word taken in every cycle | HIST_HIGH after bin 1 reads 00000000, TEST FAILED |
| bins 0 after reset | no sweep of the high parts after reset | bin 0 reads 272829027164288 in the first cycle, TEST FAILED |
| planted faults | M008 and M010 | caught |
| long run, exact bins | `--short --only hist_read` with a carry flag kept for one cycle only (`carry[j] <= overflow[j];`) | channel 0 bin 0 holds 1536 UIs, expected 32768, TEST FAILED |
| long run, 10^6 UIs | `--short --extra +rounds=1 +rows=1` | smallest bin 8192 UIs, fewer than 32768 |
| read run kind and receive link | `--short --only hist_read --extra +long=hist_mix` | 512 writes in the read run, receive 68.6 % below 95 % |
| mix 1:1 | `--short --only hist_mix --extra +long=hist_read` | reads 2048 and writes 0 not 1:1 |
| missing figure | `--short --only hist_read --extra +long=ppm` | no figure, FAIL |

## 5 Not Run or Not Checked

The upper word of a bin is never nonzero in simulation, because 2^32 UIs on one pin
would take about 14 s of device time. HIST_HIGH was therefore checked for its bin number
and for a zero upper word only, and the 48-bit wrap was not reached. The resets of
clk_tx, clk_rx_a, clk_rx_b, clk_sdr and clk_usb of the Interface chapter, section 5.8,
are not in these tests. The long runs use RETRY_LIMIT 0 and read DBI on, so replays and
the read-DBI-off case of every bit failing are covered only by the unit test. The unit
test runs one order setting and one channel. It does not run in Icarus, and the whole of
`make test` was not run on this branch, only the check path tests and top/smoke.

## 6 Top-Level Runs on the Merged RTL

The top-level tests histogram and histogram_resets and the netlist smoke test were run
on the tree in which fail_histogram had been merged (RTL of commit dfe7f26, testbench of
b7c34bc for the two top-level tests). Every run passed, as the following table gives.

| Run | Result | Simulated | Wall time of the run |
|---|---|---|---|
| top/histogram.verilator | TEST PASSED | 831 us | 41.5 s, build 9 to 10 min of its own |
| top/histogram_resets.verilator | TEST PASSED | 1.28 ms | 45.0 s, shared tb_top build |
| top/netlist_smoke.verilator (RTL) | TEST PASSED | 210 us | 15.5 s |
| bash flow/netlist.sh | TEST PASSED | 210 us | build 532 s, run 77 s, total 876 s |

The netlist was synthesized with the content stamp 16f934f7e993d9b9. Its smoke test
read the bins of channel B as the Sign-off chapter, section 3.1, gives them:

```
133363052 ok   channel 1 histogram, DQ5 1, EDC0 7, EDC1 0, every other bin 0, 0 differ
133879698 ok   channel 0 DQ5 bin 0
```

The first test of histogram gave these bins on channel A, equal to the reference:

```
channel 0 bins       17 17 17 17 17 18 17 17 9 9 9 9 9 9 9 11 9 25 14 13
channel 0 reference  17 17 17 17 17 18 17 17 9 9 9 9 9 9 9 11 9 25 14 13 (67 read, 26 write-EDC frames, 25 failing)
```

In the log-rate test channel A wrote 143 records and dropped 113 of its 256 failing
reads, and channel B's EDC1, DBI1 and DQ3 bins reached 1,041, 1,038 and 1,054. In
histogram_resets an aborted channel's bins lay below the reference of every frame sent,
for example after the clk_tx reset:

```
channel 0 bins       38 38 38 38 38 38 38 38 38 38 38 38 38 38 38 38 25 36 0 0
channel 0 reference  44 44 44 44 44 44 44 44 44 44 44 44 44 44 44 44 28 38 0 0, every frame sent
```

The same three tests and flow/netlist.sh were run again after the merge of the RTL of
commit 95d8e8c (bin of the next visit registered), with the testbench of de04276. All
passed: histogram in 45.9 s (828 us simulated), histogram_resets in 46.2 s, the RTL
smoke test, and the netlist smoke test on the synthesis stamped 054bf1b120653edb
(build 531 s, run 69 s, total 910 s), with the same histogram lines as above.

## 7 Top-Level Checks Seen to Fail

Before the RTL was merged, both top-level tests ran on an image without the histogram,
whose registers read 0. histogram failed 293 checks and histogram_resets 332, among
them every bin compare with a nonzero reference, HIST_CONTROL after reset, HIST_HIGH
after a bin read, the snapshots before each reset and the clk_usb and clk_eng outcomes.
The bounds of an aborted channel held there, because 0 lies inside them.

A scratch copy of commit 0b96521 then had two changes planted in fail_histogram, which
were not committed: the EDC counts of the two pins swapped, and every UI of DQ3 added
twice. The results are given in the following table.

| Run | Result | Checks that failed |
|---|---|---|
| histogram | TEST FAILED, 11 checks | every bin compare with failures, 3 bins each (DQ3, EDC0, EDC1) |
| histogram_resets | TEST FAILED, 18 checks | exact compares, the bounds of every aborted channel, DQ3 against its snapshot |
| netlist_smoke (RTL) | TEST FAILED, 1 check | channel 1 bin 18 read 0 and bin 19 read 7 |

## 8 Top-Level Tests Not Run

The whole `make test` was not run with the new tests, so its length with the extra
tb_top build is not measured. Icarus does not run these tests. Bits 47:32 of a bin stay
0 in runs of this length, so only their reads of 0 are checked.
