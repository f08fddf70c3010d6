#!/usr/bin/env python3
"""Activity of a netlist's cell pins from a value change dump of a testbench run."""
import argparse
import os
import re
import sys

from core_period import CLOCK, PeriodError, design_period_ns

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
DECLARATION = re.compile(r"^(input|output|inout|wire|reg)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.\s*({IDENTIFIER})\s*\(([^()]*)\)")
REFERENCE = re.compile(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*\])?$")
CONSTANT = re.compile(r"^(\d+)\s*'\s*[sS]?[bBhHdDoO]")


def fail(message):
    sys.exit(f"activity: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.buses = {}
        self.instances = []


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        statements = match.group(2).split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith(("assign", "parameter", "localparam", "supply")):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                if declaration.group(2) is not None:
                    msb, lsb = int(declaration.group(2)), int(declaration.group(3))
                    for name in declaration.group(4).split(","):
                        module.buses[plain(name.strip())] = (msb, lsb)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"unparsed statement in module {module.name}: {statement[:80]}")
            pins = {plain(pin): expression.strip() for pin, expression in CONNECTION.findall(instance.group(3))}
            if not pins and instance.group(3).strip():
                fail(f"instance {instance.group(2)} in module {module.name} is connected by position")
            module.instances.append((plain(instance.group(1)), plain(instance.group(2)), pins))
        modules[module.name] = module
    return modules


def bits(module, expression):
    """Net bits of a connection, most significant first; None for a constant or open bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed connection {expression[:80]} in module {module.name}")
        result = []
        for part in expression[1:-1].split(","):
            result += bits(module, part)
        return result
    constant = CONSTANT.match(expression)
    if constant:
        return [None] * int(constant.group(1))
    reference = REFERENCE.match(expression)
    if not reference:
        fail(f"unparsed connection {expression[:80]} in module {module.name}")
    name = plain(reference.group(1))
    if reference.group(2) is not None:
        return [(name, int(reference.group(2)))]
    if name in module.buses:
        msb, lsb = module.buses[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    return [(name, None)]


def levels(modules, module_name, path):
    """Every level of the hierarchy below a module, with its path of instance names."""
    yield path, modules[module_name]
    for kind, name, _ in modules[module_name].instances:
        if kind in modules:
            yield from levels(modules, kind, path + [name])


def write_top(args):
    modules = read_netlist(args.netlist)
    if args.design not in modules:
        fail(f"module {args.design} not found in {args.netlist}")
    lines = ["`timescale 1ns / 1ps", "", f"module {args.top};", "", f"  {args.bench} bench ();", "", "  reg [8*256-1:0] vcd_file;", "",
             "  initial begin",
             '    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "activity.vcd";',
             "    $dumpfile(vcd_file);"]
    count = 0
    for path, _ in levels(modules, args.design, []):
        # escaped names end at white space, also inside a hierarchical path
        parts = [args.top, "bench", args.instance] + [f"\\{name} " if re.search(r"[^\w$]", name) else name
                                                       for name in path]
        lines.append(f"    $dumpvars(1, {'.'.join(parts)});")
        count += 1
    lines += ["  end", "", "endmodule", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"activity: {args.output} dumps {count} levels of {args.design}")


def figures(log_path, names):
    found = {}
    try:
        with open(log_path) as log:
            for line in log:
                match = re.match(r"\s*FIGURE\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s*$", line)
                if match and match.group(1) in names:
                    found[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{log_path} has no FIGURE {' or '.join(missing)}, so the run did not reach its window")
    return [found[name] for name in names]


def header_tokens(vcd):
    tokens = []
    for line in vcd:
        tokens += line.split()
        if "$enddefinitions" in line:
            return tokens
    fail("no $enddefinitions: the dump is empty or cut short")


def variable(nets, name):
    """A net's variable in a dump, which may keep the escape of its name."""
    return nets.get(name) or nets.get("\\" + name)


class Identifiers:
    def __init__(self, taken):
        self.taken = taken
        self.count = 0

    def new(self):
        while True:
            self.count += 1
            number = self.count
            ident = ""
            while number:
                number, digit = divmod(number, 94)
                ident += chr(33 + digit)
            if ident not in self.taken:
                self.taken.add(ident)
                return ident


