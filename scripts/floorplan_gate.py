#!/usr/bin/env python3
"""Hold a floorplan check log to signoff/pending: every MISS must be listed."""
import sys
from pathlib import Path

level, log_path, pending_path = sys.argv[1:4]
lines = Path(log_path).read_text(errors="replace").splitlines()
if not any(line.startswith("FLOORPLAN CHECK") for line in lines):
    sys.exit(f"FAIL: {log_path} has no verdict line (crash or time-out)")
pending = set()
if Path(pending_path).exists():
    for line in Path(pending_path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])
misses = [line.split()[1] for line in lines if line.startswith("MISS ")]
failed = 0
for item in misses:
    key = f"floorplan_{level}_{item}"
    if key in pending:
        print(f"OPEN  {key} (listed in {pending_path})")
    else:
        print(f"FAIL  {key}")
        failed += 1
print(f"{len(misses) - failed} listed, {failed} failed")
print("PASS" if failed == 0 else "FAIL")
sys.exit(1 if failed else 0)
