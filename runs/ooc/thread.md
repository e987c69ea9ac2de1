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

## Register Write Path

In the whole image a thread's CONTROL write ran through its flush into the address sequencer's index
clear and LUT RAM enables, about -0.9 ns at 90 MHz on every seed of run 16 (runs/pnr/whole_image.md). Out of
context the thread passes, so its endpoints were listed against 6.0 ns with

```
python3 scripts/endpoint_slack.py build/ooc/thread_X.sN/routed.json build/ooc/thread_X.sN/report.json \
  build/ooc/thread_X.sN/delays.tsv clk 6.0 build/ooc/thread_X.sN/slack6.txt
```

after `flow/ooc.sh pattern_thread "clk=120"` with the engine file list of runs/ooc/issue.md. At 3bd2c52, whose
thread RTL is that of 0c1402e, the path left access_offset through two LUTs of the CONTROL decode and the
flush, then the push and step LUTs, to the index clears (112 endpoints), the partial table's write port (168),
the read word and the count enables. The same path was the longest start of most groups on both seeds.

```
     112   -0.881  address_sequencer.index  <-  access_offset
      address_sequencer.index_TRELLIS_FF_Q_28.LSR
      address_sequencer.step_LUT4_Z_C_LUT4_C_Z_LUT4_D_1.F  6.144
      former.push_LUT4_Z.F  4.053
      access_LUT4_C_D_LUT4_D_Z_LUT4_D.F  2.487
      access_LUT4_C_D_LUT4_D_Z_LUT4_Z_D_LUT4_Z.F  1.424
```

### Cause and Fix

Every enable of the loop nest waited for four decodes in series: the CONTROL write from the access stage, the
sequencer's state and opcode, the former's step count, and the init or step select of the partial table's
word. None of them depends on a value that is new in that cycle, so each is now taken one cycle earlier and
held in a flop.

1. The CONTROL start and flush strobes are decoded from the request and registered beside access_offset
   (3ac7df3). flush_event is the flush port OR one flop, req_drop stays equal to it, and a CONTROL write takes
   effect in the cycle after its request as before.
2. The sequencer decodes NEXT, ADDR, a valid BURST and a stepping BURST as the microcode word is loaded and
   holds the flags through EXECUTE, the former keeps its handover condition in a flop set from the next
   values of its job counter, and the partial table's word and value are selected by a level that is high
   in IDLE and on an ADDR, where init and load can come, and low where a step can (f5419a6). push is now the
   burst flag, the flush and the former's ready, which is the queue level and one flop.

No cycle at a port or register moved. Each new flop has a simulation assertion that compares it with the
decode it replaces in every cycle, and the word select is compared with the init and load in every cycle
that writes the nest.

### Results

The resources and frequencies are given in the following table. LUT4 equivalents are LUT4 + 2 x CCU2C +
4 x DPR16X4 from the flat out-of-context synthesis (stat.txt), and the endpoint counts are those slower than
6.0 ns.

| Tree | LUT4 | CCU2C | DPR16X4 | FF | LUT4 eq. | TRELLIS_COMB | Seed 1 | Seed 2 | Over 6 ns, seeds 1/2 |
|---|---|---|---|---|---|---|---|---|---|
| 3bd2c52, before | 935 | 94 | 45 | 1,066 | 1,303 | 1,443 | 140.4 MHz | 133.0 MHz | 437 / 460 |
| 3ac7df3, strobes | 919 | 94 | 45 | 1,068 | 1,287 | 1,427 | 133.4 MHz | 139.1 MHz | 379 / 296 |
| f5419a6, decodes | 915 | 94 | 45 | 1,073 | 1,283 | 1,423 | 134.3 MHz | 145.2 MHz | 107 / 123 |

The worst slack of the address sequencer's enables at 6.0 ns, from any start, is given in the following
table.

| Tree | Seed 1 | Seed 2 | Start of the worst path |
|---|---|---|---|
| 3bd2c52 | -1.083 ns | -1.211 ns | access_offset, through the CONTROL decode |
| 3ac7df3 | -1.496 ns | -0.953 ns | the sequencer's instruction register, through the opcode decode |
| f5419a6 | -0.304 ns | -0.457 ns | the queue level, through the former's ready and the init |

