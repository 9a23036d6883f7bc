#!/usr/bin/env python3
# Port budget sheet from a sign-off run

import argparse
import json
import re
import sys
from pathlib import Path

CORNER_ORDER = ("slow", "typ", "fast")

DOWNLINK = r"dl_data\[\d\]|dl_frame"
UPLINK = r"ul_data\[\d\]|ul_frame"

# Each budget: title, mode, ports, check, edge, specified value, and how the SDC states it.
# An input budget reads the slack rows that start at the port, an output budget those that end there.
# "accepts" means the chip takes more than the requirement (measured = requirement + slack);
# "needs" means the chip uses less of it (measured = requirement - slack).
BUDGETS = [
    ("Downlink setup, rising dl_clk edge", "func", DOWNLINK, "max", "rise", 4.5, "input max", "accepts"),
    ("Downlink setup, falling dl_clk edge", "func", DOWNLINK, "max", "fall", 4.5, "input max", "accepts"),
    ("Downlink hold, rising dl_clk edge", "func", DOWNLINK, "min", "rise", 1.0, "input min", "needs"),
    ("Downlink hold, falling dl_clk edge", "func", DOWNLINK, "min", "fall", 1.0, "input min", "needs"),
    ("Uplink change after a ul_clk edge", "func", UPLINK, "max", "", 1.0, "output -max", "needs"),
    ("Uplink change before a ul_clk edge", "func", UPLINK, "min", "", 1.0, "output min", "needs"),
    ("laser_fire from the core_clk pad", "func", r"laser_fire", "max", "", 12.0, "output period-max", "needs"),
    ("laser_en from the core_clk pad", "func", r"laser_en", "max", "", 12.0, "output period-max", "needs"),
    ("frame_done from the core_clk pad", "func", r"frame_done", "max", "", 12.0, "output period-max", "needs"),
    ("scan_in setup after core_clk", "shift", r"scan_in\[\d\]", "max", "", 12.0, "input max", "accepts"),
    ("scan_in hold after core_clk", "shift", r"scan_in\[\d\]", "min", "", 2.0, "input min", "needs"),
    ("scan_out latest after core_clk", "shift", r"scan_out\[\d\]", "max", "", 12.0, "output period-max", "needs"),
    ("scan_out earliest after core_clk", "shift", r"scan_out\[\d\]", "min", "", 2.0, "output -min", "accepts"),
]

# The link receiver captures each dl_clk edge in its own flop, named for that edge
CAPTURE_EDGE = {"rise": "rise_q", "fall": "fall_q"}


class SheetError(Exception):
    pass


def corner_key(name):
    for index, prefix in enumerate(CORNER_ORDER):
        if name.startswith(prefix):
            return index
    raise SheetError(f"corner {name} is none of {CORNER_ORDER}")


def read_table(path):
    """Return the slack rows and the constraint rows of one sta.tsv."""
    if not path.is_file():
        raise SheetError(f"{path} is missing")
    slacks = []
    constraints = []
    clocks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7:
            slacks.append({"check": fields[1], "type": fields[2], "slack": float(fields[4]),
                           "end": fields[5], "start": fields[6]})
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            constraints.append(fields[1:])
        elif fields[0] == "sdc" and fields[1] == "create_clock":
            clocks[fields[3]] = float(fields[5])
    if not slacks:
        raise SheetError(f"{path} holds no slack rows")
    return slacks, constraints, clocks


def port_delays(constraints, ports, kind, bound):
    """Collect the delays of one kind (input or output) and bound (min or max) on the given ports."""
    values = set()
    for fields in constraints:
        if fields[0] != f"set_{kind}_delay" or f"-{bound}" not in fields:
            continue
        port = fields[-1].removeprefix("ports:")
        if re.fullmatch(ports, port):
            values.add(float(fields[1]))
    return values


def requirement(budget, constraints, clocks):
    title, _, ports, _, _, specified, source, _ = budget
    kind, rule = source.split()
    bound = rule.lstrip("-").removeprefix("period-")
    values = port_delays(constraints, ports, kind, bound)
    if len(values) != 1:
        raise SheetError(f"{title}: the constraints give {sorted(values) or 'no'} {kind} delays at -{bound}")
    value = values.pop()
    if rule.startswith("period-"):
        value = clocks["core_clk"] - value
    elif rule.startswith("-"):
        value = -value
    if abs(value - specified) > 1e-6:
        raise SheetError(f"{title}: the constraints give {value:.3f} ns, the specification {specified} ns")
    return value


def worst(budget, slacks):
    title, _, ports, check, edge, _, source, _ = budget
    kind = source.split()[0]
    rows = []
    for row in slacks:
        if row["check"] != check:
            continue
        port = row["start"] if kind == "input" else row["end"]
        if not re.fullmatch(ports, port):
            continue
        if kind == "input" and row["type"] not in ("setup", "hold"):
            continue
        if kind == "output" and not row["type"].startswith("output"):
            continue
        if edge:
            edges = [name for name, marker in CAPTURE_EDGE.items() if marker in row["end"]]
            if len(edges) != 1:
                raise SheetError(f"{title}: cannot tell the capture edge of {row['end']}")
            if edges[0] != edge:
                continue
        rows.append(row)
    if not rows:
        raise SheetError(f"{title}: no slack row times these ports")
    return min(rows, key=lambda row: row["slack"])


