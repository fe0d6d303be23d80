#!/usr/bin/env python3
# Rewrites a stage's stamp (stamp.py STAMP FILE... -- NAME=VALUE...) only
# when the content of its inputs or settings changes
import hashlib
import sys

target = sys.argv[1]
split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
digest = hashlib.sha256()
for name in sys.argv[2:split]:
    digest.update(name.encode() + b"\0")
    with open(name, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
for item in sys.argv[split + 1:]:
    digest.update(item.encode() + b"\0")
line = digest.hexdigest() + "\n"

try:
    with open(target) as handle:
        unchanged = handle.read() == line
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(target, "w") as handle:
        handle.write(line)
