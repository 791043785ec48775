#!/usr/bin/env python3
"""Scan flush: shift patterns through every scan chain of the placed netlist.

    make scan-flush                                   passes when all eight chains shift every pattern
    make scan-flush SCAN_FLUSH_FLAGS=--swap-chains    swaps two chain connections in a copy: must fail
    python3 tests/scan/scan_flush.py --help           options (run from the repository, with the
                                                      Makefile's exports LIBS_SS, LIBS_SS_SLVT and FLOW_DIR)

The netlist is written from the placed database by flow/write_netlist.tcl, without
physical-only cells. The cells are modelled from the kit's Liberty by Yosys (read_liberty).
Liberty gives no function for the integrated clock gates, so they get a latch model here,
and the SRAM macros take the plain RAM models of sim/models.

Each chain is traced in the netlist from scan_in[k] through buffers and inverters to the
SI pins and on to scan_out[k]. Every scan flop must lie on exactly one chain, and each
chain must be as long as the flow's split of the flops into eight gives it. The testbench
then holds test_mode and scan_en high, clocks scan_clk, and shifts a walking one and an
alternating pattern into every chain. scan_out[k] must give the pattern back after exactly
the chain's length, inverted when the chain has an odd number of inversions (the SDFH
cells have only QN), with no unknown value. Verilator runs the bench twice, from two random
initial states, so a bit that the shift does not set fails one of them. Icarus
(--simulator icarus) tracks unknown values directly, but takes about 12 minutes.

With --swap-chains, the scan inputs of flop 400 of chain 2 and flop 1200 of chain 5 trade
their nets in a copy of the netlist (build/scan/place_swapped.v). The bench keeps the
chains of the unchanged netlist as its expectation, so both the trace and the simulation
must fail. The summary goes to build/scan/result.txt (result_swapped.txt for the bad
input). The script exits with 1 when the check fails or cannot run.
"""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAINS = 8
PATTERN_MARGIN = 64
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")

CLOCK_GATE_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, timeout=600, environment=None):
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    except OSError as error:
        raise CheckError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        raise CheckError(f"{command[0]} failed (log {log})")
    return time.time() - started


def liberty_files():
    files = os.environ.get("LIBS_SS", "").split() + os.environ.get("LIBS_SS_SLVT", "").split()
    if not files:
        raise CheckError("LIBS_SS and LIBS_SS_SLVT are not set: run through make scan-flush")
    for name in files:
        if not os.path.exists(name):
            raise CheckError(f"no Liberty file {name}")
    return files


def write_netlist(odb, build):
    # a copy of the database, so a flow writing its own stage cannot change it under the test
    copy = os.path.join(build, "place.odb")
    shutil.copyfile(odb, copy)
    netlist = os.path.join(build, "place.v")
    environment = dict(os.environ, NETLIST_ODB=copy, NETLIST_VERILOG=netlist)
    command = ["openroad", "-no_init", "-exit", os.path.join(os.environ.get("FLOW_DIR", "flow"), "write_netlist.tcl")]
    seconds = run(command, os.path.join(build, "write_netlist.log"), environment=environment)
    if not os.path.exists(netlist):
        raise CheckError("openroad wrote no netlist")
    return netlist, seconds


def write_cell_models(build, libraries):
    cells = os.path.join(build, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {name}" for name in libraries] + [f"write_verilog -noattr {cells}"])
    seconds = run(["yosys", "-q", "-p", script], os.path.join(build, "cells.log"))

    # read_liberty leaves out cells whose state is a statetable, such as the clock gates
    with open(cells) as handle:
        modelled = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))
    clock_gates = set()
    for name in libraries:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            clock_gates.update(re.findall(r"cell \((ICG\w+)\)", handle.read()))
    models = os.path.join(build, "clock_gates.sv")
    with open(models, "w") as handle:
        for name in sorted(clock_gates - modelled):
            handle.write(CLOCK_GATE_MODEL.format(name=name))
    memories = sorted(glob.glob(os.path.join(ROOT, "sim", "models", "fakeram*.sv")))
    if not memories:
        raise CheckError("no SRAM models in sim/models")
    return [cells, models] + memories, seconds


