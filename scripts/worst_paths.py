#!/usr/bin/env python3
"""Table of the paths in an OpenSTA full_clock_expanded report: start, end, unit, slack and the largest delays."""
import re
import sys

report, count = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 5
paths = open(report).read().split("Startpoint: ")[1:]
if len(paths) < count:
    sys.exit(f"worst_paths: {report} holds {len(paths)} paths, {count} asked for")

cell_line = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
print(".. list-table::\n   :header-rows: 1\n")
print("   * - Start\n     - End\n     - Unit\n     - Slack (ps)\n     - Largest delays (ps)")
for text in paths[:count]:
    start = text.split()[0]
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", text, re.M)
    if not slack:
        sys.exit(f"worst_paths: no slack line for the path from {start}")
    # data arrival only: the lines after the launching register's clock pin up to the data arrival time
    data = text.split("data arrival time")[0]
    launch = data.rfind("/CLK (")
    stages = []
    for line in data[data.find("\n", launch) + 1:].splitlines():
        match = cell_line.match(line)
        if match:
            stages.append((float(match.group(2)), match.group(4), match.group(5)))
    if not stages:
        sys.exit(f"worst_paths: no data stages parsed for the path from {start}")
    largest = sorted(stages, reverse=True)[:3]
    delays = ", ".join(f"{d * 1000:.1f} {pin} ({cell})" for d, pin, cell in largest)
    units = list(dict.fromkeys(name.split("/")[0] for name in (start, end)))
    print(f"   * - ``{start}``\n     - ``{end}``\n     - {' to '.join(units)}\n     - {float(slack.group(1)) * 1000:+.1f}\n     - {delays}")
