.. ============================================================================
.. issue.rst
.. Issue path datasheet
.. ============================================================================

Issue Path
==========

1. Design
---------

The issue path of a channel takes burst requests from the eight pattern threads, turns
each into the device commands it needs, places every command and write-data word in a
link slot under the GDDR6 timing rules, and pushes one transmit entry per engine cycle
to the link. It keeps every burst in an in-flight table until its result is final,
replays failing bursts with their original spacing, and hands each final disposition to
fail capture. Channel control starts and stops the threads, aborts the channel on link
faults and holds the issue, timing and replay registers. Everything runs in clk_eng.

The path is built from the modules in the following table. channel_engine instantiates
issue_path next to the eight pattern threads and the check path.

.. list-table:: Modules
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - issue_path
     - one channel's issue path, wiring of the modules below
   * - issue_scheduler
     - thread arbitration, command sequencing, slot choice, replay group emission, slot
       filling
   * - timing_checker
     - earliest legal tCK of every command over 16 banks, refresh interval
   * - slot_calendar
     - write-data reservations, data word prefetch, receive booking
   * - inflight_table
     - bursts from acceptance to final, address match, issue order of attempts
   * - inflight_flag_select
     - last LUT of the queued flags and the group claim, behind the decided attempt's
       queued flag (section 8)
   * - retry_control
     - return match, replay decisions, replay requests, record queue, return timeout
   * - late_select
     - last LUT of the replay request flags, behind the decided attempt's queued flag
   * - replay_buffer
     - pin-level write data, DBI word and expected write EDC of every in-flight burst
   * - channel_ctrl
     - channel state, abort, quiet period, counters, registers
   * - channel_engine
     - threads, issue path and check path of one channel, data bus multiplexing

2. Issue Pipeline
-----------------

2.1 Acceptance
~~~~~~~~~~~~~~

The candidate is the first requesting thread after the one last taken as candidate,
counting up from it and wrapping from thread 7 to thread 0. A candidate that is dropped,
because its thread withdrew the request or its address is held, also moves the pointer.
Reads and writes are taken alike, so bursts are accepted in round-robin order over the
requesting threads and, because the command queue keeps that order, placed in it. The
pointer starts at thread 7 after reset. Reads and writes are not taken in turn, because
each read would then take the one free slot that the write calendar leaves after a data
block (section 2.3), and the mixed rate test ran slower that way (12.2 against 13.3 M
bursts/s).

The candidate's address is matched against every live in-flight entry in one cycle, the
entries that hold it are reduced in the next, and the result is used in the cycle after.
The burst is accepted when no hold applies, a free tag index exists and the two-entry
command queue has room. The lowest free tag index is found in two registered steps, so
an index shows as free two cycles after its entry is freed. Acceptance in cycle c
allocates the tag index and enters the command queue in that cycle. req_ready and the
issue event (issue_valid, issue_evt) leave flops, because the threads and the check
path's bus capture are spread over the channel. The thread therefore sees its ready in
c+1 and pops the burst, the check path sees the issue event in the same cycle, and the
burst's data words follow in c+2 to c+5. In c+1 the thread still offers the request
that was taken, so the round robin leaves out the thread whose ready is set. The thread
offers its next request in c+4 (Pattern Thread chapter, section 3), which is then
accepted in c+7 at the earliest, while another thread's burst can be accepted in c+4.
A replay attempt's issue event also follows its commit by one cycle, so the events
keep their order. A thread withdraws its request only when it is flushed, so the
scheduler does not read req_valid at acceptance. Each thread reports a flush in the
cycle it takes effect (req_drop), and the scheduler keeps a registered copy of whether
the candidate is still offered. A simulation assertion checks the copy against req_valid
in every cycle. In c+1 the candidate register is always empty after an acceptance, so
the stale offer of the thread taken is never compared. A thread flushed in the cycle of
its acceptance keeps the burst for the ready of the next cycle and drives it (Pattern
Thread chapter, section 8.1), so the in-flight entry and the issue event never lack
their data. A channel flush in the cycle of an issue event does not cancel it, and the
check path's own flush in that cycle discards the capture it would start. No burst is
accepted in the three cycles after an acceptance, and none while a replay request is
pending or a replay group is being placed. A write is
also not accepted in the four cycles after a write, because the check path takes five
cycles to write a burst into the replay buffer through its one port (Check Path chapter,
section 4).

The in-flight table has one address comparator for each entry, shared by three lookups.
Each comparator checks two address bits in one LUT4 and ANDs the 13 results and the
entry's valid flag four at a time, so the match lies two LUTs behind the pairs. A kept
failure of a write uses it in the cycle of its decision to find the write's replay
group, a replay group being prepared uses it while its request is pending, and the
candidate uses it otherwise. No burst is accepted in the cycle in which a kept
failure reaches the decision, whatever its address. The candidate's match is taken from
two cycles before, which cannot see the failure, and a burst accepted in that cycle would
join neither the replay group nor its hold (Issue and Replay Protocol Models,
section 2.2). The match counts only when neither a kept failure nor a replay request has
taken the comparators in either of its two cycles. No entry can become live or queued in
between without one of them or an acceptance, and acceptances are at least four cycles
apart, so the match holds for the state at acceptance.

The two lookup selects are registered beside the comparators from their values for the
next cycle, which retry control gives, so the candidate's address passes one LUT before
the compare. Retry control gives the group select's value for both states of the decided
attempt's queued flag, and the in-flight table, which forms the flag, chooses between
them, so the flag does not travel to retry control and back in one cycle. The address and write flag of a free entry follow the candidate in every
cycle, so an acceptance only sets the entry's flags and the address flops carry no
enable from it. A free entry's address is never compared, because every match includes
the valid flag, and a simulation assertion checks that every live entry holds the
address of the burst accepted into it. The free index is also registered decoded, one
flop per entry, so each entry takes the acceptance through one AND. A free entry is never
queued, so the acceptance does not reach the queued flags, and a failing write's group
match enters the last LUT in front of each flag. A free entry's younger-write flag is held
clear rather than cleared by the acceptance. A simulation check compares the live, queued
and younger-write flags in every cycle with flags updated the earlier way, by index
compare, and another reports a free entry that is queued.

2.2 Commands
~~~~~~~~~~~~

Each accepted burst is taken from the command queue in order. A burst to the open row of
its bank issues its column command alone. A burst to a closed bank issues ACT and the
column command, and a burst to another row issues PRE, ACT and the column command. Rows
stay open until another row of the bank, a refresh or a mode register write needs the
bank closed. After a reset or an abort the row state is unknown, so PREA is issued
first. A refresh is inserted between bursts when the refresh interval has run out
(PREA if any bank is open, then REFab, or PRE and REFpb of the next bank in turn when
per-bank refresh is selected). Owed refreshes are made up one after another, and a due
refresh is placed as a pair (section 2.6).

2.3 Slot Choice
~~~~~~~~~~~~~~~

The revised slot decision of section 10 would replace this section and sections 2.6 and
3.1 and change sections 2.4 and 2.5. The release RTL does not implement it.

The scheduler decides for the window of the next engine cycle, which it derives with the
slot pattern of the slot timer (slot k of a frame starts in cycle floor(18k/25)). The
issue path does not take slot_base, slot_n and frame_start into its logic. It keeps its
own cycle index, slot base and slot count, registered a cycle ahead, because the slot
timer shares the engine reset and runs with a fixed period. The timer's frame start is
a decode that is routed to both channels, and it would otherwise lead the window adds.
Simulation assertions compare the copies with the timer's outputs in every cycle, and
each predicted window with the one that follows. Working one window ahead puts every word on the
transmit crossing in the cycle after its slot has started, which is what the release
margin of the LVDS Link chapter, section 4.2 assumes.

Time is counted in tCK with TCK_PER_SLOT tCK in every slot. The timing checker reports,
for the bank of the current command, how many tCK after the start of the window each
command kind becomes legal. A command is placed in the first slot of the window in
which it fits, with the tCK offset that makes it legal, so its spacing to the command it
waited for is exact. The slot must not hold write data, and a RD or WR needs the
receive booking to be no more than RX_HORIZON slots ahead. A WR in slot s also needs its
nine data slots (s + K to s + K + 8) to fit the calendar in one of the following ways.

* The data start one slot after the last reserved data slot, or a multiple of 10 slots
  later.
* The WR lies at least 10 slots before the end of the reserved data.

The slot left free after each block of nine then takes the WR of a later write. With K
one more than a multiple of 10, a stream of row hits places a WR every 10 slots, each
in the free slot after an earlier write's data. Data placed directly behind the last
block would instead cover the WR slots of the writes that follow, so a stream of writes
would stall until the reserved data had passed (two writes in 34 slots at K = 16). A
WR placed 10 slots or more before the end of the reserved data starts a new stream,
whose later WRs all fall after that data. The reset value of
K is 61, the largest such value below 64, because after a refresh the ACTs that reopen
the banks find free slots until the data of the first writes arrive, K slots later.

The decision takes two cycles. In the first, the timing checker's results and the
calendar's write, data and receive fits, all for the window of the next cycle, are
compared with that window's slots, and the fit, tCK offset, time and frame phase of each
slot are registered. In the second, the data slots of the window and the transmit state
are applied and the first fitting slot is taken, so the command fields and the next step
are set from registers. The calendar registers each write fit two windows ahead, and a
booking of the same cycle is compared against the slot it books. The data and receive
fits are formed in the first cycle from the calendar's registers. No commit falls in the
first cycle of a decision, so every booking is in the fits, and the floors raised at the
end of that cycle change none of them.

Values that are known a cycle ahead are registered, so the first cycle starts its
compares from flops. The command kind, the result that limits it and the slot rule are
decoded from the next step and registered with the step. The result port of the job's
bank is registered from the banks that the timing checker's results will follow in the
next cycle. The group start's slot times, column limit and data lead are registered from
the job fields of the cycle before. These fields are set as a group enters its scan,
which lasts at least a cycle, so they have settled when its first command is prepared.
Simulation checks compare each of these registers with the value it stands for in every
cycle in which it is used. The calendar reads the bases of the next window and of the
one after it from issue_path, which registers them with the slot pattern sums of the
next cycle index. Its data slot search compares the reservations at the head pointer and
the two after it, and the pop of the cycle chooses among the results. The start slots of
those three reservations are held in registers, which take the booking of the cycle when
it lands on one of them, so each distance is one subtraction from flops. The lead of the
next window over the last reserved data slot (data_lead) is registered in the calendar
from the base of the window after it and the data end of the next cycle. The frame phase
of the second slot is registered from the first slot's operands rather than from its
result.

