#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import sessions  # noqa: E402

BUDGETED_MODES = ("func", "bypass")


# Delay ratio of a cell at 0.63 V to the same cell at 0.77 V, the two ends of each rail's range, at one
# process and temperature. The libraries give no voltage-only corner, so the ratio follows the
# alpha-power law with a 0.25 V threshold and an alpha of 1.3, as the specification states.
RAIL_FACTOR = 1.23

def run_session(session, arguments, environment):
    env = dict(environment, CORNER=session["corner"], MODE=session["mode"], RAIL=session["rail"],
               RAIL_FACTOR="%.4f" % session["factor"])
    error, seconds, lines, log = sessions.run(os.path.join(HERE, "flat.tcl"),
                                              os.path.join(arguments.out, "flat", session["name"]), env,
                                              arguments.sta, arguments.timeout, "flat_timing")
    return dict(session, error=error, seconds=seconds, lines=lines, log=log)


def number(fields, key):
    return float(fields[key]) if key in fields else None


def judge(run):
    """The run's failures, and its figures for the summary."""
    failures = []
    if run["error"]:
        return [run["error"]], None
    tags = {}
    for tag, fields in run["lines"]:
        tags.setdefault(tag, []).append(fields)
    for tag, count in (("run", 1), ("design", 1), ("budget", 1), ("latency", len(sessions.TILES)),
                       ("boundary", 4 * len(sessions.TILES)), ("end", 1)):
        if len(tags.get(tag, [])) != count:
            failures.append("section %s has %d lines, not %d" % (tag, len(tags.get(tag, [])), count))
    if failures:
        return failures, None

    design = tags["design"][0]
    budget = tags["budget"][0]
    top_budget = float(budget["top"])
    tile_budget = float(budget["tile"])
    rail = run["rail"] != "none"
    if not rail:
        for check in ("setup", "hold"):
            if float(design[check + "_wns"]) < 0:
                failures.append("%s WNS %s ps" % (check, design[check + "_wns"]))

    boundary = {}
    for fields in tags["boundary"]:
        key = (fields["direction"], fields["check"])
        boundary.setdefault(key, []).append(fields)
        timed = int(fields["timed"])
        where = "%s %s %s" % (fields["tile"], "top to tile" if fields["direction"] == "in" else "tile to top",
                              fields["check"])
        clamped = run["mode"] == "bypass" and fields["direction"] == "out"
        if timed == 0 and not clamped and run["mode"] != "shift":
            failures.append("%s: no timed boundary pin" % where)
        slack = number(fields, "slack")
        if rail and slack is not None and slack < 0:
            failures.append("%s: slack %.1f ps at %s" % (where, slack, fields["pin"]))
        if fields["check"] == "setup" and not rail and run["mode"] in BUDGETED_MODES and timed:
            for part, limit in (("top", top_budget), ("tile", tile_budget)):
                value = float(fields["max_%s_part" % part])
                if value > limit:
                    failures.append("%s: %s part %.1f ps over its %.0f ps budget at %s" % (
                        where, part, value, limit, fields["max_%s_pin" % part]))
    return failures, dict(design=design, boundary=boundary, latency=tags["latency"], budget=budget)


def worst(lines, key, pick):
    values = [(float(fields[key]), fields) for fields in lines if key in fields]
    return pick(values, key=lambda item: item[0]) if values else (None, None)


