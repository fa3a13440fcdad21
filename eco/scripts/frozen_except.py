#!/usr/bin/env python3
"""Exceptions of the frozen check, from the cell list of the ECO's patch step"""

import argparse
import re

HEADER = """# Exceptions to the frozen layout of release 1.0, written by scripts/frozen_except.py from the cell list
# of the ECO's patch step (make eco-frozen). The sign-off run compares this file with a fresh one.
[frozen]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell list of the patch step")
    parser.add_argument("--flops", required=True, help="pattern of the masters that are clock tree sinks")
    parser.add_argument("--clock-cells", required=True, help="pattern of the names of new clock tree cells")
    parser.add_argument("--spares", required=True, help="prefix of the spare cells' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = re.compile(args.flops)
    clock_cells = re.compile(args.clock_cells)
    removed = []
    sinks = []
    leaves = []
    with open(args.cells) as listing:
        for line in listing:
            words = line.replace("\\", "").split()
            if not words:
                continue
            if words[0] == "removed":
                removed.append(words[1])
            elif words[0] == "added" and not words[1].startswith(args.spares):
                if flops.match(words[2]):
                    sinks.append(words[1])
                elif clock_cells.match(words[1]):
                    leaves.append(words[1])
    print(f"frozen exceptions: {len(removed)} removed cells, {len(sinks)} new flops, {len(leaves)} new clock cells")

    def quoted(names):
        return "".join(f'  "{name}",\n' for name in names)

    with open(args.out, "w") as out:
        out.write(HEADER)
        out.write("except = [\n")
        out.write(f'  "{args.spares}*",\n')
        out.write(quoted(sinks))
        out.write(quoted(leaves))
        out.write(quoted(sorted(removed)))
        out.write("]\n")
        out.write('reason = "The spare flops join the clock tree as sinks with their clock tied low. The new registers of '
                  'the readout mask are new sinks on existing clock leaves, and any new leaf buffer sits beside a '
                  'full leaf on its parent net. The removed cells are the gates and diodes of the old cones that the '
                  'changed registers no longer read, swept as dead logic."\n')


if __name__ == "__main__":
    main()