The issue enable and the clear come from the channel state, and the placement follows
from them. Both arrive late and fan out widely, so the next step, its decode and the
job's bank are formed from flops for three outcomes (an idle step that starts a job, a
placement, neither) and chosen last. The start of a replay group scan is formed as a
fourth outcome, because retry control's failing flag arrives late as well, and only the
placement lies behind it. Whether the step is a group run is registered with the step,
so the offered command, the run placement and the timing checker's span select read one
flop rather than a decode of the step. A placement updates the open rows from the
offered command, which equals the placed one, so the placement is only an enable there.
The commit register holds the placement's time against the next window already
subtracted, so the timing checker takes it from a flop.

Whether the bank of the candidate and of each queued burst is open, and open at its row,
is held in flops, so neither the 16-way open-row read nor the row compare lies in front
of the step. The candidate's flags are read from the open rows in the cycle after it
loads, and a candidate is held at least two cycles before its acceptance. The flags of
the queued bursts leave out the command in the commit register and apply it from flops
as they move, so the placement is not in their cone. A burst is taken only in an idle
step, which never follows the commit of an ACT or a PRE, so the queue head's flags are
used with only a PREA or REFab in the commit register applied. A burst's first step is
decoded for a row hit and for a miss, and the head's flag selects between them.

The terms of each slot rule that do not depend on the earliest time are formed apart.
The step's result is selected on both result ports of the timing checker and compared,
whole, with the last tCK at which the step's command fits the slot (the slot's last tCK,
or a group start's slot time). That bound is chosen by the rule from flops, and every
bound lies below 64 tCK, so the one compare also covers results beyond the window. The
result port of the job's bank then selects between the two outcomes, and the receive fit,
which follows the calendar's subtraction, is applied last. No visible cycle moves with
any of these forms. Simulation checks compare every register of this and the two
previous paragraphs with the value it stands for and the fit with the fit of the job's
port formed the earlier way, and check that a placement never falls in an idle or scan
step and always equals the offered command.

A decision is committed in the next cycle, where the command word is built, the timing
checker, calendar and in-flight table are updated and the transmit entry is formed. The
timing checker's results hold every placement up to the cycle in which they are formed,
and the first cycle of a decision uses the results formed in the cycle before. Nothing
prepared in the cycle of a decision or of its commit is taken, so placements are at
least three engine cycles apart. A burst with ACT therefore takes six cycles and a row
hit three, against the four cycles per burst that the thread interface allows.

The three-cycle spacing also bounds mixed traffic. Placements three cycles apart are at
least three slots apart, 4.17 on average, because the last slot of a two-slot window can
be followed three cycles later by the first slot of another. A command must sit in a
free slot, so a gap of g free slots between two blocks of write data holds at most
1 + (g - 1) / 3 commands. A read and a write need two commands for every nine data
slots, so a 1:1 mix of row hits needs at least the 13 slots a pair of the Specification,
section 3, and two commands fit a gap of four free slots only at the window phases that
place them three slots apart. At K = 61 the write fit above gives a round of four writes
and four reads at least 60 slots, or 15 slots a pair (16.7 M bursts/s).

2.4 Slot Filling
~~~~~~~~~~~~~~~~

Every engine cycle of a test pushes one tx_entry_t with the window's one or two slots,
stamped with the window's first slot. A slot carries its write-data or DBI word when
reserved, otherwise the placed command or IDLE_WORD. Data words are fetched from the
replay buffer ahead of their slots in reservation order, and a burst's words are read
only after the check path has written all five of them. The check path writes word 4
last (Check Path chapter, section 4), so the replay buffer marks a burst complete when
word 4 arrives. The calendar registers the tag index at its fetch pointer and whether
that burst is complete, the latter from the replay buffer's flags together with the word
4 write of the same cycle, so a fetch can start in the cycle after the burst becomes
complete. The word 4 write is compared with each candidate index rather than merged into
the flags, so only an index compare lies behind the check path. The tag index one past the fetch pointer and the room in the word ring are
registered as well, so neither the reservation read nor the level arithmetic lies in
front of the fetch. The index one past the fetch pointer and the readiness of the next
fetch are formed for both outcomes of the fetch, and the advance selects last. The
replay buffer clears the completion flag of an allocated index one cycle after the
allocation, from registers, so the acceptance does not reach the 64 flags. That index is
neither booked, fetched nor written in that cycle, and a simulation assertion checks it.
A data slot whose word is not there, or a push the link refuses, aborts the channel. The
data slots of each window are found in the cycle before, from the reservations left
after that cycle. A reservation booked in that cycle starts at least K_MIN slots ahead
and cannot fall in the window.

2.5 Receive Booking
~~~~~~~~~~~~~~~~~~~

The calendar books 11 receive slots for every read and 2 for every write, starting at
the later of the issue slot and the end of the previous booking. After every
MARGIN_READS read returns it adds one spare slot, so a return clock slow by up to 1/(11 x
MARGIN_READS) never builds a backlog (1,400 ppm at the default of 64). Replay groups book
without the horizon check, because their spacing is fixed.

The horizon bounds the receive backlog, so it adds up to 8 ns a slot to the round trip.
The default of 24 adds 192 ns and is the largest value that keeps a read's round trip
below the 1.7 us that the ppm_slow test of DR-7 allows (1.69 us with the return clock
200 ppm slow, 1.70 us at 25). A round of four reads and four writes at K = 61 needs
more. The reads book 44 receive slots from the slot after the first read, and the first
write after them fits the calendar 20 slots after that read, when the booking leads its
slot by 25 slots, or 26 when a spare slot falls among the reads. At 24 the write waits
for the next fitting slot 10 slots later, so such rounds take 60 and 70 slots in turn.

2.6 Refresh
~~~~~~~~~~~

The interval count of the timing checker (section 3.1) holds TREFI while refresh is off,
the issue enable is low or the scheduler is cleared. It then loses the tCK of every
window and gains TREFI for every REFab, and a refresh is owed while the count is at or
below zero. When a refresh is owed, the scheduler finishes the step in progress, places
PREA if any bank is open and then REFab, tRP after the PREA. The scheduler returns to
its idle step in the commit cycle of the REFab, and the owed flag, which is registered
with the count, shows the REFab only in the cycle after. The idle step therefore still
finds the refresh owed and places a second REFab, tRFCab after the first or in the next
free slot when write data hold that slot. Every due refresh is placed as such a pair,
and one more REFab follows the last of any owed refreshes that are made up together.
The count runs on while a refresh waits, so pairs fall due exactly two intervals apart.

The first REFab of a pair is placed after a wait, and the second is placed one interval
ahead of its due time. The device sees two REFab every two intervals, which is the same
as every second refresh postponed by one interval and made up with the next. GDDR6
allows eight refreshes to be postponed, and the device model of the testbenches flags a
bank left unrefreshed for nine intervals. Per-bank refresh (REFRESH bit 1) places REFpb
of the next bank in turn in pairs the same way, with TREFI the interval between two
REFpb.

Outside a recovery a refresh waits only for the step in progress, the PREA and tRP. The
longest steps are column commands that wait for their receive booking and write fit
(sections 2.3 and 2.5). No rule of the RTL bounds that wait, so a quarter interval is
taken as its limit, and the other limits follow from it. The limits in the following
table hold with all-bank refresh at the reset values of the timing registers (tREFI
1,900 tCK, tRFCab 120 tCK, 8 tCK a slot). unit/issue_slot_refresh_limit checks each of
them under reads, writes, a mix and row misses. A recovery postpones refreshes further
(section 6).

.. list-table:: Refresh limits outside a recovery
   :header-rows: 1
   :widths: 34 26 40

   * - Quantity
     - Limit
     - Derivation
   * - wait from owed to the first REFab
     - 475 tCK (59 slots, 42 engine cycles)
     - a quarter interval
   * - refreshes owed by the count
     - 1
     - the wait is shorter than one interval
   * - refreshes ahead of the count
     - 1
     - the second REFab of each pair
   * - REFab of a pair apart
     - 120 tCK at least
     - tRFCab
   * - first REFab after the count starts
     - 2,375 tCK (1.25 tREFI)
     - one interval and the wait
   * - interval between two REFab
     - 4,155 tCK (2.19 tREFI)
     - two intervals less tRFCab, plus the wait
   * - REFab over n intervals
     - n - 1 to n + 2
     - one pair every two intervals

3. Timing Rules
---------------

The rules below are enforced for every command. A rule of a bank applies to that bank,
a rule of a bank group to every bank of the group and a channel rule to every bank, so
a command waits for the latest of all of them. The write recovery and write-to-read
rules are counted from the WR command, so they include WRITE_LATENCY and the 4 tCK of a
BL16 burst.

.. list-table:: Device rules
   :header-rows: 1
   :widths: 22 40 38

   * - Rule
     - From
     - To
   * - tRCD_RD, tRCD_WR
     - ACT
     - RD, WR of the bank
   * - tRAS
     - ACT
     - PRE of the bank
   * - tRC
     - ACT
     - ACT of the bank
   * - tRP
     - PRE, PREA
     - ACT of the bank (PRE) or of every bank (PREA), REFab, REFpb
   * - tRRD_L, tRRD_S
     - ACT
     - ACT in the same group, any ACT
   * - tFAW
     - the fourth ACT before
     - ACT
   * - tCCD_L, tCCD_S
     - RD or WR
     - RD or WR in the same group, any RD or WR (tCCD_L not from WR to RD)
   * - tWTR_L, tWTR_S
     - WR, plus WRITE_LATENCY + 4
     - RD in the same group, any RD
   * - read to write (tRTW)
     - RD
     - WR, at least tCCD_S
   * - tRTP
     - RD
     - PRE of the bank
   * - tWR
     - WR, plus WRITE_LATENCY + 4
     - PRE of the bank
   * - tRFCab, tRFCpb
     - REFab, REFpb
     - ACT of every bank, of the bank, and REFab, REFpb, MRS
   * - tMRD
     - MRS
     - every command
   * - tREFI
     - REFab or REFpb
     - the next refresh

