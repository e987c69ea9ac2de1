# Link-Rate Runs, Write Stream

The write, read and mixed rate tests were run with
`python3 scripts/run_tests.py --only 'top/(write|read|mix)_rate' --jobs 3`. Writes reached 6.87 M bursts/s
against the 10.26 M that the test asks (90 % of the 11.4 M of Specification, section 3), with consecutive WR
commands alternately 9 and 25 slots apart.

## Cause

A WR was placed in the first slot whose data fitted directly behind the last reserved data slot. At K = 16 the
second write of a pair then went 9 slots after the first, and the two data blocks covered slots s + 16 to
s + 33 without a gap. The third write fitted the calendar from slot s + 18 on, but every slot up to s + 33
held data, and a command may not sit on a data slot. It waited for slot s + 34, so the stream ran as pairs in
34 slots. An engine trace of one pair showed the scheduler in its column step for 11 cycles with the write fit
and the device timing met and only the data slot check failing, while the command queue stayed full and every
burst's replay data were ready before its prefetch.

No slot choice reaches 10 slots a write at K = 16. Every WR needs a free slot K slots ahead of its data, and a
search over every periodic placement of row-hit writes with a period of up to 60 slots gives at best two
writes in 25 slots (10.0 M bursts/s). K one more than a multiple of 10 gives one write every 10 slots.

## Fix

The calendar now fits a write's data one slot behind the last block or a multiple of 10 slots later, or
anywhere once the WR lies 10 slots before the reserved data end. The fit is registered a cycle ahead. The
reset value of WRITE_OFFSET is 61, and the ASIC model's default follows it. The variants below were each run
once on the same tests.

| Calendar rule | K | Write, M bursts/s (ch 0 / ch 1) | Mix, M bursts/s (ch 0) |
|---|---|---|---|
| data directly behind the last block (before) | 16 | 6.87 / 6.95 | 11.08 |
| data at least one slot behind the last block | 16 | 8.92 / 8.88 | 12.96 |
| data directly behind the last block | 21 | 7.18 / 7.14 | 11.30 |
| data at least one slot behind the last block | 21 | 7.83 / 7.82 | 12.94 |
| data exactly one slot behind, or WR 10 slots before the end | 16 | 9.06 / 8.99 | 12.84 |
| data exactly one slot behind, or WR 10 slots before the end | 21 | 10.01 / 10.01 | 12.95 |
| data exactly one slot behind, or WR 10 slots before the end | 31 | 9.14 / 8.97 | 12.06 |
| committed rule | 21 | 10.01 / 10.01 | 12.95 |
| committed rule | 41 | 10.50 / 10.36 | 12.52 |
| committed rule (after) | 61 | 10.73 / 10.62 | 13.29 |

With data allowed anywhere behind the last block, the stream settles after a refresh into writes 14 and 16
slots apart, each WR waiting for the free slot after an older block. Holding the data exactly one slot behind,
or the WR 10 slots before the end, removes that, and the steady stream runs at 10 slots a write. The
multiples of 10 let a WR that lost its slot to an ACT or RD take the next free one at a large K. The rest of
the loss is the reopening of eight banks after each refresh, and a larger K leaves more free slots for those
ACTs before the first data arrive.

```
channel 0 write: 0 reads, 512 writes in 5965 slots, 10.73 M bursts/s (11.40 M derived), transmit link 88.2 %, receive link 17.2 %
channel 0 write: slots between bursts, with counts of 8 or more: 10:486 20:13 70:12
write-then-verify: 512 bursts in 45.82 us, 11.18 M bursts/s (19.2 M allowed by the link)
```

The results of the rate tests are given in the following table.

| Test | Before | After | Threshold |
|---|---|---|---|
| write_rate | 6.87 / 6.95 M | 10.73 / 10.62 M | 10.26 M |
| read_rate | 11.20 / 11.20 M | 11.20 / 11.19 M | 10.26 M |
| mix_rate | 11.08 / 11.06 M | 13.29 / 13.20 M | 17.28 M |
| write_verify_rate | 9.16 M | 11.18 M | 9.5 M |

## Mix

