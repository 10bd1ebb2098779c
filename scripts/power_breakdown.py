#!/usr/bin/env python3
"""Break down the power of a sign-off run by unit, by group and by activity, and list the savings."""

import argparse
import contextlib
import io
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_TREE = re.compile(r"^(core_clk_|cfg_clk_|clkbuf_|clkload|lane\d+_clk_buffer|u_lane\d+_core_clk)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|repair|load_slew|eco\d+_rebuffer)")
HOLD_BUFFER = re.compile(r"^(hold\d|\w*hold_delay)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
BANK = re.compile(r"^(u_bank_lane(\d+)_pos(\d+))\.")
BIN = re.compile(r"^(u_bin_lane(\d+)_pos(\d+))\.")
MEMORY_PORTS = (("rclk", "ren_in"), ("wclk", "wen_in"))
MACRO_MW = {"fakeregfile_128x64": 2.0, "fakeregfile_64x64": 2.0}
MACRO_ORDER = ("u_macro", "u_macro_low", "u_macro_high")
TOLERANCE_MW = 0.1


class InputError(Exception):
    pass


# Input files

def need(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path} has no column {', '.join(missing)}")
    position = [header.index(column) for column in COLUMNS]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line[:80]!r}")
        name, cell, *numbers = (fields[index] for index in position)
        try:
            watts = [float(value) for value in numbers]
        except ValueError:
            raise InputError(f"{path} line {number} has a value that is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) for value in watts):
            raise InputError(f"{path} line {number} has a value that is not finite: {line[:80]!r}")
        rows.append({"name": name, "cell": cell, "internal": watts[0] * 1e3, "switching": watts[1] * 1e3,
                     "leakage": watts[2] * 1e3, "total": watts[3] * 1e3})
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_groups(folder):
    path = need(folder / "power" / "clocks.log")
    text = path.read_text()
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    clocks = {port: float(period) * 1e9 for port, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)}
    if not groups or not clocks:
        raise InputError(f"{path} has no GROUP or no CLOCK line")
    return groups, clocks


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = entry.match(line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            raise InputError(f"{path} line {number} can't be parsed: {line[:80]!r}")
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path} can't be parsed or has no figures.power_mw")
    return report


def read_pins(folder):
    log = need(folder / "power" / "power.log")
    found = re.search(r"^PINS (\d+)$", log.read_text(), re.M)
    if not found:
        raise InputError(f"{log} has no PINS line")
    unannotated = need(folder / "power" / "unannotated.txt").read_text().split()
    return int(found[1]), unannotated


