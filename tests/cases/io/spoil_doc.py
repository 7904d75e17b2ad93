#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


# a fault that cannot be planted exits with 2, so that a check expecting the tool's exit 1 does not pass
def stop(message):
    print(message, file=sys.stderr)
    sys.exit(2)


source, target, document, fault, name = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5]
target.mkdir(parents=True, exist_ok=True)
for page in ("interface.rst", "sdram.rst", "link.rst", "video.rst"):
    shutil.copy(source / page, target / page)

lines = (target / document).read_text().splitlines()
rows = [index for index, line in enumerate(lines) if re.match(rf"{re.escape(name)}\s\s", line)]
if len(rows) != 1:
    stop(f"spoil_doc: {len(rows)} table rows of {name} in {document}")
line = lines[rows[0]]
start = len(name)
if fault == "figure":
    # half a nanosecond on the first number of the value, in the same width
    match = re.compile(r"\d+\.\d+").search(line, start)
    number = match.group()
    shifted = f"{float(number) + 0.5:.{len(number.partition('.')[2])}f}"
    line = line[:match.start()] + shifted + line[match.end():]
elif fault == "arithmetic":
    position = line.index(" - ", start)
    line = line[:position] + " + " + line[position + 3:]
elif fault == "unparsed":
    match = re.compile(r"\d+\.\d+").search(line, start)
    line = line[:match.start()] + "n" * len(match.group()) + line[match.end():]
else:
    stop(f"spoil_doc: unknown fault {fault}")
lines[rows[0]] = line
(target / document).write_text("\n".join(lines) + "\n")