tCCD_S holds between any two column commands, from a WR to a RD as well, while tCCD_L
does not hold from a WR to a RD. From a WR to a RD, tCCD_S binds only when it exceeds
WRITE_LATENCY + 4 + tWTR_S, which the reset values of the timing registers do not
(2 against 15 tCK). The device standard (Graphics Double Data Rate (GDDR6) SGRAM
Standard, revision D) places tCCDS and tCCDL among the rules of its section 4.3, Bank
Groups, which has a table of the command sequences that bank groups affect, and it
leaves AC timing values to the device data sheets. Only the contents listing of the
standard was available, not the text of section 4.3, so it does not settle whether
tCCD_S applies from a WR to a RD. The other documents that were read differ on the
point. The DDR3PHY DRAM Timing Parameters Register 0 description gives tCCD as the
spacing of two RDs or two WRs, while the 1-Gbit GDDR3 Graphics SDRAM data sheet, section
7.10 AC Timings, gives it as the spacing of any two column commands beside its own
tWTR. The DDR data sheets and controller manuals that were read count the write-to-read
delay from the end of the write data. The rule is therefore kept in the checker and in
the device model of the Verification chapter, because it can only delay a RD and costs
no rate unless tCCD_S is set above WRITE_LATENCY + 4 + tWTR_S.

The bank group of a bank is BA3 and BA2. A PRE is also held until tRC - tRP after its
bank's ACT. This never binds when tRC is at most tRAS + tRP, and the tRP that follows
then always covers tRC. An ACT, PRE, PREA or REFpb also holds REFab, REFpb and MRS for
its tRC, tRP, tRP or tRFCpb. PREA holds every bank for tRP, whether it was open or not,
because the device starts a new precharge period in every bank and because the row
state after a reset or an abort is unknown.

3.1 Timing Checker
~~~~~~~~~~~~~~~~~~

The timing checker keeps, for every bank, bank group and channel rule, the absolute tCK
at which the rule ends, and never counts anything down. A free-running tCK counter
advances by TCK_PER_SLOT for every slot of the window. A placement writes its own time
plus the rule's span wherever that is later than what is held. The per-bank ends are
held in LUT RAM, one copy for each watched bank and one for the read-modify-write of
the offered bank, and so are the group entries. Channel rules are held in registers. The
spans derived from the timing registers (tRC - tRP, write recovery, the later of
WRITE_LATENCY + 4 + tWTR_S and tCCD_S for a RD after a WR, and the like) are
registered, so they follow a register write two cycles late, and the timing registers
are written only while the channel is idle or quiet.

The storage is given in the following table.

.. list-table:: Timing checker storage
   :header-rows: 1
   :widths: 26 18 56

   * - Entry
     - Count
     - Content
   * - ACT end
     - 16 banks
     - next ACT or REFpb of the bank (tRC, tRP, tRFCpb)
   * - ACT time
     - 16 banks
     - last ACT of the bank, read with tRCD_RD or tRCD_WR added
   * - PRE end
     - 16 banks
     - next PRE of the bank (tRAS or tRC - tRP, tRTP, write recovery)
   * - group ACT, column times
     - 4 groups
     - last ACT and last RD or WR of the group, read with tRRD_L or tCCD_L added
   * - group read end
     - 4 groups
     - next RD of the group (tCCD_L after RD, tWTR_L after WR)
   * - channel limits
     - 6
     - next ACT, RD, WR, PRE, REFab (also REFpb and MRS) and PREA of any bank
   * - ACT history
     - 4
     - last four ACT times for tFAW

Times are 14 bits wide and are read against the start of a window plus 4,096, so a
reading from 4,096 to 8,191 lies ahead and the result is the reading less 4,096,
saturated at 2,047. A bank or group entry counts only if it was written in the current
or the previous epoch of 4,096 tCK, so it is dropped after its longest rule (2,050 tCK)
has run out and before its time can wrap back into the window. Every command to a bank
rewrites all three of its entries. Because the rewrite keeps the bank's epoch current,
an ACT time that lies more than 2,048 tCK before the window of the rewrite is moved up
to that floor, and a later one is kept. A bank command in the cycle of an epoch turn
counts in the epoch that ends, so a bank's entries die less than 8,192 tCK after the
start of the window of its last command. Channel limits are held as readings and
dropped as soon as they pass.

The floor and the epoch rule bound the ACT time of a bank that stays open without a
banked command, as the following table derives. A window is at most 32 tCK
(TCK_PER_SLOT of 16), and tRCD is at most 1,023 tCK.

.. list-table:: ACT time bounds
   :header-rows: 1
   :widths: 44 16 40

   * - Quantity
     - tCK
     - Derivation
   * - floor before any later window
     - 2,048
     - above the longest tRCD, so the floor reads as passed
   * - last reading after the last command
     - 8,319
     - 8,191 of life plus four windows of 32
   * - kept or moved time behind that reading
     - 10,367
     - 8,319 plus the floor's 2,048
   * - limit before the reading wraps
     - 12,288
     - 4,096 of the reading's offset plus 8,192
   * - floors of one bank's life apart
     - 8,191
     - below 8,192, so the age compare against the floor does not wrap

The per-bank entries of a placement take three cycles. They are read at the offered
bank (next_op, next_bank) in the cycle before the commit, compared with the new ends in
the commit cycle and written from registers in the cycle after it. Placements are at
least three cycles apart, so no write falls between the read and the commit. A new end
replaces a live one when their difference is positive, which holds because both read
below 8,192 against the origin. That difference less one is summed from flops, and only
the placement time is added in the commit cycle. A channel limit is chosen the same way.
The new reading less the limit's reading against the next window equals the span plus
4,096, registered in the cycle before, less the limit, plus the placement time.

The results are formed in three registered stages. The first reads the entries of the
two watched banks, which come from scheduler flops, in the cycle they are given, and
keeps each entry's remaining tCK against the start of the window that the results
serve, four windows on. A bank that is being written in that cycle is read from the
write registers instead of the RAM. The second takes the latest entry for every result.
The third adds the placement that the RAMs do not yet show, because its entries are
first read one cycle after its commit. In its commit cycle it is added from
spans chosen in the cycle before, when the scheduler offers the command
(next_op, next_bank) and the banks of the second stage are known, and in the two
cycles after it from registers. Each result is therefore one comparison of 11-bit
values in the last stage.

The results are read against the start of the window decided in the next cycle, and
they follow a watched bank three cycles after it is given. They hold every placement up
to the cycle in which they are formed, provided that placements are at least three
cycles apart, which the scheduler keeps and a simulation assertion checks. The
open-bank mask input is not used.

Every window size that the checker adds in a cycle is registered from the slot timer's
look-ahead one cycle before, because the timer's flops lie in the issue path and the
decodes of their window sizes led the checker's slowest paths. The timer shifts its
window sizes by one every cycle, so each copy equals the size it stands for from the
third cycle after reset on.
The scheduler and the checker take a new TCK_PER_SLOT one cycle after the register, and
every copy that depends on it is registered from the register, so each equals the slot
length in force. Their channel limits step by the registered window length, as their tCK
count does. No slot decision is taken in the cycle in which the register changes or in
the five after it, because the checker's results then still count the windows ahead at
the old length. A copy of a timing register is up to two cycles late after its write, which is
allowed only while the channel is idle or quiet. The registered values are given in the
following table, and a simulation check compares each with the value it stands for.

.. list-table:: Values registered a cycle ahead
   :header-rows: 1
   :widths: 28 72

   * - Value
     - Formed from
   * - read origins
     - tCK count less 4,096 and the rule's offset (tRCD_RD, tRCD_WR, tRRD_L, tCCD_L,
       tFAW), plus the four windows of the cycle before and the newest window size
   * - window sizes
     - this cycle's window, for the channel limits, and the next one, for the held
       placement
   * - limit spans
     - span of each channel limit plus 4,096, for the choice of the later limit
   * - refresh steps
     - minus the window, and tREFI less the window, so the interval count takes one
       addition
   * - refresh_due
     - sign of the interval count, registered with the count
   * - offered entries
     - ACT end, ACT time and PRE end of the offered bank and its live bit
   * - bank relations
     - same bank and same group of the offered bank, and of the held placement, against
       the banks that enter the second stage

4. Ordering and Replay
----------------------

4.1 Rules as Implemented
~~~~~~~~~~~~~~~~~~~~~~~~

The rules are those checked by the message model of the Protocol Models chapter. The
table gives each rule with the model finding that shaped it.

.. list-table:: Ordering and replay rules
   :header-rows: 1
   :widths: 50 50

   * - Rule in the RTL
     - Model finding
   * - A replay keeps its burst's tag index. An issue-order queue of 128 entries holds
       the attempts in slot order, each with bit 0 of its burst's attempt count. An
       attempt is superseded when that bit differs from the burst's current count,
       which is exact because a burst has at most two attempts on the link.
     - replay reuses the tag index, attempts are told apart by return order and a
       pending count of at most two
   * - A new burst to an address with a queued replay entry is held, and no burst is
       accepted while a replay request is pending or its group is being placed, or in
       the cycle in which a kept failure is decided.
     - decision 1, run "no decision 1", finding 3 (failure bypass)
   * - A write to an address with a live read is held until the read is final.
     - decision 2, runs "plan" and "no decision 2"
   * - A result whose tag has the other generation is dropped. A frame that failed its
       header check is charged to the oldest attempt. A valid tag other than the oldest
       attempt's aborts the channel with FLAG_ALIGN, whatever else the frame failed.
     - choices on return matching
   * - A result is discarded without a record when its entry has a later attempt on the
       link or is queued for replay. An entry that a failing write queues in the cycle
       in which the result is matched is found queued at the decision, where the
       result is discarded.
     - wrong rule "superseded attempt not discarded"
   * - A passing result is final at once. A read's result waiting for an older write is
       not built, and a simulation assertion checks that no live write to the address
       remains when a read's result is kept.
     - rule 1's wait never engages
   * - A failing write below the retry limit replays with every live entry to its
       address, all of which are younger. Companions are not charged a retry.
     - wrong rule "failing write replays alone", and the retry budget choice
   * - A failing read with a younger write is logged REC_FAIL_NORETRY and counted (held
       unreachable by decision 2 and asserted). Otherwise it replays alone.
     - rule 3 kept for safety
   * - A burst failing at the retry limit is logged REC_FAIL_HARD, and one passing after
       its own failure REC_PASS_RETRY with its attempt count.
     - rule 4, attempts count every issue
   * - An abort frees every entry, clears the issue-order queue, toggles the generation
       and writes one REC_ABORT record. Returns are dropped until the link is up and
       the quiet period has passed.
     - decisions 3 and 6, runs "no decision 3" and "no decision 6"

