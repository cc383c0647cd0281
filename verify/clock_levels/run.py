#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flat_timing"))
import sessions  # noqa: E402

GROUPS = ["top"] + sessions.TILES


def judge(error, lines):
    """The run's failures and its figures: latency by group, skew by (tile, direction, check)."""
    if error:
        return [error], None
    latency = {}
    skew = {}
    ends = 0
    for tag, fields in lines:
        if tag == "latency":
            latency[fields["group"]] = fields
        elif tag == "skew":
            skew[(fields["tile"], fields["direction"], fields["check"])] = fields
        elif tag == "end":
            ends += 1
    failures = []
    for group in GROUPS + ["all"]:
        if group not in latency or "min" not in latency[group]:
            failures.append("no clock latency for %s" % group)
    for tile in sessions.TILES:
        for direction in ("in", "out"):
            for check in ("setup", "hold"):
                fields = skew.get((tile, direction, check))
                if fields is None or "min" not in fields:
                    failures.append("no skew for %s %s %s paths" % (
                        tile, "top to tile" if direction == "in" else "tile to top", check))
    if ends != 1:
        failures.append("the result file is incomplete")
    return failures, dict(latency=latency, skew=skew)


def summary(arguments, runs):
    text = ["Clock insertion delay of clk and skew between the levels, flat", ""]
    for label, path in (("top netlist", arguments.top_netlist), ("tile netlist", arguments.tile_netlist),
                        ("top parasitics", arguments.top_spef), ("tile parasitics", arguments.tile_spef)):
        text.append("%-16s %s" % (label, path))
    text.append("")
    text.append("Insertion delay in ps: earliest and latest arrival of the rising edge at the group's registers, "
                "and the mean of both")
    header = "%-10s %10s" % ("Group", "Registers")
    for corner, _, _ in runs:
        header += " %8s %8s %8s" % (corner + " min", corner + " max", corner + " mean")
    text.append(header)
    for group in GROUPS + ["all"]:
        line = "%-10s" % group
        registers = "-"
        cells = ""
        for corner, failures, figures in runs:
            fields = (figures or {}).get("latency", {}).get(group, {})
            registers = fields.get("registers", registers)
            cells += " %8s %8s %8s" % (fields.get("min", "-"), fields.get("max", "-"), fields.get("mean", "-"))
        text.append(line + " %10s" % registers + cells)
    text.append("")
    text.append("Skew in ps: capture clock arrival less launch clock arrival, common path credited, over the "
                "worst path into each endpoint that crosses the tile's pins")
    header = "%-10s %-12s %6s" % ("Tile", "Direction", "Paths")
    for corner, _, _ in runs:
        header += " %-18s %-18s" % (corner + " setup", corner + " hold")
    text.append(header)
    for tile in sessions.TILES:
        for direction in ("in", "out"):
            line = "%-10s %-12s" % (tile, "top to tile" if direction == "in" else "tile to top")
            paths = "-"
            cells = ""
            for corner, failures, figures in runs:
                for check in ("setup", "hold"):
                    fields = (figures or {}).get("skew", {}).get((tile, direction, check), {})
                    if check == "setup":
                        paths = fields.get("paths", paths)
                    span = "%s to %s" % (fields["min"], fields["max"]) if "min" in fields else "-"
                    cells += " %-18s" % span
            text.append(line + " %6s" % paths + cells)
    text.append("")
    for corner, failures, figures in runs:
        for failure in failures:
            text.append("%s: %s" % (corner, failure))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock latency and skew of both levels, flat")
    parser.add_argument("--top-netlist", default="build/dcc_top/final.v")
    parser.add_argument("--tile-netlist", default="build/dcc_tile/final.v")
    parser.add_argument("--top-spef", default="build/dcc_top/final.spef")
    parser.add_argument("--tile-spef", default="build/dcc_tile/final.spef")
    parser.add_argument("--out", default="build/verify_timing")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--summary", default="clock_levels.txt")
    arguments = parser.parse_args()

    missing = sessions.missing_inputs([arguments.top_netlist, arguments.tile_netlist, arguments.top_spef,
                                       arguments.tile_spef])
    if missing:
        for path in missing:
            print("clock_levels: missing or empty %s" % path)
        print("clock_levels: 0 passed, 1 failed")
        return 1

    # SESSIONS
    # The functional mode has every clock gate live, so every register is
    # reached by the tree.
    environment = sessions.environment(arguments.top_netlist, arguments.tile_netlist, arguments.top_spef,
                                       arguments.tile_spef)

    def measure(corner):
        error, seconds, lines, log = sessions.run(os.path.join(HERE, "levels.tcl"),
                                                  os.path.join(arguments.out, "clock_levels", corner),
                                                  dict(environment, CORNER=corner, MODE="func"),
                                                  arguments.sta, arguments.timeout, "clock_levels")
        failures, figures = judge(error, lines)
        return corner, failures, figures, seconds, log

    os.makedirs(arguments.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(measure, arguments.corners))

    passed = 0
    failed = 0
    for corner, failures, figures, seconds, log in results:
        if figures and "all" in figures["latency"]:
            every = figures["latency"]["all"]
            print("%s: clk latency %s to %s ps over both levels (%.0f s): %s" % (
                corner, every.get("min"), every.get("max"), seconds, "FAIL" if failures else "PASS"))
        else:
            print("%s: no figures, log in %s: FAIL" % (corner, log))
        for failure in failures[:8]:
            print("  %s" % failure)
        if failures:
            failed += 1
        else:
            passed += 1
    path = os.path.join(arguments.out, arguments.summary)
    with open(path, "w") as stream:
        stream.write(summary(arguments, [(corner, failures, figures) for corner, failures, figures, _, _ in results]))
    print("clock_levels: summary in %s" % path)
    print("clock_levels: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
