# Netlist smoke test

tb_netlist_smoke was run on the synthesized netlist of gte_top in Verilator 5.046, with
the ECP5 cell models of the installed Yosys 0.69 and the models of sim/ecp5 and
sim/netlist. The synthesis read was the one with content stamp 53b5248bad633dc3, equal to
the stamp of this tree's sources, made by `flow/synth.sh` into a separate build folder.

```
SYNTH_OUT=<finished synthesis folder> bash flow/netlist.sh
```

## Result

The smoke test passes on the netlist. The netlist holds 103,097 cells (57,442 LUT4,
38,642 TRELLIS_FF, 5,365 CCU2C, 1,493 TRELLIS_DPR16X4, 67 DP16KD, 24 TRELLIS_IO and 87
clocking and I/O primitives) in 260 modules.

```
synthesis 53b5248bad633dc3 from /var/cache/gte-build/synth
register path ready at 3374.9 ns, status word 01000003
ID 47544531 read at 3891.5 ns
idle words on both transmit links at 3891.5 ns
TEST PASSED
netlist smoke test: exit 0, build 289 s, run 1 s, total 295 s
- Verilator: Walltime 288.315 s (elab=11.826, cvt=188.505, bld=75.813); cpu 221.501 s on 3 threads; allocated 4658.848 MB
```

| Run | Simulator | Outcome | Wall time |
|---|---|---|---|
| earlier netlist, 193 MB | Icarus 13 | elaboration unfinished after 37 min, stopped | over 37 min |
| earlier netlist | Verilator, -Os | 22 of 276 C++ files built after 18 min, stopped | over 18 min |
| this netlist, 49 MB | Verilator, -O1, first build | built, passes | 494 s build |
| this netlist | Verilator, -O0 | passes | 295 s (build 289 s, run 1 s) |
| this netlist, tx_b_data[5] inverted | Verilator, -O0 | fails, exit 1 | 289 s |
| RTL, tests/top/netlist_smoke.f | Verilator | passes | 18 s |

The first build at -O1 ran while other jobs loaded the machine, so its 261 s of C++
build is not a fair comparison with the 76 s at -O0.

## Fixes on the way

Verilator stopped on the first build with `Unsupported: tristate in top-level IO: 'T'`
on each of the 24 TRELLIS_IO cells. Yosys's model compares its T input with Z to treat
an open T as 0, and Verilator takes that for a tristate input. sim/netlist/TRELLIS_IO.sv
is a two-state model in which T must be connected, as it is on every cell of this
netlist.

cells_sim.v of Yosys 0.69 declares DP16KD as a black box, so every block RAM read 0.
sim/netlist/DP16KD.sv models it. Verilator keeps the first of two modules with one
name and reports the second as MODDUP, so the project models are read ahead of
cells_sim.v and flow/netlist.sh fails if the warning names another file as the first
declaration. tests/checks/bram_model.sh compares the model with the RTL of
tests/cases/bram_shapes.sv after synth_ecp5:

```
39936 cycles compared, 0 mismatches
TEST PASSED
```

Seven faults planted in copies of the model were each caught (INITVAL field moved by
two bits per row, row address from AD12 to AD3, the halves of a 36-bit read swapped,
nibble and bit position in a 9-bit half, write-through taken as NORMAL, port A reads
dropped). One of them, the INITVAL field moved by one bit, was run through the check
itself:

```
ERROR cycle 73: RTL 0000c782a50c149c2644555e59ed9e2341d1ad, netlist 000063c15284084c13202aaf2cf6cf11a0e8ad
39936 cycles compared, 24850 mismatches
TEST FAILED
exit 3
```

The previous flow/netlist.sh called `flock build/synth/.lock bash flow/synth.sh`.
flow/synth.sh opens and locks the same file itself, so without SYNTH_OUT the script
waited on its own lock for ever. The same pattern under `timeout 5 flock` timed out
(exit 124). flow/netlist.sh now calls flow/synth.sh without a lock of its own.

## Bad input

One output of gte_top was inverted in a copy of the synthesized JSON. A LUT4 with INIT
0x5555 was placed between the tx_data output of the channel B link_tx instance and bit
5 of the tx_b_data port, and the copy was run as a synthesis folder of its own with
SYNTH_OUT. The run fails at the last step of the testbench, and the script exits 1:

```
synthesis 53b5248bad633dc3-tx_b_data5-inverted from build/fault/synth
register path ready at 3374.9 ns, status word 01000003
ID 47544531 read at 3891.5 ns
TEST FAILED: no run of 16 idle words (channel A 1, B 0)
netlist smoke test: exit 0, build 274 s, run 11 s, total 289 s
netlist smoke test failed
```

## RTL and netlist differ by one USB cycle

The netlist reaches every step 16.7 ns, one usb_clk period, after the RTL. A probe of
the RTL shows the cause. The bridge PLL puts clk_usb on the edges of usb_clk, and its
LOCK rises on a usb_clk edge, so usb_hold_n, the asynchronous release of the clk_usb
reset synchronizer, rises at the same instant as clk_usb:

```
1224951000 usb_hold_n=1 clk_usb=1
1241617000 rst_usb_n=1
```

In the netlist the release passes through two LUT4s (usb_hold_n from rst_btn_n,
rst_req[3] and pll_lock[3], then its inversion to the active-high LSR of the two
synchronizer flops), which Verilator evaluates after the clock edge. The first flop
therefore misses the edge at 1,225.0 ns, and rst_usb_n follows one cycle later than in
the RTL. A probe of the netlist ports of u_clocks:

```
1224951000 clk_usb=1
1241617000 clk_usb=1
1258283000 clk_usb=1
1258283000 rst_usb_n=1
```

Both outcomes are legal for a reset synchronizer whose release meets a clock edge, so this
is an order of evaluation at one instant and not a mismatch between RTL and netlist.
Every later step keeps the same 16.7 ns offset.

## Not checked

The run is two-state and without delays. X bits of the netlist (all 1,493 LUT RAM
INITVALs and unused RAM data inputs) take arbitrary fixed values, contention on usb_d
and sdr_dq is not seen, and no setup, hold or metastability is simulated. A 16 x 4 LUT
RAM with X contents, placed and routed alone, had all its SLICE INIT words at 0 in the
text configuration of nextpnr. The device therefore starts these RAMs at 0, while the
simulation uses the values that Verilator drew. The smoke test reads one register and
watches idle words, so the engines, the receive path and the SDRAM are not exercised on
the netlist. The whole `make test` was not run with the new check in it.

## Clean checkout

A fresh clone of the branch, with an empty build folder, ran the three affected checks
through the test runner and then `make netlist-smoke` without SYNTH_OUT. In the runner
synth_pack.sh synthesized while netlist.sh waited on the lock of flow/synth.sh, then
found the synthesis up to date. The fresh synthesis has the same stamp.

```
$ python3 scripts/run_tests.py --only 'check/(netlist_smoke|bram_model|synth_pack)'
PASS check/bram_model
PASS check/synth_pack
PASS check/netlist_smoke
3 passed, 0 failed
netlist smoke test: exit 0, build 308 s, run 1 s, total 486 s

$ make netlist-smoke
synthesis up to date (53b5248bad633dc3)
TEST PASSED
netlist smoke test: exit 0, build 314 s, run 1 s, total 321 s
```

| Entry point | Synthesis | Netlist build | Run | Total |
|---|---|---|---|---|
| runner, three checks | 172 s (Yosys), shared with synth_pack | 308 s | 1 s | 486 s |
| make netlist-smoke, after it | up to date | 314 s | 1 s | 321 s |

The runner's total includes the wait for synthesis.
