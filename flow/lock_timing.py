# ============================================================================
# lock_timing.py : routed delays of the PLL lock nets
# ============================================================================
"""Run by nextpnr-ecp5 --post-route. nextpnr has no timing arc from the LOCK
output of a PLL, so the routed delay of each lock net to every one of its
inputs is written to the file named by LOCK_TIMING, for pnr_summary.py."""

import json
import os

lock_nets = {}
for name, cell in ctx.cells:
    if cell.type != "EHXPLLL" or "LOCK" not in cell.ports or cell.ports["LOCK"].net is None:
        continue
    net = cell.ports["LOCK"].net
    users = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users.append([user.cell.name, user.cell.type, user.port, delay])
    lock_nets[name] = {"net": net.name, "users": users}

with open(os.environ["LOCK_TIMING"], "w") as output:
    json.dump(lock_nets, output, indent=1)
