# Issue Path Rebuild, Revised Slot Decision

The scheduler and the timing checker were rebuilt to the revised slot decision of the Issue Path chapter,
section 10, as corrected for review findings R3 to R8 and R11. The job queue, the row and column lanes, the
select, decision and commit stages, the countdown checker, the stream write fit and the groups of four all-bank
refreshes are in issue_scheduler and timing_checker. The points where the RTL filled in or departed from
section 10 were given in the Issue Path chapter, section 2.3, of commit 97d98b4, and the rebuild was later taken back
(section Whole Image and Decision).

## Rates

The rate tests were run with `python3 scripts/run_tests.py --only 'top/(mix_rate|write_rate)\.' --jobs 2`
and the other figures in the whole top-level runs below. Both commits of the last column gave the same
figures. The figures before are those of the old scheduler
recorded in tests/known_issues.tsv and the Specification, section 3. Rates are per channel, in M bursts/s.

| Test | Needed | Before | 9ed5c33 | 17013f2 and ed8824e |
|---|---|---|---|---|
| top/mix_rate | 17.28 | 13.37 / 13.33 | 17.31 / 17.87 | 17.75 / 17.39 |
| top/write_rate | 10.26 | 10.7 | 8.74 / 8.76 | 10.27 / 10.42 |
| top/read_rate | 10.26 | 11.2 | 10.99 / 10.99 | 10.99 / 10.99 |
| top/write_verify_rate | 9.5 | 11.2 | 15.41 | passes |
| top/march_rate | 6.89 | 6.27 | not run | 7.03 / 7.05 |
| top/march_rate_ahead | 17.28 | 11.86 | not run | 17.10 / 17.14 |

The mixed stream runs at 13 slots a pair between refreshes, one WR and one RD every 13 slots. A group of four
REFab cost 97 slots against the 65 of section 10.9, because the data of the last writes fill 9 of every 13
slots for K + 9 slots after the column lane stops, and PREA and each REFab must find a free slot there.

At 9ed5c33 a write-only stream ran at pitch P = 13 (R1), 8.74 M. While no read is queued, offered or held as
the candidate, the stream now runs at the pitch whose gap holds only the WR, 11 slots at K = 56 (e0a0240).
That gave 10.17 and 10.18 M. A trace of the engine showed 504 of 511 WR distances at 11 slots and every loss
in the refresh groups, 97 to 128 slots each:

```
(18760, 'col', 'OP_WR', 10, 25732, 0)
(18798, 'row', 'OP_PREA', 0, 25786, 8)
(18806, 'row', 'OP_REFAB', 0, 25797, 8)
```

PREA was tried only every second cycle while its own pick was under decision, and behind a stream at pitch
11 those cycles missed the free slot of up to five gaps in a row. The stream slot was also kept for a WR while
the column lane stood still. 17013f2 tries PREA and MRS in every cycle until placed and frees the stream slot
while the column lane is stopped, which gave the last column. write_rate passes by 0.01 M on channel 0.

## Out of Context

`OUT=build/ooc_issue_sN SEED=N bash flow/ooc.sh issue_path "clk_eng=120" FILES` was run with the RTL files of
tests/unit/issue_order.f. The clock port of issue_path is clk_eng, so the clock is named so. The target is
120 MHz, and LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4.

The netlists of ed8824e are given in the following table. Both seeds synthesized the same netlist, which
also has 11 DP16KD and 2 MULT18X18D.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 857f402, old scheduler (runs/ooc/issue.md) | not read | not read | not read | not read | 15,746 | 106.3 MHz | 105.6 MHz |
| ed8824e, rebuilt | 17,008 | 3,002 | 120 | 6,814 | 23,492 | 24.9 MHz | 24.1 MHz |

```
clk_eng                                        24.9       120.0  FAIL
TRELLIS_COMB                                  25526       83640
```

The worst path of seed 1 starts at the commit stage's window size, forms the placement's ends and the
bypassed counter views, takes the latest of them, compares it with the slot, decides the placement and its
slot, and ends in the receive booking end, all in the decision cycle. The decision stage is not yet held to
the seven LUT levels of section 10.10, and the registered forms that section describes (selects from the
registered bank index, the latest over six bits, the booking end compare from flops) are not built. The
size is 7,746 LUT4 equivalents above the old path, most of it the 86 counters with their bypassed views.

