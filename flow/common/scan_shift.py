#!/usr/bin/env python3
# Scan shift simulation of a placed netlist

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Trace every scan chain of a placed database and shift a pattern through it.")
parser.add_argument("--odb", help="placed database to write the netlist from")
parser.add_argument("--netlist", required=True, help="netlist to write from --odb, or to read")
parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the top instantiates")
parser.add_argument("--top", required=True)
parser.add_argument("--clock", required=True, help="port that takes the scan clock")
parser.add_argument("--forward", action="append", default=[],
                    help="clock output port that must carry every scan clock pulse in shift mode")
parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE for an input held other than 0")
parser.add_argument("--model", action="append", default=[], help="simulation model of cells and macros")
parser.add_argument("--bench", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--jobs", type=int, default=2, help="compile jobs for Verilator")
parser.add_argument("--outside", default="(?!)",
                    help="pattern of the flops outside the chains, whose paths the shift constraints except")
parser.add_argument("--fault", choices=["swap", "enable", "outside", "forward"],
                    help="plant a fault in a copy of the netlist first: swap the scan inputs of two flops of chain 0, "
                         "tie one flop's scan enable low, drive it from a flop outside the chains, or tie low the "
                         "input of the cell that drives the last --forward port")
arguments = parser.parse_args()
build = pathlib.Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)


def fail(reason):
    print(f"SCAN FAIL {reason}")
    sys.exit(1)


# write the netlist
if arguments.odb:
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {arguments.odb}\nwrite_verilog {arguments.netlist}\n")
    print(f"scan: writing {arguments.netlist} from {arguments.odb}")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not pathlib.Path(arguments.netlist).is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"write_verilog from {arguments.odb} failed")


# Read a structural netlist into ports, instances and the pins on each net, with assigns as aliases.
def read_netlist(path):
    modules = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = {}
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for port in names.split(","):
                port = port.strip()
                if msb:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{port}[{bit}]"] = direction
                else:
                    ports[port] = direction
        alias = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            alias[left] = right
        instances = {}
        loads = collections.defaultdict(list)
        for cell, instance, pins in re.findall(r"^\s*(\S+)\s+(\S+(?: )?)\s*\((\s*\..*?)\);\s*$", body, re.S | re.M):
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\((\s*[^()]*?\s*)\)", pins):
                net = net.strip()

                # split a bus pin of a block into its bits, most significant first
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    named = [(f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits)]
                else:
                    named = [(pin, net)]
                for pin_name, bit in named:
                    bit = alias.get(bit, bit)
                    connections[pin_name] = bit
                    loads[bit].append((instance.strip(), pin_name))
            instances[instance.strip()] = (cell, connections)
        outputs = {}
        for left, right in alias.items():
            if ports.get(left) == "output":
                outputs[right] = left
        modules[name] = {"ports": ports, "instances": instances, "loads": loads, "outputs": outputs}
    return modules


# Follow a chain from a net through buffers and inverters to its next scan element. Return the element and the
# inversions on the way, and fail unless exactly one element is reached.
def next_element(module, net, modules):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, invert = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        port = module["outputs"].get(net, net)
        if module["ports"].get(port) == "output" and port.startswith("scan_out["):
            found.append((("port", port), invert))
        for instance, pin in module["loads"].get(net, []):
            cell, connections = module["instances"][instance]
            if re.match(r"(BUF|HB)", cell) and pin == "A":
                stack.append((connections["Y"], invert))
            elif cell.startswith("INV") and pin == "A":
                stack.append((connections["Y"], invert ^ 1))
            elif cell.startswith("SDF") and pin == "SI":
                found.append((("flop", instance), invert))
            elif re.match(r"D[HL]Lx", cell) and pin == "D":
                found.append((("latch", instance), invert))
            elif cell in modules and pin.startswith("scan_in"):
                found.append((("block", instance, pin), invert))
    return found


# Walk one chain to its scan_out port. Return the port, the flops and latches passed, the inversion and the top
# module's own flops in chain order.
def trace(modules, top, start):
    module = modules[top]
    net = start
    flops = 0
    latches = 0
    invert = 0
    own = []
    while True:
        found = next_element(module, net, modules)
        if len(found) != 1:
            names = ", ".join(str(element[0]) for element in found) or "nothing"
            raise ValueError(f"{top}: chain from {start} reaches {names} after {flops} flops at net {net}")
        element, inversions = found[0]
        invert ^= inversions
        kind = element[0]
        if kind == "port":
            return element[1], flops, latches, invert, own
        cell, connections = module["instances"][element[1]]
        if kind == "flop":
            flops += 1
            invert ^= 1
            own.append(element[1])
            net = connections["QN"]
        elif kind == "latch":
            latches += 1
            net = connections["Q"]
        else:
            end, block_flops, block_latches, block_invert, _ = trace(modules, cell, element[2])
            flops += block_flops
            latches += block_latches
            invert ^= block_invert
            net = connections[end]


