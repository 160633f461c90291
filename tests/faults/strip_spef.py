"""Copy of a SPEF that keeps its header, name map, ports and first net only, as if an instance had no parasitics."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
args = parser.parse_args()

# The first net stays, because the reader rejects a SPEF without one.
nets = 0
with open(args.spef) as source, open(args.out, "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            nets += 1
            if nets > 1:
                break
        target.write(line)
if nets == 0:
    print(f"strip_spef: no net in {args.spef}")
    sys.exit(1)
print(f"strip_spef: {args.out} holds one net of {args.spef}")
