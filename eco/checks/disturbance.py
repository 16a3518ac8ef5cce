"""Instances added and moved by the ECO revision, at most 2% of each level's.

usage: disturbance.py BUILD_ROOT SIGNOFF_DIR LEVEL...

An edited level has its own ECO sign-off run, SIGNOFF_DIR/LEVEL_eco, whose
[frozen] figures give the cells added and moved; the level's instance
count is that run's placed cells. Its nets routed again, moved and unmoved,
are counted from the global route stage's lists, which must exist. A level that the ECO leaves alone has no
such run: its ECO files, BUILD_ROOT/eco/LEVEL, must then be the base's
files, byte for byte, which counts zero. A level with files of its own and
no run fails.
"""
import hashlib
import json
import os
import sys

LIMIT = 0.02


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def base_file(build_root, level, name):
    """The base's file that an ECO file of this name stands for."""
    if name.endswith(".odb") or name.endswith(".def"):
        for stage in ("7_fix", "6_final"):
            path = os.path.join(build_root, level, stage + os.path.splitext(name)[1])
            if os.path.exists(path):
                return path
        return None
    return os.path.join(build_root, level, "final_views", name)


def rerouted_nets(build_root, level):
    """The nets that the ECO's global route stage routed again, from its lists."""
    reports = os.path.join(build_root, "eco", level, "reports")
    counts = []
    for name in ("eco_moved_nets.txt", "eco_afresh_nets.txt"):
        with open(os.path.join(reports, name)) as text:
            counts.append(sum(1 for line in text if line.strip()))
    return counts


def edited_level(build_root, level, report_path):
    with open(report_path) as text:
        report = json.load(text)
    figures = report.get("figures", {})
    missing = [key for key in ("cells_added", "cells_moved", "placed_cells") if key not in figures]
    if missing:
        return [f"CHECK FAIL {level}: the run {report_path} gives no {', '.join(missing)}"]
    added = int(figures["cells_added"])
    moved = int(figures["cells_moved"])
    cells = int(figures["placed_cells"])
    share = (added + moved) / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    removed = figures.get("cells_removed", "-")
    resized = figures.get("cells_resized", "-")
    moved_nets, afresh_nets = rerouted_nets(build_root, level)
    return [f"CHECK {verdict} {level}: {added} added and {moved} moved of {cells} instances, "
            f"{100 * share:.2f}%, limit {100 * LIMIT:.0f}% ({removed} removed, {resized} resized; "
            f"nets routed again: {moved_nets} moved, {afresh_nets} unmoved routed afresh; {report_path})"]


def unedited_level(build_root, level):
    folder = os.path.join(build_root, "eco", level)
    if not os.path.isdir(folder):
        return [f"CHECK FAIL {level}: no ECO folder {folder}"]
    compared = 0
    for root, _, names in os.walk(folder, followlinks=True):
        for name in sorted(names):
            if name.endswith((".digest", ".seconds")):
                continue
            path = os.path.join(root, name)
            base = base_file(build_root, level, name)
            if base is None or not os.path.exists(base):
                return [f"CHECK FAIL {level}: {path} has no counterpart in the base and the level has no ECO sign-off run"]
            if digest(path) != digest(base):
                return [f"CHECK FAIL {level}: {path} differs from the base's {base} and the level has no ECO sign-off run"]
            compared += 1
    if not compared:
        return [f"CHECK FAIL {level}: {folder} holds no file to compare"]
    return [f"CHECK PASS {level}: not edited, 0 added and 0 moved ({compared} ECO files equal to the base's)"]


def main():
    build_root, signoff_dir = sys.argv[1:3]
    for level in sys.argv[3:]:
        report = os.path.join(signoff_dir, f"{level}_eco", "report.json")
        try:
            lines = edited_level(build_root, level, report) if os.path.exists(report) else unedited_level(build_root, level)
        except (OSError, ValueError) as error:
            lines = [f"CHECK FAIL {level}: {error}"]
        for line in lines:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
