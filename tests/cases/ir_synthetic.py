import argparse
import math
import os
import sys
import tomllib

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                  "Node1 Y location,Current")
SUPPLY = 0.7
PITCH = 4.0
DROP_PER_UM2 = 4e-6  # volts per square micron from the nearest feed point


def main():
    # Made-up results in the format of analyze_power_grid, one voltage row per cell and one current row
    # per segment. With --bad the VDD_CMP voltage file keeps only its header, which the maps must reject.
    parser = argparse.ArgumentParser(description="Synthetic ir results for the IR map script")
    parser.add_argument("folder")
    parser.add_argument("--bumps", default="signoff/dcc_top.power.toml")
    parser.add_argument("--bad", action="store_true", help="leave the VDD_CMP voltage file without rows")
    arguments = parser.parse_args()

    with open(arguments.bumps, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    feeds = {net: [(x, y) for _, x, y in points] for net, points in sources.items() if net != "VSS"}
    every = [point for points in feeds.values() for point in points]
    low_x = min(x for x, _ in every) - 30
    high_x = max(x for x, _ in every) + 30
    low_y = min(y for _, y in every) - 30
    high_y = max(y for _, y in every) + 30

    rows = {net: [] for net in feeds}
    segments = {net: [] for net in feeds}
    columns = int((high_x - low_x) / PITCH)
    lines = int((high_y - low_y) / PITCH)
    for j in range(lines + 1):
        for i in range(columns + 1):
            x = low_x + i * PITCH
            y = low_y + j * PITCH
            nearest = {net: min(math.dist((x, y), point) for point in points) for net, points in feeds.items()}
            net = min(nearest, key=nearest.get)
            if nearest[net] > 45:
                continue
            voltage = SUPPLY - DROP_PER_UM2 * nearest[net] ** 2
            rows[net].append("cell_%d_%d,%s,M1,%.3f,%.3f,%.6f" % (i, j, "VDD", x, y, voltage))
            segments[net].append("M1,%.3f,%.3f,M1,%.3f,%.3f,%.6e" % (x, y, x + PITCH, y, 2e-5 * nearest[net]))

    os.makedirs(arguments.folder, exist_ok=True)
    for net in feeds:
        with open(os.path.join(arguments.folder, net + ".voltage.csv"), "w") as stream:
            stream.write(VOLTAGE_HEADER + "\n")
            if not (arguments.bad and net == "VDD_CMP"):
                stream.write("\n".join(rows[net]) + "\n")
        with open(os.path.join(arguments.folder, net + ".current.csv"), "w") as stream:
            stream.write(CURRENT_HEADER + "\n" + "\n".join(segments[net]) + "\n")
        print("ir_synthetic: %s %d cells, %d segments%s" % (net, len(rows[net]), len(segments[net]),
                                                             ", voltage rows left out" if arguments.bad
                                                             and net == "VDD_CMP" else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
