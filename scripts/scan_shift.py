#!/usr/bin/env python3
# Scan shift simulation of the gate netlists

import argparse
import os
import random
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gate  # noqa: E402

SLICE_CHAINS = 4
TOP_CHAINS = 24
TOP_CORE_CHAINS = range(16, 23)
TOP_REG_CHAIN = 23
SIM_LIMIT = 1800

# Longest run of equal bits in a pattern
RUN_LIMIT = 100

# Behavioral scan flops, race-free at zero delay and faster than the kit's
# model, which --kit-flops selects
SCAN_FLOPS = os.path.join(gate.REPO, "tb/gate/tcc_scan_flops.v")
extra_models = [SCAN_FLOPS]


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.parity = 0
        self.flops = []
        self.clocks = set()
        self.route = []


# Follow scan_in[bit] to scan_out[bit] through SI and QN pins, buffers and
# inverters. A chain that enters a block instance at scan_in[k] continues at
# its scan_out[k], with the length and parity of the block's own chain k.
def trace_chain(design, bit, blocks=None):
    chain = Chain(bit)
    net = design.port_net("scan_in[%d]" % bit)
    visited = set()
    through_clamp = False
    while True:
        found = []
        for item in gate.reach(design, net, through_clamp):
            kind, where, pin = item[:3]
            if kind == "port" and where.startswith("scan_out["):
                found.append(item)
            elif kind == "pin" and gate.is_scan_flop(design.cell(where)) and pin == "SI":
                found.append(item)
            elif kind == "pin" and blocks and design.cell(where) in blocks and pin.startswith("scan_in["):
                found.append(item)
        if not found:
            raise gate.NetlistError("chain %d breaks after %d flops at net %s"
                                    % (bit, chain.length, gate.plain(net)))
        if len(found) > 1:
            raise gate.NetlistError("chain %d forks after %d flops at net %s into %s"
                                    % (bit, chain.length, gate.plain(net),
                                       ", ".join(describe(design, item) for item in found)))
        kind, where, pin, parity, path = found[0]
        chain.parity ^= parity
        chain.route += path
        through_clamp = False

        # Output port
        if kind == "port":
            if where != "scan_out[%d]" % bit:
                raise gate.NetlistError("chain %d ends at %s" % (bit, where))
            return chain

        # Block instance
        cell = design.cell(where)
        if not gate.is_scan_flop(cell):
            inner_bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = blocks[cell][inner_bit]
            name = design.instance_name(where)
            chain.length += inner.length
            chain.parity ^= inner.parity
            chain.clocks |= {"%s/%s" % (name, clock) for clock in inner.clocks}
            chain.route.append("%s (%d flops)" % (name, inner.length))
            net = design.net(where, "scan_out[%d]" % inner_bit)
            if net is None:
                raise gate.NetlistError("chain %d: %s has no scan_out[%d] net" % (bit, name, inner_bit))
            through_clamp = True
            continue

        # Scan flop, which inverts
        if where in visited:
            raise gate.NetlistError("chain %d loops at %s" % (bit, design.instance_name(where)))
        visited.add(where)
        chain.flops.append(where)
        chain.length += 1
        chain.parity ^= 1
        chain.clocks.add(gate.clock_source(design, where) or "unknown")
        net = design.net(where, "QN")
        if net is None:
            raise gate.NetlistError("chain %d: %s has no QN net" % (bit, design.instance_name(where)))


def describe(design, item):
    kind, where, pin = item[:3]
    return where if kind == "port" else "%s/%s" % (design.instance_name(where), pin)


