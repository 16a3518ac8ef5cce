#!/usr/bin/env python3
"""Line and branch coverage of the RTL from a merged Verilator coverage file."""
import argparse
import re
import sys
from collections import defaultdict

BAR_PERCENT = 90.0


def read_points(path):
    points = []
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if not match:
                continue
            fields = {}
            for item in match.group(1).split("\x01"):
                if "\x02" in item:
                    key, value = item.split("\x02", 1)
                    fields[key] = value
            points.append({
                "file": fields.get("f", ""),
                "line": int(fields.get("l", "0")),
                "type": fields.get("t", ""),
                "kind": fields.get("o", ""),
                "lines": expand(fields.get("S", "")),
                "count": int(match.group(2)),
                "signal": fields.get("o", "") if fields.get("t") == "toggle" else "",
            })
    return points


def expand(spans):
    lines = set()
    for span in spans.split(","):
        if not span:
            continue
        low, _, high = span.partition("-")
        lines.update(range(int(low), int(high or low) + 1))
    return lines


def read_exclusions(path):
    exclusions = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 4 or not all(fields):
                sys.exit(f"{path}:{number}: expected four fields: file | scope | match | reason")
            exclusions.append({
                "file": fields[0], "scope": fields[1], "match": fields[2],
                "reason": fields[3], "where": f"{path}:{number}", "points": 0,
            })
    return exclusions


def function_span(source, name):
    start = None
    for number, text in enumerate(source, 1):
        if start is None and re.search(r"\bfunction\b.*\b" + re.escape(name) + r"\s*\(", text):
            start = number
        elif start is not None and re.search(r"\bendfunction\b", text):
            return start, number
    return None


