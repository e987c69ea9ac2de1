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

## Area

A second pass aimed at 1,140 LUT4 equivalents a thread (LUT4 + 2 x CCU2C + 4 x DPR16X4),
a quarter below the 1,523 that each thread takes in the whole-image synthesis with the
hierarchy kept. It reached 1,252 alone and 1,248 to 1,250 for each of the sixteen threads
in the whole image, 18 % less. The goal is not met. Packed alone, the thread now takes
1,402 TRELLIS_COMB, under the earlier goal of 1,500. Every register and port behaves as
before, and the specification is unchanged. The thread alone was measured with

```
yosys -p "read_slang -I rtl rtl/gte_pkg.sv rtl/engine/thread_address.sv \
  rtl/engine/thread_former.sv rtl/engine/thread_queue.sv rtl/engine/thread_sequencer.sv \
  rtl/engine/pattern_thread.sv --top pattern_thread --keep-hierarchy; \
  synth_ecp5 -top pattern_thread -nowidelut -noflatten; stat"
```

The parts before (f0894d1) and after (b4db3dc) are given in the following table, in LUT4
equivalents.

| Part | Before | After |
|---|---|---|
| Register block (pattern_thread) | 549 | 306 |
| thread_address | 316 | 292 |
| thread_former | 306 | 299 |
| thread_sequencer | 226 | 229 |
| thread_queue | 126 | 126 |
| Thread | 1,523 | 1,252 |

The sequencer RTL did not change, and its three LUTs come from ABC. The totals are given
in the following table. The out-of-context figures come from `flow/ooc.sh` as above.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT4 eq. | Flat | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| Before | 1,155 | 94 | 45 | 954 | 1,523 | 1,514 | 1,654 | 129.9 MHz | 129.9 MHz |
| After | 884 | 94 | 45 | 1,059 | 1,252 | 1,262 | 1,402 | 132.0 MHz | 131.4 MHz |

### Where the LUTs Went

The breakdown was taken by removing one function at a time from a copy of the RTL. In the
register block, the readback took 373 of the 549, of which the setting copy with its masks
was 117, the burst counter 40 and the final three-way response multiplexer 67. A further
32 LUTs on each RAM output came from yosys, which cannot map read-first behaviour onto a
PDPW16KD and so added a bypass on every data bit (memory_libmap reports "emulate read-first
behavior"). In the former, forming the words took 260 of the 306 and the PRBS alone about
93 of those, close to one LUT for each of the 64 new sequence bits and 31 for the load. In
the address sequencer, the four index counters and their compares took 108, the two LUT
RAM tables 56 and the gate and inversion on the stride 25.

### Causes of the Savings

The RAMs carry no_rw_check, since a host write never meets a read. This removed the bypass
(92). The output register of each RAM is cleared in every cycle without a read, so RAM data
join the response by OR and the pattern word meets the operand without a multiplexer.

Reads are decoded from the bus and registered with the request, and write data are cut to
the field of their register on entry through the flops' synchronous reset, so the setting
copy needs no mask (98 with the RAM change). Each readable value is then copied into a
register of its own that its select clears through the synchronous reset, and the response
is an OR of these copies. A copy costs flops where a gate costs a LUT on every source bit
(53 at 177 flops more).

The stride of a level that was never written, and of a completed nest, is read from words
4 to 7 of the stride table, which are never written and hold zero from configuration. A
descending nest keeps the complement of its counts and the wrap stage complements them
back, so the adder only adds (24). The former loads the checker, stripe and inversion terms
into its operand, since they depend on bits 4 and 0 of the word bit only (9).

Not kept were one incrementer shared by the four loop indices (3 less, the select costs
what the carry chains save), reading an unwritten setting through a zero word instead of a
gate (4 more), a separate compare per repeat counter (32 more) and a wait compare through
an adder (25 more). A working register for the shared index was wrong, because the carry
level can move up when the incremented index reaches its last value.

### Checks

Outside the repository the new RTL was run cycle by cycle against the RTL of f0894d1 with
random programs, back-to-back register traffic, stalls, flushes and resets on eleven seeds,
6.1 million cycles in all, and after the last decode change on two more runs of 500,000
cycles. Every port matched in every cycle (req while it is offered). The comparison failed
on a planted fault (the complement taken out of the wrap stage, 7,584 cycles of 100,000).
Every thread unit test passes (9), and so do top/all_threads, smoke, write_rate, read_rate,
write_verify_rate, loops, registers and compare_settings. The lint check finds nothing.

The full suite on 26bd44e gave 96 passed and 3 failed. Two are the listed top/mix_rate and
mutant/M001. The third, top/xcheck.icarus, did not compile, because Icarus rejects the
inside expression that then decoded the unused setting offsets. After the fix (b4db3dc)
top/xcheck.icarus, the lint, synth_pack and netlist smoke checks, the nine thread unit
tests and the eight top-level tests above passed (22 passed, 0 failed). The full suite was
not run again.

```
seed 1
Info: Max frequency for clock 'clk': 132.00 MHz (PASS at 120.00 MHz)
seed 2
Info: Max frequency for clock 'clk': 131.37 MHz (PASS at 120.00 MHz)
```

The worst path on seed 1 runs from the instruction register through the repeat compare to
the program counter, which this pass did not touch. The tree before the last change, which
differs only in how one decode is written, placed at 1,398 TRELLIS_COMB and reached 139.3
and 137.5 MHz, so a few MHz of the margin depend on the placement.

The whole image of b4db3dc packs to 77,142 TRELLIS_COMB (92.2 %) and 40,453 TRELLIS_FF,
against 81,503 and 38,773 in run 5. It was not placed and routed, and hold was not
checked.

### Open

The goal of 1,140 is 112 away. What remains is close to the cost of what the thread must
hold and show. The response OR over about 240 readable bits and the RAM data takes 114, the
burst counter 40, the setting copy 32 and its flags 12. The PRBS takes about 93 and the
words 64, the index counters with their compares 108, the address tables 56 and the queue's
LUT RAM 92. Reaching the goal would need a change to the register map, the thread rates or
the two EBRs a thread.

## Timed Again After the Read-Copy and Request-Drop Changes

The pattern thread was placed again out of context at the tree of commit 0c1402e, which holds the shared
clear of the read copies (51c4f8d) and the req_drop output (9f4c740). The command of the first section was
used with OUT=build/ooc/thread8_sN on seeds 1 and 2.

| Seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax |
|---|---|---|---|---|
| 1 | 1,443 | 1,066 | 2 | 140.4 MHz |
| 2 | 1,443 | 1,066 | 2 | 133.0 MHz |

```
Info: Max frequency for clock 'clk': 140.41 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 132.98 MHz (PASS at 120.00 MHz)
```

Both seeds pass 120 MHz. Seed 3 was not run.
