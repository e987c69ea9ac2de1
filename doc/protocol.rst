================================
Issue and Replay Protocol Models
================================

1 Design
========

The issue, return, replay and abort rules of one channel are checked with the
rumur model checker in two Murphi models. The message model
(``model/issue_messages.m``) follows the messages between the threads, the
scheduler, the link, the device and the compare, and treats a message that its
receiver does not expect as an error. The pipeline model
(``model/issue_pipeline.m``) follows the issue and retry pipeline cycle by
cycle, with its slot calendar, its in-flight table and its retry state. Both
models have two threads, two burst addresses and a retry limit of one, which is
the smallest size at which bursts meet on one address while a retry is
pending. The rules they check are those of Architecture, section 6, with the
fixes of Design Review DR-1, DR-2 and DR-5 and the decisions taken on the
second review's cases 1, 2, 3 and 6.

``make model`` runs both models outside CI through ``model/Makefile``. Every
run generates the verifier with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it under a limit of 300 s. Besides the rule set that the RTL implements,
the Makefile runs the plan's rules and several deliberately wrong rules, and it
fails unless each of those runs fails with the error listed in section 5. A run
whose tool is missing, whose model edit did not apply or that explores no state
also fails.

Boolean constants at the top of each model select the rule set, as listed in
the following table. All are true in the rule set that the RTL implements.

=========================  ========  =========================================
Constant                   Model     Rule when true
=========================  ========  =========================================
RESULT_WAITS_FOR_WRITES    messages  Architecture, section 6, rule 1
WRITE_REPLAYS_YOUNGER      both      Architecture, section 6, rule 2
READ_WITH_WRITE_LOGGED     messages  Architecture, section 6, rule 3
HOLD_DURING_REPLAY         both      Second review, decision 1
HOLD_UNTIL_SLOT_PASSED     pipeline  Decision 1 until the last slot leaves
HOLD_WRITE_AFTER_READ      both      Second review, decision 2
RETURN_TIMEOUT             messages  Second review, decision 3
QUIET_AFTER_ABORT          messages  Second review, decision 6
DISCARD_STALE_ATTEMPTS     messages  Superseded attempts are discarded
FAILURE_BYPASS             pipeline  Hold in the cycle a failure arrives
SPACING_AS_LAST_PLAYED     pipeline  Group spacing as last played
ALLOW_READS                both      Threads may issue reads
=========================  ========  =========================================

Fields that carry no information in a state (a free entry, an empty pipe
position, an idle request) are undefined, so that states differing only there
are stored once. Tags, threads and addresses are scalarsets, so the checker
also merges states that differ only by a renaming of them.

2 Rules
=======

2.1 Entries and Tags
--------------------

Each burst owns one in-flight entry from its acceptance until it is final. The
entry index is the tag index, and the wire tag is the index together with the
generation bit. A replay keeps its burst's tag. The write data, DBI word and
expected write EDC held in the replay buffer, and the expected read data held by
read compare, therefore serve every attempt without being copied, and a replay
issue carries no data on the buses.

Attempts of one burst on the link are told apart by their order. The entry
counts its attempts on the link (``pending``), and an issue-order FIFO holds one
tag index for every attempt, pushed at issue and popped at its return. A burst
never has more than two attempts on the link, so two bits are enough for the
count. The message model checks this bound as part of its ownership invariant.
It holds at any retry limit, because the earlier attempt of a replayed companion
was issued before the failing attempt of the write that leads its group, and
therefore returns first.

The age of a burst is the slot order of its first issue. A replay keeps the age
of its burst.

2.2 Acceptance of New Bursts
----------------------------

The scheduler accepts a new burst of a thread for burst address A unless one of
the following holds.

* An entry for A is waiting to replay, or a replay command for A is booked in
  the calendar in a slot that has not yet left the window.
* A failing result for A reaches the slot decision in this cycle.
* The burst is a write and a read of A is not final. Retries count as not
  final.
* The in-flight table, the issue-order FIFO or the slot that enters the window
  is full, or a replay group is waiting for room in the calendar.

A held burst waits in its thread, and the other threads go on. A read is never
held behind an older write (Design Review, DR-2), and a write is never held
behind an older write.

2.3 Results
-----------