def excluded_by(point, exclusion, sources):
    if point["file"] != exclusion["file"]:
        return False
    source = sources[point["file"]]
    if exclusion["scope"] == "function":
        span = function_span(source, exclusion["match"])
        return span is not None and span[0] <= point["line"] <= span[1]
    text = source[point["line"] - 1] if point["line"] <= len(source) else ""
    return point["kind"] == exclusion["scope"] and exclusion["match"] in text


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    sources = {}
    for name in args.files:
        with open(name) as handle:
            sources[name] = handle.read().split("\n")

    exclusions = read_exclusions(args.exclusions)
    problems = []

    runs = []
    with open(args.status) as handle:
        for text in handle:
            if text.strip():
                name, verdict = text.split()
                runs.append((name, verdict))
                if verdict != "PASS":
                    problems.append(f"run {name} failed")
    if not runs:
        problems.append("no run was made")
    for exclusion in exclusions:
        if exclusion["file"] not in sources:
            problems.append(f"exclusion {exclusion['where']} names {exclusion['file']}, which is not measured")

    # Points of the measured files, each instance of a module counted once
    merged = {}
    toggles = defaultdict(dict)
    for point in read_points(args.data):
        if point["file"] not in sources:
            continue
        if point["type"] == "toggle":
            bit, _, edge = point["signal"].rpartition(":")
            toggles[point["file"]].setdefault(bit, {})
            toggles[point["file"]][bit][edge] = toggles[point["file"]][bit].get(edge, 0) + point["count"]
            continue
        key = (point["file"], point["line"], point["type"], point["kind"], tuple(sorted(point["lines"])))
        if key in merged:
            merged[key]["count"] += point["count"]
        else:
            merged[key] = point
    if not merged:
        problems.append(f"{args.data} holds no point of the RTL")

    # Exclusions
    for point in merged.values():
        point["excluded"] = None
        for exclusion in exclusions:
            if excluded_by(point, exclusion, sources):
                point["excluded"] = exclusion
                exclusion["points"] += 1
                break
    for exclusion in exclusions:
        if exclusion["points"] == 0:
            problems.append(f"exclusion {exclusion['where']} matches no point")

    # A source line counts when any point names it. Every point but a plain
    # block is one arm of a branch (if, else, else if, case item, ?: arm).
    line_hits = defaultdict(dict)
    branch = defaultdict(lambda: [0, 0, 0])
    for point in merged.values():
        name = point["file"]
        for number in point["lines"]:
            state = line_hits[name].get(number)
            if point["excluded"]:
                line_hits[name].setdefault(number, None)
            else:
                line_hits[name][number] = bool(state) or point["count"] > 0
        if point["kind"] == "block":
            continue
        if point["excluded"]:
            branch[name][2] += 1
        else:
            branch[name][0] += point["count"] > 0
            branch[name][1] += 1

    rows = []
    total = [0, 0, 0, 0, 0, 0]
    for name in args.files:
        lines = line_hits.get(name, {})
        counted = [hit for hit in lines.values() if hit is not None]
        row = [sum(counted), len(counted), sum(1 for hit in lines.values() if hit is None)] + branch[name]
        total = [a + b for a, b in zip(total, row)]
        rows.append((name, row))

    line_percent = percent(total[0], total[1])
    branch_percent = percent(total[3], total[4])
    reached = line_percent >= BAR_PERCENT and branch_percent >= BAR_PERCENT
    passed = not problems and reached

    out = []
    out.append("Coverage of the RTL, Verilator line and branch points")
    out.append("")
    out.append(f"Runs ({len(runs)})")
    for name, verdict in runs:
        out.append(f"  {name:32s} {verdict}")
    out.append("")
    out.append(f"Lines     {total[0]:5d} of {total[1]:5d}  {line_percent:6.2f}%  (bar {BAR_PERCENT:.0f}%)")
    out.append(f"Branches  {total[3]:5d} of {total[4]:5d}  {branch_percent:6.2f}%  (bar {BAR_PERCENT:.0f}%)")
    out.append(f"Excluded  {total[2]} lines and {total[5]} branches, by {len(exclusions)} exclusions")
    out.append("")
    out.append(f"{'File':34s} {'Lines':>13s} {'%':>7s} {'Branches':>13s} {'%':>7s} {'Excl. L/B':>10s}")
    for name, row in rows:
        if row[1] == 0 and row[4] == 0 and row[2] == 0 and row[5] == 0:
            out.append(f"{name:34s} {'no procedure or branch':>43s}")
            continue
        lines = f"{row[0]}/{row[1]}"
        line_share = f"{percent(row[0], row[1]):6.1f}%" if row[1] else "-"
        branches = f"{row[3]}/{row[4]}"
        branch_share = f"{percent(row[3], row[4]):6.1f}%" if row[4] else "-"
        out.append(f"{name:34s} {lines:>13s} {line_share:>7s} {branches:>13s} "
                   f"{branch_share:>7s} {str(row[2]) + '/' + str(row[5]):>10s}")
    out.append("")
    out.append("Exclusions")
    for exclusion in exclusions:
        out.append(f"  {exclusion['file']} {exclusion['scope']} '{exclusion['match']}' "
                   f"({exclusion['points']} point{'s' if exclusion['points'] != 1 else ''}): {exclusion['reason']}")
    out.append("")
    out.append("Points not reached")
    missed = [point for point in merged.values() if not point["excluded"] and point["count"] == 0]
    for point in sorted(missed, key=lambda p: (p["file"], p["line"], p["kind"])):
        text = sources[point["file"]][point["line"] - 1].strip()
        out.append(f"  {point['file']}:{point['line']} {point['type']} {point['kind']}: {text}")
    if not missed:
        out.append("  none")
    out.append("")

    # Toggles where no line or branch point is counted, shown without a bar
    out.append("Toggles of files with no counted line or branch point, for reference (bits that rose and fell)")
    for name, row in rows:
        if row[1] or row[4]:
            continue
        bits = toggles.get(name, {})
        toggled = [bit for bit, edges in bits.items() if edges.get("0->1", 0) and edges.get("1->0", 0)]
        still = sorted(set(bits) - set(toggled))
        shown = ", ".join(still[:8]) + (", ..." if len(still) > 8 else "")
        out.append(f"  {name:32s} {len(toggled):5d} of {len(bits):5d}  {percent(len(toggled), len(bits)):6.1f}%"
                   + (f"  never toggled: {shown}" if still else ""))
    out.append("")
    for problem in problems:
        out.append(f"ERROR {problem}")
    out.append(f"COVERAGE {'PASS' if passed else 'FAIL'} lines {line_percent:.2f}% branches {branch_percent:.2f}%")

    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    if problems:
        return 2
    return 0 if reached else 1


if __name__ == "__main__":
    sys.exit(main())
