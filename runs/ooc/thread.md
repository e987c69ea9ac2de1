# Pattern thread, out-of-context timing and area

One pattern_thread (microcode sequencer, address sequencer, data former, burst queue,
registers and both RAMs) was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed by nextpnr-ecp5 0.11.1 out of context for the LFE5U-85F, grade 8, CABGA554,
at 120 MHz with the static placer. Inputs and outputs are not timed out of context, so
the request, data and register bus paths are checked only between registers.

```
OUT=build/thread_area/ooc SEED=N flow/ooc.sh pattern_thread "clk=120" rtl/gte_pkg.sv \
  rtl/engine/thread_address.sv rtl/engine/thread_former.sv rtl/engine/thread_queue.sv \
  rtl/engine/thread_sequencer.sv rtl/engine/pattern_thread.sv
```

## Results

The thread meets 120 MHz on all four seeds. It does not meet the area goal of 1,500
TRELLIS_COMB, which is listed as open.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Achieved | 129.9 MHz | 129.9 MHz | 134.6 MHz | 127.8 MHz |

The resources of one thread before and after the area work are given in the following
table. Sixteen threads now take about 26,500 TRELLIS_COMB, against 38,500 before and the
22,400 of the estimate.

| Netlist | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| Before | 2,407 | 1,893 | 160 | 16 | 1,209 | 2 |
| After | 1,654 | 1,146 | 94 | 45 | 954 | 2 |

In the packed netlist each DPR16X4 takes six TRELLIS_COMB (four read LUTs and two
places blocked by its write port), and each carry chain takes one CCU2C more than its
width needs. The split per part, synthesized with the hierarchy kept, is given in the
following table in LUT4 plus two per CCU2C, with the LUT RAM counted apart.

| Part | Before | After | DPR16X4 after |
|---|---|---|---|
| Register block | 690 | 517 | 8 |
| thread_address | 631 | 260 | 14 |
| thread_former | 421 | 306 | 0 |
| thread_sequencer | 264 | 226 | 0 |
| thread_queue | 179 | 34 | 23 |

## Causes of the Savings

The address sequencer no longer sums four partial offsets. Level l of the nest holds
B ± (i_l·STRIDE_l + ... + i_3·STRIDE_3) in LUT RAM, so a step adds one stride to one
level, and the levels below it point at that word instead of taking a copy. One field
adder replaces seven, and the strides are read from LUT RAM by level. The sum is taken
every cycle and is valid two cycles after a step, one cycle before the earliest next
step, which a simulation assertion checks.

The configuration registers at offsets 0x000 to 0x00F are written only while idle, so
each write is also kept in a 16-word LUT RAM that serves the readback. A flag per offset
selects the reset value until the first write. This removes thirteen sources from the
read multiplexer.

The data former builds every word bit as the XOR of four terms that are loaded per
burst (a class term for checker, stripes and inversion, the walking bit, the PRBS bit
and a source word). A background that does not use a term loads it as zero, and the
PRBS state zero stays zero. The queue writes its two halves separately, so a pattern
bank word needs no holding register.

The queue keeps its requests in LUT RAM, and its output word clears through the flop's
synchronous reset instead of a gate on each bit.

Counters and registers that a start or a push always loads before use (indices, repeat
counters, pattern pointer, burst counter, PRBS state, walking bit, instruction register,
readback register) have no reset of their own, so each clear maps onto the flop's
synchronous reset. The register block reads the counters as zero until the first start,
from one flag that is reset. The wait counter counts up and is compared with the
instruction, so one comparator replaces a load multiplexer and two compares.

## Checks

Every thread unit test passes (`python3 scripts/run_tests.py --only 'unit/thread_'`,
9 passed). A new case starts the thread in the first cycle after a flush, after the
flushed program had loaded a descending base. Outside the repository, the new RTL was
run cycle by cycle against the previous RTL with random programs, register traffic,
stalls, flushes and resets, and every port of the final RTL matched over about 1.2
million cycles. That
comparison first failed on a reset shorter than one clock cycle, which the reset
synchronizer cannot produce, and on a start in the first idle cycle after a flush, where
the instruction register still held the old base. The second was fixed by clearing the
instruction register on every way into IDLE, and the new unit case fails on the old fix.

```
seed 1
Info: Max frequency for clock 'clk': 129.94 MHz (PASS at 120.00 MHz)
```

## Open

The thread is 154 TRELLIS_COMB above the goal of 1,500. The largest remaining parts are
the register readback and response multiplexers (about 250), the four index counters
with their compares (about 180), the queue's 16 LUT RAMs (96) and the PRBS (about 100).
Not checked here are the thread inside channel_engine and hold, which nextpnr does not
analyse.
