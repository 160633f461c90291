"""Signal pins of the partition's abstract, made reachable by the top's router."""

# write_abstract_lef -bloat_occupied_layers covers every occupied layer with
# one rectangle, pins included. Each signal pin is cut out of it here, bloated
# by three pitches of its layer. Later OpenROAD versions cut one pitch, which
# still left the router without an access point here, since the layer's
# end-of-line keep-out reaches further.
#
# The abstract offers each pin as a strip of its layer's wire width along the
# pin's centre. The floorplan draws the pins at that width already, so this
# only guards against a wider drawn pin, which the router can't join without
# a non-rectangular shape (DRT-0073).

import argparse
import re
import sys

PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
WIDTH = {"M2": 0.018, "M4": 0.024, "M6": 0.032}
HOLE_PITCHES = 3


def fail(message):
    print(f"abstract_pins: {message}", file=sys.stderr)
    sys.exit(1)


def subtract(outer, holes):
    """Rectangles covering outer minus the union of holes."""
    x0, y0, x1, y1 = outer
    xs = sorted({x0, x1} | {h[0] for h in holes if x0 < h[0] < x1} | {h[2] for h in holes if x0 < h[2] < x1})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        cuts = sorted((h[1], h[3]) for h in holes if h[0] < right and h[2] > left)
        free = []
        bottom = y0
        for low, high in cuts:
            if low > bottom:
                free.append((bottom, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        slabs.append((left, right, [band for band in free if band[1] > band[0]]))
    merged = []
    for left, right, bands in slabs:
        if merged and merged[-1][2] == bands and merged[-1][1] == left:
            merged[-1] = (merged[-1][0], right, bands)
        else:
            merged.append((left, right, bands))
    return [(left, low, right, high) for left, right, bands in merged for low, high in bands]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()
    text = open(args.lef_in).read()

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if not pins:
        fail("no signal pins found")

    # Pins narrowed to a wire's width, along horizontal layers
    def narrow(match):
        body = match.group(0)
        if re.search(r"USE (POWER|GROUND)", body):
            return body
        layer = None
        lines = []
        for line in body.splitlines(keepends=True):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer not in WIDTH:
                    fail(f"pin on {layer}, which has no wire width here")
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                middle = (y0 + y1) / 2
                half = WIDTH[layer] / 2
                line = f"        RECT  {x0:.3f} {middle - half:.3f} {x1:.3f} {middle + half:.3f} ;\n"
            lines.append(line)
        return "".join(lines)

    text = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", narrow, text, flags=re.S | re.M)

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        fail("no OBS section")
    lines = ["  OBS"]
    cut = 0
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
        elif words[:1] == ["RECT"] and layer in pins:
            outer = tuple(float(value) for value in words[1:5])
            if layer not in PITCH:
                fail(f"no pitch for pin layer {layer}")
            bloat = HOLE_PITCHES * PITCH[layer]
            holes = [(r[0] - bloat, r[1] - bloat, r[2] + bloat, r[3] + bloat) for r in pins[layer]]
            for rect in subtract(outer, holes):
                lines.append("     RECT  " + " ".join(f"{value:.3f}" for value in rect) + " ;")
            cut += len(pins[layer])
        else:
            lines.append(line)
    lines.append("  END")
    if cut != sum(len(rects) for rects in pins.values()):
        fail(f"cut {cut} of {sum(len(rects) for rects in pins.values())} pin shapes out of the obstructions")
    out = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]
    with open(args.lef_out, "w") as handle:
        handle.write(out)
    print(f"abstract_pins: {cut} pin shapes narrowed and cut out of the obstructions on {', '.join(sorted(pins))}")


if __name__ == "__main__":
    main()
