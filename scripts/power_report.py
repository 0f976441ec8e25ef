#!/usr/bin/env python3
"""Power report at rest from the tables of scripts/power_report.tcl."""
import argparse
import csv
import json
import os
import re
import sys
import tomllib

KINDS = [
    ("flop", "flops (SDFH, DFF)"),
    ("clock_buffer", "clock buffers and inverters"),
    ("clock_gate", "clock gates (ICG)"),
    ("xor", "XOR, XNOR, half adders"),
    ("spare", "spares"),
    ("logic", "other logic"),
    ("macro", "macros (fakeram)"),
]
FLAVORS = ["L", "R", "SL"]
CORNERS = ["SS", "TT", "FF"]
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"table: {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
        handle.seek(0)
        header = handle.readline().rstrip("\n").split("\t")
    if header != columns:
        fail(f"table: {path} has columns {header}, expected {columns}")
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None or value == "" for value in row.values()):
            fail(f"table: unparsed line {number} of {path}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"table: unparsed value '{text}' in {where}")


# every line of a tool report must match one of the patterns
def parse_lines(path, patterns):
    if not os.path.isfile(path):
        fail(f"report: {path} is missing")
    found = {}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[key] = int(match.group(1)) if match.groups() else True
                break
        else:
            fail(f"report: unparsed line in {path}: {line}")
    return found


# unit of an instance: its top-level instance prefix, with clone prefixes removed
def unit_of(name):
    name = re.sub(r"^(clone_\d+_)+", "", name)
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return "top level"


def milli(watts):
    return f"{watts * 1e3:.3f}"


def micro(watts):
    return f"{watts * 1e6:.1f}"


def table(header, rows, align=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(cell):{align[column]}{widths[column]}}" for column, cell in enumerate(row)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off report.json, may be missing")
    parser.add_argument("--limits", required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--window", required=True, help="the bench's output")
    parser.add_argument("--inputs", required=True, help="database, netlist, parasitics as name=path lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rest-limit-mw", type=float, required=True,
                        help="target of the power at rest at SS, in mW")
    arguments = parser.parse_args()
    tables = arguments.tables
    sections = []

    # inputs and window
    inputs = dict(line.strip().split("=", 1) for line in open(arguments.inputs) if "=" in line)
    log = open(arguments.window).read()
    window = re.search(r"^power_bench: rest window from (\d+) to (\d+) ps, (\d+) clk cycles", log, flags=re.M)
    if not window:
        fail("bench: the rest window was not reached")
    start_ps, end_ps, cycles = (int(value) for value in window.groups())

    # annotation
    activity = parse_lines(os.path.join(tables, "activity.txt"), {
        "vcd": r"vcd\s+(\d+)", "unannotated": r"unannotated\s+(\d+)", "user": r"user\s+(\d+)",
        "clock": r"clock\s+(\d+)", "constant": r"constant\s+(\d+)", "propagated": r"propagated\s+(\d+)",
        "input": r"input\s+(\d+)", "default": r"default\s+(\d+)", "saif": r"saif\s+(\d+)"})
    annotated = activity.get("vcd", 0)
    pins = sum(value for value in activity.values())
    if annotated == 0:
        fail("activity: no pin annotated from the VCD")
    annotated_pct = 100.0 * annotated / pins
    if annotated_pct < 98.0:
        fail(f"activity: {annotated} of {pins} pins ({annotated_pct:.1f}%) annotated from the VCD, at least 98% needed")
    parasitics = parse_lines(os.path.join(tables, "parasitics.txt"), {
        "unannotated": r"Found (\d+) unannotated drivers\.", "partial": r"Found (\d+) partially unannotated drivers\."})
    loaded = read_table(os.path.join(tables, "unannotated_loaded.tsv"), ["pin", "loads"])
    if len(loaded) > 0:
        fail(f"parasitics: {len(loaded)} driven nets with loads have no parasitics, the first {loaded[0]['pin']}")
    if parasitics.get("partial", 0) > 0:
        fail(f"parasitics: {parasitics['partial']} partially annotated drivers")

    sections.append("\n".join([
        "Power of idetx at rest",
        "",
        f"database     {inputs['database']}",
        f"netlist      {inputs['netlist']}",
        f"parasitics   {inputs['parasitics']}",
        f"activity     power bench at rest, {cycles} clk cycles from {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns",
        f"             {annotated} of {pins} pins ({annotated_pct:.1f}%) annotated from the VCD",
        f"             {parasitics.get('unannotated', 0)} drivers without parasitics, none with loads",
    ]))

    # instances
    instances = read_table(os.path.join(tables, "instances.tsv"), [
        "instance", "cell", "kind", "flavor", "tree", "clock_density", "output_density", "internal_w", "switching_w",
        "leakage_w", "leakage_TT_w", "leakage_FF_w"])
    if not instances:
        fail("instances: empty table")
    for row in instances:
        for key in ["clock_density", "output_density", "internal_w", "switching_w", "leakage_w", "leakage_TT_w",
                    "leakage_FF_w"]:
            row[key] = number(row[key], f"{row['instance']} {key}")
        row["total_w"] = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if row["kind"] not in dict(KINDS):
            fail(f"instances: unknown kind {row['kind']} of {row['instance']}")
    macro_counts = {}
    for row in instances:
        if row["kind"] == "macro":
            macro_counts[row["cell"]] = macro_counts.get(row["cell"], 0) + 1

    # sign-off's workload figures, cited
    limits = tomllib.load(open(arguments.limits, "rb"))
    stated = limits.get("power", {}).get("macro_mw", {})
    missing = [cell for cell in macro_counts if cell not in stated]
    if missing:
        fail(f"limits: no power.macro_mw for {', '.join(missing)}")
    stated_mw = sum(stated[cell] * count for cell, count in macro_counts.items())
    stated_text = " + ".join(f"{count} x {stated[cell]:.1f} mW ({cell})" for cell, count in sorted(macro_counts.items()))
    lines = ["Workload power at SS, func mode, from sign-off", ""]
    if os.path.isfile(arguments.signoff):
        try:
            report = json.load(open(arguments.signoff))
            figures = report["figures"]
            keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
            values = {key: float(figures[key]) for key in keys}
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"signoff: {arguments.signoff} cannot be read ({error})")
        lines.append(f"report   {arguments.signoff} ({report.get('name', '?')}, verdict {report.get('verdict', '?')})")
        lines.append("")
        lines.append(table(["part", "mW"], [
            ["total", f"{values['power_mw']:.2f}"],
            ["internal", f"{values['internal_power_mw']:.2f}"],
            ["switching", f"{values['switching_power_mw']:.2f}"],
            ["leakage", f"{values['leakage_power_mw']:.3f}"],
            ["clock", f"{values['clock_power_mw']:.2f}"],
            ["sequential", f"{values['sequential_power_mw']:.2f}"],
            ["combinational", f"{values['combinational_power_mw']:.2f}"],
            ["macro", f"{values['macro_power_mw']:.2f}"]]))
        lines.append("")
        lines.append(f"The macro part holds the fixed power.macro_mw of {stated_mw:.1f} mW ({stated_text}).")
        lines.append("These figures are cited as sign-off reports them and are not recomputed here.")
    else:
        lines.append(f"not available: no sign-off report at {arguments.signoff}")
    sections.append("\n".join(lines))

    # power at rest
    groups = {row["group"]: row for row in read_table(os.path.join(tables, "groups.tsv"),
                                                      ["group", "internal_w", "switching_w", "leakage_w", "total_w"])}
    if sorted(groups) != sorted(GROUPS):
        fail(f"groups: found {sorted(groups)}, expected {GROUPS}")
    rows = []
    for group in GROUPS:
        values = [number(groups[group][key], f"group {group}") for key in
                  ["internal_w", "switching_w", "leakage_w", "total_w"]]
        rows.append([group] + [milli(value) for value in values])
    total = number(groups["total"]["total_w"], "group total")
    if total <= 0:
        fail("groups: power at rest is zero")
    if total * 1e3 > arguments.rest_limit_mw:
        fail(f"target: power at rest {total * 1e3:.3f} mW, over the target of {arguments.rest_limit_mw:.3f} mW")
    print(f"PASS target: power at rest {total * 1e3:.3f} mW, target {arguments.rest_limit_mw:.3f} mW")
    sections.append("\n".join([
        "Power at rest at SS",
        "",
        "Clocks run (clk 1 ns, pclk 10 ns), both resets are done, all eight key slots are loaded, no TLP",
        "is sent, APB is idle and rxf_in_* is constant. The macros carry their Liberty power (clock-pin",
        f"internal power and leakage). The fixed power.macro_mw ({stated_mw:.1f} mW) is left out, because it is",
        "an IR-analysis figure that does not depend on activity.",
        "",
        table(["group", "internal mW", "switching mW", "leakage mW", "total mW"], rows),
    ]))

    # leakage by threshold voltage and kind
    for corner in CORNERS:
        key = "leakage_w" if corner == "SS" else f"leakage_{corner}_w"
        rows = []
        for kind, label in KINDS + [(None, "total")]:
            members = [item for item in instances if kind is None or item["kind"] == kind]
            row = [label]
            for flavor in FLAVORS:
                by_flavor = [item for item in members if item["flavor"] == flavor]
                row += [len(by_flavor), micro(sum(item[key] for item in by_flavor))]
            rows.append(row + [len(members), micro(sum(item[key] for item in members))])
        sections.append("\n".join([
            f"Leakage at {corner} by threshold voltage and kind",
            "",
            table(["kind", "L cells", "L uW", "R cells", "R uW", "SL cells", "SL uW", "cells", "total uW"], rows),
            "",
            "The macros have no threshold voltage and count in the last two columns only.",
        ]))

    # registers and clock gates clocked at rest, by unit
    units = {}
    for item in instances:
        if item["kind"] not in ("flop", "clock_gate"):
            continue
        unit = units.setdefault(unit_of(item["instance"]), {
            "flops": 0, "clocked": 0, "changing": 0, "flop_w": 0.0, "gates": 0, "open": 0, "gate_w": 0.0})
        if item["kind"] == "flop":
            unit["flops"] += 1
            if item["clock_density"] > 0:
                unit["clocked"] += 1
                unit["flop_w"] += item["total_w"]
                if item["output_density"] > 0:
                    unit["changing"] += 1
        else:
            unit["gates"] += 1
            if item["output_density"] > 0:
                unit["open"] += 1
                unit["gate_w"] += item["total_w"]
    rows = []
    for name in sorted(units):
        unit = units[name]
        rows.append([name, unit["flops"], unit["clocked"], unit["changing"], micro(unit["flop_w"]), unit["gates"],
                     unit["open"], micro(unit["gate_w"])])
    if not any(unit["clocked"] for unit in units.values()):
        fail("units: no register is clocked at rest")
    rows.append(["total"] + [sum(units[name][key] for name in units) for key in ("flops", "clocked", "changing")]
                + [micro(sum(unit["flop_w"] for unit in units.values()))]
                + [sum(units[name][key] for name in units) for key in ("gates", "open")]
                + [micro(sum(unit["gate_w"] for unit in units.values()))])
    macro_rows = [[item["instance"], item["cell"], "yes" if item["clock_density"] > 0 else "no",
                   micro(item["internal_w"]), micro(item["leakage_w"]), micro(item["total_w"])]
                  for item in instances if item["kind"] == "macro"]
    sections.append("\n".join([
        "Registers and clock gates toggling at rest, by unit",
        "",
        "A register is clocked when its CLK pin toggles in the window, and its output changes when Q or QN",
        "toggles. A clock gate is open when its GCLK toggles. Power is the instances' own total at SS.",
        "",
        table(["unit", "registers", "clocked", "output changes", "clocked uW", "clock gates", "open", "open uW"],
              rows),
        "",
        table(["macro", "cell", "clocked", "internal uW", "leakage uW", "total uW"], macro_rows),
    ]))

    # clock tree ahead of the gates
    loads = read_table(os.path.join(tables, "tree_loads.tsv"), ["clock", "instance", "cell", "pin"])
    roots = read_table(os.path.join(tables, "roots.tsv"),
                       ["clock", "net", "capacitance_farads", "density_per_s", "switching_w"])
    gate_pins = {row["instance"]: number(row["internal_w"], row["instance"]) for row in
                 read_table(os.path.join(tables, "gate_clock_pins.tsv"), ["instance", "internal_w"])}
    rows = []
    grand = 0.0
    for root in roots:
        clock = root["clock"]
        buffers = [item for item in instances if item["tree"] == clock]
        clock_loads = [load for load in loads if load["clock"] == clock]
        gates = [load["instance"] for load in clock_loads if load["cell"].startswith("ICG")]
        flops = [load for load in clock_loads if re.match(r"^(SDFH|DFF)", load["cell"])]
        macros = [load for load in clock_loads if load["cell"].startswith("fakeram")]
        others = len(clock_loads) - len(gates) - len(flops) - len(macros)
        unknown = [name for name in gates if name not in gate_pins]
        if unknown:
            fail(f"clock tree: no clock-pin power of {unknown[0]}")
        internal = sum(item["internal_w"] for item in buffers)
        switching = sum(item["switching_w"] for item in buffers)
        leakage = sum(item["leakage_w"] for item in buffers)
        root_w = number(root["switching_w"], f"root {clock}")
        gate_w = sum(gate_pins[name] for name in gates)
        subtotal = internal + switching + leakage + root_w + gate_w
        grand += subtotal
        rows.append([clock, len(buffers), milli(internal), milli(switching), milli(leakage), milli(root_w),
                     len(gates), milli(gate_w), len(flops), len(macros), others, milli(subtotal)])
    if not rows or not any(row[1] or row[6] for row in rows):
        fail("clock tree: no buffer or gate found ahead of the gates")
    sections.append("\n".join([
        "Clock tree ahead of the gates at rest, at SS",
        "",
        "The tree is traced from each clock port through buffers and inverters up to the first clock gate,",
        "flop or macro. Buffer switching covers their output wires and the clock pins they drive. The port's",
        "own net is charged here at 0.5 C V^2 per toggle, since no instance drives it. Gate CLK is the clock",
        "gates' internal power with GCLK held, the power of their own clock pins.",
        "",
        table(["clock", "buffers", "internal mW", "switching mW", "leakage mW", "port net mW", "gates", "gate CLK mW",
               "flops", "macros", "other", "total mW"], rows),
        "",
        f"Clock tree ahead of the gates, both clocks: {milli(grand)} mW",
    ]))

    text = "\n\n\n".join(sections) + "\n"
    open(arguments.out, "w").write(text)
    print(text)


if __name__ == "__main__":
    main()