After f5419a6 no group starts at the register stage or at the instruction register. Two or three LUT levels are
left between the queue level and an index clear. The frequency is now set by paths this work did not touch. On
seed 1 it is the LOOP compare from the instruction's counter flag into the program counter (7.448 ns), and on
seed 2 the nest's sum from the carry level through the stride table (6.885 ns). The base tree placed the same
LOOP path at 6.698 and 7.520 ns on seeds 1 and 2, so the frequency moves with the placement by about 6 MHz.

```
seed 1  Info: Max frequency for clock 'clk': 134.26 MHz (PASS at 120.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 145.24 MHz (PASS at 120.00 MHz)
Endpoints timed: 3458; failing: 107
Worst path, model: 7.448 ns; nextpnr: 7.448 ns (ratio 1.000)
```

A new path runs from the microcode RAM output through the opcode decode into the execute flags (6.7 to 7.0
ns on seeds 1 to 3), because the block RAM's clock to data is 4.3 ns. It stays inside the thread and is short of the 11.1 ns
of clk_eng.

Seed 3 was also placed. The tree of f5419a6 reached 138.7 MHz with 175 endpoints over 6.0 ns. Its index
clears miss 6.0 ns by 1.212 ns from the queue level through two LUTs, with 4.9 ns of routing on the last hop.
The base tree reached 142.5 MHz, but its endpoint report failed its own check, because the model gave a worst
path of 7.291 ns against nextpnr's 7.017 ns (ratio 1.039), so its groups are not used here.

### Checks

The nine thread unit tests pass on each commit, and so do top/thread_stop, top/all_threads, top/loops and
top/smoke on 3ac7df3. On f5419a6 these, check/lint and top/xcheck.icarus gave 15 passed, 0 failed.
The full suite on 3acc0ce, whose RTL is that of f5419a6, ended with `103 passed, 2 failed`, the two being
the listed top/mix_rate and mutant/M001. Each assertion was seen to fail once on a fault planted in a scratch copy, as given in
the following table.

| Assertion | Planted fault | Stopped |
|---|---|---|
| CONTROL strobes against the access decode | start and flush decoded without the window match | unit/thread_flush, unit/thread_registers |
| execute flags against state and opcode | ADDR flag loaded from the PTR opcode | unit/thread_march, backgrounds, random |
| partial table select against init, load and step | select without the ADDR term | unit/thread_march, backgrounds, random |
| former handover against active and step | handover without the early term of a computed job | unit/thread_march, backgrounds, random |

The strobe check of 3ac7df3 sampled rst_n as a plain signal, which check/lint reports as a reset used both
ways. It was put on the reset edge in f5419a6, after which the lint passes.

### Not Run

The whole image was not synthesized or placed with these changes, so the figure at 90 MHz is not known. Hold
is not analysed out of context. The LOOP compare and the sum path were left as they are.

## Request Flops and Sequencer Clear

Two thread paths failed 90 MHz in the whole image of run 18 (runs/pnr/whole_image.md). On seed 2 the
scheduler's candidate register was loaded through the round robin and its 8:1 multiplexer from a LUT in the
thread queue that decoded req_valid from the ready count and the drain state (-0.28 ns, 5 endpoints, and
-0.89 ns with 24 endpoints on seed 1). On seed 1 the clear of a repeat counter missed by 1.985 ns, with 5.9
ns of routing. That clear is the flops' LSR, and one LUT drove it from the start decode and the LOOP compare.

```
  -1.985  ...pattern_thread.sequencer.repeat_count  <-  ...pattern_thread.sequencer.repeat_count
      ...sequencer.repeat_count_TRELLIS_FF_Q_16.LSR
      ...sequencer.begin_program_LUT4_B.F  8.392
      ...sequencer.repeat_next_CCU2C_S1_6_B0_LUT4_D_Z_LUT4_Z.F  2.456
      ...sequencer.instruction_TRELLIS_FF_Q_14.Q  0.395
  -0.277  ...issue_scheduler.cand_req  <-  ...gen_thread[5].pattern_thread.queue.word_last
      ...issue_scheduler.pick_thread_LUT4_Z_1_D_LUT4_D.F  7.448
      ...gen_thread[5].pattern_thread.queue.req_valid_LUT4_Z.F  2.172
```

