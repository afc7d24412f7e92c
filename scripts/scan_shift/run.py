#!/usr/bin/env python3
# Scan shift simulation of a stitched gate netlist

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOP_DELAY_NS = 0.01
POWER_PINS = {"VDD", "VSS"}


class CheckError(Exception):
    pass


def say(text):
    print(f"[scan_shift] {text}", flush=True)


# Flat connectivity

class Design:
    def __init__(self, modules, top, cells):
        if top not in modules:
            raise CheckError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.flatten(self.top, "")
        self.drivers = {}
        for index, (path, master, pins) in enumerate(self.leaves):
            cell = cells[master]
            for pin, net in pins.items():
                if cell.pins.get(pin.split("[")[0], {}).get("direction") in ("output", "inout"):
                    self.drivers.setdefault(self.find(net), []).append((index, pin))
        for port in self.top.ports:
            if self.top.directions.get(port) == "input":
                for bit in self.top.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append((None, bit))
        for constant in ("1'b0", "1'b1", "1'bx", "1'bz"):
            self.drivers.setdefault(self.find(constant), []).append((None, constant))

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def node(self, path, bit):
        return bit if bit.startswith("1'b") else path + bit

    def flatten(self, module, path):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(self.node(path, first), self.node(path, second))
        for instance in module.instances:
            if instance.master in self.modules:
                child = self.modules[instance.master]
                child_path = f"{path}{instance.name}/"
                for pin, bits in instance.pins.items():
                    if pin not in child.directions:
                        raise CheckError(f"{path}{instance.name}: {instance.master} has no port {pin}")
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{path}{instance.name}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for outer, inner in zip(bits, port_bits):
                        self.union(self.node(path, outer), child_path + inner)
                self.flatten(child, child_path)
            elif instance.master in self.cells:
                pins = {}
                for pin, bits in instance.pins.items():
                    if len(bits) > 1:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = self.node(path, bit)
                    elif bits:
                        pins[pin] = self.node(path, bits[0])
                self.leaves.append((path + instance.name, instance.master, pins))
            elif {pin for pin, bits in instance.pins.items() if bits} - POWER_PINS:
                raise CheckError(f"{path}{instance.name}: {instance.master} has no model")

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        if len(found) != 1:
            raise CheckError(f"net {net} has {len(found)} drivers")
        return found[0]

    def trace(self, net, through_gates=False):
        """Follow buffers and inverters back from net; returns (driver, inversions, hops)"""
        inversions = 0
        hops = 0
        while True:
            index, pin = self.driver(net)
            if index is None:
                return (None, pin), inversions, hops
            path, master, pins = self.leaves[index]
            cell = self.cells[master]
            polarity = cell.buffer_polarity(pin)
            if polarity is not None:
                net = pins.get(cell.inputs()[0])
                if net is None:
                    raise CheckError(f"{path} ({master}) has no input connected")
                inversions ^= polarity
                hops += 1
                if hops > len(self.leaves):
                    raise CheckError(f"{path} is on a loop of buffers")
                continue
            if through_gates and cell.clock_gate:
                net = pins[next(name for name, attributes in cell.pins.items()
                                if attributes.get("clock_gate_clock_pin") == "true")]
                hops += 1
                continue
            return (index, pin), inversions, hops


