# Check path, out-of-context timing

edc_unit and read_compare (with fail_capture inside it) were synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed by nextpnr-ecp5 0.11.1 out of context for
the LFE5U-85F, grade 8, CABGA554, at 120 MHz with the static placer. Inputs and outputs
are not timed out of context, so paths into the receive entry and out of the result
are only checked inside registers.

```
yosys -p "read_slang rtl/gte_pkg.sv rtl/engine/check_counter.sv rtl/engine/dbi_codec.sv \
  rtl/engine/crc8_lane.sv rtl/engine/edc_unit.sv rtl/engine/fail_capture.sv \
  rtl/engine/read_compare.sv rtl/engine/check_path.sv --top TOP; hierarchy -top TOP; \
  synth_ecp5 -top TOP -nowidelut -json build/check/ooc/TOP/TOP.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json build/check/ooc/TOP/TOP.json --freq 120 --placer static --seed SEED \
  --report build/check/ooc/TOP/report_SEED.json
python3 scripts/timing_summary.py build/check/ooc/TOP/report_SEED.json 120
```

## Results

Both modules meet 120 MHz on three seeds.

| Module | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| edc_unit | 164.9 MHz | 165.2 MHz | 165.2 MHz | 1,852 | 1,532 | 863 | 1 |
| read_compare | 141.9 MHz | 143.6 MHz | 139.4 MHz | 3,768 | 3,032 | 2,469 | 9 |

```
edc_unit, seed 1
Info: Max frequency for clock 'clk': 164.85 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  4.26  4.26 Source expected_edc_store.0.0.DOB1
Info:      setup  0.00  6.07 Source final_computed_TRELLIS_FF_Q_13.DI
Info: 4.62 ns logic, 1.44 ns routing

read_compare, seed 1
Info: Max frequency for clock 'clk': 141.92 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  4.26  4.26 Source capture.summary_store.0.1.DOB9
Info:      setup  0.00  7.05 Source capture.capture_store.0.0_DIB13_TRELLIS_FF_Q.DI
Info: 4.80 ns logic, 2.24 ns routing
```

Both paths start at an EBR without output register (4.26 ns clock-to-output). In
edc_unit it is the expected EDC store, read for a write-EDC frame and selected into the
computed EDC. In read_compare it is the summary store, through the record word select
into the capture FIFO's write register.

## Fixes on the way

The first read_compare run reached 99.1 MHz. Its path ran from the expected-data EBR
through the pin-level XOR and the per-byte bit counts into the count registers, 4.26 ns
of it in the EBR. The counts are now taken one cycle after the XOR, from a copy of it.
The frame end still finds the last data entry's counts in time, because that entry
comes at least one cycle before the last one.

The second run reached 119.9 MHz. Its path read the issued-tag LUT RAM with the result's
tag, compared it and fanned out to the detail write enables in the result cycle. The
compare now happens one stage earlier, at the frame end.

The third build met 120 MHz on three seeds with 127.1 MHz at worst. A later change to
the frame-order check moved the placement, and seed 3 fell to 119.9 MHz. Its path ran
from the summary EBR through the tag compare into the builder's detail flags. The tag
and data flag of each index now sit in a LUT RAM of their own, read without a clock,
and the EBR keeps only the EDC pair.

| Run | Change | read_compare, worst of the seeds run |
|---|---|---|
| 1 | first build | 99.1 MHz, failed (seed 1) |
| 2 | bit counts one cycle after the XOR | 119.9 MHz, failed (seed 1) |
| 3 | issued-tag compare at the frame end | 127.1 MHz (seeds 1 to 3) |
| 4 | frame-order check also breaks on a foreign entry | 119.9 MHz, failed (seed 3) |
| 5 | index owner in LUT RAM | 136.4 MHz (seeds 1 to 3) |
| 6 | stray frames at indexes never issued since reset | 139.4 MHz (seeds 1 to 3) |

The last change added a written-since-reset flag per index to both modules, so that a
four-state simulation shows no unknown result for a frame at an index never issued.
edc_unit went from 161.8 MHz to 164.9 MHz (seed 1) with 131 more logic cells.

Hold time is not analysed by nextpnr-ecp5 and was not checked. The check path was not
timed inside the full image in this run.

## Area

The check path of one channel was 6,523 LUT4 equivalents (LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4) in a synthesis of check_path with the hierarchy kept, the way the whole
image is built. Three things made it large. Synthesis does not carry a constant across a
kept module boundary, so each of the twelve crc8_lane instances built all eight 72-input
trees (97 LUT4 each) although most of their inputs are tied to zero, and each of the four
DBI decoders in read_compare stood apart from the mask that followed it. The eleven
32-bit counters had a clear multiplexer after the carry chain and a 32-input saturation
test (76 each). The data compare counted the failing bits of every byte in both DBI
states, 64 bit counts and their sums, to have the count ready at the frame end.

The fixes, one commit each:

1. The counters clear through the flops' synchronous reset, held by a flop from the
   reset until the first edge after its release, and saturate on the carry out.
