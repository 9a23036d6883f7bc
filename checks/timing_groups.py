#!/usr/bin/env python3
# Worst slack by path group

import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SETUP_CHECKS = {"setup", "recovery", "latch setup", "output setup"}
HOLD_CHECKS = {"hold", "removal", "latch hold", "output hold"}
LOCKUP = re.compile(r"^scan_lockup_\d+$")
CLOCK_GATE_PIN = "GATE"

# Row kinds of the timer's table, with their least and greatest field counts
ROW_FIELDS = {
    "call": (3, None), "cell": (3, None), "cell_arc": (6, 6), "clock": (5, 5), "derived": (2, 2), "diode": (2, 2),
    "end": (1, 1), "loaded": (2, 2), "macro_pin": (2, 2), "origin": (4, 4), "pad": (3, 3),
    "port": (7, 8), "register": (8, 8), "sdc": (2, None), "sink": (4, 4), "slack": (7, 7),
    "width": (3, 3), "worst": (3, 3),
}
REQUIRED_ROWS = ("cell", "clock", "register", "sink", "slack", "worst", "end")

# Port budgets, matched on the endpoint or the startpoint in this order
PORT_GROUPS = (
    ("uplink window (ul_data, ul_frame)", "end", re.compile(r"^(ul_data\[\d+\]|ul_frame)$")),
    ("laser_fire, laser_en, frame_done", "end", re.compile(r"^(laser_fire|laser_en|frame_done)$")),
    ("scan_out", "end", re.compile(r"^scan_out\[\d+\]$")),
    ("downlink inputs (dl_data, dl_frame)", "start", re.compile(r"^(dl_data\[\d+\]|dl_frame)$")),
    ("scan_in", "start", re.compile(r"^scan_in\[\d+\]$")),
    ("hit bound", "start", re.compile(r"^hit\[\d+\]$")),
    ("shot_sync bound", "start", re.compile(r"^shot_sync$")),
    ("rst_n bound", "start", re.compile(r"^rst_n$")),
)

# Path report lines
CELL_ROW = re.compile(r"^\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+) \((\S+)\)$")
PIN_ROW = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+) \((\S+)\)$")
TIME_ROW = re.compile(r"^\s+(?:([-\d.]+)\s+)?([-\d.]+)\s+(?:[\^v]\s+)?(.+?)\s*$")
TIME_LABELS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)|"
    r"data arrival time|data required time|clock uncertainty|clock reconvergence pessimism|"
    r"library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|time borrowed from endpoint|"
    r"time given to startpoint|output external delay|input external delay|max_delay|min_delay)$")
SLACK_ROW = re.compile(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)$")
BORROW_ROW = re.compile(
    r"^(\S+ nominal pulse width|clock latency difference|library setup time|CRPR difference|max time borrow|"
    r"actual time borrow|open edge uncertainty|open edge CRPR|time given to startpoint)\s+([-\d.]+)$")
HEADER = re.compile(r"^(Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|\s*)$")
CONTINUATION = re.compile(r"^\s+\(.*\)$")