Returns arrive in issue order. A return during the quiet period of section 2.6,
or one that carries the other generation bit, is discarded and changes nothing.
For every other return the scheduler pops the head of the issue-order FIFO and
takes the result through the following steps.

1. A return whose header check failed is taken as a frame failure of the head.
   A return with a valid header and a tag other than the head means that a
   frame was lost, and the channel aborts with the alignment cause.
2. The pending count of the head entry is decreased. If an attempt of the burst
   is still on the link, or the burst is waiting to replay, the result belongs
   to an attempt that a replay group has superseded. It is discarded, it is not
   logged and it uses no retry.
3. Otherwise the result is the kept result of the burst. A kept pass makes the
   burst final at once. A kept failure is decided at once by the rules in the
   following table.

The following table gives the outcome of a kept failure.

============  ==================  ===========================================
Burst         Retries used        Outcome
============  ==================  ===========================================
Write         below the limit     The write and every younger burst for the
                                  same address that is not final form one
                                  replay group, in slot order. The write's
                                  retry count rises by one, the others' counts
                                  do not.
Write         at the limit        Final, hard failure. Younger bursts are not
                                  replayed.
Read          below the limit     The read replays alone and its retry count
                                  rises by one.
Read          at the limit        Final, hard failure.
============  ==================  ===========================================

A failing read with a younger write to its address in the table would be
logged as failed and not retried (Architecture, section 6, rule 3). The hold of
section 2.2 makes that case unreachable, which both models prove. The rule and
its counter stay in the RTL, with a simulation assertion that it never fires.

Rule 1 of Architecture, section 6 lets a read become final only when every
older write to its address is final. Under the holds of section 2.2 a kept
result never arrives while an older write to its address is still open,
because that write's latest attempt was issued earlier and returns earlier, and
its failure would already have superseded the read. The message model gives the
same verdict and the same state count with the wait removed. The RTL therefore
checks this condition with a simulation assertion instead of holding results.

2.4 Replay
----------

A replay group is booked in the calendar all at once, with command and write
data slots at the spacing its members had when they were last played, and in
slot order. The message model, which has no slots, issues the members one at a
time in that order. Groups for different addresses may interleave. Every replay command is issued
with the burst's own tag and the replay flag, and it increases the burst's
attempt count.

2.5 Fail Records
----------------

Every final burst produces at most one record, as given in the following
table. The attempt count in a record is the number of times the burst was
issued, companion replays included.

==================  ===============================================
Record kind         Written for
==================  ===============================================
REC_PASS_RETRY      A kept pass of a burst with at least one retry.
REC_FAIL_HARD       A kept failure at the retry limit.
REC_FAIL_NORETRY    A failing read behind a younger write, which the
                    holds make unreachable.
REC_ABORT           Each abort, with its cause in the flags.
==================  ===============================================

A burst that passed on its first attempt, or that was replayed only as a
companion and passed, writes no record. Superseded attempts and returns that
arrive after an abort write none either.

2.6 Abort and Returns After It
------------------------------

A channel aborts on a lost forwarded clock, a loss of receive alignment, a
return timeout on the head of the issue-order FIFO (4 µs by default), a
transmit reset, underrun or not-ready, and on a header-valid return with the
wrong tag. The abort stops acceptance and replay, frees every entry without
writing records for them, clears the issue-order FIFO, toggles the generation
bit and writes one REC_ABORT record.

After an abort every return is discarded until the link is up again and the
quiet period of 2.2 µs, longer than the longest round trip, has passed since the abort. Only then is a new burst
accepted. A transmit bit slip is seen only through the return timeout, because
the ASIC keeps sending idle words. Recovery therefore trains the transmit lanes
of the channel before the receive lanes.

3 Message Model
===============

The message model holds the threads' requests, the scheduler with its entries
and issue-order FIFO, a transmit pipe from the scheduler to the device, the
device memory and a return pipe from the device to the compare. Both pipes are
first in, first out. Every transition is one message, so every interleaving of
acceptance, replay, device play and return is explored.

Each thread offers two bursts, each a read or a write to either address, so
every short program of the two threads is covered. Every write stores the
complement of the address's logical value, so that any reordering of accesses
changes what a read sees or what the device holds at the end. The device can
corrupt a write's data (the write EDC then fails and the cell holds a bad
value), corrupt a read's EDC, or corrupt a return header. One fault per run
either makes the transmit link slip, after which the ASIC drops every command,
or stops the receive clock, which aborts the channel and flushes the receive
pipe. The sizes are listed in the following table.

