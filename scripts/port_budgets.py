#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Interface, port pattern, clock and input and output delay in ps. The fill and
# result budgets are the revised floorplan's, which are stricter than the first
# floorplan's 285 ps, so the first revision is held to them too.
BUDGETS = (
    ("descriptor", "desc_*", "clk", 300),
    ("fill", "fill_*", "clk", 357),
    ("result", "res_*", "clk", 393),
    ("register", "axil_*", "lite_clk", 714),
)
# Interfaces whose port paths must already meet the revised budgets
REVISED = ("fill", "result")
CLOCK_PORTS = {"clk", "lite_clk"}


def glob_regex(pattern):
    """SDC name patterns: * and ? are wildcards, brackets are bus bits."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def tcl_words(command):
    """Words of one Tcl command, with braces and brackets kept whole."""
    words = []
    current = ""
    depth = 0
    for char in command:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ValueError(f"unbalanced braces or brackets: {command}")
    if current:
        words.append(current)
    return words


def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r";\s*#.*$", "", line).strip()
        if line and not line.startswith("#"):
            yield number, tcl_words(line)


def netlist_ports(path, top):
    """Port names of the top, with each bus bit and the bus's own name."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body[1], re.M):
        bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
        for bit in bits:
            ports[bit] = (direction, name)
    if not ports:
        raise ValueError(f"{path} declares no ports of {top}")
    return ports


class Constraints:
    """Input and output delays of an SDC, by port, as the file sets them in order."""

    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.variables = {}
        self.delays = {}
        self.faults = []
        for number, words in sdc_commands(path):
            where = f"{path}:{number}"
            try:
                if words[0] == "set" and len(words) == 3:
                    self.assign(words[1], words[2])
                elif words[0] in ("set_input_delay", "set_output_delay"):
                    self.delay(words, where)
            except ValueError as error:
                self.faults.append(f"{where}: {error}")

    def match(self, patterns):
        found = set()
        for pattern in patterns:
            regex = glob_regex(pattern)
            found |= {bit for bit, (_, bus) in self.ports.items() if regex.match(bit) or regex.match(bus)}
        return found

    def objects(self, word):
        """The ports of a get_ports call, a variable or a concat of variables."""
        if word.startswith("$"):
            value = self.variables.get(word[1:])
            if not isinstance(value, set):
                raise ValueError(f"{word} holds no ports that this script could follow")
            return value
        call = re.fullmatch(r"\[(\w+)\s*(.*)\]", word, re.S)
        if not call:
            raise ValueError(f"cannot read the object list {word}")
        name, rest = call[1], call[2].strip()
        if name == "get_ports":
            return self.match(tcl_words(rest.strip("{}")))
        if name == "concat":
            return set().union(*(self.objects(part) for part in tcl_words(rest)))
        if name == "all_inputs":
            return {bit for bit, (direction, _) in self.ports.items() if direction == "input"}
        if name == "all_outputs":
            return {bit for bit, (direction, _) in self.ports.items() if direction == "output"}
        raise ValueError(f"cannot read the object list {word}")

    def assign(self, name, value):
        arrival = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", value)
        if arrival:
            self.variables[name] = ("clock", arrival[1])
        elif re.match(r"\[(get_ports|concat|all_inputs|all_outputs)\b", value):
            self.variables[name] = self.objects(value)

    def delay(self, words, where):
        kind = "input" if words[0] == "set_input_delay" else "output"
        clock = None
        sides = []
        value = None
        add = False
        rest = words[1:]
        index = 0
        while index < len(rest) - 1:
            word = rest[index]
            if word.startswith("{*}$"):
                held = self.variables.get(word[4:])
                if not (isinstance(held, tuple) and held[0] == "clock"):
                    raise ValueError(f"{word} holds no clock that this script could follow")
                clock = held[1]
            elif word == "-clock":
                index += 1
                clock = rest[index]
            elif word == "-reference_pin":
                index += 1
            elif word in ("-max", "-min"):
                sides.append(word[1:])
            elif word == "-add_delay":
                add = True
            elif re.fullmatch(r"-?\d+(\.\d+)?", word):
                value = float(word)
            else:
                raise ValueError(f"cannot read the word {word} of {words[0]}")
            index += 1
        if value is None or clock is None:
            raise ValueError(f"{words[0]} without a literal delay or a clock")
        for port in self.objects(rest[-1]):
            for side in sides or ["max", "min"]:
                entries = self.delays.setdefault((port, kind, side), [])
                if not add:
                    entries.clear()
                entries.append((clock, value, where))


