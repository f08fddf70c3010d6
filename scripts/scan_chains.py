#!/usr/bin/env python3
"""Scan chains of a netlist against the stitched order, and the chain lengths for the shift test."""
import argparse
import collections
import re
import sys

CHAIN_CLOCKS = ["core_clk"] * 8 + ["fabric_clk"]
RESET_PINS = ("core_rst_n", "fabric_rst_n")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
SYNC_MODULES = ("mrc_sync", "mrc_reset_sync")

Instance = collections.namedtuple("Instance", "cell pins")


def plain(name):
    # odb escapes the brackets of hierarchical names, the netlist escapes whole identifiers
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan_chains: FAIL, cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if header:
            chains.append((int(header.group(1)), header.group(2), int(header.group(3)), []))
        elif line.startswith("  ") and chains:
            chains[-1][3].append(plain(line))
        else:
            sys.exit(f"scan_chains: FAIL, {path} line {number} is not part of a chain: {line}")
    if [chain[0] for chain in chains] != list(range(len(CHAIN_CLOCKS))):
        sys.exit(f"scan_chains: FAIL, {path} holds chains {[chain[0] for chain in chains]},"
                 f" not 0 to {len(CHAIN_CLOCKS) - 1}")
    return chains


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"scan_chains: FAIL, cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(3)):
            if net.startswith("{"):
                pins[pin] = [plain(part) for part in net.strip("{} \n").split(",")]
            elif net:
                pins[pin] = plain(net)
        instances[plain(instance.group(2))] = Instance(instance.group(1), pins)
    if not instances:
        sys.exit(f"scan_chains: FAIL, no instances in {path}")
    return instances, aliases


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def is_flop(cell):
    return cell.startswith("SDFH")