4.2 Replay Groups
~~~~~~~~~~~~~~~~~

A replay request waits until the command queue is empty. The members of a write's group
are then listed in slot order. The issue-order queue is read one entry a cycle, from the
attempt after the write's failing one to the last attempt placed, and an entry is listed
when its burst is queued for replay to the write's address and the entry is that
burst's latest attempt. The position after the failing attempt is kept for every
replay request, in distributed RAM, so members whose superseded results have already
returned are still found. While no scan runs, the scan pointer follows the kept position
of the pending request, so a scan starts without the scheduler's start signal in the
read address of the issue-order queue. The scheduler reads the scan's done flag only in
its scan step, which never meets a scan start, so the flag leaves the start out. The list holds each member's tag, address, tCK
offset and original slot, and feeds the scheduler one member at a time. A read replays
alone and needs no list. The
column of a leader that is placed without the list, a read or a write whose group starts
without an ACT of its own, comes from a column table in the scheduler, written with
every accepted burst's column at its tag index a cycle after the acceptance. A read of
that entry in the cycle of the write takes the held column. If
the burst's first issue had an ACT of its own, the bank is precharged when open and the
ACT is placed with that issue's offset and distance, the number of slots it lay before
the first column command. Otherwise, when the bank has been closed since, an ACT is
placed where the device rules allow, ahead of the group. Every member's column command then follows at its original slot distance from
the first one, with its original tCK offset. The distance from the ACT is kept in slots
and in tCK when the column command is placed, so no product is formed when the group
starts. The group starts only in a slot of the same
phase within the 25-slot frame as its original, so its commands fall into engine cycles
exactly as before. It starts after the last reserved data slot, so its write data never
meet earlier reservations.

No other command is placed until the group's last command has been placed. The group's
spacing was legal when first issued and nothing else comes between its commands, so it
is legal again. Commands of other traffic that fell between the members the first time
are not replayed.

A burst that was accepted but not yet placed when an older write to its address failed
is placed once before the group and replayed in it, and its first result is discarded.
The message model instead holds such a burst in the command queue until the group has
issued.

A write group decided while an earlier group to the same address is still being placed
claims the members of that group that are not yet placed. Their replays in the earlier
group leave them queued for replay, so those results are discarded, and the later group
replays every member at the spacing last played. A decision's match also keeps an entry
queued when the entry's replay is placed in the same cycle. One flag holds the claim for
the whole table, because every replay is placed between two group scans and every member
has its group's address, and a simulation model of the claim on each entry checks it.

5. Sizes
--------

