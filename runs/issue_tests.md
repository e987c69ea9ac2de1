# Stale Returns and Same-Cycle Table Reads, Test Runs

Two behaviours of the issue path had no test. No return had been sent after the quiet period that follows an
abort, and the copies in inflight_table.sv that stand in for a block RAM read in the cycle of its write could be
removed without a failing test (Issue Path, Out-of-Context Timing, section Two-Cycle Decision on the Main Line).
Three tests were written from the Specification, the Interface, Issue Path and Protocol Models chapters, and
run with `python3 scripts/run_tests.py --only 'top/stale_return' --jobs 2` and
`python3 scripts/run_tests.py --only 'unit/issue_' --jobs 3`. The RTL was not changed.

## Stale Returns

The ASIC model can now hold back the frames of the commands it plays and send chosen ones later, ahead of its
queued frames. In top/stale_return it holds every frame of a test of writes and reads on channel A until the
oldest burst times out. In the next test it sends eight of them once four of their tag indices are in flight
again under the other generation bit. Retry control drops all eight. The channel stays in RUN, issues all 512
bursts without a retry, failure or abort, and the device contents match. The only record is the abort of the
first test. The check path, however, compares the four stale read frames against the expected data now held at
their indices, and they step the compare counters:

```
ok   8 held frames released, 4 tag indices shared with bursts in flight
ok   frames released 97.66 us after the last abort, 102.43 us after their commands
ok   ISSUED 512, READS 256, WRITES 256 of 512 bursts
ok   EDC READ_FRAMES 260 and WRITE_FRAMES 260, 4 and 4 stale frames sent
FAIL compare READ_FRAMES 260, DATA_FAILS 4, DBI_FAILS 0, FRAME_ERRORS 0
```

The Check Path chapter lets the EDC counters take every frame that reaches the path, so their four extra
frames each are allowed. The Interface chapter, section 5.2, discards a return of the other generation without
a compare, so DATA_FAILS and the compare's READ_FRAMES must not count it. The test keeps that check and is listed
in tests/known_issues.tsv. Either the compare must skip frames of the other generation or the Interface chapter
must allow the count.

The compare now counts a read frame in READ_FRAMES, DATA_FAILS and DBI_FAILS only when its tag equals that of
the latest issue at its index, the test the detail store already made (Check Path, section 7.2). unit/check_path
models the same rule. top/stale_return, top/stale_return_two_aborts and the unit/check_* tests pass, and the
entry in tests/known_issues.tsv is removed. With the generation check of retry control removed in a scratch copy, the channel aborted
with flag 9 as the frames arrived and issued 15 of its 512 bursts, so the test catches a lost generation check.

The generation bit has one bit, so two aborts bring it back to the value of the held frames. The Specification,
section 4, sizes the 2.2 us quiet period so that no return from before an abort is left, given the ASIC's
assumed round trip, and the Protocol Models chapter, section 8, notes that no model has to tell apart returns
from two aborts back. The only outcome the documents give for such a frame is that of any return with a valid
header, in the Interface chapter, section 5.2. A tag other than the oldest attempt's aborts the channel with
flag 9, and a tag equal to it is taken as that attempt's result. top/stale_return_two_aborts checks the first:
a second test is aborted by a stopped return clock, and one held frame whose index no burst has in flight is
sent 100.01 us after that abort. The three abort records carry flags 10, 8 and 9 in turn, and the channel
recovers and runs a clean test. With the tag check of retry control removed in a scratch copy, no abort
followed the frame and the channel logged REC_PASS_RETRY records instead, so the test fails as it should. The
second case is promised nothing and has no test.

## Same-Cycle Copies

The issue-order queue is written at every column placement and read a cycle ahead at the head, at the entry
after the head and at the scan pointer. Each of these reads has a copy of the last write. The member list has a
copy of its last write as well. From the Issue Path chapter and the table's ports, each copy is needed in one
case only.

* Head. An attempt is committed into an empty queue, and its result arrives in the cycle after the commit,
  in which its transmit entry is pushed. The head's fields for the match were read in the commit cycle.
* Entry after the head. An attempt is committed behind one older attempt whose result arrives in the commit
  cycle. The older one is popped in the next cycle, and the new one, answered in its push cycle, becomes the
  head from a read made in the commit cycle.
* Scan start. A younger burst to a failing write's address is committed in the cycle in which the write's
  group scan starts, and no attempt lies between the two.
