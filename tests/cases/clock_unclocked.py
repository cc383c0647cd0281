import argparse
import re
import sys


def main():
    # Every cell input on clk moves to an undriven net, so no tile register has a clock arrival and
    # the clock level check must fail.
    parser = argparse.ArgumentParser(description="Tile netlist whose clock port reaches no cell")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    start = text.find("module dcc_tile")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        print("clock_unclocked: no module dcc_tile in %s" % arguments.netlist)
        return 1
    body, count = re.subn(r"\.(\w+)\(clk\)", r".\1(clk_open)", text[start:end])
    if count == 0:
        print("clock_unclocked: no cell pin on clk in %s" % arguments.netlist)
        return 1
    body = body.replace(" input clk;", " input clk;\n wire clk_open;", 1)
    with open(arguments.output, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print("clock_unclocked: %d cell pins moved from clk to clk_open in %s" % (count, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