The first two runs at 6336251 and a107ff0 gave 11.4 MHz. Synthesis had made a combinational loop of a local
variable that the placement block set in some branches only, and once that was fixed, PREA's latest of sixteen
bank PRE counters formed a chain of 153 cells. The checker now keeps one channel counter that takes every
bank's PRE end (ed8824e).

## Simulation Assertions

Each assertion was seen on a planted fault in a scratch copy of the tree under build/, with
tb_issue_path, as given in the following table.

| Assertion | Planted fault | Case | Result |
|---|---|---|---|
| device rules of every committed command against the commands before it (B1, ACT window) | decision reads the held group and channel RD counters, without the commit stage's placement | traffic | fired: `OP_RD bank 1 committed at tCK 3762, its rules end at 3767` |
| commands of one bank in acceptance order (S3) | column lane takes jobs without the first flag | traffic | fired: `column command of job 3 ahead of an older job of its bank` |
| S1 | the select stage skips no bank under decision | traffic | the S3 assertion fired, the open-row assertion did not |
| S8, PREA, REFab and MRS with no other command in the pipeline | the commit-stage and decision terms removed, TREFI 300 in the scratch testbench | traffic | fired: `OP_PREA decided with another command in the pipeline`; with TREFI 1,900 in the cases traffic and stop it did not |
| every write block behind the last one | write fit of any lead of 4 or more, writes offered in every window | traffic | fired: `write data at slot 423 inside the block at 419` |
| group start with no column rule running (R8) | the start's counter check removed, with TRTW 1,000 and the group's waits for the pipeline removed | stop | not fired, the case did not arise |

## Tests

The whole top-level run at a107ff0 (`--only '^top/' --jobs 3`) gave 38 passed and 4 failed. At ed8824e the
rate tests, ppm_slow, registers, xcheck, smoke, read_retry and dr1_write_write_read were run again, with the
same results and xcheck passing. march_rate passes and its listed miss is removed, and so is mix_rate's.

| Test | Result | Cause |
|---|---|---|
| top/march_rate_ahead | fails, listed | 17.10 and 17.14 M against 17.28 M |
| top/ppm_slow | fails, listed | round trip 1,699.3 and 1,700.3 ns against 1,700 ns. Reads now meet RX_HORIZON in consecutive windows. A strict horizon compare brought an abort into unit/issue_same_cycle and was taken back |
| top/registers | fails, listed | WRITE_OFFSET reads 56, its new reset value, where the test expects 61 |
| top/xcheck | failed to compile under Icarus at a107ff0, passes at ed8824e | the thread kind was read as a member of an array element, and the shadow rule check used an unpacked struct |

unit/issue at ed8824e gives 30 passed and 1 failed. unit/issue_stop is listed: every burst is placed,
answered and final, but 4 of the 80 stops find no candidate pending against the 5 the test requires. The
count fell from 5 to 4 with 17013f2. The timing testbenches (unit/issue_timing*) keep every scenario and
expected result, and their harness forms the earliest tCK of each command from the counters.

## Not Run or Not Checked

The later design choices of section 10 were merged at aff03fb. Per-bank refresh now stops every job while a
REFpb is owed. A stream that keeps the pitch it started with was built and taken back, because
unit/issue_write_group then placed a replay member one slot off its original frame phase, which was not
examined. A burst queued behind a failing write is still placed before the group (section 4.2), not after it
(R9). No table was moved to block RAM. flow/ooc.sh stops at the failing timing summary, so its hold check did not run. The whole image was not
synthesized or placed, and the other top-level tests were not run again at ed8824e. make long and make model were
not run. The R8 assertion and the open-row assertion were not seen to fire. Per-bank refresh was not run at
full traffic. The abort that the strict horizon compare caused in unit/issue_same_cycle was not examined.

## Whole Image and Decision

The rebuilt tree, with the timing checker's ends formed once per kind of counter and shared by every bank
(0854a68, merged at 62a0941), was synthesized as the whole image and packed. That form of the checker is 8,208
LUT4 equivalents alone against 13,359 at ed8824e, and unit/issue_timing, order, traffic, write_group,
round_robin, read_retry, retry, superseded and the model cases passed on the merged tree (20 passed, 0 failed).

```
Info: 	        TRELLIS_COMB:   90456/  83640   108%
Info: 	              DP16KD:      77/    208    37%
```

