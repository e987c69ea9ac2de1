<!-- ========================================================================
     host.md
     Out-of-context timing of the host and fail-log block
     ======================================================================== -->

# Host and Fail Log, Out-of-Context Timing

host_top was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`.
Each clock was constrained a third above its frequency by a pre-pack script holding
`ctx.addClock("clk_usb", 80)`, `ctx.addClock("clk_eng", 120)` and `ctx.addClock("clk_sdr", 133)`.

Out of context the ports are not pads, so three changes were made to the netlist after
synthesis and before nextpnr. The `syn_useioff` attribute was removed from the I/O-cell
flip-flops, which then sit in the fabric. The ODDRX1F of the SDRAM clock was deleted,
because it may only drive a pad. The tristate buffers of usb_d and sdr_dq were turned
into logic with `tribuf -formal; chformal -remove` before synthesis. The figures
therefore cover the fabric logic and not the pad paths, which are budgeted in the Host
and Fail Log chapter, section 8.

The commands were:

```
yosys -p "read_slang -I rtl rtl/gte_pkg.sv rtl/host/host_pkg.sv rtl/cdc/reset_sync.sv \
    rtl/cdc/cdc_sync2.sv rtl/cdc/cdc_handshake.sv rtl/cdc/cdc_async_fifo.sv tb/unit/tb_host_cells.sv \
    rtl/host/host_bridge.sv rtl/host/reg_master.sv rtl/host/global_regs.sv rtl/sdram/sdram_ctrl.sv \
    rtl/sdram/sdram_log_engine.sv rtl/sdram/fail_log.sv rtl/host/host_top.sv --top host_top \
    --blackboxed-module OFS1P3DX --blackboxed-module OFS1P3BX --blackboxed-module IFS1P3DX \
    --blackboxed-module IFS1P3BX --blackboxed-module ODDRX1F; hierarchy -top host_top; proc; \
    tribuf -formal; chformal -remove; synth_ecp5 -top host_top -nowidelut; stat; \
    setattr -unset syn_useioff t:TRELLIS_FF; delete t:ODDRX1F; write_json build/host/ooc/host_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/host/ooc/host_top.json \
    --pre-pack build/host/ooc/clocks.py --placer static --seed 1 --report build/host/ooc/report.json
```

## First run

The first routed run failed two of the three targets.

```
ERROR: Max frequency for clock 'clk_sdr': 85.89 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock 'clk_eng': 82.55 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'clk_usb': 102.03 MHz (PASS at 80.00 MHz)
```

In clk_eng the critical path ran through the per-channel record accounting of fail_log,
where the pending count was updated with a 33-bit add and subtract, a clamp and a second
32-bit add into the lost counter, all in one cycle. In clk_sdr it ran from the room and
read-request arithmetic of sdram_log_engine through the command valid into the clock
enables of the controller's access registers.

## Fix

The accounting now counts kept and settled records separately and registers their
difference, and it moves the pending count to lost two cycles after clk_sdr is seen in
reset, when no further counts can arrive. The log engine decides its next SDRAM command
a cycle ahead into a register, keeps an incremental count of occupied records for the
room check, and registers the count of unfetched records. The unit tests were run again
after the change and pass.

## Result

The following table compares the two runs.

| Clock | Target | First run | After the fix |
|---|---|---|---|
| clk_usb | 80 MHz | 102.0 MHz | 156.6 MHz |
| clk_eng | 120 MHz | 82.5 MHz | 153.1 MHz |
| clk_sdr | 133 MHz | 85.9 MHz | 139.7 MHz |

```
Info: Max frequency for clock 'clk_sdr': 139.66 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_eng': 153.05 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk_usb': 156.64 MHz (PASS at 80.00 MHz)
```

The block uses 4,104 LUT4 and carry cells, 2,735 flip-flops, 21 distributed RAMs of
16 x 4 and 3 DP16KD, one for each of the three 512 x 32 crossing FIFOs. Only seed 1 was
run. Hold, the cross-domain paths (which the crossing cells bound) and the pad paths
were not examined here.

## Record buffers in the bridge

A clk_sdr reset during a log read that the host held off left the record in progress
with its first words and zeros after them, because the bridge queued each word's bytes
as soon as the word arrived. The bridge now collects all 16 words of a record in one of
two record buffers in LUT RAM before it queues the first byte, and fills one buffer
while it sends the other. The block was timed again before and after this change
(commits ab415d0 and 98a9ac8).

The command given above names a cell model file that is no longer in the repository, so
both runs used flow/ooc.sh, which cuts out the I/O cells in the same way and places and
routes with the same nextpnr options. It was run on seeds 1, 2 and 3 as follows.

```
SEED=N flow/ooc.sh host_top "clk_usb=80 clk_eng=120 clk_sdr=133" rtl/gte_pkg.sv \
    rtl/host/host_pkg.sv rtl/cdc/reset_sync.sv rtl/cdc/cdc_sync2.sv rtl/cdc/cdc_handshake.sv \
    rtl/cdc/cdc_async_fifo.sv rtl/host/host_bridge.sv rtl/host/reg_master.sv \
    rtl/host/global_regs.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_log_engine.sv \
    rtl/sdram/fail_log.sv rtl/host/host_top.sv