def cut(args):
    if args.log and args.figures:
        start_ns, end_ns = figures(args.log, args.figures)
    elif args.from_ns is not None and args.to_ns is not None:
        start_ns, end_ns = args.from_ns, args.to_ns
    else:
        fail("give --log with --figures, or --from-ns with --to-ns")
    if end_ns <= start_ns:
        fail(f"empty window {start_ns} to {end_ns} ns")
    try:
        period_ns = design_period_ns(args.design_json)
    except PeriodError as error:
        fail(str(error))
    modules = read_netlist(args.netlist)
    if args.design not in modules:
        fail(f"module {args.design} not found in {args.netlist}")
    scope_root = args.scope.split("/")
    netlist_levels = {tuple(scope_root + path): module for path, module in levels(modules, args.design, [])}

    try:
        vcd = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error}")
    tokens = header_tokens(vcd)

    # first pass over the header: the variables of every scope
    variables = {}
    taken = set()
    stack = []
    tick_ns = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        end = tokens.index("$end", position)
        words = tokens[position + 1:end]
        if token == "$timescale":
            match = re.match(r"^(\d+)\s*([munpf]?s)$", "".join(words))
            if not match:
                fail(f"unparsed timescale {' '.join(words)}")
            tick_ns = int(match.group(1)) * UNITS[match.group(2)]
        elif token == "$scope":
            stack.append(words[-1])
            variables.setdefault(tuple(stack), {})
        elif token == "$upscope":
            stack.pop()
        elif token == "$var":
            width, ident, name = int(words[1]), words[2], words[3]
            msb, lsb = width - 1, 0
            if len(words) > 4:
                match = re.match(r"^\[(-?\d+)(?::(-?\d+))?\]$", "".join(words[4:]))
                if not match:
                    fail(f"unparsed range in $var {' '.join(words)}")
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
                if width == 1 and match.group(2) is None:
                    name = f"{name}[{msb}]"
            variables[tuple(stack)][name] = (ident, width, msb, lsb)
            taken.add(ident)
        position = end + 1
    if tick_ns is None:
        fail("no $timescale in the header")
    missing = [path for path in netlist_levels if path not in variables]
    if missing:
        fail(f"level {'/'.join(missing[0])} of the netlist is not in the dump (scope {args.scope})")
    clock = variables[tuple(scope_root)].get(CLOCK)
    if clock is None or clock[1] != 1:
        fail(f"the dump has no {CLOCK} in scope {args.scope}")
    clock_rise = f"1{clock[0]}\n"

    # cell pins: an alias of the net's variable, or a new one for a bit of a vector
    identifiers = Identifiers(taken)
    split = {}
    pin_scopes = {}
    pin_count = 0
    unmatched = []
    for path, module in netlist_levels.items():
        nets = variables[path]
        lines = []
        for kind, name, pins in module.instances:
            if kind in modules:
                continue
            lines.append(f"$scope module {name} $end")
            for pin, expression in pins.items():
                net_bits = bits(module, expression)
                for offset, bit in enumerate(net_bits):
                    if bit is None:
                        continue
                    net, index = bit
                    pin_name = pin if len(net_bits) == 1 else f"{pin} [{len(net_bits) - 1 - offset}]"
                    scalar = variable(nets, net if index is None else f"{net}[{index}]")
                    vector = variable(nets, net) if index is not None else None
                    if scalar and scalar[1] == 1:
                        ident = scalar[0]
                    elif vector:
                        vector_ident, width, msb, lsb = vector
                        position = msb - index if msb >= lsb else index - msb
                        if not 0 <= position < width:
                            fail(f"bit {index} outside {net} in {'/'.join(path)}")
                        ident = split.setdefault(vector_ident, {}).get(position)
                        if ident is None:
                            ident = identifiers.new()
                            split[vector_ident][position] = ident
                    else:
                        unmatched.append(f"{'/'.join(path[len(scope_root):] + (name, pin))} ({net})")
                        continue
                    lines.append(f"$var wire 1 {ident} {pin_name} $end")
                    pin_count += 1
            lines.append("$upscope $end")
        pin_scopes[path] = lines
    if unmatched:
        fail(f"{len(unmatched)} cell pins have no net in the dump, first {unmatched[0]}: the dump is not of this netlist")

    start = round(start_ns / tick_ns)
    end = round(end_ns / tick_ns)
    widths = {ident: width for scope in variables.values() for ident, width, _, _ in scope.values()}
    last = {}
    time = 0
    inside = False
    rises = []
    with open(args.output, "w") as out:
        # second pass over the header: write it with each level's cells added
        stack = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            end_token = tokens.index("$end", position)
            words = tokens[position:end_token + 1]
            if token == "$scope":
                stack.append(words[-2])
            elif token == "$upscope":
                out.writelines(line + "\n" for line in pin_scopes.get(tuple(stack), []))
                stack.pop()
            out.write(" ".join(words) + "\n")
            position = end_token + 1

        def expand(ident, value):
            width = widths[ident]
            value = value[1:]
            if len(value) < width:
                fill = value[0] if value[0] in "xXzZ" else "0"
                value = fill * (width - len(value)) + value
            return value[-width:]

        def changes(ident, value):
            """The change lines of one value, with the pin bits of a vector that is split."""
            yield f"{value}{ident}\n" if len(value) == 1 else f"{value} {ident}\n"
            if ident in split:
                full = expand(ident, value)
                before = last.get(ident)
                for position, bit_ident in split[ident].items():
                    if before is None or before[position] != full[position]:
                        yield f"{full[position]}{bit_ident}\n"
                last[ident] = full

        state = {}
        scalar = frozenset("01xXzZ")
        for line in vcd:
            first = line[:1]
            if inside and first in scalar:
                out.write(line)
                if line == clock_rise:
                    rises.append(time)
                continue
            if first == "#":
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"unparsed time: {line.strip()}")
                if time > end:
                    break
                if not inside and time > start:
                    # values up to the window start become its initial state
                    out.write("#0\n$dumpvars\n")
                    last.clear()
                    for ident, value in state.items():
                        out.writelines(changes(ident, value))
                    out.write("$end\n")
                    inside = True
                if inside:
                    out.write(f"#{time - start}\n")
                continue
            if first in scalar:
                state[line[1:].rstrip()] = first
            elif first in ("b", "B", "r", "R"):
                parts = line.split()
                if len(parts) != 2:
                    fail(f"unparsed value line: {line.strip()}")
                value, ident = parts
                if not inside:
                    state[ident] = value
                elif ident in split:
                    out.writelines(changes(ident, value))
                else:
                    out.write(line)
            elif first != "$" and line.strip():
                fail(f"unparsed line: {line.strip()}")
        if time < end:
            fail(f"the dump ends at {time * tick_ns:.0f} ns, before the window end at {end_ns:.0f} ns")
        if not inside:
            fail("no change inside the window")
        out.write(f"#{end - start}\n")

    # the window must have run at the design's core period, or its activity is refused
    problem = None
    if len(rises) < 2:
        problem = f"{CLOCK} rises {len(rises)} times in the window, so its period cannot be measured"
    cycles = [later - earlier for earlier, later in zip(rises, rises[1:])]
    for index, cycle in enumerate(cycles):
        if abs(cycle * tick_ns - period_ns) > tick_ns * 1.001:
            problem = (f"{CLOCK} has a cycle of {cycle * tick_ns:g} ns at {rises[index] * tick_ns:.3f} ns, "
                       f"where {args.design_json} gives a period of {period_ns:g} ns")
            break
    if problem:
        os.remove(args.output)
        fail(problem)
    print(f"activity: {args.output} holds {start_ns:.0f} to {end_ns:.0f} ns, {pin_count} cell pins")
    print(f"activity: {CLOCK} period {min(cycles) * tick_ns:.6f} to {max(cycles) * tick_ns:.6f} ns "
          f"over {len(cycles)} cycles, dump unit {tick_ns:.6f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("netlist")
    top.add_argument("output")
    top.add_argument("--top", default="activity_top")
    top.add_argument("--bench", default="batten_mrc_tb")
    top.add_argument("--instance", default="dut")
    top.add_argument("--design", default="batten_mrc")
    window = commands.add_parser("cut")
    window.add_argument("vcd")
    window.add_argument("output")
    window.add_argument("--netlist", required=True)
    window.add_argument("--design", default="batten_mrc")
    window.add_argument("--scope", default="activity_top/bench/dut")
    window.add_argument("--design-json", default="design.json", help="design description with the core period")
    window.add_argument("--log", help="simulation log with the window's FIGURE lines")
    window.add_argument("--figures", nargs=2, metavar=("START", "END"))
    window.add_argument("--from-ns", type=float)
    window.add_argument("--to-ns", type=float)
    args = parser.parse_args()
    if args.command == "top":
        write_top(args)
    else:
        cut(args)


if __name__ == "__main__":
    main()
