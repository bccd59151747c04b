"""Settings, facts and verdict shared by the floorplan checks."""

import argparse
import json
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def run(name, description, extract, check, sources):
    """Reads the facts from the databases named by the options in sources (or from --facts), checks them and exits."""
    parser = argparse.ArgumentParser(description=description)
    for option, text in sources:
        parser.add_argument(option, help=text)
    parser.add_argument("--facts", help="facts written earlier, in place of the databases")
    parser.add_argument("--write", help="also write the facts to this file")
    options = parser.parse_args()

    values = [getattr(options, option.lstrip("-")) for option, _ in sources]
    if options.facts:
        with open(options.facts) as source:
            facts = json.load(source)
    elif all(values):
        facts = extract(*values)
    else:
        parser.error("give --facts, or " + " and ".join(option for option, _ in sources))
    if options.write:
        with open(options.write, "w") as sink:
            json.dump(facts, sink, indent=1)

    failures = check(facts)
    print(f"{name}: {len(failures)} failed" if failures else f"{name}: pass")
    sys.exit(1 if failures else 0)
