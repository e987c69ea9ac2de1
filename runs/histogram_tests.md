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
