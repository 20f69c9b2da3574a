#!/usr/bin/env python3
# =============================================================================
# release_rtl.py : a level's RTL with a release's changed files
# =============================================================================

"""Writes a copy of a level's RTL list in which every file that differs from
the release is taken from the release, so that a testbench can be run on the
design as that release had it. A level that patches a file (the copies of
revisions 2 to 4) gets its own change of the file applied again to the
release's version. The new file list is printed on one line.

Usage: release_rtl.py RELEASE OUT_DIR FILE..."""

import pathlib
import re
import subprocess
import sys

if len(sys.argv) < 4:
    sys.exit(__doc__.splitlines()[-1])
release, out_dir, files = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]

if subprocess.run(["git", "cat-file", "-e", release + "^{commit}"], capture_output=True).returncode:
    sys.exit(f"release_rtl: {release} is no commit of this repository")

names = []
taken = []
for name in files:
    # A patched copy keeps the repository's path below its own folder
    match = re.search(r"(?:^|/)(rtl/.+)$", name)
    committed = pathlib.Path(match.group(1)) if match else None
    if committed is None or not committed.is_file():
        names.append(name)
        continue
    shown = subprocess.run(["git", "show", f"{release}:{committed}"], capture_output=True)
    if shown.returncode:
        names.append(name)
        continue
    present = committed.read_bytes()
    if shown.stdout == present:
        names.append(name)
        continue

    target = out_dir / committed
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_bytes(shown.stdout)
    if pathlib.Path(name).read_bytes() != present:
        change = subprocess.run(["diff", "-u", str(committed), name], capture_output=True)
        applied = subprocess.run(["patch", "-s", "--no-backup-if-mismatch", str(target)],
                                 input=change.stdout, capture_output=True)
        if applied.returncode:
            sys.exit(f"release_rtl: the level's change of {committed} does not apply to {release}:\n"
                     + applied.stdout.decode() + applied.stderr.decode())
    names.append(str(target))
    taken.append(str(committed))

if not taken:
    sys.exit(f"release_rtl: no file of the list differs from {release}")
print(f"release_rtl: {len(taken)} files from {release}: {' '.join(taken)}", file=sys.stderr)
print(" ".join(names))
