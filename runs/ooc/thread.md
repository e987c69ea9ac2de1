# Pattern thread, out-of-context timing

One pattern_thread (microcode sequencer, address sequencer, data former, burst queue,
registers and both RAMs) was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed by nextpnr-ecp5 0.11.1 out of context for the LFE5U-85F, grade 8, CABGA554,
at 120 MHz with the static placer. Inputs and outputs are not timed out of context, so
the request, data and register bus paths are checked only between registers. The
thread registers the bus on entry and drives req_valid, req and busy from a few gates
after its flops.

```
yosys -p "read_slang -I rtl rtl/gte_pkg.sv rtl/engine/thread_address.sv \
  rtl/engine/thread_former.sv rtl/engine/thread_queue.sv rtl/engine/thread_sequencer.sv \
  rtl/engine/pattern_thread.sv --top pattern_thread; hierarchy -top pattern_thread; \
  synth_ecp5 -top pattern_thread -nowidelut -json build/thread/ooc/pattern_thread.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json build/thread/ooc/pattern_thread.json --freq 120 --placer static --seed SEED \
  --report build/thread/ooc/report_SEED.json
python3 scripts/timing_summary.py build/thread/ooc/report_SEED.json 120
```

## Results

The thread meets 120 MHz on all four seeds.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Achieved | 126.2 MHz | 134.5 MHz | 138.3 MHz | 131.4 MHz |

The resources of one thread are given in the following table. The design's estimate is
1,400 LUTs per thread, and the figure below is what the feature set costs, neither
padded nor cut. Sixteen threads take about 38,500 TRELLIS_COMB against the 22,400 of
the estimate.

| TRELLIS_COMB | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| 2,407 | 1,893 | 160 | 1,209 | 16 | 2 |

Synthesizing each submodule alone gives the split in the following table, in LUT4 plus
two per CCU2C. The rest, about 700, is the register block, mostly the read multiplexer
over twenty 32-bit registers, which `-nowidelut` builds from LUT4s alone.

| Part | LUT4 equivalent | FF |
|---|---|---|
| thread_address (loop nest, formula) | 631 | 244 |
| thread_former (backgrounds, PRBS) | 417 | 186 |
| thread_sequencer | 289 | 111 |
| thread_queue (plus 16 DPR16X4) | 179 | 184 |

```
seed 1
Info:   clk-to-q  0.40  0.40 Source former.step_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.92 Source done_LUT4_C_Z_LUT4_Z_A_LUT4_A_Z_LUT4_Z_3_A_LUT4_Z_C_...
Info: 1.48 ns logic, 6.45 ns routing
```

The worst path on seed 1 runs from the former's step count through its ready term, the
sequencer's push and the next program counter. It is mostly routing, so the 0.4 ns of
slack depends on placement.

## First run

The first netlist reached 116.0 MHz on seed 1. Its worst path started at the pattern
bank's output (clock to output 4.26 ns) and crossed six LUTs of the register read
multiplexer to the response register.

```
Info:   clk-to-q  4.26  4.26 Source pattern.0.0.DOB0
Info:      setup  0.00  8.62 Source reg_rsp_TRELLIS_FF_Q_13.DI
ERROR: Max frequency for clock 'clk': 116.01 MHz (FAIL at 120.00 MHz)
```

The register values are now selected and held one cycle earlier, so an EBR word meets a
single multiplexer on its way to the response. The acknowledge stays three cycles after
the request. Seed 1 then reached 138.3 MHz, and the later changes to the sequencer moved
it to the figures above.

| Run | Seed 1 | TRELLIS_COMB |
|---|---|---|
| First netlist | 116.0 MHz | 2,389 |
| Register values selected a cycle ahead | 138.3 MHz | 2,383 |
| Final | 126.2 MHz | 2,407 |

Not checked here are the thread inside channel_engine, where eight threads share the
scheduler's ready and data paths, and hold, which nextpnr does not analyse.
