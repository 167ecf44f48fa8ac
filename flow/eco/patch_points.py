import argparse
import copy
import json
import random
import sys

import netlist

# Timing repair has resized, buffered and restructured the kept module's
# gates under new names, so the nets to replace are found by simulation.
# Every register, macro and port takes the same random values in each
# netlist, and the registers behind the kept module's inputs take patterns
# that exercise the changed term.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


class Context:
    def __init__(self, module, cells, values):
        self.module = module
        self.cells = cells
        self.values = values
        self.by_signature = {}
        self.drivers = {}
        self.readers = {}
        for instance, (master, pins) in module.cells.items():
            if master not in cells:
                continue
            inputs, outputs = cells[master]
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (instance, pin)
                elif pin in inputs:
                    self.readers.setdefault(net, []).append((instance, pin))
        for net, value in values.items():
            if net in self.drivers:
                self.by_signature.setdefault(value, []).append((net, 0))
                self.by_signature.setdefault(~value & MASK, []).append((net, 1))

    def nets_with(self, signature):
        return sorted(self.by_signature.get(signature, []))

    def reader(self, net):
        if net not in self.readers:
            raise SystemExit(f"no cell reads {net}")
        return sorted(self.readers[net])[0]

    def driver(self, net):
        return self.drivers[net]


def or_cover(context, patch, signals, label):
    """Terms whose OR is the OR of the signals: existing nets that are ORs of
    subsets, largest first, then each signal left on its own."""
    found = []
    for net, value in context.values.items():
        if net not in context.drivers:
            continue
        support = [index for index, signal in enumerate(signals) if signal & ~value & MASK == 0]
        if len(support) < 2:
            continue
        combined = 0
        for index in support:
            combined |= signals[index]
        if combined == value:
            found.append((len(support), net, support))
    found.sort(key=lambda item: (-item[0], item[1]))
    covered = set()
    terms = []
    for size, net, support in found:
        if covered & set(support):
            continue
        terms.append(("cell", context.driver(net)))
        covered |= set(support)
    for index, signal in enumerate(signals):
        if index not in covered:
            terms.append(signal_term(context, patch, signal, f"{label} {index}"))
    return terms


def signal_term(context, patch, value, label):
    """A cell pin that reads the signal, or an inverter of its complement."""
    for inverted in (0, 1):
        for net, polarity in context.by_signature.get(value, []):
            if polarity == inverted and net in context.readers:
                term = ("cell", context.reader(net))
                if inverted:
                    term = patch.gate("INVx1_ASAP7_75t_R", {"A": term})
                return term
    raise SystemExit(f"no net of the database carries {label}")


class Patch:
    def __init__(self, name):
        self.name = name
        self.gates = []
        self.replace = []
        self.output = None

    def gate(self, master, pins, output_pin="Y"):
        name = f"{self.name}_{len(self.gates)}"
        self.gates.append((name, master, pins, output_pin))
        return ("new", name)

    def or_tree(self, terms):
        while len(terms) > 1:
            group, terms = terms[:5], terms[5:]
            master = {2: "OR2x2", 3: "OR3x1", 4: "OR4x1", 5: "OR5x1"}[len(group)] + "_ASAP7_75t_R"
            terms.append(self.gate(master, dict(zip("ABCDE", group))))
        return terms[0]

    def apply(self, module, cells):
        """The patched netlist, for the simulation check."""
        net_of = lambda instance, pin: module.cells[instance][1][pin]
        resolved = {}
        for name, master, pins, output_pin in self.gates:
            connected = {}
            for pin, (kind, value) in pins.items():
                connected[pin] = f"eco_{value}" if kind == "new" else net_of(*value)
            connected[output_pin] = f"eco_{name}"
            module.cells[f"eco_{name}"] = (master, connected)
            resolved[name] = f"eco_{name}"
        target = f"eco_{self.output[1]}"
        inverse = f"eco_{self.name}_inverse"
        module.cells[inverse] = ("INVx1_ASAP7_75t_R", {"A": target, "Y": inverse})
        for instance, pin, inverted in self.replace:
            old_net = net_of(instance, pin)
            for other, (master, pins) in module.cells.items():
                if other.startswith("eco_") or master not in cells:
                    continue
                for load_pin in cells[master][0]:
                    if pins.get(load_pin) == old_net:
                        pins[load_pin] = inverse if inverted else target

    def tcl(self):
        def source(term):
            kind, value = term
            if kind == "new":
                return f"{{new {value}}}"
            return f"{{cell {{{value[0]}}} {value[1]}}}"
        lines = [f"dict set eco_patches {self.name} gates {{"]
        for name, master, pins, output_pin in self.gates:
            pin_list = " ".join(f"{pin} {source(term)}" for pin, term in pins.items())
            lines.append(f"  {{{name} {master} {output_pin} {{{pin_list}}}}}")
        lines.append("}")
        replaced = " ".join(f"{{{{{instance}}} {pin} {inverted}}}" for instance, pin, inverted in self.replace)
        lines.append(f"dict set eco_patches {self.name} replace {{{replaced}}}")
        lines.append(f"dict set eco_patches {self.name} output {source(self.output)}")
        return "\n".join(lines)

    def record(self, taps=None):
        def source(term):
            kind, value = term
            if kind == "new":
                return ["new", value]
            if taps is None:
                return ["cell", value[0], value[1], 0]
            return ["cell", *taps.tap(*value)]
        return {
            "gates": [[name, master, output_pin, {pin: source(term) for pin, term in pins.items()}]
                      for name, master, pins, output_pin in self.gates],
            "replace": [list(replaced) for replaced in self.replace],
            "output": source(self.output),
        }