The image does not fit the device, 6,816 logic cells over it and 19,362 over the 85 % aim, and the issue path
misses 120 MHz by a factor of five. The main line therefore keeps the scheduler of sections 2.3 to 3.1, and the
rebuilt RTL was taken back in the commit after 62a0941, so that its history stays on the main line. Bringing it
back needs the decision stage registered as section 10.10 describes and about 7,000 LUT4 equivalents a channel
removed from the checker and the scheduler. The slot decision tests showed two faults of the rebuilt scheduler
that are not fixed: a replay member placed 1,024 slots late in model_slot_late_member, and no PREA ahead of a
refresh group when every bank is closed (runs/issue_slot_tests.md).

## Second Attempt

The rebuilt tree was brought back by reverting the take-back (df6e72a) and the decision stage was
registered as the Issue Path chapter, section 10.10, describes (ffb9eb7, 655a80b, 8bd1166). No stage
gained a cycle, so the stalls and bypasses of section 10.4 and the rate bound of section 10.9 are
unchanged.

### Cause and Fix

Out of context at df6e72a, the worst path ran from the commit stage's placement through the ends of
every counter kind, the bypassed views of all 86 counters, a 16 to 1 select of the bypassed bank view,
the latest of four 12-bit values and the slot compare into the receive booking end, 25.7 MHz on seed 1.
The decision now reads the bank rules without a bypass, because S1 keeps the committing bank out of it,
and takes the group and channel rules of the committing placement as one registered reach per lane
(Issue Path chapter, section 2.3, of commit 1cf9e4b). Every rule is compared with the slot's last tCK on its own, and the placement
time is the latest of six-bit values beside the fits. The checker forms each end with one add from a
span offset registered a cycle ahead. The stream slots, the receive horizon and both slots' booking ends
are registered or formed from flops, so the decision only chooses one.

For size, the 64 bank countdowns with their steps, later-of compares and selects were replaced by
absolute tCK ends in distributed RAM, one 16-entry memory per kind read by the candidate's registered
bank, with a scrub that marks passed entries dead before a 16-bit end can wrap (Issue Path chapter, section 3.1, of commit 1cf9e4b).
At 655a80b the worst path was then the group start's chain of three 12-bit latest compares, 31.0 ns,
which 8bd1166 replaced by one compare per rule.

The two faults of the slot tests were fixed. The group run took the next member two cycles after the
last one, and two members of one address can lie two windows apart, so the second was missed and played
1,024 slots late (model_slot_late_member). The member to place is now held and the next one taken in the
cycle of the placement. A refresh group now always starts with a PREA, as sections 10.7 and 10.11 state.

### Out of Context

`OUT=build/ooc_issue_sN SEED=N bash flow/ooc.sh issue_path "clk_eng=120" FILES` with the RTL files of
tests/unit/issue_order.f. LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4. The netlists are given
in the following table, with the 11 DP16KD and 2 MULT18X18D of every run left out.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 857f402, old scheduler | not read | not read | not read | not read | 15,746 | 106.3 MHz | 105.6 MHz |
| ed8824e, first attempt | 17,008 | 3,002 | 120 | 6,814 | 23,492 | 24.9 MHz | 24.1 MHz |
| df6e72a, restored (smaller checker) | 15,367 | 2,091 | 120 | 6,815 | 20,029 | 25.7 MHz | not run |
| ffb9eb7, registered decision | 14,043 | 2,199 | 120 | 7,211 | 18,921 | not routed | not run |
| 655a80b, bank rules in RAM | 11,358 | 1,892 | 168 | 6,664 | 15,814 | 32.3 MHz | not run |
| 8bd1166, group start compares | 11,413 | 1,943 | 168 | 6,667 | 15,971 | 39.5 MHz | 38.6 MHz |

The route of ffb9eb7 was stopped after about 20 minutes, still congested, beside other place and route
jobs on the machine. scripts/endpoint_slack.py at 8bd1166, seed 1:

```
Endpoints timed: 14598; failing: 1847
Worst path, model: 25.289 ns; nextpnr: 25.289 ns (ratio 1.000)
     237  -16.956  issue_scheduler.row_next  <-  issue_scheduler.place
      37  -16.557  issue_scheduler.data_slot  <-  issue_scheduler.place
     507  -15.459  issue_scheduler.place  <-  issue_scheduler.place
      10   -8.125  issue_scheduler.row_next  <-  issue_scheduler.row_next
     355   -4.981  issue_scheduler.row_next  <-  cycle_next
```

