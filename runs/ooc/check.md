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