The sizes follow from the issue-to-result time of the specification, 1.88 us at most
(the ASIC's 1.5 us round trip, assumed, plus link, frame and check), and from the burst
rate of 19.2 M bursts/s. The derivations are given in the following table.

.. list-table:: Derived sizes, per channel
   :header-rows: 1
   :widths: 26 14 60

   * - Table
     - Size
     - Derivation
   * - In-flight table
     - 64 entries
     - 19.2 M/s x 1.88 us = 36 bursts, rounded up to the tag index of 6 bits
   * - Issue-order queue
     - 128 attempts
     - an index is on the link at most twice, a superseded attempt and its replay. Each
       entry holds the tag index, bit 0 of the attempt count and, in the two head copies,
       the burst's write flag, in three EBRs, one for each of the head, the entry after it
       and the group scan
   * - Replay buffer
     - 64 x 5 words of 64 bits
     - one record per tag index (4 data pairs, DBI and expected EDC), 2 EBRs
   * - Data reservations
     - 8 bursts
     - the reservations ahead of the window span at most K + 9 slots, or 8 writes at K =
       63
   * - Data prefetch
     - 8 link words
     - two words are used and one engine word of two link words is fetched per cycle,
       held in a ring
   * - Replay span
     - 512 slots
     - a group spans at most one loop of the 2.09 us issue-to-result time (262 slots), plus
       K, the 9 data slots of its last write and the slot entering the window, so 272 + K
       slots or 335 at K = 63 (Issue and Replay Protocol Models, section 6, finding 4).
       Slot distances are counted modulo 1,024, and a simulation assertion checks every
       member against 512
   * - Group member list
     - 64 members
     - one entry per tag index, 64 x 49 bits in 2 EBRs. The list is read at its read
       pointer in every cycle and the member register is loaded from that read, or from
       a copy of the last write when the member was written in the cycle before
   * - Return timeout
     - 360 cycles
     - 4 us, about twice the issue-to-result time
   * - Quiet period
     - 200 cycles
     - 2.2 us, longer than the issue-to-result time of 2.09 us

6. Channel Control
------------------

A channel leaves reset in the quiet state and moves to idle once the link is up and the
quiet period has passed. A start (CONTROL bit 0, or a rising trig_in when armed by bit
2) starts the enabled threads. When the threads are done, or on a stop (bit 1), no more
bursts are accepted, and the channel returns to idle when the scheduler and the in-flight
table are empty.

An abort is raised in a test by clock_lost (FLAG_CLOCK), align_lost or a return tag out
of order (FLAG_ALIGN), the return timeout (FLAG_TIMEOUT), a transmit link that is not
ready or refuses a push (FLAG_RESET), and tx_underrun or a write-data word missing at
its slot (flag bit 6). The channel then flushes its scheduler, calendar, in-flight table,
retry control and check path, flushes its threads, writes one abort record, toggles the
generation bit and pulses recovery_request to link control. It waits 64 cycles, then for
link_up and tx_ready, and then for the quiet period, during which returns are dropped.

A return tag out of order is registered in channel control before it is taken as a
cause, because it comes late in the match cycle. The channel therefore aborts one cycle
later for it than for the link causes, and the scheduler may place one more command in
that cycle. No result is decided in that cycle, because the unmatched result was not
popped, and the flush of the abort discards the decision of any result matched in it.
An out-of-order return in the last cycle of DRAIN does not abort the channel, which
reaches IDLE, where returns are discarded.

The return timer restarts from the registered pop of the oldest attempt, so it counts
one cycle less after each return and raises FLAG_TIMEOUT one cycle later than the
TIMEOUT value alone gives.
The flush clears the calendar and the timing checker, while the ASIC still holds the
data slots of the last writes and the device is still inside the rules of the last
commands. The 64 cycles (89 slots) cover K + 9 slots at the largest K of 63 and every
device rule at its default, so the scheduler places nothing before they have passed.

The scheduler runs in IDLE, and in RECOVER and QUIET whenever the transmit domain is
ready, so the device is refreshed between tests and through every recovery in which the
transmit link still carries traffic. Nothing is accepted and every replay is flushed in
RECOVER and QUIET, so only the precharge-all of a cleared scheduler and the refreshes
are placed there. When the transmit domain is lost outside a test, the channel flushes
the scheduler as an abort does, because the ASIC then refreshes the device itself and
closes its banks (Specification, section 9). Channel control takes tx_ready through
one more register in the channel, so its state machine acts on the level one cycle
after the transmit crossing reports it. The flush and the issue enable are registered
from the next state, so their tx_ready terms act one cycle later again, two cycles after
the crossing. A simulation assertion compares both registered levels with the state.

While link control sends a training or LINK sequence, the transmit crossing holds its
ready port low and the scheduler places nothing (LVDS Link, section 7). The refresh
interval keeps running, so a refresh that falls due then is postponed and placed as
soon as the queue opens, followed by any other that is owed and by the one more of
section 2.6, each tRFC after the one before. The abort that starts a recovery in a test
flushes the scheduler, and the issue enable stays low for the 64 cycles that follow, so
the interval count holds TREFI until they have passed (section 2.6). A refresh owed at
the abort is dropped, and the first one falls due only after the queue has opened
again. The following table derives both cases from the defaults and the limits of
section 2.6. unit/issue_slot_refresh_recovery checks the two figures with an abort, and
no test closes the queue without one.

.. list-table:: Refreshes postponed by a recovery
   :header-rows: 1

   * - Item
     - Figure
   * - tREFI, 1,900 tCK at 8 tCK a slot
     - 237.5 slots, 1.9 us
   * - request through the crossing, drain, training, LINK command, done back
     - about 5 + 8 + 256 + 1 + 4 = 274 slots
   * - receive training request that follows at once
     - about 20 slots
   * - queue closed in one stretch
     - about 294 slots, 1.24 tREFI
   * - refreshes owed when the queue opens, without an abort
     - 2 at most, placed as 3 REFab, against 8 allowed
   * - longest interval without a refresh, without an abort
     - 3.68 tREFI at most (2.19, 1.24 and the wait), against 9
   * - first refresh due after an abort
     - 89 + 237.5 = 327 slots, 1.37 tREFI
   * - first REFab after an abort
     - 3,087 tCK (1.62 tREFI) at most, with the wait
   * - longest interval without a refresh, with an abort
     - 7,242 tCK (3.81 tREFI) at most (2.19 before the abort, 1.62 after it), against 9

A receive-only recovery (a stopped return clock, a receive slip or a receive reset)
therefore keeps the device refreshed from the FPGA. After a transmit slip or a transmit
or engine reset, the FPGA's commands do not reach the device, and the ASIC refreshes it
until the first command after realignment.

7. Registers
------------

Registers are at the channel base plus the window offset and the word offset below.
Settings are written only while the channel is idle or quiet, and other writes to them
are ignored. Unmapped words in a window read 0.

The channel control window (REG_OFS_CHAN) holds the registers in the following table.

.. list-table:: Channel control registers
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - CONTROL
     - W
     - 0
     - bit 0 start, bit 1 stop, bit 2 arm trigger start, bit 3 clear counters
   * - 0x01
     - STATUS
     - R
     - 0
     - bits 2:0 state (0 quiet, 1 idle, 2 run, 3 drain, 4 abort, 5 recover), bit 3 busy,
       bit 4 link_up, bit 5 aborted, bits 15:8 threads busy, bits 27:16 abort flags
   * - 0x02
     - THREADS
     - RW
     - 0xFF
     - threads started by a start
   * - 0x03
     - QUIET
     - RW
     - 200
     - quiet period in engine cycles
   * - 0x04
     - TIMEOUT
     - RW
     - 360
     - return timeout in engine cycles, 0 off
   * - 0x08 to 0x10
     - counters
     - R
     - 0
     - first issues, reads, writes, replay attempts, hard fails, passes on retry, fails
       not retried, aborts, records dropped by retry control

The scheduler window (REG_OFS_SCHED) holds the registers in the following table. The
timing registers are in tCK and their reset values assume 8 tCK per slot.

.. list-table:: Scheduler registers
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - TCK_PER_SLOT
     - RW
     - 8
     - 1 to 16, a write of 0 gives 1 and above 16 gives 16
   * - 0x01
     - WRITE_OFFSET
     - RW
     - 61
     - K in slots, writes below K_MIN = 12 give 12
   * - 0x02
     - MARGIN_READS
     - RW
     - 64
     - read returns per spare receive slot, 0 off
   * - 0x03
     - RX_HORIZON
     - RW
     - 24
     - slots the receive booking may run ahead of the issue slot
   * - 0x04
     - REFRESH
     - RW
     - 1
     - bit 0 refresh on, bit 1 per-bank refresh
   * - 0x05
     - MRS
     - RW
     - 0
     - write while idle: bits 3:0 mode register, bits 15:4 value, sent once. Read: bit 0
       pending
   * - 0x10 to 0x22
     - timing
     - RW
     - 7, 18, 12, 18, 32, 50, 6, 4, 28, 3, 2, 8, 4, 10, 4, 18, 120, 60, 16
     - WRITE_LATENCY, tRCD_RD, tRCD_WR, tRP, tRAS, tRC, tRRD_L, tRRD_S, tFAW, tCCD_L,
       tCCD_S, tWTR_L, tWTR_S, tRTW, tRTP, tWR, tRFCab, tRFCpb, tMRD, 10 bits each
   * - 0x23
     - TREFI
     - RW
     - 1,900
     - refresh interval, 16 bits

The replay window (REG_OFS_REPLAY) holds the registers in the following table.

.. list-table:: Replay registers
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - RETRY_LIMIT
     - RW
     - 3
     - retries after a burst's own failures, 0 to 15
   * - 0x01
     - STATUS
     - R
     - 0
     - bits 6:0 live in-flight entries, one cycle late, bit 8 replay pending

8. EDC Loop
-----------

Retry control matches a result to the oldest attempt in the cycle after it arrives and
decides it in the next, and the scheduler acts on the decision one cycle later. An
attempt is on the link from the cycle in which its transmit entry is pushed, and its
result may arrive in that cycle. With the check path's four cycles that is 7 of the
D_EDC bound of 8 cycles. Retry counts, attempt counts and the replay request queue are
held in distributed RAM. The thread and address of the oldest attempt come from block
RAM and go only into retry control's verdict register, so nothing in the loop waits for
a block RAM read. No block RAM read of the in-flight table is used when it meets a write
to its entry, or a copy of the write stands in for it, so these RAMs carry the
no_rw_check attribute and synthesis adds no read-address compare behind the order RAM
outputs. Whether the decided attempt is queued for replay is registered in the match
cycle from the oldest attempt's flag, with the requeues, replay placements and
retirements of that cycle applied. A failing write decided in the match cycle also
queues the oldest attempt when their addresses agree, and that compare is made in the
decision cycle against the verdict's address, because the oldest attempt's address
leaves block RAM late. It is made two bits to a LUT, three LUTs deep. No 64-way read
then lies between the verdict and the record queue. The requeue and the retirement only
select values that are formed before them. Retry control gives both to the in-flight
table in the form they take for an attempt that is not queued. The entries' queued
flags and the registered flag of the next decision follow that form, because the
decided attempt's queued flag is its entry's own, so a retirement never meets a queued
entry and a withheld requeue would only set a flag that is already set. Only the match
of a failing write's group and the claim of section 4.2 wait for the decided
attempt's queued flag, one LUT behind it, and the claim's address compare is made
beside it. Synthesis keeps the hierarchy and maps each module alone, so that LUT and
the last LUT of retry control's replay request flags are modules of their own
(inflight_flag_select and late_select), which keeps the late flag out of the logic in
front of them. Retry counts are written one cycle after the
acceptance or the requeue, from registers. The oldest attempt's count is read from the RAM
without a bypass, because retry control never pops an index in the cycle of its count's
write. A popped attempt has had its transmit entry pushed in a cycle after its commit, its
result arrives in that cycle at the earliest, and the pop comes in the cycle after the
arrival, so an attempt is popped two cycles after its commit at the earliest. An index
accepted in cycle c is written in c+1. It was free in c, and an entry is freed only by the
decision on its latest attempt, which has left the issue-order queue with every earlier
one, or by a clear, which empties the queue. Its first attempt is committed in c+1 at the
earliest, because the scheduler takes a burst from the command queue in a later cycle than
its acceptance, so it is popped in c+3 at the earliest. An index requeued in decision
cycle d is written in d+1. The attempt decided in d was popped in d-1 as its burst's latest,
and its entry was not queued at the decision, so no later attempt of that index exists and
every earlier one has left the queue. Its next attempt is
the replay, committed in d+1 at the earliest because the replay request is raised by the
requeue, and popped in d+3 at the earliest. A simulation assertion reports a pop of an
index in the cycle of its count's write. Whether the oldest attempt is its burst's latest and
whether it is queued are read for both head candidates, and the pop of the cycle before
selects last. failing and failing_write leave flops of their own rather than an AND of
the verdict's flops, because the scheduler reads failing far from retry control. The
decided index is also registered decoded beside the verdict, so a retirement or a
requeue reaches each entry through one AND. The younger-write flag of a live read is set
from the candidate's match of the cycle before the acceptance, because a candidate is
looked up for two cycles before it is accepted. Both tails of the replay request queue
are compared with its next head in advance, and the count of entries in use follows the
acceptances and retirements one cycle late, because it feeds only the STATUS register. The disposition is registered
once more before it enters the record queue, and channel control registers every counter
event before its counter, so a record and a count follow their decision by one cycle.
The issue-order queue keeps its head pointer plus one and plus two in registers, so a
pop in the match cycle only selects the addresses of the next reads. Whether a result
belongs to the latest attempt of its burst is decided from bit 0 of the attempt count,
which the issue-order queue keeps with every attempt, together with the burst's write
flag, so the head candidates' write flags need no distributed RAM read behind the block
RAM. The listing of a replay group's members runs after the decision and outside the
loop. channel_engine checks the bound on every frame with a simulation assertion.

9. Verification
---------------

The unit tests in the following table run under Verilator. The issue-path tests drive
issue_path with thread, check-path and ASIC stand-ins in the testbench. The ASIC
stand-in checks every device rule of section 3 independently, every data slot against
the burst it belongs to, and keeps a device memory, so that a read compares against the
data the logical order says the device holds.

.. list-table:: Unit tests
   :header-rows: 1
   :widths: 26 74

   * - Test
     - Case
   * - issue_timing
     - every rule of section 3 at the tCK where it ends, read in the cycle of the
       placement, the refresh interval, and 24 random command streams with random
       register values against a reference model of the rules, on both watched banks and
       the channel results, in each cycle from a placement until it is read back
   * - issue_calendar
     - data words at every window phase, the write fit of section 2.3 on both sides of
       each bound, receive booking with spare slots and the horizon, missing replay
       data, clear
   * - issue_traffic
     - eight threads, 400 random bursts on few addresses, no rule broken, no record
   * - issue_read_retry
     - (r0, w1) with an EDC error on the read, second review case 2
   * - issue_write_group
     - (w, w, r) with an error on the first write, DR-1
   * - issue_superseded
     - a failing write and an error on its younger read's superseded attempt
   * - issue_retry_limit
     - a read failing to the limit, REC_FAIL_HARD with 3 attempts
   * - issue_replay_hold
     - a read of the address asked for between a failure and its replay, decision 1
   * - issue_timeout
     - the ASIC stops answering, abort with FLAG_TIMEOUT, recovery and a new test
   * - issue_order
     - a return tag out of order, abort with FLAG_ALIGN
   * - issue_clock_reset
     - clock loss in mid-traffic, then an engine reset in mid-traffic with a register
       read in the first cycle after it
   * - issue_failure_bypass
     - a read of a failing write's address offered from 4 cycles before to 6 cycles
       after the write's result, Issue and Replay Protocol Models, section 6, finding 3
   * - issue_same_cycle
     - 120 reads answered in the cycle their RD is pushed, either into an empty
       issue-order queue or right behind a result that is taken as the RD is committed.
       A read of a failing write's address offered from 24 cycles before to 2 cycles
       after the write's result, so that it is placed in the cycle in which the write's
       group scan starts. A failing read with its own ACT. The test fails unless at
       least 10 reads reach each early case and one read the scan start
   * - issue_stop
     - eight threads offer write-read pairs, with an EDC error on the first attempt of
       every fourth read and every fourth write, and the channel stop is written 90 to
       169 cycles after the start, one offset in each of 80 rounds. No burst is accepted
       after the cycle of the thread flush. Every accepted burst is placed, answered and
       final, each failing one passes on its retry, the counters equal the accepted
       bursts and the replay attempts placed, and the channel ends in IDLE with no live
       entry. A full test follows the last round. The test fails unless at least five
       stops find a candidate pending and five find none
   * - issue_replay_regroup
     - a write that fails again on its replay, at a retry limit of 2, with a younger
       write and a younger read to its address held in the command queue behind reads
       of other rows of its bank. Their release is swept over 51 cycles around the
       write's result at three start phases, first without and then with failures on
       the members' superseded first-group attempts. Each group must hold every younger
       burst not final at its decision, at the spacing last played, every superseded
       result must be discarded, and the device and the younger reads must end with
       the youngest data. The test fails unless a second decision finds both members
       still waiting in the first group and one meets the placement of a member's
       replay
   * - issue_tck_per_slot
     - TCK_PER_SLOT written in IDLE from each of 1, 8 and 16 to each other, in two
       rounds over every distance from the time at which the second REFab of an idle
       pair becomes legal, one distance for every pair. A window placed in the cycle after
       the register changes is the first of the new length (Interface, section 5.3),
       every command's tCK offset must lie below the length of its window, and every
       refresh must meet its rules in tCK summed over the slot lengths. No scheduler
       assertion may fire. The test fails unless every change meets a REFab that is legal
       between the old and the new end of the first slot of the second or third window
       after the request

Every issue-path test also checks that bursts are accepted at least four cycles apart
and writes at least five, that every first attempt's issue event comes with the
req_ready of a thread that still offers its request, and that every command's tCK offset
lies below the TCK_PER_SLOT of its window.

10. Revised Slot Decision
-------------------------

The release RTL does not implement this section. The rebuilt scheduler missed the issue
path's clock target in three attempts and was kept off the main line (Issue Path
Rebuild, Revised Slot Decision record, section Third Attempt and its subsection
Decision), so the RTL implements sections 2.3 to 2.6 and 3.1. The revised decision
replaces the slot choice of section 2.3, the refresh rule of section 2.6 and the timing
checker of section 3.1, and keeps sections 2.4 and 2.5 with the changes given below.
Acceptance (section 2.1) takes reads and writes in turn (section 10.2). The command
sequence of a burst (section 2.2), the device rules (section 3), the ordering and replay
rules (section 4), channel control and the EDC loop stay as they are, except that a
burst still queued when an older write to its address fails is placed after the replay
group rather than before it (section 10.8).