Seed 2 gives the same groups in the same order, worst 25.902 ns, 1,850 endpoints failing, and the
first group at -17.569 ns. The worst path now starts at a bank PRE end in RAM (the WR kind), forms the time left with a 16-bit
subtract, saturates it, compares it with the slot's last tCK and the other PRE kinds, and runs through
the row lane's fits and placement into row_next, 25.3 ns. The next cut is to compare each RAM end with
the registered absolute last tCK of each slot (one carry chain from the RAM output), and to give the
six-bit time from the low bits of the same subtract. After that the row lane's dependence on the column
lane's slot (row_fits waits for column_place) and the job flag update from row_next are the longer
paths. The issue path is far from 120 MHz, so the work stopped there as planned.

### Rates and Tests

The rate tests were run with `python3 scripts/run_tests.py --only 'top/(...)\.' --jobs 3` at 8bd1166.
Rates are per channel, in M bursts/s. The last column gave the same figures at ffb9eb7.

| Test | Needed | First attempt (17013f2, ed8824e) | 8bd1166 |
|---|---|---|---|
| top/mix_rate | 17.28 | 17.75 / 17.39 | 17.75 / 17.39 |
| top/write_rate | 10.26 | 10.27 / 10.42 | 10.27 / 10.42 |
| top/read_rate | 10.26 | 10.99 / 10.99 | 10.99 / 10.99 |
| top/write_verify_rate | 9.5 | passes | 16.67 |
| top/march_rate | 6.89 | 7.03 / 7.05 | 7.03 / 7.05 |
| top/march_rate_ahead | 17.28 | 17.10 / 17.14 | 17.10 / 17.14, listed |

unit/issue_* gives 57 passed and 0 failed, among them the 25 unit/issue_slot_* tests.
issue_slot_late_member and issue_slot_refresh_group pass after the two fixes, issue_slot_two_slot and
issue_slot_turn pass on the rebuilt scheduler, and unit/issue_stop passes (75 stops with a candidate pending and 5 without). Why its count rose from 4
to 5 was not examined. Their
lines leave tests/known_issues.tsv. The top-level run of 21 tests (the rates, ppm_slow, registers,
dr1_read_write, dr1_write_write_read, read_retry, stale_return, stale_return_two_aborts, reset_eng,
reset_rx_a, reset_tx, clock_stop_a, smoke, latency, stop_at_accept, thread_stop) gave 18 passed and 3
failed, all listed. At ae8e5f8, which only rewrites the spare count, unit/issue_* again gave 57 passed
and mix_rate, read_rate and ppm_slow gave the same figures. ppm_slow still reaches 1,699.3 and 1,700.3 ns against 1,700 ns, for the cause listed
(reads meet RX_HORIZON in consecutive windows). registers still reads WRITE_OFFSET 56, the reset value
of section 10.11, where the test expects 61. The test was not changed.

### Simulation Assertions

Each new assertion was run once on a planted fault in a scratch copy under build/ with the tests named.

| Assertion | Planted fault | Tests | Result |
|---|---|---|---|
| bank rule in RAM against the countdown reference | scrub marks an entry dead 64 tCK early | order, traffic | fired: `bank 8 rule 2 reads 0, the counter gives 2` |
| commit stage reach (B1), through the device rule check | column reach never applied | order, traffic | fired: `OP_WR bank 7 committed at tCK 3440, its rules end at 3442` |
| registered stream slots against the data end | new-stream slot one slot early | order, traffic | fired |
| replay member missed its window | held member never found due | issue_slot_late_member | fired: `replay member of slot 416 missed its window` |
| command placed past its slot | second slot's time without its first tCK | order, traffic | fired |
| group WR counter overwritten by an earlier end | group WR end 40 tCK short | timing, timing_held | not fired, the testbenches' own checks failed first |
| candidate beside its bank's commit | S1 of the refresh step removed | slot_refpb_write, slot_refresh_pair | not fired, "PRE decided for closed bank" fired in the same cycle |
| PREA beside a commit that loads its rule | PREA without the column commit wait | order, traffic, slot_refresh_group, slot_refab_write | not fired, the case did not arise |
| group start beside a commit | start without its pipeline waits | write_group, read_retry and four slot group tests | not fired, the case did not arise |

The MRS assertion and the registered receive horizon assertion were not planted.

### Not Run or Not Checked