def summary(arguments, runs, verdicts, rail_factor):
    text = ["Flat timing of dcc_top with the dcc_tile netlist in its eight instances", ""]
    for label, path in (("top netlist", arguments.top_netlist), ("tile netlist", arguments.tile_netlist),
                        ("top parasitics", arguments.top_spef), ("tile parasitics", arguments.tile_spef)):
        text.append("%-16s %s" % (label, path))
    text.append("%-16s %.2f, one rail at 0.63 V against the other at 0.77 V" % ("rail derate", rail_factor))
    text.append("")
    text.append("%-22s %10s %12s %10s %12s %8s  %s" % ("Run", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
                                                      "Time", "Result"))
    for run, (failures, figures) in zip(runs, verdicts):
        design = figures["design"] if figures else {}
        text.append("%-22s %10s %12s %10s %12s %7.0fs  %s" % (
            run["name"], design.get("setup_wns", "-"), design.get("setup_tns", "-"), design.get("hold_wns", "-"),
            design.get("hold_tns", "-"), run["seconds"], "FAIL" if failures else "PASS"))
    text.append("")

    text.append("Boundary paths in ps: the worst slack over the eight tiles with its split, and the largest part "
                "of the period that each side takes")
    text.append("%-20s %-12s %-6s %8s %-8s %-14s %7s %7s %8s %8s" % (
        "Run", "Direction", "Check", "Slack", "Tile", "Pin", "Top", "Tile", "Max top", "Max tile"))
    for run, (failures, figures) in zip(runs, verdicts):
        if not figures:
            continue
        for (direction, check), lines in sorted(figures["boundary"].items(),
                                                key=lambda item: (item[0][0] != "in", item[0][1])):
            slack, fields = worst(lines, "slack", min)
            label = "top to tile" if direction == "in" else "tile to top"
            if fields is None:
                text.append("%-20s %-12s %-6s %8s" % (run["name"], label, check, "untimed"))
                continue
            top_max = worst(lines, "max_top_part", max)[0]
            tile_max = worst(lines, "max_tile_part", max)[0]
            text.append("%-20s %-12s %-6s %8.1f %-8s %-14s %7s %7s %8s %8s" % (
                run["name"], label, check, slack, fields["tile"], fields["pin"], fields.get("top_part", "-"),
                fields.get("tile_part", "-"), "-" if top_max is None else "%.1f" % top_max,
                "-" if tile_max is None else "%.1f" % tile_max))
    text.append("")
    for run, (failures, figures) in zip(runs, verdicts):
        if figures:
            budgets = ""
            if run["rail"] == "none" and run["mode"] in BUDGETED_MODES:
                budgets = ", budgets %s ps top and %s ps tile" % (figures["budget"]["top"], figures["budget"]["tile"])
            text.append("%s: mean clock arrival at the tiles' registers %s ps%s" % (
                run["name"], " ".join(fields["mean"] for fields in figures["latency"]), budgets))
    text.append("")
    for run, (failures, figures) in zip(runs, verdicts):
        for failure in failures:
            text.append("%s: %s" % (run["name"], failure))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Timing of the top with its tiles' netlists, flat")
    parser.add_argument("--top-netlist", default="build/dcc_top/final.v")
    parser.add_argument("--tile-netlist", default="build/dcc_tile/final.v")
    parser.add_argument("--top-spef", default="build/dcc_top/final.spef")
    parser.add_argument("--tile-spef", default="build/dcc_tile/final.spef")
    parser.add_argument("--out", default="build/verify_timing")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "bypass", "shift"])
    parser.add_argument("--no-rails", action="store_true", help="leave out the opposite-rail runs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--summary", default="flat_timing.txt")
    arguments = parser.parse_args()

    # INPUTS
    missing = sessions.missing_inputs([arguments.top_netlist, arguments.tile_netlist, arguments.top_spef,
                                       arguments.tile_spef])
    if missing:
        for path in missing:
            print("flat_timing: missing or empty %s" % path)
        print("flat_timing: 0 passed, 1 failed")
        return 1

    # SESSIONS
    # The rails share process and temperature and differ only in voltage. In each opposite-rail run one
    # rail's cells are moved by the delay ratio between the two ends of the range, against the other
    # rail at the loaded corner.
    rail_factor = RAIL_FACTOR
    plan = [dict(name="%s_%s" % (corner, mode), corner=corner, mode=mode, rail="none", factor=1.0)
            for corner in arguments.corners for mode in arguments.modes]
    if not arguments.no_rails:
        for corner, change, factor in (("SS", "fast", 1.0 / rail_factor), ("FF", "slow", rail_factor)):
            for rail in ("tile", "top"):
                plan.append(dict(name="%s_func_%s_%s" % (corner, rail, change), corner=corner, mode="func",
                                 rail="%s_%s" % (rail, change), factor=factor))
    environment = sessions.environment(arguments.top_netlist, arguments.tile_netlist, arguments.top_spef,
                                       arguments.tile_spef)
    os.makedirs(arguments.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = list(pool.map(lambda session: run_session(session, arguments, environment), plan))

    # VERDICTS
    verdicts = [judge(run) for run in runs]
    passed = 0
    failed = 0
    for run, (failures, figures) in zip(runs, verdicts):
        if figures:
            design = figures["design"]
            line = "%s: setup WNS %s ps, hold WNS %s ps" % (run["name"], design["setup_wns"], design["hold_wns"])
        else:
            line = "%s: no figures, log in %s" % (run["name"], run["log"])
        print("%s: %s" % (line, "FAIL" if failures else "PASS"))
        for failure in failures[:8]:
            print("  %s" % failure)
        if len(failures) > 8:
            print("  ... %d more" % (len(failures) - 8))
        if failures:
            failed += 1
        else:
            passed += 1
    path = os.path.join(arguments.out, arguments.summary)
    with open(path, "w") as stream:
        stream.write(summary(arguments, runs, verdicts, rail_factor))
    print("flat_timing: summary in %s" % path)
    print("flat_timing: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