* Member list. A member is loaded in the cycle after it was listed, as for a failing read with its own ACT,
  which lists its column command at the scan start.

unit/issue_same_cycle drives these cases. 120 reads are answered in the cycle their RD is pushed, each either
at once or held until the next column command is committed, so 18 reads enter an empty queue and 31 follow a
result taken at their commit. A read of a failing write's address is offered from 24 cycles before to 2 cycles
after the write's result, and 3 of the 27 offers place it in the cycle its group scan starts. Last comes a
failing read with its own ACT. The Issue Path chapter, section 8, now states that a result may arrive in the
cycle in which its attempt's transmit entry is pushed.

Each copy was removed alone in a scratch copy of the tree and the issue unit tests were run on it. The results
are given in the following table.

| Copy removed | unit/issue_* before (12 tests) | unit/issue_same_cycle |
|---|---|---|
| none | 12 pass | passes |
| head | 12 pass | fails, the first read answered into an empty queue aborts the channel with flag 9 |
| entry after the head | 12 pass | fails, the first read answered behind a popped result aborts with flag 9 |
| scan start | 12 pass | fails, the read offered 6 cycles before the write's result is not replayed and the channel stays in DRAIN |
| member list | issue_read_retry and issue_retry_limit fail | fails, a replay at the wrong frame phase with the read offered 22 cycles before |

The test catches every copy. The member list copy was already caught by two tests.

## Full Suite

At 372941e the full suite (`python3 scripts/run_tests.py --jobs 4`) ended with `100 passed, 3 failed` in 12
minutes. The three failures are listed: mutant/M001, top/mix_rate and top/stale_return.

## Not Run

No out-of-context or area run was made, because the RTL did not change. The new tests ran under Verilator
only. Line coverage was not measured again. The head copies are reached only by results that arrive faster
than the link and the ASIC can return them, so the unit test's early answers exercise a boundary of the issue
path's ports rather than a case of the whole image. No test sends a stale frame while the channel is in QUIET,
IDLE or RECOVER, where every return is dropped whatever its generation.

## In-Flight Table Cases

Faults planted in the in-flight table had shown cases that no unit test reached from the issue path's ports: a
result matched against the second head candidate whose latest flag differs from the first one's, a retry count
read in the cycle after its write, and a replay group held behind the calendar's held data end (data_lead). The
protocol-model scenarios were not replayed at all. The new testbench tb_issue_inflight drives issue_path through
its ports only. It reads the channel state from the STATUS register and the generation bit from each column
command, and checks what the Interface chapter, section 5.1, and the Issue and Replay Protocol Models chapter,
sections 2.3 to 2.5, give: the records and their attempt counts, the commands to each address in pin order, the
device contents and the counters. The tests are in commits 3bf952d and 3a382e2. The RTL is that of b72b2b9 and
was not changed. Each test is listed in the Verification chapter, section 4.2.

### Stimulus

The head is on its second candidate when the result before it was matched in the cycle before. At the link's
rate two results come in consecutive cycles only when a one-entry frame (a write-EDC frame) follows the last entry
of the frame before it (Check Path chapter, section 5), so the second result is a write's. For the latest flags
to differ, one of the two results must belong to an attempt that a replay has superseded and whose burst is no
longer queued, so its return must come after its replay has a slot. issue_head_second holds that return about 0.2
to 0.5 us longer than the others, inside the 1.5 us round trip the ASIC is assumed to keep, and gives the other
result in the adjacent cycle. The first order is a superseded read of a failing write's address followed by the
write's replay, and the second is a read of another address followed by the superseded attempt of a younger write
in the group, which also carries an EDC error. Both orders are reached in each of the five rounds.

The retry count cannot be read in the cycle after its write through the ports. It is written one cycle after an
acceptance or a requeue. An accepted index has no attempt on the link yet. A requeued index was decided on its
latest attempt, so its next attempt is the replay, which is placed several cycles after the request and answered
later still. A scratch copy of inflight_table.sv counted, in every unit/issue test, the pops of an index in the
cycle its count was written and the nearest pop of an index after such a write:

```
issue_same_cycle  PROBE pops 226 bypass 0 nearest write to pop of its index 9 cycles
issue_retry_count PROBE pops 9 bypass 0 nearest write to pop of its index 10 cycles
issue_stop        PROBE pops 1128 bypass 0 nearest write to pop of its index 119 cycles
```

