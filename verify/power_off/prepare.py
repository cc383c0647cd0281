#!/usr/bin/env python3
import argparse
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "common"))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))
from dcc_model import encode_block, flat_block, mixed_block, random_block, worst_block  # noqa: E402
from netlist import NetlistError, read_cells, read_netlist, verilog_name  # noqa: E402

TILE_OUTPUTS = ("res_valid", "res_count", "res_data", "scan_out")


def stream_block(rng):
    pick = rng.random()
    if pick < 0.6:
        return mixed_block(rng, max_delta=rng.choice((1, 3, 15, 60)))
    if pick < 0.85:
        return random_block(rng)
    if pick < 0.95:
        return flat_block(rng.getrandbits(32))
    return worst_block()


def write_blocks(path, blocks):
    with open(path + "_blocks.hex", "w") as handle:
        for block in blocks:
            handle.write("%0256x\n" % block)
    with open(path + "_expected.hex", "w") as handle:
        for block in blocks:
            count, data = encode_block(block)
            handle.write("%x%0256x\n" % (count, data))


def main():
    parser = argparse.ArgumentParser(description="Stimulus, expected results and power tasks of the power-off run")
    parser.add_argument("netlist")
    parser.add_argument("tile_netlist")
    parser.add_argument("work")
    parser.add_argument("--stream", type=int, default=320)
    parser.add_argument("--peak", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    # BLOCKS AND EXPECTED RESULTS
    # The stream feeds every phase up to the restore. After it the source sends a flat
    # block and then the peak workload (random colors, four fragments in every pixel).
    rng = random.Random(arguments.seed)
    stream = [stream_block(rng) for _ in range(arguments.stream)]
    peak = [flat_block(rng.getrandbits(32))] + [random_block(rng) for _ in range(arguments.peak)]
    write_blocks(os.path.join(arguments.work, "stream"), stream)
    write_blocks(os.path.join(arguments.work, "peak"), peak)

    # POWER TASKS
    # Toggling the timing-check notifier of an ASAP7 sequential cell model sets its state
    # unknown, which stands for the lost state of a tile while PD_CMP is off.
    try:
        modules, _ = read_netlist(arguments.netlist)
        top = modules["dcc_top"]
        tile_modules, _ = read_netlist(arguments.tile_netlist)
        tile = tile_modules["dcc_tile"]
        cells = read_cells()
    except (NetlistError, KeyError, OSError) as error:
        sys.exit("prepare: %s" % error)
    tiles = [i.name for i in top.instances if i.cell == "dcc_tile"]
    flops = [i.name for i in tile.instances if i.cell in cells and cells[i.cell].sequential]
    if not tiles or not flops:
        sys.exit("prepare: %d tiles with %d sequential cells found" % (len(tiles), len(flops)))

    lines = [
        "localparam int STREAM_BLOCKS = %d;" % len(stream),
        "localparam int PEAK_BLOCKS = %d;" % len(peak),
        "localparam int TILES = %d;" % len(tiles),
        "localparam int TILE_FLOPS = %d;" % len(flops),
        "",
        "task automatic tile_outputs_unknown;",
    ]
    for name in tiles:
        for port in TILE_OUTPUTS:
            lines.append("  force dut.%s.%s = 'x;" % (verilog_name(name), port))
    lines += ["endtask", "", "task automatic tile_outputs_released;"]
    for name in tiles:
        for port in TILE_OUTPUTS:
            lines.append("  release dut.%s.%s;" % (verilog_name(name), port))
    lines += ["endtask", "", "task automatic tile_state_unknown(input logic level);"]
    for name in tiles:
        for flop in flops:
            lines.append("  dut.%s.%s.notifier = level;" % (verilog_name(name), verilog_name(flop)))
    lines += ["endtask", "", "function automatic int tiles_unknown;", "  int count = 0;"]
    for name in tiles:
        lines.append("  count += (^dut.%s.res_data) === 1'bx;" % verilog_name(name))
    lines += ["  return count;", "endfunction", ""]
    with open(os.path.join(arguments.work, "power_off.svh"), "w") as handle:
        handle.write("\n".join(lines))
    print("prepare: %d stream and %d peak blocks, %d tiles of %d sequential cells" % (
        len(stream), len(peak), len(tiles), len(flops)))


if __name__ == "__main__":
    main()