def path_edge(report, port):
    """Find the capture edge of the first reported path that ends at a port."""
    if not report.is_file():
        raise SheetError(f"{report} is missing")
    lines = report.read_text().splitlines()
    ends = [index for index, line in enumerate(lines) if line.startswith(f"Endpoint: {port} ")]
    if not ends:
        return None
    arrivals = [index for index in range(ends[0], len(lines)) if "data arrival time" in lines[index]]
    for line in lines[arrivals[0] + 1:] if arrivals else []:
        match = re.search(r"clock \S+ \((rise|fall) edge\)", line)
        if match:
            return {"rise": "rising", "fall": "falling"}[match[1]]
    return None


def reported_slack(summary, name):
    for item in summary["checks"].get("slack", {}).get("items", []):
        if item["name"] == name:
            match = re.match(r"(-?[\d.]+) ns", item["text"])
            if match:
                return float(match[1])
    raise SheetError(f"report.json has no figure for slack item {name}")


def main():
    parser = argparse.ArgumentParser(description="Write the port budget sheet from a sign-off output folder.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("run", help="name of the run, such as 'run 16'")
    parser.add_argument("--output", type=Path, default=Path("doc/budget_sheet.rst"))
    arguments = parser.parse_args()

    try:
        # Read the run's summary
        summary_path = arguments.folder / "report.json"
        if not summary_path.is_file():
            raise SheetError(f"{summary_path} is missing")
        summary = json.loads(summary_path.read_text())
        print(f"Budgets: {arguments.run} is {summary.get('name')} with verdict {summary.get('verdict')}")

        rows = []
        for mode in ("func", "shift"):
            mode_folder = arguments.folder / "timing" / mode
            corners = sorted((path.name for path in mode_folder.glob("*") if path.is_dir()), key=corner_key)
            if [corner_key(corner) for corner in corners] != [0, 1, 2]:
                raise SheetError(f"{mode_folder} holds corners {corners}, not one each of {CORNER_ORDER}")
            for corner in corners:
                folder = mode_folder / corner
                slacks, constraints, clocks = read_table(folder / "sta.tsv")
                print(f"Budgets: {mode} {corner}: {len(slacks)} slack rows")

                # Hold the table to the run's own worst output figures
                for check, name in (("max", "output_setup"), ("min", "output_hold")):
                    outputs = [row["slack"] for row in slacks if row["check"] == check and row["type"].startswith("output")]
                    expected = reported_slack(summary, f"{name}/{mode}/{corner}")
                    if not outputs or abs(min(outputs) - expected) > 1e-3:
                        raise SheetError(f"{folder}: worst {name} {min(outputs, default=None)} differs from report.json's {expected}")

                for budget in BUDGETS:
                    title, budget_mode, _, check, edge, _, _, sense = budget
                    if budget_mode != mode:
                        continue
                    required = requirement(budget, constraints, clocks)
                    row = worst(budget, slacks)
                    measured = required + row["slack"] if sense == "accepts" else required - row["slack"]
                    port = row["start"] if budget[6].startswith("input") else row["end"]
                    where = f"``{port}``"
                    if not edge and port.startswith("ul_"):
                        report_edge = path_edge(folder / ("setup.rpt" if check == "max" else "hold.rpt"), port)
                        where += f" at the {report_edge} edge" if report_edge else ", edge not in the reports"
                    rows.append((title, mode, corner, required, sense, measured, row["slack"], where))
        print(f"Budgets: {len(rows)} figures read")
    except SheetError as error:
        print(f"FAIL: {error}")
        return 1

    # Write the sheet
    lines = [
        "========================",
        "Wisenta-TDC budget sheet",
        "========================",
        "",
        f"This sheet is generated by ``checks/budget_sheet.py`` from the sign-off output of {arguments.run}",
        f"(verdict {summary.get('verdict')}). Do not edit it by hand. Run the script again on a later run's output instead.",
        "",
        "Each row gives a port budget of the specification at one corner, the figure measured on the routed",
        "layout with extracted parasitics and 5% on-chip variation, and the worst slack against the budget.",
        "For a budget that the chip must not exceed, the measured figure is the requirement less the slack.",
        "For a budget that the chip must accept, such as the latest downlink arrival, it is the requirement",
        "plus the slack. Because the slack includes the clock uncertainty of the specification, the measured",
        "figure carries that uncertainty as margin. The uplink rows cover both ul_clk edges, and the last",
        "column names the edge of the worst path.",
        "",
        ".. list-table:: Port budgets",
        "   :header-rows: 1",
        "   :widths: 30 8 18 12 12 10 28",
        "",
        "   * - Budget",
        "     - Mode",
        "     - Corner",
        "     - Requirement (ns)",
        "     - Measured (ns)",
        "     - Worst slack (ns)",
        "     - Worst port",
    ]
    for title, mode, corner, required, sense, measured, slack, where in rows:
        limit = "at least" if sense == "accepts" else "at most"
        lines += [
            f"   * - {title}",
            f"     - {mode}",
            f"     - {corner}",
            f"     - {limit} {required:.2f}",
            f"     - {measured:.3f}",
            f"     - {slack:.3f}",
            f"     - {where}",
        ]
    arguments.output.write_text("\n".join(lines) + "\n")
    failing = [row for row in rows if row[6] < 0]
    print(f"Budgets: wrote {arguments.output} with {len(rows)} rows")
    if failing:
        print(f"FAIL: {len(failing)} budgets have negative slack")
        return 1
    print("PASS: every port budget is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
