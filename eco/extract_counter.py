#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MODEL_FOLDER = PLATFORM / "verilog" / "stdcell"
MODEL_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v"]

COUNTERS = {
    "illegal": {"prefix": "u_core_registers.u_illegal_count", "step": "u_stream.illegal_event"},
    "fill_error": {"prefix": "u_core_registers.u_fill_error_count", "step": "u_fill.error_event"},
}
RESET_DRIVER = "u_core_reset.stage2_n"   # last stage of the core reset synchronizer
PARTITIONS = {"level_slice", "dispatch_reorder"}
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
COUNT_BITS = 32


class ExtractError(Exception):
    pass


# CELL MODELS
def read_models():
    """Pins of every kit cell by direction, and whether it stores state."""
    models = {}
    for name in MODEL_FILES:
        path = MODEL_FOLDER / name
        if not path.exists():
            raise ExtractError(f"cell models missing: {path}")
        text = path.read_text()
        for cell, header, body in re.findall(r"^\s*module\s+(\S+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule",
                                             text, re.M | re.S):
            order = [pin.strip() for pin in header.split(",") if pin.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            sequential = re.search(r"\baltos_(dff|latch)\w*\s*\(", body) is not None
            models[cell] = {"order": order, "directions": directions, "sequential": sequential}
    return models


def model_name(master):
    """Threshold-voltage variants share the RVT cell's function."""
    match = re.fullmatch(r"(.+_ASAP7_75t_)(R|L|SL)", master)
    return match.group(1) + "R" if match else master


# NETLIST
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)


