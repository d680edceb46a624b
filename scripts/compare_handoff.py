#!/usr/bin/env python3
"""Compares the worst slack of each port group in the block's own timing and in the top that reads the models."""
import argparse
import fnmatch
import pathlib
import sys

LIMIT_NS = 0.05
COLUMNS = ["view", "mode", "corner", "group", "ports", "setup", "hold"]


def read_report(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise ValueError(f"{path}: no header")
    figures = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(COLUMNS):
            raise ValueError(f"{path}: unparsed line: {line}")
        view, mode, corner, group, ports, setup, hold = words
        for check, value in (("setup", setup), ("hold", hold)):
            figures[(group, mode, corner, check)] = None if value == "none" else float(value)
    if not figures:
        raise ValueError(f"{path}: no port group")
    return figures


def read_reasons(path):
    reasons = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 5)
        if len(words) < 6:
            raise ValueError(f"{path}:{number}: a reason needs group, modes, corners, checks, range and its text")
        low, high = (float(value) for value in words[4].split(".."))
        reasons.append({"key": words[:4], "low": low, "high": high, "text": words[5], "used": 0})
    return reasons


def find_reason(reasons, key, difference):
    """The first reason that names the figure and whose range of model less block holds the difference."""
    for reason in reasons:
        if difference is None or not reason["low"] <= difference <= reason["high"]:
            continue
        if all(fnmatch.fnmatch(value, pattern) for value, pattern in zip(key, reason["key"])):
            reason["used"] += 1
            return reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--runs", required=True, help="MODE_CORNER words")
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--table", type=pathlib.Path)
    args = parser.parse_args()

    reasons = read_reasons(args.reasons)
    rows = []
    failures = 0
    for run in args.runs.split():
        try:
            block = read_report(args.folder / f"block_{run}.rpt")
            model = read_report(args.folder / f"model_{run}.rpt")
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failures += 1
            continue
        order = list(block) + [key for key in model if key not in block]
        for key in sorted(order, key=lambda key: (key[3] != "setup", order.index(key))):
            own, top = block.get(key), model.get(key)
            if key not in block or key not in model:
                result, difference = "FAIL", "missing"
            elif own is None and top is None:
                result, difference = "none", "-"
            elif own is None or top is None:
                result, difference = "FAIL", "one side"
            else:
                difference = f"{top - own:+.3f}"
                result = "FAIL" if abs(top - own) > LIMIT_NS else "PASS"
            reason = None
            if result == "FAIL" and own is not None and top is not None:
                reason = find_reason(reasons, key, top - own)
                if reason:
                    result = "reason"
            if result == "FAIL":
                failures += 1
            rows.append((*key, "-" if own is None else f"{own:.3f}", "-" if top is None else f"{top:.3f}",
                         difference, result, reason))

    print(f"{'group':14s} {'mode':8s} {'corner':6s} {'check':6s} {'block':>8s} {'model':>8s} {'diff':>8s}  result")
    for group, mode, corner, check, own, top, difference, result, reason in rows:
        print(f"{group:14s} {mode:8s} {corner:6s} {check:6s} {own:>8s} {top:>8s} {difference:>8s}  {result}")
    for reason in reasons:
        if reason["used"]:
            print(f"reason for {' '.join(reason['key'])} ({reason['low']:+.2f} to {reason['high']:+.2f} ns): {reason['text']}")
        else:
            print(f"note: no row needs the reason for {' '.join(reason['key'])}")

    if args.table:
        head = ["group", "mode", "corner", "check", "block", "model", "difference", "result"]
        body = [row[:8] for row in rows]
        widths = [max(len(str(cell)) for cell in column) for column in zip(head, *body)]
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(head, widths)), rule]
        lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
        lines.append(rule)
        args.table.write_text("\n".join(lines) + "\n")

    checked = sum(1 for row in rows if row[7] != "none")
    print(f"hand-off views: {checked} figures compared, {failures} failed, limit {LIMIT_NS * 1000:.0f} ps")
    return 1 if failures or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
