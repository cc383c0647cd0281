import argparse
import re
import sys


def main():
    # Bit 2 of STATUS is taken straight from its synchronizer, as before the node held it while bits
    # 0 to 2 settle. The qualifier logic stays in the copy but drives nothing.
    parser = argparse.ArgumentParser(description="Copy the ring node with the STATUS bit 2 qualifier removed")
    parser.add_argument("source", help="rtl/dcc_top_ring.sv")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    pattern = r"assign\s+status\[2\]\s*=\s*status_sync\[2\]\s*\|\|[^;]*;"
    edited, count = re.subn(pattern, "assign status[2] = status_sync[2];", text)
    if count != 1:
        sys.exit("%s: no single qualified assignment of status[2]" % arguments.source)
    with open(arguments.output, "w") as handle:
        handle.write(edited)
    print("%s: STATUS bit 2 comes straight from its synchronizer" % arguments.output)


if __name__ == "__main__":
    main()
