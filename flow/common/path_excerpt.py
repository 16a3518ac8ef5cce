"""Worst setup and hold paths of a sign-off run, for runs/.

usage: path_excerpt.py SIGNOFF_DIR OUTPUT

Reads timing/MODE/CORNER/setup.rpt and hold.rpt under the sign-off run's
folder and writes the path with the least slack of each kind, with the
mode and corner it was found at.
"""
import glob
import os
import re
import sys

slack_line = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    with open(report) as text:
        blocks = text.read().split("Startpoint:")
    for block in blocks[1:]:
        lines = ("Startpoint:" + block).rstrip().splitlines()
        slacks = [slack_line.match(line) for line in lines]
        slacks = [match for match in slacks if match]
        if len(slacks) != 1:
            raise ValueError(f"{report}: a path without exactly one slack line")
        yield float(slacks[0].group(1)), lines


def main():
    signoff_dir, output = sys.argv[1:3]
    found = {}
    for kind in ("setup", "hold"):
        reports = sorted(glob.glob(os.path.join(signoff_dir, "timing", "*", "*", f"{kind}.rpt")))
        if not reports:
            sys.exit(f"path_excerpt: no {kind}.rpt under {signoff_dir}/timing")
        worst = None
        for report in reports:
            corner = os.path.basename(os.path.dirname(report))
            mode = os.path.basename(os.path.dirname(os.path.dirname(report)))
            for slack, lines in paths(report):
                if worst is None or slack < worst[0]:
                    worst = (slack, mode, corner, lines)
        if worst is None:
            sys.exit(f"path_excerpt: no {kind} path in {', '.join(reports)}")
        found[kind] = worst
    with open(output, "w") as out:
        out.write(f"Worst setup and hold paths of the sign-off run in {signoff_dir}\n")
        out.write("(written by flow/common/path_excerpt.py from the run's setup.rpt and hold.rpt; times in ns)\n")
        for kind in ("setup", "hold"):
            slack, mode, corner, lines = found[kind]
            out.write(f"\n== {kind}: slack {slack * 1000:.1f} ps, mode {mode}, corner {corner}\n\n")
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
