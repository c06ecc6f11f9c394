#!/usr/bin/env python3
"""Groups the worst setup path of every endpoint of a placed level by class."""

import argparse
import re
import sys

# A path joins the first class whose patterns all match: its startpoint,
# its endpoint, a pin it passes through (the report lists output pins only,
# so a path through a hardened block shows the block's output pin).
CLASSES = {
    "engine": [
        ("reset to rec_ready, rec_free, res_valid", {"start": r"rst", "end": r"rec_ready|rec_free|res_valid"}),
        ("record and result ports", {"start_port": True}),
        ("record and result ports", {"end_port": True}),
        ("factorization loop (u_seq, u_mac, u_rsqrt)", {"end": r"(u_seq|u_mac|u_rsqrt)\..*"}),
        ("others", {}),
    ],
    "top": [
        ("reset through the engine (rst_proc_q to rec_ready, rec_free, res_valid)",
         {"start": r"u_clk_rst\.rst_proc_q.*", "through": r"g_engine\[\d\]\.u_engine/(rec_ready|rec_free|res_valid)"}),
        ("result stage (m_axis_res_*)", {"start": r"m_axis_res_.*"}),
        ("result stage (m_axis_res_*)", {"end": r"m_axis_res_.*"}),
        ("RE input stage (s_axis_re_*)", {"start": r"s_axis_re_.*"}),
        ("RE input stage (s_axis_re_*)", {"end": r"s_axis_re_.*"}),
        ("other paths at the engine pins", {"through": r"g_engine\[\d\]\.u_engine/.*"}),
        ("accumulator (u_accum)", {"end": r"u_accum\..*"}),
        ("correlator (u_corr)", {"end": r"u_corr\..*"}),
        ("ranker (u_rank)", {"end": r"u_rank\..*"}),
        ("others", {}),
    ],
}

# table lines that are not points of the path
KNOWN_LINES = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((ideal|propagated)\)|input external delay|"
    r"output external delay|clock uncertainty|clock reconvergence pessimism|library setup time|"
    r"library recovery time|max_delay|clock gating setup time|data required time|data arrival time|time borrowed from endpoint|"
    r"slack \((MET|VIOLATED)\))$")
TABLE_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([\^v] )?\s*(.+?)\s*$")
POINT = re.compile(r"^(\S+) \(([^)]+)\)$")
HEADER = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$")


class ReportError(Exception):
    pass


class Path:
    def __init__(self):
        self.start = self.end = self.group = None
        self.start_port = self.end_port = False
        self.points = []
        self.slack = None
        self.arrived = False


def read_paths(name):
    paths = []
    path = None
    pending = None
    closing = None
    with open(name) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            where = "%s:%d" % (name, number)
            if not text.strip() or set(text.strip()) == {"-"}:
                continue
            if text.startswith("paths reported: "):
                closing = int(text.split()[2])
                continue
            if closing is not None:
                raise ReportError("%s: text after the closing count" % where)
            if text.startswith("Startpoint: "):
                if path is not None and path.slack is None:
                    raise ReportError("%s: path without a slack" % where)
                path = Path()
                paths.append(path)
                path.start = text.split()[1]
                pending = "start"
                path.start_port = "input port" in text
                continue
            if path is None:
                if text.strip() == "No paths found.":
                    continue
                raise ReportError("%s: text before the first path: %s" % (where, text.strip()))
            if text.startswith("Endpoint: "):
                path.end = text.split()[1]
                pending = "end"
                path.end_port = "output port" in text
                continue
            if text.startswith(" ") and text.strip().startswith("(") and pending:
                if pending == "start":
                    path.start_port = "input port" in text
                else:
                    path.end_port = "output port" in text
                pending = None
                continue
            pending = None
            if text.startswith("Path Group: "):
                path.group = text.split()[2]
                continue
            if text.startswith("Path Type: ") or HEADER.match(text):
                continue
            match = TABLE_LINE.match(text)
            if not match:
                raise ReportError("%s: unparsed line: %s" % (where, text.strip()))
            time, description = float(match.group(2)), match.group(4)
            if KNOWN_LINES.match(description):
                if description == "data arrival time":
                    path.arrived = True
                elif description.startswith("slack"):
                    path.slack = time
                continue
            point = POINT.match(description)
            if not point:
                raise ReportError("%s: unparsed point: %s" % (where, description))
            if not path.arrived:
                path.points.append((point.group(1), point.group(2)))
    if path is not None and path.slack is None:
        raise ReportError("%s: the last path has no slack" % name)
    for path in paths:
        if path.start is None or path.end is None or path.group is None or not path.points:
            raise ReportError("%s: a path without start, end, group or points (startpoint %s)" % (name, path.start))
    if not paths:
        raise ReportError("%s: no paths" % name)
    if closing != len(paths):
        raise ReportError("%s: %d paths read, the closing count says %s" % (name, len(paths), closing))
    return paths


