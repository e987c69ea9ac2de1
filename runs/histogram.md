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