=======================  =====
Size                     Value
=======================  =====
Threads                  2
Bursts per thread        2
Burst addresses          2
Retry limit              1
Tags                     4
Attempts on the link     4
Link bit errors per run  2
Link faults per run      1
=======================  =====

The checks are listed in the following table.

=========  =================================================================
Check      Failing condition
=========  =================================================================
Order      With the table and both pipes empty, an address holds a value other
           than its last write in logical order, unless that write failed at
           the limit or an abort intervened.
Data       A kept read result shows data other than the logical order places
           at the address, unless an older write to it failed at the limit.
Ownership  A return pairs with a free entry, an entry of another generation, a
           command of the other kind, or an attempt other than the latest. An
           entry's pending count differs from its copies in the issue-order
           FIFO or exceeds two.
Messages   A return arrives out of issue order, with nothing outstanding, or
           while the channel recovers.
Retry      A failing read is logged without a retry.
Deadlock   A state other than the completed test has no enabled transition.
=========  =================================================================

Cover statements mark the paths that a run of the decided rules must reach,
among them a write replayed with a younger burst, failures at the limit, a read
replayed alone, both holds, a superseded attempt, a return timeout and a return
discarded after an abort. Rumur fails a run in which a cover is never reached.

4 Pipeline Model
================

The pipeline model advances one engine cycle per clock transition and books
one slot per cycle. Every decision of a cycle reads the registered state at the
start of the cycle, as the RTL does, and all updates are applied at its end.
In each cycle the slot at the head of the calendar leaves the window and is
played by the device, the result at the end of the loop line reaches the slot
decision, a waiting replay group is booked if it fits, and otherwise one new
burst may take the slot that enters the window.

The model keeps only the stalls that the plan states, namely a full table, a
booked slot, a replay group waiting for room (replays first) and the holds of
section 2.2. The failure bypass of section 2.2 is the one addition, and
section 6 gives the counterexample that requires it. The sizes are scaled down
as listed in the following table.

========================================  =======  ====================
Size                                      Model    RTL
========================================  =======  ====================
Threads, burst addresses, retry limit     2, 2, 1  8, any, register
Tags                                      4        64
Write data offset K, slots                2        K register, K ≥ 12
Write data and DBI slots                  1        9
Loop from a slot to its result, cycles    3        round trip + D_EDC
Calendar depth, slots                     7        section 6, finding 4
Slot stamp modulus                        8        16-bit slot count
Link bit errors per run                   2        any
========================================  =======  ====================

The order, data, ownership and retry checks are those of section 3. Instead of
deadlock, which a running clock never shows, the model checks the liveness
property that from every state the test can still complete with every burst
final. Its covers add the failure bypass, the hold until the last slot has left
the window, and a replay group waiting for room.

5 Results
=========

The runs below were made by ``make model`` with rumur 2025.02.02 and GCC 12.4
on a 15-core Xeon at 2.0 GHz, with four checker threads for the runs that
explore the whole state space and one thread for the others. The following
table lists every run, the rules it changes and its verdict.

============================  ==============================  =========  =========  =======
Run                           Change                          Verdict    States     Time, s
============================  ==============================  =========  =========  =======
messages_decided              none                            pass       878,955    11
messages_no_result_wait       rule 1 wait removed             pass       878,955    12
messages_plan                 decisions 1, 2, 3, 6 removed    retry      1,263      1
messages_no_decision_1        decision 1 removed              data       8,771      1
messages_no_decision_2        decision 2 removed              retry      1,235      0
messages_no_decision_3        decision 3 removed              deadlock   3,004      0
messages_no_decision_6        decision 6 removed              messages   1,791      0
messages_wrong_group          failing write replays alone     data       8,535      0
messages_wrong_group_writes   as above, writes only           order      10,506     1
messages_wrong_superseded     superseded attempts kept        ownership  8,536      0
pipeline_decided              none                            pass       488,091    42
pipeline_calendar_6           calendar of 6 slots             liveness   485,115    58
pipeline_no_bypass            no failure bypass               data       69,175     4
pipeline_hold_until_booked    hold ends at booking            data       240,806    14
pipeline_first_issue_spacing  first-issue spacing, 16 stamps  liveness   1,079,232  112
pipeline_no_decision_1        decision 1 removed              data       240,806    14
pipeline_no_decision_2        decision 2 removed              retry      5,170      0
pipeline_wrong_group          failing write replays alone     data       10,453     1
pipeline_wrong_group_writes   as above, writes only           order      9,468      1
============================  ==============================  =========  =========  =======

