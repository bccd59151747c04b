#!/usr/bin/env python3
"""Chain table and flop taps for tb/scan/scan_tb.sv, from traced chain files."""

import argparse
import re
import sys


def read_chains(path):
    """Chains of one level, each as a list of stages in shift order."""
    chains = {}
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "chain" and len(words) == 3:
                current = []
                chains[words[1]] = current
            elif current is None:
                sys.exit(f"{path}:{number}: stage before the first chain")
            elif kind == "flop" and len(words) == 3:
                current.append(("flop", unescape(words[1]), int(words[2])))
            elif kind == "block" and len(words) == 5:
                current.append(("block", unescape(words[1]), words[2], words[3], int(words[4])))
            elif kind == "end" and len(words) == 3:
                current.append(("end", words[1], int(words[2])))
                current = None
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if current is not None:
        sys.exit(f"{path}: the last chain has no end")
    return chains


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def instance_names(path):
    """Instances of every module in a netlist, as {module: {instance: cell}}."""
    modules = {}
    instances = None
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as lines:
        for line in lines:
            if line.startswith("module "):
                instances = modules.setdefault(line.split()[1].split("(")[0], {})
                continue
            match = pattern.match(line)
            if match and instances is not None and match.group(1) != "module":
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return modules


def expand(stages, prefix, blocks):
    """Flops of a chain as (path, inversions), with blocks opened up, and
    the chain's end port and inversions there."""
    flops = []
    offset = 0
    for stage in stages:
        if stage[0] == "flop":
            flops.append((prefix + [stage[1]], stage[2] + offset))
        elif stage[0] == "block":
            _, instance, scan_in, scan_out, inversions = stage
            if blocks is None or scan_in not in blocks:
                sys.exit(f"block {instance}: no traced chain at {scan_in}")
            inner, port, total = expand(blocks[scan_in], prefix + [instance], None)
            if port != scan_out:
                sys.exit(f"block {instance}: {scan_in} ends at {port}, not {scan_out}")
            flops += [(path, count + inversions + offset) for path, count in inner]
            offset += total
        else:
            return flops, stage[1], stage[2] + offset
    sys.exit("chain without an end")


def scan_flops(names, module, prefix):
    """Paths of every scan flop under a module, through its submodules."""
    found = []
    for instance, cell in names.get(module, {}).items():
        if cell.startswith("SDFH"):
            found.append(tuple(prefix + [instance]))
        elif cell in names:
            found += scan_flops(names, cell, prefix + [instance])
    return found


def reference(path):
    return "dut." + ".".join(f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name for name in path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="traced chains of the level under test")
    parser.add_argument("--block-chains", help="traced chains of the block that the level instantiates")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, to look up every flop")
    parser.add_argument("--top", required=True, help="module of the level under test")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    blocks = read_chains(args.block_chains) if args.block_chains else None
    names = {}
    for netlist in args.netlist:
        names.update(instance_names(netlist))

    ports = sorted(chains, key=lambda port: int(re.search(r"\[(\d+)\]", port).group(1)))
    if [int(re.search(r"\[(\d+)\]", port).group(1)) for port in ports] != list(range(len(ports))):
        sys.exit(f"scan inputs are not numbered from 0 without gaps: {ports}")

    table = []
    for index, port in enumerate(ports):
        flops, scan_out, inversions = expand(chains[port], [], blocks)
        if scan_out != f"scan_out[{index}]":
            sys.exit(f"{port} ends at {scan_out}")
        if not flops:
            sys.exit(f"{port} holds no flop")
        table.append((flops, inversions))

    # every flop must be an instance of the netlist under its traced name
    missing = 0
    for flops, _ in table:
        for path, _ in flops:
            module = args.top
            for instance in path[:-1]:
                module = names.get(module, {}).get(instance)
            if not names.get(module, {}).get(path[-1], "").startswith("SDFH"):
                if missing < 10:
                    print(f"not in the netlist: {'/'.join(path)} (module {module})", file=sys.stderr)
                missing += 1
    if missing:
        sys.exit(f"{missing} traced flops are not in the netlist")

    # and every scan flop of the netlist must be on exactly one chain
    traced = [tuple(path) for flops, _ in table for path, _ in flops]
    if len(set(traced)) != len(traced):
        sys.exit(f"{len(traced) - len(set(traced))} flops are on more than one chain position")
    unchained = sorted(set(scan_flops(names, args.top, [])) - set(traced))
    for path in unchained[:10]:
        print(f"on no chain: {'/'.join(path)}", file=sys.stderr)
    if unchained:
        sys.exit(f"{len(unchained)} scan flops of the netlist are on no chain")

    longest = max(len(flops) for flops, _ in table)
    with open(args.out, "w") as out:
        out.write("// Generated by tb/scan/make_bench.py from the traced chains; do not edit.\n\n")
        out.write(f"localparam int CHAINS = {len(table)};\n")
        out.write(f"localparam int LONGEST = {longest};\n\n")

        # lengths and end inversions as functions, which Icarus takes in
        # place of array parameters
        out.write("function automatic int chain_length(input int chain);\n")
        out.write("  case (chain)\n")
        for index, (flops, _) in enumerate(table):
            out.write(f"    {index}: chain_length = {len(flops)};\n")
        out.write("    default: chain_length = 0;\n")
        out.write("  endcase\n")
        out.write("endfunction\n\n")
        out.write("function automatic logic chain_inverted(input int chain);\n")
        out.write("  case (chain)\n")
        for index, (_, inversions) in enumerate(table):
            out.write(f"    {index}: chain_inverted = 1'b{inversions % 2};\n")
        out.write("    default: chain_inverted = 1'bx;\n")
        out.write("  endcase\n")
        out.write("endfunction\n\n")

        # the data bit held at each position, with the chain's inversions undone
        for index, (flops, _) in enumerate(table):
            out.write(f"function automatic logic tap_{index}(input int position);\n")
            out.write("  case (position)\n")
            for position, (path, inversions) in enumerate(flops, 1):
                flip = " ^ 1'b1" if inversions % 2 else ""
                out.write(f"    {position}: tap_{index} = {reference(path)}.QN{flip};\n")
            out.write(f"    default: tap_{index} = 1'bx;\n")
            out.write("  endcase\n")
            out.write("endfunction\n\n")

        out.write("function automatic logic tap(input int chain, input int position);\n")
        out.write("  case (chain)\n")
        for index in range(len(table)):
            out.write(f"    {index}: tap = tap_{index}(position);\n")
        out.write("    default: tap = 1'bx;\n")
        out.write("  endcase\n")
        out.write("endfunction\n")

    for index, (flops, inversions) in enumerate(table):
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions")
    print(f"{len(traced)} scan flops, all on a chain")


if __name__ == "__main__":
    main()
