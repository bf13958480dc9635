#!/usr/bin/env python3
"""Write the as-built tables of doc/skew_schedule.rst from the clock report
and the hold analysis of the final database."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "fast", "typ")
CORNER_NAMES = {"slow": "slow", "fast": "fast", "typ": "typical"}


def fail(message):
    sys.exit(f"skew_schedule_doc: {message}")


def read_report(path):
    """Group rows, reference arrivals and limits of one func-mode clock report."""
    if not path.is_file():
        fail(f"no clock report {path}, run make clock-report")
    text = path.read_text()
    groups = {}
    row = re.compile(r"^(\w+)\s+(rise|fall)\s+(\d+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+([-+][\d.]+)(.*)$")
    for line in text.splitlines():
        match = row.match(line)
        if match:
            group, edge, sinks, target, low, high, error, offset, verdict = match.groups()
            groups[group] = {
                "edge": edge,
                "sinks": int(sinks),
                "target": None if target == "none" else float(target),
                "low": float(low),
                "high": float(high),
                "error": None if error == "none" else float(error),
                "offset": float(offset),
            }
    reference = re.search(r"^Reference: unscheduled smp_clk sinks at ([\d.]+) ns \(rise\) and ([\d.]+) ns \(fall\)",
                          text, re.M)
    limits = re.search(r"^Limits: within ([\d.]+) ns of target, offset at most ([\d.]+) ns", text, re.M)
    if not groups or not reference or not limits:
        fail(f"{path} has no schedule table, see its log")
    return {
        "groups": groups,
        "reference": (float(reference[1]), float(reference[2])),
        "tolerance": float(limits[1]),
        "offset_limit": float(limits[2]),
    }


def read_hold(path):
    """Schedule rows and hold cost per group from hold_paths.tcl."""
    if not path.is_file():
        fail(f"no hold analysis {path}")
    settings, schedule, cost = {}, {}, {}
    widths = {"schedule": 10, "cost": 10}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in widths and len(fields) != widths[fields[0]]:
            fail(f"{path}:{number}: cannot read '{line}'")
        if fields[0].startswith("# "):
            settings[fields[0][2:]] = fields[1]
        elif fields[0] == "schedule":
            group, edge, slow, fast, pins, registers, macros, query, reason = fields[1:]
            schedule[group] = {"edge": edge, "slow": float(slow), "fast": float(fast), "pins": int(pins),
                               "registers": int(registers), "macros": int(macros), "query": query,
                               "reason": reason}
        elif fields[0] == "cost":
            group, direction, count, worst, under, buffered, buffers, area, path_text = fields[1:]
            cost[(group, direction)] = {"count": int(count), "worst": worst, "under": int(under),
                                        "buffered": int(buffered), "buffers": int(buffers),
                                        "area": float(area), "path": path_text}
    if not schedule or not cost or "margin" not in settings:
        fail(f"{path} holds no schedule or no hold cost")
    return settings, schedule, cost


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        for index, cell in enumerate(cells):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines + [""]


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def arrival(entry):
    if abs(entry["high"] - entry["low"]) < 0.0005:
        return f"{entry['low']:.3f}"
    return f"{entry['low']:.3f} to {entry['high']:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the clock report")
    parser.add_argument("--hold", required=True, help="group hold cost from hold_paths.tcl")
    parser.add_argument("--database", required=True, help="final database that both were made from")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    database = Path(args.database)
    if not database.is_file():
        fail(f"no database {database}")
    reports = {corner: Path(args.reports) / f"func_{corner}.txt" for corner in CORNERS}
    for path in list(reports.values()) + [Path(args.hold)]:
        if path.is_file() and path.stat().st_mtime < database.stat().st_mtime:
            fail(f"{path} is older than {database}, run it again")
    report = {corner: read_report(path) for corner, path in reports.items()}
    settings, schedule, cost = read_hold(Path(args.hold))
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        fail("git rev-parse failed")
    commit = commit.stdout.strip()

    # The report must judge the targets that the schedule gives now.
    for group, row in schedule.items():
        for corner in ("slow", "fast"):
            entry = report[corner]["groups"].get(group)
            if entry is None:
                fail(f"group {group} is not in the {corner} clock report")
            if entry["target"] is None or abs(entry["target"] - row[corner]) > 0.0005:
                fail(f"the {corner} clock report judges {group} against {entry['target']}, "
                     f"the schedule gives {row[corner]:.3f}, run make clock-report")
    tolerance = report["slow"]["tolerance"]
    offset_limit = report["slow"]["offset_limit"]
    margin = float(settings["margin"])

    out = [".. Generated by scripts/skew_schedule_doc.py from the clock report and hold analysis; do not edit.", ""]
    out += [
        "As built",
        "--------",
        "",
        f"The tables below are generated by ``scripts/skew_schedule_doc.py`` (``make handoff-docs``) from the "
        f"clock report and a hold analysis of ``{database.name}``, run {args.run}, commit {commit}. "
        f"Arrivals are in ns from the clock edge at the ``smp_clk`` pin. The offset counts from the mean "
        f"arrival of the same edge at the unscheduled ``smp_clk`` sinks, which is "
        + ", ".join(f"{report[c]['reference'][0]:.3f} ns (rise) and {report[c]['reference'][1]:.3f} ns (fall) "
                    f"at the {CORNER_NAMES[c]} corner" for c in CORNERS)
        + ".",
        "",
    ]

    out += ["Groups", "~~~~~~", ""]
    rows = []
    for group, row in schedule.items():
        clocked = [plural(row[kind], kind[:-1]) for kind in ("registers", "macros") if row[kind]]
        rows.append([group, row["edge"], f"``{row['query']}``",
                     f"{plural(report['slow']['groups'][group]['sinks'], 'clock pin')}, {' and '.join(clocked)}",
                     row["reason"]])
    out += table(["Group", "Edge", "Sink query", "Sinks", "Reason"], rows)

    out += ["Arrival and offset", "~~~~~~~~~~~~~~~~~~", ""]
    out += [f"A group must arrive within {tolerance * 1000:.0f} ps of its target, and its offset must stay "
            f"within {offset_limit:.1f} ns. The typical corner has no target, so only its offset is judged.", ""]
    rows = []
    misses = []
    for group in schedule:
        for corner in CORNERS:
            entry = report[corner]["groups"][group]
            offset_ok = abs(entry["offset"]) <= offset_limit
            if entry["target"] is None:
                target, error = "none", "not judged"
            else:
                target = f"{entry['target']:.3f}"
                error_ok = abs(entry["error"]) <= tolerance
                error = f"{entry['error'] * 1000:+.0f} ps, {'met' if error_ok else 'missed'}"
                if not error_ok:
                    misses.append(f"{group} at the {CORNER_NAMES[corner]} corner, {entry['error'] * 1000:+.0f} ps")
            if not offset_ok:
                misses.append(f"the offset of {group} at the {CORNER_NAMES[corner]} corner")
            rows.append([group, CORNER_NAMES[corner], target, arrival(entry), error,
                         f"{entry['offset']:+.3f}, {'met' if offset_ok else 'missed'}"])
    out += table(["Group", "Corner", "Target (ns)", "Achieved (ns)", "Error against target", "Offset (ns)"], rows)
    if misses:
        out += ["Missed: " + "; ".join(misses) + ".", ""]
    else:
        out += ["Every group meets its target and the offset limit.", ""]

    out += ["Hold cost", "~~~~~~~~~", ""]
    out += [f"The hold cost is taken from OpenSTA at the fast corner with both corners loaded, as hold "
            f"repair ran (parasitics: {settings['parasitics']}). For a group that arrives ahead of the "
            f"unscheduled sinks, every path out of it into an unscheduled register or macro is counted, "
            f"with the worst hold path to each endpoint. For a group that arrives after them, the worst "
            f"path from an unscheduled register into each of its inputs is counted. Hold buffers are "
            f"those of ``scripts/hold_buffers.tcl`` found on these paths.", ""]
    rows = []
    for group in schedule:
        offset = report["fast"]["groups"][group]["offset"]
        direction = "out" if offset < 0 else "in"
        entry = cost.get((group, direction))
        if entry is None:
            fail(f"no hold cost for {group} ({direction})")
        paths = f"{entry['count']} {'out of the group' if direction == 'out' else 'into the group'}"
        worst = "none" if entry["worst"] == "none" else f"{float(entry['worst']):.3f}"
        buffers = f"{entry['buffers']} ({entry['area']:.0f} um\\ :sup:`2`)" if entry["buffers"] else "none"
        rows.append([group, paths, worst, str(entry["under"]), str(entry["buffered"]), buffers,
                     f"``{entry['path']}``" if entry["path"] else "none"])
    out += table(["Group", "Paths", "Worst hold slack (ns)", f"Slack under {margin:.2f} ns", "With hold buffers",
                  "Hold buffers", "Worst path"], rows)

    Path(args.output).write_text("\n".join(out).rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
