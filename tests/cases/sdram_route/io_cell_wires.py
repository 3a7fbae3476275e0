# ============================================================================
# io_cell_wires.py : routed wire delays between I/O logic and pads
# ============================================================================
# nextpnr runs this after routing (--post-route). The report leaves out the wires between an
# IOLOGIC and its pad, so their pip delays are summed here from the routed net and written to
# the JSON file named by IO_CELL_WIRES.
import json
import os

IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

wires = []
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None:
        continue
    for user in net.users:
        kinds = {driver.type, user.cell.type}
        if "TRELLIS_IO" not in kinds or not kinds & set(IO_LOGIC):
            continue
        delay = 0
        for wire, binding in net.wires:
            if binding.pip is not None:
                delay += ctx.getPipDelay(binding.pip).maxDelay()
        wires.append({"net": name, "driver": driver.name, "driver_port": net.driver.port,
                      "user": user.cell.name, "user_port": user.port, "delay_ps": delay})

with open(os.environ["IO_CELL_WIRES"], "w") as handle:
    json.dump(wires, handle, indent=1)