def clock_pin_energy(folder, cell, pins):
    """Mean of rise and fall energy in pJ per edge of each clock pin, from the macro's Liberty copy in power/."""
    libraries = [path for path in sorted((folder / "power").glob("macro*.lib")) if re.search(r"cell\s*\(\s*" + cell + r"\s*\)", path.read_text())]
    if not libraries:
        raise InputError(f"no power/macro*.lib in {folder} holds the cell {cell}")
    library = libraries[0]
    text = library.read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)(m?V)"', text)
    if not capacitance or not voltage:
        raise InputError(f"{library} states no capacitive_load_unit or voltage_unit")
    scale = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[2].lower())
    if scale is None:
        raise InputError(f"{library} has a capacitive_load_unit in {capacitance[2]}, not ff or pf")
    farads = float(capacitance[1]) * scale
    volts = float(voltage[1]) * (1e-3 if voltage[2] == "mV" else 1.0)
    energy = {}
    for pin in pins:
        start = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{", text)
        if not start:
            raise InputError(f"{library} has no pin {pin}")
        depth, end = 1, start.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        block = text[start.end():end]
        if "when" in block:
            raise InputError(f"{library} pin {pin} has conditional internal power, which this estimate does not model")
        values = [float(value) for kind in ("rise_power", "fall_power")
                  for group in re.findall(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
                  for value in group.split(",")]
        if not values:
            raise InputError(f"{library} pin {pin} has no rise_power or fall_power values")
        energy[pin] = sum(values) / len(values) * farads * volts ** 2 * 1e12
    return energy


# Classification

def unit_of(row, partition_cell):
    name = row["name"]
    first = name.split(".")[0]
    if row["cell"] == partition_cell:
        return f"{name} (partition)"
    if PHYSICAL_CELL.match(row["cell"]):
        return "physical cells (filler, tap, decap)"
    if re.match(r"^u_\w*reset", first):
        return "reset synchronizers"
    if CLOCK_TREE.match(first):
        return "clock trunk and tree"
    if first.startswith("window_open_"):
        return "window_open trunk buffers"
    if re.match(r"^_\d+_$", first):
        return "unnamed synthesized cells (_N_)"
    first = re.sub(r"\[\d+\]", "", first).split("$")[0]
    return re.sub(r"\d+", "*", first) if re.search(r"\d+$", first) else first


def group_of(row, groups, partition_cell, macros):
    name, cell = row["name"], row["cell"]
    if cell == partition_cell:
        return "partitions"
    if cell in macros or not (VT_SUFFIX.get(cell.rsplit("_", 1)[-1]) or PHYSICAL_CELL.match(cell)):
        return "memories, Liberty part"
    if groups.get(name) == "clock":
        if cell.startswith("ICG"):
            return "clock gates (ICG)"
        return "clock buffers and inverters" if re.match(r"^(BUF|INV|CKINV|HB)", cell) else "other clock cells"
    if groups.get(name) == "sequential":
        return "register internal (GROUP sequential)"
    if PHYSICAL_CELL.match(cell):
        return "physical cells (filler, tap, decap)"
    first = name.split(".")[0]
    if REPAIR_BUFFER.match(first):
        return "repair buffers"
    if HOLD_BUFFER.match(first):
        return "hold buffers and delay cells"
    if PORT_BUFFER.match(first):
        return "port buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    return "other logic"


def vt_of(cell):
    return VT_SUFFIX.get(cell.rsplit("_", 1)[-1], "no Vt (macros, partitions)")


def is_macro(row, partition_cell):
    cell = row["cell"]
    return cell != partition_cell and not VT_SUFFIX.get(cell.rsplit("_", 1)[-1]) and not PHYSICAL_CELL.match(cell)


def macro_order(name):
    short = name.rsplit(".", 1)[-1]
    return (MACRO_ORDER.index(short) if short in MACRO_ORDER else len(MACRO_ORDER), name)


# Printing

def table(title, header, lines):
    print(f"\n{title}")
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    for line in [header, ["-" * width for width in widths]] + lines:
        print("  " + "  ".join(str(item).ljust(widths[0]) if index == 0 else str(item).rjust(widths[index])
                               for index, item in enumerate(line)))


def share(value, total):
    return f"{100 * value / total:.1f}%" if total else "n/a"


# Level

def load_level(folder, partition_cell, partition_mw, macro_mw):
    level = {"folder": folder, "report": read_report(folder), "rows": read_instances(folder), "activity": read_activity(folder)}
    level["groups"], level["clocks"] = read_groups(folder)
    level["pins"], level["unannotated"] = read_pins(folder)

    # Fixed figure of each macro cell, by default that of the cells found
    found = sorted({row["cell"] for row in level["rows"] if is_macro(row, partition_cell)})
    if macro_mw is None:
        macro_mw = {cell: MACRO_MW[cell] for cell in found if cell in MACRO_MW}
    unknown = [cell for cell in found if cell not in macro_mw]
    if unknown:
        raise InputError(f"{folder / 'power' / 'instances.tsv'} holds the macro {', '.join(unknown)}, "
                         f"which has no fixed figure (give --macro-mw CELL=MW)")
    level["macro_mw"] = macro_mw

    level["partitions"] = {row["name"]: partition_mw for row in level["rows"] if row["cell"] == partition_cell}
    level["fixed"] = {row["name"]: macro_mw[row["cell"]] for row in level["rows"] if row["cell"] in macro_mw}
    level["extra"] = level["partitions"] | level["fixed"]
    level["total"] = sum(row["total"] for row in level["rows"]) + sum(level["extra"].values())
    return level


def check_total(level, label):
    reported = level["report"]["figures"]["power_mw"]
    difference = level["total"] - reported
    print(f"\n{label}: {level['report'].get('name', level['folder'].name)} ({level['folder']})")
    print(f"  total here {level['total']:.3f} mW, sign-off power_mw {reported:.3f} mW, difference {difference:+.4f} mW")
    if abs(difference) > TOLERANCE_MW:
        print(f"  FAIL: the total differs from sign-off by more than {TOLERANCE_MW} mW")
        return False
    print(f"  total check: pass (within {TOLERANCE_MW} mW)")
    return True


def print_units(level, partition_cell, macro_mw):
    total = level["total"]
    units, banks, bins = {}, {}, {}
    for row in level["rows"]:
        bank, bin_match = BANK.match(row["name"]), BIN.match(row["name"])
        power = row["total"] + level["extra"].get(row["name"], 0.0)
        if bank:
            entry = banks.setdefault(bank[1], {"lane": int(bank[2]), "macro": 0.0, "buffer": 0.0, "macro_mw": 0.0, "logic": 0.0, "count": 0})
            entry["count"] += 1
            if row["cell"] in macro_mw:
                entry["macro"] += row["total"]
                entry["macro_mw"] += level["extra"][row["name"]]
            elif row["name"].startswith(bank[1] + ".u_memory.") and level["groups"].get(row["name"]) == "clock":
                entry["buffer"] += row["total"]
            else:
                entry["logic"] += row["total"]
        elif bin_match:
            entry = bins.setdefault(bin_match[1], {"lane": int(bin_match[2]), "total": 0.0, "count": 0})
            entry["total"] += power
            entry["count"] += 1
        else:
            entry = units.setdefault(unit_of(row, partition_cell), [0, 0.0])
            entry[0] += 1
            entry[1] += power

    if banks:
        lines = []
        for name, entry in sorted(banks.items()):
            bank_total = entry["macro"] + entry["buffer"] + entry["macro_mw"] + entry["logic"]
            entry["total"] = bank_total
            lines.append([name, entry["count"], f"{entry['macro']:.3f}", f"{entry['buffer']:.3f}", f"{entry['macro_mw']:.3f}",
                          f"{entry['logic']:.3f}", f"{bank_total:.3f}", share(bank_total, total)])
        sums = [sum(entry[key] for entry in banks.values()) for key in ("count", "macro", "buffer", "macro_mw", "logic", "total")]
        lines.append(["all banks", sums[0]] + [f"{value:.3f}" for value in sums[1:]] + [share(sums[-1], total)])
        table("Banks (mW): memory = macro Liberty + its clock cells (buffer and port gates under u_memory) + macro_mw",
              ["bank", "cells", "macro Liberty", "clock cells", "macro_mw", "logic", "total", "% level"], lines)
    if bins:
        lines = [[name, entry["count"], f"{entry['total']:.3f}", share(entry["total"], total)] for name, entry in sorted(bins.items())]
        bin_sum = sum(entry["total"] for entry in bins.values())
        lines.append(["all bins", sum(entry["count"] for entry in bins.values()), f"{bin_sum:.3f}", share(bin_sum, total)])
        table("Bins (mW)", ["bin", "cells", "total", "% level"], lines)

    lines = [[unit, count, f"{power:.3f}", share(power, total)] for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])]
    table("Other units (mW), by first name component", ["unit", "cells", "total", "% level"], lines)
    if "unnamed synthesized cells (_N_)" in units:
        print("  Unnamed cells (_N_) lost their hierarchy in synthesis, so they can't be given to a unit by name.")

    lanes = sorted({entry["lane"] for entry in banks.values()} | {entry["lane"] for entry in bins.values()})
    if lanes:
        lines = []
        for lane in lanes:
            partition = units.get(f"u_lane{lane} (partition)", [0, 0.0])[1]
            lane_banks = [entry for entry in banks.values() if entry["lane"] == lane]
            memory = sum(entry["macro"] + entry["buffer"] for entry in lane_banks)
            fixed = sum(entry["macro_mw"] for entry in lane_banks)
            logic = sum(entry["logic"] for entry in lane_banks)
            bin_power = sum(entry["total"] for entry in bins.values() if entry["lane"] == lane)
            lane_total = partition + memory + fixed + logic + bin_power
            lines.append([f"lane {lane}", f"{partition:.3f}", f"{memory:.3f}", f"{fixed:.3f}", f"{logic:.3f}", f"{bin_power:.3f}",
                          f"{lane_total:.3f}", share(lane_total, total)])
        table("Per lane (mW): partition + its 4 banks + its 4 bins (unnamed cells not included)",
              ["lane", "partition", "memory Liberty+buffer", "macro_mw", "bank logic", "bins", "total", "% level"], lines)


