import copy
import gzip
import glob
import os
import random
import re


def read_liberty_functions(paths):
    """Cell name -> (inputs, {output: function}) for the combinational cells."""
    cells = {}
    sequential_cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\bff\s*\(|\blatch\s*\(|statetable|clock_gating_integrated_cell|is_macro_cell", body))
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                    outputs[pin.group(1)] = None if sequential or not function else function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                width = re.search(r'bus_type\s*:\s*"?(\w+)', bus_body)
                if direction and direction.group(1) == "output":
                    outputs[bus.group(1)] = None
                elif direction and direction.group(1) == "input":
                    inputs.append(bus.group(1))
            if sequential or any(function is None for function in outputs.values()):
                sequential_cells[name] = (inputs, [pin for pin in outputs])
            elif outputs:
                cells[name] = (inputs, outputs)
    return cells, sequential_cells


def platform_liberty(corner_tag="TT"):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    return sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_*_{corner_tag}_nldm_*.lib*"))) + \
        sorted(glob.glob(os.path.join(kit, "fake*.lib")))


def python_function(function):
    """Liberty function string to a Python expression over pin names."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)\s*'", r"(~\1)", expression)
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(\w)", r"\1 & \2", expression)
    return expression


class Module:
    """One module of a structural Verilog netlist: ports, cells and nets."""

    def __init__(self, name, text):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.cells = {}
        declarations = re.findall(r"\b(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text)
        for kind, _, high, low, names in declarations:
            for port in names.split(","):
                port = port.strip()
                width = int(high) - int(low) + 1 if high else 1
                target = self.inputs if kind == "input" else self.outputs
                target[port] = width
        for match in re.finditer(r"\n\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", text, re.S):
            master, instance, body = match.groups()
            instance = instance.strip().lstrip("\\")
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)", body, re.S):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            self.cells[instance] = (master, pins)
        self.assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text)


def read_module(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\nmodule\s+" + re.escape(name) + r"\s*\(.*?\n(.*?)\nendmodule", "\n" + text, re.S)
    if not match:
        raise SystemExit(f"module {name} not found in {path}")
    module = Module(name, match.group(1))
    expand_buses(module, set())
    return module


def expand_buses(module, submodules):
    """Bus connections of leaf cells as one pin a bit, 'pin[index]'."""
    for instance, (master, pins) in module.cells.items():
        if master in submodules:
            continue
        for pin, body in list(pins.items()):
            if body.startswith("{"):
                del pins[pin]
                for bit, net in enumerate(connections_of({pin: body})[pin]):
                    pins[f"{pin}[{bit}]"] = net


def simulate(module, cells, input_values, width):
    """Net -> bit-parallel value of every cell that the given nets decide.

    input_values maps net names to ints. Cells with an input outside that
    cone are left out, so a whole flat netlist can be given.
    """
    mask = (1 << width) - 1
    values = {"1'h0": 0, "1'h1": mask, "1'b0": 0, "1'b1": mask}
    values.update(input_values)
    readers = {}
    sources = []
    for instance, (master, pins) in module.cells.items():
        if master not in cells:
            continue
        inputs = [pin for pin in cells[master][0] if pin in pins]
        if not inputs:
            sources.append(instance)
        for pin in inputs:
            readers.setdefault(pins[pin], []).append(instance)
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)
    compiled = {}
    work = list(sources)
    for net in list(values):
        work.extend(readers.get(net, []))
        for alias in aliases.get(net, []):
            values[alias] = values[net]
            work.extend(readers.get(alias, []))
    done = set()
    while work:
        instance = work.pop()
        if instance in done:
            continue
        master, pins = module.cells[instance]
        inputs, outputs = cells[master]
        if not all(pins[pin] in values for pin in inputs if pin in pins):
            continue
        done.add(instance)
        scope = {pin: values[pins[pin]] for pin in inputs if pin in pins}
        for output, function in outputs.items():
            if output not in pins:
                continue
            key = (master, output)
            if key not in compiled:
                compiled[key] = compile(python_function(function), master, "eval")
            net = pins[output]
            values[net] = eval(compiled[key], {}, scope) & mask
            work.extend(readers.get(net, []))
            for alias in aliases.get(net, []):
                values[alias] = values[net]
                work.extend(readers.get(alias, []))
    return values


def connections(path, instance):
    """Port -> list of nets, least significant bit first, of one instance."""
    with open(path) as handle:
        text = handle.read()
    pattern = r"\n\s*\S+\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        raise SystemExit(f"instance {instance} not found in {path}")
    ports = {}
    for port in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|\s*$)", match.group(1), re.S):
        body = port.group(2).strip()
        if body.startswith("{"):
            nets = [net.strip() for net in body.strip("{} ").split(",")]
        else:
            nets = [body]
        ports[port.group(1)] = list(reversed(nets))
    return ports


def random_inputs(module, width, seed=1):
    generator = random.Random(seed)
    values = {}
    for port, port_width in module.inputs.items():
        for bit in range(port_width):
            name = f"{port}[{bit}]" if port_width > 1 else port
            values[name] = generator.getrandbits(width)
    return values


def instances_of(path, base_name):
    """(module name, instance name) of every instance of a module and its variants."""
    with open(path) as handle:
        text = handle.read()
    found = []
    pattern = r"\n\s*(" + re.escape(base_name) + r"(?:\$\d+)?)\s+(\\?\S+)\s*\("
    for match in re.finditer(pattern, text):
        found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"\nmodule\s+([\w$]+)\s*\(.*?\n(.*?)\nendmodule", "\n" + text, re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


def flatten(path, top):
    """The top module with its submodules' cells under 'instance/' names."""
    modules = read_modules(path)
    for module in modules.values():
        expand_buses(module, set(modules))
    flat = copy.deepcopy(modules[top])
    for instance, (master, pins) in list(flat.cells.items()):
        if master not in modules:
            continue
        del flat.cells[instance]
        child = modules[master]
        bit_nets = {}
        for port, nets in connections_of(pins).items():
            width = child.inputs.get(port, child.outputs.get(port, 1))
            for bit, net in enumerate(nets):
                bit_nets[f"{port}[{bit}]" if width > 1 else port] = net
        rename = lambda net: bit_nets.get(net, net if net.startswith("1'") else f"{instance}/{net}")
        for name, (child_master, child_pins) in child.cells.items():
            flat.cells[f"{instance}/{name}"] = (child_master, {pin: rename(net) for pin, net in child_pins.items()})
        for left, right in child.assigns:
            flat.assigns.append((rename(left), rename(right)))
    return flat


def connections_of(pins):
    ports = {}
    for port, body in pins.items():
        body = body.strip()
        if body.startswith("{"):
            nets = [net.strip().lstrip("\\") for net in body.strip("{} ").split(",")]
        else:
            nets = [body]
        ports[port] = list(reversed(nets))
    return ports


def drivers_of(module, cells, sequential):
    """Net -> (instance, pin, master) of its driver."""
    drivers = {}
    for instance, (master, pins) in module.cells.items():
        if master in cells:
            outputs = cells[master][1]
        elif master in sequential:
            outputs = sequential[master][1]
        else:
            continue
        for pin, net in pins.items():
            if pin in outputs or pin.split("[")[0] in outputs:
                drivers[net] = (instance, pin, master)
    return drivers


def free_inputs(module, cells, sequential, width):
    """Random values, named alike in any netlist of the design, for every net
    that no combinational cell drives: register and macro outputs and ports."""
    drivers = drivers_of(module, cells, sequential)
    values = {}
    keys = {}
    for instance, (master, pins) in module.cells.items():
        if master in cells:
            continue
        for pin, net in pins.items():
            if net in drivers and drivers[net][0] == instance:
                keys[net] = f"{instance}/{pin}"
    read = set()
    for instance, (master, pins) in module.cells.items():
        for net in pins.values():
            read.add(net)
    for net in read:
        if net not in drivers and not net.startswith("1'") and not net.startswith("{"):
            keys[net] = f"port {net}"
    for net, key in keys.items():
        values[net] = random.Random(key).getrandbits(width)
    return values, keys
