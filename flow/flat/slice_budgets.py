"""Prints the slice's port budgets and clock uncertainty of one mode, in ns, for flat timing."""

import argparse
import fnmatch
import sys
import tomllib


def load(path):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more = load(name)
        for key in ("port", "clock"):
            config.setdefault("timing", {}).setdefault(key, []).extend(more.get("timing", {}).get(key, []))
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the slice's sign-off configuration")
    parser.add_argument("mode")
    options = parser.parse_args()

    timing = load(options.config).get("timing", {})

    # The budgets are one set for every port, so exactly one entry may give them.
    ports = [entry for entry in timing.get("port", [])
             if "input_ns" in entry and options.mode in entry.get("modes", [options.mode])]
    if len(ports) != 1 or ports[0].get("name") != "*" or "output_ns" not in ports[0]:
        sys.exit(f"slice_budgets: expected one budget set for all ports in mode {options.mode},"
                 f" found {len(ports)}")

    clocks = [entry for entry in timing.get("clock", [])
              if fnmatch.fnmatch("clk", entry.get("name", "*"))
              and options.mode in entry.get("modes", [options.mode]) and "uncertainty_ns" in entry]
    if not clocks:
        sys.exit(f"slice_budgets: no uncertainty for clk in mode {options.mode}")

    input_min, input_max = ports[0]["input_ns"]
    output_min, output_max = ports[0]["output_ns"]
    hold, setup = clocks[0]["uncertainty_ns"]
    print(input_min, input_max, output_min, output_max, hold, setup)


main()