A verdict other than pass names the check that fails. The times are wall-clock
times reported by each verifier. The whole of ``make model`` took 3 min 2 s
with three runs in parallel on a machine shared with other jobs. Each run is far
under the 300 s limit, so neither model had to be cut down beyond the sizes of
sections 3 and 4.

The models were run again at b72b2b9, after the registered acceptance and the
other one-cycle moves of the Issue Path chapter, and every run gave the same
verdict and state count as above. The models themselves were not changed for
those moves. A thread's ready one cycle after the acceptance only slows the next
request, which a model that accepts a burst every cycle already covers, and the
records, counter events and abort cause that now come a cycle later are not
part of either model.

6 Findings and Choices
======================

The plan's rules, run as written, fail in the message model with a failing read
logged without a retry, which is the second review's case 2. Each decision
removed alone gives the failure that it was taken for. The following table
lists every counterexample and the scenario that turns it into a testbench case.

=============================  ==========================================  ==============================
Run                            Counterexample                              Scenario
=============================  ==========================================  ==============================
messages_plan                  R(X) and W(X) issued, R fails its EDC and   model_read_then_write
                               is logged without a retry.
messages_no_decision_1         W(X) fails, R(X) is accepted before the     model_replay_window
                               replay and reads the corrupted cell.
messages_no_decision_2         As messages_plan.                           model_read_then_write
messages_no_decision_3         The transmit link slips under an            model_transmit_slip
                               outstanding read and the channel hangs.
messages_no_decision_6         R(X) is outstanding when the receive clock  model_return_after_abort
                               stops, and its return arrives after
                               recovery with nothing outstanding.
messages_wrong_group           W(X) replays without the younger R(X),      model_group_replay
                               which read the corrupted cell.
messages_wrong_group_writes    W1(X) replays after W2(X) and X ends with   model_write_order
                               W1's data.
messages_wrong_superseded      R(X)'s superseded attempt is taken as its   model_superseded_attempt
                               result.
pipeline_no_bypass             R(X) is accepted in the cycle W(X)'s        model_failure_bypass
                               failure reaches the decision, joins
                               neither the group nor the hold, and reads
                               the corrupted cell.
pipeline_hold_until_booked     The hold ends when the group is booked,     model_replay_gap
                               and R(X) takes a slot between W1' and W2'.
pipeline_first_issue_spacing   A group led by a replayed write keeps its   model_chained_group
                               first-issue spacing, which outgrows the
                               calendar, so it never books.
pipeline_calendar_6            A group spanning the whole loop plus its    model_chained_group
                               write data does not fit a 6-slot calendar.
pipeline_no_decision_1         As messages_no_decision_1, cycle by cycle.  model_replay_window
pipeline_no_decision_2         As messages_plan, cycle by cycle.           model_read_then_write
pipeline_wrong_group           As messages_wrong_group, cycle by cycle.    model_group_replay
pipeline_wrong_group_writes    As messages_wrong_group_writes, cycle by    model_write_order
                               cycle.
=============================  ==========================================  ==============================

The findings that shape the RTL are these.

1. A replay keeps its burst's tag, against Architecture, section 6, which gives
   a replay a tag of its own. The replay buffer and the expected data are held
   by tag index, and a replay issue carries no bus data, so a new index would
   have no data behind it.
2. The hold on an address with a pending replay ends only when the group's last
   command slot has left the window. Ending it when the group is booked lets a
   new burst take a free slot between the group's commands. In the pipeline
   model a waiting group already stops every new burst, so removing decision 1
   gives the same counterexample as ending the hold at booking.
3. The hold also applies in the cycle in which a failing result reaches the
   decision. The group's members and the hold are both taken from the state at
   the start of that cycle, so a burst accepted in it would otherwise join
   neither.