```

The following table gives the achieved frequencies in MHz on seeds 1, 2 and 3.

| Clock   | Target | ab415d0               | 98a9ac8               |
|---------|--------|-----------------------|-----------------------|
| clk_usb | 80     | 152.3, 140.3, 160.9   | 152.9, 143.1, 152.2   |
| clk_eng | 120    | 153.4, 154.1, 156.5   | 153.9, 153.9, 150.2   |
| clk_sdr | 133    | 125.0, 136.2, 134.4   | 133.0, 134.4, 134.0   |

```
ERROR: Max frequency for clock 'sdram.clk_sdr': 133.00 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock       'clk_eng': 153.92 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock       'clk_usb': 152.86 MHz (PASS at 80.00 MHz)
```

clk_usb reaches at least 143 MHz on every seed after the change, against its target of
80 MHz. Its worst path on seed 1 runs through the read side of the log stream FIFO and not through the record
buffers. The block grows by 175 logic cells and 16 distributed RAMs of 16 x 4, as the
following table shows.

| Cells           | ab415d0 | 98a9ac8 |
|-----------------|---------|---------|
| TRELLIS_COMB    | 4,043   | 4,218   |
| LUT4            | 2,409   | 2,448   |
| CCU2C           | 605     | 619     |
| TRELLIS_DPR16X4 | 21      | 37      |
| TRELLIS_FF      | 2,659   | 2,654   |

clk_sdr misses its 133 MHz target on seed 1 at both commits, by 8 MHz before the change
and by 0.01 MHz after it, and meets it on seeds 2 and 3. The change adds no clk_sdr
logic. On seed 1 the worst clk_sdr path runs from the read side of a record crossing FIFO
through the room and ready carry chain of the log engine, 8.0 ns at ab415d0 and 7.5 ns at
98a9ac8. The clk_sdr figures of the earlier result above, 139.7 MHz, came from the
earlier command and an older commit and are not reproduced by this flow. This path has
not been worked on here. Hold, the cross-domain paths and the pad paths were again not
examined.

The log drain of the bridge was measured in tb_host_log on a log read of 48 records with
the part always ready. It was 48.0 MB/s before the change and is 59.6 MB/s after it,
against the host drain of 40 MB/s that the specification assumes.

## Registered Record Pick

Commit 6a8f64c registers the log engine's whole-record test, so the level adder and
compare of the record crossing FIFO no longer feed the staging start and the occupancy
update in one cycle. A record starts only in the second of two idle cycles, so no word
has been taken since the flags were sampled. Records are then at least 18 clk_sdr cycles
apart instead of 17. A new assertion stops the simulation if a record starts with fewer
than 16 words in its FIFO. With the flag threshold changed to one word in a scratch copy,
unit/host_log stopped on it (`record started with 2 words in its FIFO`).

The same flow/ooc.sh command as above was run on seeds 1, 2 and 3. Figures are in MHz.

| Clock   | Target | 98a9ac8               | 6a8f64c               |
|---------|--------|-----------------------|-----------------------|
| clk_usb | 80     | 152.9, 143.1, 152.2   | 148.5, 146.5, 157.6   |
| clk_eng | 120    | 153.9, 153.9, 150.2   | 154.6, 142.7, 159.6   |
| clk_sdr | 133    | 133.0, 134.4, 134.0   | 142.5, 134.6, 136.6   |

```
Info: Max frequency for clock 'sdram.clk_sdr': 142.45 MHz (PASS at 133.01 MHz)
seed 2  Info: Max frequency for clock 'sdram.clk_sdr': 134.55 MHz (PASS at 133.01 MHz)
```

clk_sdr now meets its target on all three seeds. On seed 2 the worst clk_sdr path runs
from the unfetched count through the grant compare into the fetch count, 7.4 ns, so the
margin there is 1.2 %. The block has 4,249 TRELLIS_COMB on seed 1. unit/host_log,
top/log_drops, top/log_read_reset, top/reset_sdr and top/smoke pass, and the log drain
is still 59.6 MB/s. Hold and the cross-domain paths were not examined.
