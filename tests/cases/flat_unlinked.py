import argparse
import re
import sys


def main():
    # One tile instance names a module that no netlist defines, or with --leaf one cell instance a
    # cell that no Liberty file has. Flat timing links either as an empty black box and must fail.
    parser = argparse.ArgumentParser(description="Top netlist with one tile instance left unlinked")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_tile_3")
    parser.add_argument("--leaf", action="store_true", help="the instance is a cell; the default is a tile")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    master = r"\S+" if arguments.leaf else "dcc_tile"
    name = re.escape(arguments.instance)
    if arguments.instance.startswith("\\"):
        name += " "
    pattern = re.compile(r"^(\s*)(%s)(\s+%s\s*\()" % (master, name), re.M)
    found = pattern.search(text)
    if not found:
        print("flat_unlinked: no %s instance %s in %s" % ("cell" if arguments.leaf else "dcc_tile",
                                                          arguments.instance, arguments.netlist))
        return 1
    unknown = found.group(2) + "_unbuilt"
    text = text[:found.start(2)] + unknown + text[found.end(2):]
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print("flat_unlinked: %s now instantiates %s in %s" % (arguments.instance, unknown, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
