#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from netlist import CONSTANT, Connectivity, NetlistError, enable_root, read_cells, read_netlist  # noqa: E402

CLAMP_NAME = r"(^|[./])u_clamp_\d+[./]g_bit\[\d+\][./]u_and$"
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
SHOWN = 8


def describe(load):
    instance, pin = load
    if instance is None:
        return "port %s" % pin
    return "%s %s pin %s" % (instance.cell, instance.name, pin)


def main():
    parser = argparse.ArgumentParser(description="Every tile output must reach only isolation clamps")
    parser.add_argument("netlist", help="netlist of the top level")
    parser.add_argument("--tile-netlist", default="build/dcc_tile/synth.v",
                        help="netlist that declares the tile's ports, if the top netlist does not")
    parser.add_argument("--top", default="dcc_top")
    parser.add_argument("--tile", default="dcc_tile")
    parser.add_argument("--clamp-name", default=CLAMP_NAME, help="instance name pattern of a clamp cell")
    arguments = parser.parse_args()

    try:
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
        # Submodules that synthesis keeps (the pair ORs) are read as blocks with their own ports.
        blocks = {name: module for name, module in modules.items() if name != arguments.top}
        connectivity = Connectivity(top, cells, blocks)
    except (NetlistError, OSError) as error:
        print("clamp_check: %s" % error)
        print("clamp_check: 0 passed, 1 failed")
        return 1

    # CLAMP CELLS
    clamp_name = re.compile(arguments.clamp_name)
    clamps = {}
    wrong_cells = []
    for instance in top.instances:
        if clamp_name.search(instance.name):
            if CLAMP_CELL.match(instance.cell):
                clamps[instance.name] = instance
            else:
                wrong_cells.append(instance)
    tiles = [instance for instance in top.instances if instance.cell == arguments.tile]
    outputs = [port for port in tile.ports if tile.directions.get(port) == "output"]
    print("clamp_check: %s, %d %s instances, %d clamp cells, tile outputs %s" % (
        arguments.netlist, len(tiles), arguments.tile, len(clamps), " ".join(outputs)))

    passed = 0
    failed = 0
    if not tiles or not outputs:
        print("no %s instance with outputs in %s: FAIL" % (arguments.tile, arguments.top))
        failed += 1
    for instance in wrong_cells:
        print("note: %s matches the clamp name but is a %s" % (instance.name, instance.cell))

    # TILE OUTPUTS
    # Each output net may have the tile pin as its only driver and clamp inputs as its only
    # loads, so a buffer between tile and clamp fails like a missing clamp.
    enables = {}
    used_clamps = set()
    for instance in tiles:
        errors = []
        notes = []
        clamped = 0
        bits = 0
        for port in outputs:
            names = tile.port_bits(port)
            connected = instance.pins.get(port)
            for index, name in enumerate(names):
                bits += 1
                if not connected:
                    notes.append("%s not connected" % name)
                    continue
                net = connectivity.net(connected[index])
                if net.startswith(CONSTANT):
                    errors.append("%s is tied to a constant" % name)
                    continue
                drivers = connectivity.drivers.get(net, [])
                others = [d for d in drivers if d != (instance, name)]
                if others:
                    errors.append("%s shares its net %s with %s" % (name, net, describe(others[0])))
                loads = connectivity.loads.get(net, [])
                if not loads:
                    notes.append("%s drives nothing" % name)
                    continue
                good = True
                for load in loads:
                    load_instance, pin = load
                    if load_instance is None or load_instance.name not in clamps:
                        errors.append("%s reaches %s without a clamp" % (name, describe(load)))
                        good = False
                        continue
                    inputs = [p for p, d in cells[load_instance.cell].pins.items() if d == "input"]
                    other = [p for p in inputs if p != pin][0]
                    other_net = connectivity.net(load_instance.pins[other][0])
                    if other_net == net:
                        errors.append("%s is on both inputs of %s" % (name, load_instance.name))
                        good = False
                        continue
                    root = enable_root(connectivity, cells, other_net)
                    enables.setdefault((root[0], root[1]), []).append((load_instance.name, root))
                    used_clamps.add(load_instance.name)
                clamped += good
        verdict = "FAIL" if errors else "PASS"
        print("%s: %d output bits, %d clamped, %d unconnected: %s" % (
            instance.name, bits, clamped, len(notes), verdict))
        for error in errors[:SHOWN]:
            print("  %s" % error)
        if len(errors) > SHOWN:
            print("  ... %d more" % (len(errors) - SHOWN))
        for note in notes[:SHOWN]:
            print("  note: %s" % note)
        if len(notes) > SHOWN:
            print("  note: ... %d more" % (len(notes) - SHOWN))
        if errors:
            failed += 1
        else:
            passed += 1

    # CLAMP ENABLE
    errors = []
    if not enables:
        errors.append("no clamp is loaded by a tile output")
    if len(enables) > 1:
        for (net, parity), users in sorted(enables.items(), key=lambda item: -len(item[1])):
            errors.append("%d clamps enabled from %s%s, for example %s" % (
                len(users), "inverted " if parity else "", net, users[0][0]))
    for (net, parity), users in enables.items():
        drivers = users[0][1][3]
        if net.startswith(CONSTANT):
            errors.append("clamp enable tied to %s" % net[1:])
        elif not drivers:
            errors.append("clamp enable %s has no driver" % net)
        elif len(drivers) > 1:
            errors.append("clamp enable %s has %d drivers" % (net, len(drivers)))
        elif drivers[0][0] is not None and drivers[0][0].cell == arguments.tile:
            errors.append("clamp enable %s comes from tile %s" % (net, drivers[0][0].name))
    unused = len(clamps) - len(used_clamps)
    if len(enables) == 1 and not errors:
        (net, parity), users = next(iter(enables.items()))
        depth = max(user[1][2] for user in users)
        print("clamp enable: %d clamps on %s%s, driven by %s, up to %d repeaters: PASS" % (
            len(used_clamps), "inverted " if parity else "", net, describe(users[0][1][3][0]), depth))
        passed += 1
    else:
        print("clamp enable: FAIL")
        for error in errors[:SHOWN]:
            print("  %s" % error)
        failed += 1
    if unused:
        print("note: %d clamp cells have no tile output on an input" % unused)

    print("clamp_check: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