def print_groups(level, partition_cell, macro_mw):
    total = level["total"]
    groups = {}
    for row in level["rows"]:
        entry = groups.setdefault(group_of(row, level["groups"], partition_cell, macro_mw), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, kind in enumerate(("internal", "switching", "leakage", "total"), 1):
            entry[index] += row[kind]
    if level["fixed"]:
        groups["memories, macro_mw part"] = [len(level["fixed"]), 0.0, 0.0, 0.0, sum(level["fixed"].values())]
    if level["partitions"]:
        groups["partitions"][4] += sum(level["partitions"].values())
    lines = [[group, entry[0]] + [f"{value:.3f}" for value in entry[1:]] + [share(entry[4], total)]
             for group, entry in sorted(groups.items(), key=lambda item: -item[1][4])]
    lines.append(["level total", sum(entry[0] for entry in groups.values())]
                 + [f"{sum(entry[index] for entry in groups.values()):.3f}" for index in range(1, 5)] + ["100.0%"])
    table("By group (mW); macro_mw and partition figures are counted in total only",
          ["group", "cells", "internal", "switching", "leakage", "total", "% level"], lines)
    print("  Register internal power includes the power drawn at each flop's clock pin. instances.tsv gives one internal")
    print("  figure per instance, so the clock-pin share can't be split from it and it is not in the clock network row.")

    # Sign-off groups
    figures = level["report"]["figures"]
    clock = sum(groups.get(group, [0] * 5)[4] for group in ("clock buffers and inverters", "clock gates (ICG)", "other clock cells"))
    sequential = groups.get("register internal (GROUP sequential)", [0] * 5)[4]
    macro = sum(groups.get(group, [0] * 5)[4] for group in ("memories, Liberty part", "memories, macro_mw part", "partitions"))
    combinational = sum(groups.get(group, [0] * 5)[4] for group in ("repair buffers", "hold buffers and delay cells", "port buffers",
                                                                     "tie cells", "other logic", "physical cells (filler, tap, decap)"))
    lines = [[name, f"{here:.3f}", f"{figures[key]:.3f}" if key in figures else "not reported"]
             for name, here, key in (("clock", clock, "clock_power_mw"), ("sequential", sequential, "sequential_power_mw"),
                                     ("combinational", combinational, "combinational_power_mw"), ("macro", macro, "macro_power_mw"))]
    table("Cross-check against sign-off's groups (mW)", ["group", "here", "sign-off"], lines)

    # Leakage by Vt
    leakage = {}
    for row in level["rows"]:
        if PHYSICAL_CELL.match(row["cell"]):
            continue
        entry = leakage.setdefault(vt_of(row["cell"]), [0, 0.0])
        entry[0] += 1
        entry[1] += row["leakage"]
    cells = sum(entry[0] for entry in leakage.values())
    leakage_total = sum(entry[1] for entry in leakage.values())
    lines = [[vt, count, share(count, cells), f"{power:.4f}", share(power, leakage_total)]
             for vt, (count, power) in sorted(leakage.items(), key=lambda item: -item[1][1])]
    table("Leakage by Vt at TT (mW), physical cells left out", ["Vt", "cells", "% cells", "leakage", "% leakage"], lines)
    return groups, leakage


def flop_activity(level, prefixes, cycle_rate):
    """Flops under the prefixes: {unit: [flops, without entry, changes per cycle]}, and the names without an entry."""
    units, missing = {}, []
    for row in level["rows"]:
        if not FLOP_CELL.match(row["cell"]) or not row["name"].startswith(prefixes):
            continue
        unit = row["name"].split(".")[0]
        entry = units.setdefault(unit, [0, 0, 0.0])
        entry[0] += 1
        found = level["activity"].get(row["name"] + ".QN") or level["activity"].get(row["name"] + ".Q")
        if found is None:
            entry[1] += 1
            missing.append(row["name"])
        else:
            entry[2] += found[0] / cycle_rate
    return units, missing


def print_activity(level, clock_port):
    activity = level["activity"]
    print(f"\nActivity of the workload ({level['report']['figures'].get('workload_ns', 'n/a')} ns)")
    pins, unannotated = level["pins"], level["unannotated"]
    print(f"  annotated pins: {pins - len(unannotated)} of {pins} ({share(pins - len(unannotated), pins)}); "
          f"{len(unannotated)} listed in power/unannotated.txt")
    if clock_port not in activity:
        print(f"  {clock_port} has no activity entry, so no rate per cycle can be computed")
        return {}
    cycle_rate = activity[clock_port][0] / 2
    print(f"  {clock_port}: {activity[clock_port][0]:.6g} toggles/s, so {cycle_rate:.6g} cycles/s "
          f"(period {1e9 / cycle_rate:.5f} ns; sign-off's period {level['clocks'].get(clock_port, float('nan')):.5f} ns)")
    result = {"cycle_rate": cycle_rate}

    # Banks and bins
    banks = sorted({match[1] for row in level["rows"] if (match := BANK.match(row["name"]))})
    prefixes = ("u_bank_", "u_bin_") if banks else ("",)
    flops, missing = flop_activity(level, prefixes, cycle_rate)
    if banks:
        found = {}
        for row in level["rows"]:
            if row["cell"] in level["macro_mw"] and (match := BANK.match(row["name"])) \
                    and row["name"].startswith(match[1] + ".u_memory."):
                found.setdefault(match[1], []).append(row)

        # One macro a bank (u_macro), or a low and a high half (u_macro_low, u_macro_high)
        lines, memories, layouts = [], [], {}
        for bank in banks:
            rows = sorted(found.get(bank, []), key=lambda row: macro_order(row["name"]))
            if not rows:
                raise InputError(f"{bank} has no macro under u_memory")
            shorts = tuple(row["name"].rsplit(".", 1)[-1] for row in rows)
            layouts.setdefault(shorts, []).append(bank)
            line = [bank]
            for row in rows:
                ports = []
                for clock, enable in MEMORY_PORTS:
                    values = [activity.get(f"{row['name']}.{pin}") for pin in (enable, clock)]
                    if None in values:
                        pin = enable if values[0] is None else clock
                        raise InputError(f"{level['folder'] / 'activity' / 'activity.tcl'} has no entry for {row['name']}.{pin}")
                    ports.append((clock, *values))
                    line += [f"{values[0][1]:.4f}", f"{values[1][0]:.4g}"]
                memories.append({"name": row["name"], "cell": row["cell"], "ports": ports})
            bank_flops = flops.get(bank, [0, 0, 0.0])
            lines.append(line + [bank_flops[0], bank_flops[1], f"{bank_flops[2]:.2f}"])
        if len(layouts) > 1:
            raise InputError("the banks hold different macros under u_memory: "
                             + "; ".join(f"{', '.join(shorts)} in {', '.join(names)}" for shorts, names in layouts.items()))
        labels = [short.removeprefix("u_macro").lstrip("_") for short in shorts]
        columns = [f"{label} {name}".strip() for label in labels for clock, enable in MEMORY_PORTS
                   for name in (f"{enable.split('_')[0]} duty", f"{clock} toggles/s")]
        table(f"Banks: memory enable duty, memory clock toggles/s, flop outputs changing per {clock_port} cycle",
              ["bank"] + columns + ["flops", "no entry", "changes/cycle"], lines)
        lines = [[unit] + entry[:2] + [f"{entry[2]:.2f}"] for unit, entry in sorted(flops.items()) if unit.startswith("u_bin_")]
        table(f"Bins: flop outputs changing per {clock_port} cycle", ["bin", "flops", "no entry", "changes/cycle"], lines)
        result["memories"] = memories
        result["bank_flops"] = flops
        scope = "Bank and bin flops"
    else:
        lines = [[unit] + entry[:2] + [f"{entry[2]:.2f}"] for unit, entry in sorted(flops.items(), key=lambda item: -item[1][2])]
        table(f"Flop outputs changing per {clock_port} cycle, by unit (flops on other clocks are counted at this rate too)",
              ["unit", "flops", "no entry", "changes/cycle"], lines)
        scope = "Flops"
    count = sum(entry[0] for entry in flops.values())
    changes = sum(entry[2] for entry in flops.values())
    print(f"\n  {scope}: {count} found, {count - len(missing)} matched to a Q or QN entry, {len(missing)} without an entry"
          + (f" (for example {', '.join(missing[:3])})" if missing else ""))
    if count - len(missing):
        print(f"  {changes:.2f} of them change value per {clock_port} cycle, {changes / (count - len(missing)):.4f} per flop")

    # Acquisition window
    window = [name for name in activity if name.startswith("u_arm_unit.window_open")]
    output = next((name for name in window if name.endswith((".Q", ".QN"))), None)
    if output:
        open_fraction = activity[output][1] if output.endswith(".Q") else 1 - activity[output][1]
        result["window"] = open_fraction
        print(f"  fraction of the workload with the acquisition window open: {open_fraction:.4f} "
              f"(from {output}, duty {activity[output][1]:.6g}" + (", an inverted output)" if output.endswith(".QN") else ")"))
    elif banks:
        print("  u_arm_unit.window_open has no Q or QN entry, so the window-open fraction can't be computed")
    return result


def gate_cost(level, gates, cycle_rate):
    """Power of that many ICGx1 on the clock of cycle_rate, scaled from one seen in the level, and how it was found."""
    gate = next((row for row in level["rows"] if row["cell"].startswith("ICGx1")), None)
    rate = level["activity"].get(gate["name"] + ".CLK", (0.0, 0.0))[0] if gate else 0.0
    if not rate:
        return None, "no ICGx1 with clock activity in the level, so the gate cost is not subtracted"
    cost = gates * gate["total"] * 2 * cycle_rate / rate
    return cost, (f"{gates} gates cost {cost:.4f} mW ({gate['name']}, {gate['cell']}, draws {gate['total'] * 1e3:.3f} uW "
                  f"at {rate:.4g} toggles/s, scaled to the core clock)")


def register_leaves(path):
    """Clock buffers whose every clocked load is a bank or bin flop, from a Verilog netlist."""
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);\s*$", re.M | re.S)
    drivers, loads = {}, {}
    for match in instance.finditer(path.read_text()):
        cell, name, body = match[1], match[2].lstrip("\\"), match[3]
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if name.startswith("clkbuf") and "Y" in pins:
            drivers[pins["Y"]] = name
        if "CLK" in pins:
            loads.setdefault(pins["CLK"], []).append(name)
    if not drivers:
        raise InputError(f"{path} has no clock buffer named clkbuf*")
    return sorted(name for net, name in drivers.items()
                  if loads.get(net) and all(load.startswith(("u_bank_", "u_bin_")) for load in loads[net]))


