#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import Counter, defaultdict


# LIBERTY

def read_liberty(path, cells):
    """Adds {cell: {"pins": {pin: direction}, "clock": set, "sequential": bool}}."""
    text = open(path).read()
    depth = 0
    cell = None
    pin = None
    cell_depth = pin_depth = -1
    token = re.compile(r'(\{|\}|\bcell\s*\(\s*"?([^")]+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)'
                       r'|\bdirection\s*:\s*"?(\w+)"?|(?<!_)\bfunction\s*:\s*"([^"]*)"|\bclock\s*:\s*"?true"?|\b(ff|latch|statetable)\s*\()')
    for match in token.finditer(text):
        item = match.group(0)
        if item == "{":
            depth += 1
        elif item == "}":
            depth -= 1
            if depth < pin_depth:
                pin = None
                pin_depth = -1
            if depth < cell_depth:
                cell = None
                cell_depth = -1
        elif match.group(2):
            cell = match.group(2)
            cell_depth = depth + 1
            cells[cell] = {"pins": {}, "clock": set(), "sequential": False, "function": {}}
        elif match.group(3) and cell:
            pin = match.group(3)
            pin_depth = depth + 1
        elif match.group(4) and cell and pin:
            cells[cell]["pins"][pin] = match.group(4)
        elif match.group(5) is not None and cell and pin:
            cells[cell]["function"][pin] = match.group(5)
        elif item.startswith("clock") and cell and pin:
            cells[cell]["clock"].add(pin)
        elif match.group(6) and cell:
            cells[cell]["sequential"] = True


# NETLIST

class Netlist:
    def __init__(self, path):
        self.insts = {}                 # name: (master, {pin: net})
        self.ports = {}                 # bit name: direction
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold ';', so split by hand.
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    @staticmethod
    def name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        if words[0] in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{self.name(name)}[{bit}]"] = words[0]
            else:
                for name in rest.split(","):
                    self.ports[self.name(name)] = words[0]
            return
        if words[0] == "wire":
            return
        if words[0] == "assign":
            raise SystemExit(f"assign statements are not handled: {statement[:80]}")
        master = words[0]
        rest = words[1]
        open_index = rest.index("(")
        inst = self.name(rest[:open_index])
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", rest[open_index + 1:]):
            value = value.strip()
            if value.startswith("{"):
                items = [self.name(item) for item in re.findall(r"\\\S+|[^\s,{}]+", value)]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
            elif value:
                pins[pin] = self.name(value)
        self.insts[inst] = (master, pins)


