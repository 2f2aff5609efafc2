#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MODELS = ROOT / "tb" / "models"

CHAINS = 8
PARTITIONS = {"crop_engine": ["level_slice", "dispatch_reorder"]}
SHIFT_CLOCKS = {"crop_engine": ["clk", "lite_clk"]}
EXTRA_BITS = 64   # pattern bits beyond the longest chain
BUILD_LIMIT = 3600   # seconds
SHIFT_LIMIT = 600

# CELL MODELS
# Every cell of the three threshold voltages, written from the kit's Liberty
# functions. Liberty gives the clock gate no function, so its model comes
# from the testbench models instead.
CELL_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
CELL_VTS = ["RVT", "LVT", "SLVT"]


def liberty_files():
    files = []
    for vt in CELL_VTS:
        for group in CELL_GROUPS:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                sys.exit(f"no Liberty file for {group} {vt} under {PLATFORM}")
            files.append(found[0])
    return files


def cell_models(build):
    """The cells' Verilog models, written once into the build folder."""
    target = build / "cells.v"
    libraries = liberty_files()
    if target.exists() and all(target.stat().st_mtime > lib.stat().st_mtime for lib in libraries):
        return target
    build.mkdir(parents=True, exist_ok=True)
    commands = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libraries)
    temporary = target.with_suffix(f".{os.getpid()}.tmp")
    result = subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {temporary}"],
                            env={**os.environ, "TMPDIR": "/tmp"}, capture_output=True, text=True)
    if result.returncode != 0 or not temporary.exists():
        sys.exit(f"cell models: yosys failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    temporary.rename(target)
    return target


def model_files(build):
    return [cell_models(build)] + sorted(MODELS.glob("*.v"))


def pin_directions(paths):
    """Pin directions of every module in the model files, by module and pin."""
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\S+?)\s*[(#](.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?"
                                               r"(?:\s*\[[^\]]*\])?\s+([^;()]+?)\s*[;,)]", body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", pin):
                        pins[pin] = direction
            directions[name] = pins
    return directions


# NETLIST
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        return [f"'{b}" for b in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").strip().lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(d * step if d in "xz?" else format(int(d, base), f"0{step}b") for d in digits)
    bits = bits.rjust(width, "0" if bits[0] not in "xz?" else bits[0])[-width:]
    return [f"'{'x' if b in 'xz?' else b}" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []   # (master, name, {pin: [bits]})
        self.assigns = []     # (left bits, right bits)

    def bits(self, signal):
        if signal not in self.range:
            return [signal]
        msb, lsb = self.range[signal]
        step = -1 if msb >= lsb else 1
        return [f"{signal}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = [(m.lastgroup, m.group()) for m in TOKEN.finditer(text) if m.lastgroup != "comment"]
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        kind, text = self.tokens[self.position]
        if expected is not None and text != expected:
            raise SyntaxError(f"expected '{expected}', found '{text}' at token {self.position}")
        self.position += 1
        return text

    def skip_attributes(self):
        while self.peek() == "(" and self.peek(1) == "*":
            while not (self.peek() == "*" and self.peek(1) == ")"):
                self.take()
            self.take()
            self.take()

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            self.skip_attributes()
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            self.skip_attributes()
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                module.range[name] = bounds
            if word in ("input", "output", "inout"):
                module.direction[name] = word
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


# CONNECTIVITY
class Connections:
    """Nets of one module, with assignments merged, and the pins on each net."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.outputs = {}   # (instance index, pin) -> net
        self.inputs = {}    # (instance index, pin) -> net
        for index, (master, name, connections) in enumerate(module.instances):
            pins = directions.get(master)
            if master in modules:
                pins = modules[master].direction
            if pins is None:
                raise KeyError(f"{module.name}: no model for cell {master} ({name})")
            for pin, bits in connections.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin
                    if master in modules and pin in modules[master].range:
                        pin_bit = modules[master].bits(pin)[offset]
                    elif len(bits) > 1:
                        pin_bit = f"{pin}[{len(bits) - 1 - offset}]"
                    net = self.find(bit)
                    if pins.get(pin) == "output":
                        self.outputs[(index, pin_bit)] = net
                    else:
                        self.inputs[(index, pin_bit)] = net
                        self.loads[net].append((index, pin_bit))
        self.port_bits = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_bits.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # A constant stays the representative, so that tied pins read as constants.
        if a.startswith("'"):
            a, b = b, a
        self.alias[a] = b

    def port_net(self, bit):
        return self.find(bit)


def kind_of(master, partitions):
    if master in partitions:
        return "partition"
    if master.startswith("SDF"):
        return "scan_flop"
    if master.startswith("DFF"):
        return "flop"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("AND2"):
        return "and"
    return "logic"


class Chains:
    """Scan chains of a level, traced from each scan_in[k] to scan_out[k] through partitions."""

    def __init__(self, modules, directions, partitions):
        self.modules = modules
        self.directions = directions
        self.partitions = set(partitions)
        self.connections = {}
        self.enables = {}
        self.summaries = {}

    def wiring(self, name):
        if name not in self.connections:
            self.connections[name] = Connections(self.modules[name], self.modules, self.directions)
        return self.connections[name]

    def scan_enable_nets(self, wiring):
        if wiring.module.name in self.enables:
            return self.enables[wiring.module.name]
        nets = {wiring.port_net("scan_en")}
        pending = list(nets)
        module = wiring.module
        while pending:
            net = pending.pop()
            for index, pin in wiring.loads.get(net, []):
                if kind_of(module.instances[index][0], self.partitions) == "buffer":
                    out = wiring.outputs.get((index, "Y"))
                    if out and out not in nets:
                        nets.add(out)
                        pending.append(out)
        self.enables[wiring.module.name] = nets
        return nets

    def next_element(self, wiring, net, enables):
        """Chain elements reached from a net through buffers, inverters and scan gates."""
        module = wiring.module
        found = []
        seen = {net}
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            for bit in wiring.port_bits.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("end", None, bit, inversions))
            for index, pin in wiring.loads.get(net, []):
                master = module.instances[index][0]
                kind = kind_of(master, self.partitions)
                follow = None
                if kind == "scan_flop" and pin == "SI":
                    found.append(("scan_flop", index, pin, inversions))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", index, pin, inversions))
                elif kind == "partition" and pin.startswith("scan_in["):
                    found.append(("partition", index, pin, inversions))
                elif kind == "buffer" and pin == "A":
                    follow = (wiring.outputs.get((index, "Y")), inversions)
                elif kind == "inverter" and pin == "A":
                    follow = (wiring.outputs.get((index, "Y")), inversions + 1)
                elif kind == "and" and pin in ("A", "B"):
                    other = wiring.inputs.get((index, "B" if pin == "A" else "A"))
                    if other in enables:
                        follow = (wiring.outputs.get((index, "Y")), inversions)
                if follow and follow[0] and follow[0] not in seen:
                    seen.add(follow[0])
                    pending.append(follow)
        return found

    def chain(self, module_name, k):
        """Flops, latches and inversions of chain k of a module, tracing partitions on the way."""
        key = (module_name, k)
        if key in self.summaries:
            return self.summaries[key]
        wiring = self.wiring(module_name)
        module = wiring.module
        enables = self.scan_enable_nets(wiring)
        net = wiring.port_net(f"scan_in[{k}]")
        summary = {"flops": 0, "latches": 0, "inversions": 0, "members": [], "partitions": [], "error": None}
        visited = set()
        last = f"scan_in[{k}]"
        while True:
            found = self.next_element(wiring, net, enables)
            if not found:
                summary["error"] = f"chain {k} is broken after {last}: nothing on the chain follows"
                break
            if len(found) > 1:
                names = [bit if index is None else module.instances[index][1] for _, index, bit, _ in found[:4]]
                summary["error"] = f"chain {k} forks after {last} into {', '.join(names)}"
                break
            kind, index, pin, inversions = found[0]
            summary["inversions"] += inversions
            if kind == "end":
                if pin != f"scan_out[{k}]":
                    summary["error"] = f"chain {k} ends at {pin}"
                break
            if index in visited:
                summary["error"] = f"chain {k} loops back to {module.instances[index][1]}"
                break
            visited.add(index)
            master, name, _ = module.instances[index]
            if kind == "scan_flop":
                summary["flops"] += 1
                summary["members"].append(index)
                output = "QN" if "QN" in self.directions[master] else "Q"
                summary["inversions"] += output == "QN"
                net = wiring.outputs.get((index, output))
            elif kind == "latch":
                summary["latches"] += 1
                summary["members"].append(index)
                net = wiring.outputs.get((index, "Q"))
            else:
                j = int(pin[len("scan_in["):-1])
                inner = self.chain(master, j)
                if inner["error"]:
                    summary["error"] = f"chain {k} passes {name}, whose {inner['error']}"
                    break
                summary["flops"] += inner["flops"]
                summary["latches"] += inner["latches"]
                summary["inversions"] += inner["inversions"]
                summary["partitions"].append((index, j))
                net = wiring.outputs.get((index, f"scan_out[{j}]"))
            last = name
            if net is None:
                summary["error"] = f"chain {k} stops at {name}, whose output is unconnected"
                break
        self.summaries[key] = summary
        return summary

    def check_module(self, module_name):
        """Chains of a module, and its sequential cells that are on none or on several."""
        module = self.modules[module_name]
        summaries = [self.chain(module_name, k) for k in range(CHAINS)]
        problems = [s["error"] for s in summaries if s["error"]]
        count = defaultdict(int)
        for summary in summaries:
            for index in summary["members"]:
                count[index] += 1
        partition_chains = defaultdict(list)
        for summary in summaries:
            for index, j in summary["partitions"]:
                partition_chains[index].append(j)
        off_chain = []
        for index, (master, name, _) in enumerate(module.instances):
            kind = kind_of(master, self.partitions)
            if kind in ("scan_flop", "latch") and count[index] != 1:
                off_chain.append(f"{name} ({master}) on {count[index]} chains")
            elif kind == "flop":
                off_chain.append(f"{name} ({master}) is not a scan flop")
            elif kind == "partition" and sorted(partition_chains[index]) != list(range(CHAINS)):
                problems.append(f"{name} is passed by its chains {sorted(partition_chains[index])}")
        if off_chain:
            problems.append(f"{len(off_chain)} sequential cells of {module_name} are not on exactly one chain, "
                            f"such as {'; '.join(off_chain[:5])}")
        for partition in {module.instances[index][0] for summary in summaries for index, _ in summary["partitions"]}:
            problems += [f"{partition}: {p}" for p in self.check_module(partition)[1]]
        scan_flops = sum(kind_of(m, self.partitions) == "scan_flop" for m, _, _ in module.instances)
        return summaries, problems, scan_flops


# SIMULATION
HARNESS = """\
module scan_shift_tb;
{clocks}
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  logic [7:0] pattern [0:{last}];

{clock_drive}

  {top} dut (
{connections}
  );

  // Data changes 1 ns after the falling edge and scan_out is strobed 1 ns
  // before the rising edge, when a lockup latch at the chain's end is open.
  initial begin
    $readmemh("{patterns}", pattern);
    scan_in = 8'h00;
    for (int cycle = 0; cycle <= {last}; cycle++) begin
      #1;
      scan_in = pattern[cycle];
      #3;
      $display("OUT %0d %02h", cycle, scan_out);
      #6;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def harness(module, patterns, cycles, clocks):
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in clocks or port in ("scan_in", "scan_out"):
            value = port
        elif module.direction[port] == "output":
            value = ""
        elif port in ("scan_en", "test_mode") or port.startswith("rst") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    clock_lines = "\n".join(f"  logic {clock} = 1'b0;" for clock in clocks)
    drive = "\n".join(f"  always #5 {clock} = ~{clock};" for clock in clocks)
    return HARNESS.format(clocks=clock_lines, clock_drive=drive, top=module.name,
                          connections=",\n".join(connections), patterns=patterns, last=cycles - 1)


def run(command, log, limit):
    """Exit status of a command, or None when it runs past its time limit."""
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


def compare(summaries, sent, received):
    """Each chain's output against its input delayed by its length, with its inversions."""
    results = []
    cycles = len(received)
    for k, summary in enumerate(summaries):
        length = summary["flops"]
        invert = summary["inversions"] % 2
        went_in = [(value >> k) & 1 for value in sent]
        came_out = [(value >> k) & 1 for value in received]
        checked = cycles - length
        mismatches = [c for c in range(checked) if came_out[c + length] != went_in[c] ^ invert]
        measured = None
        if mismatches:
            for delay in range(cycles - EXTRA_BITS):
                for polarity in (invert, 1 - invert):
                    if all(came_out[c + delay] == went_in[c] ^ polarity for c in range(cycles - delay)):
                        measured = (delay, polarity)
                        break
                if measured:
                    break
        results.append({"chain": k, "length": length, "checked": checked, "mismatches": mismatches,
                        "measured": measured})
    return results


class Report:
    """Lines printed and kept beside the run."""

    def __init__(self, path):
        self.path = path
        path.write_text("")

    def __call__(self, line):
        print(line, flush=True)
        with open(self.path, "a") as out:
            out.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level")
    parser.add_argument("--netlist", help="netlist of the level (default: its routed one)")
    parser.add_argument("--out", help="build folder (default: build/checks/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    level = args.level
    netlist = Path(args.netlist or ROOT / "build" / level / "route" / "final.v")
    partitions = PARTITIONS.get(level, [])
    partition_netlists = [ROOT / "build" / p / "route" / "final.v" for p in partitions]
    out = Path(args.out or ROOT / "build" / "checks" / "scan_shift" / level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    say = Report(out / "report.txt")
    for path in [netlist] + partition_netlists:
        if not path.exists():
            say(f"FAIL {level}: {path} is missing")
            return 1

    # CHAINS
    start = time.time()
    models = model_files(ROOT / "build" / "checks")
    directions = pin_directions(models)
    modules = read_netlists([netlist] + partition_netlists)
    if level not in modules:
        say(f"FAIL {level}: {netlist} holds no module {level}")
        return 1
    chains = Chains(modules, directions, partitions)
    summaries, problems, scan_flops = chains.check_module(level)
    trace_seconds = time.time() - start

    say(f"{level}: {netlist.relative_to(ROOT) if netlist.is_relative_to(ROOT) else netlist}")
    say(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inversions':>10}  partitions")
    for k, summary in enumerate(summaries):
        names = ", ".join(modules[level].instances[index][1] for index, _ in summary["partitions"])
        say(f"{k:>5} {summary['flops']:>6} {summary['latches']:>7} {summary['inversions']:>10}  {names}")
    say(f"{scan_flops} scan flops in {level} itself, traced in {trace_seconds:.1f} s")
    if problems:
        for problem in problems:
            say(f"chain trace: {problem}")
        say(f"FAIL {level}: the chains are not whole")
        return 1

    # PATTERNS
    longest = max(s["flops"] for s in summaries)
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(args.seed)
    sent = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    patterns = out / "patterns.hex"
    patterns.write_text("".join(f"{value:02x}\n" for value in sent))

    # BUILD
    tb = out / "scan_shift_tb.sv"
    tb.write_text(harness(modules[level], patterns, cycles, SHIFT_CLOCKS.get(level, ["clk"])))
    start = time.time()
    sources = [str(path) for path in models + [netlist] + partition_netlists + [tb]]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
             "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"), "-CFLAGS", "-O1"] + sources
    status = run(build, out / "build.log", BUILD_LIMIT)
    if status != 0:
        reason = f"took over {BUILD_LIMIT} s" if status is None else "did not build"
        say(f"FAIL {level}: the simulation {reason}, see {out / 'build.log'}")
        return 1
    build_seconds = time.time() - start

    # SHIFT
    start = time.time()
    log = out / "shift.log"
    status = run([str(out / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                  f"+verilator+seed+{args.seed}"], log, SHIFT_LIMIT)
    shift_seconds = time.time() - start
    text = log.read_text()
    received = [int(value, 16) for value in re.findall(r"^OUT \d+ ([0-9a-fA-F]+)$", text, re.M)]
    if status != 0 or "SHIFT DONE" not in text or len(received) != cycles:
        say(f"FAIL {level}: the simulation ended early (exit {status}, {len(received)} of {cycles} cycles), see {log}")
        return 1

    failed = False
    for result in compare(summaries, sent, received):
        if result["mismatches"]:
            failed = True
            measured = result["measured"]
            found = (f"the output matches the input {measured[0]} cycles later"
                     f"{', inverted' if measured[1] != summaries[result['chain']]['inversions'] % 2 else ''}"
                     if measured else "no delay matches")
            say(f"chain {result['chain']}: {len(result['mismatches'])} of {result['checked']} bits differ "
                  f"after {result['length']} cycles, first at cycle {result['mismatches'][0]}; {found}")
    say(f"{cycles} shift cycles; trace {trace_seconds:.0f} s, build {build_seconds:.0f} s, "
          f"simulation {shift_seconds:.1f} s")
    if failed:
        say(f"FAIL {level}: scan shift")
        return 1
    say(f"PASS {level}: {CHAINS} chains shift {', '.join(str(s['flops']) for s in summaries)} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