def fail(message):
    print(f"timing_groups: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"timing_groups: {message}", file=sys.stderr)


def corner_dir(mode_dir, prefix):
    found = sorted(path for path in mode_dir.glob(prefix + "_*") if path.is_dir())
    if len(found) != 1:
        fail(f"{mode_dir} holds {len(found)} folders for the {prefix} corner, not one")
    return found[0]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_table(path):
    """Read the timer's table of one mode and corner."""
    if not path.is_file():
        fail(f"missing {path}")
    progress(f"reading {path}")
    table = {"slack": [], "sink": {}, "register": set(), "sram": set(), "worst": {}, "seen": set()}
    ended = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in ROW_FIELDS:
                fail(f"{path}:{number}: unparsed line of kind '{kind}'")
            least, most = ROW_FIELDS[kind]
            if len(fields) < least or (most is not None and len(fields) > most):
                fail(f"{path}:{number}: {len(fields)} fields in a '{kind}' line")
            if ended:
                fail(f"{path}:{number}: line after the end mark")
            table["seen"].add(kind)
            if kind == "slack":
                _, side, check, _, value, end, start = fields
                if check not in (SETUP_CHECKS if side == "max" else HOLD_CHECKS if side == "min" else ()):
                    fail(f"{path}:{number}: unknown check '{side} {check}'")
                try:
                    slack = float(value)
                except ValueError:
                    fail(f"{path}:{number}: slack '{value}' is not a number")
                table["slack"].append((side, check, slack, end, start))
            elif kind == "sink":
                table["sink"].setdefault(instance_of(fields[2]), set()).add(fields[1])
            elif kind == "register":
                table["register"].add(instance_of(fields[1]))
            elif kind == "cell" and fields[1].startswith("RM_IHPSG13_"):
                table["sram"].update(fields[3:])
            elif kind == "worst":
                try:
                    table["worst"][fields[1]] = float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: worst slack '{fields[2]}' is not a number")
            elif kind == "end":
                ended = True
    missing = [kind for kind in REQUIRED_ROWS if kind not in table["seen"]]
    if missing:
        fail(f"{path} lacks its {', '.join(missing)} lines")
    return table


def read_paths(path):
    """Read the timer's path report: start, end, group, slack, borrowed time and stages of each path."""
    if not path.is_file():
        fail(f"missing {path}")
    progress(f"reading {path}")
    paths = []
    current = None
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint: "):
            if current is not None and current["slack"] is None:
                fail(f"{path}:{number}: path without a slack line")
            current = {"start": line.split()[1], "end": None, "group": None, "type": None, "slack": None,
                       "borrowed": None, "borrow_limit": None, "rows": [], "labels": [], "line": number}
            paths.append(current)
            continue
        if current is None:
            if line.strip():
                fail(f"{path}:{number}: unparsed line before the first path")
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1]
        elif line.startswith("Path Type: "):
            current["type"] = line.split(": ", 1)[1]
        elif HEADER.match(line) or CONTINUATION.match(line) or line == "Time Borrowing Information":
            pass
        elif match := BORROW_ROW.match(line):
            if match.group(1) == "max time borrow":
                current["borrow_limit"] = float(match.group(2))
            elif match.group(1) == "actual time borrow" and abs(float(match.group(2)) - (current["borrowed"] or 0)) > 1e-4:
                fail(f"{path}:{number}: borrowed time differs from the path's own")
        elif match := SLACK_ROW.match(line):
            current["slack"] = float(match.group(1))
        elif match := CELL_ROW.match(line):
            current["rows"].append((match.group(6), match.group(7), float(match.group(4)), float(match.group(5))))
        elif match := PIN_ROW.match(line):
            current["rows"].append((match.group(4), match.group(5), float(match.group(2)), float(match.group(3))))
        elif (match := TIME_ROW.match(line)) and TIME_LABELS.match(match.group(3)):
            label = match.group(3)
            current["labels"].append((label, float(match.group(1) or match.group(2)), float(match.group(2))))
            if label == "time borrowed from endpoint":
                current["borrowed"] = float(match.group(1))
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not paths:
        fail(f"{path} holds no path")
    if paths[-1]["slack"] is None:
        fail(f"{path}: last path has no slack line")
    for item in paths:
        if item["end"] is None or item["group"] is None:
            fail(f"{path}:{item['line']}: path without its endpoint or group")
    return paths


def pin_clock(table, pin):
    clocks = table["sink"].get(instance_of(pin))
    return "+".join(sorted(clocks)) if clocks else None


def classify(table, check, end, start):
    end_inst = instance_of(end)
    start_inst = instance_of(start)
    if (end_inst and LOCKUP.match(end_inst)) or (start_inst and LOCKUP.match(start_inst)):
        return "lockup latches"
    for name, side, pattern in PORT_GROUPS:
        if pattern.match(end if side == "end" else start):
            return name
    if start_inst in table["sram"]:
        return "SRAM read data"
    if end_inst in table["sram"]:
        return "SRAM address and write ports"
    if end.endswith("/" + CLOCK_GATE_PIN) and end_inst not in table["register"]:
        return "clock gate enables"
    if end.endswith("/SCD"):
        return "scan data inputs (SCD)"
    start_clock = pin_clock(table, start)
    end_clock = pin_clock(table, end)
    if start_inst in table["register"] and end_inst in table["register"] and start_clock and end_clock:
        if start_clock != end_clock:
            return f"crossing {start_clock} to {end_clock}"
        if check in ("recovery", "removal"):
            return f"{end_clock} reset {check}"
        return f"{end_clock} register to register"
    return "other"


