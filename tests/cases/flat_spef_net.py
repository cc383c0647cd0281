import argparse
import re
import sys


def main():
    # The first net with a driver and a load is left out, so every tile copy in flat timing has one
    # loaded net without parasitics.
    parser = argparse.ArgumentParser(description="Tile SPEF with one loaded net removed")
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.spef) as stream:
        text = stream.read()
    for block in re.finditer(r"^\*D_NET (\S+).*?^\*END\s*$", text, re.M | re.S):
        connections = re.findall(r"^\*[IP] \S+ ([IOB])\b", block.group(0), re.M)
        if "O" in connections and "I" in connections:
            break
    else:
        print("flat_spef_net: no net with a driver and a load in %s" % arguments.spef)
        return 1
    with open(arguments.output, "w") as stream:
        stream.write(text[:block.start()] + text[block.end():])
    print("flat_spef_net: net %s removed in %s" % (block.group(1), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