No test reached it. issue_retry_count still checks the counts at the closest spacing the ports give: a read
failing twice with its replays answered one cycle after their push, and a write group at RETRY_LIMIT 1 whose
leader fails at the limit while the companion's replay fails in the next cycle.

issue_data_lead accepts a write of another address just before a failing write's result reaches the decision,
so that it is placed after the result and its data are still reserved when the group is ready. The failing
write is offered at each of the 18 frame phases, and the other write at 10 offsets. The testbench checks that
every group starts after the last reserved data slot, taking a replay right after a first attempt as a group
start. In 140 of the 180 rounds the same-phase slot a frame before the start lay between the other write's
command and its data, which the test requires at least 3 times.

The eight scenarios without link faults run as unit/issue_model_NAME, each over every offset of its sweep. The
issue event is the push of the attempt's column command and the return event the result less the check path's
three cycles. An offer timed from a return is set when the attempt is placed, so for 43 of the 120 offsets of
model_chained_group, which lie before that placement, the offer is made at it.

### Planted Faults

Each fault was planted in a scratch copy of the tree under build/ and unit/issue was run there with
`python3 scripts/run_tests.py --only 'unit/issue' --jobs 4`. The RTL's own assertions stop a simulation at
their first error, so each failing new test was run again with `+verilator+error+limit+1000000`, to see that
the testbench's checks fail as well. The results are given in the following table.

| Fault | unit/issue (28 tests) | New tests failing | Testbench checks with the assertions passed over |
|---|---|---|---|
| none | 28 passed, 0 failed | none | |
| latest flag from the first head candidate only | 27 passed, 1 failed | issue_head_second | first order: channel stays in DRAIN (STATUS 0x1B), no record, PASSES 0. Second order: the superseded failing write is kept and replayed, 2 records, device holds 104 for 204, REPLAYS 4 for 2 |
| retry count read without its bypass | 28 passed, 0 failed | none | not reached, as above |
| a failing write's companions not queued | 17 passed, 11 failed | head_second, retry_count, six model scenarios | group_replay, superseded_attempt and failure_bypass log 2 records, replay_gap replays b2 before b1, write_order and chained_group never drain. read_then_write and replay_window pass, because no companion is involved |
| superseded results kept (retry_control.sv, at the match only) | 27 passed, 1 failed | issue_head_second | the decision's queued guard still discards a result whose burst is queued, so only a superseded attempt that is no longer queued shows the fault |
| superseded results kept, at the match and the decision | 17 passed, 11 failed | head_second, retry_count, six model scenarios | superseded_attempt: the read is replayed a third time and a result is still owed in IDLE. write_order and chained_group send a wrong data word |
| calendar data_lead taken from the floor instead of the held data end | 26 passed, 2 failed | issue_data_lead (and issue_calendar) | `replay group of t0.0/2 starts in slot 2670, before reserved data slot 2681` |
| held data_lead one slot larger | 26 passed, 2 failed | issue_data_lead, by the scheduler's assertion alone | passes: the slot gained is a data slot, which the slot rule refuses anyway |

Before this change the latest-flag fault passed all 17 issue tests and the data_lead fault was caught by unit/issue_calendar
alone. The latest-flag fault is now caught by the testbench from the outcome, and the data_lead fault by
issue_data_lead from the group start.

### Full Suite

At 3a382e2 the full suite (`python3 scripts/run_tests.py --jobs 6`) ended with `124 passed, 2 failed` in 26
minutes, with other jobs on the machine. The two failures are listed: mutant/M001 and top/mix_rate. The pair
count of issue_retry_count was made relative to its own round in f49a2d6, after which unit/issue_retry_count
was run again alone and passed.

### Not Run

The retry-count bypass has no test, for the reason above, and its fault stays uncaught. model_return_after_abort
and model_transmit_slip need link faults and a held return, which the testbench does not model. The scenarios
are replayed at the issue path's ports, not at the pins. The scheduler's check that nothing is placed in an idle
or scan step was not planted alone. No out-of-context or area run was made, because the RTL did not change, and
line coverage was not measured again.

## Held Offers in the Timing Checker

