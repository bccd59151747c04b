"""Holds the running core to one flop on clk for every use of the APB reset, and the core's paths from the pin to one clk period."""

import json
import re

from check_common import run

RESET_PORT = "apb_rst_n"
CORE_CLOCK = "clk"
SCAN_MODE = "scan_mode"
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
LISTED = 8


def is_storage(kind):
    return not kind.startswith("$") or re.search(r"dff|dlatch|^\$_?sr|_SR_|^\$mem|^\$ff$|_FF_", kind)


def read_netlist(path):
    with open(path) as source:
        design = json.load(source)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    module = tops[0] if tops else next(iter(design["modules"].values()))

    ports = {name: port["bits"] for name, port in module["ports"].items()}
    port_of_bit = {bit: name for name, bits in ports.items() for bit in bits}
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in net["bits"]:
            names.setdefault(bit, name)

    loads = {}
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = (cell_name, pin)
                else:
                    loads.setdefault(bit, []).append((cell_name, pin))
    return module, ports, port_of_bit, names, loads, drivers


def extract(netlist_path, sdc_path):
    module, ports, port_of_bit, names, loads, drivers = read_netlist(netlist_path)
    cells = module["cells"]
    output_bits = {bit for name, port in module["ports"].items() if port["direction"] == "output" for bit in port["bits"]}
    scan_mode = set(ports.get(SCAN_MODE, []))

    # a bit traced back through buffers
    def source(bit):
        while bit in drivers and cells[drivers[bit][0]]["type"] == "$buf":
            cell = cells[drivers[bit][0]]
            bit = cell["connections"]["A"][cell["connections"]["Y"].index(bit)]
        return bit

    def label(cell_name, pin):
        cell = cells[cell_name]
        if cell["type"].startswith("$"):
            output = next((bits for name, bits in cell["connections"].items()
                           if cell.get("port_directions", {}).get(name) == "output"), [])
            shown = names.get(output[0], cell_name) if output else cell_name
            return f"{shown} ({cell['type']} {pin})"
        return f"{cell_name} ({cell['type']} {pin})"

    # clock of a storage element, through buffers and clock gates
    def clock_of(cell_name):
        bit = (cells[cell_name]["connections"].get("CLK") or [None])[0]
        gated = False
        for _ in range(16):
            if bit is None or isinstance(bit, str):
                break
            bit = source(bit)
            if bit in port_of_bit:
                return port_of_bit[bit], gated
            gate = cells[drivers[bit][0]] if bit in drivers else None
            if gate is None or gate["type"].startswith("$") or "CLK" not in gate["connections"]:
                break
            gated = True
            bit = gate["connections"]["CLK"][0]
        return None, gated

    # Storage elements and outputs reached through logic, with scan_mode held
    # at 0 as the functional constraints hold it.
    def fanout(start_bits):
        reached = set(start_bits)
        queue = list(start_bits)
        sinks = []
        while queue:
            bit = queue.pop()
            if bit in output_bits:
                sinks.append(("port", port_of_bit.get(bit, names.get(bit, str(bit)))))
            for cell_name, pin in loads.get(bit, []):
                cell = cells[cell_name]
                if is_storage(cell["type"]):
                    sinks.append((cell_name, pin))
                    continue
                if cell["type"] == "$mux" and pin == "B" and {source(bit) for bit in cell["connections"]["S"]} <= scan_mode:
                    continue
                for name, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(name) != "output":
                        continue
                    for out in bits:
                        if not isinstance(out, str) and out not in reached:
                            reached.add(out)
                            queue.append(out)
        return sorted(set(sinks))

    # the pin itself on clk: only the asynchronous pins of its synchronizer
    stages = []
    raw_loads = []
    for cell_name, pin in fanout(ports.get(RESET_PORT, [])):
        if cell_name == "port":
            continue
        clock, _ = clock_of(cell_name)
        if clock == CORE_CLOCK and pin in ASYNC_PINS and cells[cell_name]["type"] != "$dff":
            stages.append(cell_name)
        elif clock in (CORE_CLOCK, None):
            raw_loads.append(label(cell_name, pin))

    # the synchronizer's output in the core, beyond its own chain
    stage_out = [bit for cell_name in stages for bit in cells[cell_name]["connections"]["Q"] if not isinstance(bit, str)]
    core_loads = []
    for cell_name, pin in fanout(stage_out):
        if cell_name in stages and pin == "D":
            continue
        if cell_name == "port":
            core_loads.append({"name": f"output {pin}", "type": "port", "pin": pin, "clock": None, "gated": False})
            continue
        clock, gated = clock_of(cell_name)
        core_loads.append({"name": label(cell_name, pin), "type": cells[cell_name]["type"], "pin": pin,
                           "clock": clock, "gated": gated})

    facts = {"stages": sorted(names.get(cells[c]["connections"]["Q"][0], c) for c in stages),
             "raw_loads": raw_loads, "core_loads": core_loads}
    facts.update(read_bound(sdc_path))
    return facts