The whole image was not synthesized or placed. The other top-level tests, make long and make model were
not run. flow/ooc.sh stops at the failing timing summary, so its hold check did not run. Seed 2 was run
at 8bd1166 only. No table moved to block RAM, because every table read in the decision needs an
asynchronous read. The burst queued behind a failing write is still placed before the group (R9).

### Decision

The second attempt brought the rebuilt issue path back to the size of the main line's (15,971 against
15,746 LUT4 equivalents) with the rates of the first attempt, but it runs at 39.5 and 38.6 MHz out of
context against 120 MHz, and its worst path still crosses the row lane's fit and placement in one cycle
at -17 ns. The main line's scheduler meanwhile met clk_eng in the whole image on the committed seed and on
two others (Whole Image, Place and Route, run 26). The branch was therefore merged into the history with
its tree left out (4604ac7), and the main line keeps the scheduler of sections 2.3 to 3.1. This is the
second of three attempts at the revised decision. A third needs the RAM ends compared with the registered
last tCK of each slot, and the row lane's wait on the column lane's slot choice taken off the decision
cycle, before a whole-image run is worth making.

## Third Attempt

The decision stage of the second attempt was cut at the bank rule RAM ends, at the row
lane's wait for the column lane's slot choice and at the window slot arithmetic of the
write fit (4a4a79a, 63d0b10, 4b259ff, ded37ba, 3867ee3). No stage gained a cycle, so the
stalls and bypasses of the Issue Path chapter, section 10.4, are unchanged. The row
lane's exclusion of the column candidate's slots is stated in the Issue Path chapter,
sections 2.3, 10.3 and 10.9, of commit 37f5671.

### Cause and Fix

At 8bd1166 the worst path read a bank PRE end from RAM, subtracted the window start,
saturated the difference to 12 bits and compared it with the slot's last tCK before the
row lane's fits. The checker now registers the absolute last tCK of each slot a cycle
ahead, and every RAM end is compared with it in one carry chain (4a4a79a). The six-bit
placement time is the low six bits of the end less the window start, or 0 when the sign
is set. A rule that fits a slot ends at most 31 tCK after the window start, so the six
bits are exact wherever the time is used. Seed 1 reached 41.3 MHz. Its worst path then
started at the group step register, went through the select in front of the RAM read
address and through the group start's subtract, saturate and compare with its start
time:

```
Worst path, model: 24.211 ns; nextpnr: 24.211 ns (ratio 1.000)
      89  -15.878  retry_control.failing_held  <-  inflight_table.member_take
     175  -14.691  issue_scheduler.row_next  <-  inflight_table.member_take
     476  -14.555  issue_scheduler.place  <-  inflight_table.member_take
```

The group names of scripts/endpoint_slack.py come from net aliases and did not name the
real registers here. The source attributes of the routed cells gave the start (the group
step register) and the end (the block of open rows, stream and receive booking
registers). A lane with no candidate now carries the group's bank in its pick, so the RAM is read by a registered
bank alone, and the group start compares the RAM ends with an absolute start tCK of each
slot registered a cycle ahead (63d0b10). 63d0b10 was not run out of context on its own.

The row lane waited for the column lane's slot choice. At 4b259ff it kept off every slot
that the column candidate fitted before the commit stage's reach. That gave 51.5 MHz and
kept mix_rate, but unit/issue_slot_two_slot failed (`7 windows held two commands, at
least 10 expected`), because a row command lost the second slot whenever the column
candidate fitted both. At ded37ba the row lane keeps off the first slot on the same terms,
and the second slot on the same terms unless the column candidate fits the first with
the reach, which is formed from flops beside the rules. The worst path of 4b259ff then ran from the
window base through the add of the second slot and the write fit compare with the
restart slot into the column lane's fits:

```
Worst path, model: 19.429 ns; nextpnr: 19.429 ns (ratio 1.000)
      40  -11.096  aborted  <-  cycle_next
       5  -11.040  issue_scheduler.timing_checker.kind_end  <-  issue_scheduler.commit_column
     496   -9.566  channel_ctrl.mrs_request  <-  cycle_next
     186   -9.364  issue_scheduler.row_next  <-  cycle_next
```

ded37ba registers the stream slot match and the write fit of each slot of the next
window a cycle ahead, formed for every way the stream registers move and chosen with
them. A WR placed in the cycle moves both at least P slots past the next window, so its
case is a constant.