def print_savings(level, groups, leakage, activity, macro_mw):
    estimates = []

    # Memory port clock gating
    macros = [row for row in level["rows"] if row["cell"] in macro_mw]
    memories = activity.get("memories", [])
    if macros and memories:
        cells = sorted({memory["cell"] for memory in memories})
        energy = {cell: clock_pin_energy(level["folder"], cell, [clock for clock, _ in MEMORY_PORTS]) for cell in cells}
        port_power, saving = 0.0, 0.0
        for memory in memories:
            for clock, enable, toggles in memory["ports"]:
                power = energy[memory["cell"]][clock] * 1e-12 * toggles[0] * 1e3
                port_power += power
                saving += power * (1 - enable[1])
        internal = sum(row["internal"] for row in macros)
        cost, note = gate_cost(level, 2 * len(macros), activity["cycle_rate"])
        pins = "; ".join((f"{cell} " if len(cells) > 1 else "")
                         + ", ".join(f"{pin} {value:.4g} pJ per edge" for pin, value in energy[cell].items()) for cell in cells)
        if activity.get("window"):
            in_window = 0.0
            for memory in memories:
                for clock, enable, _ in memory["ports"]:
                    in_window += (energy[memory["cell"]][clock] * 1e-12 * 2 * activity["cycle_rate"] * 1e3
                                  * min(1.0, enable[1] / activity["window"]))
            print(f"\n  While the window is open (estimate): the memory clock pins would draw {in_window:.3f} mW, "
                  f"each port enabled at its duty over the window-open fraction; the level would draw at least "
                  f"{level['total'] - port_power + in_window:.3f} mW, the rest taken at its workload average")
        gated = [toggles[0] < 0.99 * 2 * activity["cycle_rate"] for memory in memories for _, _, toggles in memory["ports"]]
        if all(gated):
            print(f"\n  Every memory port's clock is gated already: the clock pins draw {port_power:.3f} mW "
                  f"(Liberty energy, {pins}, times toggles/s) of the {internal:.3f} mW macro internal power.")
        elif any(gated):
            raise InputError("some memory ports run on a gated clock and others do not")
        else:
            estimates.append((saving - (cost or 0.0), "gate each memory port's clock with its enable",
                              f"the clock pins draw {port_power:.3f} mW (Liberty energy, {pins}, times toggles/s) of the "
                              f"{internal:.3f} mW macro internal power; {saving:.3f} mW is saved at (1 - enable duty) per port; {note}. "
                              f"The fixed macro_mw figure is not reduced here"))

    # Bank and bin register gating
    if "bank_flops" in activity and "window" in activity:
        internal = sum(row["internal"] for row in level["rows"]
                       if FLOP_CELL.match(row["cell"]) and row["name"].startswith(("u_bank_", "u_bin_")))
        idle = 1 - activity["window"]
        cost, note = gate_cost(level, len(activity["bank_flops"]), activity["cycle_rate"])
        leaves = ""
        if "register_leaves" in level:
            names = set(level["register_leaves"])
            leaf_power = sum(row["total"] for row in level["rows"] if row["name"] in names)
            internal += leaf_power
            leaves = f" and the {len(names)} leaf buffers that clock only them ({leaf_power:.3f} mW)"
        estimates.append((internal * idle - (cost or 0.0), "clock-gate the bank and bin pipeline registers",
                          f"their internal power{leaves}, {internal:.3f} mW, times the idle fraction {idle:.4f}; {note}. "
                          f"Assumes that they carry samples only while the acquisition window is open and that their "
                          f"internal power is mostly clock-pin power, drawn every cycle"))

    # Buffers and leakage
    kinds = ("repair buffers", "hold buffers and delay cells")
    buffers = sum(groups.get(kind, [0] * 5)[4] for kind in kinds)
    count = sum(groups.get(kind, [0] * 5)[0] for kind in kinds)
    estimates.append((buffers, "remove hold and repair buffers", f"all {count} of them, an upper bound since timing needs most of them"))
    fast = sum(leakage.get(vt, [0, 0.0])[1] for vt in ("LVT", "SLVT"))
    fast_count = sum(leakage.get(vt, [0, 0.0])[0] for vt in ("LVT", "SLVT"))
    estimates.append((fast, "swap LVT and SLVT cells to RVT",
                      f"the leakage of all {fast_count} LVT and SLVT cells at TT, an upper bound since RVT cells leak too"))

    print("\nWhere savings can come from, largest first")
    for rank, (value, title, detail) in enumerate(sorted(estimates, key=lambda item: -item[0]), 1):
        print(f"  {rank}. {title}: {value:.3f} mW ({share(value, level['total'])} of the level)")
        print(f"     {detail}")
    if not macros:
        print("  Memory clock gating and bank and bin register gating apply to the top only.")
    elif "window" not in activity:
        print("  Bank and bin register gating can't be estimated without the window-open fraction.")