# METAL-ONLY TAPS
# A spare input reads either polarity of a signal, because the spare
# synthesis absorbs the inversion. Each input takes the net with the fewest
# buffer and inverter stages behind its register, and then the fewest loads,
# so that an existing inverter loaded by the new branch stays off the path.
class Taps:
    def __init__(self, module, cells, sequential, values, replaced):
        self.module = module
        self.cells = cells
        self.values = values
        self.drivers = netlist.drivers_of(module, cells, sequential)
        self.loads = {}
        for instance, (master, pins) in module.cells.items():
            inputs = cells[master][0] if master in cells else sequential.get(master, ([], []))[0]
            for pin, net in pins.items():
                if pin.split("[")[0] in inputs:
                    self.loads[net] = self.loads.get(net, 0) + 1
        self.by_value = {}
        for net, value in values.items():
            if net in self.drivers and net not in replaced:
                self.by_value.setdefault(value, []).append(net)

    def stages(self, net):
        """Buffers and inverters between the net and the register behind it,
        or None where a logic gate drives it."""
        count = 0
        while net in self.drivers:
            instance, pin, master = self.drivers[net]
            if master not in self.cells:
                return count
            inputs, outputs = self.cells[master]
            function = outputs[pin].replace(" ", "")
            if len(inputs) != 1 or function not in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                return None
            count += 1
            net = self.module.cells[instance][1][inputs[0]]
        return None

    def tap(self, instance, pin):
        """(instance, pin, inverted) of the net that the input should read."""
        net = self.module.cells[instance][1][pin]
        value = self.values[net]
        candidates = []
        for inverted, wanted in ((0, value), (1, ~value & MASK)):
            for other in self.by_value.get(wanted, []):
                count = self.stages(other)
                if count is not None:
                    candidates.append((count, self.loads.get(other, 0), inverted, other))
        if not candidates:
            return instance, pin, 0
        _, _, inverted, chosen = min(candidates)
        driver, driver_pin, _ = self.drivers[chosen]
        return driver, driver_pin, inverted


def trace(synth, drivers, cells, net):
    """(register output key, inverted) behind a net of the synthesized netlist,
    through buffers and inverters."""
    inverted = 0
    while True:
        if net not in drivers:
            raise SystemExit(f"{net} has no driver in the synthesized netlist")
        instance, pin, master = drivers[net]
        if master not in cells:
            return f"{instance}/{pin}", inverted
        inputs, outputs = cells[master]
        function = outputs[pin].replace(" ", "")
        if len(inputs) != 1 or function not in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
            raise SystemExit(f"{net} comes from {master} {instance}, not from a register through buffers")
        inverted ^= function != inputs[0]
        net = synth.cells[instance][1][inputs[0]]


