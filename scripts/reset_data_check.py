#!/usr/bin/env python3
# Reset-as-data check

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def elaborate(top, files, out):
    script = "; ".join([
        f"read_slang --ignore-assertions --top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc", "flatten", "memory_collect", "opt_expr", "opt_clean", "opt_dff", "opt_clean",
        f"write_json {out}",
    ])
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(Path(out).read_text())


def main():
    parser = argparse.ArgumentParser(description="registers that read a raw reset they are not cleared by")
    parser.add_argument("--top", required=True)
    parser.add_argument("--resets", required=True, help="reset pins, with commas between them")
    parser.add_argument("--allow", help="lines of: register pattern, pin, reason")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    pins = args.resets.split(",")

    allowed = []
    if args.allow:
        for line in Path(args.allow).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pattern, pin, reason = line.split(None, 2)
                allowed.append((pattern, pin, reason))

    print(f"elaborating {args.top}", flush=True)
    with tempfile.TemporaryDirectory() as folder:
        design = elaborate(args.top, args.files, f"{folder}/design.json")["modules"][args.top]

    # name each register after a net of the source file that declares it
    aliases = defaultdict(list)
    for net, info in sorted(design["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), -item[0].count("."), len(item[0]))):
        source = info.get("attributes", {}).get("src", "").split(":")[0]
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                aliases[bit].append((net if len(info["bits"]) == 1 else f"{net}[{index}]", source))

    def name_of(bit, cell):
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        options = aliases.get(bit, [])
        return next((net for net, where in options if where == source), options[0][0] if options else str(bit))

    # seed the raw resets: the pins, then asynchronously cleared registers
    ports = design["ports"]
    driver, inputs_of = {}, {}
    for name, cell in design["cells"].items():
        outputs = [bit for port, bits in cell["connections"].items() if cell["port_directions"].get(port) == "output" for bit in bits]
        for bit in outputs:
            driver[bit] = name
        inputs_of[name] = [bit for port, bits in cell["connections"].items()
                           if cell["port_directions"].get(port) == "input" for bit in bits if isinstance(bit, int)]

    labels = {}
    for pin in pins:
        for bit in ports[pin]["bits"]:
            labels[bit] = frozenset([pin])

    def label(bit):
        """The reset pins whose raw assertion reaches this bit through logic alone."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in labels or not isinstance(top, int):
                stack.pop()
                continue
            cell_name = driver.get(top)
            cell = design["cells"].get(cell_name)
            if cell is None:
                labels[top] = frozenset()
                stack.pop()
                continue
            if cell["type"] in SYNC_FLOPS or cell["type"].startswith("$mem"):
                labels[top] = frozenset()
                stack.pop()
                continue
            if cell["type"] in ASYNC_FLOPS:
                clear = [b for port in ("ARST", "SET", "CLR", "AD") for b in cell["connections"].get(port, []) if isinstance(b, int)]
                pending = [b for b in clear if b not in labels]
            else:
                clear = inputs_of[cell_name]
                pending = [b for b in clear if b not in labels]
            if pending:
                stack.extend(pending)
                continue
            labels[top] = frozenset().union(*(labels[b] for b in clear))
            stack.pop()
        return labels.get(bit, frozenset())

    # readers of each bit, to tell a synchronizer's first stage
    readers = defaultdict(list)
    for name, cell in design["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers[bit].append((cell, port))
    outputs = {bit for info in ports.values() if info["direction"] == "output" for bit in info["bits"]}

    def reset_only(bit, depth=0):
        """The bit is a reset pin, a reset synchronizer's output, or logic of those alone."""
        if bit in reset_nets:
            return True
        cell = design["cells"].get(driver.get(bit))
        if depth > 8 or cell is None or cell["type"] in SYNC_FLOPS or cell["type"] in ASYNC_FLOPS or cell["type"].startswith("$mem"):
            return False
        return all(reset_only(other, depth + 1) for other in inputs_of[driver[bit]])

    def first_stage(cell):
        """A synchronizer's first stage: a plain register of a reset alone, read only by registers' data pins."""
        connections = cell["connections"]
        return (cell["type"] in ("$dff", "$sdff") and all(reset_only(bit) for bit in connections["D"])
                and all(bit not in outputs and readers[bit]
                        and all(other["type"] in SYNC_FLOPS and port == "D" for other, port in readers[bit])
                        for bit in connections["Q"]))

    # nets that carry a reset unchanged: the pins, the synchronizers' outputs and their inverses
    reset_nets = {bit for pin in pins for bit in ports[pin]["bits"]}
    reset_nets |= {bit for net, info in design["netnames"].items() if net.endswith("rst_n_out") for bit in info["bits"]}
    for cell in design["cells"].values():
        if cell["type"] in ("$not", "$logic_not", "$buf", "$pos") and set(cell["connections"]["A"]) <= reset_nets:
            reset_nets |= set(cell["connections"]["Y"])
    for cell in design["cells"].values():
        connections = cell["connections"]
        if cell["type"] == "$mux" and set(connections["S"]) <= reset_nets:
            reset_nets |= {y for a, b, y in zip(connections["A"], connections["B"], connections["Y"])
                           if isinstance(a, str) and isinstance(b, str)}

    # A register fails where its data or enable logic reads a raw reset (a pin, or a register with an
    # asynchronous clear) of a pin that its own synchronous reset does not follow. Only the first
    # stage of a two-flop synchronizer may read one.
    print("tracing register inputs", flush=True)
    found = defaultdict(lambda: [set(), set()])
    registers = 0
    for name, cell in design["cells"].items():
        kind, connections = cell["type"], cell["connections"]
        if kind in SYNC_FLOPS:
            registers += 1
            data = set().union(*(label(b) for port in ("D", "EN", "CE") for b in connections.get(port, [])))
            clear = set().union(*(label(b) for b in connections.get("SRST", [])))
            # A bit whose next state is the reset itself was cleared to its reset value, and folded.
            clear |= set().union(*(label(b) for b in connections["D"] if b in reset_nets))
            q_bits = connections["Q"]
            targets = {name_of(bit, cell) for bit in q_bits}
        elif kind.startswith("$mem"):
            registers += 1
            data = set().union(*(label(b) for port in ("WR_EN", "WR_ADDR", "WR_DATA") for b in connections.get(port, [])))
            # A write of a constant is a clear by whatever enables it.
            clear = set().union(*(label(enable) for enable, value in zip(connections["WR_EN"], connections["WR_DATA"])
                                  if isinstance(value, str)))
            q_bits = []
            targets = {cell["parameters"].get("MEMID", name).lstrip("\\")}
        else:
            continue
        foreign = data - clear
        if foreign and not (q_bits and first_stage(cell)):
            for target in targets:
                group = re.sub(r"(\[\d+\])+$", "", target)
                found[group][0] |= foreign
                found[group][1] |= clear

    misses, waived = 0, 0
    for group in sorted(found):
        read, cleared = found[group]
        for pin in sorted(read):
            reason = next((why for pattern, which, why in allowed if fnmatch.fnmatchcase(group, pattern) and which == pin), None)
            status = "waived" if reason else "FAIL"
            misses += not reason
            waived += bool(reason)
            print(f"{status:6} {group} reads {pin} as data, cleared by {', '.join(sorted(cleared)) or 'nothing'}"
                  + (f" ({reason})" if reason else ""))
    print(f"{registers} registers checked, {misses} failing, {waived} waived")
    print(f"reset data check of {args.top} {'FAILED' if misses else 'PASSED'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
