#!/usr/bin/env python3
"""Cell counts and areas of the lane-count syntheses."""

import os
import re
import sys

work = os.path.join(os.path.dirname(__file__), "..", "..", "build", "flow")
liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

# read the cell areas from the Liberty, since the report rounds them
areas = {}
cell = None
with open(liberty) as lib:
    for line in lib:
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))

print("lanes,cells,cells_without_buffers,buffers,area_um2,area_without_buffers_um2,flops")
for lanes in sys.argv[1:]:
    stat = os.path.join(work, "reports/ihp-sg13g2/chinook", f"lanes{lanes}", "synth_stat.txt")
    cells = buffers = flops = 0
    area = buffer_area = 0.0
    with open(stat) as report:
        for line in report:
            match = re.match(r"\s*(\d+)\s+\S+\s+(sg13g2_\w+)\s*$", line)
            if not match:
                continue
            count, name = int(match.group(1)), match.group(2)
            if name.startswith("sg13g2_IOPad"):
                continue
            cells += count
            area += count * areas[name]
            if name.startswith("sg13g2_buf"):
                buffers += count
                buffer_area += count * areas[name]
            if re.match(r"sg13g2_s?df", name):
                flops += count
    print(f"{lanes},{cells},{cells - buffers},{buffers},{area:.0f},{area - buffer_area:.0f},{flops}")
