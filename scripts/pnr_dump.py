# ============================================================================
# pnr_dump.py
# nextpnr hook that writes placement or flop groups
# ============================================================================
# Run as --pre-route (placement) or --pre-place (flop groups) with
# DUMP_OUT set to the output file. DUMP_STOP=1 ends nextpnr after the dump.
import json
import os

out = os.environ["DUMP_OUT"]

cells = {}
flops = []
for name, cell in ctx.cells:
    if cell.bel is not None and str(cell.bel) != "":
        loc = ctx.getBelLocation(cell.bel)
        cells[name] = (loc.x, loc.y, cell.type)
    if cell.type == "TRELLIS_FF":
        def net(port):
            if port in cell.ports and cell.ports[port].net is not None:
                return cell.ports[port].net.name
            return ""
        # A flop fed from the slice's M input has no DI port
        data = None
        for port in ("DI", "M"):
            if port in cell.ports and cell.ports[port].net is not None:
                data = cell.ports[port].net
                break
        source = ""
        if data is not None and data.driver.cell is not None:
            source = data.driver.cell.type
        try:
            mode = str(cell.params["SRMODE"])
        except Exception:
            mode = ""
        flops.append((name, net("CLK"), net("LSR"), net("CE"), mode, source))

nets = []
for name, net in ctx.nets:
    pins = []
    if net.driver.cell is not None:
        pins.append(net.driver.cell.name)
    for user in net.users:
        if user.cell is not None:
            pins.append(user.cell.name)
    if len(pins) >= 2:
        nets.append((name, pins))

with open(out, "w") as f:
    json.dump({"cells": cells, "nets": nets, "flops": flops}, f)

if os.environ.get("DUMP_STOP"):
    raise SystemExit(0)
