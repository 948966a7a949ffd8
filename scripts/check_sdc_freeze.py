#!/usr/bin/env python3
"""Compares a level's SDC files with the sums frozen for them, in sha256sum format."""
import hashlib
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: check_sdc_freeze.py REFERENCE FOLDER")
reference, folder = Path(sys.argv[1]), Path(sys.argv[2])
failures = []

# frozen sums
frozen = {}
line_form = re.compile(r"([0-9a-f]{64}) [ *]([^/\s]+\.sdc)")
try:
    lines = reference.read_text().splitlines()
except OSError as error:
    lines = None
    failures.append(f"cannot read {reference} ({error.strerror}), write it with make freeze-sdc")
for number, line in enumerate(lines or [], 1):
    match = line_form.fullmatch(line)
    if not match:
        failures.append(f"unparsed line {number} in {reference}: {line!r}")
    elif match[2] in frozen:
        failures.append(f"{match[2]} is listed twice in {reference}")
    else:
        frozen[match[2]] = match[1]
if lines == []:
    failures.append(f"{reference} is empty")

# present files
present = {path.name: hashlib.sha256(path.read_bytes()).hexdigest() for path in folder.glob("*.sdc")}
if not present:
    failures.append(f"no SDC file in {folder}")

# A reference that did not read whole is compared with nothing, to avoid a list of false findings.
if not failures:
    for name, digest in sorted(frozen.items()):
        if name not in present:
            failures.append(f"{folder / name} is missing")
        elif present[name] != digest:
            failures.append(f"{folder / name} changed since it was frozen")
    for name in sorted(present.keys() - frozen.keys()):
        failures.append(f"{folder / name} was added since the set was frozen")

for failure in failures:
    print(f"FAIL sdc-freeze: {failure}")
if failures:
    sys.exit(1)
print(f"sdc-freeze: passed, {' '.join(sorted(present))} in {folder} as in {reference}")