class Netlist:
    """The top module of a flat netlist: ports, cells, their connections and the drivers of each bit."""

    def __init__(self, path, top):
        self.path = path
        self.ranges = {}        # name -> (msb, lsb)
        self.ports = {}         # bit -> direction
        self.cells = {}         # instance -> (master, {pin: [bits]})
        self.aliases = {}       # bit -> bit, from assign statements
        text = Path(path).read_text()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not match:
            raise ExtractError(f"{path} holds no module {top}")
        self.tokens = [(m.lastgroup, m.group(m.lastgroup)) for m in TOKEN.finditer(match.group(1))
                       if m.lastgroup != "comment"]
        self.position = 0
        self.parse()

    # Tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise ExtractError(f"{self.path}: unexpected end of the module")
        if expected is not None and value != expected:
            raise ExtractError(f"{self.path}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return kind, value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # Statements
    def parse(self):
        # Port list of the header
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
        self.take(";")
        while self.peek()[0] is not None:
            kind, value = self.peek()
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise ExtractError(f"{self.path}: unparsed statement at '{value}'")

    def declaration(self):
        word = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            kind, name = self.take()
            name = name[1:] if kind == "escaped" else name
            if span:
                self.ranges[name] = span
            if word != "wire":
                for bit in self.expand(name, span):
                    self.ports[bit] = word
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ExtractError(f"{self.path}: unparsed declaration of {name}")

    @staticmethod
    def expand(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        """The bits of a connection, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ExtractError(f"{self.path}: unparsed concatenation near '{separator}'")
        if kind == "number":
            return self.constant(value)
        if kind not in ("name", "escaped"):
            raise ExtractError(f"{self.path}: unparsed connection '{value}'")
        name = value[1:] if kind == "escaped" else value
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                return self.expand(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.expand(name, self.ranges.get(name))

    @staticmethod
    def constant(text):
        if "'" not in text:
            raise ExtractError(f"unsized constant {text} in a connection")
        size, value = text.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].replace("_", "").lower()
        if any(d in "xz?" for d in digits):
            raise ExtractError(f"constant {text} has unknown bits")
        width = int(size) if size else 32
        bits = format(int(digits, base), f"0{width}b")[-width:]
        return [f"1'b{b}" for b in bits]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise ExtractError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        kind, master = self.take()
        if self.peek()[1] == "#":
            raise ExtractError(f"{self.path}: parameters on instance of {master}")
        kind, name = self.take()
        name = name[1:] if kind == "escaped" else name
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)


def is_constant(bit):
    return bit in ("1'b0", "1'b1")


class Extractor:
    def __init__(self, netlist, models, counter):
        self.netlist = netlist
        self.models = models
        self.counter = COUNTERS[counter]
        self.name = counter
        self.drivers = {}         # bit -> (instance, pin)
        self.foreign_pins = {}    # bit -> pin of a partition or of a cell without a model
        self.index_drivers()

        self.kept = {}            # instance -> "count", "gate", "spare" or "logic"
        self.count_flops = {}     # bit index -> instance
        self.gate = None
        self.boundary = {}        # bit -> (role, instance, pin)
        self.clock_bits = set()   # bits that join the clk input
        self.cut_inputs = {}      # (instance, "SI") -> port name
        self.errors = []

    # Drivers
    def model(self, master):
        return self.models.get(model_name(master))

    def index_drivers(self):
        for instance, (master, pins) in self.netlist.cells.items():
            model = self.model(master)
            if model is None:
                kind = "partition" if master in PARTITIONS else "cell without a model"
                for pin, bits in pins.items():
                    for bit in bits:
                        self.foreign_pins.setdefault(bit, f"{instance}.{pin}, a {kind} ({master})")
                continue
            for pin, bits in pins.items():
                direction = model["directions"].get(pin)
                if direction is None:
                    raise ExtractError(f"cell {instance} ({master}) has pin {pin}, which its model lacks")
                if direction == "output":
                    for bit in bits:
                        if bit in self.drivers:
                            raise ExtractError(f"net {bit} has two drivers, {self.drivers[bit][0]} and {instance}")
                        self.drivers[bit] = (instance, pin)

    def resolve(self, bit):
        seen = set()
        while bit in self.netlist.aliases and bit not in seen:
            seen.add(bit)
            bit = self.netlist.aliases[bit]
        return bit

    def driver(self, bit):
        bit = self.resolve(bit)
        if bit in self.drivers:
            return self.drivers[bit]
        if self.netlist.ports.get(bit) == "input":
            return ("port", bit)
        return None

    def pin_bit(self, instance, pin):
        master, pins = self.netlist.cells[instance]
        bits = pins.get(pin)
        if not bits:
            raise ExtractError(f"pin {pin} of {instance} is unconnected")
        if len(bits) != 1:
            raise ExtractError(f"pin {pin} of {instance} has {len(bits)} bits")
        return bits[0]

    def inputs(self, instance):
        master, pins = self.netlist.cells[instance]
        directions = self.model(master)["directions"]
        return [pin for pin in pins if directions.get(pin) == "input"]

    # Seeds
    def find_counter(self):
        prefix = self.counter["prefix"]
        pattern = re.compile(re.escape(prefix) + r"\.count\[(\d+)\]\$_\w+_")
        for instance, (master, pins) in self.netlist.cells.items():
            match = pattern.fullmatch(instance)
            if match:
                index = int(match.group(1))
                if index in self.count_flops:
                    raise ExtractError(f"two flops for count[{index}]: {self.count_flops[index]} and {instance}")
                if not master.startswith("SDFH"):
                    raise ExtractError(f"count flop {instance} is a {master}, not a scan flop")
                self.count_flops[index] = instance
        if sorted(self.count_flops) != list(range(COUNT_BITS)):
            missing = sorted(set(range(COUNT_BITS)) - set(self.count_flops))
            raise ExtractError(f"{prefix}: count flops missing for bits {missing}")
        gate = f"{prefix}.u_gate.u_icg"
        if gate not in self.netlist.cells:
            raise ExtractError(f"clock gate {gate} not found")
        if not self.netlist.cells[gate][0].startswith("ICG"):
            raise ExtractError(f"{gate} is a {self.netlist.cells[gate][0]}, not a clock gate")
        self.gate = gate

    # Traversal
    def extract(self):
        self.find_counter()
        pending = deque()
        for index in range(COUNT_BITS):
            instance = self.count_flops[index]
            self.kept[instance] = "count"
            pending.append(instance)
        self.kept[self.gate] = "gate"
        pending.append(self.gate)

        while pending:
            instance = pending.popleft()
            role = self.kept[instance]
            for pin in self.inputs(instance):
                if role in ("count", "spare") and pin == "SI":
                    self.cut_inputs[(instance, pin)] = None
                    continue
                if role in ("count", "spare", "gate") and pin == "CLK":
                    self.clock_pin(instance)
                    continue
                master, pins = self.netlist.cells[instance]
                for bit in pins[pin]:
                    found = self.data_bit(bit, f"{instance}.{pin}")
                    if found:
                        pending.append(found)
        roles = {role for role, _, _ in self.boundary.values()}
        for wanted in ("step", "reset", "scan_en"):
            if wanted not in roles:
                self.errors.append(f"no {wanted} input reached from the counter's pins")
        if self.errors:
            raise ExtractError("\n".join(self.errors))

    def data_bit(self, bit, sink):
        """Classify the driver of a data bit; returns a newly kept instance to visit."""
        if is_constant(bit):
            return None
        driver = self.driver(bit)
        if driver is None:
            where = self.foreign_pins.get(self.resolve(bit))
            if where:
                self.errors.append(f"net {bit} at {sink} comes from {where}")
            else:
                self.errors.append(f"net {bit} at {sink} has no driver")
            return None
        instance, pin = driver
        if instance == "port":
            if pin == SCAN_ENABLE_PORT:
                self.boundary[self.resolve(bit)] = ("scan_en", "port", pin)
            else:
                self.errors.append(f"net {bit} at {sink} comes from port {pin}")
            return None
        if instance in self.kept:
            if self.kept[instance] in ("count", "spare", "logic"):
                return None
            self.errors.append(f"net {bit} at {sink} comes from {instance}.{pin}")
            return None
        master = self.netlist.cells[instance][0]
        if self.model(master)["sequential"]:
            if instance.startswith(self.counter["step"]):
                self.boundary[self.resolve(bit)] = ("step", instance, pin)
            elif instance.startswith(RESET_DRIVER):
                self.boundary[self.resolve(bit)] = ("reset", instance, pin)
            elif re.match(r"(.*\.)?spare_", instance) and master.startswith("SDFH"):
                self.kept[instance] = "spare"
                return instance
            else:
                self.errors.append(f"net {bit} at {sink} comes from {instance}.{pin} ({master}), "
                                   "which is neither a spare flop nor a known input")
            return None
        self.kept[instance] = "logic"
        return instance

    def clock_pin(self, instance):
        """A clock pin joins clk through the clock tree, or the gate's output through its buffers."""
        bit = self.pin_bit(instance, "CLK")
        chain = []
        inverted = False
        current = bit
        while True:
            driver = self.driver(current)
            if driver is None:
                self.errors.append(f"clock pin of {instance} ({bit}) has no driver")
                return
            source, pin = driver
            if source == "port":
                if pin != CLOCK_PORT or inverted:
                    self.errors.append(f"clock pin of {instance} comes from port {pin}"
                                       f"{' through an odd number of inverters' if inverted else ''}")
                    return
                self.clock_bits.add(self.resolve(bit))
                return
            if source == self.gate and pin == "GCLK":
                if instance == self.gate or inverted:
                    self.errors.append(f"clock pin of {instance} reaches the gate's own output")
                    return
                for cell in chain:
                    self.kept.setdefault(cell, "clock")
                return
            master = self.netlist.cells[source][0]
            cell_inputs = self.inputs(source)
            kind = model_name(master)
            if self.model(master)["sequential"] or len(cell_inputs) != 1 or not re.match(r"(BUF|HB|INV|CKINV)", kind):
                self.errors.append(f"clock pin of {instance} reaches {source}.{pin} ({master}), "
                                   "which is neither the clock tree nor the counter's gate")
                return
            if kind.startswith(("INV", "CKINV")):
                inverted = not inverted
            chain.append(source)
            current = self.pin_bit(source, cell_inputs[0])

    # Output
    def write(self, out, module):
        out.mkdir(parents=True, exist_ok=True)
        names = NetNames()
        ports = {}
        port_order = ["clk"]
        for bit in sorted(self.clock_bits):
            ports[bit] = "clk"
        counts = {}
        boundary_ports = []
        for bit in sorted(self.boundary):
            role, instance, pin = self.boundary[bit]
            if role == "scan_en":
                name = "scan_en"
            else:
                polarity = "qn" if pin == "QN" else "q"
                base = f"{role}_{polarity}"
                counts[base] = counts.get(base, 0) + 1
                name = base if counts[base] == 1 else f"{base}_{counts[base]}"
            ports[bit] = name
            if name not in port_order:
                port_order.append(name)
                boundary_ports.append((name, role, instance, pin, bit))
        scan_ports = []
        spare_index = 0
        for instance in self.ordered_flops():
            if self.kept[instance] == "count":
                index = self.count_index(instance)
                name = f"scan_in_count_{index}"
            else:
                name = f"scan_in_spare_{spare_index}"
                spare_index += 1
            self.cut_inputs[(instance, "SI")] = name
            scan_ports.append((name, instance))
            port_order.append(name)
        port_order.append("count_qn")

        lines = ["// Logic of one event counter cut from the top netlist; names are the netlist's own.",
                 f"module {module} ("]
        lines.append(",\n".join(f"  {name}" for name in port_order))
        lines.append(");")
        lines.append("  input clk;")
        for name, role, instance, pin, bit in boundary_ports:
            lines.append(f"  input {name};   // {bit}, from {instance}.{pin}")
        for name, instance in scan_ports:
            lines.append(f"  input {name};")
        lines.append(f"  output [{COUNT_BITS - 1}:0] count_qn;")
        lines.append("")

        internal = set()
        body = []
        for instance in sorted(self.kept):
            master, pins = self.netlist.cells[instance]
            connections = []
            for pin, bits in pins.items():
                if (instance, pin) in self.cut_inputs:
                    connections.append(f".{pin}({self.cut_inputs[(instance, pin)]})")
                    continue
                if not bits:
                    connections.append(f".{pin}()")
                    continue
                bit = self.resolve(bits[0])
                if is_constant(bit):
                    text = bit
                elif bit in ports:
                    text = ports[bit]
                else:
                    text = names.get(bit)
                    internal.add(bit)
                connections.append(f".{pin}({text})")
            body.append(f"  {master} {escape(instance)} ({', '.join(connections)});")
        for bit in sorted(internal):
            lines.append(f"  wire {names.get(bit)};")
        lines.append("")
        lines += body
        lines.append("")
        for index in range(COUNT_BITS):
            flop = self.count_flops[index]
            bit = self.resolve(self.pin_bit(flop, "QN"))
            lines.append(f"  assign count_qn[{index}] = {ports.get(bit) or names.get(bit)};")
        lines.append("endmodule")
        (out / "counter_logic.v").write_text("\n".join(lines) + "\n")

        # Wrapper with the RTL form's ports
        wrapper = ["// The counter's logic with the ports of the RTL form of the saturation testbench.",
                   "module saturation_dut (",
                   "  input  logic        clk,",
                   "  input  logic        rst_n,",
                   "  input  logic        scan_en,",
                   "  input  logic        step,",
                   "  input  logic        load,",
                   "  input  logic [31:0] load_value,",
                   "  output logic [31:0] count",
                   ");",
                   "",
                   f"  wire [{COUNT_BITS - 1}:0] count_qn;",
                   "",
                   "  // The scan flops store the count and show its complement on QN.",
                   f"  {module} u_logic ("]
        connections = ["    .clk(clk)"]
        for name, role, instance, pin, bit in boundary_ports:
            source = {"step": "step", "reset": "rst_n", "scan_en": "scan_en"}[role]
            value = f"~{source}" if pin == "QN" else source
            connections.append(f"    .{name}({value})")
        for name, instance in scan_ports:
            if self.kept[instance] == "count":
                connections.append(f"    .{name}(load_value[{self.count_index(instance)}])")
            else:
                connections.append(f"    .{name}(1'b0)")
        connections.append("    .count_qn(count_qn)")
        wrapper.append(",\n".join(connections))
        wrapper += ["  );", "", "  assign count = ~count_qn;", "", "endmodule"]
        (out / "counter_dut.v").write_text("\n".join(wrapper) + "\n")

        # Threshold-voltage variants
        aliases = ["// Threshold-voltage variants with the function of the kit's RVT models."]
        for master in sorted({self.netlist.cells[instance][0] for instance in self.kept}):
            target = model_name(master)
            if target == master:
                continue
            model = self.models[target]
            aliases.append(f"module {master} ({', '.join(model['order'])});")
            for pin in model["order"]:
                aliases.append(f"  {model['directions'][pin]} {pin};")
            pins = ", ".join(f".{pin}({pin})" for pin in model["order"])
            aliases += [f"  {target} u_cell ({pins});", "endmodule", ""]
        (out / "cell_variants.v").write_text("\n".join(aliases) + "\n")
        return boundary_ports, scan_ports

    def count_index(self, instance):
        return next(index for index, flop in self.count_flops.items() if flop == instance)

    def ordered_flops(self):
        flops = [self.count_flops[index] for index in range(COUNT_BITS)]
        return flops + sorted(instance for instance, role in self.kept.items() if role == "spare")

    def summary(self):
        kinds = {}
        for role in self.kept.values():
            kinds[role] = kinds.get(role, 0) + 1
        return kinds


class NetNames:
    """Legal and distinct names for the netlist's bits."""

    def __init__(self):
        self.names = {}
        self.used = set()

    def get(self, bit):
        if bit not in self.names:
            name = escape(bit)
            copy = 1
            while name in self.used:
                name = escape(f"{bit}_{copy}")
                copy += 1
            self.names[bit] = name
            self.used.add(name)
        return self.names[bit]


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Write one event counter's logic from the top netlist.")
    parser.add_argument("--netlist", required=True, help="flat netlist of the top")
    parser.add_argument("--counter", required=True, choices=sorted(COUNTERS))
    parser.add_argument("--out", required=True, help="folder for the module, its wrapper and the file list")
    parser.add_argument("--bench", required=True, help="the saturation testbench, listed last")
    parser.add_argument("--top", default="crop_engine")
    args = parser.parse_args()

    label = f"{args.counter} counter of {args.netlist}"
    try:
        if not Path(args.netlist).exists():
            raise ExtractError(f"netlist missing: {args.netlist}")
        if not Path(args.bench).exists():
            raise ExtractError(f"testbench missing: {args.bench}")
        models = read_models()
        netlist = Netlist(args.netlist, args.top)
        extractor = Extractor(netlist, models, args.counter)
        extractor.extract()
        out = Path(args.out)
        boundary_ports, scan_ports = extractor.write(out, f"{args.counter}_count_logic")
    except ExtractError as error:
        print(f"FAIL {label}:\n{error}")
        return 1

    files = [MODEL_FOLDER / name for name in MODEL_FILES]
    files += [out / "cell_variants.v", out / "counter_logic.v", out / "counter_dut.v", Path(args.bench)]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    kinds = extractor.summary()
    spares = [instance for instance, role in extractor.kept.items() if role == "spare"]
    print(f"{label}: {kinds.get('count', 0)} count flops, {kinds.get('gate', 0)} gate, "
          f"{kinds.get('logic', 0)} logic cells, {kinds.get('clock', 0)} gated-clock buffers, "
          f"{len(spares)} spare flops{' (' + ', '.join(sorted(spares)) + ')' if spares else ''}")
    for name, role, instance, pin, bit in boundary_ports:
        print(f"  input {name}: {bit} from {instance}.{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
