import re
import sys

layout, good_def, good_chains, output = sys.argv[1:5]
routed_def = sys.argv[5] if len(sys.argv) > 5 else None
other_layout = {"base": "tall", "tall": "base"}[layout]

with open(good_def) as source:
    design = source.read()
with open(good_chains) as source:
    chains = source.read().splitlines()


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def replace_once(pattern, replacement, text):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"pattern not found: {pattern}")
    return result


def swap_names(text, first, second):
    mark = "\x00"
    for old, new in ((first, mark), (second, first), (mark, second)):
        text = re.sub(r"(?<=\s)" + re.escape(old) + r"(?=\s)", lambda match: new, text)
    return text


def entries(lines):
    listed = []
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and not line.startswith("#"):
            listed.append((number, int(words[0]), words[1], int(words[2]), words[3]))
    return listed


def chain_line(entry, name):
    return f"{entry[1]} {entry[2]} {entry[3]} {name}"


cases = []


def write_case(name, target, text=None, lines=None, checked_as=layout):
    def_file = good_def
    chains_file = good_chains
    if text is not None:
        def_file = f"{output}/{name}.def"
        with open(def_file, "w") as sink:
            sink.write(text)
    if lines is not None:
        chains_file = f"{output}/{name}_chains.txt"
        with open(chains_file, "w") as sink:
            sink.write("\n".join(lines) + "\n")
    cases.append(f"{name} {checked_as} {def_file} {chains_file} {target}")


# OTHER LAYOUT
# The good DEF, unchanged, checked against the outline of the other layout
write_case("other_layout", "outline", checked_as=other_layout)

# MACRO FLIPPED
write_case("macro_flipped", "macros",
           text=replace_once(r"^(\s*- u_buf2\.u_mem \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", design))

# PINS MOVED
# coil_out_data[5] rises 10 um on the east edge, and report_valid drops to the south edge
moved = replace_once(r"(- coil_out_data\[5\] \+ NET[^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)",
                     lambda match: f"{match.group(1)}{int(match.group(2)) + 10000}", design)
write_case("pin_moved", "pins coil", text=moved)
write_case("pin_side", "pins north",
           text=replace_once(r"(- report_valid \+ NET[^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)", r"\g<1>360", design))

# CELL IN A HALO
# An inverter is put 3 um west of u_buf2, inside its halo
macro = re.search(r"^\s*- u_buf2\.u_mem \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", design, re.MULTILINE)
left = int(macro.group(1)) - 3000
bottom = int(macro.group(2)) + 18900
write_case("cell_in_halo", "keep-outs",
           text=replace_once(r"^(\s*- \S+ sg13g2_inv_1 \+ PLACED \( )-?\d+ -?\d+( \))", rf"\g<1>{left} {bottom}\2", design))

# TOPMETAL2
write_case("topmetal2", "layers wires",
           text=replace_once(r"(- report_valid \+ NET[^;]*?\+ LAYER )Metal4", r"\1TopMetal2", design))

# CHAIN MIXING DOMAINS
# The listing swaps a core flop with an afe flop
listed = entries(chains)
core_entry = next(entry for entry in listed if entry[2] == "core" and entry[3] == 5)
afe_entry = next(entry for entry in listed if entry[2] == "afe" and entry[3] == 5)
mixed = list(chains)
mixed[core_entry[0]] = chain_line(core_entry, afe_entry[4])
mixed[afe_entry[0]] = chain_line(afe_entry, core_entry[4])
write_case("chain_domain", "chains domains", lines=mixed)

# CHAIN ENDING ON A SYNCHRONIZER
# The last flop of a core chain and a first synchronizer stage of the core swap names in the layout
# and in the listing, so that the chain stays whole and correct in every other respect
last = {}
for entry in listed:
    last[entry[1]] = entry
stage = next(entry for entry in listed
             if entry[2] == "core" and re.search(r"[._]meta[\[$]", entry[4]) and last[entry[1]] is not entry)
end = next(entry for entry in last.values() if entry[2] == "core")
swapped = swap_names(design, def_name(stage[4]), def_name(end[4]))
renamed = list(chains)
renamed[stage[0]] = chain_line(stage, end[4])
renamed[end[0]] = chain_line(end, stage[4])
write_case("chain_sync_end", "chains ends", text=swapped, lines=renamed)

# FLOP LEFT OUT
dropped = list(chains)
del dropped[last[max(last)][0]]
write_case("chain_missing", "chains coverage", lines=dropped)

# SIGNAL WIRE ON TOPMETAL1
# The first Metal5 segment of a signal net in the routed layout is moved up one layer
if routed_def:
    with open(routed_def) as source:
        routed = source.read()
    nets = routed.index("\nNETS ")
    head, tail = routed[:nets], routed[nets:]
    tail = replace_once(r"(\n\s+NEW )Metal5 ", r"\1TopMetal1 ", tail)
    cases.append(f"wire_topmetal1 {layout} {output}/wire_topmetal1.def {good_chains} layers wires")
    with open(f"{output}/wire_topmetal1.def", "w") as sink:
        sink.write(head + tail)

with open(f"{output}/cases.txt", "w") as sink:
    sink.write("\n".join(cases) + "\n")