def read_netlist(netlist):
    with open(netlist) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[match.group(2).strip()] = (match.group(1), pins)
    return text, instances


def trace_chains(instances):
    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))
    flops = sorted(name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell))
    other = sorted({cell for cell, pins in instances.values() if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell) and not cell.startswith("ICG")})
    if other:
        raise CheckError(f"flip-flops or latches outside scan: {' '.join(other)}")

    # the next chain element reached from a net through buffers and inverters, with their inversions
    def successors(net, inversions, found, depth=0):
        if depth > 64:
            raise CheckError(f"buffer path from {net} deeper than 64 cells")
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                successors(pins["Y"], inversions + (1 if INVERTER.match(cell) else 0), found, depth + 1)
        port = re.match(r"^scan_out\[(\d+)\]$", net)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        return found

    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        order = []
        inversions = 0
        while True:
            found = successors(net, 0, [])
            if len(found) != 1:
                raise CheckError(f"chain {chain} after {len(order)} flops: net {net} reaches {len(found)} chain elements")
            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if target != chain:
                    raise CheckError(f"chain {chain} ends on scan_out[{target}]")
                break
            if target in seen:
                raise CheckError(f"chain {chain} reaches {target} a second time")
            seen.add(target)
            order.append(target)
            # the sdfh cells give qn only, so each flop inverts
            inversions += 1
            net = instances[target][1]["QN"]
        chains.append((order, inversions))
    missing = len(flops) - len(seen)
    return flops, chains, missing


def swap_chain_connections(text, instances, chains, build):
    # scan inputs of flop 400 of chain 2 and flop 1200 of chain 5 trade their nets
    first = chains[2][0][400]
    second = chains[5][0][1200]
    nets = {first: instances[second][1]["SI"], second: instances[first][1]["SI"]}
    for name, net in nets.items():
        # an escaped identifier ends at a space
        if net.startswith("\\"):
            net += " "
        escaped = re.escape(name if name.startswith("\\") else " " + name)
        pattern = re.compile(r"(" + escaped + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + f".SI({net})", text, count=1)
        if count != 1:
            raise CheckError(f"cannot find the scan input of {name}")
    swapped = os.path.join(build, "place_swapped.v")
    with open(swapped, "w") as handle:
        handle.write(text)
    print(f"bad input: SI of {first} (chain 2, flop 400) and of {second} (chain 5, flop 1200) swapped in {swapped}")
    return swapped