2. crc8_lane takes FED_BITS, the inputs that can be nonzero, and builds only those.
3. The DBI encoder counts zeros per nibble, which maps to LUTs instead of carry chains.
4. read_compare keeps the masked pin-level XOR and two difference flags per byte, and the
   DBI XOR picks one flag per byte at the frame end. The detail store holds the pin-level
   XOR with the DBI XOR, read DBI enable and mask, and the record builder inverts the
   bytes and counts the failing bits as the words go out. The decoders are gone and
   dbi_codec keeps only its encoder.
5. The builder registers every folded word before the capture FIFO and counts in two
   stages. A queued request loses its detail when its index is written while it waits,
   which replaces the two-bit write count of all 64 indexes.

The first form of step 1 cleared the counters from rst_n itself, which the lint rejects
as a reset net used both asynchronously and synchronously (SYNCASYNCNET), so the clear
now comes from a flop. Step 4 first failed timing on seed 2 (119.1 MHz, seed 1 120.5
MHz): the 64-bit count sat between the detail store's output and the accumulator in one
cycle, eleven LUT levels. Step 5 moved it behind a register.

```
yosys -p "read_slang -I rtl rtl/gte_pkg.sv rtl/engine/check_counter.sv \
  rtl/engine/dbi_codec.sv rtl/engine/crc8_lane.sv rtl/engine/edc_unit.sv \
  rtl/engine/fail_capture.sv rtl/engine/read_compare.sv rtl/engine/check_path.sv \
  --top check_path --keep-hierarchy; synth_ecp5 -top check_path -nowidelut -noflatten; stat"
SEED=N OUT=build/ooc/TOP_sN flow/ooc.sh TOP "clk=120" FILES...   (TOP edc_unit, read_compare)
```

| Module | Instances | Before | After |
|---|---|---|---|
| check_counter | 11 | 836 | 418 |
| crc8_lane | 12 | 1,164 | 402 |
| dbi_codec | 5, then 1 | 499 | 153 |
| edc_unit | 1 | 805 | 807 |
| read_compare | 1 | 1,804 | 1,001 |
| fail_capture | 1 | 1,382 | 1,293 |
| check_path | 1 | 33 | 33 |
| Total, LUT4 equivalents | | 6,523 | 4,107 |
| LUT4, CCU2C, DPR16X4 | | 5,735, 298, 48 | 3,389, 265, 47 |
| FF, EBR | | 3,332, 10 | 3,115, 10 |

| Step | Commit | LUT4 equivalents |
|---|---|---|
| before | f0894d1 | 6,523 |
| 1 counters | 055f1d9 | 6,105 |
| 2 fed CRC inputs | cd92e8f | 5,343 |
| 3 nibble zero count | 33f3e8e | 5,287 |
| 4 pin-level compare, fold in the builder | d7bd510 | 4,455 |
| 5 registered record words, queue detail flags | dd99514 | 4,107 |

The path is 37 % smaller, about 2,400 LUT4 equivalents a channel. The block RAMs are
unchanged. Out of context, on the RTL of dd99514:

| Module | Seed 1 | Seed 2 | TRELLIS_COMB | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| edc_unit | 164.7 MHz | 165.2 MHz | 1,532 | 1,330 | 864 | 1 |
| read_compare | 142.7 MHz | 141.9 MHz | 2,653 | 1,939 | 2,242 | 9 |

```
edc_unit, seed 1
Info: Max frequency for clock 'clk': 164.74 MHz (PASS at 120.00 MHz)
Info: 4.62 ns logic, 1.45 ns routing

read_compare, seed 2
Info: Max frequency for clock 'clk': 141.92 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  4.26  4.26 Source expected_store.0.1.DOB3
Info:      setup  0.00  7.01 Source flag_xor_TRELLIS_FF_Q_57.M
```

The worst read_compare path now runs from the expected-data EBR through the masked XOR
into the flag register. edc_unit keeps its path from the expected EDC store.

Three behaviours changed, and the Check Path chapter follows them. The counters clear on
the clock edges of a reset, not at its assertion, which no port shows because the
register acknowledge is low during reset. A queued request loses its detail on any write
to its index, where the two-bit count wrapped after four writes. The builder judges the
owner of a detail one cycle earlier, in step 0, and a detail write to the index in the
cycle the request leaves the queue now also takes the detail.

The whole image, synthesized and packed by check/synth_pack in the full test run, takes
76,485 of 83,640 logic cells (91.4 %), 38,339 flip-flops and 67 EBRs, against 81,503
(97.4 %) at whole-image run 5.

```
TRELLIS_COMB     76485 /   83640   91.4 %
TRELLIS_FF       38339 /   83640   45.8 %
DP16KD              67 /     208   32.2 %
```

The unit tests check_crc8, check_dbi, check_edc, check_path and check_xprop, the lint,
planted fault M003, and the top-level tests smoke, read_retry, compare_settings,
log_drops, dr1_read_write, dr1_write_write_read, all_threads and write_verify_rate pass
on dd99514. The full run (`python3 scripts/run_tests.py --jobs 5`, 11.5 minutes) on
d4f05c6, whose RTL is that of dd99514, ended with `97 passed, 2 failed`, the two being
the listed top/mix_rate and mutant/M001. Seed 3 was not run out of context, hold was not
analysed, and the whole image was not placed and routed.

