#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import MODELS, PARTITIONS, ROOT, model_files

RESET_CYCLES = 16   # core cycles with every reset low
CHECK_CYCLES = 64   # core cycles checked after the resets rise
TIME_LIMIT = 1800   # seconds

# Multi-bit outputs that carry control state, checked with the 1-bit outputs
CONTROL_VECTORS = {
    "dispatch_reorder": ["box_valid", "cmd_credit", "res_credit", "dir_state", "dir_refs"],
}


def netlist_files(level, kind):
    """The level's netlist and those of its partitions, or its RTL files."""
    if kind == "rtl":
        design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
        files = [Path(f) for pattern in design["files"] for f in sorted(glob.glob(str(ROOT / pattern)))]
        return files, []
    name = {"synth": Path("synth.v"), "final": Path("route") / "final.v"}
    if kind in name:
        files = [ROOT / "build" / level / name[kind]]
        files += [ROOT / "build" / partition / name[kind] for partition in PARTITIONS.get(level, [])]
        return files, files
    # A netlist of the top given by path runs with its partitions' synthesized netlists.
    files = [Path(kind)] + [ROOT / "build" / partition / "synth.v" for partition in PARTITIONS.get(level, [])]
    return files, files


def read_ports(path, top):
    """Ports of a netlist's module in order, with direction and width."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL {top}: {path} holds no module {top}")
    order = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                                 match.group(2), re.M):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    return [(name, *ports[name]) for name in order]


def harness(level, ports, clocks, resets):
    """A testbench that holds every input idle, resets and checks the control outputs."""
    first_edge = max(period for period in clocks.values()) / 2
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    for reset in resets:
        lines.append(f"  logic {reset} = 1'b0;")
    lines += ["  logic checking = 1'b0;", "  int cycle = 0;", "  int errors = 0;", ""]

    # OUTPUTS
    checked = []
    connections = []
    for name, direction, width in ports:
        if name in clocks or name in resets:
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f"    .{name}({name})")
            if width == 1 or name in CONTROL_VECTORS.get(level, []):
                checked.append(name)
        else:
            value = "'1" if name.endswith("ready") else "'0"
            connections.append(f"    .{name}({value})")

    # DESIGN
    lines += ["", f"  {level} dut (", ",\n".join(connections), "  );", ""]

    # CLOCKS
    # Every clock rises first at the same time, so that the divided clock's
    # edges fall on rising edges of the core clock.
    for clock, period in clocks.items():
        lines += ["  initial begin", f"    #{first_edge:.4f};", "    forever begin",
                  f"      {clock} = ~{clock};", f"      #{period / 2:.4f};", "    end", "  end", ""]
    core = next(iter(clocks))

    # CHECKS
    for index, name in enumerate(checked):
        lines += [f"  bit reported_{index};",
                  f"  always @(negedge {core}) begin",
                  f"    if (checking && !reported_{index} && $isunknown({name})) begin",
                  f"      reported_{index} = 1'b1;",
                  "      errors++;",
                  f"      $error(\"{name} is %b in cycle %0d after reset\", {name}, cycle);",
                  "    end",
                  "  end", ""]

    # SEQUENCE
    lines += ["  initial begin",
              f"    repeat ({RESET_CYCLES}) @(posedge {core});",
              f"    @(negedge {core});"]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += ["    checking = 1'b1;",
              f"    repeat ({CHECK_CYCLES}) begin",
              f"      @(posedge {core});",
              "      cycle++;",
              "    end",
              f"    @(negedge {core});",
              f"    $display(\"checked {len(checked)} outputs over {CHECK_CYCLES} cycles: %0d unknown\", errors);",
              "    if (errors == 0)",
              "      $display(\"FOUR-STATE PASS\");",
              "    else",
              "      $display(\"FOUR-STATE FAIL\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines), checked


def main():
    parser = argparse.ArgumentParser(description="Reset a level from all-X state and check its control outputs.")
    parser.add_argument("level")
    parser.add_argument("--netlist", default="synth",
                        help="rtl, synth, final, or the path of a netlist of the level (default: synth)")
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM"),
                        help="the four-state simulator's command line (default: $FOUR_STATE_SIM)")
    parser.add_argument("--out", help="build folder (default: build/checks/four_state/LEVEL_NETLIST)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = args.level
    if not args.simulator:
        sys.exit(f"FAIL {level}: no simulator command (--simulator or FOUR_STATE_SIM)")
    label = args.netlist if args.netlist in ("rtl", "synth", "final") else Path(args.netlist).stem
    out = Path(args.out or ROOT / "build" / "checks" / "four_state" / f"{level}_{label}")
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]

    sources, netlists = netlist_files(level, args.netlist)
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        print(f"FAIL {level} {label}: missing {', '.join(missing)}")
        return 1
    port_source = netlists[0] if netlists else ROOT / "build" / level / "synth.v"
    if not port_source.exists():
        print(f"FAIL {level} {label}: the port list is read from {port_source}, which is missing")
        return 1
    ports = read_ports(port_source, level)

    # FILES
    text, checked = harness(level, ports, clocks, resets)
    tb = out / "four_state_tb.sv"
    tb.write_text(text)
    # The RTL instantiates the kit's tie cells, whose models stand beside the testbench's.
    rtl_models = sorted(MODELS.glob("*.v")) + sorted((ROOT / "tests" / "models").glob("*.v"))
    models = model_files(ROOT / "build" / "checks") if netlists else rtl_models
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in models + sources + [tb]))

    # SIMULATION
    start = time.time()
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "four_state_tb", "--seed", str(args.seed)]
    log = out / "four_state.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    report = log.read_text()
    unknown = re.findall(r"(\S+) is (\S+) in cycle (\d+) after reset", report)
    for name, value, cycle in unknown:
        print(f"{name} is {value} in cycle {cycle} after reset")
    summary = re.search(r"^checked .*$", report, re.M)
    passed = status == 0 and "FOUR-STATE PASS" in report and not unknown
    where = f"{level} {label}"
    if summary:
        print(f"{where}: {summary.group(0)}, {seconds:.1f} s")
    if passed:
        print(f"PASS {where}: {len(checked)} control outputs known after reset")
        return 0
    if not summary:
        ended = f"ran past {TIME_LIMIT} s" if status is None else f"ended without a verdict (exit {status})"
        print(f"FAIL {where}: the simulation {ended}, see {log}")
        print("\n".join(report.splitlines()[-15:]))
    else:
        print(f"FAIL {where}: exit {status}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
