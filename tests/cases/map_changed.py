# ============================================================================
# map_changed.py : a generated map with one table figure changed
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    print("usage: python3 tests/cases/map_changed.py MAP CHANGED_MAP ROW_PATTERN")
    sys.exit(2)
source, target, pattern = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])

# The last digit of the row's last figure moves by one
lines = open(source).read().split("\n")
for number, line in enumerate(lines):
    match = re.search(r"(\d)(\D*)$", line) if pattern.search(line) else None
    if match:
        digit = str((int(match.group(1)) + 1) % 10)
        lines[number] = line[:match.start(1)] + digit + match.group(2)
        break
else:
    print(f"no row of {source} matches {sys.argv[3]}")
    sys.exit(1)
open(target, "w").write("\n".join(lines))
print(number + 1)
