#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


def say(text):
    print(f"[fourstate] {text}", flush=True)


def run(command, log_path):
    say("run: " + " ".join(command[:6]) + (" ..." if len(command) > 6 else ""))
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    say(f"  exit {result.returncode} after {time.time() - start:.1f} s, log {os.path.relpath(log_path, ROOT)}")
    with open(log_path) as log:
        return result.returncode, log.read()


def module_outputs(files, top):
    for path in files:
        text = open(os.path.join(ROOT, path)).read()
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S | re.M)
        if match:
            body = re.sub(r"//[^\n]*", "", match.group(1))
            names = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", body)
            if not names:
                raise CheckError(f"no output port found in {top} in {path}")
            return names
    raise CheckError(f"module {top} is in none of the design's files")


def bench_classes(bench):
    text = open(bench).read()
    control = re.findall(r'check_control\("(\w+)"', text)
    data = re.findall(r'check_data\("(\w+)"', text)
    return control, data


def drop_reset(source, signal, out_dir):
    lines = open(os.path.join(ROOT, source)).read().split("\n")
    for index, line in enumerate(lines):
        if not re.search(r"if\s*\(\s*!\s*rst_n\s*\)\s*begin", line):
            continue
        depth = 0
        for inner in range(index, len(lines)):
            depth += len(re.findall(r"\bbegin\b", lines[inner])) - len(re.findall(r"\bend\b", lines[inner]))
            if inner > index and re.match(r"\s*" + re.escape(signal) + r"\s*<=", lines[inner]):
                del lines[inner]
                copy = os.path.join(out_dir, "bad_" + os.path.basename(source))
                with open(copy, "w") as handle:
                    handle.write("\n".join(lines))
                say(f"removed the reset of {signal} ({source}:{inner + 1}) in {os.path.relpath(copy, ROOT)}")
                return os.path.relpath(copy, ROOT)
            if depth <= 0:
                break
    raise CheckError(f"no reset assignment of {signal} found in {source}")


def icarus_errors(log):
    errors = [line for line in log.splitlines()
              if re.search(r"(error:|sorry:|syntax error)", line) and "constant selects in always_*" not in line]
    return sorted(set(errors), key=errors.index)


