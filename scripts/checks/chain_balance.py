# ============================================================================
# chain_balance.py : scan chain lengths within 2% of the longest
# ============================================================================

import re
import sys

LIMIT_PCT = 2.0

if len(sys.argv) != 2:
    print("usage: python3 scripts/checks/chain_balance.py CHAIN_REPORT")
    sys.exit(2)


def fail(reason):
    print(f"CHECK chain_balance FAIL {reason} (limit {LIMIT_PCT}% below the longest)")
    sys.exit(1)


# Lane rows: chain, length, first flop, last flop, lockup latch. Top rows:
# chain, length, lane segment with its length, top flops, first and last top
# flop, lockup latches; the length must be the sum of the two segments.
top_row = re.compile(r"^\s*(\d+)\s+(\d+)\s+\S+:\d+\s+\((\d+)\)\s+(\d+)\s+\S+\s+\S+(\s+\S+)+\s*$")
try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    fail(f"no chain report: {error}")
lengths = {}
for number, line in enumerate(lines, 1):
    if not line.strip() or (number == 1 and line.split()[:2] == ["chain", "length"]):
        continue
    if re.match(r"^unscanned flops \(\d+\):$", line.strip()):
        print(line.strip().rstrip(":") + " listed after the chains, not counted")
        break
    match = re.match(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
    segments = top_row.match(line)
    if segments:
        match = segments
        if int(segments.group(3)) + int(segments.group(4)) != int(segments.group(2)):
            fail(f"line {number}: length {segments.group(2)} is not the lane and top segments added")
    if not match:
        fail(f"line {number} of {sys.argv[1]} is not a chain row: {line.strip()[:60]}")
    chain, length = int(match.group(1)), int(match.group(2))
    if chain in lengths:
        fail(f"chain {chain} is listed twice")
    lengths[chain] = length
if not lengths:
    fail(f"no chain in {sys.argv[1]}")
if sorted(lengths) != list(range(len(lengths))):
    fail(f"chains are not numbered 0 to {len(lengths) - 1}")

# Shortest against longest
longest = max(lengths.values())
shortest_chain = min(lengths, key=lengths.get)
shortest = lengths[shortest_chain]
spread = 100.0 * (longest - shortest) / longest if longest else 100.0
for chain, length in sorted(lengths.items()):
    short = 100.0 * (longest - length) / longest if longest else 100.0
    if short > LIMIT_PCT:
        print(f"chain {chain}: {length} flops, {short:.2f}% below the longest")
verdict = "PASS" if spread <= LIMIT_PCT else "FAIL"
print(f"CHECK chain_balance {verdict} {len(lengths)} chains, {shortest} to {longest} flops, "
      f"chain {shortest_chain} {spread:.2f}% below the longest (limit {LIMIT_PCT}%)")
sys.exit(0 if verdict == "PASS" else 1)
