#!/usr/bin/env python3
# =============================================================================
# setup_groups.py : least setup margin of each group and corner
# =============================================================================

"""Read the sign-off's timing facts of the functional mode (timing/func/
CORNER/sta.tsv under the folder given) and print the least setup slack of
each group at each corner: the read-back station, the rest of clk_core, the
clk_sample domain, spi_sclk and the three output windows. Usage:

    setup_groups.py SIGNOFF_TIMING_DIR [SIGNOFF_TIMING_DIR ...]

With several folders, one column a folder."""

import os
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
WINDOWS = (("DAC A window", "dac_a_"), ("DAC B window", "dac_b_"), ("pattern window", "pat_"))
GROUPS = ("read-back station", "clk_core, other", "clk_sample", "spi_sclk") + tuple(name for name, _ in WINDOWS)


def group_of(pin, clocks):
    if "/" not in pin:
        for name, prefix in WINDOWS:
            if pin.startswith(prefix):
                return name
        return None
    if ".read_station[" in pin:
        return "read-back station"
    instance = pin.rsplit("/", 1)[0]
    clock = clocks.get(instance)
    if clock == "clk_core":
        return "clk_core, other"
    if clock in ("clk_sample", "spi_sclk"):
        return clock
    return None


def least_slacks(path):
    clocks, ends = {}, []
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 3:
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
                ends.append((fields[5], float(fields[4])))
    if not ends:
        sys.exit(f"FAIL {path}: no setup slack")
    least = {}
    for pin, slack in ends:
        group = group_of(pin, clocks)
        if group is not None and slack < least.get(group, float("inf")):
            least[group] = slack
    missing = [group for group in GROUPS if group not in least]
    if missing:
        sys.exit(f"FAIL {path}: no endpoint of {', '.join(missing)}")
    return least


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folders = sys.argv[1:]
    table = {}
    for folder in folders:
        for corner in CORNERS:
            path = os.path.join(folder, "func", corner, "sta.tsv")
            if not os.path.isfile(path):
                sys.exit(f"FAIL no timing facts {path}")
            table[folder, corner] = least_slacks(path)
    print(f"{'Group':<20} {'Corner':<16}" + "".join(f" {os.path.basename(os.path.dirname(f.rstrip('/'))):>22}" for f in folders))
    for group in GROUPS:
        for corner in CORNERS:
            print(f"{group:<20} {corner:<16}" + "".join(f" {table[f, corner][group]:>+22.3f}" for f in folders))


if __name__ == "__main__":
    main()
