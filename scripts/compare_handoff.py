#!/usr/bin/env python3
"""Compares the worst slack of each port in the block's own timing and in the top that reads the models,
against the clock reconvergence credit of the block's path."""
import argparse
import fnmatch
import pathlib
import sys

# Model less block must equal minus the block's credit within this. On the layouts of releases 1.3 and 1.4
# the rest came to -25 to +15 ps, largest in shift at slow. Up to 21 ps of it is shared by every port of one
# direction in a run, with opposite signs on inputs and outputs, and the rest varies by up to 10 ps from port
# to port.
TOLERANCE_NS = 0.03
COLUMNS = ["view", "mode", "corner", "group", "port", "setup", "setup_credit", "hold", "hold_credit"]


def number(text):
    return None if text == "none" else float(text)


def read_report(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise ValueError(f"{path}: no header")
    figures = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(COLUMNS):
            raise ValueError(f"{path}: unparsed line: {line}")
        view, mode, corner, group, port, setup, setup_credit, hold, hold_credit = words
        for check, slack, credit in (("setup", setup, setup_credit), ("hold", hold, hold_credit)):
            if (slack == "none") != (credit == "none"):
                raise ValueError(f"{path}: slack and credit disagree: {line}")
            figures[(group, port, mode, corner, check)] = (number(slack), number(credit))
    if not figures:
        raise ValueError(f"{path}: no port")
    return figures


def read_reasons(path):
    reasons = []
    for count, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 5)
        if len(words) < 6:
            raise ValueError(f"{path}:{count}: a reason needs group, modes, corners, checks, range and its text")
        low, high = (float(value) for value in words[4].split(".."))
        reasons.append({"key": words[:4], "low": low, "high": high, "text": words[5], "used": 0})
    return reasons


def find_reason(reasons, key, difference):
    """The first reason that names the figure and whose range of model less block holds the difference."""
    for reason in reasons:
        if not reason["low"] <= difference <= reason["high"]:
            continue
        if all(fnmatch.fnmatch(value, pattern) for value, pattern in zip(key, reason["key"])):
            reason["used"] += 1
            return reason
    return None


def compare(key, block, model, reasons):
    """One port's figure: the row of the per-port table and its result."""
    (own, own_credit), (top, top_credit) = block, model
    row = {"key": key, "block": own, "model": top, "credit": own_credit, "difference": None, "error": None}
    if own is None and top is None:
        return row | {"result": "none"}
    if own is None or top is None:
        return row | {"result": "FAIL", "note": "a path on one side only"}
    # The top's own credit is expected to be zero, because its neighbour clocks share no tree with the block
    difference = top - own
    error = difference - (top_credit - own_credit)
    row |= {"difference": difference, "error": error}
    if abs(error) <= TOLERANCE_NS:
        return row | {"result": "PASS"}
    group, port, mode, corner, check = key
    if find_reason(reasons, (group, mode, corner, check), difference):
        return row | {"result": "reason"}
    side = "optimistic" if error > 0 else "pessimistic"
    return row | {"result": "FAIL", "note": f"model {side} by {abs(error):.3f} ns beyond the credit"}


def rst_table(head, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def text(value, sign=False):
    if value is None:
        return "-"
    return f"{value:+.3f}" if sign else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--runs", required=True, help="MODE_CORNER words")
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--table", type=pathlib.Path, help="every port's figures")
    parser.add_argument("--credits", type=pathlib.Path, help="largest credit of each group by mode and corner")
    args = parser.parse_args()

    reasons = read_reasons(args.reasons)
    rows = []
    failures = 0
    runs = args.runs.split()
    for run in runs:
        try:
            block = read_report(args.folder / f"block_{run}.rpt")
            model = read_report(args.folder / f"model_{run}.rpt")
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failures += 1
            continue
        for key in list(block) + [key for key in model if key not in block]:
            if key not in block or key not in model:
                rows.append({"key": key, "block": None, "model": None, "credit": None, "difference": None,
                             "error": None, "result": "FAIL",
                             "note": f"missing from the {'block' if key not in block else 'model'} report"})
            else:
                rows.append(compare(key, block[key], model[key], reasons))

    # SUMMARY BY GROUP
    groups = {}
    for row in rows:
        group, port, mode, corner, check = row["key"]
        groups.setdefault((group, mode, corner, check), []).append(row)
    print(f"{'group':14s} {'mode':8s} {'corner':6s} {'check':6s} {'ports':>5s} {'block':>8s} {'model':>8s} "
          f"{'credit':>13s} {'rest':>7s}  result")
    for (group, mode, corner, check), members in sorted(
            groups.items(), key=lambda item: (runs.index(f"{item[0][1]}_{item[0][2]}"), item[0][3] != "setup")):
        timed = [row for row in members if row["difference"] is not None]
        results = {row["result"] for row in members}
        result = next(word for word in ("FAIL", "reason", "PASS", "none") if word in results)
        if timed:
            credits = [row["credit"] for row in timed]
            worst = max(timed, key=lambda row: abs(row["error"]))
            figures = (text(min(row["block"] for row in timed)), text(min(row["model"] for row in timed)),
                       f"{min(credits):.3f}..{max(credits):.3f}", text(worst["error"], True))
        else:
            figures = ("-", "-", "-", "-")
        print(f"{group:14s} {mode:8s} {corner:6s} {check:6s} {len(members):5d} {figures[0]:>8s} {figures[1]:>8s} "
              f"{figures[2]:>13s} {figures[3]:>7s}  {result}")

    for row in rows:
        group, port, mode, corner, check = row["key"]
        if row["result"] == "FAIL":
            failures += 1
            print(f"FAIL {port} ({group}) {mode} {corner} {check}: block {text(row['block'])}, model "
                  f"{text(row['model'])}, difference {text(row['difference'], True)}, credit "
                  f"{text(row['credit'])}: {row['note']}")
    for reason in reasons:
        if reason["used"]:
            print(f"reason for {' '.join(reason['key'])} ({reason['low']:+.2f} to {reason['high']:+.2f} ns), "
                  f"{reason['used']} figures: {reason['text']}")
        else:
            print(f"note: no figure needs the reason for {' '.join(reason['key'])}")

    if args.table:
        head = ["port", "group", "mode", "corner", "check", "block", "model", "difference", "credit", "rest",
                "result"]
        body = [[row["key"][1], row["key"][0], *row["key"][2:], text(row["block"]), text(row["model"]),
                 text(row["difference"], True), text(row["credit"]), text(row["error"], True), row["result"]]
                for row in rows]
        args.table.write_text(rst_table(head, body))

    if args.credits:
        largest = {}
        for row in rows:
            group, port, mode, corner, check = row["key"]
            if row["credit"] is not None and row["result"] != "reason":
                cell = (group, f"{mode}_{corner}")
                largest[cell] = max(largest.get(cell, 0.0), row["credit"])
        names = [name for name in dict.fromkeys(row["key"][0] for row in rows)
                 if any(group == name for group, run in largest)]
        head = ["group"] + [run.replace("_", " ") for run in runs]
        body = [[name] + [text(largest.get((name, run))) for run in runs] for name in names]
        args.credits.write_text(rst_table(head, body))

    checked = sum(1 for row in rows if row["result"] != "none")
    worst = max((abs(row["error"]) for row in rows if row["result"] == "PASS"), default=0.0)
    print(f"hand-off views: {checked} figures of {len({row['key'][1] for row in rows})} ports compared, "
          f"{failures} failed, largest rest {worst * 1000:.0f} ps against {TOLERANCE_NS * 1000:.0f} ps")
    return 1 if failures or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