10.1 Design
~~~~~~~~~~~

The scheduler places a command in any free slot that the link and the device rules
allow. It places commands in both slots of a two-slot window and in consecutive windows.
Two lanes work side by side on a queue of accepted bursts (jobs). The row lane places
PRE, ACT and the refresh commands ahead of the jobs' column commands, and the column lane
places RD and WR. Each lane places at most one command in a window, so a window holds at
most a row command and a column command. The lanes never work on one bank in the same
window (section 10.3).

Every window passes three stages, each one engine cycle long. The window of cycle w is
selected in cycle w - 2, decided in cycle w - 1 and committed in cycle w, so the three
stages of consecutive windows overlap and a lane can place in every window. The timing
checker is a set of countdown counters, one for every rule of a bank, a bank group and
the channel. The decision reads them together with the one placement that is still in
its commit stage, which is bypassed into the decision for its bank group and for the
channel rules.

10.2 Job Queue
~~~~~~~~~~~~~~

An accepted burst enters the job queue of four entries. When both kinds are offered,
acceptance takes a read and a write in turn, each kind in round-robin order over its
threads, and otherwise the kind that is offered. The queue then holds a write for each
stream slot and a read for the gap after it. In round-robin order over threads that
offer one kind each, the queue fills with four bursts of one kind and the write stream
breaks (section 10.9). Each entry holds the tag index, the kind, the bank, the
row and the column, and two flags kept in flops. The bank flag is set when the bank is
open at the job's row, and the first flag when no older job of the same bank is in the
queue. The flags of every entry are updated by the decision stage at the end of its
cycle, from the commands it placed.

A job first needs the row lane when its bank is closed (ACT) or open at another row (PRE,
then ACT), and then the column lane. It leaves the queue when its column command is
decided. Only a job with its first flag set is taken by either lane, so the commands of
one bank are placed in acceptance order and every burst address keeps its logical
order. Jobs of different banks may be placed in any order.

10.3 Pipeline
~~~~~~~~~~~~~

The select stage picks one candidate for each lane. The column lane takes the oldest job
whose first and bank flags are set. When the window holds the slot that continues the
write stream (section 10.6) and a write is queued, it takes the oldest such write
instead. It takes a write only for a window that holds the slot continuing the write
stream or a slot at which a new stream can start. A write selected for any other window
cannot fit, and its drop (S2) would keep its bank out of the next select (S1), which may
be the one for the stream window. The row lane takes the refresh step when a refresh is
owed (section 10.7), and otherwise the oldest job whose first flag is set and whose bank
flag is clear. While a refresh is owed it takes no job, even when S1 holds the refresh
step back for a cycle. A mode register write is placed by the row lane like an all-bank
refresh, as PREA and then MRS with the column lane stopped. The select stage is given in
the following table.

.. list-table:: Select stage, cycle w - 2 for window w
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Content
   * - Read
     - job queue entries and flags, refresh owed count and refresh bank, the slot of the
       window that continues the write stream, the banks of the two candidates in the
       decision stage
   * - Registered
     - column candidate (queue index, tag index, kind, bank, group, column), row
       candidate (step, bank, group, queue index), and for each the bank index decoded
   * - Excluded
     - a job or the refresh step of a bank held by a candidate in the decision stage,
       every job while refreshes are owed as in S4, every candidate while a replay
       request is pending or its group is placed (S6), PREA, REFab and MRS while a later
       stage holds a command (S8)
   * - Bypassed
     - nothing. The flags written by the decision of the cycle before are read from
       their registers

The decision stage places each candidate in the first slot of the window in which it
fits. A slot fits when every counter of the command is at most the slot's last tCK
against the window start, the slot holds no write data and the other lane does not take
it. A RD or WR also needs the receive booking no more than RX_HORIZON slots ahead of the
slot, and a WR needs the write fit of section 10.6. The column lane chooses first and the
row lane takes a slot that the column lane left. Neither lane takes the slot that
continues the write stream for anything but a WR while a write is queued. The decision
stage is given in the following table.

.. list-table:: Decision stage, cycle w - 1 for window w
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Content
   * - Read
     - candidate registers, the counters of the candidate's bank (16 to 1 by the
       registered index), of its group (4 to 1) and of the channel, the placement
       register of window w - 1, the data slots of window w, data end and stream
       registers, receive booking end, transmit state
   * - Registered
     - placement register (slot, tCK time, kind, bank, group, tag index for each lane),
       data end and next stream slot, receive booking end and spare count, job flags
       and queue removal, open rows, refresh owed count and refresh bank
   * - Bypassed
     - the placements of window w - 1, which commit in this cycle. The end of each of
       their group rules is applied when the candidate's group equals theirs, and the
       end of each channel rule always. Their bank rules are never needed, because the
       select stage excluded their banks
   * - Stalls
     - a candidate that fits no slot is dropped and selected again in the next cycle

The commit stage makes the placements take effect, as given in the following table.

.. list-table:: Commit stage, cycle w
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Content
   * - Read
     - placement register, window sizes of cycles w and w + 1, spans from the timing
       registers
   * - Registered
     - every counter of the placed commands' banks, groups and channel, the transmit
       entry of window w with its data words, the write's data reservation, the
       issue-order queue push, the issue event of a replay attempt
   * - Bypassed
     - nothing

10.4 Stalls and Bypasses
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline has exactly the stalls and bypasses in the following table, counted from
the cycle in which a placement is decided (cycle d).

.. list-table:: Stalls and bypasses
   :header-rows: 1
   :widths: 8 30 62

   * - Item
     - Cycle
     - Effect
   * - B1
     - d + 1
     - The placement decided in d is bypassed into the decision of d + 1 for its group
       rules and the channel rules. Its counters count from d + 2. When it is an ACT,
       an ACT under decision in d + 1 waits for the second oldest of the four ACT
       window counters in place of the oldest, because the bypassed ACT takes the
       oldest one's place.
   * - B2
     - d + 1
     - The job flags, open rows, data end, stream slot and receive booking end written
       in d are read by both stages from registers, with no bypass.
   * - S1
     - d
     - The select stage of d skips the banks of both candidates under decision in d,
       for a job and for the refresh step alike, so a bank is decided at most every
       second cycle in each lane.
   * - S2
     - d
     - A candidate that fits no slot of its window is dropped. The select stage of d
       picked the next candidate without it, so the lane may place a younger job of
       another bank in d + 1. The dropped job is selected again in d + 1 at the
       earliest, so a job that waits on a counter is tried every second cycle.
   * - S3
     - any
     - A job without its first flag waits for the older jobs of its bank.
   * - S4
     - any
     - Every job waits from the cycle in which a group of all-bank refreshes starts
       until its last REFab is placed. With per-bank refresh, every job waits while a
       REFpb is owed.
   * - S5
     - any
     - RD, ACT, PRE and refresh commands do not take the slot that continues the write
       stream while a write is queued.
   * - S6
     - any
     - From the cycle in which a replay request is pending until its group is placed,
       both lanes select nothing. The group starts when the select, decision and commit
       stages are empty. Jobs still queued wait for the group (section 10.8).
   * - S7
     - any
     - Acceptance stops as in section 2.1, and also while the job queue is full.
   * - S8
     - any
     - PREA, REFab and MRS are selected only when neither the decision stage nor the
       commit stage holds a command, because they touch every bank and S1 cannot keep
       them off the bank of a placement still in flight.

The open rows that select a job in cycle d reflect every decision up to d - 1, and the
counters that the decision of d reads reflect every commit up to d - 1. The one
placement missing from both is the one decided in d - 1, which S1 keeps off the
candidate's bank and B1 applies to its group and the channel. The slot pipeline model
(Issue and Replay Protocol Models, section 9) follows this pipeline cycle by cycle, and
each of B1, B2, S1, S4, S6 and S8 removed alone breaks a device rule, places a job twice
or stops the channel there.

