# Out-of-context timing of the link units

## Result

link_tx and link_rx were each synthesized with `synth_ecp5 -nowidelut` and placed and routed
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`.
The link clocks were constrained at 167 MHz and the engine side at 120 MHz, the engine units'
own out-of-context target, through a pre-pack script that calls `ctx.addClock` for clk_tx,
clk_rx and clk_eng. nextpnr cannot pack ODDRX2F, DELAYG, DELAYF, IDDRX2F, ECLKSYNCB or
CLKDIVF without a top-level pad, so after `flatten` and `proc` those cells were deleted and the
nets at their fabric side made ports with `expose` (inputs for the IDDRX2F outputs and clk_rx).
The I/O primitives themselves are therefore not timed here.

The committed seed is 1. The achieved frequencies on four seeds are given below.

| Unit | Seed | clk_tx or clk_rx (MHz) | clk_eng (MHz) |
|---|---|---|---|
| link_tx | 1 | 174.83 | 188.96 |
| link_tx | 2 | 187.90 | 200.68 |
| link_tx | 3 | 183.76 | 198.69 |
| link_tx | 4 | 187.02 | 200.84 |
| link_rx | 1 | 172.74 | 271.30 |
| link_rx | 2 | 177.12 | 272.78 |
| link_rx | 3 | 185.74 | 270.64 |
| link_rx | 4 | 184.06 | 285.71 |

Lines from the seed 1 reports:

```
link_tx  Info: Max frequency for clock  'clk_tx': 174.83 MHz (PASS at 167.00 MHz)
link_tx  Info: Max frequency for clock 'clk_eng': 188.96 MHz (PASS at 120.00 MHz)
link_tx  Info: Max delay posedge clk_eng -> posedge clk_tx : 1.86 ns
link_rx  Info: Max frequency for clock  'clk_rx': 172.74 MHz (PASS at 167.00 MHz)
link_rx  Info: Max frequency for clock 'clk_eng': 271.30 MHz (PASS at 120.00 MHz)
```

Utilisation after packing, without the I/O primitives, is given below. Neither unit uses EBR.

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|
| link_tx | 456 | 308 | 21 |
| link_rx | 3007 | 1619 | 20 |

link_ctrl (525 LUT4, 263 flops), tx_slot_counter (52 LUT4, 101 flops) and slot_timer (11 LUT4,
22 flops) were synthesized but not placed.

## Runs that failed and the fixes

The first run of link_tx reached 130 MHz on clk_tx. The release compare went from the
crossing's LUT RAM through a 16-bit subtract into the output word mux. The head entry is now
copied into a register that loads whenever it is free, and its due and late flags are compared
a cycle ahead against the next release slot. The copy costs one slot of release margin, which
the loopback test measures as 2 slots.

The first run of link_rx reached 95 MHz on clk_rx. The eye-run scoring chained five adders and
comparators into one cycle. It was split over three states (capture, score, best), and the
placement and one-offset checks were moved off the state register path. A one-hot test
replaced a subtract in the offset check. That version met 167 MHz on three seeds and missed it
by 0.6 MHz on seed 4, through the rotation match of the training window into the rotation
register enable. The rotation match is now registered, and all four seeds pass.

## Open

link_rx is twice the requirement's estimate of 1,500 LUTs for a whole link, because the eye-run
bookkeeping is kept for all eight pairs in parallel. One scorer shared by the pairs in turn would
remove most of it at the cost of a longer sweep.