# count the scan flops of a module and of every block inside it
def scan_flops(modules, name):
    count = 0
    for cell, _ in modules[name]["instances"].values():
        if cell.startswith("SDF"):
            count += 1
        elif cell in modules:
            count += scan_flops(modules, cell)
    return count


# Rewrite one pin of one instance in the netlist text.
def rewire(text, instance, pin, net):
    head = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not head:
        fail(f"fault: instance {instance} not found")
    end = text.index(");", head.end())
    body = text[head.end():end]
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", body)
    if count != 1:
        fail(f"fault: pin {pin} of {instance} not found")
    return text[:head.end()] + body + text[end:]


modules = read_netlist(arguments.netlist)
for path in arguments.block:
    modules.update(read_netlist(path))
if arguments.top not in modules:
    fail(f"{arguments.top} is not in {arguments.netlist}")
top = modules[arguments.top]

# Plant the fault in a copy of the netlist: on a forwarded clock's driver, or in the top module's own part of chain 0.
if arguments.fault == "forward":
    if not arguments.forward:
        fail("fault: no --forward port to cut")
    port = arguments.forward[-1]
    net = next((net for net, name in top["outputs"].items() if name == port), port)
    drivers = [name for name, (cell, connections) in top["instances"].items()
               if connections.get("Y") == net and "A" in connections]
    if len(drivers) != 1:
        fail(f"fault: {port} has {len(drivers)} drivers with an input A")
    text = rewire(pathlib.Path(arguments.netlist).read_text(), drivers[0], "A", "1'b0")
    print(f"scan: fault: tied the input of {drivers[0]}, which drives {port}, low")
