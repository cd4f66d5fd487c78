#!/usr/bin/env python3
"""Split sign-off's power at the workload into SRAM clock pins, clock tree, hold buffers and logic."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

MACRO_GROUPS = [
    (re.compile(r"^g_bank\[(\d+)\]\.u_bank\.g_quarter\[\d+\]\.u_payload\.u_macro$"), "bank {} payload"),
    (re.compile(r"^g_bank\[(\d+)\]\.u_bank\.u_next\.u_macro$"), "bank {} next pointer"),
    (re.compile(r"^u_header\..*u_macro$"), "header"),
    (re.compile(r"^u_descriptor\..*u_macro$"), "descriptor"),
]
HOLD_NAME = re.compile(r"^hold\d+$")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE_MASTER = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("clk", "csr_clk")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def need(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{what} {path} is missing or empty")
    return path


def read_instances(path):
    instances = {}
    with open(need(path, "instance power table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path} line {number}: the line is cut short (no newline)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}: {line.strip()[:120]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: a power is not a number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path} line {number}: a power is not finite")
            internal, switching, leakage, total = values
            # The tool sums in single precision, so the parts match the total to about 1e-7.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if fields[0] in instances:
                raise InputError(f"{path} line {number}: instance {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise InputError(f"{path} lists no instance")
    return instances


def read_activity(path):
    activity = {}
    with open(need(path, "activity file")) as lines:
        for number, line in enumerate(lines, start=1):
            if not line.startswith("set \"::so::activity("):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path} line {number}: cannot read the activity: {line.strip()[:120]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\\\", "\\")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path} line {number}: the activity is not a number: {line.strip()[:120]}")
            if density < 0 or not 0.0 <= duty <= 1.0:
                raise InputError(f"{path} line {number}: activity {density} duty {duty} is out of range")
            activity[name] = (density, duty)
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def liberty_groups(text, kind):
    """Yield (name, body) for every group `kind (name) { ... }` at any depth."""
    for match in re.finditer(kind + r"\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        if depth:
            raise InputError(f"Liberty group {kind}({match.group(1)}) is not closed")
        yield match.group(1), text[match.end():position - 1]


def read_clock_energy(folder):
    """Clock-pin energy of every SRAM cell, in joules a transition."""
    libraries = sorted(folder.glob("macro*.lib"))
    if not libraries:
        raise InputError(f"{folder} holds no SRAM Liberty (macro*.lib)")
    energy = {}
    for library in libraries:
        text = library.read_text()
        units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"([\d.]+)(\w+)\"", text)
        if not units or not voltage or voltage.group(2).lower() != "v":
            raise InputError(f"{library}: no capacitance or voltage unit")
        scale = {"ff": 1e-15, "pf": 1e-12}.get(units.group(2).lower())
        if scale is None:
            raise InputError(f"{library}: capacitance unit {units.group(2)} is not handled")
        joules = float(units.group(1)) * scale * float(voltage.group(1)) ** 2
        for cell, body in liberty_groups(text, "cell"):
            pins = dict(liberty_groups(body, "pin"))
            if "clk" not in pins:
                raise InputError(f"{library}: cell {cell} has no pin clk")
            tables = re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pins["clk"])
            if len(tables) != 2:
                raise InputError(f"{library}: cell {cell} pin clk has {len(tables)} power tables, expected rise and fall")
            values = [float(value) for table in tables for value in table.split(",")]
            # The slew at the pin is not in the table, so a table that
            # varies with slew is averaged over its points.
            energy[cell] = sum(values) / len(values) * joules
    return energy


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the input nets of each net's loads."""
    text = need(path, "netlist").read_text()
    body = text.split(");", 1)[1] if ");" in text else ""
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.split(None, 1)[0] in ("input", "output", "inout", "wire", "endmodule", "assign"):
            if chunk.startswith("assign"):
                raise InputError(f"{path}: assign statements are not handled: {chunk[:80]}")
            continue
        match = statement.match(chunk)
        if not match:
            raise InputError(f"{path}: cannot read the statement {chunk[:120]}")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise InputError(f"{path} holds no instance")
    return instances