At ded37ba seed 1 reached 48.5 MHz and seed 2 49.0 MHz, below the 51.5 MHz of 4b259ff.
The worst path now starts at the commit stage's row placement, adds its reach to its
time, saturates the sum, takes the latest of the row lane's values and the later of that
and the second slot's first tCK, and ends in the job queue's registers (the job's ACT
offset) and row_next:

```
Worst path, model: 20.625 ns; nextpnr: 20.625 ns (ratio 1.000)
     206  -12.292  issue_scheduler.row_next  <-  issue_scheduler.commit_row
      19  -12.107  channel_ctrl.generation  <-  issue_scheduler.commit_row
      16  -11.706  issue_scheduler.place  <-  issue_scheduler.commit_row
     491  -11.184  channel_ctrl.mrs_request  <-  issue_scheduler.commit_row
       4  -10.786  issue_scheduler.commit_column  <-  issue_scheduler.column_pick
```

3867ee3 forms the time of each slot as the latest of six values, the slot's first tCK
among them, so the two compares in series after the latest of four are gone.

At 3867ee3 seed 1 reached 54.5 MHz and seed 2 56.1 MHz. The worst path of seed 1, 18.4 ns,
now starts at the column placement in the commit stage, adds its reach to its time,
compares the sum with the slot's last tCK, and runs through the column lane's fits and
placement into the job queue's valid and age flags. The source attributes of the routed
cells give its start and end, while the group names below come from net aliases.

```
Worst path, model: 18.353 ns; nextpnr: 18.353 ns (ratio 1.000)
      24  -10.020  retry_control.failing_held  <-  issue_scheduler.column_pick
      30   -9.819  inflight_table.member_take  <-  issue_scheduler.column_pick
     706   -9.738  issue_scheduler.held_write  <-  issue_scheduler.column_pick
      46   -9.366  issue_scheduler.commit_column  <-  issue_scheduler.column_pick
```

The issue path is still far from 120 MHz, so restructuring stopped there. The job flag
update from row_next no longer leads the failing groups. What limits the decision is
now the column lane's reach bypass (B1) in series with the queue removal, and beside it
the job queue, the group run's member hold and the stage registers, each about 9 ns over
8.33 ns. The next cut would form the column reach compare for each slot a cycle ahead,
for each way the column commit can move, as was done for the stream slot.

### Out of Context

`OUT=build/ooc_issue_sN SEED=N bash flow/ooc.sh issue_path "clk_eng=120" FILES` with the RTL
files of tests/unit/issue_order.f. LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4.
The netlists are given in the following table, with the 11 DP16KD and 2 MULT18X18D of
every run left out.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 8bd1166, second attempt | 11,413 | 1,943 | 168 | 6,667 | 15,971 | 39.5 MHz | 38.6 MHz |
| 4a4a79a, RAM ends against registered slot ends | 11,903 | 2,143 | 168 | 6,706 | 16,861 | 41.3 MHz | not run |
| 4b259ff, registered read bank, start fits, row lane exclusion | 11,309 | 2,022 | 168 | 6,728 | 16,025 | 51.5 MHz | not run |
| ded37ba, second slot for the row lane, stream fit ahead | 11,865 | 2,172 | 168 | 6,742 | 16,881 | 48.5 MHz | 49.0 MHz |
| 3867ee3, latest of six | 11,540 | 2,063 | 168 | 6,732 | 16,338 | 54.5 MHz | 56.1 MHz |

In the synthesis of 4a4a79a and ded37ba, ABC9 stopped on an internal assertion in its
`&mfs` step (`Assertion 'Lit >= 0' failed`, return code 134), and Yosys went on with a
warning. Both netlists are about 850 LUT4 equivalents larger than their neighbours, so
their figures are likely worse than the RTL alone would give. The cause was not examined.
flow/ooc.sh stops at the failing timing summary, so its hold check did not run.

### Rates and Tests

The tests were run with `python3 scripts/run_tests.py --only '^unit/issue_|^top/(mix_rate|write_rate|read_rate|write_verify_rate)\.' --jobs 3`
from a clean export of each commit. Rates are per channel, in M bursts/s.

