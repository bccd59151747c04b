"""Holds the placed top to its SLVT share and to the slice pins' edge and order in every instance."""

import re

from check_common import run

SLICE = "mrp_slice"
SLICE_COUNT = 8
MAX_SLVT_SHARE = 0.28
CLOCK_OFFSET_UM = 0.5
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def extract(placed_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, placed_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]

    facts = {"die": microns(block.getDieArea())}

    # the top's own cells by threshold flavor
    flavors = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or name.startswith(PHYSICAL_ONLY):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        flavor = match.group(1) if match else "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1
    facts["vt_cells"] = flavors

    # the abstract's pins west to east, and each instance's pins as placed
    master = db.findMaster(SLICE)
    if master is None:
        facts["slice_pins"] = []
    else:
        pins = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = mterm.getBBox()
            pins.append(((box.xMin() + box.xMax()) / 2, mterm.getName()))
        facts["slice_pins"] = [name for _, name in sorted(pins)]

    facts["slices"] = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != SLICE:
            continue
        pins = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins.append({"name": iterm.getMTerm().getName(), "box": microns(iterm.getBBox())})
        facts["slices"].append({"name": inst.getName(), "box": microns(inst.getBBox()),
                                "orientation": inst.getOrient(), "pins": pins})
    return facts


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest_edge(pin_box, outline):
    x, y = centre(pin_box)
    distances = {"west": x - outline[0], "east": outline[2] - x, "south": y - outline[1], "north": outline[3] - y}
    return min(distances, key=distances.get)


def check(facts):
    failures = []

    def expect(condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            failures.append(what)

    # threshold mix of the top's own cells
    flavors = facts.get("vt_cells") or {}
    total = sum(flavors.values())
    share = flavors.get("SL", 0) / total if total else 1.0
    expect(total > 0 and share <= MAX_SLVT_SHARE,
           f"top SLVT {100 * share:.1f}% of {total} cells is at most {100 * MAX_SLVT_SHARE:.0f}%"
           f" ({' '.join(f'{key} {value}' for key, value in sorted(flavors.items()))})")

    # slice pins in every instance
    die = facts["die"]
    middle_y = (die[1] + die[3]) / 2
    order = facts.get("slice_pins") or []
    slices = sorted(facts.get("slices", []), key=lambda entry: entry["name"])
    expect(order and "clk" in order, f"the slice abstract has {len(order)} signal pins, clk among them")
    expect(len(slices) == SLICE_COUNT, f"{len(slices)} slice instances, as {SLICE_COUNT}")
    for entry in slices:
        box = entry["box"]
        upper = centre(box)[1] > middle_y
        facing = "north" if upper else "south"
        pins = entry["pins"]

        # Every pin faces the instance's strip, which lies north of the top
        # row and south of the bottom row.
        off_edge = [pin["name"] for pin in pins if nearest_edge(pin["box"], box) != facing]
        expect(pins and not off_edge,
               f"{entry['name']} ({'top' if upper else 'bottom'} row, {entry['orientation']}): {len(pins)} pins on its"
               f" {facing} edge, facing the strip (elsewhere: {' '.join(off_edge[:5]) or 'none'})")

        placed = [pin["name"] for pin in sorted(pins, key=lambda pin: centre(pin["box"])[0])]
        first_change = next((index for index, (have, want) in enumerate(zip(placed, order)) if have != want), None)
        same = placed == order
        expect(same, f"{entry['name']}: pins run west to east in the abstract's order"
               + ("" if same else f" (from position {first_change}: {' '.join(placed[first_change:first_change + 3])}"
                  f" where the abstract has {' '.join(order[first_change:first_change + 3])})"
                  if first_change is not None else f" ({len(placed)} pins against {len(order)})"))

        clocks = [centre(pin["box"])[0] for pin in pins if pin["name"] == "clk"]
        middle_x = centre(box)[0]
        expect(len(clocks) == 1 and abs(clocks[0] - middle_x) <= CLOCK_OFFSET_UM,
               f"{entry['name']}: clk within {CLOCK_OFFSET_UM} um of the middle of the edge"
               f" ({'missing' if not clocks else f'{clocks[0] - middle_x:+.2f} um'})")

    return failures


run("check_top_targets", __doc__, extract, check, [("--placed", "the top's placed or final database")])