Out of context the same LSR path is the worst start of the repeat counter group at 6.0 ns on both seeds
of the base tree (5.692 ns to the LSR LUT on seed 2, 2.388 ns of it the compare).

### Cause and Fix

The start decode combines the start port, the CONTROL strobe, busy and the flush, and the LOOP compare
runs from the instruction register through 16 bits of equality. Both met in one LUT whose output was
routed to the LSR of all 32 counter flops, so the placer could keep it near neither its inputs nor its
loads. Each counter now has a clear flop (repeat_clear) set by the start or by a LOOP that has run its
count, and the counter clears from that flop in the next edge. A LOOP that restarts its counter first
increments it as a repeating LOOP does, so the LOOP step is only the counters' enable. The clear falls
in the FETCH that follows, where no LOOP is compared, and the register block does not load a counter's
half of the REPEAT copy while its clear is pending, so REPEAT reads zero as before.

The queue now registers req_valid from the next values of the ready count, the drain flag and the drain
word, and registers req from the head slot of the request LUT RAM. The head moves only on an acceptance,
and the next offer comes three cycles after it at the earliest, so the head slot is read early enough.
A claim never writes the slot that is offered next, because that slot has finished its words. Every
output of the queue toward the scheduler is now a flop output. req_drop is still the flush port OR the
CONTROL flush flop, as before.

Two other forms were placed first and dropped. Deciding the LOOP as the word is loaded, from the microcode
RAM output, gave 116.3 and 114.3 MHz, because the RAM's 4.3 ns clock to output was followed by the 16-bit
compare. Restarting the counter by incrementing all ones met 142.8 and 142.5 MHz but took 38 LUT4 more
than the base, as the compare could no longer share the incrementer's counter select. Neither was
committed.

### Results

The resources and frequencies at 120 MHz are given in the following table. LUT4 equivalents are LUT4 +
2 x CCU2C + 4 x DPR16X4 from stat.txt, and the endpoint counts are those failing 120 MHz and 6.0 ns,
from scripts/endpoint_slack.py.

| Tree | LUT4 | CCU2C | DPR16X4 | FF | LUT4 eq. | TRELLIS_COMB | Seed 1 | Seed 2 | Failing 120 MHz | Over 6 ns |
|---|---|---|---|---|---|---|---|---|---|---|
| b72b2b9, before | 913 | 94 | 45 | 1,074 | 1,281 | 1,421 | 138.2 MHz | 134.6 MHz | 0 / 0 | 82 / 129 |
| a9a5f8c, after | 931 | 94 | 45 | 1,103 | 1,299 | 1,439 | 143.9 MHz | 147.8 MHz | 0 / 0 | 84 / 85 |

The thread grows by 18 LUT4 equivalents and 29 flops (26 request bits, req_valid and the two clear
flops). No repeat counter endpoint is left among those over 6.0 ns, against 9 and 16 before. The LOOP
compare into the program counter is unchanged and did not reach 6.0 ns on either seed this time. The
paths that set the frequency now are the microcode RAM output into the former's handover flag (6.948
ns, seed 1) and the access stage into the nest's write value (6.764 ns, seed 2).

```
seed 1  Info: Max frequency for clock 'clk': 143.93 MHz (PASS at 120.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 147.84 MHz (PASS at 120.00 MHz)
Endpoints timed: 3452; failing: 0
Worst path, model: 6.948 ns; nextpnr: 6.948 ns (ratio 1.000)
```

Out of context the thread's outputs are not timed, so the request path was timed in one channel_engine
(eight threads, issue path and check path), placed out of context at 120 MHz on seeds 1 and 2 with
`flow/ooc.sh channel_engine "clk_eng=120"` and the same file list, on b72b2b9 and on 9034bbb. The
failing endpoints of the groups touched here are given in the following table.

