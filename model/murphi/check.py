import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIME_LIMIT = 300

# name: (model, constants changed, deadlock detection, expected error or None)
CHECKS = {
    "reorder": ("reorder.m", {}, "stuttering", None),
    "reorder_short_skid": ("reorder.m", {"SKID": "3", "CHECK_PROGRESS": "false"}, "stuttering",
                           "skid buffer overflow"),
    "box_queue": ("box_queue.m", {}, "off", None),
    "directory": ("directory.m", {}, "stuttering", None),
    "directory_any_software": ("directory.m", {"LEVELS": "1", "PROTOCOL": "false", "ANY_CLOSE_WRITES": "true",
                                              "CHECK_PROGRESS": "false"},
                               "off", None),
    "directory_as_written": ("directory.m", {"HELD_REQUEST_CLOSES": "false", "CLEAR_AFTER_LAST_BEAT": "false"},
                             "stuttering", "a box accepted after a tile's first beat bound to the old tile"),
    "directory_clear_on_state": ("directory.m", {"CLEAR_AFTER_LAST_BEAT": "false"}, "stuttering", "deadlock"),
    "directory_waiting_software": ("directory.m", {"SET_ASIDE": "false"}, "stuttering", "deadlock"),
    "directory_no_close": ("directory.m", {"PROTOCOL": "false"}, "stuttering", "deadlock"),
    "directory_old_rule": ("directory.m", {"OLD_RULE": "true", "LEVELS": "1"}, "stuttering", "deadlock"),
    "dispatch_pipeline": ("dispatch_pipeline.m", {}, "stuttering", None),
    "dispatch_pipeline_any_software": ("dispatch_pipeline.m", {"PROTOCOL": "false", "CHECK_PROGRESS": "false"},
                                       "stuttering", None),
    "dispatch_pipeline_no_bind_priority": ("dispatch_pipeline.m",
                                           {"PROTOCOL": "false", "BIND_BLOCKS_GRANT": "false",
                                            "CHECK_PROGRESS": "false"},
                                           "stuttering", "a fill overwrites a tile that a bound box still needs"),
    "dispatch_pipeline_early_sample": ("dispatch_pipeline.m", {"SAMPLE_DELAY": "2"}, "stuttering",
                                       "a fill sent by the close-bit protocol waits for references"),
}


def fail(message):
    print("model: " + message, file=sys.stderr)
    sys.exit(1)


def with_constants(text, changes):
    for name, value in changes.items():
        pattern = re.compile(r"^(\s*%s:\s*)[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(r"\g<1>%s;" % value, text, count=1)
        if count != 1:
            fail("constant %s not found" % name)
    return text


def found_error(log):
    lines = log.splitlines()
    for i, line in enumerate(lines):
        if "error trace for the error" in line:
            for follow in lines[i + 1:]:
                if follow.strip():
                    return follow.strip()
        match = re.search(r'liveness property "(.*)" violated', line)
        if match:
            return "liveness: " + match.group(1)
    return None


def trace_summary(log):
    return [line.strip() for line in log.splitlines()
            if line.startswith("Startstate") or line.startswith("Rule")]


def run(name, build, threads):
    source, changes, deadlock, expected = CHECKS[name]
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    model = folder / (name + ".m")
    model.write_text(with_constants((HERE / source).read_text(), changes))

    generated = folder / (name + ".c")
    binary = folder / name
    # One thread gives the shortest counterexample and the same one on every run.
    if expected is not None:
        threads = 1
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", deadlock,
                    "--colour", "off", "--output", str(generated), str(model)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-pthread", "-o", str(binary), str(generated)],
                   check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return name, False, "timed out after %d s" % TIME_LIMIT
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (folder / (name + ".log")).write_text(log)

    explored = re.search(r"(\d+) states, (\d+) rules fired", log)
    if not explored or "Status:" not in log:
        return name, False, "no verdict in the log (exit %d)" % result.returncode
    states = int(explored.group(1))
    error = found_error(log)
    if error:
        (folder / (name + ".trace")).write_text("\n".join([error] + trace_summary(log)) + "\n")

    if expected is None:
        ok = error is None and "No error found" in log
        verdict = "no error" if ok else "found: " + (error or "unknown error")
    else:
        ok = error is not None and expected in error
        verdict = "found: " + (error or "nothing")
    return name, ok, "%s, %d states, %.0f s" % (verdict, states, seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build/model/murphi"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("MODEL_THREADS", "4")))
    parser.add_argument("checks", nargs="*", default=list(CHECKS))
    args = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            fail("%s is not installed (apt-get install rumur)" % tool)
    unknown = [name for name in args.checks if name not in CHECKS]
    if unknown:
        fail("unknown checks: " + " ".join(unknown))

    failures = 0
    for name in args.checks:
        name, ok, text = run(name, args.build, args.threads)
        expected = CHECKS[name][3]
        wanted = "expects no error" if expected is None else "expects: " + expected
        print("%-36s %s  (%s; %s)" % (name, "PASS" if ok else "FAIL", text, wanted), flush=True)
        failures += not ok
    print("%d passed, %d failed" % (len(args.checks) - failures, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
