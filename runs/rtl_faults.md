# Replay Groups, Return-Pair Alignment, Stray Returns and Slot Length Writes

Four faults were found at the ports of gte_top with legal input. Each was mended at its
cause, and each has a test that fails on the RTL of f212ad8 and passes on the mended RTL.
Every figure below was read from the test logs named with it.

| Fault | Cause | Mend | Test | Before | After |
|---|---|---|---|---|---|
| A write whose replay fails again left the members still waiting in its first group out of its second group | the queued flag of an in-flight entry stood both for waiting in the group being placed and for a member of a later group, so the placement of a member's replay cleared the claim of the later group | inflight_table keeps one claim flag, set by a write group decided at the address of the group being placed and cleared at the next group scan; a claimed member's replay leaves it queued, and a decision's match wins over a replay placed in its cycle; a simulation model of the claim on each entry checks the flag | unit/issue_replay_regroup, 306 runs of a sweep over the release of a younger write and read | fails: "result of R4 attempt 2 (pass) retired R4, but R4 is queued to replay as attempt 3" | passes |
| Word alignment picked each return pair's offset alone, so a spread of 2 or 3 UIs broke the link at some receive clock phases | each offset is known only modulo 8, and a pair later than offset 7 wrapped to the offset 8 UIs earlier | link_rx_train places the offsets of all pairs together after the last pair, within one pattern period, so they lie between 0 and 6 (LVDS Link, section 5.3) | unit/link_word_skew, spreads of 1 to 3 UIs with the earliest pair at every offset 0 to 7 on both channels, each followed by 3 us of return frames | 36 of 72 trainings fail, OFFSETS 0x06060606 and 0x16161616 among them | 72 of 72 pass |
| A return with a valid header and a never-issued tag index was charged to the oldest attempt | retry control skipped the generation and tag compares for every result with frame_fail, which read_compare also sets for a stray and a broken read frame | read_compare sends header_fail, set only for an RXK_ERROR entry, and retry control skips the compares for it alone (Check Path, section 5.3) | top/stray_return | fails: no abort, the oldest write replayed; a frame with the other generation bit aborted the channel | passes |
| A refresh placed just after a TCK_PER_SLOT write carried an offset outside its slot | slot_last was registered from the slot end, and the timing checker stepped its channel limits by a window length a cycle old | the scheduler takes TCK_PER_SLOT a cycle after the register and forms every copy from the register, places nothing in the six cycles that follow a change, and the checker steps its limits by the registered window length (Interface, section 5.3) | unit/issue_tck_per_slot, 828 writes among 1, 8 and 16 tCK a slot against a due refresh, 259 of them in the corner | fails: the scheduler's fit assertion at 8 to 1 tCK a slot | passes |

## Not covered

- top/stray_return does not reach its third case, a read frame with a valid header whose
  entries are not intact while an attempt is on the link. The frame parser always writes
  the five entries of a read frame, so such a frame reaches the check path only across a
  start, and there its result came at most 89 ns after the start while the first attempt
  reached the link 122 ns after it. The mend for that case was shown only on a scratch
  bench that dropped an entry with a force, which is not committed.
- Under the cycle of effect that Interface, section 5.3 now states, a command placed in
  the cycle in which the register changes keeps the old slot length. On the RTL before the
  mend, unit/issue_tck_per_slot therefore fails on the scheduler's fit assertion at 8 to 1
  tCK a slot, and its changes from 16 tCK a slot pass. The hold of six cycles comes from
  the depth of the checker's look-ahead. Runs with a hold of 3 or more showed no fault,
  and it is not proved.
- The claim flag of the in-flight table rests on every replay being placed between two
  group scans and on every member having its group's address. The simulation model checks
  both in every run, and neither is proved. A second group led by a member rather than by
  the leader was not produced by the unit testbench.
- A spread of more than 3 UIs between the return pairs is neither detected nor reported,
  and skews that combine whole and fractional UIs are not tested.
- FRAME_ERRORS counts a stray with the other generation bit, although the stray is then
  discarded.

## Out of Context

link_rx alone on seed 1 reaches 192.2 MHz on clk_rx at 53e371e against 208.6 MHz at
f212ad8, both run on this machine with the same tools, against the 167 MHz target. None of
the 20 worst endpoints touches the offset placement, and one seed cannot tell this apart
from placement variation. Synthesis of issue_path alone gave 11,716 LUT4 before and
11,777 with the slot length mend, and inflight_table alone 3,393 before and 3,396 with the
claim flag.

## Decision Depth

The claim flag put retry control's requeue 14 LUT levels in front of the flag in the
whole image, and run 30 missed clk_eng there. ff111fd keeps the rules of the table above
and moves the decided attempt's queued flag into the last LUT of the queued flags, the
claim and the write requeue register (runs/pnr/whole_image.md, run 31). The four tests pass
at ff111fd in run 31's test step, and in the same run seeds 1 and 3 meet clk_eng at 97.80
and 96.85 MHz. A copy of ff111fd without the queued flag's gate on a write group's set
passed every in-flight and retry test that was run on it (README, known issue 28).
