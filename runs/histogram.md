# Fail Histogram

## 1 Baseline of Read Compare and Fail Capture

The release tree's read compare and fail capture were synthesized at commit f6c7db1, whose
rtl/ is equal to that of version 1.0 (8d3d95a), by the method of the Check Path chapter,
section 10: one channel's check_path with the hierarchy kept, so each module is counted
alone. LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4.

```
yosys -p "read_slang -I rtl rtl/gte_pkg.sv rtl/engine/check_counter.sv rtl/engine/dbi_codec.sv \
  rtl/engine/crc8_lane.sv rtl/engine/edc_unit.sv rtl/engine/fail_capture.sv \
  rtl/engine/read_compare.sv rtl/engine/check_path.sv --top check_path --keep-hierarchy; \
  synth_ecp5 -top check_path -nowidelut -noflatten; stat"
```

The counts of the two modules are given in the following table. The six check_counter
instances inside read_compare are listed apart, as section 10 lists them.

| Module | LUT4 | CCU2C | DPR16X4 | LUT4 eq. | FF | EBR |
|---|---|---|---|---|---|---|
| read_compare | 974 | 0 | 8 | 1,006 | 1,175 | 3 |
| fail_capture | 964 | 75 | 31 | 1,238 | 885 | 6 |
| Unit, the two modules | 1,938 | 75 | 39 | 2,244 | 2,060 | 9 |
| check_counter, 6 in read_compare | 24 | 102 | 0 | 228 | 198 | 0 |

The figures equal those of section 10, so the bar of the histogram is fixed from this
record: one channel's histogram is under a tenth of 2,244, that is at most 224 LUT4
equivalents, and it adds no EBR, because a tenth of the unit's 9 EBRs is less than one.
Spare bits of the unit's own EBRs may be used. The bar is not moved afterwards.

## 2 Size and Out-of-Context Timing

The histogram was synthesized by the same command at commit 95d8e8c, with
rtl/engine/fail_histogram.sv added to the file list. Its counts and those of the two
modules it sits beside are given in the following table.

| Module | LUT4 | CCU2C | DPR16X4 | LUT4 eq. | FF | EBR |
|---|---|---|---|---|---|---|
| fail_histogram | 552 | 112 | 22 | 864 | 447 | 0 |
| read_compare | 1,006 | 0 | 8 | 1,038 | 1,175 | 3 |
| fail_capture | 969 | 75 | 31 | 1,243 | 885 | 6 |
| Unit with the histogram | 2,527 | 187 | 61 | 3,145 | 2,507 | 9 |

The bar of section 1 is 224 LUT4 equivalents and no EBR. The histogram adds no EBR, but
it is 864 LUT4 equivalents, 3.9 times the bar, and the unit grows by 901. read_compare
grows by 32 for the OR of the two register responses. fail_capture's source did not
change, and its 5 more LUT4 come from ABC's mapping of the whole run.

The first form of the module (3c5acec) was 907 LUT4 equivalents. Taking one part out at a
time gave the shares of the following table, which are approximate because ABC maps the
rest again each time.

| Part | Share |
|---|---|
| 16 DQ bins, the DBI undo, their 4-UI counts and 7-bit adders | about 130 LUT4 and 64 CCU2C |
| high parts: 22 DPR16X4 in two banks, the 41-bit incrementer, bank select, sweep and carry select | about 226 |
| the 20-to-1 select of a low part for the snapshot | about 122 LUT4 |
| EDC XOR, 16-UI counts and their adders | about 105 |

A reduced datapath written from the chapter alone, without registers, clear, enable or
pipeline copies, gave 846, so the cost is in what the chapter asks for and not in this
RTL. The bin count, the count rule and counting without loss at the highest rate fix
the low parts, and their adders alone are about 194.

check_path was placed out of context at 120 MHz, `SEED=N OUT=build/ooc/check_path_sN
flow/ooc.sh check_path "clk=120" FILES`, with the file list above. The results are given
in the following table.

