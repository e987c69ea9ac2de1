.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their resolution
.. ============================================================================

Design Review
=============

1. Design
---------

The plan of the image was reviewed against the requirements before design work began,
and the design review of the plan gave findings DR-1 to DR-8. A second review, made by
reading the plan and the requirements, gave cases S1 to S6. The decisions taken on
them are cited elsewhere as the second review, decision 1 to 6. The protocol models gave
findings P1 to P6, which are those of the Issue and Replay Protocol Models chapter,
section 6. Each finding is a concrete case that the plan handled wrongly.

Section 6 gives the review of the revised slot decision of the Issue Path chapter,
section 10, with findings R1 to R11. Section 7 gives the review of the fail histogram
of the Check Path chapter, section 6.5, with findings H1 to H10.

Every row gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. A test is named as the runner names it, and a model run as
the model Makefile names it. A case that no test or run covers yet is marked as not yet
covered.

2. Design Review of the Plan
----------------------------

The findings of the design review of the plan are given in the following table.

.. list-table:: Design review of the plan
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A read of X fails its EDC through a link error, a write of X issues three slots
       later, and the replay of the read sees the new data, so a link error is logged
       as a cell failure. A failing write replayed after a younger write to X
       overwrites that write.
     - serious
     - In-flight address table. A failing write replays with every younger burst to its
       address, in order.
     - dr1_read_write, dr1_write_write_read, issue_read_retry, issue_write_group,
       model runs messages_wrong_group, messages_wrong_group_writes,
       pipeline_wrong_group and pipeline_wrong_group_writes
   * - DR-2
     - Holding every read until the EDC of its older write is final costs about
       1.68 us a pair, so W(X), R(X) loops reach 9.5 M bursts/s against 19.2 M.
     - serious
     - A read issues at once, and only its result may wait for older writes.
     - write_verify_rate
   * - DR-3
     - With a transmit PLL on each side, the recovery of one channel reloads the slot
       counters and moves the other channel's words one slot late for the rest of the
       test.
     - serious
     - One transmit PLL through the edge clock bridge, one clk_tx domain and one slot
       counter, aligned once after a transmit reset and never reloaded.
     - latency, link_loopback, ecp5_clock_reset, clocking run record, section 2
   * - DR-4
     - A reset of one side of a toggle crossing leaves the other end with a stale event,
       or loses one sent during the reset.
     - serious
     - A reset of either side resets both ends, and a sender starts only when both ends
       are out of reset.
     - reset_eng, reset_tx, reset_rx_a, reset_rx_b, reset_sdr, reset_usb, cdc_sync,
       cdc_handshake, cdc_fifo
   * - DR-5
     - A transmit reset in mid-traffic discards issued words while their in-flight
       entries stay, so returns stall or pair with the wrong expected data.
     - serious
     - A transmit reset aborts both channels with abort records and realigns the slot
       counter.
     - reset_tx, link_loopback
   * - DR-6
     - The host drains about 40 MB/s, so the log fills in under 3 s and a wrapping log
       loses records uncounted. A reset of clk_sdr or clk_usb alone also loses records.
     - serious
     - A full log refuses records, every unlogged failing burst is counted, and a record
       leaves the log only when the bridge has taken it.
     - log_drops, reset_sdr, reset_usb, host_log
   * - DR-7
     - Reads booked at the full receive rate with a return clock 100 ppm slow build a
       backlog without bound.
     - serious
     - One spare receive slot in every 64 read returns by default, programmable.
     - ppm_slow
   * - DR-8
     - CLKOUT on A2 is not a global clock pin, and through fabric routing the clock
       insertion and output path leave no setup margin at 60 MHz.
     - serious
     - The ULC PLL in zero-delay feedback is always in the clk_usb path.
     - ecp5_pll, clocking run record, section 2. Budget from routed delays not yet
       covered

3. Second Review
----------------

