#!/usr/bin/env python3
import argparse
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "common"))
from netlist import Connectivity, NetlistError, enable_root, read_cells, read_netlist  # noqa: E402

ROOT = os.path.normpath(os.path.join(here, "..", ".."))
DOMAIN_RAILS = {"PD_TOP": "VDD", "PD_CMP": "VDD_CMP"}
GROUND = "VSS"
SWITCHED = "PD_CMP"
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
SHOWN = 6


class UpfError(Exception):
    pass


# UPF COMMANDS
# UPF is Tcl. The files here use plain words, braced lists and quoted strings only, so a
# command substitution is rejected rather than evaluated.

def words(text):
    result = []
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
            continue
        if character == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise UpfError("unbalanced braces in %r" % text)
            result.append(text[position + 1:end])
            position = end + 1
        elif character == '"':
            end = text.index('"', position + 1)
            result.append(text[position + 1:end])
            position = end + 1
        elif character == "[":
            raise UpfError("command substitution is not read: %r" % text[position:position + 40])
        else:
            match = re.compile(r"[^\s{}\"]+").match(text, position)
            result.append(match.group(0))
            position = match.end()
    return result


def read_upf(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for part in line.split(";"):
            if part.strip():
                arguments = words(part)
                commands.append((number, arguments[0], arguments[1:]))
    return commands


def options(arguments, repeated=()):
    """Name, then options: -flag value pairs (repeated ones collected in lists) and bare switches."""
    name = None
    values = {key: [] for key in repeated}
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            value = None
            if index + 1 < len(arguments) and not arguments[index + 1].startswith("-"):
                value = arguments[index + 1]
                index += 1
            if word in repeated:
                values[word].append(value)
            else:
                values[word] = value
        elif name is None:
            name = word
        else:
            raise UpfError("unexpected word %r" % word)
        index += 1
    return name, values


class Intent:
    def __init__(self, commands):
        self.version = None
        self.ports = {}
        self.nets = {}
        self.connections = {}
        self.supply_sets = {}
        self.domains = {}
        self.port_states = {}
        self.isolation = {}
        self.isolation_cells = []
        self.level_shifters = {}
        for number, command, arguments in commands:
            try:
                self.apply(command, arguments)
            except (UpfError, IndexError, ValueError) as error:
                raise UpfError("line %d, %s: %s" % (number, command, error))

    def apply(self, command, arguments):
        if command == "upf_version":
            self.version = arguments[0]
        elif command in ("set_scope", "create_pst", "add_pst_state"):
            pass
        elif command == "create_supply_port":
            name, values = options(arguments)
            self.ports[name] = values.get("-direction")
        elif command == "create_supply_net":
            name, values = options(arguments)
            self.nets[name] = values
        elif command == "connect_supply_net":
            name, values = options(arguments)
            self.connections.setdefault(name, []).extend(words(values.get("-ports") or ""))
        elif command == "create_supply_set":
            name, values = options(arguments, repeated=("-function",))
            functions = dict(words(function)[:2] for function in values["-function"])
            self.supply_sets[name] = functions
        elif command == "create_power_domain":
            name, values = options(arguments, repeated=("-supply",))
            supplies = dict(words(supply)[:2] for supply in values["-supply"])
            self.domains[name] = {
                "elements": words(values.get("-elements") or ""),
                "scope": "-include_scope" in values,
                "primary": supplies.get("primary"),
            }
        elif command == "add_port_state":
            name, values = options(arguments, repeated=("-state",))
            self.port_states[name] = {words(state)[0]: words(state)[1] for state in values["-state"]}
        elif command == "set_isolation":
            name, values = options(arguments)
            self.isolation[name] = values
        elif command == "map_isolation_cell":
            name, values = options(arguments, repeated=("-port",))
            values["strategy"] = name
            self.isolation_cells.append(values)
        elif command == "set_level_shifter":
            name, values = options(arguments)
            self.level_shifters[name] = values
        else:
            raise UpfError("command not read by this check")


def model_cells(model):
    """The kit cells that a wrapper module of the RTL instantiates."""
    path = os.path.join(ROOT, "rtl", model + ".sv")
    if not os.path.isfile(path):
        raise UpfError("isolation model %s has no RTL file %s" % (model, os.path.relpath(path, ROOT)))
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+%s\b(.*?);\s*$" % re.escape(model), text, re.M | re.S)
    if not header:
        raise UpfError("%s does not declare module %s" % (os.path.relpath(path, ROOT), model))
    ports = set(re.findall(r"\b(?:input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1)))
    return sorted({cell for cell, _ in KIT_CELL.findall(text)}), ports


def family(cell):
    match = re.match(r"^([A-Z]+\d*)x", cell)
    return match.group(1) if match else cell


def main():
    parser = argparse.ArgumentParser(description="Isolation elements of the UPF against the top netlist")
    parser.add_argument("upf")
    parser.add_argument("netlist", help="netlist of the top level")
    parser.add_argument("--tile-netlist", default="build/dcc_tile/synth.v",
                        help="netlist that declares the tile's ports, if the top netlist does not")
    parser.add_argument("--top", default="dcc_top")
    parser.add_argument("--tile", default="dcc_tile")
    arguments = parser.parse_args()

    try:
        intent = Intent(read_upf(arguments.upf))
        modules, _ = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError("%s has no module %s" % (arguments.netlist, arguments.top))
        if arguments.tile not in modules:
            tile_modules, _ = read_netlist(arguments.tile_netlist)
            if arguments.tile not in tile_modules:
                raise NetlistError("%s has no module %s" % (arguments.tile_netlist, arguments.tile))
            modules[arguments.tile] = tile_modules[arguments.tile]
        cells = read_cells()
        top = modules[arguments.top]
        tile = modules[arguments.tile]
        blocks = {name: module for name, module in modules.items() if name != arguments.top}
        connectivity = Connectivity(top, cells, blocks)
    except (UpfError, NetlistError, OSError) as error:
        print("upf_check: %s" % error)
        print("upf_check: 0 passed, 1 failed")
        return 1
    print("upf_check: %s (UPF %s) against %s" % (arguments.upf, intent.version, arguments.netlist))

    results = []

    def result(name, errors, detail):
        results.append(not errors)
        print("%s: %s: %s" % (name, detail, "FAIL" if errors else "PASS"))
        for error in errors[:SHOWN]:
            print("  %s" % error)
        if len(errors) > SHOWN:
            print("  ... %d more" % (len(errors) - SHOWN))

    # SUPPLIES
    errors = []
    if intent.version not in ("2.0", "2.1"):
        errors.append("upf_version %s, expected 2.0 or 2.1" % intent.version)
    for net, ports in intent.connections.items():
        if net not in intent.nets:
            errors.append("supply net %s is connected but not created" % net)
        errors += ["supply port %s of net %s is not created" % (p, net) for p in ports if p not in intent.ports]
    for name, functions in intent.supply_sets.items():
        for role, net in functions.items():
            if net not in intent.nets:
                errors.append("supply set %s: %s net %s is not created" % (name, role, net))
            elif not intent.connections.get(net):
                errors.append("supply set %s: %s net %s reaches no supply port" % (name, role, net))
    for domain, rail in DOMAIN_RAILS.items():
        supply = intent.domains.get(domain, {}).get("primary")
        functions = intent.supply_sets.get(supply, {})
        if functions.get("power") != rail or functions.get("ground") != GROUND:
            errors.append("%s: primary supply %s is %s, expected power %s and ground %s" % (
                domain, supply, functions or "undefined", rail, GROUND))
    switched_off = [state for state, value in intent.port_states.get(DOMAIN_RAILS[SWITCHED], {}).items() if value == "off"]
    always_off = [state for rail in DOMAIN_RAILS.values() if rail != DOMAIN_RAILS[SWITCHED]
                  for state, value in intent.port_states.get(rail, {}).items() if value == "off"]
    if not switched_off:
        errors.append("%s has no off state" % DOMAIN_RAILS[SWITCHED])
    if always_off:
        errors.append("an always-on rail has an off state")
    result("supplies", errors, "%d ports, %d nets, %d supply sets, %s switched" % (
        len(intent.ports), len(intent.nets), len(intent.supply_sets), DOMAIN_RAILS[SWITCHED]))

    # DOMAIN ELEMENTS
    # The switched domain must hold exactly the tile instances of the netlist, and the
    # always-on domain the top's own scope.
    errors = []
    tiles = sorted(i.name for i in top.instances if i.cell == arguments.tile)
    instances = {i.name: i for i in top.instances}
    elements = intent.domains.get(SWITCHED, {}).get("elements", [])
    for element in elements:
        if element not in instances:
            errors.append("%s element %s is not an instance of %s" % (SWITCHED, element, arguments.top))
        elif instances[element].cell != arguments.tile:
            errors.append("%s element %s is a %s" % (SWITCHED, element, instances[element].cell))
    errors += ["%s is not in %s" % (name, SWITCHED) for name in tiles if name not in elements]
    always_on = [d for d in DOMAIN_RAILS if d != SWITCHED]
    errors += ["%s does not include the top scope" % d for d in always_on if not intent.domains.get(d, {}).get("scope")]
    if not tiles:
        errors.append("%s has no %s instance" % (arguments.top, arguments.tile))
    result("domain elements", errors, "%s holds %d of %d %s instances" % (
        SWITCHED, len([e for e in elements if e in tiles]), len(tiles), arguments.tile))

    # ISOLATION STRATEGY
    errors = []
    strategies = {n: v for n, v in intent.isolation.items() if v.get("-domain") == SWITCHED}
    if len(strategies) != 1:
        errors.append("%d isolation strategies on %s, expected one" % (len(strategies), SWITCHED))
    name, strategy = next(iter(strategies.items())) if strategies else (None, {})
    if strategy.get("-applies_to") not in ("outputs", "both"):
        errors.append("applies to %s, not the outputs" % strategy.get("-applies_to"))
    if strategy.get("-clamp_value") != "0":
        errors.append("clamp value %s, expected 0" % strategy.get("-clamp_value"))
    if strategy.get("-location") != "parent":
        errors.append("location %s, expected parent" % strategy.get("-location"))
    supply = strategy.get("-isolation_supply_set")
    always_on_supply = intent.domains.get(always_on[0], {}).get("primary") if always_on else None
    if supply != always_on_supply:
        errors.append("isolation supply %s, expected the always-on %s" % (supply, always_on_supply))
    sense = strategy.get("-isolation_sense")
    if sense not in ("low", "high"):
        errors.append("isolation sense %s" % sense)
    result("isolation strategy", errors, "%s, clamp %s, signal %s active %s, location %s" % (
        name, strategy.get("-clamp_value"), strategy.get("-isolation_signal"), sense, strategy.get("-location")))

    # ISOLATION SIGNAL
    errors = []
    signal = strategy.get("-isolation_signal") or ""
    signal_net = connectivity.net(signal) if signal else ""
    drivers = connectivity.drivers.get(signal_net, [])
    if not signal:
        errors.append("no isolation signal")
    elif not drivers:
        errors.append("net %s is not driven in %s" % (signal, arguments.top))
    elif any(d[0] is not None and d[0].cell == arguments.tile for d in drivers):
        errors.append("net %s is driven from the switched domain" % signal)
    result("isolation signal", errors, "net %s, %d drivers" % (signal, len(drivers)))

    # ISOLATION CELL
    errors = []
    mapped = [m for m in intent.isolation_cells if m.get("strategy") == name and m.get("-domain") == SWITCHED]
    kit_cells = []
    if len(mapped) != 1:
        errors.append("%d map_isolation_cell commands for %s, expected one" % (len(mapped), name))
    else:
        mapping = mapped[0]
        model = mapping.get("-lib_model_name")
        if model:
            try:
                kit_cells, model_ports = model_cells(model)
            except UpfError as error:
                errors.append(str(error))
                model_ports = set()
            port_map = dict(words(p)[:2] for p in mapping["-port"])
            errors += ["model %s has no port %s" % (model, p) for p in port_map if p not in model_ports]
            if signal and signal not in port_map.values():
                errors.append("no port of %s is mapped to the isolation signal %s" % (model, signal))
        kit_cells += words(mapping.get("-lib_cells") or "")
        if not kit_cells:
            errors.append("no kit cell named for %s" % name)
        errors += ["%s is not a cell of the kit" % c for c in kit_cells if c not in cells]
    result("isolation cell", errors, "%s, kit cells %s" % (
        mapped[0].get("-lib_model_name") if len(mapped) == 1 else None, " ".join(kit_cells) or "none"))

    # CLAMP INSTANCES
    # A clamp is a cell of the mapped function (any drive or threshold flavour) with a tile
    # output on one input and the isolation signal, through repeaters, on the other. With an
    # AND the clamp value is 0 and the enable is active low after an even number of inversions.
    errors = []
    families = {family(c) for c in kit_cells}
    outputs = [bit for port in tile.ports if tile.directions.get(port) == "output" for bit in tile.port_bits(port)]
    expected = len(outputs) * len(tiles)
    clamps = set()
    for instance in [i for i in top.instances if i.cell == arguments.tile]:
        for port in [p for p in tile.ports if tile.directions.get(p) == "output"]:
            for index, bit in enumerate(instance.pins.get(port, [])):
                net = connectivity.net(bit)
                loads = [load for load in connectivity.loads.get(net, []) if load[0] is not None
                         and load[0].cell in cells and family(load[0].cell) in families]
                if len(loads) != 1:
                    errors.append("%s.%s reaches %d isolation cells" % (instance.name, tile.port_bits(port)[index],
                                                                        len(loads)))
                    continue
                clamp, pin = loads[0]
                other = [p for p, d in cells[clamp.cell].pins.items() if d == "input" and p != pin]
                if len(other) != 1:
                    errors.append("%s is not a two-input cell" % clamp.name)
                    continue
                root, parity, _, _ = enable_root(connectivity, cells, connectivity.net(clamp.pins[other[0]][0]))
                active = "low" if parity == 0 else "high"
                if root != signal_net:
                    errors.append("%s is enabled from %s, not %s" % (clamp.name, root, signal))
                elif families == {"AND2"} and active != sense:
                    errors.append("%s clamps while %s is %s, not %s" % (clamp.name, signal, active, sense))
                clamps.add(clamp.name)
    if families != {"AND2"}:
        errors.append("clamp value and sense are only derived for AND2 cells, not %s" % " ".join(sorted(families)))
    if len(clamps) != expected:
        errors.append("%d clamp instances for %d tile output bits" % (len(clamps), expected))
    result("clamp instances", errors, "%d clamps for %d tile output bits (%d tiles of %d)" % (
        len(clamps), expected, len(tiles), len(outputs)))

    passed = sum(results)
    failed = len(results) - passed
    print("upf_check: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