| Test | Needed | 8bd1166 | 4b259ff | ded37ba | 3867ee3 |
|---|---|---|---|---|---|
| top/mix_rate | 17.28 | 17.75 / 17.39 | 17.75 / 17.39 | 17.75 / 17.39 | 17.75 / 17.39 |
| top/write_rate | 10.26 | 10.27 / 10.42 | 10.27 / 10.42 | 10.27 / 10.42 | 10.27 / 10.42 |
| top/read_rate | 10.26 | 10.99 / 10.99 | 10.99 / 10.99 | 10.99 / 10.99 | 10.99 / 10.99 |
| top/write_verify_rate | 9.5 | 16.67 | 16.67 | 16.67 | 16.67 |
| unit/issue_* | 57 | 57 passed | 56 passed, 1 failed | 57 passed | 57 passed |

The rates did not move with the row lane's exclusion, as section 10.9 expects for row
hits. At 4b259ff unit/issue_slot_two_slot failed with 7 windows holding two commands
against the 10 it requires, and ded37ba fixed that with 22. At 4a4a79a unit/issue_*
gave 53 passed and 4 failed (issue_timing, timing_act_age, timing_held and
timing_write_read), because the new slot end assertion fired in the first cycle after
reset and, in issue_timing, in the cycle after the testbench changes the tCK of a slot.
63d0b10 changed the assertion only, and those four passed on it.
unit/issue_stop still gives 75 stops with a candidate pending and 5 without. top/march_rate
was run at a96baac, whose netlist is that of 3867ee3, and gave 7.03 / 7.05 M against
6.89 M, as at 8bd1166. top/march_rate_ahead, ppm_slow, registers and the other top-level
tests were not run.

### Simulation Assertions

Each new assertion was run once on a planted fault in a scratch copy of 3867ee3 under
build/, with the tests named, as given in the following table. The group start read
assertion printed only the column lane's bank, so its message was widened at a96baac.

| Assertion | Planted fault | Tests | Result |
|---|---|---|---|
| RAM fit and six-bit time against the countdown reference | time taken without the sign of the subtract | order | fired: `rule 1 time 60, 0 tCK left` |
| registered last tCK of each slot | second slot's end one tCK late | order | fired: `slot 1 last tCK 24, window start 8` |
| registered group start tCK against the rules | start tCK formed without the window size | read_retry, slot_late_member, write_group | fired in read_retry and slot_late_member, write_group passed |
| group start reads its own bank | idle row pick without the group's bank | read_retry, slot_late_member, write_group | fired in all three: `group start reads bank 3, its bank is 3` (row bank not printed then) |
| row and column commands in one slot | row lane without the exclusion of the column candidate's slots | order, traffic, slot_two_slot | fired in traffic and slot_two_slot: `row and column commands decided for slot 388`, order passed |
| stream slot and write fit formed ahead | stream match one slot late | order, traffic | fired in traffic, order passed |
| latest of six against the latest and the first tCK | second slot's first tCK left out | order | fired: `second slot time 0 and 8 differs from the latest` |

### Not Run or Not Checked

The whole image was not synthesized or placed. top/march_rate_ahead, ppm_slow, registers, the other top-level tests, make long and make model were not run.
flow/ooc.sh stops at the failing timing summary, so its hold check did not run on any
commit. 63d0b10 was not run out of context on its own, and seed 2 was run at ded37ba and
3867ee3 only. a96baac and the document commits change no synthesized line. The ABC9 abort
in the synthesis of 4a4a79a and ded37ba was not examined. The row lane's exclusion was
measured with the rate tests above and march_rate only, not with row misses at full rate
or per-bank refresh.
The slot model of Issue and Replay Protocol Models, section 9, was not updated for the
exclusion and was not run. The registered slot ends and start tCK follow a change of tCK
a slot one cycle late, and no test changes it while commands are placed.

### Decision

The third attempt raised the rebuilt issue path from 39.5 and 38.6 MHz to 54.5 and 56.1 MHz
out of context, at 16,338 LUT4 equivalents, with the rates and the 57 unit/issue tests of
the second. That is less than half of 120 MHz, and each cut moved the worst path to the next
lane stage at about 18 ns, while the main line's scheduler meets clk_eng in the whole image
(Whole Image, Place and Route, run 26). The branch was therefore merged into the history with
its tree left out (f5f8af6), and the main line keeps the scheduler of sections 2.3 to 3.1.
This was the third of three attempts at the revised decision. top/mix_rate stays listed with
the main line's 13.37 and 13.33 M bursts/s and its cause, and the best figure of the
revised decision is 17.75 and 17.39 M at 54.5 and 56.1 MHz out of context (3867ee3).
