#!/usr/bin/env python3
"""Hand-off views of the levels"""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import signoff_current  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy each view from the first source that exists, and list them.")
    parser.add_argument("--out")
    parser.add_argument("--choose", action="store_true",
                        help="print the source that each view would be copied from, and copy nothing")
    parser.add_argument("--view", action="append", nargs="+", required=True, metavar="DEST SOURCE",
                        help="a view under the hand-off folder and its sources, the preferred first")
    parser.add_argument("--signoff", action="append", nargs=2, default=[], metavar=("REPORT", "LAYOUT"),
                        help="a sign-off report whose files serve only while it names the layout as it is now")
    args = parser.parse_args()
    if not args.choose and not args.out:
        parser.error("--out is needed unless --choose is given")
    notes_to = sys.stderr if args.choose else sys.stdout

    # Sign-off's files of a report that judged an earlier layout are passed over
    stale = {}
    for report, layout in args.signoff:
        current, why = signoff_current(report, layout)
        if not current:
            stale[os.path.dirname(os.path.abspath(report))] = why

    missing = []
    rows = []
    for dest, *sources in args.view:
        chosen = None
        notes = []
        for source in sources:
            folder = next((f for f in stale if os.path.abspath(source).startswith(f + os.sep)), None)
            if folder and os.path.exists(source):
                notes.append(f"passed over {source}: {stale[folder]}")
                continue
            if os.path.exists(source):
                chosen = source
                break
        for note in notes:
            print(f"handoff: {dest}: {note}", file=notes_to)
        if chosen is None:
            missing.append(dest)
            print(f"handoff: {dest}: none of {' '.join(sources)}", file=notes_to)
            continue
        if args.choose:
            print(chosen)
            continue
        target = os.path.join(args.out, dest)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(chosen, target)
        rows.append((dest, os.path.getsize(target), chosen, "" if chosen == sources[0] else f"in place of {sources[0]}"))

    if args.choose:
        return 1 if missing else 0
    print("%-36s %12s  %s" % ("view", "bytes", "from"))
    for dest, size, source, note in rows:
        print("%-36s %12d  %s%s" % (dest, size, source, f" ({note})" if note else ""))
    if missing:
        print("handoff: FAIL (missing %s)" % " ".join(missing))
        return 1
    print(f"handoff: PASS ({len(rows)} views in {args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
