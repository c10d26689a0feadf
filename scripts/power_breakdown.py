#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Level power by cell class, unit and SRAM
# ============================================================================

import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

ROW_OF_CLASS = {"hold": "hold buffers", "repair_buffers": "repair buffers", "repair_logic": "repair logic",
                "port_buffers": "port buffers", "scan": "scan", "synthesis": "logic", "tie": "tie",
                "spare": "spare cells", "other": "other"}
ROWS = ["SRAM macros, Liberty", "SRAM macros, fixed", "partitions", "clock tree", "clock gates",
        "flops behind a gate", "flops on a free clock"] + list(ROW_OF_CLASS.values()) + ["fill and tap"]
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
LIBERTY = re.compile(
    r'(?<![\w])(?:(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|(ff|latch)\s*\('
    r'|(direction|function|clock_gating_integrated_cell|clock)\s*:\s*"?([^";\n]*)"?'
    r'|(?:rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\\?\s*"([^"]*)")')


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def opened(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_json(path):
    with opened(path) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# Instance to [master, internal, switching, leakage, total] in mW
def read_power(path):
    power = {}
    with opened(path) as handle:
        if handle.readline().rstrip("\n") != HEADER:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                figures = [1e3 * float(field) for field in fields[2:]] if len(fields) == 6 else None
            except ValueError:
                figures = None
            if figures is None:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = [fields[1]] + figures
    return power


# Instance to (master, class), names unescaped as the power table has them
def read_classes(path):
    classes = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\{[^}]*\}|\S+) (\S+) (\S+) (\S+)", line.strip())
            if not match or match[4] not in list(ROW_OF_CLASS) + ["clock_tree", "block"]:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            classes[match[1].strip("{}").replace("\\", "")] = (match[2], match[4])
    return classes


# Pin directions, clock pins, cell kind and clock pin energy in pJ per edge
def read_liberty(paths):
    cells = {}
    for path in paths:
        with opened(path) as handle:
            text = handle.read()
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
        volt = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
        if not load or not volt:
            fail(f"{path}: no capacitance or voltage unit")
        picojoule = float(load[1]) * (1e-3 if load[2].lower() == "ff" else 1.0) * (1e-6 if volt[1] else 1.0)
        cell = pin = None
        for group, name, state, attribute, value, values in LIBERTY.findall(text):
            if group == "cell":
                cell, pin = cells.setdefault(name, {"pins": {}, "kind": "logic", "energy": {}}), None
            elif cell is None:
                continue
            elif group:
                pin = cell["pins"].setdefault(name, {"name": name})
            elif state:
                cell["kind"] = "flop"
            elif attribute == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif attribute and pin is not None:
                pin.setdefault(attribute, value.strip())
            elif values and pin is not None and pin.get("clock") == "true":
                energy = [float(item) * picojoule for item in values.replace(",", " ").split()]
                cell["energy"].setdefault(pin["name"], []).extend(energy)
    for cell in cells.values():
        inputs = [pin["name"] for pin in cell["pins"].values() if pin.get("direction") == "input"]
        outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            if outputs[0].get("function", "").replace(" ", "").strip("()") in (inputs[0], "!" + inputs[0]):
                cell["kind"] = "buffer"
    return cells


# Nets of the DEF as {clock, pins: [(instance, pin)]}, ports left out
def read_nets(path):
    nets, current = [], None
    with opened(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        for line in handle:
            if line.startswith("END NETS"):
                return nets
            if current is None:
                words = line.split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    fail(f"{path}: unparsed line in NETS {line.strip()!r}")
                current = {"clock": False, "pins": [], "open": True}
                nets.append(current)
                line = words[2] if len(words) > 2 else ""
            if current["open"]:
                end = re.search(r"[+;]", line)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line[:end.start()] if end else line):
                    if inst != "PIN":
                        current["pins"].append((inst.replace("\\", ""), pin.replace("\\", "")))
                current["open"] = end is None
            current["clock"] |= "+ USE CLOCK" in line
            if line.rstrip().endswith(";"):
                current = None
    fail(f"{path}: no complete NETS section")


# INSTANCE.PIN to (transition density per second, duty)
def read_activity(path):
    activity = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('set "::so::activity('):
                match = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line.strip())
                try:
                    activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    return activity