# Trace every chain and print it. Returns the chains, None where one breaks, and the faults.
def trace_level(design, chain_count, expected_clock, blocks=None):
    chains = []
    faults = []
    for bit in range(chain_count):
        try:
            chains.append(trace_chain(design, bit, blocks))
        except gate.NetlistError as error:
            faults.append(str(error))
            chains.append(None)

    # Scan flops on no chain
    on_chains = set()
    for chain in chains:
        if chain:
            on_chains.update(chain.flops)
    scan_flops = [index for index, (cell, _, _) in enumerate(design.module.instances) if gate.is_scan_flop(cell)]
    stray = [design.instance_name(index) for index in scan_flops if index not in on_chains]
    gate.log("  scan flops: %d, on the chains: %d" % (len(scan_flops), len(on_chains)))
    if stray:
        faults.append("%d scan flops are on no chain, e.g. %s" % (len(stray), ", ".join(stray[:3])))

    # Table of chains
    gate.log("  %-5s %6s  %-13s %-18s %s" % ("chain", "length", "inversion", "clock", "first .. last flop, or route"))
    for bit, chain in enumerate(chains):
        if chain is None:
            gate.log("  %-5d %6s  %-13s %-18s cannot be traced" % (bit, "-", "-", "-"))
            continue
        clocks = ",".join(sorted(chain.clocks))
        if chain.flops:
            ends = "%s .. %s" % (design.instance_name(chain.flops[0]), design.instance_name(chain.flops[-1]))
        else:
            ends = " ".join(chain.route)
        gate.log("  %-5d %6d  %-13s %-18s %s" % (bit, chain.length, "inverting" if chain.parity else "non-inverting",
                                                 clocks, ends))
        if chain.clocks != {expected_clock(bit)}:
            faults.append("chain %d is clocked by %s, expected %s alone" % (bit, clocks, expected_clock(bit)))
    for fault in faults:
        gate.log("  FAIL: " + fault)
    return chains, faults


# Bits in runs of 1 to RUN_LIMIT equal bits, one line a cycle, chain 0 rightmost.
# Long runs keep most flops still, which makes the gate simulation about ten
# times faster than random bits. Every flop still sees both edges and
# single-cycle pulses, and no shifted copy of the pattern matches itself.
def write_pattern(path, chain_count, cycles, seed):
    generator = random.Random(seed)
    columns = []
    for _ in range(chain_count):
        bits = []
        value = generator.randint(0, 1)
        while len(bits) < cycles:
            bits += [value] * generator.randint(1, RUN_LIMIT)
            value ^= 1
        columns.append(bits[:cycles])
    rows = [[columns[bit][cycle] for bit in range(chain_count)] for cycle in range(cycles)]
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(row[bit]) for bit in reversed(range(chain_count))) + "\n")
    return rows


def read_result(path, chain_count, cycles):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//") and not line.startswith("@"):
                rows.append([line[chain_count - 1 - bit] for bit in range(chain_count)])
    if len(rows) != cycles:
        raise gate.NetlistError("%s holds %d cycles, expected %d" % (path, len(rows), cycles))
    return rows