## Timed Again After the Counter Change

edc_unit and read_compare were placed again out of context at the tree of commit 0c1402e, whose check path
RTL is that of 2ebf36a (compare counters count only frames of the current generation). The command above
was used with OUT=build/ooc/edc8_sN and build/ooc/rc8_sN on seeds 1 and 2.

| Module | Seed 1 | Seed 2 | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|
| edc_unit | 164.7 MHz | 165.2 MHz | 1,532 | 864 | 1 |
| read_compare | 142.8 MHz | 145.5 MHz | 2,653 | 2,242 | 9 |

Both modules pass 120 MHz on both seeds. Seed 3 was not run.

## Completion Flops

In run 18 of the whole image (runs/pnr/whole_image.md) the slot calendar's ready_next missed 90 MHz from
edc_unit's sum flops on both channels, by 0.193 ns from chk_write on seed 2 of channel 0, 0.107 ns from
sum_valid on channel 1, and 1.388 ns from chk_write on seed 1. The word 4 write of a burst marks it
complete in the replay buffer, and the calendar selects its readiness from that flag in the same cycle.
The write valid, word and index were decoded from the sum flops, which also drive the 64-bit word 4 data
select, the expected EDC store, its written flags and read_compare, so the flops sat with the EDC unit and
the route to the calendar was long (4.5 ns to 11.2 ns on one hop of seed 2).

```
  -0.193  ...issue_scheduler.slot_calendar.ready_next  <-  ...check_path.edc.chk_write
      ...slot_calendar.ready_next_LUT4_Z.F  11.186
      ...slot_calendar.buffer_read_LUT4_Z_D_LUT4_D.F  4.502
```

edc_unit now drives wb_valid, wb_word and wb_index of word 4 from flops of its own, a completion flag
(valid and write in one) and an index that loads on a last word. Exact copies of sum_valid, sum_write
and sum_index were merged back into them by synthesis, keep or not, so the copies differ in form and
carry the keep attribute. wb_data keeps its select on the sum flops. A simulation assertion compares the
completion flops with the sum flops in every cycle, and it failed on a planted fault that dropped the
write term (unit/check_xprop, check_edc and check_path).

check_path was placed out of context at 120 MHz with the engine file list of runs/ooc/issue.md,
`flow/ooc.sh check_path "clk=120"`, before (b72b2b9) and after (9034bbb). LUT4 equivalents are LUT4 +
2 x CCU2C + 4 x DPR16X4 from stat.txt, as given in the following table.

| Tree | LUT4 | CCU2C | DPR16X4 | FF | LUT4 eq. | TRELLIS_COMB | Seed 1 | Seed 2 | Failing 120 MHz | Over 6 ns |
|---|---|---|---|---|---|---|---|---|---|---|
| b72b2b9, before | 3,308 | 265 | 47 | 3,012 | 4,026 | 4,222 | 139.3 MHz | 138.9 MHz | 0 / 0 | 436 / 406 |
| 9034bbb, after | 3,295 | 265 | 47 | 3,019 | 4,013 | 4,209 | 138.1 MHz | 138.5 MHz | 0 / 0 | 440 / 471 |

```
seed 1  Info: Max frequency for clock 'clk': 138.08 MHz (PASS at 120.00 MHz)
seed 2  Info: Max frequency for clock 'clk': 138.50 MHz (PASS at 120.00 MHz)
```

The change costs no logic and seven flops. Out of context the check path's outputs are not timed, so the
route to the calendar was timed in one channel_engine placed out of context at 120 MHz on seed 1
(runs/ooc/thread.md, section Request Flops and Sequencer Clear). There the calendar's ready_next failed
by 1.728 ns from edc_unit on b72b2b9 and by 1.584 ns on 9034bbb. After the change the path leaves the
completion flop and enters the calendar 2.1 ns later, and the rest is five LUTs of the calendar's own
fetch select, which this change does not shorten. On seed 2 the endpoint failed by 1.603 ns on b72b2b9
and by 1.261 ns on 9034bbb.

```
  -1.584  issue_path.issue_scheduler.slot_calendar.ready_next  <-  check_path.edc.pin_index
      issue_path.issue_scheduler.slot_calendar.ready_next_LUT4_Z.F  9.799
      issue_path.issue_scheduler.slot_calendar.fetch_go_LUT4_Z_D_LUT4_D_Z_LUT4_Z.F  7.267
      ...
      issue_path.issue_scheduler.slot_calendar.fetch_go_..._LUT4_Z_D_LUT4_Z.F  2.487
      check_path.edc.complete_TRELLIS_FF_Q.Q  0.395
```

The full set of check path unit tests passes (unit/check, 8 passed). The whole image was not placed, so
the effect at 90 MHz is not known. Seed 3 was not run, and hold was not analysed.
