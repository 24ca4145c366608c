# ============================================================================
# compare.py : a committed map against a fresh run of its generator
# ============================================================================

import difflib
import os
import sys

if len(sys.argv) != 3:
    print("usage: python3 scripts/maps/compare.py COMMITTED FRESH")
    sys.exit(2)
committed, fresh = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"MAP CHECK FAILED: {message}")
    sys.exit(1)


for path in (committed, fresh):
    if not os.path.isfile(path):
        fail(f"no file {path}")
old = open(committed).read().splitlines()
new = open(fresh).read().splitlines()
if old == new:
    print(f"MAP CHECK PASSED: {committed} equals a fresh run ({len(new)} lines)")
    sys.exit(0)

first = next((number for number, (a, b) in enumerate(zip(old, new), 1) if a != b), min(len(old), len(new)) + 1)
print(f"MAP CHECK FAILED: {committed} differs from {fresh} at line {first}")
shown = 0
for line in difflib.unified_diff(old, new, committed, fresh, n=1, lineterm=""):
    print(line)
    shown += 1
    if shown == 12:
        print("...")
        break
sys.exit(1)