With tb_issue_timing changed in a scratch copy to offer each command for two cycles instead of one, the
unchanged timing checker failed the testbench's four-ACT case with `tFAW: OP_ACT bank 13 earliest 13, expected
10`. The checker was right, and the failure came from the case itself. It places ACTs to banks 0, 4, 8 and 12
and expects the ACT of bank 13 at the first ACT plus tFAW (90 tCK). That expected value is typed into the case
and does not come from the reference model. Bank 13 shares bank group 3 with bank 12, so tRRD_L (17 tCK) from
the fourth ACT holds it as well. Each held offer moves its placement a cycle later, the four ACTs then span 76
tCK instead of 66, and tRRD_L ends 3 tCK after tFAW. The two runs of the case are given in the following table,
in tCK of the testbench, with the results read against the window that follows the fourth ACT.

| Offers | ACTs at | tFAW ends | tRRD_L ends | Checker | Case expects |
|---|---|---|---|---|---|
| one cycle | 296, 314, 334, 362 | 386 (18) | 379 (11) | 18 | 18 |
| two cycles | 320, 342, 364, 396 | 410 (10) | 413 (13) | 13 | 10 |

The timing checker loads every register that follows next_op and next_bank (the spans of the offered command,
the entries and live bit of the offered bank, its relation to the watched banks, and whether it is an ACT for
the four-ACT window) in every cycle. A commit therefore uses the offer of the cycle before it alone, and the
results do not depend on the offer until the commit. The new testbench checks this at the checker's ports.

### Stimulus

tb_issue_timing_held drives the timing checker as the scheduler does and changes its inputs on the falling
edge only. A command's bank is watched from three cycles before its results are used. The offer is held from
the watch, or after one to six cycles of decoys, for 1 to 8 cycles or more before the commit, or decoys that
change every cycle are replaced by the command one or two cycles before the commit. When the checker's result
fits the next window, the placement can be refused up to six times. Three of four placements read the results
two cycles before their commit and lie in the window before the commit's, with a negative time, as the
scheduler commits. The others lie in the commit's own window, as in tb_issue_timing. Most placements are made at
the checker's own time and some later. The streams are those of tb_issue_timing in kind, with random registers
up to 40 or 1,023 tCK, ACT-dense streams with a long tFAW, refresh on in some streams, clears and long gaps.
The four-ACT case runs at 7, 8 and 9 cycles between ACTs with offers of 1 to 4 cycles.

### Checks

In every cycle after a clear every result of both watched banks, the PREA, REFab and MRS results and
refresh_due are compared with a reference model written from the rule table of the Issue Path chapter, section
3, with PREA taken as a PRE of every bank. A result later than the model's is counted as lost rate and an
earlier one as a violation. Each placement is also checked against the model, which flags a placement before
its rules end and one at the checker's own time that the rules would have allowed earlier. issue_timing_held
fails unless both regimes of the four-ACT case, 100 ACTs at the checker's time, 20 at the tFAW bound, offers of
1, 2 and more than 8 cycles, 100 refusals and 100 negative times are reached.

### Outcome

At 311eb70, on the RTL of c1cf074, issue_timing_held passes with 7,248 placements and 4,650,112 result checks.
942 placements were offered one cycle before their commit, 1,163 two cycles and 2,406 nine or more, with 8,549
refusals and 5,359 negative times. 500 ACTs were placed at the checker's time, 84 of them at the tFAW bound. In
the four-ACT case tFAW holds bank 13 at 7 and 8 cycles apart and tRRD_L at 9, for every offer length, and both
match the model. No result for an ACT was later or earlier than the model's.

Run with 60 streams on six simulator seeds, the testbench found one result on seed 2 that was not a held offer
at all: `OP_RD bank 3 port 0 earliest 2047, model 0`, 8,256 tCK after the last command to that bank. When a RD,
WR, PRE or REFpb rewrites a bank whose ACT time is older than the window origin, it writes the origin, which lies
4,096 tCK before the next window, and it keeps an ACT time that is not older. A bank's entries count while its
last command lies in the current or the previous epoch of 4,096 tCK, and a commit in the cycle that crosses an
epoch turn counts in the new one. Near the end of those two epochs such an ACT time can lie more than 8,192 tCK
before the tRCD read origin, which is 4,096 tCK plus tRCD behind the window four on. The 14-bit difference
wraps into the range that reads as ahead, and the bank's RD and WR results read 2,047. When a second such
command meets the bank in its last window, the age compare wraps the same way and keeps the old time, and the
bank's RD and WR results then count down from 2,047 over about 4,096 tCK. Both are lost rate, never a
violation, because an ACT time is only ever moved later than the real one, and the wrap reads it as ahead.

issue_timing_act_age makes the case with the reset values of the registers. A RD to bank 3 with no ACT is
followed by another 8,190 tCK later in 2,100 rounds, and 8,200 tCK later in 520 rounds, which steps the commits
through the epoch phase. It fails:

```
ACT time age, RDs 8190 tCK apart: 13 of 2100 rounds with results other than the model's, at most 738 such results in one round
ACT time age, RDs 8200 tCK apart: 3 of 520 rounds with results other than the model's, at most 3 such results in one round
OP_RD later than the model in 382 checks
OP_WR later than the model in 391 checks
```

The round with 738 results is the kept time, with RD and WR of bank 3 at 2,047 and then counting down for 369
cycles. In the scheduler the case needs a row left open for about 8,190 tCK without a command to its bank,
which refresh off or per-bank refresh allows. The proposed fix counts a commit in the cycle of an epoch turn in
the epoch that ends, so no bank lives more than 8,192 tCK past the start of its commit window, and compares and
moves up the ACT time against that window's start less 4,096 plus 160 tCK instead of the origin. The 160 tCK
cover four windows of 32 tCK with room to spare, and the moved-up time still lies more than the longest tRCD
before the window. A scratch copy of timing_checker.sv with that fix passes issue_timing_act_age,
issue_timing_held (also on the six seeds with 60 streams) and issue_timing. The RTL was not changed.

A model written from the rule table also applies tCCD_S from WR to RD, since the table leaves out only tCCD_L
there. The checker does not, and neither does the reference model of tb_issue_timing or the device model of the
Verification chapter. That binds only when tCCD_S exceeds WRITE_LATENCY + 4 + tWTR_S, so issue_timing_held keeps
its registers below that, and issue_timing_write_read draws them above it. It fails with 2,833 RD results
earlier than the model's, and 76 of its 800 placements lie up to 17 tCK before the rule's end. Either the table or the checker must
change. A scratch copy of the checker with tCCD_S added to the RD spans of a WR passes issue_timing_write_read
and fails issue_timing, whose model leaves the rule out. Both tests are listed in tests/known_issues.tsv.

### Planted Faults

Each fault below was planted alone in a scratch copy of timing_checker.sv, and both testbenches were run on it.
The results are given in the following table.

| Fault | issue_timing | issue_timing_held |
|---|---|---|
| none | passes | passes |
| tFAW over the last three ACTs | fails, `tFAW: OP_ACT bank 13 earliest 36, expected 18` | fails, 28,003 ACT results later than the model, first `OP_ACT bank 13 port 0 earliest 46, model 5` |
| offered bank's entries loaded only when the offer changes | fails on the checker's assertion that the entries read at the offer equal those at the commit | fails on the same assertion |
| ends of the offered command loaded only when the offer changes | fails, PRE results earlier than the model, then the checker's later-end assertion | fails, RD results earlier than the model (`earliest 64, model 66`), then the same assertion |
| placement time taken without its sign | passes | fails, 80,172 ACT, 30,469 RD and 57,899 WR results later than the model |
| ACT flag of the four-ACT window taken from the offer two cycles before the commit | passes | fails, 60 ACT results earlier than the model (`earliest 2, model 12`) and 3 later |

The last two faults pass tb_issue_timing, because it never commits a placement in the window before the commit,
and every offer it makes reaches the checker two or more cycles before its commit.

### Unit Tests

At 9d76f49 the unit tests (`python3 scripts/run_tests.py --only 'unit/' --jobs 3`) ended with `70 passed, 2
failed`. The two failures are issue_timing_act_age and issue_timing_write_read, both listed.

### Not Run

The RTL was not changed, so no out-of-context, area or whole-image run was made, and the full suite, which
synthesizes the whole design, was not run. The top-level tests were not run. The proposed fixes were run
only in scratch copies against these unit tests, not in the issue path or the top-level tests, and their timing
was not checked. The scheduler was not run with a bank left open for 8,190 tCK, so the stall of about 4,096
tCK is shown at the checker's ports only. The checker's window copies, which are a cycle late after a write of
the timing registers or TCK_PER_SLOT, were not tested with a placement close to such a write, because every
stream here clears the checker and waits eight cycles after setting its registers. The new tests ran under
Verilator only.

## Retry Count Bypass Removed

The retry count of an index is written one cycle after its acceptance or requeue, and the head's read had a
bypass for a read in the cycle of that write. No stimulus at the ports reached it (section In-Flight Table
Cases), so its planted fault stopped no test. The count is used only through the verdict of a kept result, and
a kept result is always popped, so the pop is the only read that matters. The Issue Path chapter, section 8,
now shows that no pop of an index falls in the cycle of its count's write. After an acceptance in cycle c the
index has no attempt in the issue-order queue, and its first attempt is popped in c+3 at the earliest. After a
requeue in decision cycle d the decided attempt was the index's latest and last, and its replay is popped in
d+3 at the earliest. Both writes land in c+1 and d+1. The bypass was removed in e163216, and inflight_table.sv
now reports a pop of an index in the cycle of its count's write. The check that compares every popped count
with a model of the counts stays in.

A scratch copy of tb_issue_inflight forced the write strobe and index of the count onto the first pop of
unit/issue_retry_count for one cycle. The new assertion fired:

```
scratch: forcing a retry count write of entry 0 onto its pop
[2765] %Error: inflight_table.sv:865: Assertion failed in tb_issue_inflight.dut.inflight_table: inflight_table: pop of entry 0 in the cycle of its retry count write
```

With the assertion in, the tests ended as given in the following table.

| Run | Command | Result |
|---|---|---|
| unit/issue, e163216 | `python3 scripts/run_tests.py --only 'unit/issue' --jobs 2` | 29 passed, 2 failed (issue_timing_act_age, issue_timing_write_read, both listed) |
| top/, tree of 03b97af (RTL of e163216) | `python3 scripts/run_tests.py --only 'top/' --jobs 3` | 38 passed, 4 failed: mix_rate, march_rate and march_rate_ahead (listed), registers (time-out at 900 s with the machine at a load of about 40) |
| top/registers alone, same tree | `python3 scripts/run_tests.py --only 'top/registers\.' --jobs 1` | 1 passed, in 28 s |

No top-level or unit test set off the new assertion.

The issue path was placed out of context on seeds 1 and 2 at e163216 and at its parent fafba84, with the
commands of section Merged Tree at 857f402. At e163216 yosys-abc aborted (return code 134) in the synthesis,
again on a repeat of seed 1, and Yosys went on with its earlier mapping, so the two netlists differ by far more
than the bypass. The figures are given in the following table, in MHz with the endpoints failing 120 MHz in
parentheses.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 equivalents | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| fafba84, with the bypass | 11,808 | 1,644 | 188 | 7,392 | 15,848 | 100.9 (146) | 104.2 (334) |
| e163216, without it, ABC aborted | 12,485 | 1,651 | 188 | 7,402 | 16,539 | 93.1 (306) | 108.0 (209) |

The worst path of e163216 seed 1 runs from the calendar's data_end_next to the scheduler's slot_fits (-2.41 ns),
away from the retry count. The effect of the removal on size and speed is not known from these runs.

### Not Run

The proof rests on two rules of the chapter that the new assertion does not check step by step: a burst has
at most two attempts on the link, and the scheduler takes a burst from the command queue only after the cycle of
its acceptance. No equivalence check of the table with and without the bypass was made. No whole-image run was
made.


## Assertions of the Closure Changes

The closure changes of runs 24 and 26 each came with a simulation assertion. Each was seen to fire once on a
planted fault in a scratch copy of the tree under build/, with `python3 scripts/run_tests.py --only REGEX`, as
given in the following table.

| Assertion | Planted fault | Tests | Result |
|---|---|---|---|
| no scan start in the scan step, where scan_done leaves it out (issue_scheduler) | group_scan also raised in the scan step | unit/issue_write_group | fired, once the scan pointer assertion that stopped the run first was removed from the copy |
| readiness chosen by the advance against the merged completion flags (slot_calendar) | word 4 write compared with the fetch index in place of the index after it | unit/issue_traffic, issue_order, issue_calendar | fired: `readiness chosen by the advance differs from the readiness of the next index` |
| requeue against its form ahead of the queued flag (retry_control) | retry limit left out of the early form | unit/issue_retry, issue_read_retry, top/read_retry | fired in top/read_retry: `requeue differs from its form ahead of the queued flag` |
| registered group bit of the scanned entry (inflight_table, 86f5497, since taken back) | bit read at the old scan index | unit/issue_write_group, issue_model_chained_group | fired |

With the leader compare left out of the registered group bit, 18 tests passed (unit/issue_model_*,
issue_slot_group_*, issue_slot_queue_behind_group, issue_retry*, top/dr1_* and top/read_retry). A scan starts at
the attempt after the leader's failing one, so no test scans the leader's own entry, and the compare in
scan_hit is not reached by any test. That is listed with the other paths without a test in the README.
