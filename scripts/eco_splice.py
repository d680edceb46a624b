import re
import sys

# The ECO layout's DEF: the edited DEF, in which every held net keeps its own wiring, with the wiring of
# each changed net taken from the scratch session that routed it
edited_path, routed_path, changed_path, output_path = sys.argv[1:5]


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"eco_splice: {path} has no NETS section")
    return start, end


def net_entries(text, path):
    start, end = nets_section(text, path)
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[start:end], re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


with open(edited_path) as source:
    edited = source.read()
with open(routed_path) as source:
    routed = source.read()
with open(changed_path) as source:
    changed = [line.strip() for line in source if line.strip()]
if not changed:
    raise SystemExit("eco_splice: no changed nets listed")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name.replace("\\", ""))


edited_entries = net_entries(edited, edited_path)
routed_entries = net_entries(routed, routed_path)
replacements = []
for name in changed:
    key = escaped(name)
    if key not in edited_entries or key not in routed_entries:
        raise SystemExit(f"eco_splice: net {name} is missing from one of the DEFs")
    start, end, old = edited_entries[key]
    new = routed_entries[key][2]
    if connections(old) != connections(new):
        raise SystemExit(f"eco_splice: net {name} has other connections in the routed DEF")
    if "+ ROUTED" in old:
        raise SystemExit(f"eco_splice: net {name} still has wiring in the edited DEF")
    replacements.append((start, end, new))

for start, end, new in sorted(replacements, reverse=True):
    edited = edited[:start] + new + edited[end:]
with open(output_path, "w") as target:
    target.write(edited)
routed_count = sum("+ ROUTED" in new for _, _, new in replacements)
print(f"eco_splice: {len(replacements)} changed nets spliced, {routed_count} of them with wiring")
