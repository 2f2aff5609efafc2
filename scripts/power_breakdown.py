#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("level_slice", "dispatch_reorder", "crop_engine")
PARTITION_COPIES = {"level_slice": 4, "dispatch_reorder": 1}
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Clock network: buffers and inverters named by the clock tree stage (clkbuf_*, clkload*),
# the macro clock tree (macro_clock_*), the divided clock's tree and delay cells (lite_clk_*),
# and every clock gate cell.
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|macro_clock_|lite_clk_)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DLL|DHL)")
FILL_CELL = re.compile(r"^(FILL|TAPCELL|DECAP)")
SCAN_LOCKUP = re.compile(r"^scan_lockup_")

MACRO_GROUPS = {
    "level_slice": (
        ("tile 0 banks", r"u_banks\.g_tile\[0\]\."),
        ("tile 1 banks", r"u_banks\.g_tile\[1\]\."),
    ),
    "dispatch_reorder": (
        ("level 0 reorder bank", r"g_level\[0\]\.u_bank\."),
        ("level 1 reorder bank", r"g_level\[1\]\.u_bank\."),
        ("level 2 reorder bank", r"g_level\[2\]\.u_bank\."),
        ("level 3 reorder bank", r"g_level\[3\]\.u_bank\."),
        ("box queue", r"u_queue\."),
    ),
    "crop_engine": (),
}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"^SIGNOFF clock clk (\S+) (\d+)$", re.M)
END_LINE = re.compile(r"^SIGNOFF reset \S+ (\S+)$", re.M)
QUIET_SHARE = 0.01
SAME_RATE = 1e-4
TOLERANCE_MW = 1e-3


