#!/usr/bin/env python3
"""Collects the clock report of both corners into one table and holds its misses to the pending list."""

import argparse
import re
import sys

LINE = re.compile(r"^clock-(\w+)-(\S+)-(registers-mean|insertion|skew|offset)\s+(-?[\d.]+) ps\s+limit\s+(\S*)\s+(ok|MISS)$")
TITLE = re.compile(r"^clock insertion and skew of tni, (\S+), corner (\w+), ps$")
DOMAINS = ("clk", "ctl_clk")


def fail(message):
    print("clock report: %s  FAIL" % message)
    sys.exit(1)


def report_groups(path):
    """The SRAM groups that the clock report script defines."""
    with open(path) as handle:
        block = re.search(r"^set groups \{\n(.*?)^\}", handle.read(), re.M | re.S)
    if not block:
        fail("%s: no SRAM groups" % path)
    return sorted(line.split()[0] for line in block.group(1).splitlines() if line.strip())


def read_report(path, corner, groups):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not TITLE.match(lines[0]) or TITLE.match(lines[0]).group(2) != corner:
        fail("%s: no title line for corner %s" % (path, corner))
    figures = {}
    for line in lines[1:]:
        match = LINE.match(line)
        if not match or match.group(1) != corner:
            fail("%s: unreadable line: %s" % (path, line))
        _, subject, kind, value, limit, verdict = match.groups()
        figures[(subject, kind)] = (float(value), limit, verdict)
    for domain in DOMAINS:
        for kind in ("registers-mean", "insertion", "skew"):
            if (domain, kind) not in figures:
                fail("%s: no %s %s" % (path, domain, kind))
    for group in groups:
        for kind in ("insertion", "offset", "skew"):
            if (group, kind) not in figures:
                fail("%s: no %s %s" % (path, group, kind))
    extra = sorted({subject for subject, _ in figures} - set(DOMAINS) - set(groups))
    if extra:
        fail("%s: groups that the script does not define: %s" % (path, " ".join(extra)))
    return TITLE.match(lines[0]).group(1), figures


def read_pending(path):
    keys = set()
    if path is None:
        return keys
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="CORNER=PATH")
    parser.add_argument("--pending", help="the pending list, absent when nothing is pending")
    parser.add_argument("--script", required=True, help="the clock report script, for its SRAM groups")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = []
    figures = {}
    stages = set()
    groups = report_groups(args.script)
    for entry in args.report:
        corner, _, path = entry.partition("=")
        try:
            stage, figures[corner] = read_report(path, corner, groups)
        except OSError as error:
            fail("cannot read %s" % error)
        stages.add(stage)
        corners.append(corner)
    if len(stages) != 1:
        fail("reports of different stages: %s" % " ".join(sorted(stages)))
    pending = read_pending(args.pending)

    # A miss listed in the pending list is a known open item: it is shown
    # here and in the notes, and the hand-off goes on. Any other miss fails.
    keys = sorted(figures[corners[0]], key=lambda key: (key[0] not in DOMAINS, key))
    rows = []
    misses = []
    for subject, kind in keys:
        values = []
        limit = ""
        for corner in corners:
            value, limit, verdict = figures[corner][(subject, kind)]
            values.append("%7.1f%s" % (value, "*" if verdict == "MISS" else " "))
            if verdict == "MISS":
                key = "clock-%s-%s-%s" % (corner, subject, kind)
                misses.append((key, value, limit, key in pending))
        estimate = subject not in DOMAINS or (subject == "clk" and kind in ("insertion", "skew"))
        rows.append("%-16s %-15s %s  %6s  %s" % (subject, kind, "  ".join(values), limit or "-",
                                                  "estimate" if estimate else ""))

    header = "%-16s %-15s %s  %6s" % ("sinks", "figure", "  ".join("%8s" % corner.upper() for corner in corners), "limit")
    lines = ["Clock insertion and skew of tni, layout stage %s, ps" % stages.pop(),
             "Collected by flow/handoff/clock_report.py from the clock report of each corner.",
             "SRAM sinks count at their clock pin plus the modelled internal delay (40 ps single-port,",
             "70 ps two-port), so every figure that includes them is an estimate. * marks a miss.",
             "", header] + rows + [""]
    for key, value, limit, known in misses:
        lines.append("miss: %s %.1f ps against %s ps, %s" % (key, value, limit,
                                                             "listed as pending" if known else "NOT listed as pending"))
    unknown = [key for key, _, _, known in misses if not known]
    lines.append("clock report: %d misses, %d of them outside the pending list  %s"
                 % (len(misses), len(unknown), "FAIL" if unknown else "PASS"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if unknown else 0)


if __name__ == "__main__":
    main()
