#!/usr/bin/env python3
"""Flat netlist of pgc_top with its groups."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.MULTILINE)
GROUP_COPIES = ["u_group0", "u_group1", "u_group2", "u_group3"]


def say(text):
    print(f"flat_netlist: {text}", flush=True)


def modules_of(path):
    text = open(path).read()
    names = [match.group(1) for match in MODULE.finditer(text)]
    if text.count("endmodule") != len(names):
        raise ValueError(f"{path}: {len(names)} modules and {text.count('endmodule')} endmodule lines")
    return text, names


def main():
    parser = argparse.ArgumentParser(description="Join the top's and the group's final netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top_text, top_modules = modules_of(args.top)
        group_text, group_modules = modules_of(args.group)
    except (OSError, ValueError) as error:
        say(str(error))
        print("NETLIST FAIL")
        sys.exit(1)
    failures = 0

    # Check the modules and the group copies
    say(f"{args.top}: modules {', '.join(top_modules)}")
    say(f"{args.group}: modules {', '.join(group_modules)}")
    if top_modules != ["pgc_top"] or group_modules != ["pgc_group"]:
        say("expected exactly pgc_top in the top's netlist and pgc_group in the group's")
        failures += 1
    copies = re.findall(r"^\s*pgc_group\s+(\S+)\s*\(", top_text, re.MULTILINE)
    if sorted(copies) != GROUP_COPIES:
        say(f"the top instantiates pgc_group as {copies}, expected {GROUP_COPIES}")
        failures += 1
    else:
        say(f"pgc_group placed as {', '.join(copies)}")

    # Write the top first, then the group's module once for all four copies
    if not failures:
        with open(args.out, "w") as out:
            out.write(f"// Flat netlist of pgc_top written by scripts/handoff_flat_netlist.py from\n"
                      f"// {args.top} and {args.group}\n")
            out.write(top_text.rstrip() + "\n\n")
            out.write(group_text.rstrip() + "\n")
        say(f"wrote {args.out}")
    print("NETLIST PASS" if not failures else "NETLIST FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