def split_lengths(count):
    # the flow cuts the flops, sorted by location, into eight runs of equal count
    return [(chain + 1) * count // CHAINS - chain * count // CHAINS for chain in range(CHAINS)]


def write_header(build, chains):
    lengths = ", ".join(f"16'd{len(order)}" for order, inversions in reversed(chains))
    inverts = "".join(str(inversions % 2) for order, inversions in reversed(chains))
    with open(os.path.join(build, "chains.svh"), "w") as handle:
        handle.write("// written by tests/scan/scan_flush.py from the netlist under test\n")
        handle.write(f"localparam logic [{16 * CHAINS - 1}:0] CHAIN_LENGTHS = {{{lengths}}};\n")
        handle.write(f"localparam logic [{CHAINS - 1}:0] CHAIN_INVERTS = {CHAINS}'b{inverts};\n")
        handle.write(f"localparam int PATTERN_MARGIN = {PATTERN_MARGIN};\n")


def simulate(build, netlist, models, simulator, threads):
    bench = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")
    sources = [bench, netlist] + models
    if simulator == "icarus":
        image = os.path.join(build, "scan_flush.vvp")
        compile_seconds = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-I", build, "-o", image] + sources,
                              os.path.join(build, "compile.log"))
        runs = [("four-state", ["vvp", "-n", image])]
    else:
        # the c++ is built without optimization: that halves the build, and the run takes seconds anyway
        objects = os.path.join(build, "verilator")
        compile_seconds = run(["verilator", "--binary", "-j", str(threads), "--x-initial", "unique",
                               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_flush_tb",
                               "-I" + build, "--Mdir", objects, "-o", "scan_flush",
                               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
                              os.path.join(build, "compile.log"), timeout=1200)
        # two-state: the flops start from two random states, so a scan_out bit that the shift does not set
        # differs between the runs and fails at least one of them
        image = os.path.join(objects, "scan_flush")
        runs = [(f"random initial state, seed {seed}", [image, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
                for seed in (1, 2)]
    outputs = []
    run_seconds = 0
    for index, (name, command) in enumerate(runs):
        log = os.path.join(build, f"simulation_{index}.log")
        run_seconds += run(command, log, timeout=1200)
        with open(log) as handle:
            outputs.append((name, handle.read().strip().splitlines()))
    return outputs, compile_seconds, run_seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], epilog=__doc__.split("\n\n", 2)[2],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", default="build/catnip_itm/place.odb", help="placed database")
    parser.add_argument("--build", default="build/scan", help="build folder")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="verilator (two runs from random states, about 2 minutes) or icarus (four-state, about 12 minutes)")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs")
    parser.add_argument("--swap-chains", action="store_true",
                        help="simulate a copy of the netlist with two chain connections swapped (a bad input: must fail)")
    arguments = parser.parse_args()
    build = os.path.join(ROOT, arguments.build)
    os.makedirs(build, exist_ok=True)
    result_file = os.path.join(build, "result_swapped.txt" if arguments.swap_chains else "result.txt")
    started = time.time()
    report = []
    try:
        if not os.path.exists(os.path.join(ROOT, arguments.odb)):
            raise CheckError(f"no placed database {arguments.odb}")
        netlist, netlist_seconds = write_netlist(os.path.join(ROOT, arguments.odb), build)
        models, model_seconds = write_cell_models(build, liberty_files())
        text, instances = read_netlist(netlist)
        flops, chains, missing = trace_chains(instances)
        trace_fails = []

        # the bad input keeps the chains of the good netlist as expectation, so the simulation must see the swap
        if arguments.swap_chains:
            netlist = swap_chain_connections(text, instances, chains, build)
            text, instances = read_netlist(netlist)
            try:
                trace_chains(instances)
            except CheckError as error:
                trace_fails.append(str(error))

        # the netlist's chains against the flow's split
        lengths = [len(order) for order, inversions in chains]
        expected = split_lengths(len(flops))
        if missing:
            trace_fails.append(f"{missing} scan flops on no chain")
        if lengths != expected:
            trace_fails.append(f"chain lengths {lengths} differ from the split {expected} of {len(flops)} flops")
        report.append(f"netlist: {len(instances)} cells, {len(flops)} scan flops, {len(lengths)} chains")
        for chain, (order, inversions) in enumerate(chains):
            report.append(f"trace: chain {chain}, {len(order)} flops, {inversions} inversions "
                          f"({len(order)} QN stages, {inversions - len(order)} inverters)")
        report.extend(f"trace: {fault}" for fault in trace_fails)

        write_header(build, chains)
        outputs, compile_seconds, run_seconds = simulate(build, netlist, models, arguments.simulator, arguments.threads)
        passed = not trace_fails
        for name, lines in outputs:
            report.append(f"simulation, {name}:")
            report.extend("  " + line for line in lines if line.startswith(("chain ", "pattern:", "SCAN FLUSH")))
            passed = passed and "SCAN FLUSH PASS" in lines
        report.append(f"runtime: netlist {netlist_seconds:.0f} s, cell models {model_seconds:.0f} s, "
                      f"{arguments.simulator} compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, "
                      f"total {time.time() - started:.0f} s")
    except (CheckError, OSError, ValueError) as error:
        report.append(f"error: {error}")
        passed = False
    report.insert(0, f"scan flush of {arguments.odb}{' with two chain connections swapped' if arguments.swap_chains else ''}")
    report.append("SCAN FLUSH PASS" if passed else "SCAN FLUSH FAIL")
    with open(result_file, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