The mix still misses. Threads 0 to 3 read and 4 to 7 write, so bursts arrive as four reads and four writes, and
they are placed in that order. A group of eight takes about 70 slots against the 53 that its receive frames
need. The first WR after the reads waits at its fitting slot for the receive horizon (RX_HORIZON, 24 slots
behind the 44 receive slots of the reads) and then 10 slots for the next fitting slot. The first RD after the
writes waits for the data of the previous group's writes to pass. With RX_HORIZON at 32 or 48 the mix reached
14.2 M bursts/s. Each refresh pair and the reopening of the eight banks cost about 80 slots in 475.

## Refresh

Each refresh that falls due is placed as two REFab commands 15 slots apart, once every two intervals. The
scheduler returns to its idle step in the cycle after the REFab, while the timing checker still reports the
refresh due, because the placement reaches the checker's interval count a cycle later. The banks are therefore
reopened once in two intervals. A run with the due flag held low in that cycle, in a copy of the scheduler,
placed one REFab per interval, and the rates then were as follows.

| Test | Two REFab every two intervals | One REFab per interval |
|---|---|---|
| write_rate | 10.73 / 10.62 M | 8.87 / 8.83 M |
| read_rate | 11.20 / 11.19 M | 11.39 / 11.40 M |
| mix_rate | 13.29 / 13.20 M | 12.08 / 12.14 M |

The write test passes only with the paired refreshes. With one refresh per interval every interval reopens
eight banks, each ACT placed three engine cycles from its neighbours and taking a slot that a WR would use.
Runs of the mix with refresh off gave 15.27 M bursts/s at RX_HORIZON 24 and 16.49 M at 32, so the mix misses
17.28 M even without refresh, by the placement order described above.

## Timing

slot_calendar alone, `flow/ooc.sh slot_calendar "clk=120"`, seeds 1 and 2. Both versions miss 120 MHz, as
before.

| Figure | Before | After |
|---|---|---|
| LUT4 | 1,295 | 1,460 |
| CCU2C | 223 | 272 |
| Flip-flops | 508 | 510 |
| clk_eng, seed 1 | 111.1 MHz | 108.8 MHz |
| clk_eng, seed 2 | 101.6 MHz | 104.8 MHz |

## Not run

The whole-design synthesis, the full issue path out of context and the planted faults were not run.

# Link-Rate Runs, Mixed Traffic

top/mix_rate was traced on channel 0 in a copy of the design with a monitor in the scheduler that
printed every acceptance, every placement and, for every cycle in the column step, the calendar's
receive, write-fit and data-slot flags. Threads 0 to 3 were accepted as reads and 4 to 7 as writes,
in that order, and the rounds of eight took 60 and 70 slots in turn against the 52 receive slots
that they book. In a 70-slot round the first WR after the reads had its write fit at slot 51,140,
but the receive booking ran to 51,165, 25 slots ahead with RX_HORIZON at 24. The WR took the next
fitting slot 10 slots later. Each refresh pair stretched its round to 109 to 140 slots.

```
TR c=37052 WAIT slot=51139 n=2 w=1 ev=1 need=0 rx=00 wf=10 ds=00 rxfree=51165 dend=51180
TR c=37053 WAIT slot=51141 n=1 w=1 ev=1 need=0 rx=11 wf=00 ds=01 rxfree=51165 dend=51180
TR c=37060 PLACE op=3 slot=51150 bank=8 step=4
```

## Floor

The specification's 13 slots a pair count link slots only. Placements are at least three engine
cycles apart, which is at least four slots, and a command never sits on a data slot. A gap of g
free slots between two blocks of write data then holds at most 1 + (g - 1) / 4 commands, and a read
and a write need two commands for every nine data slots, so a 1:1 mix of row hits needs at least 14
slots a pair (17.9 M bursts/s) before refresh. With K = 61 the write fit gives a round of four
writes and four reads at least 60 slots (WRs 10 slots apart, then a gap of 21 for four RDs and the
next WR), or 16.7 M bursts/s. The refresh pairs cost 50 to 80 slots in every 475 on top of that,
so the 17.28 M of the test is not within reach of a change to the order or the horizon alone.

## Attempts

Each attempt was run in the copy of the design, with K and RX_HORIZON written through the registers
after bring-up where they differ from the defaults.

