#!/usr/bin/env python3
"""Writes a hand-off copy of a constraints file with the macro's core period as a number."""
import re
import sys

PERIOD_VARIABLE = re.compile(r"\$(::)?env\(CORE_PERIOD_NS\)")


def main():
    source, target, period = sys.argv[1:4]
    float(period)
    lines = []
    for line in open(source).read().splitlines():
        if line.lstrip().startswith("#") and "CORE_PERIOD_NS" in line:
            line = f"# The core period of this macro's speed grade, {period} ns."
        lines.append(PERIOD_VARIABLE.sub(period, line))
    text = "\n".join(lines) + "\n"

    # A top reads these files with no variable of the flow set
    if "env(" in text:
        sys.exit(f"{source}: a reference to the environment is left in the hand-off copy")
    with open(target, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
