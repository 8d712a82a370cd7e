#!/usr/bin/env python3
"""Queue-depth table from the traffic monitor's runs of the top-level testbench.

Usage: traffic_table.py [--reference CSV] --out RST TEST=LOG ...

Each LOG is the simulator's output of one testbench run (``+test=TEST``) built with
sim/traffic/traffic_monitor.sv. The run must end with BENCH PASS, name the test given, and print every
monitor figure exactly once as "TRAFFIC <figure> <value>". Anything else fails: a missing or unreadable
log, a failed or unfinished run, a TRAFFIC line that does not parse, a figure missing or printed twice,
or a monitor that counted no cycles.

The table goes to RST and to the console. With --reference, each figure that the CSV (test, figure,
value, compared) marks "yes" is compared with the run's, and any difference fails; a figure marked "no"
is printed beside the run's and not compared.
"""

import csv
import re
import sys

FIGURES = [
    "rx_cycles",
    "rx_port0_store_max",
    "rx_port1_store_max",
    "rx_port2_store_max",
    "rx_port3_store_max",
    "rx_bank_write_queue_max",
    "axis_rx_slots_max",
    "tx_cycles",
    "tx_bank_write_queue_max",
    "tx_bank_read_run_max",
    "tx_cycles_without_space",
]

LABELS = {
    "rx_cycles": "Receive crossbar: cycles out of reset",
    "rx_port0_store_max": "Words waiting in port 0's store (model)",
    "rx_port1_store_max": "Words waiting in port 1's store (model)",
    "rx_port2_store_max": "Words waiting in port 2's store (model)",
    "rx_port3_store_max": "Words waiting in port 3's store (model)",
    "rx_bank_write_queue_max": "Words in one receive bank write queue",
    "axis_rx_slots_max": "Stream receive beat slots in use",
    "tx_cycles": "Transmit crossbar: cycles out of reset",
    "tx_bank_write_queue_max": "Words in one transmit bank write queue",
    "tx_bank_read_run_max": "Cycles in a row in which the ports read one bank",
    "tx_cycles_without_space": "Cycles without room in the transmit buffer",
}

TRAFFIC_LINE = re.compile(r"^TRAFFIC (\w+) (\d+)$")
RUN_LINE = re.compile(r"^run (\w+): (\d+) errors at ")


