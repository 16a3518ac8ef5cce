#!/usr/bin/env python3
"""Scan shift check of one level: bench preparation, broken copies and the chain check."""

import argparse
import json
import os
import re
import sys

import cell_models

CHAIN_LENGTH_LIMIT = 250
PORT_WIDTH = 64
MINIMUM_COMPARED = 64
PROBE_CYCLES = 32
PARTITIONS = ("lpm_bank", "lpm_result")


def fail(message):
    print("scan: %s" % message)
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    with open(path) as handle:
        return handle.read()


# Inputs

def report_path(build, level):
    """The chains as the final database has them, else as the stitch built them."""
    final = os.path.join(build, level, "scan_chains_final.txt")
    if os.path.isfile(final):
        return final
    return os.path.join(build, level, "scan_chains.txt")


def read_report(path):
    """Chains of one scan_chains.txt: index, clock, length and the flop names in shift order."""
    chains = []
    for line in read(path).splitlines():
        match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2),
                           "length": int(match.group(3)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
    if not chains:
        fail("no chain in %s" % path)
    return chains


def read_netlist(path, scan_cells):
    """Modules of a netlist: ports, scan flops by instance name, and instances of other modules."""
    modules = {}
    module = None
    declaration = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in read(path).splitlines():
        if line.startswith("module "):
            module = {"ports": {}, "flops": {}, "instances": {}}
            modules[line.split()[1].split("(")[0]] = module
            continue
        if module is None:
            continue
        match = declaration.match(line)
        if match:
            width = int(match.group(2)) + 1 if match.group(2) else 0
            module["ports"][match.group(4)] = (match.group(1), width)
            continue
        match = instance.match(line)
        if match:
            name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
            if match.group(1) in scan_cells:
                module["flops"][name] = match.group(1)
            else:
                module["instances"][name] = match.group(1)
    return modules


def partition_ports(rtl_path):
    """Top scan port index of each partition instance's scan_in[0], from the top's RTL."""
    offsets = {}
    for match in re.finditer(r"\b(lpm_\w+)\s+(u_\w+)\s*\((.*?)\);", read(rtl_path), flags=re.S):
        port = re.search(r"\.scan_in\s*\(\s*scan_in\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*\)", match.group(3))
        if port:
            offsets[match.group(2)] = (match.group(1), int(port.group(2)))
    return offsets


def shift_mode(sdc_path):
    """Clock ports and the ports that the shift mode holds constant."""
    text = read(sdc_path)
    clocks = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text)
    held = {port: value for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    if not clocks:
        fail("no clock in %s" % sdc_path)
    return clocks, held


# Preparation

def escaped(name):
    return "\\%s " % name


def prepare(arguments):
    level = arguments.level
    build = arguments.build
    names = [level] + (list(PARTITIONS) if level == "lpm_top" else [])
    netlist_paths = {}
    for name in names:
        if arguments.views:
            netlist_paths[name] = os.path.join(arguments.views, "%s.v" % name)
        else:
            # A level with an fix stage has its final views apart
            folder = "final_views" if os.path.exists(os.path.join("flow", name, "fix.tcl")) else "views"
            netlist_paths[name] = os.path.join(build, name, folder, "%s.v" % name)
    for path in netlist_paths.values():
        read(path)
    scan_cells = cell_models.generate(arguments.liberty_dir, arguments.models, list(netlist_paths.values()),
                                      os.path.join(arguments.out, "cells.v"), os.path.join(arguments.out, "scan_cells.json"))
    modules = {}
    for name, path in netlist_paths.items():
        modules.update(read_netlist(path, scan_cells))
    for name in netlist_paths:
        if name not in modules:
            fail("module %s is not in %s" % (name, netlist_paths[name]))
    top = modules[level]

    # Expected chains, each with the module path of its flops
    chains = []
    for chain in read_report(report_path(build, level)):
        chain["scope"] = ""
        chain["module"] = level
        chains.append(chain)
    if level == "lpm_top":
        offsets = partition_ports(arguments.rtl)
        if not offsets:
            fail("no partition scan ports in %s" % arguments.rtl)
        for instance, (partition, offset) in sorted(offsets.items()):
            if top["instances"].get(instance) != partition:
                fail("%s is not an instance of %s in %s" % (instance, partition, netlist_paths[level]))
            for chain in read_report(report_path(build, partition)):
                chain["index"] += offset
                chain["scope"] = instance + "."
                chain["module"] = partition
                chains.append(chain)
    chains.sort(key=lambda chain: chain["index"])

    # Static checks against the netlists
    scan_width = top["ports"].get("scan_in", (None, 0))[1]
    out_width = top["ports"].get("scan_out", (None, 0))[1]
    if not scan_width or scan_width != out_width or scan_width > PORT_WIDTH:
        fail("scan_in and scan_out of %s are missing or of unequal width" % level)
    listed = {chain["index"] for chain in chains}
    unlisted = [index for index in range(scan_width) if index not in listed]
    for chain in chains:
        problems = []
        if chain["index"] >= scan_width:
            problems.append("no scan port %d in the netlist" % chain["index"])
        if len(chain["flops"]) != chain["length"]:
            problems.append("the report lists %d flops for length %d" % (len(chain["flops"]), chain["length"]))
        if chain["length"] > CHAIN_LENGTH_LIMIT:
            problems.append("length %d is over the limit of %d" % (chain["length"], CHAIN_LENGTH_LIMIT))
        flops = modules[chain["module"]]["flops"]
        missing = [flop for flop in chain["flops"] if flop not in flops]
        if missing:
            problems.append("%d listed flops are not scan flops of %s (first %s)" % (len(missing), chain["module"], missing[0]))
        chain["problems"] = problems
        chain["masters"] = [flops.get(flop) for flop in chain["flops"]]
        chain["inverting"] = [bool(master and scan_cells[master]["inverting"]) for master in chain["masters"]]

    # Broken copy: one chain cut at its first flop, and two flops of another chain swapped
    mutations = []
    if arguments.bad:
        own = [chain for chain in chains if chain["module"] == level and not chain["problems"]]
        if len(own) < 2:
            fail("too few chains in %s to break" % level)
        text = read(netlist_paths[level])
        cut, swapped = own[0], own[1]
        first = cut["flops"][0]
        pattern = re.compile(r"(^\s*%s\s+%s\s*\(.*?\.SI\()([^)]*)(\))" % (re.escape(cut["masters"][0]), re.escape(escaped(first).strip())), re.S | re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
        if count != 1:
            fail("could not cut chain %d at %s" % (cut["index"], first))
        mutations.append({"chain": cut["index"], "fault": "scan input of %s tied low" % first})
        left = 1
        right = next((position for position in range(swapped["length"] // 2, swapped["length"])
                      if swapped["masters"][position] == swapped["masters"][left]), None)
        if right is None:
            fail("no flop in chain %d to swap with %s" % (swapped["index"], swapped["flops"][left]))
        names = [swapped["flops"][left], swapped["flops"][right]]
        for old, new in ((names[0], "scan_swap_placeholder"), (names[1], names[0]), ("scan_swap_placeholder", names[1])):
            declaration = re.compile(r"^(\s*%s\s+)%s(\s*\()" % (re.escape(swapped["masters"][left]), re.escape(escaped(old).strip())), re.M)
            text, count = declaration.subn(lambda match: match.group(1) + escaped(new).strip() + match.group(2), text, count=1)
            if count != 1:
                fail("could not swap %s" % old)
        mutations.append({"chain": swapped["index"], "fault": "%s and %s swapped" % tuple(names)})
        broken = os.path.join(arguments.out, "%s.v" % level)
        with open(broken, "w") as handle:
            handle.write(text)
        netlist_paths[level] = broken

    # Harness around the level: shift clock, held test controls, every scan port
    clocks, held = shift_mode(arguments.sdc)
    probes = [(chain, position) for chain in chains for position in range(len(chain["flops"]))
              if chain["masters"][position]]
    probe_width = max(PORT_WIDTH + 1, len(probes))
    lines = ["// Scan shift harness of %s, written by tests/scan/scan_chains.py" % level,
             "module scan_harness (",
             "  input  logic clk,",
             "  input  logic [%d:0] scan_in," % (PORT_WIDTH - 1),
             "  output logic [%d:0] scan_out," % (PORT_WIDTH - 1),
             "  input  logic [%d:0] noise," % (PORT_WIDTH - 1),
             "  output logic [%d:0] probe" % (probe_width - 1),
             ");",
             "",
             "  %s dut (" % level]
    connections = []
    offset = 0
    for port, (direction, width) in sorted(top["ports"].items()):
        if port in clocks:
            value = "clk"
        elif port in held:
            value = "1'b%s" % held[port]
        elif port == "scan_in":
            value = "scan_in[%d:0]" % (width - 1)
        elif port == "scan_out":
            value = "scan_out[%d:0]" % (width - 1)
        elif direction == "input":
            # Functional inputs toggle at random, since shifting must not depend on them
            bits = []
            for bit in range(max(width, 1)):
                bits.append("noise[%d]" % ((offset + 7 * bit) % PORT_WIDTH))
            offset = (offset + 13) % PORT_WIDTH
            value = "{%s}" % ", ".join(reversed(bits)) if width else bits[0]
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    if scan_width < PORT_WIDTH:
        lines.append("  assign scan_out[%d:%d] = '0;" % (PORT_WIDTH - 1, scan_width))
    for bit, (chain, position) in enumerate(probes):
        output = scan_cells[chain["masters"][position]]["output"]
        lines.append("  assign probe[%d] = dut.%s%s.%s;" % (bit, chain["scope"], escaped(chain["flops"][position]), output))
    if len(probes) < probe_width:
        lines.append("  assign probe[%d:%d] = '0;" % (probe_width - 1, len(probes)))
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(arguments.out, "harness.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    longest = max([chain["length"] for chain in chains] + [1])
    setup = {
        "level": level,
        "scan_width": scan_width,
        "cycles": 2 * longest + MINIMUM_COMPARED + PROBE_CYCLES,
        "probe_cycles": PROBE_CYCLES,
        "probe_width": probe_width,
        "unlisted": unlisted,
        "mutations": mutations,
        "chains": [{key: chain[key] for key in ("index", "clock", "length", "flops", "inverting", "problems", "scope")}
                   for chain in chains],
        "probe_of": {"%d:%d" % (chain["index"], position): bit for bit, (chain, position) in enumerate(probes)},
        "netlists": list(netlist_paths.values()),
    }
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(setup, handle)
    with open(os.path.join(arguments.out, "netlists.txt"), "w") as handle:
        handle.write("\n".join(netlist_paths.values()) + "\n")
    with open(os.path.join(arguments.out, "bench.txt"), "w") as handle:
        handle.write("%d %d %d\n" % (setup["cycles"], setup["probe_cycles"], (probe_width + 31) // 32))
    print("scan: %s, %d chains on %d scan ports, %d flops probed, %d shift cycles"
          % (level, len(chains), scan_width, len(probes), setup["cycles"]))


# Check

def read_dump(path, cycles, probe_cycles):
    inputs = []
    outputs = []
    probes = []
    for line in read(path).splitlines():
        fields = line.split()
        inputs.append(int(fields[0], 16))
        outputs.append(int(fields[1], 16))
        if len(fields) > 2:
            probes.append(int(fields[2], 16))
    if len(inputs) != cycles or len(probes) != probe_cycles:
        fail("the dump %s has %d cycles and %d probe samples, not %d and %d"
             % (path, len(inputs), len(probes), cycles, probe_cycles))
    return inputs, outputs, probes


def measured_shifts(sent, seen):
    """Delays and polarities at which scan_out repeats scan_in for every compared cycle."""
    cycles = len(sent)
    found = []
    for delay in range(1, cycles - MINIMUM_COMPARED + 1):
        difference = {sent[cycle - delay] ^ seen[cycle] for cycle in range(delay, cycles)}
        if len(difference) == 1:
            found.append((delay, difference.pop()))
    return found


def check(arguments):
    setup = json.loads(read(os.path.join(arguments.out, "chains.json")))
    cycles = setup["cycles"]
    inputs, outputs, probes = read_dump(os.path.join(arguments.out, "dump.txt"), cycles, setup["probe_cycles"])
    first_probe = cycles - setup["probe_cycles"]
    passed = 0
    failed = 0
    for chain in setup["chains"]:
        index = chain["index"]
        sent = [(word >> index) & 1 for word in inputs]
        seen = [(word >> index) & 1 for word in outputs]
        inverted = sum(chain["inverting"]) % 2
        expected = "length %d, %s" % (chain["length"], "inverted" if inverted else "not inverted")
        problems = list(chain["problems"])

        shifts = measured_shifts(sent, seen)
        if not shifts:
            problems.append("scan_out[%d] never repeats scan_in[%d] (expected %s)" % (index, index, expected))
        elif len(shifts) > 1:
            problems.append("scan_out[%d] matches at several delays %s" % (index, [shift[0] for shift in shifts]))
        else:
            delay, polarity = shifts[0]
            if delay != chain["length"] or polarity != inverted:
                problems.append("shifts in %d clocks, %s (expected %s)"
                                % (delay, "inverted" if polarity else "not inverted", expected))

        # Every listed flop holds the bit that its place in the chain gives it
        misplaced = []
        parity = 0
        for position, flop in enumerate(chain["flops"]):
            parity ^= chain["inverting"][position]
            bit = setup["probe_of"].get("%d:%d" % (index, position))
            if bit is None:
                continue
            for sample, word in enumerate(probes):
                cycle = first_probe + sample
                if (word >> bit) & 1 != sent[cycle - 1 - position] ^ parity:
                    misplaced.append(flop)
                    break
        if misplaced:
            problems.append("%d flops do not hold the bit of their place in the report (first %s)"
                            % (len(misplaced), chain["scope"] + misplaced[0]))

        name = "chain %d %s%s" % (index, chain["scope"].rstrip("."), " " if chain["scope"] else "")
        if problems:
            failed += 1
            print("FAIL %s%s: %s" % (name, chain["clock"], "; ".join(problems)))
        else:
            passed += 1
            print("PASS %s%s: %s, every flop in place" % (name, chain["clock"], expected))

    for index in setup["unlisted"]:
        failed += 1
        print("FAIL chain %d: scan port pair %d carries no chain in the reports" % (index, index))
    for mutation in setup["mutations"]:
        print("broken copy: chain %d, %s" % (mutation["chain"], mutation["fault"]))
    print("scan %s: %d passed, %d failed" % (setup["level"], passed, failed))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--build", required=True)
    setup.add_argument("--views", help="folder of every level's netlist, in place of each level's own views")
    setup.add_argument("--rtl", required=True)
    setup.add_argument("--sdc", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--liberty-dir", required=True)
    setup.add_argument("--models", nargs="*", default=[])
    setup.add_argument("--bad", action="store_true")
    result = commands.add_parser("check")
    result.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
