import re
import sys

# python3 flow/eco_splice.py PATCHED_DEF SESSION_DEF NETS OUT_DEF
patched_path, session_path, nets_path, out_path = sys.argv[1:5]
changed = [line.strip() for line in open(nets_path) if line.strip()]
if not changed:
    sys.exit(f"eco splice: {nets_path} names no net")
changed_set = set(changed)


def fail(message):
    sys.exit(f"eco splice: {message}")


# NET ENTRIES
# An entry is the lines from '- NAME' to the line that ends with ';'. Its wiring starts
# at the first line that opens with '+ ROUTED'.
def split_entry(lines):
    for index, line in enumerate(lines):
        if line.lstrip().startswith("+ ROUTED"):
            return lines[:index], lines[index:]
    return lines, []


def connections(head):
    text = " ".join(line.strip() for line in head)
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0]))


def read_session(path):
    entries = {}
    vias = {}
    section = None
    entry = []
    via = None
    with open(path) as source:
        for line in source:
            if line.startswith("VIAS "):
                section = "vias"
                continue
            if line.startswith("END VIAS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "vias":
                if line.lstrip().startswith("- "):
                    via = line.split()[1]
                    vias[via] = ""
                vias[via] += " ".join(line.split()) + " "
            elif section == "nets":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name = entry[0].split()[1]
                    if name in changed_set:
                        entries[name] = entry
                    entry = []
    return entries, vias


# ROUTED SESSION
session, session_vias = read_session(session_path)
missing = [name for name in changed if name not in session]
if missing:
    fail(f"the session DEF has no entry for {' '.join(missing)}")
wiring = {}
for name in changed:
    head, routes = split_entry(session[name])
    # A net that the connection stage left with one pin has nothing to route.
    if not routes and len(connections(head)) > 1:
        fail(f"the router left {name} without wiring")
    wiring[name] = (connections(head), routes)

# SPLICE
# Every line of the patched DEF is copied as it is, but the wiring of each changed net.
patched_vias = {}
replaced = set()
section = None
entry = []
via = None
with open(patched_path) as source, open(out_path, "w") as out:
    for line in source:
        if line.startswith("VIAS "):
            section = "vias"
        elif line.startswith("END VIAS"):
            section = None
        elif line.startswith("NETS "):
            section = "nets"
            out.write(line)
            continue
        elif line.startswith("END NETS"):
            section = None
        elif section == "vias":
            if line.lstrip().startswith("- "):
                via = line.split()[1]
                patched_vias[via] = ""
            patched_vias[via] += " ".join(line.split()) + " "
        if section != "nets":
            out.write(line)
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = entry[0].split()[1]
        if name in changed_set:
            head, _ = split_entry(entry)
            pins, routes = wiring[name]
            if connections(head) != pins:
                fail(f"{name} has other connections in the session DEF than in the patched DEF")
            if routes:
                head[-1] = re.sub(r"\s*;\s*$", "\n", head[-1])
            out.writelines(head + routes)
            replaced.add(name)
        else:
            out.writelines(entry)
        entry = []

missing = [name for name in changed if name not in replaced]
if missing:
    fail(f"the patched DEF has no entry for {' '.join(missing)}")

# VIAS
# The router uses only the kit's vias and those of the patched DEF, so any other is an error.
used = set()
for name in changed:
    for line in wiring[name][1]:
        used.update(re.findall(r"\)\s+([A-Za-z_][^\s()]*)", line))
used.discard("RECT")
for via in sorted(used):
    if via in session_vias and session_vias[via] != patched_vias.get(via):
        fail(f"via {via} of the changed nets is not defined as in the patched DEF")

print(f"eco splice: {len(replaced)} nets' wiring taken from {session_path} into {out_path}")
