#!/usr/bin/env python3
"""Scan shift simulation of the stitched upt netlist through every chain."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VERILOG = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
KIT_COMBINATIONAL = ["SIMPLE", "AO", "OA", "INVBUF"]

failures = []


def result(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


def finish():
    if failures:
        print(f"scan_shift_sim: {len(failures)} failed ({', '.join(failures)})")
        sys.exit(1)
    print("scan_shift_sim: all passed")
    sys.exit(0)


# A step that runs past its time limit counts as failed.
def run(command, log, limit, cwd=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {limit} s\n")
            return -1


def tail(log, lines=15):
    with open(log) as handle:
        return "".join(handle.readlines()[-lines:])


# netlist parsing
# Only single-net connections matter here. Bus concatenations (the SRAM pins)
# are skipped.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    ports = {}
    for port, net in ASSIGN.findall(text):
        if port.startswith("scan_out["):
            ports.setdefault(net, []).append(port)
    return instances, loads, ports


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV)", master) is not None


# chain tracing
# From a net, follow buffers and inverters to the SI pins and scan_out ports it
# reaches, with the number of inversions on the way.
def chain_loads(net, instances, loads, ports):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for port in ports.get(net, []):
            found.append(("port", port, inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI":
                found.append(("flop", name, inversions))
            elif pin == "A" and is_buffer(master) and "Y" in pins:
                pending.append((pins["Y"], inversions + master.startswith("INV")))
    return found


def trace_chain(chain, instances, loads, ports):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        found = chain_loads(net, instances, loads, ports)
        flop_loads = [item for item in found if item[0] == "flop"]
        port_loads = [item for item in found if item[0] == "port"]
        if len(flop_loads) == 1:
            name = flop_loads[0][1]
            if name in visited:
                return flops, inversions, None, f"loops back to {name}"
            visited.add(name)
            flops.append(name)
            inversions += flop_loads[0][2] + 1
            net = instances[name][1].get("QN")
            if net is None:
                return flops, inversions, None, f"{name} has no QN net"
        elif not flop_loads and len(port_loads) == 1:
            return flops, inversions + port_loads[0][2], port_loads[0][1], None
        else:
            return flops, inversions, None, f"forks or stops after {len(flops)} flops"


# cell models
# The kit's combinational models are used as they are, without their specify
# blocks, and every model is copied to the LVT and SLVT names.
def write_cell_models(path, masters):
    sources = [glob.glob(f"{KIT_VERILOG}/stdcell/asap7sc7p5t_{group}_RVT_TT_*.v")[0]
               for group in KIT_COMBINATIONAL]
    sources.append(os.path.join(ROOT, "tb/scan/upt_scan_cells.v"))
    modules = {}
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        text = re.sub(r"primitive\b.*?endprimitive", "", text, flags=re.S)
        text = re.sub(r"specify\b.*?endspecify", "", text, flags=re.S)
        for body in re.findall(r"^module\b.*?^endmodule", text, flags=re.S | re.M):
            name = re.match(r"module\s+(\w+)", body).group(1)
            modules[name] = body
    missing = []
    with open(path, "w") as handle:
        for master in sorted(masters):
            match = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", master)
            if not match:
                continue
            body = modules.get(match.group(1) + "R")
            if body is None:
                missing.append(master)
                continue
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + match.group(2), body, count=1))
            handle.write("\n\n")
    return missing


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of upt")
    parser.add_argument("design", help="database (.odb) or netlist (.v) with stitched chains")
    parser.add_argument("--out", help="work folder (default build/checks/scan/NAME)")
    parser.add_argument("--chains", type=int, default=int(os.environ.get("SCAN_CHAINS", 8)))
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    design = os.path.abspath(arguments.design)
    name = os.path.splitext(os.path.basename(design))[0]
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build/checks/scan", name))
    os.makedirs(out, exist_ok=True)
    start = time.time()

    # netlist
    if not os.path.isfile(design):
        result(False, "netlist", f"{design} is missing")
        finish()
    if design.endswith(".odb"):
        netlist = os.path.join(out, name + ".v")
        script = os.path.join(out, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {design}\nwrite_verilog {netlist}\n")
        status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                     os.path.join(out, "write_netlist.log"), 300)
        if status or not os.path.isfile(netlist):
            result(False, "netlist", f"write_verilog failed\n{tail(os.path.join(out, 'write_netlist.log'))}")
            finish()
    else:
        netlist = design
    instances, loads, ports = read_netlist(netlist)
    if "upt" not in open(netlist).read(4096) or not instances:
        result(False, "netlist", f"no upt module with instances in {netlist}")
        finish()
    result(True, "netlist", f"{netlist}, {len(instances)} instances")

    # chain lengths
    # The flow cuts the scan flops into equal strips, so every chain holds the
    # total divided by the chain count, rounded down or up.
    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDFH")]
    shortest = len(scan_flops) // arguments.chains
    longest = -(-len(scan_flops) // arguments.chains)
    chains = []
    for chain in range(arguments.chains):
        flops, inversions, port, problem = trace_chain(chain, instances, loads, ports)
        expected_port = f"scan_out[{chain}]"
        if problem is None and port != expected_port:
            problem = f"ends on {port}"
        if problem is None and not shortest <= len(flops) <= longest:
            problem = f"{len(flops)} flops, expected {shortest} or {longest}"
        result(problem is None, f"chain {chain} netlist",
               problem or f"{len(flops)} flops, {inversions} inversions")
        chains.append((len(flops), inversions % 2, problem is None))
    if not all(ok for _, _, ok in chains):
        finish()

    # models and testbench
    masters = {master for master, _ in instances.values()}
    cells = os.path.join(out, "cells.v")
    missing = write_cell_models(cells, masters)
    if missing:
        result(False, "cell_models", f"no model for {', '.join(sorted(missing))}")
        finish()
    rams = sorted({master for master in masters if master.startswith("fakeram")})
    ram_models = [os.path.join(KIT_VERILOG, ram + ".v") for ram in rams]

    # Verilator build
    # The build runs --jobs compile jobs, and the model runs on one thread.
    cycles = max(length for length, _, _ in chains) + 1024
    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "upt_scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--timescale", "1ns/10ps", "--threads", "1", "--build-jobs", str(arguments.jobs),
               "--output-split", "20000", "-CFLAGS", "-O1", "-Mdir", build,
               os.path.join(ROOT, "tb/scan/upt_scan_tb.sv"), cells, *ram_models, netlist]
    build_start = time.time()
    status = run(command, os.path.join(out, "verilator.log"), 3600)
    if status:
        result(False, "build", f"Verilator failed\n{tail(os.path.join(out, 'verilator.log'))}")
        finish()
    result(True, "build", f"Verilator, {time.time() - build_start:.0f} s")

    # shift
    trace = os.path.join(out, "shift_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    run_start = time.time()
    status = run([os.path.join(build, "Vupt_scan_tb"), f"+cycles={cycles}"],
                 os.path.join(out, "simulation.log"), 1800, cwd=out)
    if status or not os.path.isfile(trace):
        result(False, "shift", f"simulation failed\n{tail(os.path.join(out, 'simulation.log'))}")
        finish()
    inputs = []
    outputs = []
    with open(trace) as handle:
        for line in handle:
            _, value_in, value_out = line.split()
            inputs.append(int(value_in, 16))
            outputs.append(int(value_out, 16))
    if len(inputs) != cycles:
        result(False, "shift", f"{len(inputs)} of {cycles} cycles in {trace}")
        finish()
    result(True, "shift", f"{cycles} cycles with scan_en high, {time.time() - run_start:.0f} s")

    # compare
    # scan_out[i] at cycle t must equal scan_in[i] at cycle t - length, inverted
    # when the chain's inversion count is odd.
    def matches(chain, lag, parity):
        return all(((outputs[cycle] >> chain) & 1) == (((inputs[cycle - lag] >> chain) & 1) ^ parity)
                   for cycle in range(lag, cycles))

    for chain, (length, parity, _) in enumerate(chains):
        if matches(chain, length, parity):
            result(True, f"chain {chain} shift",
                   f"pattern returned after {length} cycles, {'inverted' if parity else 'true'}")
            continue
        found = [(lag, flip) for lag in range(0, cycles - 256) for flip in (0, 1)
                 if matches(chain, lag, flip)]
        seen = (f"pattern returned after {found[0][0]} cycles, {'inverted' if found[0][1] else 'true'}"
                if found else "pattern never returned")
        result(False, f"chain {chain} shift",
               f"expected after {length} cycles, {'inverted' if parity else 'true'}, {seen}")

    print(f"scan_shift_sim: {time.time() - start:.0f} s in total")
    finish()


if __name__ == "__main__":
    main()