def read_run(test, path, errors):
    """The monitor's figures of one run, or None where the run cannot be used."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        errors.append(f"{test}: cannot read {path}: {error.strerror}")
        return None
    figures = {}
    passed = failed = False
    run_name = None
    bad = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("TRAFFIC"):
            match = TRAFFIC_LINE.match(line)
            if not match:
                errors.append(f"{test}: line {number} does not parse: {line!r}")
                bad += 1
                continue
            name, value = match.group(1), int(match.group(2))
            if name not in FIGURES:
                errors.append(f"{test}: line {number} names an unknown figure {name}")
                bad += 1
            elif name in figures:
                errors.append(f"{test}: figure {name} is printed twice")
                bad += 1
            else:
                figures[name] = value
        elif line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True
        else:
            match = RUN_LINE.match(line)
            if match:
                run_name = match.group(1)
    if failed or not passed:
        errors.append(f"{test}: the run did not end with BENCH PASS")
        bad += 1
    if run_name != test:
        errors.append(f"{test}: the log is of run {run_name or 'none'}, not {test}")
        bad += 1
    for name in FIGURES:
        if name not in figures:
            errors.append(f"{test}: figure {name} is missing")
            bad += 1
    for name in ("rx_cycles", "tx_cycles"):
        if figures.get(name) == 0:
            errors.append(f"{test}: the monitor counted no cycles ({name} = 0)")
            bad += 1
    return None if bad else figures


def read_reference(path, errors):
    reference = {}
    try:
        with open(path, encoding="utf-8", newline="") as handle:
            rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    except OSError as error:
        errors.append(f"cannot read the reference {path}: {error.strerror}")
        return reference
    if not rows or rows[0] != ["test", "figure", "value", "compared"]:
        errors.append(f"{path}: the header is not test,figure,value,compared")
        return reference
    for row in rows[1:]:
        if len(row) != 4 or row[1] not in FIGURES or not row[2].isdigit() or row[3] not in ("yes", "no"):
            errors.append(f"{path}: row does not parse: {','.join(row)}")
            continue
        reference[(row[0], row[1])] = (int(row[2]), row[3] == "yes")
    if not reference:
        errors.append(f"{path}: no reference figures")
    return reference


def table(tests, runs):
    lines = [
        "Queue depths under the top-level testbench",
        "==========================================",
        "",
        "Made by scripts/traffic_table.py from the traffic monitor's runs (make traffic).",
        "",
        ".. list-table:: Figures by run",
        "   :header-rows: 1",
        "",
        "   * - Figure",
    ]
    lines += [f"     - ``{test}``" for test in tests]
    for name in FIGURES:
        lines.append(f"   * - {LABELS[name]}")
        lines += [f"     - {runs[test][name]}" for test in tests]
    store = {test: max(runs[test][f"rx_port{p}_store_max"] for p in range(4)) for test in tests}
    peak_test = max(tests, key=lambda test: store[test])
    others = sorted({store[test] for test in tests if test != peak_test})
    lines += [
        "",
        ".. list-table:: Depths",
        "   :header-rows: 1",
        "",
        "   * - Measured",
        "     - Value",
        "   * - Words waiting in a per-port store (a model on the recorded traffic)",
        f"     - {store[peak_test]} in ``{peak_test}``, "
        + (f"{' to '.join(str(v) for v in others)} in the others" if others else "no other run"),
        "   * - Words in one transmit bank write queue",
        f"     - {max(runs[test]['tx_bank_write_queue_max'] for test in tests)} at most",
        "   * - Cycles in a row in which the ports read one bank",
        f"     - up to {max(runs[test]['tx_bank_read_run_max'] for test in tests)}",
        "",
    ]
    return "\n".join(lines)


def main(argv):
    reference_path = out_path = None
    pairs = []
    args = list(argv)
    while args:
        arg = args.pop(0)
        if arg == "--reference" and args:
            reference_path = args.pop(0)
        elif arg == "--out" and args:
            out_path = args.pop(0)
        elif "=" in arg and not arg.startswith("-"):
            pairs.append(tuple(arg.split("=", 1)))
        else:
            print(f"FAIL: argument not understood: {arg}")
            return 2
    if not out_path or not pairs:
        print(__doc__.strip().splitlines()[2])
        return 2

    errors = []
    runs = {}
    for test, path in pairs:
        figures = read_run(test, path, errors)
        if figures is not None:
            runs[test] = figures
    reference = read_reference(reference_path, errors) if reference_path else {}
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print(f"traffic table FAILED: {len(errors)} faults in {len(pairs)} runs")
        return 1

    tests = [test for test, _ in pairs]
    text = table(tests, runs)
    with open(out_path, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text)

    if reference:
        differ = []
        compared = 0
        for (test, name), (value, compare) in sorted(reference.items()):
            if test not in runs:
                differ.append(f"{test}: the reference holds this run, which was not given")
            elif not compare:
                print(f"not compared: {test}: {name} is {runs[test][name]}, the reference {value}")
            else:
                compared += 1
                if runs[test][name] != value:
                    differ.append(f"{test}: {name} is {runs[test][name]}, the reference {value}")
        for line in differ:
            print(f"FAIL {line}")
        if differ:
            print(f"traffic table FAILED: {len(differ)} reference figures differ or are missing")
            return 1
        left = len(reference) - compared
        print(f"traffic table PASSED: {compared} of {compared} compared reference figures equal"
              f" ({left} printed and not compared)")
    else:
        print(f"traffic table PASSED: {len(tests)} runs, no reference given")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
