#!/usr/bin/env python3
"""Writes spoiled copies of the hand-off LEF, the functional slow model and the views that name the macro, each
wrong in one respect."""
import pathlib
import re
import sys


def pin_block(text, name):
    start = text.index(f"  PIN {name}\n")
    end = text.index(f"  END {name}\n", start)
    return start, end


def spoil_pin(text, name, change):
    start, end = pin_block(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


def shift_rect(block, dx, dy):
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"
    return re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", move, block, count=1)


def main():
    handoff, cases, abstract = (pathlib.Path(argument) for argument in sys.argv[1:4])
    macro = sys.argv[4]
    lef = (handoff / f"{macro}.lef").read_text()

    # LEF CASES
    spoiled = {
        "pin_moved": ("position", spoil_pin(lef, "coil_in_data[5]", lambda block: shift_rect(block, 0, 1.0))),
        "pin_layer": ("layer", spoil_pin(lef, "freq_valid", lambda block: block.replace("Metal3", "Metal2"))),
        "pin_off_edge": ("edge", spoil_pin(lef, "report_ready", lambda block: shift_rect(block, 0, -2.0))),
        "pin_renamed": ("names", lef.replace("PIN ring_in_frame\n", "PIN ring_in_frm\n")
                        .replace("END ring_in_frame\n", "END ring_in_frm\n")),
        "obs_topmetal2": ("topmetal2", lef.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", 1)),
        "pin_topmetal2": ("topmetal2", spoil_pin(lef, "VDD", lambda block: block.replace(
            "      LAYER TopMetal1 ;\n", "      LAYER TopMetal2 ;\n        RECT  40 20 50 1700 ;\n"
            "      LAYER TopMetal1 ;\n", 1))),
        "antenna_none": ("antenna", re.sub(r"^ +ANTENNA.*\n", "", lef, flags=re.M)),
        "antenna_gate": ("antenna", spoil_pin(lef, "coil_in_valid", lambda block: re.sub(
            r"^ +ANTENNAGATEAREA.*\n", "", block, flags=re.M))),
        "antenna_diffusion": ("antenna", spoil_pin(lef, "freq_valid", lambda block: re.sub(
            r"^ +ANTENNADIFFAREA.*\n", "", block, flags=re.M))),
        "antenna_abstract": ("antenna", abstract.read_text()),
    }
    listing = []
    for name, (rule, text) in spoiled.items():
        if text == lef:
            sys.exit(f"{name}: the LEF was not changed")
        (cases / f"{name}.lef").write_text(text)
        listing.append(f"{name} {rule}")
    (cases / "lef_cases.txt").write_text("\n".join(listing) + "\n")

    # MODEL CASES
    # Every setup constraint of report_ready 0.2 ns longer, so that the model is pessimistic there, with the
    # other views as handed off
    views = cases / "views"
    (views / "constraints").mkdir(parents=True)
    constraints = [path.relative_to(handoff) for path in sorted((handoff / "constraints").glob("*.sdc"))]
    for name in [f"{macro}.lef", f"{macro}_clocks.txt", f"{macro}_func_model.sdc", *constraints]:
        (views / name).write_text((handoff / name).read_text())
    model = (handoff / f"{macro}_func_slow.lib").read_text()
    start = model.index('pin("report_ready")')
    end = model.index("\n    pin(", start)

    def longer(match):
        return '"' + ",".join(f"{float(value) + 0.2:.5f}" for value in match.group(1).split(",")) + '"'

    block = model[start:end]
    setup = block.index("timing_type : setup_rising")
    table_end = block.index("\n      }\n", setup)
    changed = block[:setup] + re.sub(r'"([-\d.,]+)"', longer, block[setup:table_end]) + block[table_end:]
    if changed == block:
        sys.exit("model: report_ready has no setup arc to spoil")
    model = model[:start] + changed + model[end:]

    # Every clock-to-output delay of coil_out_valid 0.1 ns shorter, so that the model is optimistic there by
    # less than the port's reconvergence credit and a range below zero would still hold the difference
    start = model.index('pin("coil_out_valid")')
    end = model.index("\n    pin(", start)

    def shorter(match):
        return '"' + ",".join(f"{float(value) - 0.1:.5f}" for value in match.group(1).split(",")) + '"'

    block = model[start:end]
    changed = re.sub(r"cell_(?:rise|fall)\(\w+\) \{.*?\}",
                     lambda table: re.sub(r'"([-\d.,]+)"', shorter, table.group(0)), block, flags=re.S)
    if changed == block:
        sys.exit("model: coil_out_valid has no clock-to-output arc to spoil")
    (views / f"{macro}_func_slow.lib").write_text(model[:start] + changed + model[end:])

    # PERIOD CASE
    # The constraints and the model constraints with the core period read from the environment again, and
    # the other views as handed off
    period_views = cases / "period"
    (period_views / "constraints").mkdir(parents=True)
    period_line = re.compile(r"^(\s*create_clock\s+-name\s+core_clk\s+-period\s+)[\d.]+", re.M)
    for name in [f"{macro}.lef", f"{macro}_clocks.txt", f"{macro}_func_slow.lib", f"{macro}_func_model.sdc",
                 *constraints]:
        text = (handoff / name).read_text()
        if str(name).endswith(".sdc"):
            text, found = period_line.subn(r"\g<1>$::env(CORE_PERIOD_NS)", text)
            if found > 1:
                sys.exit(f"{name}: {found} core_clk clocks")
        (period_views / name).write_text(text)
    for name in (f"{macro}_func_model.sdc", "constraints/clocks.sdc"):
        if "$::env(CORE_PERIOD_NS)" not in (period_views / name).read_text():
            sys.exit(f"{name}: no core_clk period to spoil")

    # NAME CASES
    # Views that name another macro, under their own file names. The check reads only the header of the
    # SPEF, so the copy ends there.
    other = "other_macro"
    named = cases / "names"
    named.mkdir()
    spef = []
    with open(handoff / f"{macro}_slow.spef") as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                break
            spef.append(line)
    renamed = {
        f"{macro}.lef": re.sub(rf"^(MACRO|END|  FOREIGN) {macro}\b", rf"\1 {other}", lef, flags=re.M),
        f"{macro}_func_slow.lib": model.replace(f'cell ("{macro}")', f'cell ("{other}")'),
        f"{macro}.v": re.sub(rf"^module {macro}\b", f"module {other}",
                             (handoff / f"{macro}.v").read_text(), count=1, flags=re.M),
        f"{macro}_slow.spef": "".join(spef).replace(f'*DESIGN "{macro}"', f'*DESIGN "{other}"'),
    }
    for name, text in renamed.items():
        if other not in text:
            sys.exit(f"{name}: the name was not changed")
        (named / name).write_text(text)
    (cases / "name_cases.txt").write_text("\n".join(renamed) + "\n")
    print(f"wrote {len(spoiled)} spoiled LEFs, one spoiled model, views with the period unset and {len(renamed)} "
          f"views of another name "
          f"into {cases}")


if __name__ == "__main__":
    main()
