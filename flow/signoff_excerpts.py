#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpts.py   Short record of a sign-off run for runs/
# ----------------------------------------------------------------------------
#
# Reads a sign-off output folder (report.json and the timing reports under
# timing/MODE/CORNER/) and writes the verdict, each check's result with its
# failed items, the figures, and for every mode, corner and check the worst
# path of each path group as the timing reports list it (the reports hold the
# five worst paths of each group). Paths whose start and end lie in different
# clocks are marked as crossings. Fails when a file or section is missing.

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"signoff_excerpts: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def paths_of(report):
    """Yields (group, start, end, slack_ns, crossing) for each path of a report."""
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = 0
    for block in blocks:
        start = re.search(r"^Startpoint: (.*)$", block, re.M)
        end = re.search(r"^Endpoint: (.*(?:\n {10}\(.*\))?)", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and group and slack):
            fail(f"{report}: a path without endpoint, group or slack")
        end_text = " ".join(end.group(1).split())
        start_clock = re.search(r"clocked by (\S+?)\)", start.group(1))
        end_clock = re.search(r"clocked by (\S+?)\)", end_text)
        crossing = bool(start_clock and end_clock and start_clock.group(1) != end_clock.group(1))
        found += 1
        yield group.group(1), start.group(1), end_text, float(slack.group(1)), crossing
    if found == 0:
        fail(f"{report}: no path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("--label", required=True, help="what the run was, for the header")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    report_json = args.run / "report.json"
    if not report_json.is_file():
        fail(f"no {report_json}")
    report = json.loads(report_json.read_text())
    for key in ("verdict", "checks"):
        if key not in report:
            fail(f"{report_json} has no '{key}'")

    lines = [f"Sign-off record: {args.label}",
             f"Written by flow/signoff_excerpts.py from {args.run.name}/report.json and timing/*/*/*.rpt",
             "", f"verdict: {report['verdict']}", ""]
    if not isinstance(report["checks"], dict):
        fail(f"{report_json}: 'checks' is not a table of checks")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        failed = [item for item in items if item.get("status") != "pass"]
        lines.append(f"{check.get('status', '?'):5} {name:12} "
                     f"{len(items) - len(failed)} of {len(items)} items passed")
        for item in failed:
            lines.append(f"      {item.get('status', '?')} {item.get('name', '?')}: {item.get('text', '')}"[:400])
    figures = report.get("figures", {})
    lines += ["", "figures:"] + [f"  {key} = {value}" for key, value in sorted(figures.items())]

    timing = args.run / "timing"
    if not timing.is_dir():
        fail(f"no {timing}")
    lines += ["", "Worst path of each group (slack in ns; x marks a crossing between clocks)"]
    for mode in sorted(p.name for p in timing.iterdir() if p.is_dir()):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                rpt = timing / mode / corner / f"{kind}.rpt"
                if not rpt.is_file():
                    fail(f"no {rpt}")
                seen = set()
                crossings = []
                for group, start, end, slack, crossing in paths_of(rpt):
                    if crossing:
                        crossings.append((slack, start, end))
                    if group in seen:
                        continue
                    seen.add(group)
                    lines.append(f"  {mode:5} {corner} {kind:5} {group:10} {slack:+8.4f}  {start}  ->  {end}"
                                 + ("  x" if crossing else ""))
                for slack, start, end in crossings[:3]:
                    lines.append(f"  {mode:5} {corner} {kind:5} {'crossing':10} {slack:+8.4f}  {start}  ->  {end}  x")

    args.out.write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpts: wrote {args.out}")


if __name__ == "__main__":
    main()