The cases of the second review and the decisions taken are given in the following
table.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - W1(X) fails and its group with R2(X) is booked at once, but a new W3(X) takes a
       free slot between the group's commands. R2's replay reads W3's data and a good
       device is logged as failing.
     - serious
     - Second review, decision 1. From a failure until the last command of its group has
       passed its slot, new bursts to that address are held. Burst age is slot order.
     - issue_replay_hold, model runs messages_no_decision_1, pipeline_no_decision_1
   * - S2
     - In a (r0, w1) march element the write issues before the read's result returns,
       so every failing read is logged without a retry.
     - serious
     - Second review, decision 2. A write waits until every older read of its address
       is final, retries included. Other addresses continue.
     - dr1_read_write, issue_read_retry, model runs messages_plan,
       messages_no_decision_2, pipeline_no_decision_2. Rate cost not yet covered
   * - S3
     - The ASIC slips on the transmit link and drops every command while idle words
       still return. Nothing aborts and the channel hangs.
     - serious
     - Second review, decision 3. A return timeout on the oldest attempt aborts the
       channel, and recovery trains that channel's transmit lanes while clk_tx runs.
     - transmit_slip_a, issue_timeout, link_loopback, model run
       messages_no_decision_3
   * - S4
     - An asynchronous clear of the running end of a crossing, when the other domain
       resets, can leave the running logic with mixed old and new state.
     - serious
     - Second review, decision 4. The running end clears synchronously from the other
       side's state seen through a synchronizer, blocking transfers first.
     - cdc_sync, cdc_handshake, cdc_fifo, reset_sdr, reset_rx_a. Metastable capture
       cannot be shown in simulation
   * - S5
     - Two CLKDIVFs can start half a slot apart, and the slot counter's paths to the far
       framer cross between two untimed clock nets.
     - serious
     - Second review, decision 5. One CLKDIVF drives clk_tx over the global network, and
       its reset is released while the edge clock is stopped.
     - ecp5_clock_reset, latency, clocking run record, section 2, and the first
       whole-image route, where clk_tx is met on four seeds
   * - S6
     - After a reset of clk_eng alone, new stamps wait for the running transmit counter
       to wrap, and old returns pair with reused tags.
     - serious
     - Second review, decision 6. An engine reset also resets and realigns the transmit
       domain, returns are discarded for 2.2 us after any reset or abort, and wire tags
       carry a generation bit.
     - reset_eng, issue_clock_reset, ecp5_clock_reset, link_loopback, stale_return, model
       run messages_no_decision_6

4. Protocol Models
------------------

The findings of the protocol models are given in the following table.

.. list-table:: Protocol model findings
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A replay with a new tag has no write data, DBI or expected data behind it,
       because these are held by tag index and a replay carries nothing on the buses.
     - serious
     - A replay keeps the tag of its burst, and attempts are told apart by their return
       order.
     - model runs messages_decided, messages_wrong_superseded
   * - P2
     - The hold on an address ends when the group is booked, and R(X) takes a slot
       between W1' and W2'.
     - serious
     - The hold ends only when the group's last command slot has left the window.
     - model run pipeline_hold_until_booked
   * - P3
     - R(X) is accepted in the cycle in which W(X)'s failure reaches the decision, joins
       neither the group nor the hold, and reads the corrupted cell.
     - serious
     - The hold also applies in the cycle the failure arrives.
     - model run pipeline_no_bypass, unit/issue_failure_bypass
   * - P4
     - A group that keeps its first-issue spacing outgrows the calendar and is never
       booked.
     - serious
     - A group keeps the spacing its members had when last played, and the calendar
       covers the loop plus K and the data slots.
     - model runs pipeline_first_issue_spacing, pipeline_calendar_6
   * - P5
     - The wait of a read's result for older writes never engages under decisions 1
       and 2, and the not-retried read cannot arise.
     - minor
     - Both become simulation assertions, and the not-retried case keeps its counter.
     - model run messages_no_result_wait
   * - P6
     - Holding a result for older bursts only lengthens the EDC loop, because a kept
       result never arrives while an older burst to its address is open.
     - minor
     - A passing burst is final at once and a failing one is decided at once.
     - model run messages_no_result_wait

5. Changes During Implementation
--------------------------------

Implementation changed the plan where the tools could not build it or where a test or
run showed a fault. Each change is given in the following table with the concrete case
that showed it. I1 to I4 went through the same check of concrete cases as the plan, and
I5 to I12 have not yet had a review of their own.

