#!/usr/bin/env python3
# ECO faults for the ECO check's failing run
#
# Run as python3 tests/cases/eco_faults.py LAYOUT.def DAMAGED.def CLOCK_PORT. Turns the first
# flip-flop to SLVT and the first xp67 inverter to xp33, moves the first macro by a row and mirrors
# it, takes the last pin off the clock port's net, and moves one other cell in ten by a site.

import re
import sys

source, target, clock_port = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()
start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
statements = text[start:end].split(";")

# the clock port's net without its last pin
nets = text.index("\nNETS ")
clock_net = re.search(rf"^\s*- {re.escape(clock_port)} \+ NET (\S+)", text, re.M).group(1)
clock_pins = re.compile(rf"(^\s*- {re.escape(clock_net)}(?:\s+\(\s*\S+\s+\S+\s*\))*?)\s+\(\s*\S+\s+\S+\s*\)(?=\s+[+;])", re.M)
damaged_nets, found = clock_pins.subn(r"\1", text[nets:], 1)
if not found:
    sys.exit(f"eco faults: no net on {clock_port} in {source}")


def shift(statement, dx, dy=0):
    return re.sub(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", lambda m: f"{m[1]} ( {int(m[2]) + dx} {int(m[3]) + dy} )", statement, 1)


done = {"flip-flop": 0, "inverter": 0, "macro": 0, "moved": 0}
cells = 0
for index, statement in enumerate(statements):
    head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not head or head.group(2).startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    name, master = head.groups()
    cells += 1
    if not done["flip-flop"] and re.match(r"(SDF|DFF)\w+_ASAP7_75t_[LR]$", master):
        statements[index] = statement.replace(f" {master} ", f" {re.sub(r'_[LR]$', '_SL', master)} ", 1)
        done["flip-flop"] += 1
    elif not done["inverter"] and master == "INVxp67_ASAP7_75t_R":
        statements[index] = statement.replace(" INVxp67_ASAP7_75t_R ", " INVxp33_ASAP7_75t_R ", 1)
        done["inverter"] += 1
    elif not done["macro"] and master.startswith("fakeram"):
        statements[index] = re.sub(r"\) (N|FN) *$", lambda m: ") " + ("FN" if m[1] == "N" else "N"), shift(statement, 0, 270))
        done["macro"] += 1
    elif cells % 10 == 0:
        statements[index] = shift(statement, 54)
        done["moved"] += 1

missing = [kind for kind, count in done.items() if not count]
if missing:
    sys.exit(f"eco faults: {source} has no {' or '.join(missing)} to damage")
with open(target, "w") as stream:
    stream.write(text[:start] + ";".join(statements) + text[end:nets] + damaged_nets)
print(f"eco faults: {done['moved']} of {cells} cells moved, one flip-flop to SLVT, one inverter to xp33, "
      f"one pin off {clock_net}, one macro moved and mirrored, in {target}")
