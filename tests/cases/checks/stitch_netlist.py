#!/usr/bin/env python3
# Scan stitching and chain faults for the scan shift check

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))

import netlist  # noqa: E402

FLOP = re.compile(r"DFFHQNx\d+_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")


def say(text):
    print(f"[stitch] {text}", flush=True)


def bit_number(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def stitch(module, modules):
    scan_in = module.bits("scan_in")
    scan_out = module.bits("scan_out")

    # Drop the cells that tie scan_out low
    tied = set(scan_out)
    before = len(module.instances)
    module.instances = [instance for instance in module.instances
                        if not any(bit in tied for bits in instance.pins.values() for bit in bits)
                        or instance.master in modules or not re.search(r"_ASAP7_75t_", instance.master)]
    module.assigns = [(left, right) for left, right in module.assigns if not set(left) & tied]
    say(f"removed {before - len(module.instances)} tie cells on scan_out")

    # Chains through hardened blocks keep their scan_in wiring
    through = {}
    for instance in module.instances:
        if "scan_in" in instance.pins and "scan_out" in instance.pins:
            for outer_in, outer_out in zip(instance.pins["scan_in"], instance.pins["scan_out"]):
                if outer_in in scan_in:
                    through[f"scan_out[{bit_number(outer_in)}]"] = outer_out
    own = sorted((bit for bit in scan_in if f"scan_out[{bit_number(bit)}]" not in through), key=bit_number)
    say(f"{len(through)} chains through blocks, {len(own)} own chains")

    # Replace each flop by its scan twin
    flops = []
    for instance in module.instances:
        match = FLOP.match(instance.master)
        if match:
            instance.master = f"SDFHx1_ASAP7_75t_{match.group(1)}"
            instance.pins["SE"] = ["scan_en"]
            flops.append(instance)
        elif instance.master.startswith(("DFF", "SDF", "DHL", "DLL")):
            raise SystemExit(f"{instance.master} {instance.name} has no scan twin here")
    if not flops or not own:
        raise SystemExit("nothing to stitch")

    # Split the flops into contiguous chains, with an inverter in the second and a buffer in the third
    size = -(-len(flops) // len(own))
    for number, port in enumerate(own):
        chain = flops[number * size:(number + 1) * size]
        previous = port
        for position, flop in enumerate(chain):
            source = previous
            if position == len(chain) // 2 and number in (1, 2):
                source = f"scan_link_{number}"
                module.declare(source)
                master = "INVx1_ASAP7_75t_R" if number == 1 else "BUFx2_ASAP7_75t_R"
                module.instances.append(netlist.Instance(master, f"scan_test_{number}", {"A": [previous], "Y": [source]}))
            flop.pins["SI"] = [source]
            if not flop.pins.get("QN"):
                flop.pins["QN"] = [f"scan_qn_{flop.name.strip(chr(92))}"]
            previous = flop.pins["QN"][0]
        module.instances.append(netlist.Instance("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{number}",
                                                 {"A": [previous], "Y": [f"scan_out[{bit_number(port)}]"]}))
        say(f"chain {bit_number(port)}: {len(chain)} flops")
    for number, (output, source) in enumerate(sorted(through.items())):
        module.instances.append(netlist.Instance("BUFx2_ASAP7_75t_R", f"scan_block_buffer_{number}",
                                                 {"A": [source], "Y": [output]}))


def main():
    parser = argparse.ArgumentParser(description="Stitch the flops of a synthesized netlist into scan chains, "
                                                 "or put a fault into the chains of a stitched one")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--move-si", action="store_true", help="connect the SI of one scan flop to another's QN")
    parser.add_argument("--tie-se", action="store_true", help="tie the SE pin of one scan flop low")
    args = parser.parse_args()

    modules = netlist.read([args.input])
    module = modules[args.top]
    if any(FLOP.match(instance.master) for instance in module.instances):
        stitch(module, modules)
    else:
        say("no flop without scan, so the chains are kept as they are")
    scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.master)]
    if not scan_flops:
        raise SystemExit(f"no scan flop in {args.top}")

    # Faults for the bad-input runs
    if args.move_si:
        victim = scan_flops[len(scan_flops) // 2]
        donor = next(flop for flop in scan_flops[len(scan_flops) // 4:] if flop.pins["QN"] != victim.pins["SI"])
        victim.pins["SI"] = list(donor.pins["QN"])
        say(f"moved the SI of {victim.name} to the QN of {donor.name}")
    if args.tie_se:
        victim = scan_flops[len(scan_flops) // 3]
        victim.pins["SE"] = ["1'b0"]
        say(f"tied the SE of {victim.name} low")

    with open(args.output, "w") as handle:
        handle.write("// Scan-stitched netlist for the scan shift check\n\n")
        for other in modules.values():
            netlist.write(other, handle)
            handle.write("\n")
    say(f"wrote {os.path.relpath(args.output, ROOT)}: {len(scan_flops)} scan flops")


if __name__ == "__main__":
    main()