def base_name(inst):
    """A register's name without the cell-type suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", inst)


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-synth", required=True, help="the synthesis netlist that the routed one came from")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scope", action="append", required=True, help="instance prefix of the changed logic")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for lib in args.lib:
        read_liberty(lib, cells)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_synth = Netlist(args.old_synth)

    def is_boundary(master):
        # Registers, clock gates and macros stop a cone
        info = cells.get(master)
        return info is None or info["sequential"] or not info["function"]

    def outputs(master):
        info = cells.get(master)
        if info is None:
            return set()
        return {pin for pin, direction in info["pins"].items() if direction == "output"}

    def direction(master, pin):
        info = cells.get(master)
        if info is not None and pin not in info["pins"]:
            pin = re.sub(r"\[\d+\]$", "", pin)
        if info is None or pin not in info["pins"]:
            raise SystemExit(f"no direction for {master}/{pin}")
        return info["pins"][pin]

    # Drivers and loads of the new netlist
    new_driver = {}
    new_loads = defaultdict(list)
    for inst, (master, pins) in new.insts.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                new_driver[net] = (inst, pin)
            else:
                new_loads[net].append((inst, pin))
    for port, port_direction in new.ports.items():
        if port_direction == "input":
            new_driver[port] = (None, port)

    old_by_base = {}
    for inst, (master, pins) in old.insts.items():
        old_by_base.setdefault(base_name(inst), inst)

    def in_scope(inst):
        return any(inst.startswith(prefix) for prefix in args.scope)

    registers = [inst for inst, (master, pins) in new.insts.items() if is_boundary(master) and master in cells]
    added_registers = [inst for inst in registers if base_name(inst) not in old_by_base]
    seeds = {inst for inst in registers if in_scope(inst)} | set(added_registers)

    # CONES
    cone_cache = {}

    def cone(net):
        """Combinational cells behind a net of the new netlist, and the leaf nets that they read."""
        if net in cone_cache:
            return cone_cache[net]
        cells_seen = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ("1'b0", "1'b1"):
                raise SystemExit(f"constant {current} in a cone: not handled")
            driver = new_driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} of the new netlist has no driver")
            inst, pin = driver
            if inst is None or is_boundary(new.insts[inst][0]):
                leaves.add(current)
                continue
            cells_seen.add(inst)
            master, pins = new.insts[inst]
            for input_pin, input_net in pins.items():
                if direction(master, input_pin) == "input":
                    stack.append(input_net)
        cone_cache[net] = (cells_seen, leaves)
        return cone_cache[net]

    def leaf_registers(net):
        result = set()
        for leaf in cone(net)[1]:
            inst, pin = new_driver[leaf]
            if inst is not None:
                result.add(inst)
        return result

    # Endpoints: every input pin of a boundary instance, and every output port
    endpoints = []
    for inst, (master, pins) in new.insts.items():
        if is_boundary(master):
            for pin, net in pins.items():
                if direction(master, pin) == "input":
                    endpoints.append((inst, pin, net))
    # An endpoint is affected when its function differs from the one that the
    # same synthesis gave for the released RTL. Both netlists are simulated on
    # the same random values of registers, ports and macro outputs, matched by
    # name, 512 patterns at once. The equivalence check of the result is the
    # proof; this only finds what must change.
    width = 512
    mask = (1 << width) - 1
    random_source = random.Random(1)
    leaf_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            leaf_values[key] = random_source.getrandbits(width)
        return leaf_values[key]

    compiled = {}

    def cell_function(master, pin):
        key = (master, pin)
        if key not in compiled:
            text = cells[master]["function"].get(pin)
            if text is None:
                raise SystemExit(f"{master}/{pin} has no function")
            text = text.replace("!", "~").replace("+", "|").replace("*", "&")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            text = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda m: "mask" if m.group(1) == "1" else "0", text)
            compiled[key] = eval("lambda v, mask: (" + text + ") & mask")
        return compiled[key]

    def signatures(netlist):
        drivers = {}
        for inst, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if direction(master, pin) == "output":
                    drivers[net] = (inst, pin)
        memo = {"1'b0": 0, "1'b1": mask}

        def signature(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in memo:
                    continue
                driver = drivers.get(current)
                if driver is None:
                    memo[current] = leaf_value(("port", current))
                    continue
                inst, pin = driver
                master, pins = netlist.insts[inst]
                if is_boundary(master):
                    if master in cells and pin.endswith("_N"):
                        memo[current] = ~leaf_value((base_name(inst), pin[:-2])) & mask
                    else:
                        memo[current] = leaf_value((base_name(inst), pin))
                    continue
                inputs = [(p, n) for p, n in pins.items() if direction(master, p) == "input"]
                if not expanded:
                    stack.append((current, True))
                    stack.extend((n, False) for p, n in inputs if n not in memo)
                    continue
                values = {p: memo[n] for p, n in inputs}
                memo[current] = cell_function(master, pin)(values, mask)
            return memo[net]
        return signature

    new_signature = signatures(new)
    old_signature = signatures(old_synth)
    old_synth_by_base = {base_name(inst): inst for inst in old_synth.insts}
    affected = []
    for inst, pin, net in endpoints:
        master = new.insts[inst][0]
        clock_pin = pin in cells.get(master, {"clock": set()})["clock"]
        old_inst = old_synth_by_base.get(base_name(inst))
        if inst in added_registers:
            if not clock_pin:
                affected.append((inst, pin, net))
            continue
        if old_inst is None:
            raise SystemExit(f"{inst} is in neither the routed nor the released synthesis netlist")
        old_net = old_synth.insts[old_inst][1].get(pin)
        if old_net is None or new_signature(net) != old_signature(old_net):
            if clock_pin:
                raise SystemExit(f"the clock of {inst} changed: not handled")
            affected.append((inst, pin, net))
            if not in_scope(inst):
                print(f"note: {inst}/{pin} outside the scope takes a new cone")
    for port, port_direction in new.ports.items():
        if port_direction == "output" and leaf_registers(port) & seeds:
            raise SystemExit(f"output port {port} reads the changed logic: not handled")

    # NET MAP
    # A leaf net of the new netlist maps to the net that an unchanged load of
    # it sees in the routed netlist, so that the copy takes the same buffered
    # branch as its neighbours, else to the net of the routed driver.
    affected_pins = {(inst, pin) for inst, pin, net in affected}
    old_net_of = {}

    def map_leaf(net):
        if net in old_net_of:
            return old_net_of[net]
        votes = Counter()
        for inst, pin in new_loads.get(net, []):
            if (inst, pin) in affected_pins or inst not in new.insts:
                continue
            old_inst = old_by_base.get(base_name(inst))
            if old_inst is None or base_name(inst) != base_name(old_inst):
                continue
            master = new.insts[inst][0]
            if not is_boundary(master):
                continue
            old_pins = old.insts[old_inst][1]
            if pin in old_pins:
                votes[old_pins[pin]] += 1
        if votes:
            result = votes.most_common(1)[0][0]
        else:
            inst, pin = new_driver[net]
            if inst is None:
                result = pin
            else:
                old_inst = old_by_base.get(base_name(inst))
                if old_inst is None:
                    result = None           # a new register's output
                else:
                    result = old.insts[old_inst][1].get(pin)
                    if result is None:
                        raise SystemExit(f"{old_inst}/{pin} is unconnected in the routed netlist")
        old_net_of[net] = result
        return result

    # COPY
    copied_cells = set()
    for inst, pin, net in affected:
        copied_cells |= cone(net)[0]
    copy_name = {inst: args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", inst) for inst in copied_cells}
    net_name = {}

    def patched_net(net):
        """The routed netlist's name for a net of the new netlist, after the patch."""
        if net in net_name:
            return net_name[net]
        inst, pin = new_driver[net]
        if inst is None or is_boundary(new.insts[inst][0]):
            mapped = map_leaf(net)
            if mapped is None:
                mapped = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
                created_nets.append(mapped)
        else:
            mapped = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
            created_nets.append(mapped)
        net_name[net] = mapped
        return mapped

    created_nets = []
    lines = []
    removed = set()
    connections = []            # (instance, pin, net)
    disconnections = []         # (instance, pin)

    # New registers first, so that cones can read them
    for inst in sorted(added_registers):
        master, pins = new.insts[inst]
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                net_name[net] = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
                created_nets.append(net_name[net])

    for inst in sorted(copied_cells):
        master, pins = new.insts[inst]
        for pin, net in sorted(pins.items()):
            connections.append((copy_name[inst], pin, patched_net(net)))

    for inst in sorted(added_registers):
        master, pins = new.insts[inst]
        for pin, net in sorted(pins.items()):
            if direction(master, pin) == "output":
                connections.append((inst, pin, net_name[net]))
            else:
                connections.append((inst, pin, patched_net(net)))

    for inst, pin, net in sorted(affected):
        if inst in added_registers:
            continue
        old_inst = old_by_base.get(base_name(inst))
        if old_inst is None:
            raise SystemExit(f"{inst} has no match in the routed netlist")
        new_master = new.insts[inst][0]
        old_master = old.insts[old_inst][0]
        old_pins = old.insts[old_inst][1]
        if pin not in cells[old_master]["pins"]:
            raise SystemExit(f"{old_inst} ({old_master}) has no pin {pin} of {new_master}")
        target = patched_net(net)
        if old_pins.get(pin) == target:
            continue
        if pin in old_pins:
            disconnections.append((old_inst, pin))
        connections.append((old_inst, pin, target))

    # The register types must agree, apart from scan
    for inst in sorted(seeds - set(added_registers)):
        old_inst = old_by_base.get(base_name(inst))
        new_master = new.insts[inst][0]
        old_master = old.insts[old_inst][0]
        plain = old_master.replace("__sdf", "__df").replace("__sedf", "__edf")
        if re.sub(r"_\d+$", "", plain) != re.sub(r"_\d+$", "", new_master):
            raise SystemExit(f"{old_inst} is {old_master} in the routed netlist and {new_master} in the new one")

    # DEAD CELLS
    # Loads of each routed net after the patch, then cells whose outputs drive
    # nothing are taken out, round after round. Diodes on a removed net go too.
    loads = defaultdict(set)
    for inst, (master, pins) in old.insts.items():
        for pin, net in pins.items():
            if master not in cells or direction(master, pin) != "output":
                loads[net].add((inst, pin))
    for inst, pin in disconnections:
        loads[old.insts[inst][1][pin]].discard((inst, pin))
    for inst, pin, net in connections:
        loads[net].add((inst, pin))
    output_ports = {port for port, port_direction in old.ports.items() if port_direction == "output"}
    changed = True
    while changed:
        changed = False
        for inst, (master, pins) in old.insts.items():
            if inst in removed or master not in cells or is_boundary(master):
                continue
            out_nets = [net for pin, net in pins.items() if direction(master, pin) == "output"]
            if not out_nets:
                continue
            if any(loads[net] or net in output_ports for net in out_nets):
                continue
            removed.add(inst)
            changed = True
            for pin, net in pins.items():
                if direction(master, pin) == "input":
                    loads[net].discard((inst, pin))
    alive = set(output_ports) | {port for port, port_direction in old.ports.items() if port_direction == "input"}
    for inst, (master, pins) in old.insts.items():
        if inst not in removed and "diode" not in master:
            alive.update(pins.values())
    for inst, pin, net in connections:
        alive.add(net)
    for inst, (master, pins) in old.insts.items():
        if "diode" in master and not set(pins.values()) & alive:
            removed.add(inst)

    # OUTPUT
    quote = lambda text: "{" + text + "}"
    with open(args.out, "w") as out:
        for net in created_nets:
            out.write(f"eco_net {quote(net)}\n")
        for inst in sorted(copied_cells):
            out.write(f"eco_inst {quote(copy_name[inst])} {new.insts[inst][0]}\n")
        for inst in sorted(added_registers):
            out.write(f"eco_inst {quote(inst)} {new.insts[inst][0]}\n")
        for inst, pin in disconnections:
            out.write(f"eco_disconnect {quote(inst)} {pin}\n")
        for inst, pin, net in connections:
            out.write(f"eco_connect {quote(inst)} {pin} {quote(net)}\n")
        for inst in sorted(removed):
            out.write(f"eco_remove {quote(inst)}\n")

    print(f"affected endpoints {len(affected)}, copied cells {len(copied_cells)}, "
          f"added registers {len(added_registers)}, reconnected pins {len(disconnections)}, "
          f"removed cells {len(removed)}")


if __name__ == "__main__":
    sys.exit(main())
