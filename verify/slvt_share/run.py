#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "common"))
from netlist import CELL_NAME, PHYSICAL_ONLY, NetlistError, read_netlist  # noqa: E402

LIMIT_PERCENT = 25.0


def netlist_masters(path):
    modules, _ = read_netlist(path)
    if not modules:
        raise NetlistError("%s holds no module" % path)
    used = {i.cell for m in modules.values() for i in m.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError("%s has %d top modules (%s)" % (path, len(tops), " ".join(tops)))

    def count(name):
        counts = collections.Counter()
        for instance in modules[name].instances:
            if instance.cell in modules:
                counts.update(count(instance.cell))
            else:
                counts[instance.cell] += 1
        return counts

    return tops[0], count(tops[0])


def odb_masters(path):
    if not os.path.isfile(path):
        raise NetlistError("cannot read %s" % path)
    environment = dict(os.environ, SLVT_ODB=path)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(here, "masters.tcl")],
                         env=environment, capture_output=True, text=True, timeout=600)
    name = None
    counts = collections.Counter()
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "BLOCK":
            name = fields[1]
        elif len(fields) == 3 and fields[0] == "MASTER":
            counts[fields[1]] += int(fields[2])
    if run.returncode or name is None:
        raise NetlistError("openroad could not read %s: %s" % (path, run.stderr.strip()[-300:]))
    return name, counts


def share(counts):
    flavours = collections.Counter()
    physical = 0
    blocks = collections.Counter()
    for master, number in counts.items():
        match = CELL_NAME.match(master)
        if PHYSICAL_ONLY.match(master):
            physical += number
        elif match:
            flavours[match.group(2)] += number
        else:
            blocks[master] += number
    return flavours, physical, blocks


def line(label, flavours, physical=0):
    total = sum(flavours.values())
    percent = {vt: 100.0 * flavours[vt] / total if total else 0.0 for vt in ("R", "L", "SL")}
    verdict = "PASS" if total and percent["SL"] <= LIMIT_PERCENT else "FAIL"
    text = "%s: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% (%d, limit %.0f%%)" % (
        label, total, percent["R"], percent["L"], percent["SL"], flavours["SL"], LIMIT_PERCENT)
    if physical:
        text += ", %d physical-only cells left out" % physical
    print("%s: %s" % (text, verdict))
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in netlists or placed databases")
    parser.add_argument("inputs", nargs="+", help="Verilog netlists (.v) or OpenROAD databases (.odb)")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    designs = {}
    for path in arguments.inputs:
        try:
            if path.endswith(".odb"):
                name, counts = odb_masters(path)
            else:
                name, counts = netlist_masters(path)
        except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
            print("%s: %s: FAIL" % (path, error))
            failed += 1
            continue
        flavours, physical, blocks = share(counts)
        designs[name] = (flavours, blocks)
        if line("%s (%s)" % (path, name), flavours, physical):
            passed += 1
        else:
            failed += 1
        for block, number in sorted(blocks.items()):
            print("  note: %d instances of %s counted with their own level" % (number, block))

    # WHOLE DESIGN
    # A level that instantiates another given level counts that level's cells once per instance.
    for name, (flavours, blocks) in designs.items():
        if not blocks or not all(block in designs for block in blocks):
            continue
        whole = collections.Counter(flavours)
        for block, number in blocks.items():
            for vt, cells in designs[block][0].items():
                whole[vt] += number * cells
        label = "%s with %s" % (name, ", ".join("%d %s" % (n, b) for b, n in sorted(blocks.items())))
        if line(label, whole):
            passed += 1
        else:
            failed += 1

    print("slvt_share: %d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