# The sample after clock edge n must be the bit driven before edge
# n - length + 1, inverted for an inverting chain.
def compare_chain(sent, received, bit, length, parity):
    cycles = len(sent)
    errors = 0
    first_error = None
    for cycle in range(length - 1, cycles):
        if received[cycle][bit] != str(sent[cycle - length + 1][bit] ^ parity):
            errors += 1
            if first_error is None:
                first_error = cycle
    checked = max(0, cycles - length + 1)
    if errors == 0:
        return checked > length, checked, "" if checked > length else "pattern no longer than the chain"

    # Look for the length that the chain shows instead
    note = "%d of %d bits wrong, first after edge %d" % (errors, checked, first_error)
    for latency in range(1, cycles // 2):
        for inversion in (0, 1):
            if all(received[cycle][bit] == str(sent[cycle - latency + 1][bit] ^ inversion)
                   for cycle in range(latency - 1, cycles)):
                return False, checked, note + ", behaves as a %s chain of %d" % (
                    "inverting" if inversion else "non-inverting", latency)
    unknown = sum(1 for cycle in range(length - 1, cycles) if received[cycle][bit] not in "01")
    return False, checked, note + (", %d samples unknown" % unknown if unknown else "")


def check_results(chains, sent, received, label):
    failing = set()
    for bit, chain in enumerate(chains):
        passed, checked, note = compare_chain(sent, received, bit, chain.length, chain.parity)
        gate.log("  %s chain %2d: length %5d, %5d bits checked, %s%s"
                 % (label, bit, chain.length, checked, "PASS" if passed else "FAIL", " (%s)" % note if note else ""))
        if not passed:
            failing.add(bit)
    return failing


# Shift the longest chain's length twice, so that every chain carries a pattern longer than itself
def pattern_cycles(chains):
    return 2 * max(chain.length for chain in chains) + 32


def compile_bench(work, bench, sources, top_module):
    image = os.path.join(work, top_module + ".vvp")
    command = ["iverilog", "-g2005", "-o", image, "-s", top_module, "-I", work, bench] + sources
    seconds = gate.run(command, os.path.join(work, top_module + "_compile.log"), SIM_LIMIT)
    gate.log("  compiled %s in %.0f s" % (top_module, seconds))
    return image


def simulate(work, image, name, arguments):
    log_path = os.path.join(work, name + ".log")
    seconds = gate.run(["vvp", "-n", image] + arguments, log_path, SIM_LIMIT)
    with open(log_path) as handle:
        if "scan shift: done" not in handle.read():
            raise gate.NetlistError("simulation %s did not finish (log %s)" % (name, log_path))
    return seconds


def cell_library(work, designs):
    cells = set()
    for design in designs:
        cells |= {cell for cell, _, _ in design.module.instances}
    return gate.write_cell_library(cells - {"tcc_slice"}, os.path.join(work, "cells.v"), extra_models)


# Trace and shift the slice's four chains. Returns the failure count, the
# chains, the design and the failing chains.
def run_slice(netlist, work, seed):
    os.makedirs(work, exist_ok=True)
    gate.log("== slice %s" % netlist)
    design = gate.read_design(netlist, "tcc_slice")
    chains, faults = trace_level(design, SLICE_CHAINS, lambda bit: "core_clk")
    untraced = {bit for bit, chain in enumerate(chains) if chain is None}
    if untraced:
        return len(faults), chains, design, untraced

    cycles = pattern_cycles(chains)
    pattern = os.path.join(work, "pattern.txt")
    result = os.path.join(work, "result.txt")
    sent = write_pattern(pattern, SLICE_CHAINS, cycles, seed)
    image = compile_bench(work, os.path.join(gate.REPO, "tb/gate/tcc_slice_scan_tb.v"),
                          [netlist] + cell_library(work, [design]), "tcc_slice_scan_tb")
    gate.log("  shifting %d cycles at 10 ns" % cycles)
    seconds = simulate(work, image, "shift", ["+cycles=%d" % cycles, "+pattern=" + pattern, "+result=" + result])
    gate.log("  simulated in %.0f s" % seconds)
    failing = check_results(chains, sent, read_result(result, SLICE_CHAINS, cycles), "slice")
    return len(failing) + len(faults), chains, design, failing


def write_clamp_force(path, enables, source):
    lines = ["// Generated by scripts/scan_shift.py from %s" % source] + gate.clamp_force_task(enables)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def top_clock(bit):
    if bit == TOP_REG_CHAIN:
        return "reg_clk"
    if bit in TOP_CORE_CHAINS:
        return "core_clk"
    return "u_slice%d/core_clk" % (bit // 4)


# Trace the top's 24 chains through the slices, and shift them with the
# clamp enables forced to 4'b0000 and to 4'b1111, both runs at once
def run_top(top_netlist, slice_netlist, slice_chains, slice_design, work, seed):
    os.makedirs(work, exist_ok=True)
    gate.log("== top %s with slices from %s" % (top_netlist, slice_netlist))
    design = gate.read_design(top_netlist, "tcc_top", {"tcc_slice": slice_design.module.pin_directions()})
    enables = gate.clamp_enables(design)
    for slice_index, net in enumerate(enables):
        gate.log("  clamp enable of slice %d: net %s" % (slice_index, gate.plain(net)))
    chains, faults = trace_level(design, TOP_CHAINS, top_clock, {"tcc_slice": slice_chains})
    if any(chain is None for chain in chains):
        return len(faults)

    cycles = pattern_cycles(chains)
    pattern = os.path.join(work, "pattern.txt")
    sent = write_pattern(pattern, TOP_CHAINS, cycles, seed)
    write_clamp_force(os.path.join(work, "clamp_force.vh"), enables, top_netlist)
    image = compile_bench(work, os.path.join(gate.REPO, "tb/gate/tcc_top_scan_tb.v"),
                          [top_netlist, slice_netlist] + cell_library(work, [design, slice_design]),
                          "tcc_top_scan_tb")

    gate.log("  shifting %d cycles at 10 ns with iso_en forced to 4'b0000 and 4'b1111" % cycles)
    runs = {"iso_en_0000": 0, "iso_en_1111": 15}
    started = time.time()
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(simulate, work, image, name,
                                  ["+cycles=%d" % cycles, "+pattern=" + pattern,
                                   "+result=" + os.path.join(work, name + ".txt"), "+iso_en=%d" % value])
                for name, value in runs.items()}
        for name, job in jobs.items():
            gate.log("  %s simulated in %.0f s" % (name, job.result()))
    gate.log("  both runs took %.0f s" % (time.time() - started))

    failures = len(faults)
    for name in runs:
        received = read_result(os.path.join(work, name + ".txt"), TOP_CHAINS, cycles)
        failures += len(check_results(chains, sent, received, name))
    return failures


# Copy a netlist with one pin of one instance reconnected
def break_netlist(source, target, instance, pin, replacement):
    with open(source) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if start is None:
        raise gate.NetlistError("instance %s not found in %s" % (gate.plain(instance), source))
    end = text.index(";", start.end())
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, replacement), text[start.start():end])
    if count != 1:
        raise gate.NetlistError("pin %s of %s not found" % (pin, gate.plain(instance)))
    with open(target, "w") as handle:
        handle.write(text[:start.start()] + body + text[end:])