def port_index(name, port):
    match = re.match(re.escape(port) + r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def trace_chains(design, scan_in, scan_out):
    chains = []
    owner = {}
    problems = []
    for bit in design.top.bits(scan_out):
        number = port_index(bit, scan_out)
        net = bit
        flops = []
        parity = 0
        buffers = 0
        while True:
            try:
                (index, pin), inversions, hops = design.trace(net)
            except CheckError as error:
                problems.append(f"{bit}: chain broken after {len(flops)} flops: {error}")
                break
            parity ^= inversions
            buffers += hops
            if index is None:
                source = port_index(pin, scan_in)
                if source is None:
                    problems.append(f"{bit}: chain reaches {pin} after {len(flops)} flops, not {scan_in}")
                elif source != number:
                    problems.append(f"{bit}: chain starts at {pin}, not {scan_in}[{number}]")
                elif not flops:
                    problems.append(f"{bit}: {pin} reaches it with no flop between")
                else:
                    chains.append({"number": number, "length": len(flops), "parity": parity,
                                   "buffers": buffers, "first": flops[-1], "last": flops[0]})
                break
            path, master, pins = design.leaves[index]
            cell = design.cells[master]
            polarity = cell.scan_polarity(pin)
            if polarity is None:
                problems.append(f"{bit}: chain reaches {path} ({master}.{pin}), which is no scan flop output")
                break
            if index in owner:
                problems.append(f"{bit}: {path} is already on the chain of {owner[index]}")
                break
            owner[index] = bit
            flops.append(path)
            parity ^= polarity
            net = pins.get("SI")
            if net is None:
                problems.append(f"{bit}: SI of {path} is not connected")
                break
    return chains, owner, problems


def trace_clocks(design, flops):
    ports = {}
    problems = []
    for index in flops:
        path, master, pins = design.leaves[index]
        clock_pin = next((pin for pin in pins if pin in ("CLK", "CK", "C")), None)
        if clock_pin is None:
            problems.append(f"{path} ({master}) has no clock pin connected")
            continue
        try:
            (source, pin), _, _ = design.trace(pins[clock_pin], through_gates=True)
        except CheckError as error:
            problems.append(f"clock of {path}: {error}")
            continue
        if source is not None:
            problems.append(f"clock of {path} comes from {design.leaves[source][0]} ({design.leaves[source][1]})")
        elif pin.startswith("1'b"):
            problems.append(f"clock of {path} is tied to {pin}")
        else:
            ports[pin] = ports.get(pin, 0) + 1
    return ports, problems


# Bench

def write_bench(path, design, scan_in, scan_out, scan_enable, test_mode, clocks, cycles, stimulus_file, expected_file):
    top = design.top
    width = len(top.bits(scan_in))
    clock_names = {re.sub(r"\[\d+\]$", "", name) for name in clocks}
    lines = ["// Scan shift bench", "", "`timescale 1ns / 1ps", "", "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};", f"  localparam int CHAINS = {width};", "",
             "  logic shift_clock = 1'b0;", "", "  always #1 shift_clock = ~shift_clock;", ""]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        bounds = top.ranges.get(port)
        declaration = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "output":
            lines.append(f"  wire {declaration}{port};")
        elif port in clock_names:
            lines.append(f"  wire {declaration}{port} = {{{len(top.bits(port))}{{shift_clock}}}};")
        elif port in (scan_enable, test_mode):
            lines.append(f"  wire {declaration}{port} = '1;")
        elif port == scan_in:
            lines.append(f"  logic {declaration}{port} = '0;")
        elif port.endswith("_n"):
            lines.append(f"  wire {declaration}{port} = '1;")
        else:
            lines.append(f"  wire {declaration}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  logic [CHAINS-1:0] expected [CYCLES];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
        "",
        "  // Shift: compare each scan_out mid-cycle, then drive the next scan_in bit",
        "  initial begin",
        f"    $readmemb(\"{stimulus_file}\", stimulus);",
        f"    $readmemb(\"{expected_file}\", expected);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      checked[chain] = 0;",
        "      mismatches[chain] = 0;",
        "      first_mismatch[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (expected[cycle][chain] !== 1'bx) begin",
        "          checked[chain]++;",
        f"          if ({scan_out}[chain] !== expected[cycle][chain]) begin",
        "            mismatches[chain]++;",
        "            if (first_mismatch[chain] < 0)",
        "              first_mismatch[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        f"      {scan_in} = stimulus[cycle];",
        "      if (cycle % 1000 == 0) begin",
        "        $display(\"cycle %0d of %0d\", cycle, CYCLES);",
        "        $fflush;",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"CHAIN %0d checked %0d mismatches %0d first %0d\", chain, checked[chain],",
        "               mismatches[chain], first_mismatch[chain]);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_block_model(path, design, name, scan_in, scan_out):
    """Shift registers in place of a hardened block, one per chain, of the lengths traced in its netlist"""
    block = design.modules[name]
    inner = Design(design.modules, name, design.cells)
    chains, owner, problems = trace_chains(inner, scan_in, scan_out)
    clocks, clock_problems = trace_clocks(inner, list(owner))
    problems += clock_problems
    if problems or len(clocks) != 1:
        raise CheckError(f"{name} cannot be modelled: " + "; ".join(problems[:3] or [f"clocks {sorted(clocks)}"]))
    clock = next(iter(clocks))
    lines = [f"module {name} ({', '.join(block.ports)});"]
    for port in block.ports:
        bounds = block.ranges.get(port)
        lines.append(f"  {block.directions[port]} {f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''}{port};")
    for chain in chains:
        number, length = chain["number"], chain["length"]
        shifted = f"{{chain_{number}[{length - 2}:0], {scan_in}[{number}]}}" if length > 1 else f"{scan_in}[{number}]"
        lines += [f"  reg [{length - 1}:0] chain_{number};",
                  f"  always @(posedge {clock}) chain_{number} <= #{FLOP_DELAY_NS} {shifted};",
                  f"  assign {scan_out}[{number}] = chain_{number}[{length - 1}] ^ 1'b{chain['parity']};"]
    lines += ["endmodule", ""]
    with open(path, "a") as handle:
        handle.write("\n".join(lines))
    say(f"modelled {name} by {len(chains)} shift registers of "
        + ", ".join(str(chain["length"]) for chain in sorted(chains, key=lambda item: item["number"])) + " flops")


def run(command, log_path):
    say("run: " + " ".join(command[:5]) + (" ..." if len(command) > 5 else ""))
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("cycle "):
                say("  " + line.strip())
        process.wait()
    say(f"  exit {process.returncode} after {time.time() - start:.1f} s, log {os.path.relpath(log_path, ROOT)}")
    with open(log_path) as log:
        return process.returncode, log.read()


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a gate netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist; repeat for the netlists of hardened blocks that the top instantiates")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", help="work folder, build/checks/scan_shift/TOP by default")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lib", "NLDM"),
                        help="folder of the Liberty files the models are made from")
    parser.add_argument("--extra-cycles", type=int, default=256, help="pattern bits checked beyond the longest chain")
    parser.add_argument("--block-model", action="append", default=[], metavar="MODULE",
                        help="simulate this hardened block as shift registers of its traced chain lengths")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out or os.path.join(ROOT, "build", "checks", "scan_shift", args.top))
    os.makedirs(out_dir, exist_ok=True)

    # Read the netlists
    for path in args.netlist:
        if not os.path.exists(path):
            raise CheckError(f"netlist {path} does not exist")
    start = time.time()
    modules = netlist.read(args.netlist)
    say(f"read {len(modules)} modules from {len(args.netlist)} netlists in {time.time() - start:.1f} s")
    top = modules.get(args.top)
    if top is None:
        raise CheckError(f"module {args.top} is not in the netlists")
    for port in (args.scan_in, args.scan_out, args.scan_enable, args.test_mode):
        if port not in top.directions:
            raise CheckError(f"{args.top} has no port {port}")

    # Models from Liberty for every leaf master
    masters = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules:
                masters.setdefault(instance.master, set()).update(instance.pins)
    cells = liberty.load_cells(set(masters), args.liberty, report=lambda text: say("  " + text))
    unknown = sorted(master for master in masters if master not in cells)
    physical = [master for master in unknown if masters[master] <= POWER_PINS]
    unknown = [master for master in unknown if master not in physical]
    if unknown:
        raise CheckError(f"no Liberty cell and no netlist module for {', '.join(unknown[:10])}")
    models = os.path.join(out_dir, "cells.v")
    with open(models, "w") as handle:
        handle.write("// Cell models made from Liberty\n\n`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            liberty.write_model(cells[name], masters[name], handle, FLOP_DELAY_NS)
        for name in physical:
            pins = sorted(masters[name])
            handle.write(f"module {name} ({', '.join(pins)});\n" + "".join(f"  input {pin};\n" for pin in pins)
                         + "endmodule\n\n")
    say(f"wrote models of {len(cells)} cells to {os.path.relpath(models, ROOT)}"
        + (f", and empty ones of {len(physical)} physical cells" if physical else ""))

    # Trace the chains from the netlist
    design = Design(modules, args.top, cells)
    flops = [index for index, (_, master, _) in enumerate(design.leaves) if cells[master].flops]
    scan_flops = [index for index in flops if cells[design.leaves[index][1]].scan_polarity(
        next(pin for pin in cells[design.leaves[index][1]].outputs())) is not None]
    say(f"{len(design.leaves)} cells, {len(flops)} flops, {len(scan_flops)} of them scan flops")
    chains, owner, problems = trace_chains(design, args.scan_in, args.scan_out)
    stray = [design.leaves[index][0] for index in flops if index not in owner]
    if stray:
        problems.append(f"{len(stray)} flops are on no chain: {', '.join(stray[:5])}" + (" ..." if len(stray) > 5 else ""))
    clocks, clock_problems = trace_clocks(design, list(owner))
    problems += clock_problems
    for chain in sorted(chains, key=lambda item: item["number"]):
        say(f"chain {chain['number']:2d}: {chain['length']} flops, {chain['buffers']} buffers and inverters, "
            f"{'inverting' if chain['parity'] else 'not inverting'}, {chain['first']} to {chain['last']}")
    say("shift clocks: " + ", ".join(f"{port} ({count} flops)" for port, count in sorted(clocks.items())))
    if problems:
        for problem in problems[:30]:
            say("ERROR: " + problem)
        if len(problems) > 30:
            say(f"ERROR: {len(problems) - 30} more problems")
        say(f"SCAN SHIFT FAIL {args.top}: {len(problems)} problems in the chains, not simulated")
        return 1
    if not chains:
        raise CheckError("no chain found")

    # Pattern and expected responses
    width = len(top.bits(args.scan_in))
    if len(top.bits(args.scan_out)) != width or len(chains) != width:
        raise CheckError(f"{len(chains)} chains for a {width}-bit {args.scan_in}")
    cycles = max(chain["length"] for chain in chains) + args.extra_cycles
    generator = random.Random(args.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    expected = [["x"] * width for _ in range(cycles)]
    for chain in chains:
        for cycle in range(chain["length"], cycles):
            expected[cycle][chain["number"]] = str(stimulus[cycle - chain["length"]][chain["number"]] ^ chain["parity"])
    stimulus_file = os.path.join(out_dir, "stimulus.mem")
    expected_file = os.path.join(out_dir, "expected.mem")
    with open(stimulus_file, "w") as handle:
        handle.writelines("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus)
    with open(expected_file, "w") as handle:
        handle.writelines("".join(reversed(row)) + "\n" for row in expected)

    # Simulate
    bench = os.path.join(out_dir, "scan_shift_tb.sv")
    write_bench(bench, design, args.scan_in, args.scan_out, args.scan_enable, args.test_mode,
                clocks, cycles, stimulus_file, expected_file)
    sources = [os.path.abspath(path) for path in args.netlist]
    if args.block_model:
        blocks = os.path.join(out_dir, "blocks.v")
        with open(blocks, "w") as handle:
            handle.write("// Chain models of hardened blocks\n\n`timescale 1ns / 1ps\n\n")
        for name in args.block_model:
            if name not in modules or name == args.top:
                raise CheckError(f"{name} is no hardened block in the netlists")
            write_block_model(blocks, design, name, args.scan_in, args.scan_out)
            source = os.path.abspath(modules[name].path)
            if any(module.path == modules[name].path and module.name not in args.block_model
                   for module in modules.values()):
                raise CheckError(f"{modules[name].path} holds other modules beside {name}")
            sources = [path for path in sources if path != source]
        sources.append(blocks)
    binary = os.path.join(out_dir, "sim.vvp")
    status, log = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, models] + sources + [bench],
                      os.path.join(out_dir, "compile.log"))
    if status != 0:
        raise CheckError("Icarus cannot compile the netlist:\n" + "\n".join(log.splitlines()[:20]))
    status, log = run(["vvp", "-n", binary], os.path.join(out_dir, "sim.log"))
    results = {int(match.group(1)): (int(match.group(2)), int(match.group(3)), int(match.group(4)))
               for match in re.finditer(r"^CHAIN (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", log, re.M)}
    failed = status != 0 or len(results) != width
    for chain in sorted(chains, key=lambda item: item["number"]):
        checked, mismatches, first = results.get(chain["number"], (0, -1, -1))
        good = checked == cycles - chain["length"] and mismatches == 0
        failed |= not good
        detail = f", first at cycle {first}" if mismatches > 0 else ""
        say(f"{'pass' if good else 'FAIL'} chain {chain['number']:2d}: length {chain['length']}, "
            f"{checked} bits checked, {mismatches} mismatches{detail}")
    modelled = f", {' '.join(args.block_model)} simulated as chain models" if args.block_model else ""
    say(f"SCAN SHIFT {'FAIL' if failed else 'PASS'} {args.top}: {len(chains)} chains, "
        f"{sum(chain['length'] for chain in chains)} flops, {cycles} shift cycles{modelled}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, liberty.LibertyError, OSError, KeyError, ValueError) as error:
        say(f"ERROR: {error}")
        say("SCAN SHIFT FAIL (the check could not run)")
        sys.exit(1)
