"""Writes the clock groups' routing allowance (flow/top/clock_allowance.txt).

Reads four files of held arrivals that flow/top/clock_allowance.tcl wrote on
one build, the placement estimate and the routed SPEF at SS and at FF, and
writes for each held instance its routed arrival less its estimate at both
corners. A held instance that is missing from any of the four, or a line
that does not parse, stops the script.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (-?\d+\.\d+)$")


def arrivals(path):
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unreadable line: {line!r}")
            found[match.group(1)] = float(match.group(2))
    if not found:
        sys.exit(f"{path}: no held arrival")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--routed", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--run", required=True, help="the run that the files come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    estimate = [arrivals(path) for path in args.estimate]
    routed = [arrivals(path) for path in args.routed]
    names = set(estimate[0])
    for table in estimate[1:] + routed:
        if set(table) != names:
            sys.exit(f"held instances differ between the files: {sorted(names ^ set(table))}")
    with open(args.out, "w") as stream:
        stream.write(
            f"# Written by flow/top/clock_allowance.py from run {args.run}: for each held\n"
            "# clock pin, its group's routed arrival less the placement estimate on the\n"
            "# global-route hold stage's database, in ps at SS and at FF.\n")
        for name in sorted(names):
            stream.write(f"{name:<50} {routed[0][name] - estimate[0][name]:6.1f} "
                         f"{routed[1][name] - estimate[1][name]:6.1f}\n")


if __name__ == "__main__":
    main()