elif arguments.fault:
    try:
        own = trace(modules, arguments.top, "scan_in[0]")[4]
    except ValueError as error:
        fail(f"fault: chain 0 of the netlist as given is broken: {error}")
    if len(own) < 12:
        fail(f"fault: chain 0 has only {len(own)} flops of {arguments.top} itself")
    text = pathlib.Path(arguments.netlist).read_text()
    first, second = own[len(own) // 2], own[len(own) // 2 + 4]
    if arguments.fault == "swap":
        first_input = top["instances"][first][1]["SI"]
        second_input = top["instances"][second][1]["SI"]
        text = rewire(rewire(text, first, "SI", second_input), second, "SI", first_input)
        print(f"scan: fault: swapped the scan inputs of {first} and {second} in chain 0")
    elif arguments.fault == "enable":
        text = rewire(text, first, "SE", "1'b0")
        print(f"scan: fault: tied the scan enable of {first} in chain 0 low")
    else:
        outside = sorted(name for name, (cell, _) in top["instances"].items() if cell.startswith("DFF"))
        if not outside:
            fail("fault: the netlist has no flop outside the chains")
        text = rewire(text, first, "SE", top["instances"][outside[0]][1]["QN"])
        print(f"scan: fault: drove the scan enable of {first} in chain 0 from {outside[0]}")
if arguments.fault:
    faulty = build / f"{arguments.top}_{arguments.fault}.v"
    faulty.write_text(text)
    arguments.netlist = str(faulty)
    modules.update(read_netlist(faulty))
    top = modules[arguments.top]

# trace each chain from its scan_in bit
scan_inputs = sorted((port for port in top["ports"] if re.fullmatch(r"scan_in\[\d+\]", port)),
                     key=lambda port: int(re.search(r"\d+", port).group()))
if not scan_inputs:
    fail(f"{arguments.top} has no scan_in port")
plusargs = []
chained = 0
for index, port in enumerate(scan_inputs):
    try:
        end, flops, latches, invert, _ = trace(modules, arguments.top, port)
    except ValueError as error:
        fail(f"chain {index} is broken: {error}")
    if end != f"scan_out[{index}]":
        fail(f"chain {index} ends at {end}")
    print(f"scan: chain {index} {port} to {end}: {flops} flops, {latches} lockup latches, "
          f"{'inverting' if invert else 'not inverting'}")
    plusargs += [f"+length{index}={flops}", f"+invert{index}={invert}"]
    chained += flops

# every scan flop must sit on exactly one chain
total = scan_flops(modules, arguments.top)
print(f"scan: {chained} of {total} scan flops on {len(scan_inputs)} chains")
if chained != total:
    fail(f"{total - chained} scan flops are on no chain")

# Check the flops outside the chains. The shift constraints except every path into them, so each must match the
# pattern that they name, and what such a flop holds while shifting must never reach a chain: its outputs may reach
# only the data pins of scan flops, which take their scan input while scan_en is high, other flops outside the
# chains, the clock gates' functional enables, and the blocks' and the PLL's functional inputs.
outside = sorted(name for name, (cell, _) in top["instances"].items() if cell.startswith("DFF"))
for name in outside:
    if not re.search(arguments.outside, name):
        fail(f"{name} is outside the chains, and the shift constraints do not name it")
stack = [(net, name) for name in outside for pin, net in top["instances"][name][1].items() if pin in ("Q", "QN")]
seen = set()
while stack:
    net, source = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    for instance, pin in top["loads"].get(net, []):
        cell, connections = top["instances"][instance]
        functional_block_pin = cell in modules and pin not in ("clk", "test_mode", "scan_en") and not pin.startswith("scan_in")
        if cell.startswith("DFF") or (cell.startswith("SDF") and pin == "D") or (cell.startswith("ICG") and pin == "ENA") \
                or functional_block_pin or (cell == "tmt_pll" and pin != "ref_clk"):
            continue
        if cell.startswith(("SDF", "ICG", "DHL", "DLL")) or cell in modules or cell == "tmt_pll":
            fail(f"{source}, outside the chains, reaches pin {pin} of {instance} ({cell})")
        stack += [(out_net, source) for out_pin, out_net in connections.items() if out_pin in ("Y", "CON", "SN")]
print(f"scan: {len(outside)} flops outside the chains, each named by the shift constraints and reaching no chain")

# Wrap the top in fixed ports for the testbench, holding every other input at 0 or at its --tie value, and
# bring the forwarded clocks out on one bus, which is a tied bit when there are none.
ties = dict(tie.split("=") for tie in arguments.tie)
inputs = sorted({re.sub(r"\[\d+\]$", "", port) for port, direction in top["ports"].items() if direction == "input"})
for port in arguments.forward:
    if top["ports"].get(port) != "output":
        fail(f"{arguments.top} has no output port {port}")
connections = [f"    .{arguments.clock}(clk)", "    .test_mode(test_mode)", "    .scan_en(scan_en)",
               "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
connections += [f"    .{port}(forwarded[{index}])" for index, port in enumerate(arguments.forward)]
for port in inputs:
    if port not in (arguments.clock, "test_mode", "scan_en", "scan_in"):
        connections.append(f"    .{port}({ties.get(port, 0)})" if port in ties else f"    .{port}('0)")
forward_bits = max(len(arguments.forward), 1)
wrapper = build / "scan_dut.v"
wrapper.write_text(f"// generated by flow/common/scan_shift.py\n\nmodule scan_dut (\n  input clk,\n  input test_mode,\n"
                   f"  input scan_en,\n  input [{len(scan_inputs) - 1}:0] scan_in,\n  output [{len(scan_inputs) - 1}:0] scan_out,\n"
                   f"  output [{forward_bits - 1}:0] forwarded\n);\n\n"
                   + ("" if arguments.forward else "  assign forwarded = 1'b0;\n\n")
                   + f"  {arguments.top} u_top (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
plusargs += [f"+forward{index}={port}" for index, port in enumerate(arguments.forward)]
sources = [*arguments.model, arguments.netlist, *arguments.block, str(wrapper), arguments.bench]

# Build with Verilator, optimizing the C++ lightly, since a netlist of this size compiles for minutes at the default
# level.
start = time.time()
build_log = build / "build.log"
objects = build / "obj"
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
           "--Mdir", str(objects), "-o", "scan_sim", "-j", str(arguments.jobs), "--top-module", "tmt_scan_tb",
           f"-GCHAINS={len(scan_inputs)}", f"-GFORWARDED={len(arguments.forward)}", *sources]
print(f"scan: building {arguments.top} with Verilator")
with open(build_log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, text=True)
if result.returncode != 0:
    errors = [line for line in build_log.read_text().splitlines() if "rror" in line]
    print("\n".join(errors[:20]))
    fail(f"the build failed, log in {build_log}")
print(f"scan: built in {time.time() - start:.0f} s")

# run
start = time.time()
log_path = build / "scan.log"
with open(log_path, "w") as log:
    result = subprocess.run([str(objects / "scan_sim"), *plusargs], stdout=log, stderr=subprocess.STDOUT, text=True)
lines = [line for line in log_path.read_text().splitlines() if line.strip()]
for line in lines:
    if line.startswith(("scan:", "SCAN")):
        print(line)
print(f"scan: simulated in {time.time() - start:.0f} s, log in {log_path}")
verdict = [line for line in lines if line.startswith("SCAN")]
if result.returncode != 0 or verdict != ["SCAN PASS"]:
    if not any(line.startswith("SCAN FAIL") for line in verdict):
        print(f"SCAN FAIL the simulation ended without a verdict (exit {result.returncode})")
    sys.exit(1)