.. list-table:: Changes during implementation
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - With the transmit PLL in the lower-right corner, the bridge on edge clock 0 and
       the receive clocks on edge clock 1, nextpnr gives the receive edge clocks index 0
       and the transmit divider then collides with channel A's divider. Packing stops
       with "failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI".
     - serious
     - The transmit PLL moves to the lower-left corner, so the transmit reference goes
       to W2 and the SDRAM reference to W25. The bridge drives edge clock 1 of banks 6
       and 3, the receive clocks use edge clock 0 of banks 7 and 2, and one divider
       (right CLKDIV1) makes clk_tx over the global network. The pinout is fixed from
       this point.
     - run record runs/ooc/clocking.md, check check/pins
   * - I2
     - A transmit word reached link_tx up to three engine cycles after its slot started,
       because the scheduler registered its slot decision twice. With a release 8 slots
       after the stamp the first words were late, link_tx dropped them and the channel
       aborted on an underrun in its first test.
     - serious
     - The scheduler decides a window ahead and pushes within two cycles, and the release
       is 12 slots after the stamp, which covers three (LVDS Link, section 4.2). L_TX is
       14.5 slots on both channels.
     - unit/link_loopback, top/smoke
   * - I3
     - A link recovery takes 34 to 43 us in which no command reaches the device, longer
       than nine refresh intervals (17.1 us), so the device goes without refresh.
     - serious
     - The scheduler keeps placing refreshes while a channel recovers its receive link and
       postpones them, two at most, while link_tx sends transmit training. When the
       transmit direction itself is lost the ASIC refreshes the device on its own, an
       external assumption (Specification, section 9).
     - top/clock_stop_a, top/receive_slip_b, top/transmit_slip_a, top/reset_tx
   * - I4
     - A replay group that starts without an ACT of its own takes the column of the last
       accepted burst, so a stuck cell read again at another column passes and is logged
       as passing on retry.
     - serious
     - The scheduler keeps each accepted burst's column per tag and a replay reads it.
     - top/read_retry
   * - I5
     - Back-to-back row-hit writes at K = 16 leave in pairs 9 and 25 slots apart, because
       two data blocks cover every slot and the third WR finds no slot free of data. Writes
       reach 6.9 M bursts/s against the 11.4 M of Specification, section 3.
     - serious, rate
     - The calendar fits a write's data one slot behind the last block, or a multiple of 10
       slots later, or anywhere once its WR lies 10 slots before the reserved end, and
       WRITE_OFFSET resets to 61 (runs/link_rate.md).
     - top/write_rate, unit/issue_calendar
   * - I6
     - In the whole image clk_tx reaches 115.1 and 120.8 MHz on the transmit reset's route
       across the die and on the crossing memory read into the release compare.
     - serious, timing
     - Each link_tx synchronizes the transmit reset again and holds the next entry in flops
       ahead of the compare, at one slot of release margin (LVDS Link, section 4.2).
     - unit/link_loopback, top/latency, whole-image runs 3 and 4
   * - I7
     - Each crossing cell sends its alive level as a LUT of its two link-state flops. Both
       change on the LINK_WAIT to LINK_UP step, so alive can pulse low and an end that is
       up restarts the link, losing a word accepted just after the other end came up.
     - serious
     - LINK_UP is 2'b11, so alive and up are single state bits.
     - check/cdc_cases, whole-image runs 3 and 4 (Sign-off Runs, section 7)
   * - I8
     - A clk_sdr reset while the host holds off a log read sends the record in progress
       with its first three words and zeros after them, with the record magic, so the host
       logs a failure at bank 0, row 0, column 0.
     - serious
     - The bridge sends a record only once all 16 words are in one of two record buffers,
       and every record after the log goes down as 64 zero bytes (Host and Fail Log,
       section 6.6).
     - top/log_read_reset, unit/host_log
   * - I9
     - The interface gave IDLE_WORD as 0xC05AA50F, whose 0, 5, A and F nibbles equal their
       own rotations, so a one-lane slip by two UIs would not disturb it.
     - minor, documentation
     - The interface gives the RTL value 0xC139E7B2, none of whose nibbles equals a
       rotation of itself.
     - top/idle_word
   * - I10
     - With random power-up state in simulation, the SDRAM controller's command reached its
       pads at the first clock edge in reset, and the SDRAM model saw PRECHARGE ALL before
       the power-up wait (unit/host_log, 2 of 15 seeds).
     - minor
     - The command pins take deselect, and the bridge's strobes their idle level, through
       the pad data inputs while the domain is in reset.
     - unit/host_log on 15 seeds by hand
   * - I11
     - The issue-to-result time left out the wait for the receive slot booked for a
       return, up to RX_HORIZON slots (0.192 us at 24). A return could then arrive
       2.09 us after its issue, after the 2 us quiet period that follows an abort.
     - minor
     - T_RT is 2.09 us in the Specification, section 4, and the quiet period is 200
       engine cycles (2.2 us). The table depths and the calendar span are unchanged.
     - top/registers reads the new reset value. top/stale_return sends returns of an
       aborted test after the quiet period, in the next test.
   * - I12
     - The log engine tested a crossing FIFO's level, staged the record and updated
       the occupancy in one clk_sdr cycle, and host_top missed 133 MHz out of context
       on seed 1 by 0.01 MHz.
     - minor
     - The whole-record flags are registered, and a record starts in the second idle
       cycle, so a flag is never stale.
     - unit/host_log with an assertion on each record start, host run record

