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