# Break copies of the slice netlist and expect the check to fail on the broken chain alone
def self_test(slice_netlist, work, seed):
    gate.log("== self-test on copies of %s" % slice_netlist)
    os.makedirs(work, exist_ok=True)
    design = gate.read_design(slice_netlist, "tcc_slice")
    chains, faults = trace_level(design, SLICE_CHAINS, lambda bit: "core_clk")
    if faults:
        raise gate.NetlistError("the unbroken netlist fails already")
    cut_flop = design.module.instances[chains[1].flops[len(chains[1].flops) // 2]][1]
    held_flop = design.module.instances[chains[2].flops[len(chains[2].flops) // 3]][1]

    # Cut one scan input, then tie one scan enable low
    cases = [
        ("si_cut", cut_flop, "SI", "", {1}),
        ("se_low", held_flop, "SE", "1'b0", {2}),
    ]
    passed = True
    for name, flop, pin, replacement, broken in cases:
        case_dir = os.path.join(work, name)
        os.makedirs(case_dir, exist_ok=True)
        netlist = os.path.join(case_dir, "tcc_slice.v")
        break_netlist(slice_netlist, netlist, flop, pin, replacement)
        gate.log("-- %s: %s of %s connected to '%s'" % (name, pin, gate.plain(flop), replacement))
        failures, _, _, failing = run_slice(netlist, case_dir, seed)
        if failures == 0:
            gate.log("-- %s: FAIL, the check passed a broken netlist" % name)
            passed = False
        elif failing != broken:
            gate.log("-- %s: FAIL, chains %s failed, expected %s" % (name, sorted(failing), sorted(broken)))
            passed = False
        else:
            gate.log("-- %s: check failed as expected, on chain %s" % (name, ", ".join(map(str, sorted(failing)))))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--slice", default=os.path.join(gate.REPO, "build/tcc_slice/final.v"), help="slice netlist")
    parser.add_argument("--top", default=os.path.join(gate.REPO, "build/tcc_top/final.v"), help="top netlist")
    parser.add_argument("--work", default=os.path.join(gate.REPO, "build/gate/scan_shift"),
                        help="folder for models, patterns and logs")
    parser.add_argument("--level", choices=("slice", "both"), default="both",
                        help="the slice netlist alone, or the slice and then the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit-flops", action="store_true", help="simulate the scan flops with the kit's own model")
    parser.add_argument("--self-test", action="store_true",
                        help="break copies of the slice netlist and expect failures")
    args = parser.parse_args()

    started = time.time()
    if args.kit_flops:
        extra_models.clear()
    needs_top = args.level != "slice" and not args.self_test
    for path in [args.slice] + ([args.top] if needs_top else []):
        if not os.path.isfile(path):
            gate.log("scan shift: FAIL, netlist %s not found" % path)
            return 1
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        gate.log("scan shift: FAIL, Icarus Verilog not found")
        return 1

    try:
        if args.self_test:
            passed = self_test(args.slice, os.path.join(args.work, "self_test"), args.seed)
            gate.log("scan shift self-test: %s (%.0f s)" % ("PASS" if passed else "FAIL", time.time() - started))
            return 0 if passed else 1

        failures, slice_chains, slice_design, _ = run_slice(args.slice, os.path.join(args.work, "slice"), args.seed)
        if needs_top:
            if any(chain is None for chain in slice_chains):
                gate.log("== top not run: the slice chains do not trace")
                failures += 1
            else:
                failures += run_top(args.top, args.slice, slice_chains, slice_design,
                                    os.path.join(args.work, "top"), args.seed)
    except gate.NetlistError as error:
        gate.log("scan shift: FAIL, %s" % error)
        return 1

    gate.log("scan shift: %s, %d failures (%.0f s)" % ("PASS" if failures == 0 else "FAIL", failures,
                                                       time.time() - started))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