4. A group keeps the spacing its members had when last played. Every member's
   latest attempt was issued after the leader's failing attempt and before its
   result reached the decision, so a group spans at most one loop. The calendar
   depth must therefore be at least the loop in slots plus K plus the 9 data and
   DBI slots plus the slot that enters the window. With the longest
   issue-to-result time of 2.09 µs, D_EDC included (262 slots), this is 272 + K
   slots. The model, with one data slot, passes at 7 slots and fails at 6, as
   the same formula gives.
5. Rule 1's wait never engages, as section 2.3 explains, and becomes an
   assertion. Rule 3 becomes an assertion and a counter.
6. A passing burst is final at once and a failing one is decided at once, so no
   result waits for older bursts.

The model writer also chose the following, none of which the plan settles. A
companion replay uses no retry of the companion. The attempt count in a record
counts every issue. A write that fails at the limit does not replay its younger
bursts, which then fail on their own if they read its cell. A header check
failure is a frame failure of the head of the issue-order FIFO. A header-valid
return with the wrong tag aborts the channel. While a replay group waits for
room, no new burst is accepted.

7 Scenario Files
================

Each counterexample is a scenario in ``tests/cases/model_*.txt``. The eight
scenarios without link faults are replayed at the issue path's ports by the
issue_model unit tests (Verification, section 4.2), and model_return_after_abort
and model_transmit_slip are not run by a testbench. A scenario is plain text with one statement a line and
fields separated by blanks. Lines starting with ``#`` are comments. Bursts are
named ``b0`` to ``b9``, and ``b1/2`` is the second attempt of ``b1``. The burst
addresses X and Y stand for two burst addresses in different banks, chosen by
the testbench. Statements run in file order, and each thread offers its bursts
in that order. The statements are listed in the following table.

===============================================  ===================================================
Statement                                        Meaning
===============================================  ===================================================
``limit N``                                      Retry limit register.
``burst NAME THREAD OP ADDRESS [at EVENT ±N]``   The thread offers a read or write to the scheduler,
                                                 not before N engine cycles from the event.
``sweep NAME FIRST LAST``                        The test runs once for each offset of the burst's
                                                 event from FIRST to LAST.
``error NAME/ATTEMPT KIND``                      The ASIC model corrupts that attempt. KIND is
                                                 ``write-data``, ``read-edc`` or ``header``.
``fault KIND at EVENT ±N``                       ``transmit-slip``, ``receive-clock-stop`` or
                                                 ``receive-clock-start``.
``delay NAME/ATTEMPT at EVENT ±N``               The ASIC model holds that return until then.
``expect link ADDRESS NAME/ATTEMPT ...``         Every command to the address on the transmit link,
                                                 in pin order.
``expect kept ADDRESS NAME ...``                 The last attempts of the bursts to the address
                                                 leave the pins in this order.
``expect spacing A/N B/M same C/P D/Q``          The slot distance from A/N to B/M equals that from
                                                 C/P to D/Q, where both attempts exist.
``expect discarded NAME/ATTEMPT``                The return is taken and neither compared nor
                                                 logged.
``expect record KIND NAME ATTEMPTS``             One fail record of that kind and attempt count.
``expect records N``                             Fail records of the channel in the test so far.
``expect abort CAUSE``                           One REC_ABORT record with the cause flag.
``expect recovered``                             The link is up again and the channel accepts
                                                 bursts.
``expect memory ADDRESS NAME``                   The device holds that burst's data at the end.
===============================================  ===================================================

The events are ``issue NAME/ATTEMPT``, the cycle in which the attempt's command
is given its slot, ``return NAME/ATTEMPT``, the cycle in which the last receive
entry of its return frame is presented to the engine, and ``recovered``, the
cycle in which the link reports that it is up again.

8 What the Models Leave Out
===========================

Neither model covers more than one abort in a run, so the generation bit never
has to tell apart returns from two aborts back. The quiet period ends in the
message model only when no command or return from before the abort is left,
which is what the 2.2 µs quiet period must guarantee, and the figure itself is not
checked. The models leave out the device timing rules, ACT and PRE commands,
DBI, the data buses from the threads, the engine's limit of one accepted burst
in four cycles (the pipeline model accepts one a cycle, which covers it),
the two slots in some engine cycles, the receive-slot margin, resets of single
clock domains, and the fail log with its drops. The pipeline model has no abort
and no return timeout, which the message model covers.
