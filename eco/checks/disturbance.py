"""Instances added and moved by an ECO revision, at most 2% of each level's.

usage: disturbance.py BUILD_ROOT SIGNOFF_DIR LEVEL... [--revision FOLDER]
         [--run-suffix SUFFIX] [--routed-lists NAME,...] [--count-resized]

An edited level has its own ECO sign-off run, SIGNOFF_DIR/LEVEL_eco, whose
[frozen] figures give the cells added and moved; the level's instance
count is that run's placed cells. Its nets routed again, moved and unmoved,
are counted from the global route stage's lists, which must exist. A level that the ECO leaves alone has no
such run: its ECO files, BUILD_ROOT/eco/LEVEL, must then be the base's
files, byte for byte, which counts zero. A level with files of its own and
no run fails.

The options serve the seed revisions of release 1.1: the revision's folder
under BUILD_ROOT (seed/base), the run's suffix (_seed makes lpm_top_seed),
the edit's lists of nets routed again, and resized cells counted in the
share besides added and moved ones.
"""
import argparse
import hashlib
import json
import os
import sys

LIMIT = 0.02
ECO_ROUTED_LISTS = ("eco_moved_nets.txt", "eco_afresh_nets.txt")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def base_file(build_root, level, name):
    """The base's file that an ECO file of this name stands for."""
    if name.endswith(".odb") or name.endswith(".def"):
        for stage in ("8_trim", "7_fix", "6_final"):
            path = os.path.join(build_root, level, stage + os.path.splitext(name)[1])
            if os.path.exists(path):
                return path
        return None
    return os.path.join(build_root, level, "final_views", name)


def rerouted_nets(build_root, revision, level, lists):
    """The nets that the edit routed again, from its lists."""
    reports = os.path.join(build_root, revision, level, "reports")
    counts = []
    for name in lists:
        with open(os.path.join(reports, name)) as text:
            counts.append(sum(1 for line in text if line.strip()))
    return counts


def edited_level(build_root, level, report_path, options):
    with open(report_path) as text:
        report = json.load(text)
    figures = report.get("figures", {})
    needed = ["cells_added", "cells_moved", "placed_cells"] + (["cells_resized"] if options.count_resized else [])
    missing = [key for key in needed if key not in figures]
    if missing:
        return [f"CHECK FAIL {level}: the run {report_path} gives no {', '.join(missing)}"]
    added = int(figures["cells_added"])
    moved = int(figures["cells_moved"])
    cells = int(figures["placed_cells"])
    removed = figures.get("cells_removed", "-")
    resized = figures.get("cells_resized", "-")
    counts = rerouted_nets(build_root, options.revision, level, options.routed_lists)
    if not options.count_resized:
        share = (added + moved) / cells
        verdict = "PASS" if share <= LIMIT else "FAIL"
        moved_nets, afresh_nets = counts
        return [f"CHECK {verdict} {level}: {added} added and {moved} moved of {cells} instances, "
                f"{100 * share:.2f}%, limit {100 * LIMIT:.0f}% ({removed} removed, {resized} resized; "
                f"nets routed again: {moved_nets} moved, {afresh_nets} unmoved routed afresh; {report_path})"]

    # Seed revisions: a resized cell counts as disturbed too
    resized = int(resized)
    share = (added + moved + resized) / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    listed = ", ".join(f"{count} in {name}" for count, name in zip(counts, options.routed_lists))
    rerouted = figures.get("nets_rerouted")
    signoff_nets = f", {rerouted} by the run's nets_rerouted" if rerouted is not None else ""
    return [f"CHECK {verdict} {level}: {added} added, {moved} moved and {resized} resized of {cells} instances, "
            f"{100 * share:.2f}% counting added, moved and resized, limit {100 * LIMIT:.0f}% ({removed} removed; "
            f"nets routed again: {listed}{signoff_nets}; {report_path})"]


def unedited_level(build_root, revision, level):
    folder = os.path.join(build_root, revision, level)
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
    parser = argparse.ArgumentParser(description="Instances added and moved by an ECO revision")
    parser.add_argument("build_root")
    parser.add_argument("signoff_dir")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--revision", default="eco")
    parser.add_argument("--run-suffix", default="_eco")
    parser.add_argument("--routed-lists", default=",".join(ECO_ROUTED_LISTS),
                        type=lambda value: [name for name in value.split(",") if name])
    parser.add_argument("--count-resized", action="store_true")
    options = parser.parse_args()
    if not options.count_resized and len(options.routed_lists) != 2:
        parser.error("without --count-resized the lists are the moved and the unmoved nets, two names")
    build_root = options.build_root
    for level in options.levels:
        report = os.path.join(options.signoff_dir, f"{level}{options.run_suffix}", "report.json")
        try:
            if os.path.exists(report):
                lines = edited_level(build_root, level, report, options)
            else:
                lines = unedited_level(build_root, options.revision, level)
        except (OSError, ValueError) as error:
            lines = [f"CHECK FAIL {level}: {error}"]
        for line in lines:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
