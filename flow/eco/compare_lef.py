"""Pins and outline of the ECO's partition abstract against the released one."""

import argparse
import re
import sys


def read_abstract(path, macro):
    """Outline and pin shapes of one macro in a LEF file."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if body is None:
        raise ValueError(f"{path} holds no macro {macro}")
    body = body.group(1)
    outline = {key: re.search(rf"^\s*{key}\s+([^;]+);", body, re.M) for key in ("CLASS", "ORIGIN", "SIZE")}
    outline = {key: " ".join(found.group(1).split()) if found else None for key, found in outline.items()}
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text = match.groups()
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:])))
        direction = re.search(r"DIRECTION\s+(\w+)", text)
        use = re.search(r"USE\s+(\w+)", text)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return outline, pins


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--macro", required=True)
args = parser.parse_args()

try:
    released_outline, released_pins = read_abstract(args.released, args.macro)
    eco_outline, eco_pins = read_abstract(args.eco, args.macro)
except (OSError, ValueError) as error:
    print(f"FAIL lef: {error}")
    sys.exit(1)

problems = []
for key, value in released_outline.items():
    if eco_outline[key] != value:
        problems.append(f"{key} {eco_outline[key]}, released {value}")
for name in sorted(set(released_pins) | set(eco_pins)):
    if name not in eco_pins:
        problems.append(f"pin {name} is gone")
    elif name not in released_pins:
        problems.append(f"pin {name} is new")
    elif eco_pins[name] != released_pins[name]:
        problems.append(f"pin {name} differs in direction, use or shapes")
if not released_pins:
    problems.append("the released abstract has no pins")

for problem in problems[:20]:
    print(f"FAIL lef: {problem}")
if problems:
    print(f"lef: {len(problems)} differences between {args.eco} and {args.released}")
    sys.exit(1)
print(f"lef: PASS, outline {eco_outline['SIZE']} and {len(eco_pins)} pins as released")
