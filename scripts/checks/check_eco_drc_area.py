"""DRC of the area that the ECO changed, against the release's same area.

Sign-off's drc samples windows of the die, so it need not see the ECO's
cells. This check finds every place where the ECO's GDS differs from the
release's (top-level instances and routing shapes), grows it by a margin,
covers it with tiles, and clips both GDS files to those tiles. The
platform's KLayout deck runs on both clips, and any marker in the ECO's clip
that the release's clip does not have in the same place fails the check.
Clipping cuts shapes at the tile edges in both clips alike, so those markers
cancel.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# Margin around each change, beyond the deck's longest interaction
MARGIN_UM = 1.0
TILE_UM = 2.0
# A change region that the check draws must be found; over this it stops
MAX_TILES = 5000
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
# Bad input: a sliver of M2 well under its minimum width
FAULT_LAYER = (20, 0)
FAULT_BOX_UM = (0.0, 0.0, 0.004, 0.4)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL eco_drc_area: no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def instance_keys(layout, top):
    keys = {}
    for inst in top.each_inst():
        keys[(layout.cell(inst.cell_index).name, str(inst.dcplx_trans))] = inst.bbox()
    return keys


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def top_region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def change_region(release, eco):
    top_r, top_e = release.top_cell(), eco.top_cell()
    inst_r, inst_e = instance_keys(release, top_r), instance_keys(eco, top_e)
    changed = db.Region()
    moved = 0
    for key, box in inst_e.items():
        if key not in inst_r:
            changed.insert(box)
            moved += 1
    for key, box in inst_r.items():
        if key not in inst_e:
            changed.insert(box)
            moved += 1
    shapes = 0
    for key in sorted(layer_keys(release) | layer_keys(eco)):
        diff = top_region(release, top_r, key) ^ top_region(eco, top_e, key)
        shapes += diff.count()
        changed += diff
    return changed, moved, shapes


def tiles_over(region, dbu):
    tile = int(round(TILE_UM / dbu))
    grown = region.sized(int(round(MARGIN_UM / dbu))).merged()
    box = grown.bbox()
    tiles = []
    for x in range(box.left - box.left % tile, box.right, tile):
        for y in range(box.bottom - box.bottom % tile, box.top, tile):
            t = db.Box(x, y, x + tile, y + tile)
            if not (grown & db.Region(t)).is_empty():
                tiles.append(t)
    return grown, tiles


def write_clip(layout, tiles, path):
    top = layout.top_cell()
    clips = layout.multi_clip(top.cell_index(), tiles)
    area = layout.create_cell(top.name + "_eco_area")
    for index in clips:
        area.insert(db.CellInstArray(index, db.Trans()))
    # Flat, so that every marker stands in the die's coordinates
    area.flatten(True)
    options = db.SaveLayoutOptions()
    options.add_cell(area.cell_index())
    layout.write(path, options)
    return area.name


def start_deck(deck, gds, report, log):
    cmd = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    return subprocess.Popen(cmd, stdout=open(log, "w"), stderr=subprocess.STDOUT)


def end_deck(run, gds, report, log):
    status = run.wait()
    if status != 0 or not os.path.isfile(report):
        sys.exit(f"FAIL eco_drc_area: the deck stopped on {gds} (exit {status}), see {log}")


def rule_name(category):
    """The rule's name. The platform's deck writes two of them wrongly: M1.S.2
    under a blank name with the rule in its description, and LIG.LISD.S.7 as
    its name twice with the description joined on."""
    name = category.name().strip()
    if not name:
        name = category.description.split(" :")[0].strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not name:
        sys.exit("FAIL eco_drc_area: a marker category without a rule name")
    return name


def markers(report):
    database = rdb.ReportDatabase("")
    database.load(report)
    found = {}
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        numbers = [float(n) for v in item.each_value() for n in NUMBER.findall(str(v))]
        if len(numbers) < 4 or len(numbers) % 2:
            sys.exit(f"FAIL eco_drc_area: unread marker of {rule} in {report}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.setdefault(rule, []).append(f"({min(xs):.3f},{min(ys):.3f};{max(xs):.3f},{max(ys):.3f})")
    return found


def unjudged_rules(folder):
    """Rules whose markers sign-off's drc run of the same GDS lists without judging them."""
    report = os.path.join(folder, "report.json")
    places = os.path.join(folder, "drc", "violations.txt")
    if not (os.path.isfile(report) and os.path.isfile(places)):
        sys.exit(f"FAIL eco_drc_area: no sign-off drc report under {folder}")
    with open(report) as f:
        data = json.load(f)
    checks = data.get("checks")
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if not drc or drc.get("status") != "pass":
        sys.exit(f"FAIL eco_drc_area: sign-off's drc in {report} did not pass")
    judged = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if judged != 0:
        sys.exit(f"FAIL eco_drc_area: sign-off's drc in {report} has {judged} judged markers")
    rules = set()
    with open(places) as f:
        for line in f:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL eco_drc_area: unread line in {places}: {line.strip()}")
            rules.add(fields[0])
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="the release's GDS")
    parser.add_argument("--eco", required=True, help="the ECO's GDS")
    parser.add_argument("--deck", required=True, help="the platform's KLayout deck")
    parser.add_argument("--signoff", required=True,
                        help="sign-off's run folder of the same ECO GDS, whose drc lists the unjudged rules")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true",
                        help="bad input: a sliver of M2 in the ECO's first changed tile")
    args = parser.parse_args()
    # The deck reads paths from the GDS's folder
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    unjudged = unjudged_rules(args.signoff)
    release, eco = load(args.release), load(args.eco)
    if release.top_cell().name != eco.top_cell().name:
        sys.exit("FAIL eco_drc_area: the two GDS files have different top cells")
    dbu = eco.dbu
    changed, instances, shapes = change_region(release, eco)
    if changed.is_empty():
        sys.exit("FAIL eco_drc_area: the ECO's GDS does not differ from the release's")
    grown, tiles = tiles_over(changed, dbu)
    if len(tiles) > MAX_TILES:
        sys.exit(f"FAIL eco_drc_area: {len(tiles)} tiles, over {MAX_TILES}")
    area = sum(t.area() for t in tiles) * dbu * dbu
    print(f"eco_drc_area: {instances} top-level instances and {shapes} routing shapes differ; "
          f"{len(tiles)} tiles of {TILE_UM:g} um cover them with {MARGIN_UM:g} um around, {area:.0f} um2")

    if args.fault:
        x0, y0, x1, y1 = FAULT_BOX_UM
        centre = tiles[0].center()
        sliver = db.DBox(x0, y0, x1, y1).moved(centre.x * dbu, centre.y * dbu)
        eco.top_cell().shapes(eco.layer(*FAULT_LAYER)).insert(sliver)
        print(f"eco_drc_area: bad input, M2 sliver at {sliver}")

    with open(os.path.join(args.out, "tiles.txt"), "w") as out:
        for t in tiles:
            out.write(f"{t.left * dbu:.3f} {t.bottom * dbu:.3f} {t.right * dbu:.3f} {t.top * dbu:.3f}\n")

    # Both clips side by side
    runs = {}
    for name, layout in (("release", release), ("eco", eco)):
        gds = os.path.join(args.out, f"{name}_area.gds")
        report = os.path.join(args.out, f"{name}.lyrdb")
        log = os.path.join(args.out, f"{name}_deck.log")
        if os.path.exists(report):
            os.remove(report)
        write_clip(layout, tiles, gds)
        runs[name] = (start_deck(args.deck, gds, report, log), gds, report, log)
    found = {}
    for name, (run, gds, report, log) in runs.items():
        end_deck(run, gds, report, log)
        found[name] = markers(report)

    new = {}
    for rule, items in found["eco"].items():
        pool = list(found["release"].get(rule, []))
        for value in items:
            if value in pool:
                pool.remove(value)
            else:
                new.setdefault(rule, []).append(value)
    total_r = sum(len(v) for v in found["release"].values())
    total_e = sum(len(v) for v in found["eco"].values())
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        for rule in sorted(set(found["release"]) | set(found["eco"])):
            out.write(f"{rule} release {len(found['release'].get(rule, []))} eco "
                      f"{len(found['eco'].get(rule, []))} new {len(new.get(rule, []))}\n")
    print(f"eco_drc_area: deck markers in the clips, release {total_r}, ECO {total_e} "
          f"(clip edges and rules that stock cells break), {time.time() - start:.0f} s")
    failed = 0
    for rule in sorted(new):
        kind = "not judged by sign-off" if rule in unjudged else "judged"
        failed += 0 if rule in unjudged else len(new[rule])
        for place in new[rule]:
            print(f"  new in the ECO: {rule} at {place}, {kind}")
    listed = sum(len(v) for v in new.values()) - failed
    if failed:
        print(f"FAIL eco_drc_area: {failed} markers in the ECO's area that the release's layout does not have, "
              f"in rules that sign-off judges")
        return 1
    print(f"PASS eco_drc_area: no marker of a judged rule in the ECO's area that the release's layout does not "
          f"have; {listed} new markers of rules that sign-off's drc of this GDS lists without judging")
    return 0


if __name__ == "__main__":
    sys.exit(main())