1. **Reads and writes in turn.** The arbiter took the kind other than the last accepted burst's
   first, with its own round-robin pointer for each kind, so a requesting thread is reached within
   16 picks. The kinds alternated, but each RD took the one free slot that the write fit leaves
   after a data block, and the next WR waited a whole write period. Bursts went 10 slots apart
   (313 of 511 gaps), 20 slots a pair.
2. **Kinds in turn, free data lead after a read.** The calendar also fitted a write at any lead of
   one slot or more behind the last block when a read had been booked since the last write. K = 41
   was also run, the only value from 12 to 63 that is one more than a multiple of 10 and keeps a
   13-slot alternation's WR slot clear of data (41 = 3 x 13 + 2). The WR and RD of a pair then
   wait for the same gaps, and placement settles into no period (pairs 10 to 27 slots apart).
3. **Receive horizon from the frame lengths.** The round-robin order was kept and RX_HORIZON set to
   cover the 25 slots measured above, 26 when a spare slot falls among the reads. The rounds away
   from refresh then took 60 slots. A default of 32 failed top/ppm_slow, whose reads' round trip
   grew past the 1.7 us bound by the horizon's extra 8 slots. A horizon of 25 or 26 also fails it,
   so the default stays 24, the largest value that passes.

The results of the attempts are given in the following table.

| Variant | Mix, M bursts/s (ch 0 / ch 1) |
|---|---|
| round robin, RX_HORIZON 24 (committed) | 13.29 / 13.20 |
| 1: kinds in turn | 12.21 / 11.91 |
| 2: kinds in turn, free lead after a read, K = 61 | 13.89 / 14.02 |
| 2: kinds in turn, free lead after a read, K = 41 | 14.05 / 13.92 |
| 3: round robin, RX_HORIZON 25 | 13.92 / 13.72 |
| 3: round robin, RX_HORIZON 26 | 14.32 / 14.25 |
| 3: round robin, RX_HORIZON 32 | 14.32 / 14.33 |

```
channel 0 mix: 256 reads, 256 writes in 4815 slots, 13.29 M bursts/s (19.20 M derived), transmit link 60.9 %, receive link 69.1 %
channel 0 mix: 256 reads, 256 writes in 5243 slots, 12.21 M bursts/s (19.20 M derived), transmit link 56.2 %, receive link 63.5 %
channel 0 mix: 256 reads, 256 writes in 4469 slots, 14.32 M bursts/s (19.20 M derived), transmit link 65.4 %, receive link 74.5 %
FAIL round trip bounded, 1752.8 and 1753.9 ns
```

The first three lines are the committed order, attempt 1 and attempt 3 at 32. The last is
top/ppm_slow at 32. The round trips of that test at each horizon are given in the following table.

| RX_HORIZON | ppm_slow round trip, ns (ch 0 / ch 1) | Mix, M bursts/s (ch 0) |
|---|---|---|
| 24 | 1692.3 / 1692.3 | 13.29 |
| 25 | 1700.3 / 1700.3 | 13.92 |
| 26 | 1706.2 / 1707.3 | 14.32 |
| 32 | 1752.8 / 1753.9 | 14.32 |

With RX_HORIZON at 32 in the checkout, `python3 scripts/run_tests.py --only
'top/(mix_rate|write_rate|read_rate|write_verify_rate|all_threads|latency|dr1_read_write|dr1_write_write_read|read_retry|registers|ppm_slow)\.|unit/issue_' --jobs 3`
gave 21 passed and 2 failed (mix_rate and ppm_slow). write_rate stayed at 10.73 / 10.62 M,
write_verify_rate at 11.18 M, and read_rate rose from 11.20 to 11.40 M with the receive link
full. No RTL change is kept. The arbitration, the horizon and the floor above are written into
the Issue Path chapter. The full suite on the committed tree, `python3 scripts/run_tests.py --jobs 5`,
ended with `97 passed, 2 failed`, the two listed misses (top/mix_rate at 13.29 / 13.20 M and
mutant/M001).

## Not run

The kept design is unchanged, so no timing or area run was made. Attempts 1 and 2 were not
synthesized or timed, and none of the three was run through the planted faults.
