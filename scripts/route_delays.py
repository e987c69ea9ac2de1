# ============================================================================
# route_delays.py
# nextpnr hook that writes the routed delay of every net sink
# ============================================================================
# Run as --post-route with DELAYS_OUT set to the output file. Each line is
#   driver_cell driver_port sink_cell sink_port delay_ns
# separated by tabs. scripts/endpoint_slack.py reads the file to time every
# endpoint, since the report of nextpnr-ecp5 lists only register sinks.
import os

out = os.environ["DELAYS_OUT"]
with open(out + ".tmp", "w") as f:
    for name, net in ctx.nets:
        drv = net.driver
        if drv.cell is None:
            continue
        dname = drv.cell.name
        dport = drv.port
        for user in net.users:
            if user.cell is None:
                continue
            d = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            f.write(f"{dname}\t{dport}\t{user.cell.name}\t{user.port}\t{d:.4f}\n")
os.replace(out + ".tmp", out)
