#!/usr/bin/env python3
# ==============================================================================
# functional_eco_top.py    Register cone comparison for the trigger top
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import functional_eco as base

MACRO_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},.;]")


# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

def read_macros(paths):
    """Output pins and bus bits of every macro in the LEF files, supply pins
    left out."""
    outputs = {}
    buses = {}
    for path in paths:
        macro = None
        pin = None
        direction = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
                buses[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                direction = None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                direction = "SUPPLY"
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if direction in ("INPUT", "OUTPUT"):
                    found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    if found:
                        buses[macro].setdefault(found.group(1), set()).add(int(found.group(2)))
                    else:
                        buses[macro][pin] = None
                    if direction == "OUTPUT":
                        outputs[macro].add(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs, buses


# ------------------------------------------------------------------------------
# Netlist with black boxes
# ------------------------------------------------------------------------------

# The SRAMs and the partitions are black boxes in the top's synthesis. Their
# outputs are leaves of the cones, like register outputs, and their inputs are
# compared like register inputs. Their bus pins take concatenations and slices,
# which are split into bits here.
class TopNetlist(base.Netlist):
    def __init__(self, path, library, macro_buses):
        self.macro_buses = macro_buses
        super().__init__(path, library)

    def bits(self, token):
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return ["1'b" + str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        found = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", token)
        if found:
            name, high, low = found.group(1), int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if token in self.buses:
            high, low = self.buses[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [base.database_name(token)]

    def instance(self, statement):
        tokens = MACRO_TOKEN.findall(statement)
        cell = tokens[0]
        if cell not in self.macro_buses:
            super().instance(statement)
            return
        name = base.database_name(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != "." or tokens[position + 2] != "(":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                position += 1
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")" and depth == 0:
                    break
                elif token != ",":
                    nets.extend(self.bits(token))
            if not nets:
                continue
            indices = self.macro_buses[cell].get(pin)
            if indices is None:
                if len(nets) != 1:
                    raise ValueError(f"{self.path}: {name}.{pin} takes {len(nets)} bits")
                pins[pin] = nets[0]
                continue
            if len(nets) != len(indices):
                raise ValueError(f"{self.path}: {name}.{pin} takes {len(nets)} bits of {len(indices)}")
            for index, net in zip(sorted(indices, reverse=True), nets):
                pins[f"{pin}[{index}]"] = net
        self.instances[name] = (cell, pins)


# ------------------------------------------------------------------------------
# Renamed registers
# ------------------------------------------------------------------------------

# Synthesis names a register after the net that it drives, so a register
# whose output now passes through new logic takes another name
# (ld_data[0]_reg becomes u_ctrl.sram_word[0]_reg). Removed and added
# registers of one cell family and clock start in one class and share a
# leaf value. A class is split by the values at their inputs until no class
# changes, and each class left with one frozen and one revised register is
# one register renamed.
def renamed_registers(frozen, revised, patterns, seed):
    removed = sorted(set(frozen.registers()) - set(revised.registers()))
    added = sorted(set(revised.registers()) - set(frozen.registers()))

    def key(netlist, name):
        return (base.family(netlist.instances[name][0]),
                tuple(netlist.clock_root(netlist.input_pins(name).get("CLK", "clk"))))

    classes = {}
    for name in removed:
        classes.setdefault(key(frozen, name), []).append(("frozen", name))
    for name in added:
        classes.setdefault(key(revised, name), []).append(("revised", name))
    classes = [members for members in classes.values()
               if {side for side, _ in members} == {"frozen", "revised"}]

    while True:
        member_class = {member: index for index, members in enumerate(classes) for member in members}
        plain_value, mask = base.random_leaves(patterns, seed)

        def leaf_for(side):
            def leaf_value(name, inverted=False):
                parts = name.split(":")
                if parts[0] == "R" and (side, parts[1]) in member_class:
                    name = f"R:class{member_class[(side, parts[1])]}:{parts[2]}"
                return plain_value(name, inverted)
            return leaf_value

        for side, netlist in (("frozen", frozen), ("revised", revised)):
            netlist.values = {}
            netlist.simulate(leaf_for(side), mask)
        split = []
        for members in classes:
            groups = {}
            for side, name in members:
                netlist = frozen if side == "frozen" else revised
                groups.setdefault(netlist.signature(name), []).append((side, name))
            split.extend(group for group in groups.values()
                         if {side for side, _ in group} == {"frozen", "revised"})
        if split == classes:
            break
        classes = split

    pairs = []
    for members in classes:
        if len(members) == 2:
            names = dict(members)
            pairs.append((names["frozen"], names["revised"]))
    return sorted(pairs)


# The revised netlist takes the frozen name of each renamed register, so that
# the comparison and the patch see one register. The database instance is
# renamed at the end of the patch.
def adopt_frozen_names(revised, pairs):
    for old, new in pairs:
        revised.instances[old] = revised.instances.pop(new)
        for net, (name, pin) in list(revised.driver.items()):
            if name == new:
                revised.driver[net] = (old, pin)


# ------------------------------------------------------------------------------
# Nets driven afresh
# ------------------------------------------------------------------------------

# A frozen net whose every load is rewired to the same new net is driven by
# the new cone at its root instead, so that it keeps its repeaters and wires
# (ld_valid into the four partitions, for one). Its old driver is swept then.
def redrive(frozen, rewired):
    by_pin = {(name, pin): reference for name, pin, reference in rewired}
    loads = {}
    for name, (cell, pins) in frozen.instances.items():
        for pin, net in pins.items():
            if pin not in frozen.outputs[cell]:
                loads.setdefault(net, []).append((name, pin))
    redriven = []
    taken = set()
    for name, pin, reference in rewired:
        if reference[0] != "net" or (name, pin) in taken:
            continue
        net = frozen.input_pins(name)[pin]
        driver = frozen.driver.get(net)
        if driver is None or frozen.is_register(driver[0]) or net in frozen.output_ports:
            continue
        cell = frozen.instances[driver[0]][0]
        if base.BUFFER.match(cell) or base.family(cell) == "sky130_fd_sc_hd__conb":
            continue
        if len(frozen.outputs[cell]) != 1:
            continue
        others = loads.get(net, [])
        if any(by_pin.get(load) != reference for load in others):
            continue
        taken.update(others)
        redriven.append((driver[0], driver[1], base.family(cell), reference))
    kept = [row for row in rewired if (row[0], row[1]) not in taken]
    return kept, redriven


# ------------------------------------------------------------------------------
# Leaves of the register cones
# ------------------------------------------------------------------------------

# Random patterns seldom hit a full address decode. hrdata[20:16] read the
# new ENV_ALLOW field only when haddr selects its register, so the 4,096
# patterns gave equal values, the cones stayed frozen and equivalence failed
# on them (trg_feco_7). A register pin that the patterns leave unchanged but
# whose revised cone reads a register or port that its frozen cone does not
# is copied exactly (below). Leaves that only the frozen cone reads are
# allowed, since synthesis drops redundant inputs
# (u_peak.history_candidate[0]_reg).
def cone_leaves(netlist, name, pin):
    leaves = set()
    seen = set()
    pending = [netlist.input_pins(name)[pin]]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            if not net.startswith("1'b"):
                leaves.add(net)
            continue
        driver, pin = netlist.driver[net]
        if netlist.is_register(driver):
            leaves.add(f"{driver}/{pin}")
            continue
        pending.extend(netlist.input_pins(driver).values())
    return leaves


def unseen_changes(frozen, revised, changed):
    found = []
    for name in sorted(set(frozen.registers()) & set(revised.registers()) - set(changed)):
        for pin, net in sorted(revised.input_pins(name).items()):
            if pin in base.CLOCK_PINS:
                continue
            frozen_net = frozen.input_pins(name).get(pin)
            if frozen_net is None or cone_leaves(revised, name, pin) - cone_leaves(frozen, name, pin):
                found.append((name, pin))
    return found


# ------------------------------------------------------------------------------
# Exact cone copies
# ------------------------------------------------------------------------------

# A pin whose revised cone reads new leaves takes a copy of that cone gate by
# gate, down to register outputs, macro outputs and ports, with no net matched
# by value on the way: a decode that the patterns never select would compare
# equal to the frozen net beside it. Buffers are passed through.
def exact_cones(frozen, revised, pins, added):
    added_set = set(added)
    references = {}
    gates = []

    def reference(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in references:
                stack.pop()
                continue
            driver = revised.driver.get(net)
            if net.startswith("1'b"):
                references[net] = ["tie", net[-1]]
            elif driver is None:
                if net not in revised.inputs:
                    raise ValueError(f"{net} has no driver in the revised netlist")
                references[net] = ["port", net]
            elif driver[0] in added_set:
                references[net] = ["net", net]
            else:
                name, pin = driver
                cell, connections = revised.instances[name]
                inputs = revised.input_pins(name)
                if base.family(cell) == "sky130_fd_sc_hd__conb":
                    references[net] = ["tie", "1" if pin == "HI" else "0"]
                elif revised.is_register(name):
                    if name not in frozen.instances:
                        raise ValueError(f"{name} drives {net} but is not in the frozen netlist")
                    references[net] = ["register", name, pin]
                elif base.BUFFER.match(cell):
                    if inputs["A"] not in references:
                        stack.append(inputs["A"])
                        continue
                    references[net] = references[inputs["A"]]
                else:
                    pending = [other for other in inputs.values() if other not in references]
                    if pending:
                        stack.extend(pending)
                        continue
                    copy = {pin: references[other] for pin, other in sorted(inputs.items())}
                    for output in sorted(revised.outputs[cell]):
                        if output in connections:
                            output_net = "eco_x_" + connections[output].lstrip("_")
                            copy[output] = ["net", output_net]
                            references[connections[output]] = ["net", output_net]
                    gates.append(("eco_x_" + name.lstrip("_"), cell, copy))
            stack.pop()
        return references[start]

    rewired = [(name, pin, reference(revised.input_pins(name)[pin])) for name, pin in pins]
    return rewired, gates


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the register cones of two top syntheses and write a database patch")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a black box, once for each")
    parser.add_argument("--frozen", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--revised", required=True, help="synthesis of the revised RTL")
    parser.add_argument("--patch", required=True, help="Tcl patch that eco/functional_eco_top.tcl applies")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    outputs, functions, sequential = base.read_liberty(arguments.liberty)
    macro_outputs, macro_buses = read_macros(arguments.macro_lef)
    outputs.update(macro_outputs)
    sequential |= set(macro_outputs)
    library = (outputs, functions, sequential)

    frozen = TopNetlist(arguments.frozen, library, macro_buses)
    revised = TopNetlist(arguments.revised, library, macro_buses)
    renamed = renamed_registers(frozen, revised, arguments.patterns, arguments.seed)
    adopt_frozen_names(revised, renamed)
    leaf_value, mask = base.random_leaves(arguments.patterns, arguments.seed)
    for netlist in (frozen, revised):
        netlist.values = {}
        netlist.simulate(leaf_value, mask)

    changed, added, removed, ports = base.compare(frozen, revised)
    unseen = unseen_changes(frozen, revised, changed)
    registers, rewired, gates, port_rows = base.build_patch(frozen, revised, changed, added, ports, mask)
    exact_rewired, exact_gates = exact_cones(frozen, revised, unseen, added)
    rewired += exact_rewired
    gates += exact_gates
    rewired, redriven = redrive(frozen, rewired)
    base.write_patch(arguments.patch, removed, registers, rewired, gates, port_rows)
    with open(arguments.patch, "a") as file:
        for variable, rows in (("eco_redriven", redriven), ("eco_renamed", renamed)):
            file.write(f"\nset {variable} {{\n")
            for row in rows:
                file.write("  " + base.tcl(list(row)) + "\n")
            file.write("}\n")

    # Report
    macros = set(macro_outputs)
    figures = [
        ("registers, frozen", len([name for name in frozen.registers() if frozen.instances[name][0] not in macros])),
        ("registers, revised", len([name for name in revised.registers() if revised.instances[name][0] not in macros])),
        ("registers changed", len([name for name in changed if frozen.instances[name][0] not in macros])),
        ("macros changed", len([name for name in changed if frozen.instances[name][0] in macros])),
        ("registers added", len(added)),
        ("registers removed", len(removed)),
        ("registers renamed", len(renamed)),
        ("output ports changed", len(ports)),
        ("pins rewired", len(rewired)),
        ("nets driven afresh", len(redriven)),
        ("gates copied", len(gates)),
        ("pins copied exactly", len(unseen)),
        ("gates copied exactly", len(exact_gates)),
    ]
    lines = [f"{name:<24}{value:>8}" for name, value in figures] + [""]
    lines += [f"changed   {name}" for name in changed]
    lines += [f"added     {name}" for name in added]
    lines += [f"removed   {name}" for name in removed]
    lines += [f"renamed   {old} {new}" for old, new in renamed]
    lines += [f"port      {name}" for name in ports]
    lines += [f"rewired   {name}/{pin}" for name, pin, _ in rewired]
    lines += [f"redriven  {name}/{pin}" for name, pin, _, _ in redriven]
    lines += [f"exact     {name}/{pin}" for name, pin in unseen]
    lines += [f"copied    {name} {cell}" for name, cell, _ in gates]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(figures)]))


if __name__ == "__main__":
    sys.exit(main())