6. Review of the Revised Slot Decision
--------------------------------------

The revised slot decision of the Issue Path chapter, section 10, was reviewed against
the requirements and the plan, together with sections 1 to 5 of that chapter, the
Specification and the slot pipeline model. Section 10 was read at commit 7bc294d, and
its later text, not yet committed, was read at the start and at the end of the review.
The model (model/slot_pipeline.m) and the rate script (model/slot_rate.py) were read and
run as they stood, not yet committed, over 7bc294d, from a copy of the model folder.
Cases were worked slot by slot, by hand and with short scripts that place the stream,
the RD and the row lane's commands in the slots and windows of the 25-slot frame under
the device rules of section 3. Nothing was built or simulated in RTL, and the logic
depth and size estimates of section 10.10 were not checked beyond their arithmetic. In
this section B1, B2 and S1 to S7 are the stalls and bypasses of the Issue Path chapter,
section 10.4, not the cases of the second review.

The following cases gave no fault. Two bursts to one address cannot share a window or
follow in consecutive windows, because S1 keeps a bank out of the decision for a cycle,
and a read then a write to one address is held at acceptance. A write then a read to one
address is decided two cycles apart and reads the write's counters. Commands to one bank
group or to different groups in consecutive cycles meet their group and channel rules
through B1, except the ACT window (R7), and a command whose bank was placed two cycles
before reads that placement from the counters. A read-only stream is bound by the
receive link at 11.016 slots a read (11.35 M bursts/s), which the rate script also gives
with and without refresh. A stream of row-miss reads in one bank group is bound by the
receive link, not by tRRD_L or tFAW, because its ACTs are about 88 tCK apart. The spare
receive slot absorbs about 1,400 ppm, far above the 200 ppm of a slow return clock, and
the horizon and the booking are those of section 2.5. A group interrupted by an abort or
by a reset of any clock domain is flushed as in section 6 of that chapter, a channel stop
lets a placed group finish, and retries to the limit end as in section 4.1. A group of
405 slots (section 10.8) leaves about 27 refreshes owed, at most 2 for any bank. Whether
the device standard counts postponed REFpb per bank or in total is not in the project's
sources and was not checked.

The findings are given in the following table. A rate figure from the rate script names
the settings it was run with. The Fix column gives the proposed fix and then the change
that was made, with its commit.