def check_constraints(constraints):
    faults = list(constraints.faults)
    lines = []
    for interface, pattern, clock, budget in BUDGETS:
        ports = sorted(bit for bit in constraints.match([pattern]) if bit not in CLOCK_PORTS)
        if not ports:
            faults.append(f"{constraints.path}: no port matches {pattern}")
            continue
        values = {}
        misses = {}
        for port in ports:
            kind = constraints.ports[port][0]
            for side in ("max", "min"):
                entries = [entry for entry in constraints.delays.get((port, kind, side), []) if entry[0] == clock]
                if not entries:
                    misses.setdefault(f"no {kind} delay -{side} on {clock}", []).append(port)
                    continue
                value = entries[-1][1]
                values.setdefault((kind, side), []).append(value)
                if side == "max" and value < budget:
                    misses.setdefault(f"{kind} delay -max {value:g} ps, under the budget of {budget} ps", []).append(port)
                if side == "min" and value > 0:
                    misses.setdefault(f"{kind} delay -min {value:g} ps, over 0 ps", []).append(port)
        for miss, names in misses.items():
            faults.append(f"{constraints.path}: {interface}: {len(names)} ports have {miss}, such as {names[0]}")
        # The loosest value of each kind: the least -max and the greatest -min
        figures = ", ".join(f"{kind} -{side} {min(found) if side == 'max' else max(found):g}"
                            for (kind, side), found in sorted(values.items()))
        lines.append(f"{constraints.path}: {interface} ({pattern}, {len(ports)} bits) on {clock}, budget {budget} ps: {figures} ps")
    return lines, faults


def check_slack(folder):
    """Worst setup and hold slack of the revised interfaces' port paths, from one corner's session."""
    lines = []
    faults = []
    inputs = Path(folder) / "inputs.txt"
    if inputs.exists():
        lines += [f"{folder}: read {line}" for line in inputs.read_text().splitlines() if line.startswith(("netlist", "spef"))]
    else:
        faults.append(f"{inputs} is missing")
    for interface in REVISED:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                path = Path(folder) / f"port_{interface}_{direction}_{check}.json"
                if not path.exists():
                    faults.append(f"{path} is missing")
                    continue
                try:
                    paths = json.loads(path.read_text())["checks"]
                except (ValueError, KeyError) as error:
                    faults.append(f"{path} cannot be read: {error}")
                    continue
                if not paths:
                    faults.append(f"{path}: no timed path through the {interface} {direction}s")
                    continue
                worst = min(paths, key=lambda item: item["slack"])
                slack = worst["slack"] * 1e12
                lines.append(f"{folder}: {interface} {direction}s {check} slack {slack:.2f} ps, "
                             f"{worst['startpoint']} -> {worst['endpoint']}")
                if slack < 0:
                    faults.append(f"{folder}: {interface} {direction}s {check} slack {slack:.2f} ps")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(
        description="Holds the top's constraints to the port budgets, and its port paths to the revised ones.")
    parser.add_argument("--sdc", action="append", required=True, help="a functional constraint file of the top")
    parser.add_argument("--netlist", required=True, help="the top's netlist, for its port names")
    parser.add_argument("--top", default="crop_engine")
    parser.add_argument("--timing", action="append", default=[],
                        help="a folder of port path reports from one corner of the top's database")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        ports = netlist_ports(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("port budgets: FAIL, 1 fault")
        return 1
    for path in args.sdc:
        try:
            found = check_constraints(Constraints(path, ports))
        except (OSError, ValueError) as error:
            found = ([], [f"{path}: {error}"])
        lines += found[0]
        faults += found[1]
    if not args.timing:
        faults.append("no timing reports were given")
    for folder in args.timing:
        found = check_slack(folder)
        lines += found[0]
        faults += found[1]
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"port budgets: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
