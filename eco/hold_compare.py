#!/usr/bin/env python3
# =============================================================================
# hold_compare.py : repair-stage hold slack against the sign-off's
# =============================================================================

"""Compare each endpoint's hold slack at one corner, as hold_slacks.tcl
writes it, with the sign-off's timing facts of the same layout (sta.tsv of
each mode at that corner). Usage:

    hold_compare.py STAGE_TSV CORNER SIGNOFF_TSV [SIGNOFF_TSV ...]

An endpoint's sign-off slack is its least over the modes given. The
difference is the stage's slack less the sign-off's, so a positive value is
optimism of the stage."""

import sys


def stage_slacks(path, corner):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            if fields[0] == corner:
                slacks[fields[2]] = float(fields[1])
    if not slacks:
        sys.exit(f"FAIL {path}: no slack at corner {corner}")
    return slacks


def signoff_slacks(paths):
    slacks = {}
    for path in paths:
        found = 0
        with open(path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) < 6:
                    sys.exit(f"FAIL {path}: short slack line")
                pin, slack = fields[5], float(fields[4])
                slacks[pin] = min(slack, slacks.get(pin, slack))
                found += 1
        if not found:
            sys.exit(f"FAIL {path}: no hold slack")
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def kind(pin):
    if "/" not in pin:
        return "port"
    if "u_macro/" in pin:
        return "SRAM input"
    if pin.endswith("/SCD"):
        return "scan input"
    return "register input"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    stage = stage_slacks(sys.argv[1], sys.argv[2])
    signoff = signoff_slacks(sys.argv[3:])

    missing = [pin for pin in stage if pin not in signoff]
    if missing:
        sys.exit(f"FAIL {len(missing)} endpoints of the stage lack a sign-off slack, such as {missing[0]}")
    differences = sorted(stage[pin] - signoff[pin] for pin in stage)

    print(f"Hold slack at corner {sys.argv[2]}, stage less sign-off, ns, over {len(differences)} endpoints")
    print(f"  least {differences[0]:+.4f}  1%  {percentile(differences, 0.01):+.4f}  "
          f"median {percentile(differences, 0.5):+.4f}  99% {percentile(differences, 0.99):+.4f}  "
          f"most {differences[-1]:+.4f}")
    print()
    print(f"{'Endpoints':<16} {'under (ns)':>10} {'count':>7} {'least':>9} {'most':>9}")
    for bound in (0.2, 0.3, 0.5, None):
        groups = {}
        for pin in stage:
            if bound is None or signoff[pin] < bound:
                groups.setdefault(kind(pin), []).append(stage[pin] - signoff[pin])
        for name in sorted(groups):
            values = groups[name]
            print(f"{name:<16} {'any' if bound is None else bound:>10} {len(values):>7} "
                  f"{min(values):>+9.4f} {max(values):>+9.4f}")
    worst_stage = min(stage, key=stage.get)
    worst_signoff = min(signoff, key=signoff.get)
    print()
    print(f"worst stage    {stage[worst_stage]:+.4f} {worst_stage}")
    print(f"worst sign-off {signoff[worst_signoff]:+.4f} {worst_signoff}")


if __name__ == "__main__":
    main()