def breakdown(level, partition_cell, macro_mw, clock_port):
    print(f"\n== {level['report'].get('name', level['folder'].name)}")
    print_units(level, partition_cell, macro_mw)
    groups, leakage = print_groups(level, partition_cell, macro_mw)
    activity = print_activity(level, clock_port)
    print_savings(level, groups, leakage, activity, macro_mw)


def run(arguments):
    macro_mw = {} if arguments.macro_mw else None
    for item in arguments.macro_mw:
        cell, _, value = item.partition("=")
        try:
            macro_mw[cell] = float(value)
        except ValueError:
            raise InputError(f"--macro-mw {item} is not CELL=MW")
    lane_report = read_report(arguments.lane)
    partition_cell = lane_report.get("top")
    if not partition_cell:
        raise InputError(f"{arguments.lane / 'report.json'} names no top")
    partition_mw = lane_report["figures"]["power_mw"]

    # Levels
    levels = []
    if arguments.top:
        top = load_level(arguments.top, partition_cell, partition_mw, macro_mw)
        macro_mw = top["macro_mw"]
        if arguments.top_netlist:
            top["register_leaves"] = register_leaves(need(arguments.top_netlist))
        levels.append(("Top", top, partition_cell, macro_mw, "core_clk"))
    levels.append(("Lane", load_level(arguments.lane, None, 0.0, {}), None, {}, "lane_clk"))
    print(f"Power breakdown at TT with the workload's activity; each {partition_cell} counts {partition_mw:.3f} mW, "
          f"from its own sign-off run")
    if arguments.top:
        print("Fixed macro power per copy: " + ", ".join(f"{cell} {mw:g} mW" for cell, mw in macro_mw.items()))
        print("Memory figures rest on the memory's Liberty model and that fixed figure, so they are estimates.")

    # Totals first
    if not all([check_total(level, label) for label, level, *_ in levels]):
        return 1
    for _, level, *rest in levels:
        breakdown(level, *rest)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, help="sign-off run folder of the top")
    parser.add_argument("--lane", type=Path, required=True, help="sign-off run folder of the lane partition")
    parser.add_argument("--top-netlist", type=Path, help="the top's routed netlist, to find the leaf buffers of the bank and bin registers")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="fixed mW per copy of a macro at the top (default 2.0 for fakeregfile_128x64 or "
                             "fakeregfile_64x64, whichever the top holds)")
    arguments = parser.parse_args()

    # Nothing is printed unless every input could be read.
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = run(arguments)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(output.getvalue())
    sys.exit(status)


if __name__ == "__main__":
    main()