def group_worst(table, side):
    """Worst slack and endpoint count of each group, where each endpoint counts in the group of its own worst path."""
    groups = {}
    for row_side, check, slack, end, start in table["slack"]:
        if row_side != side:
            continue
        name = classify(table, check, end, start)
        best = groups.get(name)
        if best is None:
            groups[name] = [slack, 1, start, end, check]
        else:
            best[1] += 1
            if slack < best[0]:
                best[0], best[2], best[3], best[4] = slack, start, end, check
    return groups


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figure(groups, name):
    if name not in groups:
        return "none"
    slack, count = groups[name][0], groups[name][1]
    return f"{slack:.3f} ({count})"


def group_order(names):
    fixed = ["core_clk register to register", "SRAM read data", "SRAM address and write ports",
             "clock gate enables", "scan data inputs (SCD)", "link_clk register to register", "crossing core_clk to link_clk",
             "crossing link_clk to core_clk"] + [name for name, _, _ in PORT_GROUPS]
    rest = sorted(name for name in names if name not in fixed and name not in ("lockup latches", "other"))
    tail = [name for name in ("lockup latches", "other") if name in names]
    return [name for name in fixed if name in names] + rest + tail


def main():
    if len(sys.argv) != 2:
        fail("usage: timing_groups.py SIGNOFF_DIR")
    run = Path(sys.argv[1])
    timing = run / "timing"
    if not timing.is_dir():
        fail(f"missing {timing}")
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})

    # Read every mode at both corners
    tables = {}
    paths = {}
    for mode in MODES:
        for prefix in ("slow", "fast"):
            folder = corner_dir(timing / mode, prefix)
            tables[mode, prefix] = read_table(folder / "sta.tsv")
            paths[mode, prefix, "max"] = read_paths(folder / "setup.rpt")
            paths[mode, prefix, "min"] = read_paths(folder / "hold.rpt")

            # Hold the tables to the run's own figures and path reports
            table = tables[mode, prefix]
            for side, key in (("max", "setup"), ("min", "hold")):
                worst = min(slack for row_side, _, slack, _, _ in table["slack"] if row_side == side)
                if abs(worst - table["worst"].get(side, worst + 1)) > 1e-6:
                    fail(f"{mode} {prefix}: worst {side} slack {worst} of the endpoints differs from the table's own")
                recorded = figures.get(f"{key}_slack_{mode}_{folder.name}_ns")
                if recorded is None:
                    fail(f"report.json has no {key} slack for {mode} {folder.name}")
                if abs(worst - recorded) > 1e-5:
                    fail(f"{mode} {prefix}: worst {side} slack {worst} differs from report.json's {recorded}")
                by_end = {}
                for row_side, _, slack, end, _ in table["slack"]:
                    if row_side == side:
                        by_end[end] = min(slack, by_end.get(end, slack))
                for item in paths[mode, prefix, side]:
                    candidates = [slack for pin, slack in by_end.items() if pin == item["end"] or instance_of(pin) == item["end"]]
                    if not candidates:
                        fail(f"{mode} {prefix}: reported path to {item['end']} has no endpoint line")
                    if min(candidates) > item["slack"] + 1e-4:
                        fail(f"{mode} {prefix}: path to {item['end']} has {item['slack']} but its endpoint {min(candidates)}")
            progress(f"{mode} {folder.name}: {len(table['slack'])} endpoint lines, "
                     f"{len(paths[mode, prefix, 'max'])} setup and {len(paths[mode, prefix, 'min'])} hold paths")

    setup = {mode: group_worst(tables[mode, "slow"], "max") for mode in MODES}
    hold = {(mode, prefix): group_worst(tables[mode, prefix], "min") for mode in MODES for prefix in ("slow", "fast")}

    print("Worst slack by group")
    print("====================")
    print()
    print(f"Sign-off run ``{run.name}``. Slack in ns, with the number of endpoints in parentheses. Each endpoint")
    print("counts in the group of its own worst path, since the timer's table keeps one path per endpoint.")
    print("Lockup latch paths are kept apart, because a latch that borrows reports exactly zero at its input.")
    print()
    print("Setup at the slow corner")
    print("------------------------")
    print()
    names = group_order(set(setup["func"]) | set(setup["shift"]))
    print(rst_table(["Group", "func", "shift"], [[name, figure(setup["func"], name), figure(setup["shift"], name)] for name in names]))
    print()
    print("Worst endpoint of each group in func mode at the slow corner:")
    print()
    rows = []
    for name in names:
        if name in setup["func"]:
            slack, _, start, end, check = setup["func"][name]
            rows.append([name, f"{slack:.3f}", check, start, end])
    print(rst_table(["Group", "Slack", "Check", "Startpoint", "Endpoint"], rows))
    print()

    print("Hold")
    print("----")
    print()
    columns = [(mode, prefix) for mode in MODES for prefix in ("slow", "fast")]
    names = group_order(set().union(*(hold[column] for column in columns)))
    print(rst_table(["Group"] + [f"{mode} {prefix}" for mode, prefix in columns],
                    [[name] + [figure(hold[column], name) for column in columns] for name in names]))
    print()
    rows = []
    for column in columns:
        worst = min(((values[0], name, values) for name, values in hold[column].items()), key=lambda item: item[0])
        rows.append([f"{column[0]} {column[1]}", f"{worst[0]:.3f}", worst[1], worst[2][2], worst[2][3]])
    print("Worst hold of each mode and corner:")
    print()
    print(rst_table(["Mode and corner", "Slack", "Group", "Startpoint", "Endpoint"], rows))
    print()

    # Lockup latches, with the time that each borrows where the path report shows it
    print("Lockup latches")
    print("--------------")
    print()
    rows = []
    for mode in MODES:
        for prefix, side in (("slow", "max"), ("slow", "min"), ("fast", "min")):
            borrowed = {item["end"]: (item["borrowed"], item["borrow_limit"]) for item in paths[mode, prefix, side]
                        if item["borrowed"] is not None}
            for row_side, check, slack, end, start in tables[mode, prefix]["slack"]:
                if row_side != side or classify(tables[mode, prefix], check, end, start) != "lockup latches":
                    continue
                inst = instance_of(end)
                taken = borrowed.get(inst, borrowed.get(end))
                if side == "max" and check == "latch setup":
                    note = f"{taken[0]:.3f} of {taken[1]:.3f}" if taken is not None else "not in the path report"
                else:
                    note = ""
                rows.append([f"{mode} {prefix}", check, f"{slack:.3f}", note, start, end])
    print(rst_table(["Mode and corner", "Check", "Slack", "Borrowed", "Startpoint", "Endpoint"], rows))
    print()

    # Five worst core_clk register-to-register setup paths
    print("Five worst core_clk register-to-register setup paths")
    print("----------------------------------------------------")
    print()
    table = tables["func", "slow"]
    endpoints = sorted((slack, start, end) for side, check, slack, end, start in table["slack"]
                       if side == "max" and classify(table, check, end, start) == "core_clk register to register")[:5]
    reported = {}
    for item in paths["func", "slow", "max"]:
        reported.setdefault(item["end"], item)
    print("From func mode at the slow corner (times in ns)::")
    print()
    for index, (slack, start, end) in enumerate(endpoints, 1):
        print(f"    {index}. slack {slack:.3f}  {start}  to  {end}")
        item = reported.get(instance_of(end))
        if item is None or abs(item["slack"] - slack) > 1e-4:
            print("       stages: not in the sign-off path report, which keeps five paths per group")
            continue
        launch = next((row for row in item["rows"] if row[0] == start.replace("/Q", "/CLK")), None)
        arrival = next((value for label, _, value in item["labels"] if label == "data arrival time"), None)
        required = next((value for label, _, value in item["labels"] if label == "data required time"), None)
        if launch is None or arrival is None or required is None:
            fail(f"setup path to {item['end']} lacks its launch clock, arrival or required time")
        start_index = item["rows"].index(launch)
        stages = [row for row in item["rows"][start_index + 1:] if row[3] <= arrival + 1e-9]
        cells = [row for row in stages if not row[0].endswith(("/D", "/SCD", "/RESET_B"))]
        slowest = sorted(cells, key=lambda row: -row[2])[:3]
        print(f"       launch clock {launch[3]:.3f}, data {arrival - launch[3]:.3f} through {len(cells)} cells,"
              f" arrival {arrival:.3f}, required {required:.3f}")
        print("       slowest: " + ", ".join(f"{row[0]} ({row[1]}) {row[2]:.3f}" for row in slowest))
    print()
    for mode in MODES:
        if "other" in setup[mode]:
            _, count, start, end, _ = setup[mode]["other"]
            print(f"Note that {count} endpoints in {mode} mode fall in no group, for example {start} to {end}.")
    progress("done")


if __name__ == "__main__":
    main()
