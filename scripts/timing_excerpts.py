#!/usr/bin/env python3
# =============================================================================
# timing_excerpts.py : worst paths and port margins from sign-off reports
# =============================================================================
"""Write the timing excerpts of runs/ from a sign-off run's timing folder.

Usage: timing_excerpts.py SIGNOFF_DIR OUT.rst LABEL

Fails when a report, a path group or a port interface is missing, or when a
path block cannot be read.
"""

import json
import re
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
CLOCKS = ["clk_core", "clk_sample", "dac_a_clk", "dac_b_clk", "pat_clk", "spi_sclk"]

# Port interfaces and their windows, as the limits give them
INTERFACES = [
    ("DAC A", r"^dac_a_(data\[\d+\]|marker)$", "output", "valid 4.0 ns before to 1.0 ns after dac_a_clk"),
    ("DAC B", r"^dac_b_(data\[\d+\]|marker)$", "output", "valid 4.0 ns before to 1.0 ns after dac_b_clk"),
    ("Pattern", r"^pat_data\[\d+\]$", "output", "valid 4.5 ns before to 1.0 ns after pat_clk"),
    ("SPI input", r"^(spi_mosi|spi_cs_n)$", "input", "input delay 20 ns from spi_sclk"),
    ("SPI output", r"^spi_miso$", "output", "output delay 22 ns to spi_sclk"),
]


def fail(message):
    print(f"FAIL timing_excerpts: {message}")
    sys.exit(1)


def read_paths(report):
    """Each path block of an OpenSTA report as a dict."""
    if not report.is_file():
        fail(f"missing report {report}")
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
        if not (start and end and group and slack and arrival):
            fail(f"unreadable path block in {report}: {block[:120]!r}")
        cells = re.findall(r"\(([a-zA-Z0-9_]+)\)\s*$", block, re.M)
        paths.append({
            "group": group.group(1).strip(),
            "start": start.group(1),
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "arrival": float(arrival.group(1)),
            "stages": len(cells),
        })
    if not paths:
        fail(f"no path in {report}")
    return paths


def read_slacks(tsv):
    """Slack rows of the sign-off's timing facts: (kind, check, slack, end, start)."""
    if not tsv.is_file():
        fail(f"missing {tsv}")
    rows = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"short slack row in {tsv}: {line!r}")
        rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        fail(f"no slack rows in {tsv}")
    return rows


