import argparse
import re
import sys

# Each damage changes one isolation element of the UPF, and the UPF check must fail on each.
DAMAGES = {
    "signal": (r"-isolation_signal clamp_pass", "-isolation_signal clamp_enable"),
    "element": (r" u_tile_7\}", "}"),
    "clamp": (r"-clamp_value 0", "-clamp_value 1"),
    "model": (r"-lib_model_name dcc_clamp", "-lib_model_name dcc_isolate"),
    "sense": (r"-isolation_sense low", "-isolation_sense high"),
}


def main():
    parser = argparse.ArgumentParser(description="Copy the UPF with one isolation element damaged")
    parser.add_argument("upf")
    parser.add_argument("output")
    parser.add_argument("--damage", choices=sorted(DAMAGES), default="signal")
    arguments = parser.parse_args()

    with open(arguments.upf) as handle:
        text = handle.read()
    pattern, replacement = DAMAGES[arguments.damage]
    edited, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit("upf_damage: %r found %d times in %s" % (pattern, count, arguments.upf))
    with open(arguments.output, "w") as handle:
        handle.write(edited)
    print("upf_damage: %s, %s" % (arguments.damage, replacement))


if __name__ == "__main__":
    main()