| Group at 120 MHz | b72b2b9, seed 1 | 9034bbb, seed 1 | b72b2b9, seed 2 | 9034bbb, seed 2 |
|---|---|---|---|---|
| channel_engine, clk_eng | 91.6 MHz, 924 failing | 93.4 MHz, 567 failing | 93.8 MHz, 690 failing | 102.0 MHz, 573 failing |
| scheduler cand_req from a thread | 26, worst -1.648 ns | 15, worst -0.380 ns | 26, worst -1.154 ns | 14, worst -0.670 ns |
| a thread's program counter or repeat counter | 57, worst -2.587 ns | 4, worst -0.294 ns | 65, worst -2.325 ns | 3, worst -0.643 ns |

Before, the candidate path read the request LUT RAM of a thread and its req_valid decode inside the pick
(`queue.request.0.1_DO_1_LUT4_B.F 8.033`). After, it starts at the queue's request flops, and what is
left is the scheduler's pick and multiplexer. The LOOP compare into the program counter is unchanged
in the RTL, but it no longer drives the reset net of 32 flops, and its endpoints fell from 57 and 65 to
4 and 3. The 5 to 10 endpoints of each thread's PRBS state on seed 1 (-0.6 to -1.7 ns before, -0.6 to
-1.1 ns after) are a path this work did not touch.

### Checks

Each new flop has a simulation assertion, and each was seen to fail once on a fault planted in a scratch
copy of the tree, as given in the following table.

| Assertion | Planted fault | Stopped |
|---|---|---|
| req_valid against the count decode | offer on drain word 2 instead of 3 | 10 of 12 thread unit tests |
| req against the head slot while offered | request read at the claim slot | all 12 thread unit tests |
| repeat counters against a model that clears in one edge | clear flop without the LOOP restart term | 7 of 12, among them thread_backgrounds and thread_repeat |
| REPEAT copy against the counters with a pending clear | counter 0 half loaded during its clear | unit/thread_repeat |

A first form of the request register read the slot at the next value of the head. Reading the present
head instead was planted as a fault, and no test failed, because the head moves only on an acceptance
and the next offer is three cycles later, so the two forms are equal whenever req_valid is high. The
committed form reads the present head, which keeps req_ready out of the LUT RAM's read address.

A new test, unit/thread_repeat, runs a chain of 500 LOOPs with counts of 0 to 2 on both counters, so a
counter is cleared every few cycles, and reads REPEAT throughout. No earlier test read REPEAT after a
start, so the read-copy check had nothing to compare before it. unit/thread_random now also reads
REPEAT at random while its threads run.

`python3 scripts/run_tests.py --only 'unit/thread|unit/check|top/|check/lint' --jobs 4` on 9034bbb ended
with `60 passed, 1 failed`, the failure being the listed top/mix_rate. The rate tests printed the
following figures. The four rate tests run on b72b2b9 printed the same rates from the same slot counts
(5,714 and 5,719 slots for the reads, 4,788 and 4,802 for the mix).

| Test | Channel 0 | Channel 1 |
|---|---|---|
| top/read_rate | 11.20 M bursts/s | 11.19 M bursts/s |
| top/write_rate | 10.73 M bursts/s | 10.62 M bursts/s |
| top/write_verify_rate | 11.18 M bursts/s | |
| top/mix_rate | 13.37 M bursts/s | 13.33 M bursts/s |

The full suite (`python3 scripts/run_tests.py --jobs 6`) on 2277e7f, whose RTL is that of 9034bbb, ended
with `114 passed, 2 failed`, the two being the listed top/mix_rate and mutant/M001. The count is one
above that of 09f3231 because of unit/thread_repeat.

### Not Run

The whole image was not synthesized or placed, so the figure at 90 MHz is not known. Seed 3 was not
run out of context, and hold was not analysed. The LOOP compare into the program counter, the nest's sum
and the PRBS state were left as they are.