def short(name, width=58):
    name = name.replace("$_DFF_PN0_", "").replace("$_DFFE_PN0P_", "").replace("$_DFFE_PP_", "")
    name = name.replace("$_DFF_P_", "").replace("$_SDFF_PP0_", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def worst_by_group(paths, groups, count):
    rows = []
    for group in groups:
        members = sorted((p for p in paths if p["group"] == group), key=lambda p: p["slack"])
        if not members:
            fail(f"no path of group {group}")
        for path in members[:count]:
            rows.append((group, short(path["start"]), short(path["end"]),
                         f"{path['arrival']:.3f}", f"{path['slack']:+.3f}"))
    return rows


def port_margins(slacks, corner):
    rows = []
    for name, pattern, direction, window in INTERFACES:
        matcher = re.compile(pattern)
        if direction == "output":
            setup = [s for kind, check, s, end, start in slacks if check == "output setup" and matcher.match(end)]
            hold = [s for kind, check, s, end, start in slacks if check == "output hold" and matcher.match(end)]
        else:
            setup = [s for kind, check, s, end, start in slacks if check == "setup" and matcher.match(start)]
            hold = [s for kind, check, s, end, start in slacks if check == "hold" and matcher.match(start)]
        if not setup or not hold:
            fail(f"no setup or hold slack for {name} at {corner}")
        rows.append((name, corner.split("_")[0], window, f"{min(setup):+.3f}", f"{min(hold):+.3f}"))
    return rows


def main():
    args = sys.argv[1:]
    committed = None
    if len(args) == 5 and args[3] == "--compare":
        committed = Path(args[4])
        args = args[:3]
    if len(args) != 3:
        fail("usage: timing_excerpts.py SIGNOFF_DIR OUT.rst LABEL [--compare COMMITTED.rst]")
    signoff = Path(args[0])
    out = Path(args[1])
    label = args[2]
    timing = signoff / "timing"

    report = signoff / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    figures = json.loads(report.read_text()).get("figures", {})

    func_setup = read_paths(timing / "func" / SLOW / "setup.rpt")
    func_hold = read_paths(timing / "func" / FAST / "hold.rpt")
    shift_setup = read_paths(timing / "shift" / SLOW / "setup.rpt")
    shift_hold = read_paths(timing / "shift" / FAST / "hold.rpt")

    groups = [clock for clock in CLOCKS if any(p["group"] == clock for p in func_setup)]
    if len(groups) != len(CLOCKS):
        fail(f"path groups of func at {SLOW}: {groups}, expected {CLOCKS}")

    header = ("Clock", "Startpoint", "Endpoint", "Arrival (ns)", "Slack (ns)")
    lines = [
        ".. Generated by scripts/timing_excerpts.py from the sign-off's timing reports; do not edit.",
        "",
        f"The tables below come from {label}.",
        "",
        f"Worst setup paths of each clock in ``func`` at the slow corner ({SLOW}), three a clock:",
        "",
        table(header, worst_by_group(func_setup, CLOCKS, 3)),
        "",
        f"Worst hold paths of each clock in ``func`` at the fast corner ({FAST}), three a clock:",
        "",
        table(header, worst_by_group(func_hold, CLOCKS, 3)),
        "",
        "Worst paths in ``shift`` (setup at the slow corner, hold at the fast corner):",
        "",
    ]
    shift_rows = []
    for kind, paths in (("setup", shift_setup), ("hold", shift_hold)):
        worst = min(paths, key=lambda p: p["slack"])
        shift_rows.append((kind, worst["group"], short(worst["start"]), short(worst["end"]), f"{worst['slack']:+.3f}"))
    lines += [table(("Check", "Clock", "Startpoint", "Endpoint", "Slack (ns)"), shift_rows), ""]

    margins = []
    for corner in (SLOW, FAST):
        margins += port_margins(read_slacks(timing / "func" / corner / "sta.tsv"), corner)
    lines += [
        "Margin of each port interface against its window in ``func``, with the 10 pF board load:",
        "",
        table(("Interface", "Corner", "Window", "Setup (ns)", "Hold (ns)"), margins),
        "",
    ]

    wanted = ["setup_slack_ns", "hold_slack_ns"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"figures missing in report.json: {missing}")
    lines += [f"Worst setup slack over all modes and corners: {figures['setup_slack_ns']:+.3f} ns; "
              f"worst hold slack: {figures['hold_slack_ns']:+.3f} ns.", ""]

    out.write_text("\n".join(lines))
    print(f"PASS timing_excerpts: {out} from {signoff}")
    if committed is not None:
        compare(lines, committed)


def compare(lines, committed):
    """Compare the excerpts with a committed record, all but the line naming the run"""
    if not committed.is_file():
        fail(f"missing committed excerpts {committed}")
    old = committed.read_text().split("\n")
    new = "\n".join(lines).split("\n")
    if len(old) != len(new) or not old[2].startswith("The tables below come from"):
        fail(f"{committed} has {len(old)} lines and another layout; the run gave {len(new)}")
    differ = [(n + 1, a, b) for n, (a, b) in enumerate(zip(old, new)) if n != 2 and a != b]
    for number, a, b in differ[:10]:
        print(f"  line {number}: committed '{a.strip()}'")
        print(f"  line {number}: this run  '{b.strip()}'")
    if differ:
        fail(f"{len(differ)} lines of {committed} differ from this run's excerpts")
    print(f"PASS timing_excerpts: this run's excerpts equal {committed}, line by line but the run's name")


if __name__ == "__main__":
    main()