.. list-table:: Review of the revised slot decision
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write-only stream of row hits, as top/write_rate runs it. At K = 61 the stream
       pitch of section 10.6 is 14 slots, so the channel places one write every 14 slots,
       125 M / 14 = 8.93 M writes/s, against the 10.26 M (90 % of the specification's
       11.4 M) that the test asks and the 10.7 M it reaches today. G is at least 4, so no
       K gives a pitch below 13 (9.62 M). The rate script with every thread writing gives
       8.93 M without refresh and 8.75 M with per-bank refresh. Section 10 at 7bc294d.
     - serious, rate
     - Needs a design choice, for example a pitch of 10 at K = 61 (G = 1, the write fit
       of today) while no read is queued, entered as a new stream. Section 10.9 must
       derive the write-only rate beside the mixed one. Chosen at b7fe9b9, section 10.6:
       while no read is offered or queued, writes use the write-only pitch P_W, the
       smallest pitch of at least 10 slots with K mod P_W between 1 and P_W - 9 (11 at K
       = 56), and a stream changes pitch only by starting again. Section 10.9 derives
       10.55 M writes/s beside the mixed bound, and the March bound of 7.66 M stays.
     - rate runs rate_writes (10.33 M writes/s, 0.7 % above 10.26 M) and
       rate_writes_one_pitch (8.88 M, fails as stated). top/write_rate on the rebuilt
       scheduler, not yet covered
   * - R2
     - Per-bank refresh in a 1:1 mix of row hits at the bound with every bank open. The
       free transmit slots are the three of every 14 left in the gap beside the WR and
       the RD, and the row lane places one command a window, so 68 windows in 350 slots
       hold a free slot (61 with the RD one slot after the WR). That gives 46.1
       placements an interval against the 48 refresh commands of section 10.9. The chain
       of REFpb, reopening ACT (tRFCpb) and next REFpb (tRC after any ACT) also takes 110
       of the 118.75 tCK between refreshes, so every slot or window wait delays the next
       refresh. Worked slot by slot over 14,000 slots with the stream held, the refresh
       step first (section 10.3) keeps refreshes in pace but leaves a refreshed bank
       closed 2,111 tCK on average and 3,720 at most, against the 96 tCK of section
       10.9, with 11 of 16 banks closed on average. With a ready reopening ACT placed
       before the refresh step, 500 of 943 refreshes due are placed and the debt grows
       without bound. The rate script with mix_rate's eight banks and the write offer of
       R3 corrected gives the same two outcomes over 416,663 slots. Taking a job's ACT
       while S1 excludes the refresh bank, as the model and the script do, holds
       17.84 M bursts/s with up to 7,651 refreshes owed. Taking none while a refresh is
       owed keeps at most 5 owed, and the rate falls to 10.43 M (23.97 slots a pair).
       Most refresh steps there find no free slot in their window. Section 10 at
       7bc294d.
     - serious
     - Needs a design choice of the refresh policy (the order of refresh steps and
       reopening ACTs, or a stream gap that holds the refresh commands). Keeping a
       refreshed bank closed until the next REFpb was tried in the rate script and still
       left 7,582 owed. The bound, the 96 tCK closure and the refresh term of the queue
       wait in section 10.8 must then come from a slot-by-slot run with refresh and both
       lanes. Chosen at b7fe9b9, sections 10.3, 10.4 (S4) and 10.7. All-bank refresh in
       groups of four, from the revision after 7bc294d, stays the policy, so the 96 tCK
       closure no longer applies. With per-bank refresh every job waits while a REFpb is
       owed, and the row lane takes no job while a refresh is owed.
     - rate runs rate_per_bank (at most 2 owed, 10.34 M bursts/s) and
       rate_per_bank_no_stop (7,436 owed and rising, fails as stated), model runs
       slot_per_bank and slot_per_bank_no_stop. The full-length Verilator run with the
       device model's refresh check is not yet covered
   * - R3
     - The mixed rate with top/mix_rate's threads, 0 to 3 reading and 4 to 7 writing,
       so that the round robin of section 2.1 accepts four reads and four writes in
       turn. The column lane takes the oldest job whatever the window, so a write is
       offered to windows where it cannot fit and is dropped (S2), and the next select
       skips its bank (S1). When that select is the one for the stream window, no write
       is offered there, S5 keeps the slot empty and the stream restarts P + 10 slots
       later. The rate script without refresh gives 17.80 slots a pair (14.04 M
       bursts/s), and over 20,000 cycles 422 of 1,554 distances between WRs were 24 to
       32 slots rather than 14. With a write offered only where it can fit, the same run
       gives 14.00 slots a pair (17.86 M). A deeper job queue alone gives 14.58 (8
       entries) and 14.00 (16). Section 10 at 7bc294d.
     - serious, rate
     - Clear correction. The select stage adds "The column lane takes a write only for a
       window that holds the slot continuing the write stream or a slot at which a new
       stream can start (section 10.6)." Section 10.9 states the offer pattern that the
       bound assumes. Done at c63bbaf, section 10.3 as proposed, with the offer pattern
       in section 10.9.
     - rate runs rate_decided (17.77 M bursts/s) and rate_any_window (14.83 M with
       round-robin acceptance, fails as stated). top/mix_rate on the rebuilt scheduler,
       not yet covered
   * - R4
     - All-bank refresh. A WR to bank 5 is selected in cycle d - 1 and decided in d, and
       the REFab falls due at the end of d - 1. The select stage of d excludes only column
       jobs, so it takes PREA, and the decision of d + 1 reads bank 5's PRE counter before
       the WR's commit has loaded it. B1 applies group and channel rules only, so PREA
       can take the first slot of window d + 2, 1 to 16 tCK after the WR, against
       WRITE_LATENCY + 4 + tWR = 29 tCK. An ACT in the row lane's decision stage is missed
       the same way (tRAS), and so is the PREA of a mode register write. In per-bank mode
       the select table excludes jobs only, so the refresh step's PRE can follow a WR to
       its bank decided one cycle before in the same way. The model excludes the refresh
       bank (run slot_no_bank_exclusion fails with tRP broken) and has no PREA. Section 10 at
       7bc294d.
     - serious
     - Clear correction. The Excluded row of the select stage reads "a job or the
       refresh step of a bank held by a candidate in the decision stage, PREA while
       either lane has a candidate in the decision stage", and S1 adds "and does not
       take PREA while either lane has a candidate under decision". Done at c63bbaf,
       section 10.3 (Excluded row) and S1: the refresh step skips a bank under decision.
       PREA, REFab and MRS already waited for empty decision and commit stages (S8,
       added after 7bc294d), which is stricter than the proposed wait, so the PREA and
       ACT cases needed no further change.
     - model runs slot_refresh_step_in_flight (tRTP broken, as stated) and
       slot_all_bank_in_flight (tRP broken), with a PRE counter that holds the write
       recovery, scenario model_slot_refresh_step_write. An issue-path test with REFab,
       MRS and a per-bank refresh falling due in each cycle around a WR's decision is
       not yet covered
   * - R5
     - A replay group that precharges its bank. W(X) had its own ACT and fails, and the
       last job J, a WR to another row of X's bank, is decided in cycle e - 1. In e the
       job queue and the select and decision stages are empty, as S6 asks, so the group's
       PRE is decided in e for window e + 1 while J commits in e. The bank's PRE counter
       does not yet hold J's write recovery and B1 does not bypass bank rules, so the PRE
       can follow the WR by 1 to 16 tCK against 29. The model books a group only with the
       commit stage empty as well, so it differs from the text. Section 10.4 at 7bc294d.
     - serious
     - Clear correction. S6 reads "A replay request waits until the job queue and the
       select, decision and commit stages are empty." Done at c63bbaf, S6 as proposed.
       At b7fe9b9 the group no longer waits for the job queue (R9), and the lanes select
       nothing while a replay can book.
     - model run slot_group_in_commit (tCCD_L broken, as stated), scenario
       model_slot_group_in_commit. The model has no rows of one bank, so this PRE after
       a WR is not reached. unit/issue_slot_group_row places the other row's WR and the
       group's PRE no nearer than 64 tCK on either scheduler, so the case is not reached
       at the ports and is not yet covered
   * - R6
     - Window sizes at the commit. Section 10.3 has the commit stage read the window
       sizes of cycles w + 1 and w + 2. A placement's time counts from the start of
       window w, because its decision read counters that count from there, and the
       counters that the decision of w + 1 reads count from the start of window w + 2,
       so the load needs the sizes of windows w and w + 1. Window sizes over cycles 0 to
       5 of a frame are 2, 1, 2, 1, 1 and 2 slots. An ACT at tCK 7 of window 3 then
       loads tRCD_RD as 7 + 18 - 8 - 16 = 1 rather than 7 + 18 - 8 - 8 = 9, and a RD
       decided in cycle 4 takes window 5 only 10 tCK after the ACT. The model counts in windows of one size
       and cannot show it. Section 10 at 7bc294d.
     - serious
     - Clear correction. The commit stage reads "window sizes of cycles w and w + 1",
       and section 10.5 states that a commit loads the later of the count less the size
       of window w + 1 and the placement time plus the span less the sizes of windows w
       and w + 1, the time counted from the start of window w. Done at c63bbaf, the
       commit stage table and section 10.5 as proposed.
     - unit/issue_slot_act_read runs a row miss from every frame phase and passes, but
       the exact case, an ACT at the last tCK of a single-slot window, was not reached
       at the ports, so it is not yet covered. The model counts in windows of one size
   * - R7
     - The ACT window under B1. ACTs at 0, 6, 12 and 18 tCK fill the four counters, a
       fifth ACT is decided in cycle d at 28 tCK in the last slot of its window, and a
       sixth is decided in d + 1 at 32 tCK, tRRD_S later. The counters still show the
       first ACT, whose tFAW has ended, while after the fifth ACT's load the limit is the
       second ACT plus tFAW, 34 tCK. Section 10.4 bypasses "the end of each channel
       rule", and the ACT window has no single end. Taken as the fifth ACT plus tFAW it
       holds the sixth to 56 tCK, and left out it breaks tFAW. The model has no tFAW.
       Section 10 at 7bc294d.
     - minor
     - Clear correction. B1 adds "When the placement in its commit stage is an ACT, the
       decision compares with the second oldest of the four ACT window counters in place
       of the oldest." Done at c63bbaf, B1 as proposed.
     - unit/issue_slot_act_window bunches ACTs behind a long tFAW and passes; the exact
       case of six ACTs with the fifth and sixth in consecutive windows is not yet
       covered. The model has no tFAW
   * - R8
     - Later members of a replay group are placed at their original distance without
       reading the counters (sections 4.2 and 10.8, "the group starts when the counters
       allow its first command"). With tRTW 40 and tRCD_WR 12, both legal register
       values, a RD to another bank placed two windows before the group and a write
       leader placed 12 tCK after its own ACT put the group's WR as little as 21 tCK after
       the RD. At the reset values every such distance is met. Sections 4.2 and 10.8 at
       7bc294d.
     - minor
     - Clear correction. The group's first command also waits until the channel RD and
       WR counters and the group RD and WR counters of its bank group read 0, so no rule
       of an earlier command reaches a later member. Done at c63bbaf, section 10.8 as
       proposed.
     - unit/issue_slot_group_rules runs a write group after a RD under tRTW 40 and
       passes, but came no nearer than 120 tCK to the bound, so the case is not yet
       covered. The model's spans are those of the reset values
   * - R9
     - The wait of a burst queued when an older write to its address fails, which
       section 10.8 bounds at about 70 slots (text following 7bc294d). The rate script
       with mix_rate's threads at the reset values records writes that wait in the job
       queue up to 213 slots without refresh and 226 with per-bank refresh. A write that
       waits 213 slots after its leader fails makes the group span 272 + 63 + 213 = 548
       slots at K = 63, beyond the replay span of 512 and the member check of section 5.
       With the write offer of R3 corrected, the longest wait is 59 slots without
       refresh and 111 with it, still above the 70 of the bound (R2).
     - serious
     - Needs a design choice after R2 and R3 are settled, for example a bound on a
       queued write's wait that the select stage enforces, or a replay span of 1,024
       slots with distances counted modulo 2,048. The bound must come from a run, and
       the model's plan of 28 windows does not reach such waits. Chosen at b7fe9b9, S6
       and section 10.8: a burst still queued when an older write to its address fails
       waits while the group is placed, is placed after it and replays on its own, so no
       queue wait enters the span of 272 + K slots. The rate sketch still records queue
       waits of up to 164 slots over K = 12 to 63 with the decided rules.
     - model runs slot_decided and slot_per_bank, slot_span_4 and slot_per_bank_span_4
       (a group needs five windows, against 19 and 20 before), slot_plan_rules_span (the
       rule before, fails as stated) and slot_group_after_queue (waiting for the queue
       with the selects stopped, fails as stated), scenarios model_slot_member_in_flight
       and model_slot_queue_behind_group. An issue-path test of a write group whose
       younger write waits behind reads is not yet covered
   * - R10
     - The model differs from section 10 beyond R4 and R5. Its row lane takes a job's ACT
       whenever S1 excludes the refresh bank, while section 10.3 takes a job only when no
       refresh is owed, and those ACTs hold the next REFpb for tRC (R2). Its B1 acts as a
       stall, because both banks lie in one group with tCCD_L and tRRD_L of two windows,
       and it has no channel rules. Two column commands therefore never fall in
       consecutive windows, and neither B1's bypassed values nor B2 between two column
       commands are reached. A cover "column commands in consecutive windows" added to a
       copy of the model is not hit by slot_decided (1,024,167 states, 106 s).
     - minor
     - Section 10.3 states which row-lane rule holds, and the model follows it. The
       model's two banks go into two groups, or the column rules between groups get a
       span of one window, so that consecutive column commands are reached, and the
       cover joins the decided run. Done at b7fe9b9. Section 10.3 states that the row
       lane takes no job while a refresh is owed, and the model follows it. A model
       constant puts the two banks in two groups.
     - model run slot_two_groups in the model Makefile, which reaches the cover of
       column commands in consecutive windows. An unhit cover fails the run, as seen
       once on the one-group model
   * - R11
     - Arithmetic. A REFpb falls due every 1,900 / 16 = 118.75 tCK, not 118 (sections
       10.7 and 10.9). Section 10.10 gives the image at about 87.8 % after saving about
       1,800 cells a channel, but 76,895 - 2 x 1,821 = 73,253 cells is 87.6 % of 83,640,
       short of 85 % by about 2,200 cells. Section 10 at 7bc294d.
     - minor, documentation
     - Clear correction. "118 tCK" reads "118.75 tCK", "about 87.8 %" reads "about
       87.6 %" and "about 2,300 cells" reads "about 2,200 cells". Done at c63bbaf in
       sections 10.7 and 10.10. TREFI 118 is the register value, so section 10.7 keeps
       118 and gives 118.75 tCK beside it.
     - not applicable

7. Review of the Fail Histogram
-------------------------------

The fail histogram of the Check Path chapter, sections 6.5, 7.3 and 8, and the Interface
chapter, section 5.8, was reviewed against the requirements before its RTL was read,
with the rates of the Specification, section 3, and the RTL of read_compare and
fail_capture as they stood at release 1.0. Cases were worked by hand, the CRC syndrome
weights were computed from the definition of Check Path section 3.1, and a reduced
datapath of the histogram was synthesized to check its size. The following cases gave no
fault. The rates of 181.8 M and 307.7 M failing UIs/s and the 32-cycle carry argument
hold, the EDC bins follow the device pins under EDC_LANE_SWAP and both output orders,
broken, stray and error frames carry frame_fail, returns outside a test never reach the
check path, and the two channels share nothing.

The findings are given in the following table.

.. list-table:: Review of the fail histogram
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The bar of 224 LUT4 equivalents cannot be met by the structure of section 6.5.
       A reduced datapath without registers, clear, enable or pipeline copies gave
       846 LUT4 equivalents, of which the 20 low-part adders are about 194.
     - serious
     - None within the specification. The bins, their count rule and the no-loss rate
       are fixed by it, and every UI of up to 64 a cycle must reach its own pin's count.
       The bar stays, the histogram is built at its measured size, and the miss is
       listed with its figure and cause.
     - runs/histogram.md, section 2
   * - H2
     - The flush stopped the detail writer. A flush two cycles after a failing result
       left words 2 and 3 unwritten, so each DQ bin took 8 of the frame's 16 UIs.
     - moderate
     - The writer finishes the four words of a frame checked before the flush, as
       section 8 states.
     - unit/check_histogram (flush with data words in progress)
   * - H3
     - A result in the cycle of the flush had no stated outcome. Retry control ignores
       it, while the compare counters count it.
     - moderate
     - The histogram counts it in full, as the compare counters do, so READ_FRAMES stays
       its divisor. Stated in sections 6.5 and 7.3.
     - unit/check_histogram (result in the flush cycle)
   * - H4
     - With read DBI on, one DBI pin error at one UI adds 1 to DBI0, 1 to each of DQ0 to
       DQ7 and up to 7 to EDC0 (syndrome weight of input bit 8), 16 counts in 10 bins. An
       EDC bin counts CRC mismatches, not errors on its own pin.
     - moderate
     - None. The bins follow the compare's own flags and its logical data, so they add
       up with DATA_FAILS, DBI_FAILS and the record's failing-bit count. Counting at pin
       level is not built, and the case is listed in the README's known issues.
     - top/histogram (DBI errors with read DBI on)
   * - H5
     - "Counted alike up to the retry limit" was wrong. A read replayed in a failing
       write's group is counted on every return, so with RETRY_LIMIT 3 one read can add
       7 attempts, and no counter gave the divisor.
     - moderate
     - Section 6.5 states that every attempt is counted, including results that retry
       control discards, and gives the divisor of each bin.
     - top/histogram (retries to the limit)
   * - H6
     - A stale read frame carries fail flags in check_result_t, although section 7.2
       says it is discarded without a compare.
     - minor
     - Every count is gated by the frame being of the latest issue at its index, as the
       compare counters are, and the frames table says so.
     - unit/check_histogram (frames of an older issue)
   * - H7
     - The 24-cycle visit bound did not follow from the text. If a register read
       advanced the scan pointer, the skipped bin would wait 40 cycles, and an EDC bin
       at 16 UIs a cycle would lose a carry of 512 UIs.
     - minor
     - The pointer holds in a read's visit, and at most 4 reads fall in 24 cycles,
       derived from the command spacing of the bridge. Stated in section 6.5.
     - unit/check_histogram (bin reads during all-fail traffic)
   * - H8
     - The peak EDC rate of 307.7 M UIs/s rests on the scheduler's placement rule. With
       row hits the links alone allow 4 reads to 5 writes, 333.3 M UIs/s, which wraps a
       bin in 9.8 days, inside the stated 10.
     - minor
     - The width is derived from the link bound, and the stated test length is 9 days.
     - not applicable
   * - H9
     - A DQ_MASK write in mid-frame can count a UI of a pin that was masked when its
       entry was compared.
     - minor
     - None. The Interface chapter, section 5.3, allows DQ_MASK writes in IDLE only.
     - not yet covered
   * - H10
     - The Specification still named the compare window without the histogram.
       HIST_HIGH after a clear was not stated.
     - minor
     - Both stated.
     - not applicable
