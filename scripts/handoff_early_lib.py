#!/usr/bin/env python3
"""Early Liberty views of the hardened levels."""

import argparse
import re
import sys

RANGE = re.compile(r"(rise|fall)_capacitance_range\s*\(\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\)")
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
LIBRARY = re.compile(r"^library \(([^)]+)\) \{$", re.MULTILINE)


def say(text):
    print(f"early_lib: {text}", flush=True)


def cells(source, out):
    # Hold every pin at the low end of its capacitance range
    text = open(source).read()
    text, count = RANGE.subn(lambda match: f"{match.group(1)}_capacitance_range ({match.group(2)}, {match.group(2)})", text)
    if count == 0:
        raise ValueError(f"{source}: no capacitance ranges")
    open(out, "w").write(text)
    say(f"{out}: {count} capacitance ranges held at their minimum")


def pin_blocks(lines):
    blocks = {}
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        end = index + 1
        while end < len(lines) and lines[end] != match.group(1) + "}":
            end += 1
        if end == len(lines):
            raise ValueError(f"pin {match.group(2)} has no closing line")
        blocks[match.group(2)] = (index, end)
        index = end + 1
    return blocks


def merge(view, early, out, name):
    # Take the output pins from the early session and everything else from the view
    view_lines = open(view).read().split("\n")
    early_lines = open(early).read().split("\n")
    view_blocks = pin_blocks(view_lines)
    early_blocks = pin_blocks(early_lines)
    outputs = [pin for pin, (start, end) in view_blocks.items()
               if any("direction : output;" in line for line in view_lines[start:end])]
    if not outputs:
        raise ValueError(f"{view}: no output pins")
    missing = [pin for pin in outputs if pin not in early_blocks]
    if missing:
        raise ValueError(f"{early}: no pins {missing[:5]}")
    result = list(view_lines)
    for pin in sorted(outputs, key=lambda pin: view_blocks[pin][0], reverse=True):
        start, end = view_blocks[pin]
        early_start, early_end = early_blocks[pin]
        result[start:end + 1] = early_lines[early_start:early_end + 1]
    text = "\n".join(result)
    text, count = LIBRARY.subn(f"library ({name}) {{", text, count=1)
    if count != 1:
        raise ValueError(f"{view}: no library line")
    open(out, "w").write(text)
    say(f"{out}: {len(outputs)} output pins from {early}, library {name}")


def main():
    parser = argparse.ArgumentParser(description="Write early Liberty views")
    commands = parser.add_subparsers(dest="command", required=True)
    cell_parser = commands.add_parser("cells", help="cell library at minimum pin capacitance")
    cell_parser.add_argument("source")
    cell_parser.add_argument("out")
    merge_parser = commands.add_parser("merge", help="view with the early session's output arcs")
    merge_parser.add_argument("--view", required=True)
    merge_parser.add_argument("--early", required=True)
    merge_parser.add_argument("--name", required=True)
    merge_parser.add_argument("out")
    args = parser.parse_args()
    try:
        if args.command == "cells":
            cells(args.source, args.out)
        else:
            merge(args.view, args.early, args.out, args.name)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
