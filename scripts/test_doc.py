#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "cases"))
from netlist import read_chains  # noqa: E402

COMMAND = "make test-doc"


def prose(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False)


def fail(message):
    raise SystemExit(f"test_doc: {message}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# CHAINS
def chain_block(chains_path, commit):
    chains = read_chains(chains_path)
    if sorted(chains) != list(range(19)):
        fail(f"{chains_path} lists chains {sorted(chains)}, expected 0 to 18")
    rows = []
    for index, (domain, flops) in sorted(chains.items()):
        if not flops:
            fail(f"chain {index} is empty in {chains_path}")
        rows.append([str(index), domain, f"{len(flops):,}", f"``scan_in[{index}]``", f"``scan_out[{index}]``",
                     f"``{flops[0]}``", f"``{flops[-1]}``"])
    total = sum(len(flops) for _, flops in chains.values())
    longest = max(len(flops) for _, flops in chains.values())
    lines = prose(f"Made by ``{COMMAND}`` from the scan chain listing of the layout of commit {commit}.") + [""]
    lines += table(["chain", "domain", "length", "input", "output", "first flop (after the input)",
                    "last flop (drives the output)"], rows)
    lines += [""] + prose(f"The chains hold {total:,} scan flops. The longest has {longest:,}, so a full load or "
                          f"unload takes {longest:,} shift cycles ({longest * 40 / 1000:.2f} us at 40 ns).")
    return lines


# SCAN ENABLE
ROW = re.compile(r"^(slow|fast) +(fall|rise) +(core|afe|ring) +(\d+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+) "
                 r"+(-?[\d.]+) +(\S+) +(PASS|FAIL)$")
TREE = re.compile(r"^tree: (\d+) buffers and (\d+) inverters, depth (\d+), widest fanout (\d+), (\d+) sinks")
CONTROLLER = re.compile(r"^(core|afe) controller: (\d+) synchronizer stages at ([\d.]+) ns, fall reaches the "
                        r"synchronizer at ([\d.]+) ns, first pulse edge at the root from ([\d.]+) ns$")
EARLIEST = re.compile(r"^(slow|fast) +earliest scan-enable arrival ([\d.]+) ns after the block pin, last shift edge "
                      r"at a scan flop ([\d.]+) ns after the scan_clk pin$")
LOW = re.compile(r"^(slow|fast) +low time (core|afe): second pulse over at the shift mux by ([\d.]+) ns, rise there "
                 r"from ([\d.]+) ns, margin (-?[\d.]+) +(PASS|FAIL)$")
HEAD = re.compile(r"^scan_en: (slow|fast) corner, \S+, input delay ([\d.]+) ns")
TESTER = re.compile(r"^tester: .*, ([\d.]+) ns low$")
COLUMNS = re.compile(r"^corner +event +domain ")


def read_scan_enable(path):
    if not Path(path).is_file():
        fail(f"no report {path}; run make check-scan-enable")
    found = {"rows": {}, "controllers": {}, "low": {}}
    for line in Path(path).read_text().splitlines():
        if match := ROW.match(line):
            found["rows"][(match[2], match[3])] = match.groups()
        elif match := TREE.match(line):
            found["tree"] = match.groups()
        elif match := CONTROLLER.match(line):
            found["controllers"][match[1]] = match.groups()
        elif match := EARLIEST.match(line):
            found["earliest"] = match.groups()
        elif match := LOW.match(line):
            found["low"][match[2]] = match.groups()
        elif match := HEAD.match(line):
            found["input_delay"] = match[2]
        elif match := TESTER.match(line):
            found["low_time"] = match[1]
        elif COLUMNS.match(line):
            pass
        else:
            fail(f"{path}: cannot read '{line}'")
    for key in ("tree", "earliest", "input_delay", "low_time"):
        if key not in found:
            fail(f"{path}: no {key} line")
    if len(found["rows"]) != 6 or len(found["controllers"]) != 2 or len(found["low"]) != 2:
        fail(f"{path}: {len(found['rows'])} of 6 rows, {len(found['controllers'])} of 2 controllers and "
             f"{len(found['low'])} of 2 low times")
    return found


def scan_enable_block(slow_path, fast_path, commit):
    slow = read_scan_enable(slow_path)
    fast = read_scan_enable(fast_path)
    rows = []
    for event in ("fall", "rise"):
        for domain in ("core", "afe", "ring"):
            slow_row = slow["rows"][(event, domain)]
            fast_row = fast["rows"][(event, domain)]
            rows.append([event, domain, f"{int(slow_row[3]):,}", slow_row[5], slow_row[6], slow_row[7], slow_row[8],
                         fast_row[5], fast_row[8], "PASS" if slow_row[10] == fast_row[10] == "PASS" else "FAIL"])
    buffers, inverters, depth, fanout, sinks = slow["tree"]
    lines = prose(f"Made by ``{COMMAND}`` from ``make check-scan-enable`` on the layout of commit {commit}. Times "
                  f"are in ns after the tester's scan_en edge, with the {slow['input_delay']} ns input delay.") + [""]
    lines += table(["edge", "domain", "pins", "latest, slow", "slowest transition", "wait, slow", "margin, slow",
                    "latest, fast", "margin, fast", "result"], rows)
    core = slow["controllers"]["core"]
    afe = slow["controllers"]["afe"]
    lines += [""] + prose(f"The scan_en tree has {int(buffers):,} buffers and {int(inverters):,} inverters, at most "
              f"{depth} deep and with a fanout of at most {fanout}, and ends at {int(sinks):,} pins. At the slow corner "
              f"the fall reaches the core synchronizer at {core[3]} ns and the AFE synchronizer at {afe[3]} ns, so the "
              f"first pulse can leave the core root from {core[4]} ns and the AFE root from {afe[4]} ns. At the fast "
              f"corner scan_en reaches a scan-enable pin {fast['earliest'][1]} ns after the block pin at the "
              f"earliest, and the last shift edge reaches every scan flop within {slow['earliest'][2]} ns of the "
              f"scan_clk pin (slow corner).")
    core_low = slow["low"]["core"]
    afe_low = slow["low"]["afe"]
    lines += [""] + prose(f"With scan_en low for {float(slow['low_time']):.0f} ns, the second pulse has passed the "
                          f"core shift mux by {core_low[2]} ns and the AFE one by {afe_low[2]} ns at the latest, and "
                          f"the rise leaves margins of {core_low[4]} and {afe_low[4]} ns there (slow corner, "
                          f"{core_low[5]} and {afe_low[5]}).")
    return lines


# BENCHES
def bench_block(scan_log, capture_log, commit):
    results = []
    for path, pattern in ((scan_log, r"^SCAN (PASS|FAIL)"), (capture_log, r"^CAPTURE ")):
        if not Path(path).is_file():
            fail(f"no log {path}; run make sim-scan sim-capture")
        lines = [line.strip() for line in Path(path).read_text().splitlines() if re.match(pattern, line)]
        if not any(re.match(r"^[A-Z]+ PASS", line) for line in lines):
            fail(f"{path} has no PASS line")
        results += lines
    lines = prose(f"Made by ``{COMMAND}`` from ``make sim-scan`` and ``make sim-capture`` on the final netlist "
                  f"of the layout of commit {commit}:") + ["", "::", ""]
    lines += [f"   {line}" for line in results]
    return lines


# DOCUMENT
def replace_block(text, name, lines):
    pattern = re.compile(rf"(\.\. begin {name} \(generated\)\n).*?(\n\.\. end {name}\n)", re.S)
    if not pattern.search(text):
        fail(f"no block '{name}' in the document")
    return pattern.sub(lambda match: match[1] + "\n" + "\n".join(lines) + "\n" + match[2], text)


def main():
    parser = argparse.ArgumentParser(description="Renew the generated parts of the test document.")
    parser.add_argument("document")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-enable", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--benches", nargs=2, required=True, metavar=("SCAN_LOG", "CAPTURE_LOG"))
    parser.add_argument("--layout-commit", required=True)
    parser.add_argument("--suffix", default="", help="ending of the block names, such as -tall for the derivative")
    args = parser.parse_args()

    path = Path(args.document)
    text = path.read_text()
    text = replace_block(text, "chains" + args.suffix, chain_block(args.chains, args.layout_commit))
    text = replace_block(text, "scan-enable" + args.suffix, scan_enable_block(*args.scan_enable, args.layout_commit))
    text = replace_block(text, "benches" + args.suffix, bench_block(*args.benches, args.layout_commit))
    path.write_text(text)
    print(f"test_doc: {path} renewed for the layout of commit {args.layout_commit}")


if __name__ == "__main__":
    main()
