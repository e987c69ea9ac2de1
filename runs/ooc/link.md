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

Utilisation after packing, without the I/O primitives, is given below, with link_rx as it was
before the area reduction of the next section. Neither unit uses EBR.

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

## Area reduction of link_rx

link_rx packed into 2,993 logic cells against a target of at most 1,500, because the eye-run
bookkeeping and the word-offset search were kept for all eight pairs in parallel. The scoring
now runs on one shared pipeline that takes the pairs in turn after each tap, with the run and
best records of the pairs in distributed RAM, while the sweep still moves all eight delay lines
together. The per-pair rotation match became a 4-bit period check, the word-offset search runs
one pair at a time on a shared history, the placement compare is an equality with a stop flag,
the alignment mux uses a register for its older half, and the frame parser's entry register no
longer muxes its data. The trained taps and offsets of all sixteen loopback pairs are the same as
before, and the training takes 27.34 us against 28.94 us.

The figures below are for link_rx with clk_rx at 167 MHz and clk_eng at 120 MHz.

| Run | Seed | clk_rx (MHz) | clk_eng (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| before | 1 | 170.39 | 264.06 | 2993 | 1619 | 20 |
| after | 1 | 202.72 | 256.41 | 1162 | 1161 | 27 |
| after | 2 | 190.44 | 245.58 | 1162 | 1161 | 27 |
| after | 3 | 208.20 | 246.61 | 1162 | 1161 | 27 |
| after | 4 | 202.43 | 281.77 | 1162 | 1161 | 27 |

Lines from the seed 1 report after the change:

```
Info: 	          TRELLIS_FF:    1161/  83640     1%
Info: 	        TRELLIS_COMB:    1162/  83640     1%
Info: 	        TRELLIS_RAMW:      27/  10455     0%
Info: Max frequency for clock  'clk_rx': 202.72 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_eng': 256.41 MHz (PASS at 120.00 MHz)
```

The first shared version met the area at 1,405 cells but reached 137 MHz. The path ran from the
best-record RAM through the score compare into the eye-margin compare. The closing results now
pass a register before the margin check, which gave 165.5 MHz. The remaining path went from the
RAM read through the compare into the RAM write data, so each record is now read into a register
one stage before its update. Consecutive stages always hold different pairs, so the early read
cannot see a stale record. That version reached 189 MHz and every later one more.

The cut of the I/O primitives in flow/ooc.sh exposes the nets at their fabric side with `expose`
while the primitives still drive them, which makes clk_rx, eclk_rx and the IDDRX2F outputs into
output ports. After the primitives are deleted these ports have no driver, the clk_rx logic is
removed, and the report holds only clk_eng with 186 cells. The figures above were taken with the
same commands, except that the nets driven by the primitives are exposed with `expose -input`
and only the nets that drive them with `expose`, which gives input ports clk_rx, eclk_rx,
gearing_ui and delayed. The runs before the change used the same cut.

## Open

link_tx and link_rx together take 1,618 logic cells against the requirements' estimate of
1,500 LUTs for a whole link. The alignment mux is the largest part of link_rx still kept per pair
(about 128 LUT4). The IDDRX2F word alignment input could take over its fine part, but that was
not tried because the primitive model is the only description of that input at hand.

## Ready Level Registered Twice

Commit c3195a7 takes slot_ready through two flops in each link_tx, because in runs 9 and 10 of the whole
image (runs/pnr/whole_image.md) clk_tx missed on three of eight seeds from the one flop that registered it,
placed beside the shared slot counter. link_tx was timed again with
`OUT=build/ooc/link_tx.s7.seedN SEED=N bash flow/ooc.sh link_tx "clk_tx=167 clk_eng=120" rtl/gte_pkg.sv
rtl/link/link_pkg.sv rtl/cdc/*.sv rtl/link/link_tx.sv` on seeds 1 and 2:

```
seed 1  Info: Max frequency for clock  'clk_tx': 221.93 MHz (PASS at 167.00 MHz)
seed 2  Info: Max frequency for clock  'clk_tx': 213.13 MHz (PASS at 167.00 MHz)
```

Out of context the unit has no distant counter, so these figures show only that the change costs nothing
there. Seeds 3 and 4 were not run.
