import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "verify", "common"))
from netlist import Connectivity, read_cells, read_netlist, verilog_bit  # noqa: E402


def main():
    # The clamp of one tile output bit is taken out and its output net joined to the tile
    # pin, so the clamp check and the power-off simulation must both fail on that bit.
    parser = argparse.ArgumentParser(description="Copy a top netlist with one tile output wired past its clamp")
    parser.add_argument("netlist")
    parser.add_argument("tile_netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="dcc_top")
    parser.add_argument("--instance", default="u_tile_0")
    parser.add_argument("--pin", default="res_data[0]")
    arguments = parser.parse_args()

    modules, text = read_netlist(arguments.netlist)
    top = modules[arguments.top]
    tile_modules, _ = read_netlist(arguments.tile_netlist)
    tile = tile_modules["dcc_tile"]
    connectivity = Connectivity(top, read_cells(), {"dcc_tile": tile})

    instance = next(i for i in top.instances if i.name == arguments.instance)
    port = re.sub(r"\[\d+\]$", "", arguments.pin)
    index = tile.port_bits(port).index(arguments.pin)
    tile_bit = instance.pins[port][index]
    loads = connectivity.loads.get(connectivity.net(tile_bit), [])
    clamps = [load[0] for load in loads if load[0] is not None and "u_clamp_" in load[0].name]
    if len(clamps) != 1:
        sys.exit("%s.%s reaches %d clamps, expected one" % (arguments.instance, arguments.pin, len(clamps)))
    clamp = clamps[0]
    clamp_output = clamp.pins["Y"][0]

    bypass = "  assign %s = %s;\n" % (verilog_bit(top, clamp_output), verilog_bit(top, tile_bit))
    edited = text[:clamp.start] + text[clamp.end:top.end] + bypass + text[top.end:]
    with open(arguments.output, "w") as handle:
        handle.write(edited)
    print("%s.%s: clamp %s removed, %s wired to the tile pin" % (
        arguments.instance, arguments.pin, clamp.name, clamp_output))


if __name__ == "__main__":
    main()
