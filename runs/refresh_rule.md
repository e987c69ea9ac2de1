# Refresh Rule of the Main Line

The release RTL (8d3d95a) places a due all-bank refresh as two REFab once every two intervals. The
scheduler returns to its idle step in the commit cycle of a REFab, one cycle before the timing checker's
owed flag shows that REFab, so it takes one more. The pairing halves the reopening of the banks, and
top/write_rate passes only with it (10.73 / 10.62 M bursts/s against 8.87 / 8.83 M with one REFab per
interval, Link-Rate Runs, Write Stream record, section Refresh). A change to the scheduler's step choice
would touch the issue path, whose clk_eng margin on the committed seed is 2.5 % (Whole Image, Place and
Route record, section Run 26), and the image must close again on the same clocks. The pairing is therefore
kept without an RTL change and stated as the rule of the Issue Path chapter, section 2.6, with its limits
outside a recovery, and the recovery figures of section 6 were corrected for the pairs and for the abort's reload of
the interval count. unit/issue_slot_refresh_limit and unit/issue_slot_refresh_recovery check the limits.

## Rates

`python3 scripts/run_tests.py --only '^top/(write_rate|read_rate|write_verify_rate|mix_rate)\.'` was run at
c6336e6, whose rtl/, tb/, tests/ and scripts/ are those of 8d3d95a, and again at 7e051d9 and 6b8874f as part
of the runs below. The three runs printed the same lines. The figures agree with the README's mix_rate
figures (CI at eb65ebf) and with the Link-Rate Runs record. Rates are per channel, in M bursts/s.

| Test | Bar | 8d3d95a, run at c6336e6 | 6b8874f |
|---|---|---|---|
| top/write_rate | 10.26 | 10.73 / 10.62 | 10.73 / 10.62 |
| top/read_rate | 10.26 | 11.20 / 11.19 | 11.20 / 11.19 |
| top/write_verify_rate | 9.5 | 11.18 | 11.18 |
| top/mix_rate | 17.28 | 13.37 / 13.33, fails, listed | 13.37 / 13.33, fails, listed |

The top-level tests do not print the number of REFab that reach the device. Their device models report
0 timing violations, and each ASIC model reports 0 refreshes of its own.

```
channel 0 write: 0 reads, 512 writes in 5965 slots, 10.73 M bursts/s (11.40 M derived), transmit link 88.2 %, receive link 17.2 %
channel 0 mix: 256 reads, 256 writes in 4788 slots, 13.37 M bursts/s (19.20 M derived), transmit link 61.3 %, receive link 69.5 %
```

## Limit Tests

At 6b8874f `python3 scripts/run_tests.py --only '^unit/issue_|^top/(write_rate|read_rate|write_verify_rate|mix_rate)\.'`
ended with `59 passed, 4 failed` (`58 passed, 4 failed` at 7e051d9, before the recovery case). The four failures
are the listed misses top/mix_rate, unit/issue_slot_refresh_group (19 pairs over 38 intervals),
unit/issue_slot_turn (93 of 124) and unit/issue_slot_two_slot. The whole suite, `python3 scripts/run_tests.py`
at 29231d3, ended with `160 passed, 7 failed` in 15 min 12 s, the seven failures those listed in
tests/known_issues.tsv. unit/issue_slot_refresh_limit passed and printed the following.

```
refresh limit: write, 480 bursts, 22 refreshes fell due, 22 with bursts queued, longest wait 30 cycles
refresh limit: first REFab 2056 tCK after the enable (limit 2375)
refresh limit: 144 REFab in 72 pairs over 273144 tCK (143 intervals), pairs 192 tCK apart at most
refresh limit: 1 refreshes owed at most (limit 1), 1 ahead at most (limit 1)
refresh limit: longest gap between REFab 3840 tCK, 2.02 tREFI (limit 4155 tCK, 2.19 tREFI)
refresh limit: 72 refreshes fell due, 68 with bursts queued, longest wait 30 cycles, 334 tCK (limit 475)
```

unit/issue_slot_refresh_recovery passed and printed the following.

```
refresh recovery: last REFab 3496 tCK before the abort, first 2728 tCK (1.44 tREFI) after it (limit 3087)
refresh recovery: 6224 tCK (3.28 tREFI) without a REFab (limit 7242, 3.81 tREFI)
```

unit/issue_slot_refresh_limit was made to fail once for each limit, by a limit one below the figure seen on
the same binary, and both tests by a scratch copy of the RTL under build/ whose owed flag is set one interval
later. No bad input is kept in the tree. The results are given in the following table.

| Input | Result |
|---|---|
| `+owed_most=0` | fails, `1 refreshes owed, at most 0 allowed` |
| `+ahead_most=0` | fails, `1 refreshes placed ahead, at most 0 allowed` |
| `+wait_most=333` | fails, `a refresh waited 334 tCK after it fell due, at most 333 allowed` |
| `+gap_most=3839` | fails, `REFab 3840 tCK apart, at most 3839 allowed` |
| owed flag at a count of -TREFI in timing_checker.sv, refresh_limit | fails, 2 owed, first REFab 4,000 tCK after the enable against 2,375, one REFab outside a pair |
| the same, refresh_recovery | fails, first REFab 4,608 tCK after the abort against 3,087, 8,064 tCK without one against 7,242 |

The late owed flag moves every pair by one interval and leaves the gaps between REFab at 2.06 tREFI, so only
the count and the first REFab show it.

## Not Run or Not Checked

The wait limit of a quarter interval is not bound by any rule of the RTL. It is a chosen limit, about 40 %
above the 334 tCK seen, and one traffic seed was run. The test measures the wait from the count running out to
the REFab's commit, not on the link. Per-bank refresh, replay groups and MRS were not run in either test. A replay group that is ready when the command queue is empty starts ahead of a due refresh, and the RTL
was not checked for the wait that this adds. The recovery test runs one abort, at a due refresh, with the
training closure and link_up drop of the testbench rather than link control, and its ASIC stand-in drops its
returns and data slots at the abort. A closed transmit queue without an abort (3.68 tREFI at most in section 6)
is derived only, and no test runs it. The whole image was not synthesized or placed, because no synthesized
line changed. make long, make model and the other top-level tests were not run.
