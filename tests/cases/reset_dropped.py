import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "verify", "common"))
from netlist import read_netlist, verilog_bit  # noqa: E402


def only(instances, pattern, what):
    found = [i for i in instances if re.search(pattern, i.name)]
    if len(found) != 1:
        sys.exit("%d instances match the %s pattern %r" % (len(found), what, pattern))
    return found[0]


def main():
    # The flop keeps its own value while the reset is asserted and works normally after it,
    # as if its synchronous reset term were lost. A state flop then stays unknown.
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset of one flop removed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="dcc_top")
    parser.add_argument("--flop", default=r"^u_ring\.mode_bypass")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--reset-port", default="ring_rst_n", help="input port of an active-low reset")
    source.add_argument("--reset-flop", help="flop whose QN is an active-high reset")
    arguments = parser.parse_args()

    modules, text = read_netlist(arguments.netlist)
    module = modules[arguments.module]
    flop = only(module.instances, arguments.flop, "flop")
    if "D" not in flop.pins:
        sys.exit("%s is not a flop with a D input" % flop.name)

    def bit(instance, pin):
        return verilog_bit(module, instance.pins[pin][0])

    if arguments.reset_flop:
        reset = only(module.instances, arguments.reset_flop, "reset")
        reset_name = reset.name
        asserted = bit(reset, "QN")
        inverter = "  INVx1_ASAP7_75t_R reset_dropped_invert (.A(%s), .Y(reset_dropped_run));\n" % asserted
        released = "reset_dropped_run"
    else:
        if module.directions.get(arguments.reset_port) != "input":
            sys.exit("%s is not an input of %s" % (arguments.reset_port, module.name))
        reset_name = arguments.reset_port
        released = verilog_bit(module, arguments.reset_port)
        inverter = "  INVx1_ASAP7_75t_R reset_dropped_invert (.A(%s), .Y(reset_dropped_run));\n" % released
        asserted = "reset_dropped_run"

    if "QN" in flop.pins:
        hold = "  INVx1_ASAP7_75t_R reset_dropped_hold (.A(%s), .Y(reset_dropped_q));\n" % bit(flop, "QN")
    else:
        hold = "  BUFx2_ASAP7_75t_R reset_dropped_hold (.A(%s), .Y(reset_dropped_q));\n" % bit(flop, "Q")
    wires = "\n  wire reset_dropped_q;\n  wire reset_dropped_run;\n  wire reset_dropped_d;\n"
    cells = (
        hold
        + inverter
        + "  AO22x1_ASAP7_75t_R reset_dropped_select (.A1(%s), .A2(reset_dropped_q), "
          ".B1(%s), .B2(%s), .Y(reset_dropped_d));\n" % (asserted, released, bit(flop, "D"))
    )
    statement = text[flop.start:flop.end]
    statement, count = re.subn(r"\.D\s*\([^)]*\)", ".D(reset_dropped_d)", statement)
    if count != 1:
        sys.exit("%s: no single D connection" % flop.name)

    edited = (text[:module.body] + wires + text[module.body:flop.start] + statement
              + text[flop.end:module.end] + cells + text[module.end:])
    with open(arguments.output, "w") as handle:
        handle.write(edited)
    print("%s holds its value while %s is asserted" % (flop.name, reset_name))


if __name__ == "__main__":
    main()