def trace_clock_network(netlist, macro_cells):
    """Cells on the clock nets from clk and csr_clk to the registers and SRAMs."""
    loads = {}
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    network = set()
    front = [port for port in CLOCK_PORTS if port in loads]
    if len(front) != len(CLOCK_PORTS):
        raise InputError(f"the netlist has no load on clock port(s) {sorted(set(CLOCK_PORTS) - set(front))}")
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = netlist[name]
            if master in macro_cells or REGISTER_MASTER.match(master):
                continue
            if GATE_MASTER.match(master) and pin != "CLK":
                continue
            # The tree's dummy loads (clkload<N>) have no output net and end the walk.
            network.add(name)
            front.extend(pins[output] for output in OUTPUT_PINS if output in pins)
    return network


def macro_group(name):
    """Label of an SRAM's enable group, and a key that puts the groups in order."""
    for rank, (pattern, label) in enumerate(MACRO_GROUPS):
        match = pattern.match(name)
        if match:
            return label.format(*match.groups()), (rank, *match.groups())
    return name, (len(MACRO_GROUPS), name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", type=Path, help="sign-off power folder (instances.tsv, macro*.lib)")
    parser.add_argument("--activity", type=Path, help="annotated activity (default: ../activity/activity.tcl)")
    parser.add_argument("--netlist", type=Path, help="final netlist (default: ../layout/final.v)")
    parser.add_argument("--report", type=Path, help="sign-off report.json (default: ../report.json)")
    parser.add_argument("--period-ns", type=float, default=1.0, help="clk period, for the edges at which ce is set")
    parser.add_argument("--limits", type=Path, default=Path("signoff/wicklow_icb.limits.toml"),
                        help="limits with [power.macro_mw]")
    arguments = parser.parse_args()
    run = arguments.power.resolve().parent
    activity_path = arguments.activity or run / "activity" / "activity.tcl"
    netlist_path = arguments.netlist or run / "layout" / "final.v"
    report_path = arguments.report or run / "report.json"

    # inputs
    instances = read_instances(arguments.power / "instances.tsv")
    activity = read_activity(activity_path)
    clock_energy = read_clock_energy(arguments.power)
    netlist = read_netlist(netlist_path)
    try:
        estimate_mw = tomllib.loads(need(arguments.limits, "limits").read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{arguments.limits}: no [power.macro_mw] table ({error})")
    try:
        figures = json.loads(need(report_path, "sign-off report").read_text())["figures"]
        signoff_mw = float(figures["power_mw"])
        signoff_macro_mw = float(figures["macro_power_mw"])
        signoff_clock_mw = float(figures.get("clock_power_mw", "nan"))
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{report_path}: no power figures ({error})")
    missing = [name for name in netlist if name not in instances]
    if missing:
        raise InputError(f"instances.tsv lacks {len(missing)} instances of the netlist, for example {missing[0]}")

    # SRAM clock pins by enable group
    groups = {}
    macro_totals = {"other_internal": 0.0, "switching": 0.0, "leakage": 0.0, "estimate": 0.0, "sta": 0.0}
    macros = {name: values for name, values in instances.items() if values[0] in clock_energy}
    for name, (cell, internal, switching, leakage) in sorted(macros.items()):
        for pin in ("clk", "ce_in"):
            if f"{name}.{pin}" not in activity:
                raise InputError(f"{activity_path} has no activity for {name}.{pin}")
        density, _ = activity[f"{name}.clk"]
        _, ce_duty = activity[f"{name}.ce_in"]
        clock_w = density * clock_energy[cell]
        if clock_w > internal * (1 + 1e-6):
            raise InputError(f"{name}: clock pin power {clock_w:.3e} W exceeds the cell's internal power {internal:.3e} W")
        if cell not in estimate_mw:
            raise InputError(f"{arguments.limits}: [power.macro_mw] has no entry for {cell}")
        label, order = macro_group(name)
        group = groups.setdefault(label, {"order": order, "count": 0, "density": 0.0, "duty": 0.0, "clock": 0.0, "idle": 0.0, "active": 0.0, "estimate": 0.0})
        # A gated clock pin sees edges only where ce is set, so its edges are
        # split by count rather than by the duty of ce.
        active_w = min(density, 2.0 * ce_duty / (arguments.period_ns * 1e-9)) * clock_energy[cell]
        group["count"] += 1
        group["density"] += density
        group["duty"] += ce_duty
        group["clock"] += clock_w
        group["idle"] += clock_w - active_w
        group["active"] += active_w
        group["estimate"] += estimate_mw[cell] * 1e-3
        macro_totals["other_internal"] += internal - clock_w
        macro_totals["switching"] += switching
        macro_totals["leakage"] += leakage
        macro_totals["estimate"] += estimate_mw[cell] * 1e-3
        macro_totals["sta"] += internal + switching + leakage
    if not macros:
        raise InputError("instances.tsv lists no SRAM of the Liberty in the power folder")

    # standard cells
    clock_network = trace_clock_network(netlist, set(clock_energy))
    parts = {"clock": [0, 0.0], "hold": [0, 0.0], "register": [0, 0.0], "logic": [0, 0.0], "physical": [0, 0.0]}
    for name, (cell, internal, switching, leakage) in instances.items():
        if name in macros:
            continue
        if name not in netlist:
            part = "physical"
        elif name in clock_network:
            part = "clock"
        elif HOLD_NAME.match(name):
            part = "hold"
        elif REGISTER_MASTER.match(cell):
            part = "register"
        else:
            part = "logic"
        parts[part][0] += 1
        parts[part][1] += internal + switching + leakage

    # group table
    print(f"SRAM clock-pin power at the workload, by enable group ({arguments.power})")
    print(f"{'group':<22}{'SRAMs':>6}{'clk toggles/ns':>16}{'ce duty':>9}{'clock pin mW':>14}"
          f"{'idle edges mW':>15}{'active edges mW':>17}{'estimate mW':>13}")
    ordered = sorted(groups.items(), key=lambda item: item[1]["order"])
    for label, group in ordered:
        duty = group["duty"] / group["count"]
        print(f"{label:<22}{group['count']:>6}{group['density'] / group['count'] * 1e-9:>16.3f}{duty:>9.3f}"
              f"{group['clock'] * 1e3:>14.3f}{group['idle'] * 1e3:>15.3f}{group['active'] * 1e3:>17.3f}{group['estimate'] * 1e3:>13.2f}")
    clock_w = sum(group["clock"] for group in groups.values())
    idle_w = sum(group["idle"] for group in groups.values())
    active_w = sum(group["active"] for group in groups.values())
    print(f"{'all SRAMs':<22}{len(macros):>6}{'':>16}{sum(group['duty'] for group in groups.values()) / len(macros):>9.3f}{clock_w * 1e3:>14.3f}"
          f"{idle_w * 1e3:>15.3f}{active_w * 1e3:>17.3f}{macro_totals['estimate'] * 1e3:>13.2f}")
    print()

    # breakdown
    rows = [
        ("SRAM clock pins, idle edges (ce low)", len(macros), idle_w),
        ("SRAM clock pins, active edges (ce high)", len(macros), active_w),
        ("SRAM other pins, internal", len(macros), macro_totals["other_internal"]),
        ("SRAM outputs, switching", len(macros), macro_totals["switching"]),
        ("SRAM leakage", len(macros), macro_totals["leakage"]),
        ("SRAM estimate of the specification", len(macros), macro_totals["estimate"]),
        ("clock tree (traced from clk, csr_clk)", *parts["clock"]),
        ("hold buffers (hold<N>)", *parts["hold"]),
        ("registers", *parts["register"]),
        ("other logic", *parts["logic"]),
        ("fillers, taps and other cells not in the netlist", *parts["physical"]),
    ]
    total_w = sum(row[2] for row in rows)
    print("Power at the workload, typical corner")
    print(f"{'part':<50}{'cells':>8}{'mW':>10}{'share':>8}")
    for label, count, watts in rows:
        print(f"{label:<50}{count:>8}{watts * 1e3:>10.3f}{watts / total_w:>8.1%}")
    print(f"{'total':<50}{len(instances):>8}{total_w * 1e3:>10.3f}{1:>8.1%}")
    print(f"{'sign-off total (report.json)':<50}{'':>8}{signoff_mw:>10.3f}")
    print(f"sign-off's own clock group (cells driving clock nets): {signoff_clock_mw:.3f} mW")

    # cross-checks
    macro_mw = (macro_totals["sta"] + macro_totals["estimate"]) * 1e3
    if abs(macro_mw - signoff_macro_mw) > 0.005:
        raise InputError(f"SRAM power with the estimate is {macro_mw:.3f} mW, sign-off's macro figure is {signoff_macro_mw:.3f} mW")
    if abs(total_w * 1e3 - signoff_mw) > 0.005:
        raise InputError(f"the parts add up to {total_w * 1e3:.3f} mW, the sign-off total is {signoff_mw:.3f} mW")
    print(f"power-breakdown: the parts add up to the sign-off total of {signoff_mw:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"power-breakdown: FAILED, {error}", file=sys.stderr)
        sys.exit(1)
