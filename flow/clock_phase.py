import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
PATHS = (("reg_clk", "core_clk"), ("core_clk", "reg_clk"))
CHECKS = ("setup", "hold")

# reg_clk late by t takes t from these paths' slack, early by t from the others
LATE = ((("reg_clk", "core_clk"), "setup"), (("core_clk", "reg_clk"), "hold"))
EARLY = ((("reg_clk", "core_clk"), "hold"), (("core_clk", "reg_clk"), "setup"))

HEADER = re.compile(r"(SS|FF) (database|parasitics) (\S.*)")
PATH = re.compile(r"(SS|FF) (reg_clk|core_clk) to (reg_clk|core_clk) (setup|hold): worst slack (-?\d+\.\d) ps, "
                  r"(-?\d+\.\d) ps on the clocks' own uncertainty, (\d+) endpoints, from (\S+) to (\S+)")


class Unreadable(Exception):
    pass


def read_corner(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such report")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = HEADER.fullmatch(line)
        match = PATH.fullmatch(line)
        if header:
            corner, key, value = header.groups()
        elif match:
            corner, start, end, check, slack, own, count, start_pin, end_pin = match.groups()
            key = ((start, end), check)
            value = {"slack": float(slack), "own": float(own), "endpoints": int(count), "from": start_pin,
                     "to": end_pin}
            if start == end:
                raise Unreadable(f"{path}:{number}: a path from {start} to itself")
            if value["endpoints"] == 0:
                raise Unreadable(f"{path}:{number}: no path from {start} to {end}")
        else:
            raise Unreadable(f"{path}:{number}: can't parse '{line}'")
        if key in found.get(corner, {}):
            raise Unreadable(f"{path}:{number}: a section given twice")
        found.setdefault(corner, {})[key] = value
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} corners, not one")
    corner, sections = next(iter(found.items()))
    wanted = ["database", "parasitics"] + [(pair, check) for pair in PATHS for check in CHECKS]
    missing = [key for key in wanted if key not in sections]
    if missing:
        names = ", ".join(key if isinstance(key, str) else f"{key[0][0]} to {key[0][1]} {key[1]}" for key in missing)
        raise Unreadable(f"{path}: no {names}")
    return corner, sections


def tolerance(path):
    # An inter-clock uncertainty above the clocks' own is kept for the phase error, so its excess is added back.
    return path["slack"] + max(0.0, path["own"] - path["slack"])


def limit(corners, keys):
    entries = [(tolerance(corners[corner][key]), corner, key) for corner in CORNERS for key in keys]
    return min(entries, key=lambda entry: entry[0])


def describe(entry):
    value, corner, ((start, end), check) = entry
    return f"{value:.1f} ps ({corner} {start} to {end} {check})"


def main():
    parser = argparse.ArgumentParser(description="Phase error of reg_clk against core_clk from the crossing paths.")
    parser.add_argument("corners", type=Path, nargs=2, help="the report_clock_phase.tcl reports of SS and FF")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        corners = dict(read_corner(path) for path in args.corners)
        if sorted(corners) != sorted(CORNERS):
            raise Unreadable(f"corners {', '.join(sorted(corners))}, not SS and FF")
        databases = {corners[corner]["database"] for corner in CORNERS}
        if len(databases) != 1:
            raise Unreadable(f"the corners come from different databases: {', '.join(sorted(databases))}")
    except Unreadable as problem:
        print(f"clock_phase: FAIL {problem}")
        return 1

    lines = [f"Written by flow/clock_phase.py from {args.corners[0]} and {args.corners[1]}",
             f"Paths between core_clk and reg_clk on {databases.pop()}", ""]
    for corner in CORNERS:
        lines.append(f"{corner} parasitics {corners[corner]['parasitics']}")
    lines.append("")
    lines.append(f"{'corner':6}  {'paths':20}  {'check':5}  {'endpoints':>9}  {'slack':>7}  {'own only':>8}  "
                 f"{'tolerance':>9}  worst path")
    for corner in CORNERS:
        for pair in PATHS:
            for check in CHECKS:
                path = corners[corner][(pair, check)]
                lines.append(f"{corner:6}  {pair[0] + ' to ' + pair[1]:20}  {check:5}  {path['endpoints']:9d}  "
                             f"{path['slack']:7.1f}  {path['own']:8.1f}  {tolerance(path):9.1f}  "
                             f"{path['from']} to {path['to']}")
    lines.append("")
    lines.append("Slack in ps as constrained, then with the clocks' own uncertainty in place of an inter-clock one.")
    lines.append("")
    late = limit(corners, LATE)
    early = limit(corners, EARLY)
    lines.append(f"reg_clk may arrive late against core_clk by {describe(late)}")
    lines.append(f"reg_clk may arrive early against core_clk by {describe(early)}")
    if min(late[0], early[0]) < 0:
        lines.append("A negative figure is a path between the clocks that fails with the pins in phase.")

    text = "\n".join(lines) + "\n"
    args.report.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