class Signals:
    """Port bits of the kept instance as values at the registers behind them."""

    def __init__(self, synth, cells, sequential, ports):
        self.drivers = netlist.drivers_of(synth, cells, sequential)
        self.synth = synth
        self.cells = cells
        self.ports = ports
        self.patterns = {}

    def set(self, port, bit, value):
        key, inverted = trace(self.synth, self.drivers, self.cells, self.ports[port][bit])
        self.patterns[key] = value ^ (MASK if inverted else 0)
        return value

    def apply(self, values, keys):
        """Overrides the random register values of one netlist."""
        by_key = {key: net for net, key in keys.items()}
        for key, value in self.patterns.items():
            if key not in by_key:
                raise SystemExit(f"register output {key} is not in the database's netlist")
            values[by_key[key]] = value


# ECO 1: ROUND HALF TO EVEN
# Channel c of the kept tfu_round reads norm[36c+35:36c], a Q20.16 value.
def round_patterns(signals):
    generator = random.Random(11)
    channels = []
    for channel in range(len(signals.ports["norm"]) // 36):
        zero_sticky = generator.getrandbits(PATTERNS)
        one_hot = generator.getrandbits(PATTERNS) & ~zero_sticky
        hot_bit = [generator.randrange(15) for _ in range(PATTERNS)]
        in_range = generator.getrandbits(PATTERNS)
        bits = []
        for bit in range(36):
            value = generator.getrandbits(PATTERNS)
            if bit < 15:
                value &= ~zero_sticky
                hot = sum(1 << index for index in range(PATTERNS) if hot_bit[index] == bit)
                value = (value & ~one_hot) | (hot & one_hot)
            if bit > 31:
                value = (value & ~in_range) | (bits[31] & in_range)
            bits.append(signals.set("norm", 36 * channel + bit, value & MASK))
        channels.append(bits)
    return channels


def round_half_even(context, channels):
    patches = []
    for channel, bits in enumerate(channels):
        sticky = 0
        for index in range(15):
            sticky |= bits[index]
        old = bits[15] & (sticky | (~bits[35] & MASK))
        nets = context.nets_with(old)
        if not nets:
            raise SystemExit(f"channel {channel}: no net carries the round-up decision")
        patch = Patch(f"round{channel}")
        for found, inverted in nets:
            patch.replace.append((*context.driver(found), inverted))
        sticky_node = patch.or_tree(or_cover(context, patch, bits[:15], "norm bit"))
        patch.output = patch.gate("OA21x2_ASAP7_75t_R", {
            "A1": sticky_node,
            "A2": signal_term(context, patch, bits[16], "norm bit 16"),
            "B": signal_term(context, patch, bits[15], "norm bit 15")})
        patches.append(patch)
    return patches


# ECO 2: FOUR FREE CREDITS
def credit_patterns(signals, lane_count):
    generator = random.Random(12 + lane_count)
    few = generator.getrandbits(PATTERNS)
    credits = []
    for bit in range(7):
        value = generator.getrandbits(PATTERNS)
        if bit >= 2:
            value &= ~few & MASK
        credits.append(signals.set("free_credits", bit, value))
    return credits


def credit_four(context, credits, name):
    old = 0
    for value in credits:
        old |= value
    nets = context.nets_with(old)
    if not nets:
        raise SystemExit(f"{name}: no net carries the issue decision")
    patch = Patch(name)
    for found, inverted in nets:
        patch.replace.append((*context.driver(found), inverted))
    patch.output = patch.or_tree(or_cover(context, patch, credits[2:], "credit bit"))
    if patch.output[0] != "new":
        raise SystemExit(f"{name}: the new decision needs no gate")
    return patch


def check_scan_loads(module, cells, net):
    readers = {}
    for instance, (master, pins) in module.cells.items():
        for pin, pin_net in pins.items():
            readers.setdefault(pin_net, []).append((instance, master, pin))
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, master, pin in readers.get(current, []):
            if pin in ("SI", "SE"):
                raise SystemExit(f"replaced net {net} reaches the scan input {instance}/{pin}")
            if master in cells and len(cells[master][0]) == 1:
                inputs, outputs = cells[master]
                if pin == inputs[0]:
                    pending.extend(module.cells[instance][1][output] for output in outputs
                                   if output in module.cells[instance][1])


def compare(reference, patched, cells, sequential, values_of):
    """Inputs of every register and macro of the reference, against the patched
    database's, on the same register values."""
    compared = 0
    wrong = []
    reference_values = values_of(reference)
    patched_values = values_of(patched)
    for instance, (master, pins) in reference.cells.items():
        if master in cells or master not in sequential or instance not in patched.cells:
            continue
        patched_pins = patched.cells[instance][1]
        for pin in pins:
            if pin.split("[")[0] not in sequential[master][0] or pin not in patched_pins:
                continue
            if pin.upper() in ("CLK", "SE", "SI"):
                continue
            expected = reference_values.get(pins[pin])
            got = patched_values.get(patched_pins[pin])
            if expected is None or got is None:
                continue
            compared += 1
            if expected != got:
                wrong.append(f"{instance}/{pin}")
    return compared, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the netlist written from the routed database")
    parser.add_argument("--reference", required=True, help="the synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--eco", choices=["round", "credit"], required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", help="the patches as JSON, for the metal-only ECO")
    parser.add_argument("--taps", action="store_true",
                        help="inputs of the JSON patches read the net of either polarity nearest a register")
    parser.add_argument("--patched", help="a netlist with the patches in place, checked in place of the patches found here")
    arguments = parser.parse_args()
    cells, sequential = netlist.read_liberty_functions(netlist.platform_liberty("TT") + arguments.liberty)
    synth = netlist.flatten(arguments.synth, arguments.top)
    flat = netlist.read_module(arguments.netlist, arguments.top)
    values, keys = netlist.free_inputs(flat, cells, sequential, PATTERNS)
    patches = []
    if arguments.eco == "round":
        signals = Signals(synth, cells, sequential, netlist.connections(arguments.synth, "u_round"))
        channels = round_patterns(signals)
        signals.apply(values, keys)
        context = Context(flat, cells, netlist.simulate(flat, cells, values, PATTERNS))
        patches = round_half_even(context, channels)
    else:
        for lane_count, (module_name, instance) in enumerate(netlist.instances_of(arguments.synth, "tfu_credit_check")):
            signals = Signals(synth, cells, sequential, netlist.connections(arguments.synth, instance))
            credits = credit_patterns(signals, lane_count)
            signals.apply(values, keys)
            context = Context(flat, cells, netlist.simulate(flat, cells, values, PATTERNS))
            lane = instance.split("[")[1].split("]")[0]
            patches.append(credit_four(context, credits, f"credit{lane}"))

    # A replaced net must not reach a scan input, which the comparison below
    # leaves out, through buffers or inverters either.
    for patch in patches:
        for instance, pin, inverted in patch.replace:
            check_scan_loads(flat, cells, flat.cells[instance][1][pin])

    # CHECK
    # The patched database against the patched RTL's synthesis, on the same
    # register values.
    if arguments.patched:
        patched = netlist.read_module(arguments.patched, arguments.top)
    else:
        patched = copy.deepcopy(flat)
        for patch in patches:
            patch.apply(patched, cells)
    reference = netlist.flatten(arguments.reference, arguments.top)

    def values_of(module):
        module_values, module_keys = netlist.free_inputs(module, cells, sequential, PATTERNS)
        by_key = {key: net for net, key in module_keys.items()}
        for net, key in keys.items():
            if key in by_key:
                module_values[by_key[key]] = values[net]
        return netlist.simulate(module, cells, module_values, PATTERNS)

    compared, wrong = compare(reference, patched, cells, sequential, values_of)
    base_compared, base_wrong = compare(reference, flat, cells, sequential, values_of)
    print(f"register and macro inputs compared: {compared}; the base differs at {len(base_wrong)}, the patched database at {len(wrong)}")
    if wrong or compared == 0 or not base_wrong:
        raise SystemExit(f"patch check failed: {wrong[:6]}")
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by flow/eco/patch_points.py from {arguments.netlist}\n")
        handle.write("set eco_patches [dict create]\n")
        for patch in patches:
            handle.write(patch.tcl() + "\n")
    if arguments.json:
        taps = None
        if arguments.taps:
            replaced = {flat.cells[instance][1][pin] for patch in patches for instance, pin, _ in patch.replace}
            taps = Taps(flat, cells, sequential, context.values, replaced)
        with open(arguments.json, "w") as handle:
            json.dump({patch.name: patch.record(taps) for patch in patches}, handle, indent=1)
    for patch in patches:
        replaced = ", ".join(f"{instance}/{pin}{' (inverted)' if inverted else ''}" for instance, pin, inverted in patch.replace)
        print(f"{patch.name}: {len(patch.gates)} new gates replace {replaced}")


if __name__ == "__main__":
    sys.exit(main())
