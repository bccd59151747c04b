"""Holds the placed slice and its flow settings to the floorplan and scan targets."""

import re

from check_common import layer_number, overlaps, read_settings, run

START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
SRAM = "fakeram_256x128"
SRAM_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
MIN_CHANNEL_UM = 10.0
MIN_KEEP_OUT_UM = 1.0
CLOCK_OFFSET_UM = 0.05
CHAINS = 2
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
MAX_SLVT_SHARE = 0.28
PIN_PITCH_UM = 0.24

# Pin order along the north edge, west to east, with clk between the groups.
# The scan inputs stand east of clk beside scan_out.
WEST_PINS = ["slot_valid", "slot_kind", "slot_context", "slot_ring", "slot_target", "slot_key",
             "slot_wild", "slot_seq", "slot_handle", "cfg_valid", "cfg_ring", "cfg_base", "cfg_rows",
             "verdict_retire", "verdict_slice", "verdict_ring", "verdict_index", "rst_n", "slice_id"]
EAST_PINS = ["scan_en", "scan_in", "scan_out", "rpt_valid", "rpt_context", "rpt_hit", "rpt_seq",
             "rpt_handle", "rpt_index", "rpt_excess", "rpt_more", "rpt_stale", "room_full", "room_move"]
SCAN_INPUTS = ["scan_en", "scan_in"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def extract(config, floorplan_path, placed_path):
    import odb

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db.getChip().getBlock()

    def microns(block, box):
        scale = block.getDbUnitsPerMicron()
        return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]

    def box_area(box):
        return (box[2] - box[0]) * (box[3] - box[1])

    facts = {"settings": read_settings(config)}

    block = load(floorplan_path)
    core = microns(block, block.getCoreArea())
    area = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("TAPCELL"):
            area += box_area(microns(block, inst.getBBox()))
    facts["start_utilization"] = area / box_area(core)

    block = load(placed_path)
    die = microns(block, block.getDieArea())
    core = microns(block, block.getCoreArea())
    facts["die"] = die
    facts["core"] = core

    rows = [microns(block, row.getBBox()) for row in block.getRows()]
    cells = [microns(block, inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock()]
    halo_x = float(facts["settings"].get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(facts["settings"].get("MACRO_ROWS_HALO_Y", 0))
    grid = max(block.getDataBase().getTech().getManufacturingGrid(), 1)
    srams = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        box = microns(block, inst.getBBox())
        keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        location = inst.getLocation()
        srams.append({
            "name": inst.getName(),
            "box": box,
            "orientation": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "on_grid": location[0] % grid == 0 and location[1] % grid == 0,
            "rows_in_keep_out": sum(overlaps(row, keep_out) for row in rows),
            "cells_in_keep_out": sum(overlaps(cell, keep_out) for cell in cells),
        })
    facts["srams"] = srams

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.append({
                    "name": bterm.getName(),
                    "use": bterm.getSigType(),
                    "direction": bterm.getIoType(),
                    "layer": shape.getTechLayer().getName(),
                    "box": microns(block, shape),
                })
    facts["pins"] = pins

    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            use = iterm.getSigType()
            if use in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != use):
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    facts["unconnected_supply_pins"] = unconnected

    flavors = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or name.startswith(PHYSICAL_ONLY):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        flavor = match.group(1) if match else "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1
    facts["vt_cells"] = flavors

    facts["scan_flops"] = sum(1 for inst in block.getInsts()
                              if inst.getMaster().getName().startswith("SDFH"))
    facts["chains"] = [trace_chain(block, index) for index in range(CHAINS)]
    return facts


def trace_chain(block, index):
    """Follow scan_in[index] through scan inputs and buffers to a port."""

    def reached(net, seen):
        flops, ports = [], [bterm.getName() for bterm in net.getBTerms()
                            if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or id(iterm) in seen:
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif inst.getMaster().getName().startswith("BUF"):
                more_flops, more_ports = reached(inst.findITerm("Y").getNet(), seen)
                flops += more_flops
                ports += more_ports
        return flops, ports

    chain = {"scan_in": f"scan_in[{index}]", "length": 0, "scan_out": None, "error": None}
    bterm = block.findBTerm(chain["scan_in"])
    if bterm is None or bterm.getNet() is None:
        chain["error"] = "no scan input port"
        return chain
    net, visited = bterm.getNet(), set()
    while True:
        flops, ports = reached(net, set())
        if len(flops) + len(ports) != 1:
            chain["error"] = f"after {chain['length']} flops the chain reaches {len(flops)} flops and ports {ports}"
            return chain
        if ports:
            chain["scan_out"] = ports[0]
            return chain
        flop = flops[0]
        if flop.getName() in visited:
            chain["error"] = f"loop at {flop.getName()}"
            return chain
        visited.add(flop.getName())
        chain["length"] += 1
        net = flop.findITerm("QN").getNet()


def check(facts):
    failures = []

    def expect(condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            failures.append(what)

    settings = facts["settings"]
    utilization = facts["start_utilization"]
    expect(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"starting utilization {100 * utilization:.1f}% is {100 * START_UTILIZATION:.0f}%"
           f" within {100 * UTILIZATION_TOLERANCE:.1f} points")

    # keep-outs
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        expect(float(settings.get(key, 0)) >= MIN_KEEP_OUT_UM,
               f"{key} {settings.get(key)} um is at least {MIN_KEEP_OUT_UM} um")
    # Cells follow the rows once legalized. Global placement alone may still
    # overlap a keep-out, so cells are counted there but not judged.
    for sram in facts["srams"]:
        expect(sram["rows_in_keep_out"] == 0,
               f"{sram['name']}: no rows in its keep-out ({sram['rows_in_keep_out']};"
               f" {sram['cells_in_keep_out']} cells overlap it)")

    # SRAMs
    srams = sorted(facts["srams"], key=lambda sram: sram["box"][0])
    core = facts["core"]
    expect(len(srams) == 4, f"{len(srams)} SRAMs, as 4")
    for sram in srams:
        box = sram["box"]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        expect(inside and sram["on_grid"] and sram["status"] in ("FIRM", "LOCKED"),
               f"{sram['name']} is fixed ({sram['status']}), on the grid and inside the core")
    overlapping = [(first["name"], second["name"]) for index, first in enumerate(srams)
                   for second in srams[index + 1:] if overlaps(first["box"], second["box"])]
    expect(not overlapping, f"no SRAMs overlap ({overlapping or 'none'})")
    orientations = [sram["orientation"] for sram in srams]
    expect(orientations == SRAM_ORIENTATIONS,
           f"SRAMs west to east are {' '.join(orientations)}, as {' '.join(SRAM_ORIENTATIONS)}")
    core_bottom = core[1]
    expect(all(abs(sram["box"][1] - core_bottom) < 0.5 for sram in srams),
           "every SRAM stands on the south core edge")
    if len(srams) == 4:
        for west, east in ((srams[0], srams[1]), (srams[2], srams[3])):
            channel = east["box"][0] - west["box"][2]
            expect(channel >= MIN_CHANNEL_UM,
                   f"{west['name']} and {east['name']} face each other across {channel:.1f} um")

    # pins
    die = facts["die"]
    top = die[3]
    signal_pins = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    off_edge = [pin["name"] for pin in signal_pins if abs(pin["box"][3] - top) > 0.001]
    expect(signal_pins and not off_edge,
           f"every signal pin is on the north edge (off: {' '.join(off_edge[:5]) or 'none'})")
    clocks = [pin for pin in signal_pins if pin["name"] == "clk"]
    middle = (die[0] + die[2]) / 2
    expect(len(clocks) == 1 and abs((clocks[0]["box"][0] + clocks[0]["box"][2]) / 2 - middle) <= CLOCK_OFFSET_UM,
           f"clk is within {CLOCK_OFFSET_UM} um of the middle of the pin edge")
    check_pin_order(signal_pins, expect)

    # supplies
    unconnected = facts["unconnected_supply_pins"]
    expect(not unconnected, f"every supply pin is on a supply net ({len(unconnected)} are not:"
           f" {' '.join(unconnected[:3]) or 'none'})")

    # routing layers
    expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
           f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}"
           f" lie within M1 to {TOP_LAYER}")
    high = sorted({pin["layer"] for pin in signal_pins if layer_number(pin["layer"]) > layer_number(TOP_LAYER)})
    expect(not high, f"no signal pin above {TOP_LAYER} ({' '.join(high) or 'none'})")
    for use in ("POWER", "GROUND"):
        layers = sorted({pin["layer"] for pin in facts["pins"] if pin["use"] == use})
        expect(layers == [SUPPLY_PIN_LAYER], f"{use.lower()} pins on {' '.join(layers) or 'nothing'}, as {SUPPLY_PIN_LAYER}")

    # threshold mix
    flavors = facts.get("vt_cells")
    if flavors is None:
        expect(False, "threshold mix was not counted")
    else:
        total = sum(flavors.values())
        share = flavors.get("SL", 0) / total if total else 1.0
        expect(total > 0 and share <= MAX_SLVT_SHARE,
               f"SLVT {100 * share:.1f}% of {total} cells is at most {100 * MAX_SLVT_SHARE:.0f}%"
               f" ({' '.join(f'{key} {value}' for key, value in sorted(flavors.items()))})")

    # scan
    chains = facts["chains"]
    for index, chain in enumerate(chains):
        expect(chain["error"] is None and chain["scan_out"] == f"scan_out[{index}]",
               f"chain {index}: scan_in[{index}] through {chain['length']} flops to {chain['scan_out']}"
               + (f" ({chain['error']})" if chain["error"] else ""))
    chained = sum(chain["length"] for chain in chains)
    expect(len(chains) == CHAINS and chained == facts["scan_flops"],
           f"{len(chains)} chains hold {chained} of {facts['scan_flops']} scan flops")
    return failures


def check_pin_order(pins, expect):
    """Hold the pins to WEST_PINS, clk and EAST_PINS from west to east."""

    def group(name):
        return re.sub(r"\[\d+\]$", "", name)

    def bit(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else 0

    def centre(pin):
        return (pin["box"][0] + pin["box"][2]) / 2

    expected = WEST_PINS + ["clk"] + EAST_PINS
    unknown = sorted({group(pin["name"]) for pin in pins} - set(expected))
    expect(not unknown, f"every signal pin is in the pin order ({' '.join(unknown) or 'none'} are not)")
    placed = sorted((pin for pin in pins if group(pin["name"]) in expected), key=centre)
    ranks = [(expected.index(group(pin["name"])), bit(pin["name"])) for pin in placed]
    misplaced = [placed[index]["name"] for index in range(1, len(placed)) if ranks[index] <= ranks[index - 1]]
    expect(placed and not misplaced,
           f"pins run west to east in the floorplan's order, bits rising ({' '.join(misplaced[:5]) or 'none'} out of order)")
    gaps = [centre(second) - centre(first) for first, second in zip(placed, placed[1:])]
    expect(gaps and min(gaps) >= PIN_PITCH_UM - 0.001,
           f"neighbouring pins are at least {PIN_PITCH_UM} um apart ({min(gaps, default=0):.3f} um least)")

    clocks = [centre(pin) for pin in pins if pin["name"] == "clk"]
    directions = [pin.get("direction") for pin in pins]
    if not clocks or None in directions:
        expect(False, "pin sides against clk (no clk or no pin directions)")
        return
    wrong = [pin["name"] for pin in pins if pin["name"] != "clk"
             and (pin["direction"] == "INPUT") != (centre(pin) < clocks[0] or group(pin["name"]) in SCAN_INPUTS)]
    expect(not wrong, f"inputs lie west of clk and outputs east, scan inputs aside ({' '.join(wrong[:5]) or 'none'} do not)")


run("check_floorplan", __doc__, extract, check,
    [("--config", "the slice's config.mk"), ("--floorplan", "database after the floorplan stage"),
     ("--placed", "placed database")])
