#!/usr/bin/env python3
"""Write the ECO's new cells: the fan-in cones of the named registers, as
the synthesized netlist of the patched RTL maps them, for eco/eco1.tcl."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def module_text(netlist, name):
    match = re.search(rf"^module {re.escape(name)}\(.*?^endmodule", netlist, re.S | re.M)
    if not match:
        fail(f"no module {name} in the netlist")
    return match.group(0)


def parse_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        fail("the module has assign statements, which this script does not follow")
    return instances


def bits(expression):
    """The bit names of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [bit for part in parts for bit in bits(part)]
    match = re.fullmatch(r"(\\\S+\s?|[\w$.]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        base, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    return [clean(expression)]


def escape_db(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--registers", required=True, nargs="+")
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    netlist = open(arguments.netlist).read()
    module = module_text(netlist, arguments.module)
    instances = parse_instances(module)
    if not instances:
        fail(f"no instances read in module {arguments.module}")

    # PORTS
    widths = {}
    directions = {}
    for direction, high, low, name in DECLARATION.findall(module):
        name = clean(name)
        directions[name] = direction
        widths[name] = (int(high), int(low)) if high else None

    top = re.search(rf"^\s*{re.escape(arguments.module)}\s+{re.escape(arguments.instance)}\s*\((.*?)\);",
                    netlist, re.S | re.M)
    if not top:
        fail(f"no instance {arguments.instance} of {arguments.module}")
    port_nets = {}
    for port, expression in PIN.findall(top.group(1)):
        if port not in widths:
            fail(f"port {port} of {arguments.instance} not declared in {arguments.module}")
        connected = bits(expression)
        if widths[port] is None:
            names = [port]
        else:
            high, low = widths[port]
            step = -1 if high >= low else 1
            names = [f"{port}[{index}]" for index in range(high, low + step, step)]
        if len(names) != len(connected):
            fail(f"port {port}: {len(names)} bits against {len(connected)} connected")
        port_nets.update(zip(names, connected))

    # DRIVERS
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = {}
    for name, (master, pins) in instances.items():
        if SEQUENTIAL.match(master):
            registers[re.sub(r"\$_[A-Z0-9_]+_$", "", name)] = name

    # CONES
    prefix = f"{arguments.instance}/"
    cells = {}
    leaves = {}
    visited = set()

    def net_reference(net):
        if re.fullmatch(r"1'[hb][01]", net):
            fail(f"constant {net} on a cell pin; the mapping ties constants with cells")
        if net in drivers:
            cell, pin = drivers[net]
            master = instances[cell][0]
            if SEQUENTIAL.match(master):
                leaves[net] = ("register", cell, pin)
                return
            if net in visited:
                return
            visited.add(net)
            cells[cell] = master
            for input_pin, input_net in instances[cell][1].items():
                if input_pin not in OUTPUT_PINS:
                    net_reference(input_net)
            return
        if directions.get(net) == "input" or directions.get(net.split("[")[0]) == "input":
            if net not in port_nets:
                fail(f"input {net} of {arguments.instance} is not connected at the top")
            leaves[net] = ("port", port_nets[net], None)
            return
        fail(f"net {net} has no driver in {arguments.module}")

    targets = []
    for register in arguments.registers:
        if register not in registers:
            fail(f"no register {register} in {arguments.module}")
        cell = registers[register]
        master, pins = instances[cell]
        if "D" not in pins:
            fail(f"register {cell} has no D pin")
        targets.append((register, cell, master, pins))
        net_reference(pins["D"])

    # OUTPUT
    def reference(net):
        if net in leaves:
            kind, name, pin = leaves[net]
            if kind == "port":
                return f"{{db {{{escape_db(name)}}}}}"
            return f"{{pin {{{prefix}{escape_db(name)}}} {pin}}}"
        return f"{{new {{{prefix}{arguments.prefix}{escape_db(net)}}}}}"

    print(f"# Generated by eco/cone_patch.py from {arguments.netlist}: the cones of "
          f"{' '.join(arguments.registers)} in {arguments.instance}")
    print(f"set eco_cell_count {len(cells)}")
    print("set eco_cells {")
    for cell, master in sorted(cells.items()):
        print(f"    {{{{{prefix}{arguments.prefix}{escape_db(cell)}}} {master}}}")
    print("}")
    print("set eco_pins {")
    for cell in sorted(cells):
        for pin, net in sorted(instances[cell][1].items()):
            print(f"    {{{{{prefix}{arguments.prefix}{escape_db(cell)}}} {pin} {reference(net)}}}")
    print("}")
    print("set eco_registers {")
    for register, cell, master, pins in targets:
        print(f"    {{{{{prefix}{escape_db(cell)}}} {master} {reference(pins['D'])}}}")
    print("}")
    print(f"# {len(cells)} cells, {len(leaves)} leaf nets, {len(targets)} registers", file=sys.stderr)


if __name__ == "__main__":
    main()