10.5 Timing Checker
~~~~~~~~~~~~~~~~~~~

Each counter holds the tCK, counted from the start of the window decided in its cycle,
until the rule it stands for ends, and 0 once it has ended. In every cycle it counts
down by the size of the next window in tCK and stops at 0. A commit in cycle w loads the
later of the count less the size of window w + 1 and the rule's end less the sizes of
windows w and w + 1. The end is the placement time plus the span of the rule, counted
from the start of window w, and the result counts from the start of window w + 2, which
the decision of cycle w + 1 places. No absolute time is kept, so no reading wraps as the
ACT times of section 3.1 can. The counters are given in the following table.

.. list-table:: Countdown counters
   :header-rows: 1
   :widths: 26 12 62

   * - Counter
     - Count
     - Loaded by
   * - bank ACT
     - 16
     - ACT (tRC), PRE (tRP), REFpb (tRFCpb). Also limits the bank's REFpb
   * - bank RD, bank WR
     - 32
     - ACT (tRCD_RD, tRCD_WR)
   * - bank PRE
     - 16
     - ACT (tRAS, tRC - tRP), RD (tRTP), WR (WRITE_LATENCY + 4 + tWR)
   * - group ACT
     - 4
     - ACT (tRRD_L)
   * - group RD
     - 4
     - RD (tCCD_L), WR (WRITE_LATENCY + 4 + tWTR_L)
   * - group WR
     - 4
     - RD, WR (tCCD_L)
   * - channel ACT
     - 1
     - ACT (tRRD_S), PREA (tRP), REFab (tRFCab), MRS (tMRD)
   * - channel RD
     - 1
     - RD, WR (tCCD_S), WR (WRITE_LATENCY + 4 + tWTR_S), MRS (tMRD)
   * - channel WR
     - 1
     - RD (tRTW), WR (tCCD_S), MRS (tMRD)
   * - channel refresh
     - 1
     - ACT (tRC), PRE and PREA (tRP), REFpb (tRFCpb), REFab (tRFCab), MRS (tMRD), for
       REFab, REFpb and MRS
   * - channel PRE
     - 1
     - MRS (tMRD)
   * - ACT window
     - 4
     - every ACT loads tFAW into the oldest of the four, and an ACT waits for the
       oldest

Counters are 12 bits wide, because the longest span is WRITE_LATENCY + 4 + tWR with each
register at 1,023 tCK. A command fits a slot when each of its counters, and each bypassed
end, is at most the slot's last tCK. Its placement time is the latest of those values
and the slot's first tCK. Every value that fits lies below 32 tCK (two slots at the
largest TCK_PER_SLOT of 16), so the latest is taken over six bits, in parallel with the
fit. PREA fits when every bank PRE counter fits. The spans derived from the timing
registers are registered, so they follow a register write two cycles late, and the
timing registers are written only while the channel is idle or quiet.

10.6 Write Data and Receive Booking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WR in slot s still reserves slots s + K to s + K + 8 for its data and DBI word, and the
data words are fetched and placed as in section 2.4. The write fit is replaced. The
stream pitch P is 9 + G, where G is the smallest gap of at least 4 slots for which K
modulo P lies between 1 and G. Then the WR of a block P slots after the last one falls
into the gap after an earlier block and never on a data slot, and the gap leaves room
for the RD of a pair. While no read is offered or queued, the write-only pitch P_W
applies instead. It is the smallest pitch of at least 10 slots for which K modulo P_W
lies between 1 and P_W - 9, so its gaps hold fewer free slots than those of P, and none
besides the WR at P_W = 10. Both pitches are derived when WRITE_OFFSET is written, and
the following table gives examples.

.. list-table:: Stream pitch
   :header-rows: 1

   * - K
     - G
     - P
     - P_W
   * - 53, 54, 55
     - 4
     - 13
     - 13
   * - 56 (reset value)
     - 4
     - 13
     - 11
   * - 61
     - 5
     - 14
     - 10
   * - 12 (K_MIN)
     - 12
     - 21
     - 11

A WR fits slot s when its data start exactly one pitch after the start of the last
reserved block, at the pitch that applies and with which the stream started, or at least
P + 10 slots after it, which starts a new stream at the pitch that applies. A stream
changes its pitch only by starting again, because a WR continued at the other pitch can
fall on the data of an earlier block. At K = 56, a block 11 slots after the last one of
a stream at pitch 13 puts its WR on the data of the fourth block back. Every block
starts after the last one ends, so the rule also keeps the nine slots free without a
search of the reservations. A replay group books behind the last reserved data slot
(section 4.2) and its last block becomes the last one, with the pitch that applies. The
data end register holds the start of the last block and the stream's pitch, and while
that pitch applies, the slot that continues the stream is that start plus the pitch less
K. S5 keeps that slot for a WR.

The receive booking is that of section 2.5. A RD books 11 receive slots and a WR 2, from
the later of the issue slot and the booking end, and a spare slot follows every
MARGIN_READS read returns. A RD or WR needs the booking no more than RX_HORIZON slots
ahead of its slot. The booking end is written by the decision stage, so two column
commands in consecutive windows book in slot order.

10.7 Refresh
~~~~~~~~~~~~

The refresh policy is all-bank refresh, postponed and placed in groups of four, within
the eight that GDDR6 allows to be postponed. The figures are the reset values of the
timing registers (tREFI 1,900 tCK, tRFCab 120 tCK, tRFCpb 60 tCK, at 8 tCK a slot).
The interval count runs as in section 3.1 and counts the refreshes owed. When four are
owed, the column lane stops (S4). The row lane places PREA when every bank's PRE counter
allows and both stages are empty (S8), then the REFab commands tRP and tRFCab apart, and
reopens the banks as their jobs need them. The average stays one REFab per tREFI. A bank
waits about four intervals for its next refresh, against the nine that the device model
of the testbench allows.

A recovery closes the queue for about 294 slots (section 6), in which at most two more
refreshes fall due. They are made up in the next group, which then holds up to six
REFab, each tRFCab after the one before, against the eight allowed. The refresh step
never waits for queued jobs, because those jobs wait for the refresh (S4), and the two
waits together would stop the channel.

Per-bank refresh stays selectable (REFRESH bit 1), with TREFI the interval between two
REFpb as now. When a REFpb is owed, the row lane places PRE when the refresh bank is
open and then REFpb, and every job waits until no REFpb is owed (S4). The channel rules
of section 3 also hold a REFpb for tRC after any ACT and tRP after any PRE, so one REFpb,
the reopening ACT and the next REFpb take at least tRFCpb + tRC = 110 tCK of the 118
between two refreshes at TREFI 118 (1,900 / 16 = 118.75 tCK, rounded down). Jobs placed
beside the refresh steps therefore let the owed count grow without bound at full
traffic, whichever of the two lanes goes first, and they are stopped for that reason.
The mode keeps the refresh in pace at a much lower rate (section 10.9), so it is not the
policy.

10.8 Ordering and Replay
~~~~~~~~~~~~~~~~~~~~~~~~

Each ordering and replay rule is kept as given in the following table.

.. list-table:: Rules in the revised pipeline
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - How it is kept
   * - Bursts to one address reach the device in logical order
     - one address lies in one bank, and each bank's jobs are placed in acceptance order
       (first flag)
   * - Returns arrive in issue order and are matched by tag
     - the issue-order queue is pushed at commit in slot order, one column command per
       window, and retry control matches as before
   * - Architecture rule 1, a read's result waits for older writes to its address
     - unchanged in retry control. Age among bursts to one address is acceptance order,
       which is their slot order
   * - Architecture rule 2, a failing write replays with every younger burst to its
       address
     - unchanged. The group is listed from the issue-order queue in slot order. A job
       still queued when the write fails waits in the queue while the group is placed
       (S6), is placed after it, and then replays on its own
   * - Architecture rules 3 and 4
     - unchanged in retry control
   * - Holds of section 4.1 (queued replay, pending request, group placement, the cycle
       of a kept failure, write after a live read)
     - unchanged at acceptance. A held burst never enters the job queue
   * - Replay groups keep their original command spacing
     - the group run of section 4.2 places every member at its original slot distance
       and tCK offset, up to two commands in a window as first placed, with both lanes
       stopped (S6). The group starts when the counters allow its first command and
       the channel RD and WR counters and the RD and WR counters of its bank group
       read 0, so no rule of a command placed before the group reaches a later member.
       A group whose bank a refresh has closed since starts with an ACT tRCD before its
       first column command, and one whose bank is open at another row with PRE and
       ACT
   * - Write-data placement, slot s reserves s + K to s + K + 8
     - unchanged, including for a group, which books all its reservations at once
   * - Receive booking, spare slot every MARGIN_READS reads, RX_HORIZON
     - unchanged (section 10.6). Groups book without the horizon check

The failing flag reaches the select stage in the cycle in which it now reaches the step
decision, so the EDC loop still takes 7 of the D_EDC bound of 8 cycles.

A burst still in the job queue when an older write to its address fails is placed after
the group, as the message model holds it (Issue and Replay Protocol Models, section 3).
Retry control queued it for replay with the write, so its first result is discarded and
it replays on its own, one more attempt than section 4.2 gives it and not charged to
its retries. Its order is kept, because it is younger than every member. Every member
was therefore placed within one loop of the failing write, and a group spans at most
272 + K slots (section 5) however long a job waits in the queue. Placing the burst
before the group instead let the span grow by its queue wait, up to 164 slots in the
rate sketch of section 10.9.
The simulation assertion on every member's distance stays.

10.9 Rate Bound
~~~~~~~~~~~~~~~

The bound is taken for a 1:1 mix of row hits on both links with the register reset
values, K = 56 (section 10.11), 8 tCK a slot and MARGIN_READS 64, and with the refresh
policy of section 10.7. A write stream at pitch P places a WR and its nine data slots
every P slots and leaves G free slots in each gap, one of them for the WR of a later
block. The bound assumes that a write is selected only for the window that holds its
stream slot (section 10.3), so acceptance in turn keeps a write queued for every stream
slot and the stream never breaks between refreshes. The RD of the pair takes the slot
two after the WR, where an offset of 3 tCK covers tWTR_L (19 tCK). A group of four
refreshes stops the column commands from the last RD before it to the first RD after it,
for tRTP + tRP + 3 x tRFCab + tRFCab + tRCD_RD. The following table gives the
arithmetic.

