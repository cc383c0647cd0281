import argparse


def main():
    # An inverter chain with a chosen number of SLVT stages, plus tap cells that the
    # share must leave out of the count.
    parser = argparse.ArgumentParser(description="Write a small netlist with a given SLVT share")
    parser.add_argument("output")
    parser.add_argument("--cells", type=int, default=20)
    parser.add_argument("--slvt", type=int, default=6)
    parser.add_argument("--taps", type=int, default=4)
    arguments = parser.parse_args()

    lines = ["module slvt_heavy (a, y);", "  input a;", "  output y;"]
    lines += ["  wire n%d;" % i for i in range(arguments.cells + 1)]
    lines.append("  assign n0 = a;")
    for i in range(arguments.cells):
        flavour = "SL" if i < arguments.slvt else ("L" if i % 2 else "R")
        lines.append("  INVx1_ASAP7_75t_%s stage_%d (.A(n%d), .Y(n%d));" % (flavour, i, i, i + 1))
    for i in range(arguments.taps):
        lines.append("  TAPCELL_ASAP7_75t_R tap_%d ();" % i)
    lines += ["  assign y = n%d;" % arguments.cells, "endmodule", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
