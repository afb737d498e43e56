#!/usr/bin/env python3
"""Write the top's pin order from the port list of its RTL."""
import re
import sys
from pathlib import Path

rtl = Path(sys.argv[1] if len(sys.argv) > 1 else "rtl/top/atomic_cache.sv")
out = Path(sys.argv[2] if len(sys.argv) > 2 else "flow/pins/atomic_cache.pins")

# Wide buses on the south edge, in the load-store unit's order; clocks and the rest on the west edge
south_groups = ["lsu0_req_", "lsu0_rsp_", "lsu1_req_", "lsu1_rsp_", "l2_req_", "l2_fill_"]

# Read the ports in the order the module declares them
text = rtl.read_text()
header = re.search(r"module\s+atomic_cache\b.*?\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"pin_order: no module atomic_cache in {rtl}")
ports = re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*$", header.group(1), re.M)
print(f"pin_order: {len(ports)} ports in {rtl}")

# Sort them by edge, each group in declaration order
south = {group: [] for group in south_groups}
west = []
for port in ports:
    group = next((group for group in south_groups if port.startswith(group)), None)
    if group:
        south[group].append(port)
    else:
        west.append(port)
empty = [group for group, names in south.items() if not names]
if empty:
    sys.exit(f"pin_order: no ports for {', '.join(empty)}")

lines = [f"# Written by scripts/pin_order.py from {rtl}",
         "# Each name is a port or a bus, placed LSB first",
         "edge south"]
lines += [port for group in south_groups for port in south[group]]
lines += ["edge west"] + west
out.write_text("\n".join(lines) + "\n")
print(f"pin_order: {sum(map(len, south.values()))} south and {len(west)} west ports written to {out}")