| Commit | Change | Seed 1 | Seed 2 | Hold |
|---|---|---|---|---|
| 3c5acec | first form | 134.6 MHz | 131.0 MHz | 0.057 ns, 0 violations |
| eaa1902 | bin read and clear a cycle after the request | 116.6 MHz | 132.2 MHz | 0.057 ns, 0 violations |
| 95d8e8c | visit bin registered | 139.3 MHz | 137.2 MHz | 0.057 ns, 0 violations |

```
seed 1  clk   139.3   120.0
seed 2  clk   137.2   120.0
```

Out of context the register bus arrives with no input delay. In the whole image it comes
from the register master in the host corner, so eaa1902 takes the bin read and the wide
part of a clear a cycle after the request, and HIST_BINn answers in two cycles. On seed 1
that left the store address behind a select of the read bin and the pointer, five LUTs
into the 41-bit incrementer (8.58 ns). 95d8e8c registers the bin of the next visit, so
the address comes from a flop. The worst paths of the final form start at block RAM
outputs outside the histogram, the expected-data store into the data compare on seed 1
and the summary store into the record builder on seed 2.

## 3 Second and Third Attempts at the Bar

Two further forms of fail_histogram.sv were written from the module of 30fe627 and
measured by the command of section 1. Neither is on the main line, and the module of
section 2 stays. Their figures are given in the following table.

| Form | LUT4 | CCU2C | DPR16X4 | FF | LUT4 eq. | check_path at 120 MHz, seeds 1 and 2 |
|---|---|---|---|---|---|---|
| Section 2, carry flags into 41-bit high parts | 552 | 112 | 22 | 447 | 864 | 139.3, 137.2 MHz |
| Drain visits, low part restarts at each visit | 612 | 117 | 24 | 427 | 942 | not run |
| Drain visits, low parts run on, a 9-bit mark per bin | 441 | 122 | 30 | 427 | 805 | 98.7, 99.4 MHz |
| As above, next visit registered one-hot | 453 | 122 | 30 | 449 | 817 | 104.9, 108.1 MHz |
| Pin-level DQ count, mask taken from the detail words | 439 | 112 | 22 | 406 | 751 | 132.9, 134.3 MHz |

The drain form adds each bin's whole gain since its last visit to a 48-bit stored count,
which removes the carry flags, the overflow compares and the snapshot select. The low
parts must then hold the whole gain between two visits, at most 24 x 4 = 96 UIs for a DQ
bin and 24 x 16 = 384 for an EDC bin, so their widths stay 7 and 9 bits. Restarting a low
part at its visit cost 180 LUT4 in 20 selects, and the form that keeps a mark per bin
instead needs a 20-to-1 select, a 9-bit subtract and the 48-bit add in one cycle, which
misses 120 MHz out of context by 10 to 15 MHz. The restart form and the final drain form
passed unit/check_histogram, top/histogram, top/histogram_resets, top/registers,
top/read_retry and both histogram long runs.

The pin-level form counts a DQ UI when the received level differs from the expected one,
without undoing DBI, which changes the count rule of Check Path section 6.5. It saves the
DBI inversion of the count and the mask gate, 113 LUT4 equivalents in all. It is not
adopted, because the device model places a fault on the logical data and encodes DBI
afterwards, as a device does. A one-bit fault that turns the DBI decision of its byte
then shows on up to seven other DQ pins, and a whole-byte fault can show on none, so the
bins would no longer point at the failing bits. unit/check_histogram and top/histogram
fail on that form in their DQ bins only.

With the first form these are three attempts, and the smallest, at 751, is still 3.4
times the bar of 224. The low parts and their adders, which the count rule and counting
without loss at the highest rate fix, are about 378 LUT4 equivalents in the drain form,
so no form of the specified function reaches the bar. The bar stays as it is and is
listed as missed.
