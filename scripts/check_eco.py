#!/usr/bin/env python3
# ECO check against the frozen layout
#
# Run as python3 scripts/check_eco.py --start FROZEN.def --final ECO.def --design designs/LEVEL.json
# --banned build/kit_update/banned_cells.txt --limit 8 --lef TECH.lef CELLS.lef ...

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--banned", required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

faults = 0


def fault(text):
    global faults
    faults += 1
    print(f"FAIL {text}")


def passed(text):
    print(f"ok   {text}")


def cannot_run(text):
    print(f"ECO CHECK FAILED: {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        cannot_run(f"{path} has no {name} section")
    return found.group(1)


# instance: (master, place or None, orientation, status) from a DEF's components
def components(text, path):
    found = {}
    for statement in section(text, "COMPONENTS", path).split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head:
            cannot_run(f"unread component in {path}: {statement.strip()[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            found[head.group(1)] = (head.group(2), (int(place.group(2)), int(place.group(3))), place.group(4), place.group(1))
        else:
            found[head.group(1)] = (head.group(2), None, None, "UNPLACED")
    if not found:
        cannot_run(f"{path} holds no components")
    return found


# port: the pins on its net, as a sorted list of "instance pin"
def port_nets(text, path, ports):
    nets = {}
    for statement in section(text, "PINS", path).split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if head and head.group(1) in ports:
            nets[head.group(2)] = head.group(1)
    found = {}
    for statement in section(text, "NETS", path).split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", statement)
        if head and head.group(1) in nets:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
            found[nets[head.group(1)]] = sorted(f"{inst} {pin}" for inst, pin in pins if inst != "PIN")
    return found


# master: LEF class
classes = {}
for path in arguments.lef:
    for name, kind in re.findall(r"^\s*MACRO\s+(\S+)(?:(?!^\s*END\s).)*?^\s*CLASS\s+([^;]+?)\s*;", read(path), re.M | re.S):
        classes[name] = " ".join(kind.split())
if not classes:
    cannot_run("the LEF files give no cell")

banned = {}
for line in read(arguments.banned).splitlines():
    if line.strip():
        name, kind = line.split()
        banned[name] = kind.replace("_", " ")
if not banned:
    cannot_run(f"{arguments.banned} names no cell")

with open(arguments.design) as stream:
    clock_ports = [clock["port"] for clock in json.load(stream).get("clocks", [])]
if not clock_ports:
    cannot_run(f"{arguments.design} names no clock port")

print(f"reading {arguments.start} (frozen) and {arguments.final} (ECO)")
start_text, final_text = read(arguments.start), read(arguments.final)
start, final = components(start_text, arguments.start), components(final_text, arguments.final)
unknown = sorted({master for master, *_ in list(start.values()) + list(final.values()) if master not in classes})
if unknown:
    cannot_run(f"no LEF gives {' '.join(unknown[:5])}")


def physical(master):
    return classes[master].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP"))


def is_macro(master):
    return classes[master].startswith(("BLOCK", "RING", "PAD"))


cells = {name: entry for name, entry in start.items() if not physical(entry[0])}
eco_cells = {name: entry for name, entry in final.items() if not physical(entry[0])}
print(f"     {len(cells)} cells in the frozen layout, {len(eco_cells)} in the ECO, fill and taps left out")

# banned cells, frozen and ECO, by class
for label, side in (("frozen", cells), ("ECO", eco_cells)):
    counts = {}
    for name, (master, *_) in side.items():
        if master in banned:
            counts.setdefault(banned[master], []).append(name)
    summary = ", ".join(f"{len(names)} {kind}" for kind, names in sorted(counts.items())) or "none"
    print(f"     banned instances in the {label} layout: {summary}")
    if label == "ECO":
        for kind, names in sorted(counts.items()):
            fault(f"banned {kind}: {len(names)} instances, {' '.join(sorted(names)[:3])}")
        if not counts:
            passed(f"banned: no instance of the {len(banned)} banned cells")

# changes against the frozen layout
added = eco_cells.keys() - cells.keys()
removed = cells.keys() - eco_cells.keys()
kept = cells.keys() & eco_cells.keys()
resized = {name for name in kept if cells[name][0] != eco_cells[name][0]}
moved = {name for name in kept if cells[name][1:3] != eco_cells[name][1:3]}
changed = added | removed | resized | moved
share = 100.0 * len(changed) / len(cells)
figures = f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved"
if share > arguments.limit:
    fault(f"changes: {len(changed)} of {len(cells)} cells changed ({share:.2f}%, at most {arguments.limit:g}%): {figures}")
else:
    passed(f"changes: {len(changed)} of {len(cells)} cells changed ({share:.2f}%, at most {arguments.limit:g}%): {figures}")

# macros where they were, turned as they were
macros = sorted(name for name, entry in cells.items() if is_macro(entry[0]))
eco_macros = sorted(name for name, entry in eco_cells.items() if is_macro(entry[0]))
if not macros:
    cannot_run(f"{arguments.start} holds no macro")
for name in sorted(set(macros) | set(eco_macros)):
    if name not in eco_cells or name not in cells or not is_macro(eco_cells[name][0]):
        fault(f"macro {name} was {'added' if name not in cells else 'removed'}")
    elif cells[name] != eco_cells[name]:
        fault(f"macro {name} was {' '.join(map(str, cells[name]))}, is {' '.join(map(str, eco_cells[name]))}")
if set(macros) == set(eco_macros) and all(cells[name] == eco_cells[name] for name in macros):
    passed(f"macros: {len(macros)} in their places and orientations")

# each clock port's net and the cells on it
roots, eco_roots = port_nets(start_text, arguments.start, clock_ports), port_nets(final_text, arguments.final, clock_ports)
for port in clock_ports:
    if port not in roots:
        cannot_run(f"{arguments.start} has no net on clock port {port}")
    if roots[port] != eco_roots.get(port):
        lost, gained = sorted(set(roots[port]) - set(eco_roots.get(port, []))), sorted(set(eco_roots.get(port, [])) - set(roots[port]))
        fault(f"clock root {port}: pins changed, {len(lost)} off its net ({', '.join(lost[:2])}), {len(gained)} on ({', '.join(gained[:2])})")
        continue
    shifted = [pin.split()[0] for pin in roots[port] if cells.get(pin.split()[0]) != eco_cells.get(pin.split()[0])]
    if shifted:
        fault(f"clock root {port}: {len(shifted)} cells on it changed, {' '.join(shifted[:3])}")
    else:
        cells_on = sorted({pin.split()[0] for pin in roots[port]})
        passed(f"clock root {port}: {len(roots[port])} pins unchanged, {' '.join(cells_on[:2])}{' ...' if len(cells_on) > 2 else ''}")

if faults:
    print(f"ECO CHECK FAILED: {faults} faults")
    sys.exit(1)
print("ECO CHECK PASSED")
