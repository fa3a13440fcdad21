#!/usr/bin/env python3
"""Supply sources of the top's sign-off configuration"""

import argparse
import re
import sys

# Lines of the configuration that this script owns, from the first source list to the end of the last
BLOCK = re.compile(r"^sources\.VDD = \[.*?^\]\n(?:sources\.VSS = \[.*?^\]\n)", re.M | re.S)
PER_LINE = 4


# Read the points that the grid stage wrote, one list per net on a line of its own
def read_points(path):
    points = {}
    for line in open(path):
        match = re.match(r"sources\.(\w+) = \[(.*)\]\s*$", line)
        if match:
            points[match.group(1)] = re.findall(r'\["TopMetal1", [-\d.]+, [-\d.]+\]', match.group(2))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the grid stage's supply sources into a sign-off configuration.")
    parser.add_argument("--sources", required=True, help="the points that the top's grid stage wrote")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    points = read_points(args.sources)
    if sorted(points) != ["VDD", "VSS"] or not all(points.values()):
        print("supply sources: FAIL (%s holds no VDD and VSS points)" % args.sources)
        return 1
    lines = []
    for net in ("VDD", "VSS"):
        lines.append("sources.%s = [" % net)
        for start in range(0, len(points[net]), PER_LINE):
            lines.append("  " + ", ".join(points[net][start:start + PER_LINE]) + ",")
        lines.append("]")
        print("supply sources: %d %s points" % (len(points[net]), net))

    # Put the generated lists in place of the old ones, leaving the rest of the file as it is
    text = open(args.config).read()
    if len(BLOCK.findall(text)) != 1:
        print("supply sources: FAIL (%s has no single pair of source lists)" % args.config)
        return 1
    text = BLOCK.sub(lambda _: "\n".join(lines) + "\n", text)
    open(args.config, "w").write(text)
    print("supply sources: wrote %s" % args.config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
