import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    if any(not re.fullmatch(r"[\w$]+", name) for name in names):
        sys.exit(f"{args.netlist}: only a header that lists port names is read")

    # Each port must be found exactly once, as a name in the header and as an output declaration
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is no port of {args.top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")

    new_header = f"module {args.top} (" + ",\n    ".join(names) + ");"
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
