#!/usr/bin/env python3
"""Copy a Liberty model with the delay tables of one arc scaled, for check-liberty-bad."""

import argparse
import re
import sys


def find_group(text, start, name, argument=None):
    """Span of the next group 'name(argument) {...}' at or after start."""
    inside = r'[^)]*' if argument is None else r'\s*"?' + re.escape(argument) + r'"?\s*'
    match = re.compile(r"\b" + name + r"\s*\(" + inside + r"\)\s*\{").search(text, start)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    return None


def scale_values(group, factor):
    def scale(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value * factor:.5f}" for value in numbers) + '")'

    return re.sub(r'values\("([^"]*)"\)', scale, group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True, help="output pin, e.g. cr_slot[0]")
    parser.add_argument("--related", required=True, help="related clock pin")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as file:
        text = file.read()

    pin = find_group(text, 0, "pin", args.pin)
    if pin is None:
        sys.exit(f"scale_liberty_arc: no pin {args.pin} in {args.source}")

    # the pin's timing group related to the clock, and in it the two delay tables
    position = pin[0]
    while True:
        timing = find_group(text, position, "timing")
        if timing is None or timing[0] >= pin[1]:
            sys.exit(f"scale_liberty_arc: no arc from {args.related} to {args.pin}")
        group = text[timing[0]:timing[1]]
        if re.search(r'related_pin\s*:\s*"' + re.escape(args.related) + '"', group):
            break
        position = timing[1]

    scaled = group
    tables = 0
    for table in ("cell_rise", "cell_fall"):
        span = find_group(scaled, 0, table)
        if span is None:
            sys.exit(f"scale_liberty_arc: the arc to {args.pin} has no {table} table")
        scaled = scaled[:span[0]] + scale_values(scaled[span[0]:span[1]], args.factor) + scaled[span[1]:]
        tables += 1

    with open(args.target, "w") as file:
        file.write(text[:timing[0]] + scaled + text[timing[1]:])
    print(f"scale_liberty_arc: {args.related} to {args.pin}, {tables} delay tables times {args.factor} in {args.target}")


if __name__ == "__main__":
    main()