def connections(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        for pin, nets in instance.pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def clock_domains(instances, loads):
    domain = {}
    for port in ("core_clk", "fabric_clk"):
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell = instances[name].cell
                if is_flop(cell) and pin == "CLK":
                    domain.setdefault(name, set()).add(port)
                elif cell.startswith("ICG") and pin == "CLK":
                    nets.append(instances[name].pins["GCLK"])
                elif is_repeater(cell):
                    nets.append(instances[name].pins["Y"])
    return domain


def trace_chain(index, instances, aliases, drivers, limit):
    # from scan_out back to scan_in through repeaters and scan flops
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    order = []
    inversions = 0
    while net != f"scan_in[{index}]":
        if len(order) > limit:
            return order[::-1], inversions, "loops or runs longer than every flop of the netlist"
        if net not in drivers:
            return order[::-1], inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        cell = instances[name].cell
        if is_repeater(cell):
            inversions += "INV" in cell
            net = instances[name].pins.get("A")
        elif is_flop(cell) and pin == "QN":
            order.append(name)
            inversions += 1
            if instances[name].pins.get("SE") is None:
                return order[::-1], inversions, f"{name} has no scan enable"
            net = instances[name].pins.get("SI")
        else:
            return order[::-1], inversions, f"net {net} is driven by {cell} {name}, not a scan flop or repeater"
        if net is None:
            return order[::-1], inversions, f"{name} has an open input"
    return order[::-1], inversions, None


def synchronizer_instances(rtl_files):
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    pattern = re.compile(r"(?<!module )\b(?:" + "|".join(SYNC_MODULES) + r")\s*" + parameters + r"(\w+)\s*\(")
    names = set()
    for path in rtl_files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        names.update(pattern.findall(text))
    return names


def first_stage(name, sync_names):
    parts = name.split("/")
    return len(parts) >= 2 and parts[-2] in sync_names and parts[-1].startswith("stage1")


def data_sources(name, instances, drivers):
    # flops, macros and ports in the combinational cone of a flop's data input
    sources = set()
    nets = [instances[name].pins.get("D")]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            sources.add(("port", re.sub(r"\[\d+\]$", "", net)))
            continue
        driver = drivers[net][0]
        cell = instances[driver].cell
        if is_flop(cell) or cell.startswith("fakeram"):
            sources.add(("cell", driver))
            continue
        for pin, inputs in instances[driver].pins.items():
            if pin not in OUTPUT_PINS:
                nets.extend(inputs if isinstance(inputs, list) else [inputs])
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain order written by the stitch step")
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("arguments", help="simulator arguments to write, one chain length a line")
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL files that instantiate the synchronizers")
    options = parser.parse_args()

    chains = read_chains(options.chains)
    with open(options.arguments, "w") as arguments:
        for index, clock, length, names in chains:
            arguments.write(f"+scan_length_{index}={length}\n")

    instances, aliases = read_netlist(options.netlist)
    drivers, loads = connections(instances)
    domain = clock_domains(instances, loads)
    # A spare flop joins no chain while its clock pin is tied low. Once a change clocks it, it is
    # held to the chains like every other flop.
    spares = {name for name, instance in instances.items()
              if is_flop(instance.cell) and name.startswith("spare_") and name not in domain}
    flops = [name for name, instance in instances.items() if is_flop(instance.cell) and name not in spares]
    sync_names = synchronizer_instances(options.rtl)
    problems = []
    if options.rtl and not sync_names:
        problems.append("no synchronizer instance found in the RTL")

    chained = {}
    for index, clock, length, names in chains:
        if clock != CHAIN_CLOCKS[index]:
            problems.append(f"chain {index} is listed on {clock}, not {CHAIN_CLOCKS[index]}")
        if len(names) != length:
            problems.append(f"chain {index} lists {len(names)} flops under a length of {length}")
        order, inversions, fault = trace_chain(index, instances, aliases, drivers, len(flops))
        if fault:
            problems.append(f"chain {index} is broken {len(order)} flops before scan_out[{index}]: {fault}")
        elif order != names:
            position = next((i for i, (a, b) in enumerate(zip(order, names)) if a != b), min(len(order), len(names)))
            netlist_flop = order[position] if position < len(order) else "the end of the chain"
            listed_flop = names[position] if position < len(names) else "the end of the list"
            problems.append(f"chain {index} has {len(order)} flops in the netlist, {len(names)} listed; position"
                            f" {position} holds {netlist_flop} in the netlist and {listed_flop} in the list")
        if not fault and inversions % 2 != length % 2:
            problems.append(f"chain {index} inverts {inversions} times from scan_in to scan_out, with {length} flops")
        for name in order:
            if name in chained:
                problems.append(f"{name} is in chains {chained[name]} and {index}")
            chained[name] = index
            clocks = domain.get(name, set())
            if clocks != {clock}:
                problems.append(f"{name} in chain {index} is clocked by {' and '.join(sorted(clocks)) or 'no clock'}")

        end = order[-1] if order else None
        polarity = "inverted" if length % 2 else "true"
        print(f"scan_chains: chain {index} on {clock}, {len(order)} flops traced, {length} listed,"
              f" scan_out {polarity}, ends on {end}")
        if end and first_stage(end, sync_names):
            problems.append(f"chain {index} ends on the synchronizer first stage {end}")
        if end:
            for kind, source in sorted(data_sources(end, instances, drivers)):
                if kind == "port" and source in RESET_PINS:
                    problems.append(f"chain {index} ends on {end}, which samples the port {source}")
                elif kind == "cell" and source in domain and domain[source] != {clock}:
                    problems.append(f"chain {index} ends on {end}, which samples {source} of the other clock")

    unchained = [name for name in flops if name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, {unchained[0]} among them")
    first_stages = sorted(name for name in flops if first_stage(name, sync_names))
    print(f"scan_chains: {len(flops)} scan flops, {len(chained)} in chains, {len(spares)} spare flops left out;"
          f" {len(first_stages)} synchronizer first stages, none allowed at a chain end")

    for problem in problems:
        print(f"scan_chains: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
