#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def verilog_cells(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match[1] not in VERILOG_WORDS:
            yield match[1]


def def_cells(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M):
        yield match[1]


def count(path):
    text = read_text(path)
    stem = path.name.removesuffix(".gz")
    cells = def_cells(text) if stem.endswith(".def") else verilog_cells(text)
    flavours = Counter()
    other = 0
    for cell in cells:
        if PHYSICAL_ONLY.match(cell):
            continue
        match = CELL_NAME.search(cell)
        if match:
            flavours[FLAVOURS[match[1]]] += 1
        else:
            other += 1
    return flavours, other


def main():
    parser = argparse.ArgumentParser(description="Share of cells by threshold flavour in an ASAP7 netlist or DEF.")
    parser.add_argument("design", type=Path, help="a synthesized netlist (.v) or a placed or routed DEF (.def), optionally gzipped")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent (default 32)")
    arguments = parser.parse_args()

    try:
        flavours, other = count(arguments.design)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"vt_share: cannot read {arguments.design}: {error}", file=sys.stderr)
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: no ASAP7 cells found in {arguments.design}", file=sys.stderr)
        return 2

    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:5} {flavours[name]:8} {100.0 * flavours[name] / total:6.1f}%")
    print(f"cells {total:8}  (taps, fillers and decaps left out; {other} macros and blocks not counted)")

    share = 100.0 * flavours["SLVT"] / total
    if share > arguments.limit:
        print(f"FAIL: SLVT share {share:.1f}% is above {arguments.limit:g}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% is within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
