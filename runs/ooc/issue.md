# Issue Path, Out-of-Context Timing

The issue path of one channel (issue_path with issue_scheduler, timing_checker, slot_calendar, inflight_table,
retry_control, replay_buffer and channel_ctrl) was synthesized with `synth_ecp5 -nowidelut` and placed and routed
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static --seed 1`. The
target is 120 MHz. It is not met, and the best figure is 35.5 MHz.

## Runs

The three runs below each decided the next change. The first run's in-flight table is not the one in the
repository: it had a 64 x 64 age matrix and every field in flops, and its synthesis took 30 minutes.

| Run | Change before the run | LUT4 | FF | DPR16X4 | EBR | Fmax clk_eng |
|---|---|---|---|---|---|---|
| 1 | first complete issue path, timing checker with 86 countdowns | 45,760 | 14,243 | 0 | 2 | not placed |
| 2 | in-flight fields in distributed RAM, group found by address match, 70 countdowns, most loaded | 17,946 | 6,893 | 224 | 2 | 28.4 MHz |
| 3 | placement committed a cycle after its window, registered hazard, registered replay head, two-stage retry decision | 18,098 | 7,173 | 224 | 2 | 34.6 MHz |
| 4 | group emission searches from the mask before this cycle's placement | 18,506 | 7,172 | 224 | 2 | 35.5 MHz |

Run 4 reports:

```
Info:     Total LUT4s:     22778/83640    27%
Info:      Total DFFs:      7172/83640     8%
ERROR: Max frequency for clock 'clk_eng': 35.53 MHz (FAIL at 120.00 MHz)
```

## Cause

Run 2 failed on one chain from the replay request queue (a 64-to-1 read of flops) through the group's address in
distributed RAM, the address match, the acceptance hazard and the allocation. Run 3 cut it with registers and
then failed in the slot decision, from the calendar's window compare through the slot choice into the group
search. Run 4 removed the group search from that path. Its worst path now runs from the group's distributed RAM
through the scheduler's watched-bank and step multiplexers into the command fields of the decision, 28 ns of
logic and routing in one cycle.

The remaining work is to register the job's fields and the watched bank so that no distributed RAM read feeds the
slot decision, to precompute the calendar's window compares one cycle ahead (the window of the next cycle is
known), and to split the timing checker's watched-bank copy from its countdown next state. Each of these adds no
cycle to the EDC loop, which is decided in retry control and stays at 7 of the 8 cycles.

## Size

The path uses about 18,500 LUT4 and 224 distributed RAMs of 16 x 4 bits per channel, against the requirements'
estimate of 6,000 LUTs for the issue scheduler with its timing checker (3,500) and the replay buffer with retry
control (2,500). Out of context the separately synthesized parts were 4,210 LUT4 for the timing checker, 1,860
for the slot calendar and 7,180 plus the distributed RAMs for the in-flight table. Its two address matches over
64 entries, the per-entry flags and counters, and the 128 comparisons of the group search are most of it. The
replay buffer takes 2 EBRs, not the 16 of the estimate.

## Not run

Hold is not analysed by nextpnr-ecp5. Only seed 1 was run. The channel engine with the threads and the check path
was not timed as one unit.
