# Out-of-context timing of link_tx with the queue drain

link_tx gained a closed-queue flag on the engine side and a drain before every training
or LINK sequence on the transmit side. It was timed again alone with
`flow/ooc.sh link_tx "clk_tx=167 clk_eng=120"` on seed 1, with the I/O primitives cut out
as in the link record. Only seed 1 was run.

| Figure | Before | After |
|---|---|---|
| clk_tx (MHz) | 174.83 | 175.93 |
| clk_eng (MHz) | 188.96 | 190.88 |
| Logic cells | 456 | 482 |
| Flops | 308 | 318 |

```
Info: Max frequency for clock 'clk_eng': 190.88 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  'clk_tx': 175.93 MHz (PASS at 167.00 MHz)
```

The issue path, whose scheduler gained a 64-entry column table and a transmit-open flop,
was not timed again here.
