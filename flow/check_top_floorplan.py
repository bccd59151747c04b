"""Holds the placed top and its flow settings to the floorplan, pin and scan targets."""

import re

from check_common import layer_number, overlaps, read_settings, run

ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
SLICE = "mrp_slice"
MAX_SEAM_UM = 12.0
CLOCK_OFFSET_UM = 2.0
TOP_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
SLICE_CHAINS = 16
CORE_CHAINS = [16, 17, 18, 19]
REGISTER_CHAIN = 20
TRUNK_SLOT = "trunk_slot_"
TRUNK_CELL = "clktrunk_seam_"

# pin edge by port name; spill and APB pins also have a span along their edge
PIN_EDGES = [
    (r"(req|rsp)_", "west"),
    (r"spill_", "north"),
    (r"(apb_|scan_|rst_n$|clk$)", "south"),
]


def extract(config, placed_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, placed_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]

    facts = {"settings": read_settings(config), "die": microns(block.getDieArea()),
             "core": microns(block.getCoreArea())}

    facts["slices"] = [{"name": inst.getName(), "box": microns(inst.getBBox()),
                        "orientation": inst.getOrient(), "status": inst.getPlacementStatus()}
                       for inst in block.getInsts() if inst.getMaster().getName() == SLICE]

    facts["pins"] = [{"name": bterm.getName(), "layer": shape.getTechLayer().getName(), "box": microns(shape)}
                     for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                     for bpin in bterm.getBPins() for shape in bpin.getBoxes()]

    # Rows and cells in the seams, which carry power and, in the middle seam's
    # slots, the clock trunk's repeaters alone
    # (and the slots' own tap cells and fill)
    rows = [microns(row.getBBox()) for row in block.getRows() if not row.getName().startswith(TRUNK_SLOT)]
    slots = [microns(row.getBBox()) for row in block.getRows() if row.getName().startswith(TRUNK_SLOT)]
    cell_area = 0.0
    cells = []
    trunk_cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = microns(inst.getBBox())
        if inst.getName().startswith(TRUNK_CELL):
            trunk_cells.append(box)
        elif not (master.getName().startswith(("TAPCELL", "FILLER"))
                  and any(inside(box, slot) for slot in slots)):
            cells.append(box)
        if not master.getName().startswith("TAPCELL"):
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
    seams = seam_boxes(facts["slices"])
    middle = middle_seam(facts["slices"])
    facts["cells_in_seams"] = sum(overlaps(cell, seam) for cell in cells for seam in seams)
    facts["rows_in_seams"] = sum(overlaps(row, seam) for row in rows for seam in seams)
    facts["trunk_slots"] = {"rows": len(slots),
                            "outside_middle_seam": sum(not inside(slot, middle) for slot in slots)}
    facts["trunk_cells_outside_slots"] = sum(not any(inside(cell, slot) for slot in slots) for cell in trunk_cells)
    core = facts["core"]
    slice_area = sum((s["box"][2] - s["box"][0]) * (s["box"][3] - s["box"][1]) for s in facts["slices"])
    facts["cell_utilization"] = cell_area / ((core[2] - core[0]) * (core[3] - core[1]) - slice_area)

    # layers of every wire, by signal and supply nets
    wire_layers = {"signal": set(), "supply": set()}
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "signal"
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    wire_layers[kind].add(shape.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes():
                if not shape.isVia():
                    wire_layers[kind].add(shape.getTechLayer().getName())
    facts["wire_layers"] = {kind: sorted(layers) for kind, layers in wire_layers.items()}

    facts["chains"] = [trace_chain(block, index) for index in range(REGISTER_CHAIN + 1)]
    facts["scan_flops"] = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    return facts


def seam_boxes(slices):
    """Gaps between neighbouring slices in each row, and between the rows."""
    boxes = []
    rows = {}
    for entry in slices:
        rows.setdefault(round(entry["box"][1]), []).append(entry["box"])
    for row in rows.values():
        row.sort()
        for west, east in zip(row, row[1:]):
            boxes.append([west[2], west[1], east[0], west[3]])
    if len(rows) == 2:
        south, north = (sorted(row) for _, row in sorted(rows.items()))
        boxes.append([south[0][0], south[0][3], south[-1][2], north[0][1]])
    return boxes


def middle_seam(slices):
    """The seam between the second and third slice columns, over both rows."""
    edges = sorted({round(entry["box"][0], 3) for entry in slices} | {round(entry["box"][2], 3) for entry in slices})
    if len(edges) < 2 or not slices:
        return [0.0, 0.0, 0.0, 0.0]
    half = len(edges) // 2
    return [edges[half - 1], min(entry["box"][1] for entry in slices),
            edges[half], max(entry["box"][3] for entry in slices)]


def inside(box, outer):
    return (box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6
            and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6)


def clock_port(iterm):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    while net is not None:
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def trace_chain(block, index):
    """Follow scan_in[index] through scan inputs and buffers to a port or a slice."""

    # A flop's QN also drives its functional loads, slice pins among them, so
    # only scan ports and slice scan inputs end a chain.
    def reached(net):
        flops = []
        ends = [bterm.getName() for bterm in net.getBTerms()
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif inst.getMaster().getName() == SLICE and iterm.getMTerm().getName().startswith("scan_in"):
                ends.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif inst.getMaster().getName().startswith("BUF"):
                more_flops, more_ends = reached(inst.findITerm("Y").getNet())
                flops += more_flops
                ends += more_ends
        return flops, ends

    chain = {"scan_in": f"scan_in[{index}]", "length": 0, "end": None, "domains": [], "last": None,
             "error": None}
    bterm = block.findBTerm(chain["scan_in"])
    if bterm is None or bterm.getNet() is None:
        chain["error"] = "no scan input port"
        return chain
    net, visited, domains = bterm.getNet(), set(), set()
    while True:
        flops, ends = reached(net)
        if len(flops) + len(ends) != 1:
            chain["error"] = f"after {chain['length']} flops the chain reaches {len(flops)} flops and {ends}"
            break
        if ends:
            chain["end"] = ends[0]
            break
        flop = flops[0]
        if flop.getName() in visited:
            chain["error"] = f"loop at {flop.getName()}"
            break
        visited.add(flop.getName())
        domains.add(clock_port(flop.findITerm("CLK")))
        chain["length"] += 1
        chain["last"] = flop.getName()
        net = flop.findITerm("QN").getNet()
    chain["domains"] = sorted(str(domain) for domain in domains)
    return chain


def pin_edge(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1],
                 "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check(facts):
    failures = []

    def expect(condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            failures.append(what)

    settings = facts["settings"]
    die = facts["die"]

    # die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um is {aspect:.3f} times as wide as high,"
           f" as {ASPECT}")
    print(f"note  standard cells fill {100 * facts['cell_utilization']:.1f}% of the core outside the slices")

    # slices
    slices = facts["slices"]
    expect(len(slices) == 8, f"{len(slices)} slices, as 8")
    top = max((entry["box"][1] for entry in slices), default=0)
    for entry in slices:
        in_top_row = abs(entry["box"][1] - top) < 0.5
        wanted = "R0" if in_top_row else "MX"
        expect(entry["orientation"] == wanted and entry["status"] in ("FIRM", "LOCKED"),
               f"{entry['name']} in the {'top' if in_top_row else 'bottom'} row is fixed"
               f" ({entry['status']}) and {entry['orientation']}, as {wanted}")
    by_row = {}
    for entry in slices:
        by_row.setdefault(round(entry["box"][1]), []).append(entry)
    for row in by_row.values():
        names = [entry["name"] for entry in sorted(row, key=lambda entry: entry["box"][0])]
        numbers = [int(re.search(r"(\d+)\D*$", name).group(1)) for name in names]
        expect(numbers == sorted(numbers), f"slices {' '.join(names)} run west to east in order")
    expect(len(by_row) == 2 and all(len(row) == 4 for row in by_row.values()), "two rows of four slices")

    # seams
    seams = seam_boxes(slices)
    widths = [min(box[2] - box[0], box[3] - box[1]) for box in seams]
    expect(seams and all(0 < width <= MAX_SEAM_UM for width in widths),
           f"seams between slices {' '.join(f'{width:.1f}' for width in widths)} um are at most {MAX_SEAM_UM} um")
    expect(facts["rows_in_seams"] == 0 and facts["cells_in_seams"] == 0,
           f"no rows ({facts['rows_in_seams']}) or cells ({facts['cells_in_seams']}) in the seams"
           f" but the trunk's slots and repeaters")
    slots = facts["trunk_slots"]
    wanted = int(settings.get("TOP_TRUNK_SLOTS", -1)) * int(settings.get("TOP_TRUNK_SLOT_ROWS", -1))
    expect(slots["rows"] == wanted and slots["outside_middle_seam"] == 0,
           f"{slots['rows']} rows of trunk slots, as {wanted}, {slots['outside_middle_seam']} of them"
           f" outside the middle seam")
    expect(facts["trunk_cells_outside_slots"] == 0,
           f"{facts['trunk_cells_outside_slots']} trunk repeaters outside the trunk's slots")

    # pins by edge
    pins = facts["pins"]
    slice_west = min((entry["box"][0] for entry in slices), default=die[2])
    first_column_east = min((entry["box"][2] for entry in slices), default=die[2])
    for pattern, edge in PIN_EDGES:
        group = [pin for pin in pins if re.match(pattern, pin["name"])]
        wrong = [pin["name"] for pin in group if pin_edge(pin["box"], die) != edge]
        expect(group and not wrong, f"{len(group)} pins matching {pattern} on the {edge} edge"
               f" (elsewhere: {' '.join(wrong[:5]) or 'none'})")
    spill_far = [pin["name"] for pin in pins if pin["name"].startswith("spill_") and pin["box"][2] > first_column_east]
    expect(not spill_far, f"spill pins lie over the west column and the first slice column"
           f" (beyond: {' '.join(spill_far[:5]) or 'none'})")
    apb_far = [pin["name"] for pin in pins if pin["name"].startswith("apb_") and pin["box"][2] > slice_west]
    expect(not apb_far, f"APB pins lie under the west column (beyond: {' '.join(apb_far[:5]) or 'none'})")
    clocks = [pin for pin in pins if pin["name"] == "clk"]
    middle = (die[0] + die[2]) / 2
    expect(len(clocks) == 1 and abs((clocks[0]["box"][0] + clocks[0]["box"][2]) / 2 - middle) <= CLOCK_OFFSET_UM,
           f"clk is within {CLOCK_OFFSET_UM} um of the centre of the south edge")

    # routing layers
    expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
           f"signals route up to {settings.get('MAX_ROUTING_LAYER')}, as {TOP_LAYER}")
    high = sorted({pin["layer"] for pin in pins if layer_number(pin["layer"]) > layer_number(TOP_LAYER)}
                  | {layer for layer in facts["wire_layers"]["signal"] if layer_number(layer) > layer_number(TOP_LAYER)})
    expect(not high, f"no signal pin or wire above {TOP_LAYER} ({' '.join(high) or 'none'})")
    supply = facts["wire_layers"]["supply"]
    expect(all(layer in supply for layer in SUPPLY_LAYERS),
           f"supply straps on {' '.join(supply)} include {' and '.join(SUPPLY_LAYERS)}")

    # scan
    chains = facts["chains"]
    expect(len(chains) == REGISTER_CHAIN + 1, f"{len(chains)} chains, as {REGISTER_CHAIN + 1}")
    for index, chain in enumerate(chains):
        if index < SLICE_CHAINS:
            # chains 2s and 2s + 1 pass through slice s, wired in the RTL
            wanted = f"scan_in[{index % 2}]"
            instance, _, pin = str(chain["end"]).rpartition("/")
            number = re.search(r"(\d+)\D*$", instance)
            ok = (chain["error"] is None and chain["length"] == 0 and pin == wanted
                  and number is not None and int(number.group(1)) == index // 2)
            expect(ok, f"chain {index}: scan_in[{index}] enters {chain['end']}, as slice {index // 2}'s {wanted}"
                   + (f" ({chain['error']})" if chain["error"] else ""))
            continue
        domain = ["apb_clk"] if index == REGISTER_CHAIN else ["clk"]
        ok = (chain["error"] is None and chain["length"] > 0 and chain["end"] == f"scan_out[{index}]"
              and chain["domains"] == domain and "first_stage" not in str(chain["last"]))
        expect(ok, f"chain {index}: scan_in[{index}] through {chain['length']} flops on"
               f" {' '.join(chain['domains']) or 'no clock'} to {chain['end']}, ending on {chain['last']}"
               + (f" ({chain['error']})" if chain["error"] else ""))
    chained = sum(chain["length"] for chain in chains)
    expect(chained == facts["scan_flops"], f"the chains hold {chained} of {facts['scan_flops']} scan flops")
    return failures


run("check_top_floorplan", __doc__, extract, check,
    [("--config", "the top's config.mk"), ("--placed", "placed database")])