# Tcl words, with brackets and braces kept whole
def words(line):
    found = []
    depth = 0
    current = ""
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


def objects(word, kind):
    match = re.fullmatch(r"\[\s*" + kind + r"\s+\{?([^\]}]*)\}?\s*\]", word.strip())
    return match.group(1).split() if match else None


def read_bound(sdc_path):
    with open(sdc_path) as source:
        text = source.read().replace("\\\n", " ")
    period = None
    covering = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        parts = words(line)
        if not parts:
            continue
        if parts[0] == "create_clock" and "-name" in parts and parts[parts.index("-name") + 1] == CORE_CLOCK:
            period = float(parts[parts.index("-period") + 1])
        if parts[0] not in ("set_max_delay", "set_false_path") or "-hold" in parts or "-from" not in parts:
            continue
        if RESET_PORT not in (objects(parts[parts.index("-from") + 1], "get_ports") or []):
            continue
        target = None
        if "-to" in parts:
            target = objects(parts[parts.index("-to") + 1], "get_clocks")
            if target is None or CORE_CLOCK not in target:
                continue
        value = None
        if parts[0] == "set_max_delay":
            skip = False
            for part in parts[1:]:
                if skip:
                    skip = False
                elif part in ("-from", "-to", "-through"):
                    skip = True
                elif re.fullmatch(r"[\d.]+", part):
                    value = float(part)
        covering.append({"line": number, "text": line, "to_clock": target is not None, "value": value})

    # A false path wins over any bound, and one to the clock over one from the pin alone.
    chosen = None
    for entry in covering:
        if entry["value"] is None:
            chosen = entry
            break
        if chosen is None or entry["to_clock"] >= chosen["to_clock"]:
            chosen = entry
    return {"clock_period": period, "bound": chosen}


def check(facts):
    failures = []

    def expect(condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            failures.append(what)

    stages = facts.get("stages") or []
    expect(stages, f"{RESET_PORT} clears a synchronizer on {CORE_CLOCK} ({' '.join(stages) or 'none'})")

    raw = facts.get("raw_loads") or []
    expect(not raw, f"{RESET_PORT} reaches nothing else on {CORE_CLOCK}"
           + (f" (found {len(raw)}: {'; '.join(raw[:LISTED])})" if raw else ""))

    loads = facts.get("core_loads") or []
    single = (len(loads) == 1 and loads[0]["type"] == "$dff" and loads[0]["pin"] == "D"
              and loads[0]["clock"] == CORE_CLOCK and not loads[0]["gated"])
    shown = "; ".join(load["name"] + ("" if load["clock"] == CORE_CLOCK and not load["gated"]
                                      else f" on {load['clock'] or 'no known clock'}{', gated' if load['gated'] else ''}")
                      for load in loads[:LISTED])
    expect(single, f"the core takes the synchronized {RESET_PORT} from one plain flop on {CORE_CLOCK}"
           f" ({len(loads)} load{'' if len(loads) == 1 else 's'}: {shown or 'none'})")

    period = facts.get("clock_period")
    bound = facts.get("bound")
    if bound is None:
        found = "no bound"
    elif bound["value"] is None:
        found = f"a false path at line {bound['line']}"
    else:
        found = f"{bound['value']:g} at line {bound['line']}"
    expect(period is not None and bound is not None and bound["value"] is not None and bound["value"] <= period,
           f"the paths from {RESET_PORT} into {CORE_CLOCK} are bounded at one {CORE_CLOCK} period"
           f" ({found}, period {period if period is None else f'{period:g}'})")
    return failures


if __name__ == "__main__":
    run("check_apb_reset", __doc__, extract, check,
        [("--netlist", "Yosys JSON of the elaborated top"), ("--sdc", "functional constraints")])