def table(title, header, rows):
    text = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+\d.]*", row[column]) for row in text[1:]) for column in range(len(header))]
    lines = [title, ""]
    for row in text[:1] + [["-" * width for width in widths]] + text[1:]:
        lines.append("  ".join(item.rjust(width) if right else item.ljust(width)
                               for item, width, right in zip(row, widths, numeric)).rstrip())
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def breakdown(args):
    level = args.level or args.signoff.resolve().name
    power = read_power(args.signoff / "power" / "instances.tsv")
    classes = read_classes((args.cells or args.build / "cells") / f"{level}.cells.rpt.cells")
    check = read_json(args.signoff / "report.json")["checks"]["power"]
    with opened(args.limits or Path(__file__).resolve().parent.parent / "signoff" / f"{level}.limits.toml") as handle:
        fixed_mw = tomllib.loads(handle.read()).get("power", {}).get("macro_mw", {})
    with opened(args.signoff / "power" / "power.tcl") as handle:
        libs = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
    if not libs:
        fail("power.tcl names no Liberty file")
    liberty = read_liberty(re.findall(r'"([^"]+)"', libs[1]))
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    nets = read_nets(args.def_file or args.build / level / "final" / f"{level}.def")

    for name in sorted(set(classes) - set(power))[:1]:
        fail(f"{name} of the database has no power figure")
    for name, (master, *_) in power.items():
        if name not in classes and not re.match(r"FILLER|TAPCELL|DECAP", master):
            fail(f"{name} ({master}) has a power figure but no class")

    # The top counts each partition with its own run's total.
    counted = dict(re.findall(r"each (\S+) counts with the ([\d.]+) mW", " ".join(check.get("notes", []))))
    reports = dict(item.split("=", 1) for item in args.partition_report)
    partition_mw = {}
    for master in sorted({master for master, cls in classes.values() if cls == "block"}):
        if master in counted:
            path = reports.get(master, args.signoff.parent / master / "report.json")
            partition_mw[master] = read_json(path)["checks"]["power"]["figures"]["power_mw"]["value"]
            if abs(partition_mw[master] - float(counted[master])) > 0.01:
                fail(f"{path} gives {partition_mw[master]:.3f} mW, the top counts {counted[master]} mW")
        elif not liberty.get(master, {}).get("energy"):
            fail(f"block {master} is neither an SRAM with a clocked view nor a counted partition")

    # Connectivity
    driver, loads = {}, collections.defaultdict(list)
    driven, inputs = collections.defaultdict(list), collections.defaultdict(list)
    clock_drivers = set()
    for index, net in enumerate(nets):
        for inst, pin_name in net["pins"]:
            master = classes.get(inst, ("",))[0]
            pins = liberty.get(master, {}).get("pins", {})
            pin = pins.get(pin_name) or pins.get(pin_name.split("[")[0]) or {}
            if pin.get("direction") == "output":
                driver[index] = inst
                driven[inst].append(index)
                if net["clock"]:
                    clock_drivers.add(inst)
            elif pin.get("direction") in ("input", "inout"):
                loads[index].append((inst, pin.get("clock") == "true"))
                if pin.get("clock") != "true" and not net["clock"]:
                    inputs[inst].append(index)
            else:
                fail(f"no Liberty direction for {inst} ({master}) pin {pin_name}")
    kind = {name: liberty.get(master, {}).get("kind", "block") for name, (master, _) in classes.items()}

    # Flops clocked from a clock gate through buffers, inverters and gates
    gated, front = set(), [name for name in classes if kind[name] == "gate"]
    while front:
        for index in driven[front.pop()]:
            for load, is_clock in loads[index]:
                if load not in gated and (kind[load] in ("buffer", "gate") or (kind[load] == "flop" and is_clock)):
                    gated.add(load)
                    if kind[load] != "flop":
                        front.append(load)

    row_of, unit = {}, {}
    for name, (master, cls) in classes.items():
        if cls == "block":
            row_of[name] = "partitions" if master in partition_mw else "SRAM macros, Liberty"
        elif cls == "spare":
            row_of[name] = "spare cells"
        elif kind[name] == "gate":
            row_of[name] = "clock gates"
        elif kind[name] == "flop":
            row_of[name] = "flops behind a gate" if name in gated else "flops on a free clock"
        elif cls == "clock_tree" or name in clock_drivers:
            row_of[name] = "clock tree"
        else:
            row_of[name] = ROW_OF_CLASS[cls]
        if row_of[name] == "clock tree":
            unit[name] = "(clock tree)"
        elif "." in name or cls == "block":
            unit[name] = name.split(".")[0]
        elif cls == "synthesis" and not re.fullmatch(r"_\d+_", name):
            unit[name] = f"({level} own)"

    # Flat and inserted names take the unit of the nearest register they
    # feed, else of their driver. Clock pins and clock nets are not followed.
    for backward in (True, False):
        front = collections.deque(sorted(name for name in unit if unit[name] != "(clock tree)"))
        while front:
            inst = front.popleft()
            steps = ([driver.get(index)] for index in inputs[inst]) if backward else \
                    ([load for load, _ in loads[index]] for index in driven[inst])
            for step in steps:
                for other in step:
                    if other is not None and other not in unit:
                        unit[other] = unit[inst]
                        front.append(other)

    # Sums
    added = {name: partition_mw[classes[name][0]] if row_of[name] == "partitions" else fixed_mw.get(classes[name][0], 0.0)
             for name in classes if classes[name][1] == "block"}
    fixed = sum(value for name, value in added.items() if row_of[name] != "partitions")
    by_row = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in ROWS}
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    for name, (master, *figures) in power.items():
        row = row_of.get(name, "fill and tap")
        by_row[row] = [by_row[row][0] + 1] + [old + new for old, new in zip(by_row[row][1:], figures)]
        if name in classes:
            entry = by_unit[unit.get(name, "(no register)")]
            entry[:] = [entry[0] + 1, entry[1] + (row == "flops behind a gate"), entry[2] + (row == "flops on a free clock"),
                        entry[3] + figures[2], entry[4] + figures[3], entry[5] + added.get(name, 0.0)]
    by_row["SRAM macros, fixed"] = [by_row["SRAM macros, Liberty"][0], None, None, None, fixed]
    by_row["partitions"] = [by_row["partitions"][0], None, None, None, sum(added.values()) - fixed]
    if not partition_mw:
        del by_row["partitions"]
    summed = {key: sum(item[column] for item in power.values()) for column, key in
              enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"], 1)}
    summed["power_mw"] += sum(added.values())
    summed["macro_power_mw"] = by_row["SRAM macros, Liberty"][4] + sum(added.values())

    # Reconciliation with the power check
    reconciled = []
    for key, value in summed.items():
        reported = check["figures"][key]["value"]
        reconciled.append([key, f"{reported:.3f}", f"{value:.3f}", f"{round(value - reported, 3) + 0.0:+.3f}"])
        if abs(value - reported) > args.tolerance:
            fail(f"{key}: the power check reports {reported:.3f} mW, the instances add up to {value:.3f} mW")
    total = summed["power_mw"]
    share = lambda value: f"{100 * value / total:.1f}"
    text = lambda value, digits=2: "-" if value is None else f"{value:.{digits}f}"
    stated = [item["text"] for item in check["items"] if item["name"] == "total"]
    out = [f"{level}: {stated[0] if stated else 'no total stated'} ({args.signoff})\n",
           table("Reconciliation with the power check (mW)", ["figure", "reported", "summed", "difference"], reconciled),
           table("Power by cell class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "share %"],
                 [[row, count, text(internal), text(switching), text(leakage, 3), text(value), share(value)]
                  for row, (count, internal, switching, leakage, value) in by_row.items()]
                 + [["level", "", "", "", text(summed["leakage_power_mw"], 3), text(total), "100.0"]]),
           table("Power by unit (mW); added is fixed macro power or a partition's own total",
                 ["unit", "cells", "gated flops", "free flops", "leakage", "Liberty", "added", "total", "share %"],
                 [[name, count, gated_count, free_count, text(leakage, 3), text(value), text(extra),
                   text(value + extra), share(value + extra)]
                  for name, (count, gated_count, free_count, leakage, value, extra)
                  in sorted(by_unit.items(), key=lambda item: -item[1][4] - item[1][5])])]

    # SRAM enables and clock pins
    rows, energies = [], {}
    for name in sorted(name for name in classes if row_of[name] == "SRAM macros, Liberty"):
        master = classes[name][0]
        cell = liberty[master]
        enables, clocks, clock_mw = [], [], 0.0
        for pin in [pin for pin in ("ce_in", "wen_in", "ren_in") if pin in cell["pins"]] + sorted(cell["energy"]):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name} pin {pin}")
            density, duty = activity[f"{name}.{pin}"]
            if pin in cell["energy"]:
                energies[f"{master} {pin}"] = sum(cell["energy"][pin]) / len(cell["energy"][pin])
                clock_mw += density * energies[f"{master} {pin}"] * 1e-9
                clocks.append(f"{pin} {density * 1e-9:.3f}")
            else:
                enables.append(f"{pin.split('_')[0]} {duty:.3f}")
        internal = power[name][1]
        rows.append([name, master, ", ".join(enables), ", ".join(clocks), text(internal), text(clock_mw),
                     f"{100 * clock_mw / internal:.1f}" if internal else "-"])
    out.append(table("SRAM enable duty, clock pin edges per ns and Liberty internal power (mW)",
                     ["instance", "master", "enable duty", "clock edges/ns", "internal", "clock pins", "clock %"], rows))
    out.append("Clock pin energy per edge in the views: "
               + ", ".join(f"{key} {value:.3f} pJ" for key, value in sorted(energies.items())) + "\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Level power by cell class, unit and SRAM.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
    parser.add_argument("--build", required=True, type=Path, help="build folder")
    parser.add_argument("--level", help="level name (default: the sign-off folder's name)")
    parser.add_argument("--cells", type=Path, help="cell breakdown folder (default: BUILD/cells)")
    parser.add_argument("--limits", type=Path, help="limits file (default: signoff/LEVEL.limits.toml)")
    parser.add_argument("--def", dest="def_file", type=Path, help="final DEF (default: BUILD/LEVEL/final/LEVEL.def)")
    parser.add_argument("--partition-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="a partition's sign-off report (default: SIGNOFF/../MASTER/report.json)")
    parser.add_argument("--tolerance", type=float, default=0.1, help="reconciliation tolerance in mW (0.1)")
    parser.add_argument("--output", type=Path, help="also write the tables to this file")
    args = parser.parse_args()
    try:
        report = breakdown(args)
    except InputError as error:
        sys.exit(f"power_breakdown: {error}")
    except (KeyError, ValueError) as error:
        sys.exit(f"power_breakdown: missing or unreadable field {error}")
    print(report, end="")
    if args.output:
        args.output.write_text(report)


if __name__ == "__main__":
    main()