def stages(path):
    """Cells between the startpoint and the endpoint."""
    instances = []
    for pin, cell in path.points:
        if cell in ("in", "out"):
            continue
        instance = pin.rsplit("/", 1)[0]
        if not instances or instances[-1] != instance:
            instances.append(instance)
    if not path.start_port and instances:
        instances = instances[1:]
    if not path.end_port and instances:
        instances = instances[:-1]
    return len(instances)


def matches(path, rule):
    if rule.get("start_port") and not path.start_port:
        return False
    if rule.get("end_port") and not path.end_port:
        return False
    if "start" in rule and not re.fullmatch(rule["start"], path.start):
        return False
    if "end" in rule and not re.fullmatch(rule["end"], path.end):
        return False
    if "through" in rule and not any(re.fullmatch(rule["through"], pin) for pin, _ in path.points):
        return False
    return True


def classify(paths, level):
    classes = {}
    for name, _ in CLASSES[level]:
        classes.setdefault(name, [])
    for path in paths:
        for name, rule in CLASSES[level]:
            if matches(path, rule):
                classes[name].append(path)
                break
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--report", required=True, action="append",
                        help="LABEL=REPORT, report_checks with one path to each endpoint")
    parser.add_argument("--limit", type=int, default=100000, help="the report's -group_path_count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = []
    try:
        for item in args.report:
            label, _, name = item.partition("=")
            if not name:
                raise ReportError("--report %s: expected LABEL=REPORT" % item)
            paths = read_paths(name)
            for group in {path.group for path in paths}:
                if sum(path.group == group for path in paths) >= args.limit:
                    raise ReportError("%s: group %s reached the path limit, so endpoints may be missing" % (name, group))
            runs.append((label, name, paths))
    except (OSError, ReportError) as error:
        print("path classes: %s  FAIL" % error)
        return 1

    lines = ["Worst setup path of every endpoint by class, %s level after placement at SS" % args.level,
             "(func, ideal clocks, placement parasitics). Generated by grade/path_classes.py from:"]
    lines += ["  %s: %s" % (label, name) for label, name, _ in runs]
    lines.append("")
    for label, _, paths in runs:
        failing = [path.slack for path in paths if path.slack < 0]
        lines.append("%s: %d endpoints, WNS %.1f ps, TNS %.1f ps, %d failing"
                     % (label, len(paths), min(path.slack for path in paths), sum(failing), len(failing)))
    lines.append("")

    # the last report is the reference that the others are compared with
    reference = runs[-1][0]
    header = ("class", "run", "paths", "failing", "TNS ps", "worst ps", "vs %s" % reference, "stages",
              "startpoint", "endpoint")
    rows = []
    names = list(dict.fromkeys(name for name, _ in CLASSES[args.level]))
    classified = [(label, classify(paths, args.level)) for label, _, paths in runs]
    for name in names:
        last = classified[-1][1][name]
        last_worst = min(path.slack for path in last) if last else None
        for label, classes in classified:
            members = classes[name]
            if not members:
                rows.append((name, label, "0", "0", "", "", "", "", "", ""))
                continue
            worst = min(members, key=lambda path: path.slack)
            failing = [path.slack for path in members if path.slack < 0]
            against = "" if label == reference or last_worst is None else "%+.1f" % (worst.slack - last_worst)
            rows.append((name, label, str(len(members)), str(len(failing)), "%.1f" % sum(failing),
                         "%.1f" % worst.slack, against, str(stages(worst)), worst.start, worst.end))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
