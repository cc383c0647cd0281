import argparse
import re
import sys


def chain_members(report, chain):
    members = []
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(chain) and fields[1].isdigit():
                members.append(fields[2].replace("\\", ""))
    return members


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    # The flop in the middle of the chain loses its link, as if the wire from its
    # predecessor were missing, so the shift simulation must fail on that chain alone.
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan link open")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    members = chain_members(arguments.report, arguments.chain)
    if len(members) < 3:
        sys.exit(f"chain {arguments.chain} has {len(members)} flops in {arguments.report}")
    position = len(members) // 2
    target = verilog_name(members[position])

    with open(arguments.netlist) as source:
        text = source.read()
    start = text.find(f" {target}(")
    if start < 0:
        start = text.find(f" {target} (")
    if start < 0:
        sys.exit(f"{members[position]} not found in {arguments.netlist}")
    end = text.index(");", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{members[position]} has no SI connection")

    with open(arguments.output, "w") as broken:
        broken.write(text[:start] + instance + text[end:])
    print(f"chain {arguments.chain}: SI of {members[position]} (position {position}) tied low")


if __name__ == "__main__":
    main()
