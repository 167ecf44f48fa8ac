#!/usr/bin/env python3
"""Trace the scan chains of a netlist from each scan input to its scan output.

Writes the shift bench's design files (chain lengths, inversion parities and a
wrapper of the top) and fails on a chain that does not reach its scan output.
A hardened block whose netlist is also given is entered through its scan pins.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                                   # name -> (direction, high, low)
        self.instances = []                               # (cell, instance, [(pin, net or [nets])])
        self.empty = set()                                # cells placed without pins, such as taps


def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    # Escaped names end at white space and may hold a semicolon
    start = 0
    escaped = False
    for position, character in enumerate(text):
        if character == "\\" and not escaped:
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        elif character == ";" and not escaped:
            yield " ".join(text[start:position].split())
            start = position + 1


def read_modules(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(path):
            if statement.startswith("module "):
                module = Module(statement.split()[1].split("(")[0])
                modules[module.name] = module
                continue
            if statement == "endmodule" or module is None:
                module = None if statement == "endmodule" else module
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                module.ports[name] = (direction, int(high) if high else None, int(low) if low else None)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("wire", "assign", "input", "output", "inout", "module"):
                continue
            cell, instance, body = match.groups()
            if not body.strip():
                module.empty.add(cell)
            pins = []
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    net = [element.strip() for element in net[1:-1].split(",")]
                else:
                    net = net.strip()
                pins.append((pin, net))
            module.instances.append((cell, instance, pins))
    return modules


class Chains:
    """Chains of one module, with the chains of linked blocks inside it."""

    def __init__(self, modules, name):
        self.module = modules[name]
        self.loads = {}                                   # net -> [(instance, cell, pin)]
        self.outputs = {}                                 # instance -> {pin: net}
        self.blocks = {}                                  # linked block cell -> its Chains
        for cell, instance, pins in self.module.instances:
            block = None
            if cell in modules and "scan_in" in modules[cell].ports:
                if cell not in self.blocks:
                    self.blocks[cell] = Chains(modules, cell)
                block = modules[cell]
            self.outputs.setdefault(instance, {})
            for pin, net in pins:
                if block is not None and pin in block.ports:
                    direction, high, low = block.ports[pin]
                    if isinstance(net, list):
                        names = [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
                        bits = list(zip(names, net))
                    else:
                        bits = [(pin, net)]
                    for bit_pin, bit_net in bits:
                        if direction == "output":
                            self.outputs[instance][bit_pin] = bit_net
                        else:
                            self.loads.setdefault(bit_net, []).append((instance, cell, bit_pin))
                elif isinstance(net, list):
                    continue
                elif cell.startswith("SDFH") and pin == "QN" or pin in ("Y", "GCLK"):
                    self.outputs[instance][pin] = net
                elif net:
                    self.loads.setdefault(net, []).append((instance, cell, pin))
        self.traced = {}

    def follow(self, net, scan_out):
        """Scan inputs, block scan inputs and the scan output reached from a net through buffers."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == scan_out:
                found.append(("port", current, None, parity))
            for instance, cell, pin in self.loads.get(current, []):
                if pin == "SI" and cell.startswith("SDFH"):
                    found.append(("flop", instance, None, parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, (cell, int(pin[8:-1])), parity))
                elif pin == "A" and BUFFER.match(cell):
                    inverting = 1 if cell.startswith(("INV", "CKINV")) else 0
                    stack.append((self.outputs[instance]["Y"], parity ^ inverting))
        return found

    def trace(self, index):
        """Flop count and inversion parity of a chain, or an error message."""
        if index in self.traced:
            return self.traced[index]
        net = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        count = 0
        parity = 0
        visited = set()
        result = None
        while result is None:
            found = self.follow(net, scan_out)
            if len(found) != 1:
                names = ", ".join(name for _, name, _, _ in found) or "nothing"
                result = (count, parity, f"after {count} flops, net {net} reaches {names}")
                break
            kind, name, block, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                result = (count, parity, None)
            elif name in visited:
                result = (count, parity, f"loops back to {name}")
            elif kind == "flop":
                visited.add(name)
                count += 1
                parity ^= 1                               # QN output
                net = self.outputs[name].get("QN")
            else:
                visited.add(name)
                cell, inner = block
                inner_count, inner_parity, error = self.blocks[cell].trace(inner)
                if error:
                    result = (count, parity, f"inside {name}, chain {inner}: {error}")
                    break
                count += inner_count
                parity ^= inner_parity
                net = self.outputs[name].get(f"scan_out[{inner}]")
            if result is None and net is None:
                result = (count, parity, f"{name} drives no scan net")
        self.traced[index] = result
        return result


def write_bench(folder, top, ports, chains, empty):
    width = ports["scan_in"][1] + 1
    lengths = ", ".join(str(count) for _, count, _ in chains)
    parities = ", ".join(str(parity) for _, _, parity in chains)
    indices = ", ".join(str(index) for index, _, _ in chains)
    with open(f"{folder}/scan_design.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int PORTS = {width};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit PARITY [CHAINS] = '{{{parities}}};\n")
        handle.write(f"localparam int INDEX [CHAINS] = '{{{indices}}};\n")

    # Clocks run together and every other input is held low
    connections = []
    for name, (direction, high, low) in sorted(ports.items()):
        if name in ("clk", "cfg_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
    with open(f"{folder}/scan_design.sv", "w") as handle:
        handle.write("module scan_design (\n")
        handle.write("  input  logic clk,\n  input  logic scan_en,\n")
        handle.write(f"  input  logic [{width - 1}:0] scan_in,\n  output logic [{width - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {top} u_top (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")
        for cell in sorted(empty):
            handle.write(f"\nmodule {cell};\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the top's netlist, then those of linked blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan port indices, for example 0-3 or 0-21")
    parser.add_argument("--bench", required=True, help="folder for the shift bench's design files")
    arguments = parser.parse_args()

    first, _, last = arguments.chains.partition("-")
    modules = read_modules(arguments.netlists)
    if arguments.top not in modules or "scan_in" not in modules[arguments.top].ports:
        sys.exit(f"{arguments.top} is missing or has no scan ports")
    top = Chains(modules, arguments.top)

    failed = False
    chains = []
    for index in range(int(first), int(last or first) + 1):
        count, parity, error = top.trace(index)
        if error:
            print(f"chain {index}: {error}")
            failed = True
        chains.append((index, count, parity))
        print(f"chain {index:2d}  flops {count:5d}  inversion parity {parity}")

    # Spare cells hold no state and join no chain until a change uses them
    spares = 0
    for path in arguments.netlists:
        with open(path) as netlist:
            spares += len(re.findall(r"^\s*\w+\s+\\?spare_\w+\s*\(", netlist.read(), re.M))
    print(f"spare cells left out: {spares}")

    empty = set().union(*(module.empty for module in modules.values()))
    write_bench(arguments.bench, arguments.top, modules[arguments.top].ports, chains, empty)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