class Fault(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Fault(f"{where}: '{text}' is not a finite number")
    return value


def must_exist(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    return path


# SIGN-OFF CONFIGURATION

def configuration(level):
    """power.macro_mw and the macro list of a level's sign-off configuration, includes followed."""
    macro_mw = {}
    macros = []
    pending = [ROOT / "signoff" / f"{level}.toml"]
    while pending:
        path = must_exist(pending.pop())
        try:
            table = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Fault(f"{path}: {error}")
        included = table.get("include", [])
        pending += [ROOT / name for name in ([included] if isinstance(included, str) else included)]
        macro_mw.update(table.get("power", {}).get("macro_mw", {}))
        macros += [entry["name"] for entry in table.get("macro", [])]
    return macro_mw, set(macros)


# RUN FOLDER

def read_report(folder):
    path = must_exist(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        workload_ns = report["checks"]["power"]["figures"]["workload_ns"]["value"]
    except (ValueError, KeyError, TypeError):
        raise Fault(f"{path} holds no figures or no power check with workload_ns")
    found = {}
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Fault(f"{path} has no figure {name}")
        found[name] = float(figures[name])
    if not isinstance(workload_ns, (int, float)) or workload_ns <= 0:
        raise Fault(f"{path}: workload_ns is not a positive number")
    found["workload_ns"] = float(workload_ns)
    return found


def read_instances(folder):
    path = must_exist(folder / "power" / "instances.tsv")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise Fault(f"{path}: columns {header}, expected {list(COLUMNS)}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Fault(f"{path} line {line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
            where = f"{path} line {line_number}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Fault(f"{where}: internal, switching and leakage do not add up to total_w")
            rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not rows:
        raise Fault(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = must_exist(folder / "activity" / "activity.tcl")
    activity = {}
    with path.open() as script:
        for line_number, line in enumerate(script, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                raise Fault(f"{path} line {line_number} cannot be read")
            pin = re.sub(r"\\(.)", r"\1", found[1])
            where = f"{path} line {line_number}"
            activity[pin] = (number(found[2], where), number(found[3], where))
    if "clk" not in activity:
        raise Fault(f"{path} gives no activity for clk")
    return activity


def read_run(folder, workload_ns):
    path = must_exist(folder / "activity" / "run.log")
    text = path.read_text()
    if "$finish" not in text:
        raise Fault(f"{path}: the run did not reach $finish")
    clocks = CLOCK_LINE.findall(text)
    ends = END_LINE.findall(text)
    if not clocks or not ends:
        raise Fault(f"{path} has no clock count or end time for clk")
    periods = {float(period) for period, _ in clocks}
    counts = {int(count) for _, count in clocks}
    end_times = {number(end, str(path)) for end in ends}
    if len(periods) != 1 or len(counts) != 1 or len(end_times) != 1:
        raise Fault(f"{path}: the probes disagree on the period, the cycle count or the end time")
    period, cycles, end_ns = periods.pop(), counts.pop(), end_times.pop()
    if abs(end_ns - workload_ns) > 0.01:
        raise Fault(f"{path}: the run ends at {end_ns} ns, the power check's workload_ns is {workload_ns}")
    if abs(end_ns / period - cycles) > 1.0:
        raise Fault(f"{path}: {cycles} cycles do not fill {end_ns} ns at {period} ns")
    return period, cycles, end_ns


# LIBERTY

def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise Fault("unbalanced braces")


def table_values(body, name, path):
    found = re.search(name + r"\s*\([^)]*\)\s*\{", body)
    if not found:
        raise Fault(f"{path}: no {name} table on the clock pin")
    values = re.search(r"values\s*\((.*?)\)", group_body(body, found.end() - 1), re.S)
    if not values:
        raise Fault(f"{path}: the {name} table has no values")
    numbers = [number(word, str(path)) for quoted in re.findall(r'"([^"]*)"', values[1])
               for word in quoted.replace(",", " ").split()]
    if not numbers:
        raise Fault(f"{path}: the {name} table has no values")
    return numbers


def read_macro_liberty(path):
    """Cell name, clock pin, energy per clock edge in pJ (as the power analysis reads these tables) and leakage in mW."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
    unit = re.search(r'leakage_power_unit\s*:\s*"1(uW|nW|mW|pW)"', text)
    if not cell or not unit:
        raise Fault(f"{path}: no cell or no leakage_power_unit")
    body = group_body(text, cell.end() - 1)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([-+.\deE]+)", body)
    if not leakage:
        raise Fault(f"{path}: cell {cell[1]} has no cell_leakage_power")
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, pin.end() - 1)
        if not re.search(r"\bclock\s*:\s*true", pin_body):
            continue
        power = re.search(r"internal_power\s*\(\s*\)\s*\{", pin_body)
        if not power:
            raise Fault(f"{path}: clock pin {pin[1]} has no internal power")
        power_body = group_body(pin_body, power.end() - 1)
        rise = table_values(power_body, "rise_power", path)
        fall = table_values(power_body, "fall_power", path)
        if max(rise + fall) - min(rise + fall) > 1e-9:
            raise Fault(f"{path}: the clock pin's energy depends on slew, which this script does not follow")
        scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit[1]]
        return cell[1], pin[1], (rise[0] + fall[0]) / 2, number(leakage[1], str(path)) * scale
    raise Fault(f"{path}: no clock pin in cell {cell[1]}")


def macro_libraries(folder, cells):
    libraries = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        with path.open() as lib:
            head = lib.read(4096)
        name = re.search(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", head)
        if name and name[1] in cells:
            cell, pin, energy, leakage = read_macro_liberty(path)
            libraries[cell] = (pin, energy, leakage, path.name)
    missing = cells - set(libraries)
    if missing:
        raise Fault(f"{folder / 'power'}: no macro*.lib for {', '.join(sorted(missing))}")
    return libraries


# BREAKDOWN

def part_of(name, cell, macro_cells):
    base = cell.split("_ASAP7")[0]
    if cell in macro_cells:
        return "macro"
    if FILL_CELL.match(base):
        return "fill"
    if CLOCK_GATE_CELL.match(base):
        return "gate"
    if CLOCK_NAME.match(name):
        return "tree"
    if SEQUENTIAL_CELL.match(base):
        return "register"
    return "logic"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if SCAN_LOCKUP.match(name):
        return "scan lockup latches"
    return "(the level's own module)"


def output_pin(activity, name):
    for pin in ("Q", "QN"):
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"]
    raise Fault(f"no activity for the output of register {name}")


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def breakdown(level, folder, partition_power):
    macro_mw, macro_cells = configuration(level)
    report = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    period, cycles, end_ns = read_run(folder, report["workload_ns"])
    clk_rate = activity["clk"][0]
    if abs(clk_rate * period * 1e-9 - 2.0) > 2e-3:
        raise Fault(f"{folder}: clk toggles {clk_rate:.6g}/s, not twice per {period} ns")

    memories = {cell for _, cell, *_ in rows if cell in macro_cells and cell not in partition_power}
    libraries = macro_libraries(folder, memories)

    parts = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in ("tree", "gate", "register", "logic", "fill")}
    macro_liberty = [0, 0.0, 0.0, 0.0, 0.0, 0.0]  # count, clock pin, other pins, switching, leakage, total
    fixed = {}
    groups = {label: [] for label, _ in MACRO_GROUPS[level]}
    units = {}
    reference = []

    for name, cell, internal, switching, leakage, total in rows:
        part = part_of(name, cell, macro_cells)
        if part != "macro":
            add(parts[part], (1, internal, switching, leakage, total))
        if part == "macro":
            if cell in partition_power:
                if total != 0.0:
                    raise Fault(f"{folder}: partition {name} carries {total} mW of its own in instances.tsv")
                fixed.setdefault(cell, [0, partition_power[cell]])[0] += 1
                continue
            if cell not in macro_mw:
                raise Fault(f"{level}: the sign-off configuration gives no power.macro_mw for {cell}")
            fixed.setdefault(cell, [0, float(macro_mw[cell])])[0] += 1
            pin, energy, leakage_mw, _ = libraries[cell]
            for needed in (f"{name}.{pin}", f"{name}.ce_in"):
                if needed not in activity:
                    raise Fault(f"{folder}: no activity for {needed}")
            clock_pin = energy * 1e-12 * activity[f"{name}.{pin}"][0] * 1e3
            if clock_pin > internal * (1 + 1e-6) + 1e-9:
                raise Fault(f"{name}: the Liberty clock-pin power {clock_pin:.6f} mW exceeds its internal power")
            if abs(leakage - leakage_mw) > 1e-6:
                raise Fault(f"{name}: leakage {leakage:.6f} mW is not its Liberty's {leakage_mw:.6f} mW")
            add(macro_liberty, (1, clock_pin, internal - clock_pin, switching, leakage, total))
            matches = [label for label, pattern in MACRO_GROUPS[level] if re.match(pattern, name)]
            if len(matches) != 1:
                raise Fault(f"{level}: macro {name} falls in {len(matches)} groups")
            groups[matches[0]].append((cell, activity[f"{name}.ce_in"][1], clock_pin))
        elif part == "register":
            clock = activity.get(f"{name}.CLK")
            if clock is None:
                raise Fault(f"{folder}: no activity for {name}.CLK")
            output_toggles = output_pin(activity, name)[0] * end_ns * 1e-9
            unit = units.setdefault(unit_of(name), [0, 0.0, 0, 0, 0.0])
            add(unit, (1, total))
            if abs(clock[0] - clk_rate) <= SAME_RATE * clk_rate:
                unit[2] += 1
                if output_toggles < QUIET_SHARE * cycles:
                    unit[3] += 1
                    unit[4] += internal
                    others = [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("D", "SI")]
                    if output_toggles == 0 and not any(others):
                        reference.append(internal)

    for label, members in groups.items():
        if not members:
            raise Fault(f"{level}: no macro in the group {label}")

    fixed_total = sum(count * mw for count, mw in fixed.values())
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for part in parts.values():
        add(totals, part)
    add(totals, (macro_liberty[0], macro_liberty[1] + macro_liberty[2], macro_liberty[3], macro_liberty[4], macro_liberty[5]))
    recomputed = {
        "power_mw": totals[4] + fixed_total,
        "internal_power_mw": totals[1],
        "switching_power_mw": totals[2],
        "leakage_power_mw": totals[3],
        "clock_power_mw": parts["tree"][4] + parts["gate"][4],
        "sequential_power_mw": parts["register"][4],
        "combinational_power_mw": parts["logic"][4] + parts["fill"][4],
        "macro_power_mw": macro_liberty[5] + fixed_total,
    }
    return {
        "level": level, "folder": folder, "report": report, "recomputed": recomputed,
        "period": period, "cycles": cycles, "end_ns": end_ns, "clk_rate": clk_rate,
        "parts": parts, "macro_liberty": macro_liberty, "fixed": fixed, "fixed_total": fixed_total,
        "groups": groups, "units": units, "reference": reference, "libraries": libraries,
    }


# RESTRUCTUREDTEXT

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def level_text(result):
    level = result["level"]
    parts = result["parts"]
    liberty = result["macro_liberty"]
    lines = []

    fixed_rows = []
    for cell, (instances, each) in sorted(result["fixed"].items()):
        if cell in PARTITION_COPIES:
            label = f"Partition ``{cell}``, counted by its own run"
            source = "its own run's power"
        else:
            label = f"Fixed macro allowance, ``{cell}``"
            source = "power.macro_mw"
        fixed_rows.append([label, count(instances), "", "", "",
                           f"{mw(instances * each)} ({instances} x {each:g}, {source})"])
    rows = fixed_rows + [
        ["Macro Liberty part", count(liberty[0]), f"{mw(liberty[1])} clock pin, {mw(liberty[2])} other pins",
         mw(liberty[3]), mw(liberty[4]), mw(liberty[5])],
        ["Clock network, tree buffers and inverters", count(parts["tree"][0]), *map(mw, parts["tree"][1:])],
        ["Clock network, clock gates", count(parts["gate"][0]), *map(mw, parts["gate"][1:])],
        ["Registers", count(parts["register"][0]), *map(mw, parts["register"][1:])],
        ["Combinational logic", count(parts["logic"][0]), *map(mw, parts["logic"][1:])],
        ["Fill and tap cells", count(parts["fill"][0]), *map(mw, parts["fill"][1:])],
        ["Total", "",
         mw(result["recomputed"]["internal_power_mw"]), mw(result["recomputed"]["switching_power_mw"]),
         mw(result["recomputed"]["leakage_power_mw"]), mw(result["recomputed"]["power_mw"])],
    ]
    lines += list_table(f"``{level}``: power by part at TT on the workload (mW)",
                        ["Part", "Instances", "Internal", "Switching", "Leakage", "Total"], rows)

    check_rows = []
    for name in FIGURES:
        reported, recomputed = result["report"][name], result["recomputed"][name]
        check_rows.append([f"``{name}``", mw(reported), mw(recomputed), f"{recomputed - reported:+.2e}"])
    lines += list_table(f"``{level}``: report.json against instances.tsv plus the fixed allowance (mW)",
                        ["Figure", "report.json", "Recomputed", "Residual"], check_rows)

    if result["groups"]:
        group_rows = []
        for label, members in result["groups"].items():
            cells = sorted({cell for cell, _, _ in members})
            asserted = [duty * result["cycles"] for _, duty, _ in members]
            low, high = min(asserted), max(asserted)
            spread = f"{low:,.0f}" if round(low) == round(high) else f"{low:,.0f} to {high:,.0f}"
            share = f"{100 * min(asserted) / result['cycles']:.1f}"
            if round(low) != round(high):
                share += f" to {100 * high / result['cycles']:.1f}"
            clock_pin = sum(power for _, _, power in members)
            idle = sum(power * (1 - duty) for _, duty, power in members)
            group_rows.append([label, f"{len(members)} ``{', '.join(cells)}``", spread, share,
                               mw(clock_pin), mw(idle)])
        lines += list_table(f"``{level}``: macro groups, ``ce_in`` over the run of {result['cycles']:,} cycles",
                            ["Group", "Macros", "Cycles with ``ce_in``", "% of run",
                             "Clock-pin power (mW)", "Of it in cycles without ``ce_in`` (mW)"], group_rows)

    unit_rows = []
    totals = [0, 0.0, 0, 0, 0.0]
    for unit, values in sorted(result["units"].items(), key=lambda item: -item[1][1]):
        add(totals, values)
        unit_rows.append([f"``{unit}``" if not unit.startswith(("(", "scan")) else unit,
                          count(values[0]), mw(values[1]), count(values[2]), count(values[3]), mw(values[4])])
    unit_rows.append(["All", count(totals[0]), mw(totals[1]), count(totals[2]), count(totals[3]), mw(totals[4])])
    lines += list_table(f"``{level}``: registers by unit",
                        ["Unit", "Registers", "Power (mW)", "Clock pin toggling every cycle",
                         "Of those, output toggling in under 1% of cycles", "Their internal power (mW)"],
                        unit_rows)
    if result["reference"]:
        reference = result["reference"]
        lines += [f"Registers whose clock pin alone toggles ({len(reference)} in ``{level}``) draw "
                  f"{min(reference) * 1e3:.2f} to {max(reference) * 1e3:.2f} uW of internal power each.", ""]
    return lines


def block_text(results):
    partitions = {result["level"]: result for result in results if result["level"] in PARTITION_COPIES}
    top = next(result for result in results if result["level"] == "crop_engine")
    lines = []
    entries = [(top, 1)] + [(partitions[level], copies) for level, copies in PARTITION_COPIES.items()]

    def summed(pick):
        return sum(copies * pick(result) for result, copies in entries)

    memory_fixed = summed(lambda result: sum(number * each for cell, (number, each) in result["fixed"].items()
                                             if cell not in PARTITION_COPIES))
    clock_pin = summed(lambda result: result["macro_liberty"][1])
    idle = summed(lambda result: sum(power * (1 - duty) for members in result["groups"].values()
                                     for _, duty, power in members))
    other_liberty = summed(lambda result: result["macro_liberty"][5] - result["macro_liberty"][1])
    tree = summed(lambda result: result["parts"]["tree"][4] + result["parts"]["gate"][4])
    registers = summed(lambda result: result["parts"]["register"][4])
    logic = summed(lambda result: result["parts"]["logic"][4] + result["parts"]["fill"][4])
    total = memory_fixed + clock_pin + other_liberty + tree + registers + logic
    macros = summed(lambda result: result["macro_liberty"][0])
    rows = [
        [f"Fixed macro allowance ({macros} SRAM macros)", mw(memory_fixed)],
        ["Macro clock pins, cycles with ``ce_in``", mw(clock_pin - idle)],
        ["Macro clock pins, cycles without ``ce_in``", mw(idle)],
        ["Macro Liberty, other pins, switching and leakage", mw(other_liberty)],
        ["Clock networks", mw(tree)],
        ["Registers", mw(registers)],
        ["Combinational logic", mw(logic)],
        ["Total", mw(total)],
        ["``crop_engine`` report.json ``power_mw``", mw(top["report"]["power_mw"])],
        ["Residual", f"{total - top['report']['power_mw']:+.2e}"],
    ]
    copies = ", ".join(f"{copies} x ``{level}``" for level, copies in PARTITION_COPIES.items())
    lines += list_table(f"Whole block at TT on the workload: ``crop_engine`` with {copies} (mW)",
                        ["Part", "Power"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Breaks down each level's sign-off power by part, macro group and register unit.")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off folder; default build/signoff_LEVEL")
    parser.add_argument("--output", metavar="FILE", help="write the tables here instead of to stdout")
    args = parser.parse_args()

    folders = {level: Path(f"build/signoff_{level}") for level in LEVELS}
    for entry in args.run:
        level, _, folder = entry.partition("=")
        if level not in folders or not folder:
            parser.error(f"--run takes LEVEL=FOLDER with LEVEL one of {', '.join(LEVELS)}")
        folders[level] = Path(folder)

    try:
        results = []
        partition_power = {}
        for level in LEVELS:
            result = breakdown(level, folders[level], partition_power)
            results.append(result)
            if level in PARTITION_COPIES:
                partition_power[level] = result["report"]["power_mw"]
    except (Fault, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    names = ", ".join(str(folders[level]) for level in LEVELS)
    lines = [f".. Generated by scripts/power_breakdown.py from the run folders {names}.", ""]
    first = results[0]
    lines += [f"Run length: {first['cycles']:,} cycles of ``clk`` at {first['period']:.3f} ns, the clock "
              f"count in ``activity/run.log`` ({first['end_ns']:,.3f} ns simulated, "
              f"{first['end_ns'] / first['period']:,.1f} periods). Cycles with ``ce_in`` are its duty "
              f"times that count, rounded.", ""]
    for result in results[1:]:
        if (result["cycles"], result["period"], result["end_ns"]) != (first["cycles"], first["period"], first["end_ns"]):
            lines += [f"``{result['level']}`` ran {result['cycles']:,} cycles at {result['period']:.3f} ns "
                      f"({result['end_ns']:,.3f} ns).", ""]
    for result in results:
        lines += level_text(result)
    lines += block_text(results)

    faults = []
    for result in results:
        for name in FIGURES:
            residual = result["recomputed"][name] - result["report"][name]
            if abs(residual) > TOLERANCE_MW:
                faults.append(f"{result['level']} {name}: residual {residual:+.4f} mW")

    text = "\n".join(lines).rstrip("\n") + "\n"
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    for fault in faults:
        print(f"power_breakdown: does not add up: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
