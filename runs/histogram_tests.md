# Fail Histogram Tests

## 1 Runs on the Merged RTL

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

## 2 Checks Seen to Fail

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

## 3 Not Run

The whole `make test` was not run with the new tests, so its length with the extra
tb_top build is not measured. Icarus does not run these tests. Bits 47:32 of a bin stay
0 in runs of this length, so only their reads of 0 are checked.