.. list-table:: Slots a pair, 1:1 row hits
   :header-rows: 1
   :widths: 46 18 36

   * - Item
     - Figure
     - Derivation
   * - Stream pitch at K = 56
     - 13 slots
     - 56 mod 13 = 4 is within G = 4
   * - Transmit slots a pair
     - 13
     - WR 1, data and DBI 9, RD 1, free 2
   * - Receive slots a pair
     - 13.016
     - read frame 11, write EDC frame 2, spare 1/64
   * - Binding link between refreshes
     - receive
     - 13.016 > 13 slots a pair
   * - Four refresh intervals
     - 950 slots
     - 4 x tREFI 1,900 tCK at 8 tCK a slot
   * - Column commands stopped by a group
     - 65 slots
     - 4 + 18 + 4 x 120 + 18 = 520 tCK
   * - Pairs in four intervals
     - 68.0
     - (950 - 65) / 13.016
   * - Bound
     - 13.97 slots a pair
     - 68.0 x 2 / (4 x 1.9 us) = 17.89 M bursts/s, 3.5 % above 17.28 M

The receive booking keeps running through the stop, so the receive link loses at most
the 65 slots. The reopening ACTs take free slots after the group, and every bank's first
column command waits tRCD_RD, which the last line of the stop already counts.

With writes alone, as top/write_rate runs them at 90 % of 11.4 M, or 10.26 M writes/s,
the stream runs at the write-only pitch of section 10.6. The transmit link binds, and a
group of four refreshes stops the WRs from the last one before it to the first one after
it, for WRITE_LATENCY + 4 + tWR + tRP + 4 x tRFCab + tRCD_WR. The following table gives
the arithmetic.

.. list-table:: Slots a write, writes alone
   :header-rows: 1
   :widths: 46 18 36

   * - Item
     - Figure
     - Derivation
   * - Write-only pitch at K = 56
     - 11 slots
     - 56 mod 11 = 1 is within 1 to P_W - 9 = 2
   * - Transmit slots a write
     - 11
     - WR 1, data and DBI 9, free 1
   * - Receive slots a write
     - 2
     - write EDC frame
   * - Column commands stopped by a group
     - 68 slots
     - 7 + 4 + 18 + 18 + 4 x 120 + 12 = 539 tCK
   * - Writes in four intervals
     - 80.2
     - (950 - 68) / 11
   * - Bound
     - 11.0 slots a write
     - 80.2 / (4 x 1.9 us) = 10.55 M writes/s, 2.9 % above 10.26 M

At the stream pitch of 13 slots, writes alone would be bound at 9.62 M writes/s without
refresh, 6.2 % below 10.26 M, and no K gives a pitch below 13 there. A read-then-write
March element stays bound by the round trip at one address per T_RT and thread, 7.66 M
bursts/s (Specification, section 3), because section 10 changes neither T_RT nor the
hold of a write behind the read of its address, and such a write starts a new stream.

The bounds were checked with a slot-level sketch of this decision
(``model/slot_rate.py``, run with ``python3 model/slot_rate.py`` and the options below).
It places every window with both lanes, S1, the write offer of section 10.3, both stream
pitches with their fit and slot, the receive booking, the acceptance limits and every
device rule of section 3 but tMRD at its reset value. Eight threads always offer, each
on its own bank, over 200,000 cycles. In the mix, threads 0 to 3 read and threads 4 to 7
write. The results for the mix are given in the following table, made at the commit that
adds the write-only pitch.

.. list-table:: Sketch of the slot decision, 1:1 mix
   :header-rows: 1
   :widths: 52 16 16 16

   * - Variant
     - Slots a pair
     - M bursts/s
     - Refreshes owed at most
   * - K = 56, four all-bank refreshes a group, reads and writes in turn
     - 14.07
     - 17.77
     - 4
   * - as above, refresh off
     - 13.02
     - 19.21
     - 0
   * - as above, one all-bank refresh an interval
     - 14.76
     - 16.94
     - 1
   * - as above, round-robin acceptance
     - 14.39
     - 17.37
     - 4
   * - as above, round-robin acceptance and a write selected for any window
     - 16.85
     - 14.83
     - 4
   * - K = 61, four all-bank refreshes a group, reads and writes in turn
     - 15.20
     - 16.45
     - 4
   * - K = 56, per-bank refresh (TREFI 118), jobs stopped while a REFpb is owed
     - 24.18
     - 10.34
     - 2
   * - K = 56, per-bank refresh (TREFI 118), jobs never stopped
     - 13.18
     - 18.97
     - 7,436, rising

The results for writes alone are given in the following table.

.. list-table:: Sketch of the slot decision, writes alone
   :header-rows: 1
   :widths: 52 16 16 16

   * - Variant
     - Slots a write
     - M writes/s
     - Refreshes owed at most
   * - K = 56, write-only pitch 11, four all-bank refreshes a group
     - 12.10
     - 10.33
     - 4
   * - as above, refresh off
     - 11.00
     - 11.36
     - 0
   * - K = 56, every stream at pitch 13, four all-bank refreshes a group
     - 14.07
     - 8.88
     - 4
   * - as above, refresh off
     - 13.00
     - 9.62
     - 0
   * - K = 61, write-only pitch 10, four all-bank refreshes a group
     - 11.08
     - 11.28
     - 4
   * - K = 56, per-bank refresh (TREFI 118), jobs stopped while a REFpb is owed
     - 24.58
     - 5.09
     - 4

The policy reaches 17.77 M bursts/s for the mix in the sketch, 2.8 % above 17.28 M,
where the arithmetic gives 17.89 M. The difference lies mostly in the reopening ACTs,
which wait for tRRD_S and tFAW before the first column commands. Writes alone reach
10.33 M writes/s, only 0.7 % above 10.26 M, where the arithmetic gives 10.55 M. While
the data of the last writes before a group still occupy the link (K + 9 slots after the
last WR), PREA and each REFab find two free slots in every 11 and wait up to 8 slots for
one, so a group stops the writes for about 98 slots rather than 68. The margin of the
write rate is therefore small, and top/write_rate will show whether the RTL keeps it.
Per-bank refresh with jobs beside the refresh steps owes 14,871 refreshes after 400,000
cycles, and with the jobs stopped it keeps pace at 10.34 M bursts/s. The longest wait of
a job in the queue is 119 slots for the mix and 140 for writes alone, and 164 over every
K from 12 to 63. The sketch leaves out replays, row misses, the engine's data bus and
the two-cycle select, which S1 stands for. With round-robin acceptance the mix stays
only 0.5 % above the target, so acceptance in turn is kept for top/mix_rate, whose
threads 0 to 3 read and 4 to 7 write.

10.10 Logic Depth and Memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage must close at 120 MHz out of context (8.33 ns). The scheduler chain of about
thirteen LUT levels that misses 11.1 ns by 0.7 to 1.3 ns (Whole Image, Place and Route,
runs 20 and 21) gives about 0.9 ns a level with its routing, so each stage is held to
seven levels or fewer. The following table gives the expected depth. A 12-bit compare on
CCU2C carry cells counts as two levels.

.. list-table:: Expected logic depth
   :header-rows: 1
   :widths: 16 64 20

   * - Stage
     - Longest path
     - LUT levels
   * - Select
     - eligibility of each entry from flags and two bank compares (2), oldest of four
       (2), candidate field select (1)
     - 5
   * - Decide
     - counter select by registered bank (2, with the PFUMX and L6MUX cells), counter
       against the slot's last tCK (2), AND of the command's fits (1), first slot and
       the column lane's choice (1), row lane's slot after it (1)
     - 7
   * - Commit
     - count less the window against the new end (2), choice of the later (1), bank
       decode into the load enables (1)
     - 4

The decision stage is the critical one. If it misses, the bank counters of each
candidate can be read in the select stage instead, which takes the 16 to 1 select out of
the decision and needs S1 to skip the banks of two windows rather than one.

The image must come down from 76,895 logic cells (91.9 %) towards 71,094 (85 %), or
about 2,900 cells a channel. The following table gives the expected change of one
channel. Its figures are estimates from the widths and have not been synthesized.

.. list-table:: Expected size change, per channel
   :header-rows: 1
   :widths: 44 28 28

   * - Part
     - Now
     - Revised
   * - Timing checker, LUT4 equivalents
     - 5,081
     - about 3,500, for 86 counters of about 36 each and the candidates' selects and
       compares
   * - Group ACT offsets and scan start, in distributed RAM
     - about 40 DPR16X4, about 240 cells
     - 2 EBRs, read at the pending request's index, which holds while the queue drains
   * - Write fit
     - multiples of 10 against three reservations
     - one compare with the stream slot, not estimated

The estimate saves about 1,800 cells a channel, which brings the image to about 87.6 %,
short of 85 % by about 2,200 cells for both channels. The retry counts, attempt counts,
the replay request queue and the group's address copy stay in distributed RAM, because
they lie in the EDC loop. Block RAM use rises by 4 of the 131 free EBRs.

10.11 Changes at the Ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset value of WRITE_OFFSET becomes 56, and the ASIC model's default follows it.
Refreshes reach the link as a PREA and a group of four REFab once in four intervals on
average, or up to six after a recovery. REFRESH and TREFI keep their meaning and reset
values. Reads and writes are accepted in turn when both are offered. Commands and
returns of bursts to different banks can leave in another order than the bursts were
accepted, and so can their fail records, while bursts to one address keep their order.
Writes alone leave at the write-only pitch, every 11 slots at the reset value of
WRITE_OFFSET. With per-bank refresh selected, no burst is placed while a REFpb is owed. A
burst accepted before an older write to its address fails but not yet placed leaves after
the replay group and is played once more on its own, with one more attempt in its fail
record if it later fails.
