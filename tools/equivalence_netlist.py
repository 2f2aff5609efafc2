import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\s+|.",
                   re.S)
DECLARATIONS = ("wire", "input", "output", "inout", "supply0", "supply1", "tri", "assign")


def fail(message):
    sys.exit(f"equivalence_netlist: {message}")


def statements(text):
    """Splits a netlist into statements, keeping escaped names whole."""
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        current.append(token)
        if token == ";" or token == "endmodule":
            yield "".join(current)
            current = []
    if current:
        yield "".join(current)


def words(statement):
    return [token for token in TOKEN.findall(statement) if not token.isspace() and not token.startswith("/")]


class Module:
    """The top module of a netlist: its statements, bus ranges and box instances."""

    def __init__(self, path, top):
        with open(path) as source:
            self.statements = list(statements(source.read()))
        self.ranges = {}
        self.ports = set()
        self.instances = {}
        in_top = False
        for index, statement in enumerate(self.statements):
            tokens = words(statement)
            if not tokens:
                continue
            if tokens[0] == "module":
                in_top = tokens[1] == top
                if in_top:
                    self.header = index
                    self.ports = {token for token in tokens[2:] if token not in "(),;"}
            elif tokens[0] == "endmodule":
                in_top = False
            elif in_top and tokens[0] in DECLARATIONS:
                if tokens[0] != "assign" and tokens[1] == "[":
                    self.ranges[tokens[-2]] = (int(tokens[2]), int(tokens[4]))
            elif in_top:
                self.instances[tokens[1]] = (tokens[0], index)
        if not hasattr(self, "header"):
            fail(f"{path} has no module {top}")

    def connection(self, instance, pin):
        """The text of a pin's connection and its span in the instance's statement."""
        index = self.instances[instance][1]
        statement = self.statements[index]
        start = re.search(r"\.(" + re.escape(pin) + r")\s*\(", statement)
        if not start:
            return None
        depth = 1
        position = start.end()
        while depth:
            character = statement[position]
            if character == "\\":
                position = statement.index(" ", position)
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        return statement[start.end():position - 1], (start.end(), position - 1)

    def bits(self, expression):
        """The bits of a connection, most significant first."""
        tokens = words(expression)
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        bits = []
        name = ""
        for token in tokens + [","]:
            if token == ",":
                bits.extend(self.expand(name))
                name = ""
            else:
                name += token
        return bits

    def expand(self, name):
        match = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", name)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def restore_sources(netlist, reference, restored):
    """Rebuilds each named box input pin of the netlist from its sources in the reference netlist."""
    boxes = {cell for cell, _ in restored}
    drivers = {}
    for instance, (cell, _) in reference.instances.items():
        if cell not in boxes or instance not in netlist.instances:
            continue
        for pin in re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", reference.statements[reference.instances[instance][1]]):
            if (cell, pin) in restored:
                continue
            found = reference.connection(instance, pin)
            for offset, bit in enumerate(reversed(reference.bits(found[0]))):
                drivers.setdefault(bit, []).append((instance, pin, offset))

    count = 0
    edits = {}
    for instance, (cell, _) in reference.instances.items():
        for restored_cell, pin in restored:
            if cell != restored_cell:
                continue
            if instance not in netlist.instances:
                fail(f"{instance} is missing from the netlist")
            found = reference.connection(instance, pin)
            if found is None:
                fail(f"{instance}/{pin} is open in the reference netlist")
            sources = []
            for bit in reference.bits(found[0]):
                port = re.sub(r"\[\d+\]$", "", bit)
                if port in reference.ports and port in netlist.ports:
                    sources.append(bit)
                    continue
                candidates = drivers.get(bit, [])
                if len(candidates) != 1:
                    fail(f"{instance}/{pin} bit {bit} meets {len(candidates)} other box pins")
                source_instance, source_pin, offset = candidates[0]
                found = netlist.connection(source_instance, source_pin)
                if found is None:
                    fail(f"{source_instance}/{source_pin} is open in the netlist")
                source_bits = netlist.bits(found[0])
                sources.append(source_bits[len(source_bits) - 1 - offset])
            found = netlist.connection(instance, pin)
            if found is None:
                fail(f"{instance}/{pin} is missing from the netlist")
            edits.setdefault(netlist.instances[instance][1], []).append((found[1], "{" + ", ".join(sources) + "}"))
            count += 1
    for index, spans in edits.items():
        statement = netlist.statements[index]
        for (start, end), text in sorted(spans, reverse=True):
            statement = statement[:start] + text + statement[end:]
        netlist.statements[index] = statement
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--restore-pin", action="append", default=[], metavar="CELL/PIN")
    parser.add_argument("--reference", metavar="NETLIST")
    parser.add_argument("--rename", action="append", default=[], metavar="CELL=NAME",
                        help="gives a cell the name of the reference's register that it stands for")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = Module(args.input, args.top)

    # BOX PINS FROM THE REFERENCE NETLIST
    restored_pins = 0
    if args.restore_pin:
        if not args.reference:
            fail("--restore-pin needs --reference")
        restored = [tuple(pin.split("/", 1)) for pin in args.restore_pin]
        restored_pins = restore_sources(netlist, Module(args.reference, args.top), restored)

    # PORTS THAT GO
    removed = set(args.remove_port)
    missing = removed - netlist.ports
    if missing:
        fail(f"{args.top} has no port {' '.join(sorted(missing))}")
    header = netlist.statements[netlist.header]
    kept = [token for token in words(header)[2:] if token not in "(),;" and token not in removed]
    netlist.statements[netlist.header] = header[:header.index("module")] + f"module {args.top} (" + \
        ",\n    ".join(kept) + ");"

    # REGISTER NAMES
    # A spare flop that a change order made into a register takes the name of
    # the register that it stands for, so that the checker can pair them.
    for item in args.rename:
        cell, _, name = item.partition("=")
        if cell not in netlist.instances or not name:
            fail(f"--rename {item}: no cell {cell}")
        index = netlist.instances[cell][1]
        statement = netlist.statements[index]
        start = statement.index(cell)
        netlist.statements[index] = statement[:start] + "\\" + name + " " + statement[start + len(cell):]
        print(f"equivalence_netlist: {cell} named {name}")

    # COPY WITHOUT PHYSICAL CELLS
    # A removed output stays as a wire, so that the cells that drove it keep their net.
    dropped = {}
    kept_statements = []
    in_top = False
    for statement in netlist.statements:
        tokens = words(statement)
        if tokens and tokens[0] == "module":
            in_top = tokens[1] == args.top
        elif tokens and tokens[0] == "endmodule":
            in_top = False
        elif in_top and tokens and tokens[0] in ("input", "output", "inout") and tokens[-2] in removed:
            if tokens[0] != "output":
                fail(f"{tokens[-2]} is not an output")
            statement = statement.replace(tokens[0], "wire", 1)
        elif in_top and tokens and tokens[0] not in DECLARATIONS and \
                any(fnmatch.fnmatchcase(tokens[0], pattern) for pattern in args.drop_cell):
            dropped[tokens[0]] = dropped.get(tokens[0], 0) + 1
            continue
        kept_statements.append(statement)

    with open(args.output, "w") as target:
        target.write("".join(kept_statements))
    for cell, count in sorted(dropped.items()):
        print(f"equivalence_netlist: {count} {cell} dropped")
    print(f"equivalence_netlist: {sum(dropped.values())} physical cells dropped, {len(removed)} ports made wires, "
          f"{restored_pins} box pins restored")


if __name__ == "__main__":
    main()