def elaborate(files, models, top, out_dir):
    netlist = os.path.join(out_dir, f"{top}_elaborated.v")
    script = os.path.join(out_dir, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -sv -lib " + " ".join(models) + "\n")
        handle.write("read_slang --compat=vcs " + " ".join(files) + f" --top {top} --no-proc\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("bwmuxmap\n")
        handle.write(f"write_verilog -noattr {os.path.relpath(netlist, ROOT)}\n")
    status, log = run(["yosys", "-q", "-s", os.path.relpath(script, ROOT)], os.path.join(out_dir, "elaborate.log"))
    if status != 0:
        raise CheckError("Yosys could not elaborate the RTL:\n" + "\n".join(log.splitlines()[-20:]))
    return os.path.relpath(netlist, ROOT)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation with Icarus")
    parser.add_argument("--top", required=True, help="tbr_top or tbr_slice")
    parser.add_argument("--design", help="design description, designs/TOP.json by default")
    parser.add_argument("--frontend", choices=["auto", "icarus", "yosys"], default="auto",
                        help="icarus: the RTL as written; yosys: the RTL elaborated by read_slang "
                             "with processes kept; auto: the first that Icarus accepts")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the bench")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="simulate a copy of FILE in which SIGNAL is not reset")
    parser.add_argument("--out", help="work folder, build/checks/fourstate/TOP by default")
    args = parser.parse_args()

    top = args.top
    short = top.removeprefix("tbr_")
    out_dir = os.path.join(ROOT, args.out or f"build/checks/fourstate/{short}")
    os.makedirs(out_dir, exist_ok=True)
    bench = os.path.join(HERE, f"fourstate_{short}_tb.sv")
    bench_top = f"fourstate_{short}_tb"
    if not os.path.exists(bench):
        raise CheckError(f"no bench for {top} ({os.path.relpath(bench, ROOT)})")

    # Read the file list
    design = os.path.join(ROOT, args.design or f"designs/{top}.json")
    with open(design) as handle:
        files = json.load(handle)["files"]
    for path in files:
        if not os.path.exists(os.path.join(ROOT, path)):
            raise CheckError(f"{path}, listed in {os.path.relpath(design, ROOT)}, does not exist")
    models = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "models", "*.sv")))
    if not models:
        raise CheckError("no model in models/")
    say(f"{top}: {len(files)} RTL files from {os.path.relpath(design, ROOT)}, {len(models)} models")

    # Hold the bench's port classes to the module's outputs
    outputs = module_outputs(files, top)
    control, data = bench_classes(bench)
    unclassified = [name for name in outputs if name not in control + data]
    unknown = [name for name in control + data if name not in outputs]
    if unclassified or unknown:
        raise CheckError(f"bench and {top} disagree: outputs not checked {unclassified}, "
                         f"checked names that are no output {unknown}")
    say(f"control outputs ({len(control)}): {' '.join(control)}")
    say(f"data outputs, X allowed while their valid is low ({len(data)}): {' '.join(data)}")

    # Put in the copy without a reset
    if args.drop_reset:
        source, signal = args.drop_reset.rsplit(":", 1)
        if source not in files:
            raise CheckError(f"{source} is not among the design's files")
        files = [drop_reset(source, signal, out_dir) if path == source else path for path in files]

    # Compile, from the RTL as written if Icarus takes it
    binary = os.path.relpath(os.path.join(out_dir, "sim.vvp"), ROOT)
    frontend = args.frontend
    if frontend in ("auto", "icarus"):
        status, log = run(["iverilog", "-g2012", "-s", bench_top, "-o", binary] + models + files +
                          [os.path.relpath(bench, ROOT)], os.path.join(out_dir, "compile_rtl.log"))
        if status == 0:
            frontend = "icarus"
        else:
            errors = icarus_errors(log)
            say(f"Icarus cannot compile the RTL as written ({len(errors)} messages):")
            for line in errors:
                print("    " + line, flush=True)
            if frontend == "icarus":
                raise CheckError("the RTL does not compile in Icarus")
            frontend = "yosys"
    if frontend == "yosys":
        say("simulating the RTL as elaborated by read_slang (--compat=vcs as in synthesis) with processes kept, "
            "so that if and case keep their X semantics")
        netlist = elaborate(files, models, top, out_dir)
        status, log = run(["iverilog", "-g2012", "-s", bench_top, "-o", binary] + models +
                          [netlist, os.path.relpath(bench, ROOT)], os.path.join(out_dir, "compile_elaborated.log"))
        if status != 0:
            raise CheckError("Icarus cannot compile the elaborated RTL:\n" + "\n".join(icarus_errors(log)[:20]))

    # Simulate
    plusargs = [arg if arg.startswith("+") else "+" + arg for arg in args.plusarg]
    status, log = run(["vvp", "-n", binary] + plusargs, os.path.join(out_dir, "sim.log"))
    lines = log.splitlines()
    for line in lines:
        if not line.startswith("ERROR: ") or "output" not in line:
            print("    " + line, flush=True)

    # Summarize the unknown samples by port
    unknown_ports = collections.OrderedDict()
    for line in lines:
        match = re.match(r"ERROR: ([\d.]+) ns: (?:control|data) output (\w+)", line)
        if match:
            first, count = unknown_ports.get(match.group(2), (match.group(1), 0))
            unknown_ports[match.group(2)] = (first, count + 1)
    for port, (first, count) in unknown_ports.items():
        kind = "control" if port in control else "data"
        say(f"unknown {kind} output {port}: {count} samples, first at {first} ns")

    passed = status == 0 and "FOURSTATE PASS" in lines and not any(line.startswith("ERROR") for line in lines)
    extra = " ".join(plusargs + ([f"drop-reset {args.drop_reset}"] if args.drop_reset else []))
    verdict = "PASS" if passed else "FAIL"
    say(f"FOURSTATE {verdict} {top} ({'RTL as written' if frontend == 'icarus' else 'RTL elaborated by read_slang'}"
        + (f", {extra}" if extra else "") + ")")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"ERROR: {error}")
        say("FOURSTATE FAIL (the check could not run)")
        sys.exit(1)
