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
