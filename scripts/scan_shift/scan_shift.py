#!/usr/bin/env python3
import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import (Design, NetlistError, clock_path, frames_module, frames_scope, read_liberty, read_netlists,
                     scan_flops, tied, trace_chain)


class CheckError(Exception):
    pass


# STITCH REPORT
REPORT_LINE = re.compile(r"scan: chain \d+ (\S+) -> (\S+), (\d+) flops")


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read the stitching report {path}: {error.strerror}")
    chains = {}
    for match in REPORT_LINE.finditer(text):
        chains[match.group(1)] = (match.group(2), int(match.group(3)))
    if not chains:
        raise CheckError(f"{path} lists no scan chain")
    return chains


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def port_pairs(module, scan_in, scan_out):
    inputs = sorted(module.bits(scan_in), key=bit_index) if scan_in in module.directions else []
    if not inputs:
        raise CheckError(f"{module.name} has no port {scan_in}")
    pairs = []
    for bit in inputs:
        index = bit[len(scan_in):]
        pairs.append((bit, scan_out + index))
    return pairs


# CHAINS
def trace_level(design, args):
    top = design.module(design.top)
    pairs = port_pairs(top, args.scan_in, args.scan_out)
    outputs = {out for _, out in pairs}
    chains = []
    for scan_in, expected_out in pairs:
        elements, parity, scan_out = trace_chain(design, scan_in, outputs)
        if scan_out != expected_out:
            raise CheckError(f"chain from {scan_in} ends at {scan_out}, not {expected_out}")
        chains.append({"in": scan_in, "out": scan_out, "elements": elements, "parity": parity})
    return chains


def check_against_reports(design, chains, args, cells):
    failures = []
    top_report = read_report(args.report)
    for chain in chains:
        own = sum(1 for element in chain["elements"] if not element.scope)
        listed = top_report.get(chain["in"])
        if listed is None:
            failures.append(f"{chain['in']}: not in the stitching report")
        elif listed[0] != chain["out"] or listed[1] != own:
            failures.append(f"{chain['in']}: {own} own flops to {chain['out']} in the netlist, "
                            f"{listed[1]} to {listed[0]} in the report")

    # Each block's chains, traced on the block alone, must appear whole in the top's
    block_chains = {}
    for entry in args.block_report:
        module_name, _, path = entry.partition("=")
        if module_name not in design.modules:
            raise CheckError(f"no module {module_name} for the report {path}")
        block = Design(design.modules, cells, module_name)
        block_report = read_report(path)
        sequences = {}
        for single in trace_level(block, args):
            names = tuple(element.name for element in single["elements"])
            listed = block_report.get(single["in"])
            if listed is None or listed[1] != len(names):
                failures.append(f"{module_name} {single['in']}: {len(names)} flops in the netlist, "
                                f"{listed[1] if listed else 'none'} in the report")
            sequences[names[0] if names else single["in"]] = names
        block_chains[module_name] = sequences

    for chain in chains:
        segments = []
        for element in chain["elements"]:
            if segments and segments[-1][0] == element.scope:
                segments[-1][1].append(element.name)
            else:
                segments.append((element.scope, [element.name]))
        for scope, names in segments:
            if not scope:
                continue
            module_name = block_module(design, scope)
            sequences = block_chains.get(module_name)
            if sequences is None:
                failures.append(f"{chain['in']}: passes {'/'.join(scope)} ({module_name}), which has no report")
                continue
            if sequences.get(names[0]) != tuple(names):
                failures.append(f"{chain['in']}: the {len(names)} flops in {'/'.join(scope)} are not one whole "
                                f"chain of {module_name}")
    return failures


def block_module(design, scope):
    module = design.module(design.top)
    for name in scope:
        module = design.module(module.instances[module.by_name[name]].master)
    return module.name


def scope_frames(design, scope):
    frames = ()
    module = design.module(design.top)
    for name in scope:
        number = module.by_name[name]
        frames += ((module.name, number),)
        module = design.module(module.instances[number].master)
    return frames, module


def annotate_clocks(design, chains, unclocked):
    memo = {}
    failures = []
    for chain in chains:
        ports = set()
        for element in chain["elements"]:
            if "/".join(element.scope + (element.name,)) in unclocked:
                element.clock, element.gates = None, ()
                continue
            frames, module = scope_frames(design, element.scope)
            instance = module.instances[module.by_name[element.name]]
            port, gates = clock_path(design, frames, module.find(instance.pins["CLK"][0]), memo)
            element.clock = port
            element.gates = gates
            ports.add(port)
        if len(ports) != 1:
            failures.append(f"{chain['in']}: flops of {len(ports)} clocks ({', '.join(sorted(ports))})")
        chain["clock"] = sorted(ports)[0] if ports else None
    return failures


# TESTBENCH
def reference(scope, name, pin=None):
    parts = ["dut"]
    for piece in list(scope) + [name]:
        parts.append(escape(piece))
    text = ".".join(parts)
    return text + "." + pin if pin else text


def write_testbench(path, design, chains, args):
    top = design.module(design.top)
    clocks = sorted({chain["clock"] for chain in chains})
    resets = args.reset_low
    fixed = dict(entry.split("=", 1) for entry in args.set)
    longest = max(len(chain["elements"]) for chain in chains)
    cycles = longest + args.tail
    count = len(chains)
    lines = []
    add = lines.append

    add("`timescale 1ns/1ps")
    add("module scan_shift_tb;")
    add(f"  localparam int CHAINS = {count};")
    add(f"  localparam int CYCLES = {cycles};")
    add(f"  localparam int LONGEST = {longest};")
    add(f"  localparam real PERIOD = {args.period};")
    add("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["elements"])) for c in chains) + "};")
    add("")

    # PORTS
    connections = []
    for port in top.ports:
        width = ""
        if port in top.ranges:
            msb, lsb = top.ranges[port]
            width = f"[{msb}:{lsb}] "
        if top.directions[port] == "input":
            add(f"  logic {width}{escape(port)} = '0;")
        else:
            add(f"  wire {width}{escape(port)};")
        connections.append(f".{escape(port)}({escape(port)})")
    add(f"  {escape(design.top)} dut (")
    add("    " + ",\n    ".join(connections))
    add("  );")
    add("")

    add("  int cycle;")
    add("  bit stimulus [CHAINS][CYCLES];")
    add("  bit stimulus_next [CHAINS][CYCLES];")
    add("  logic observed [CHAINS][CYCLES];")
    add("  logic observed_next [CHAINS][CYCLES];")
    add("  logic state [CHAINS][LONGEST];")
    add("  logic captured [CHAINS][LONGEST];")
    add("")

    # Stimulus from a fixed xorshift sequence per chain
    add("  function automatic bit [31:0] next_random(bit [31:0] value);")
    add("    value ^= value << 13;")
    add("    value ^= value >> 17;")
    add("    value ^= value << 5;")
    add("    return value;")
    add("  endfunction")
    add("")

    add("  task automatic drive_scan_in(input bit next);")
    for index, chain in enumerate(chains):
        add(f"    {bit_reference(chain['in'])} = next ? stimulus_next[{index}][cycle] : stimulus[{index}][cycle];")
    add("  endtask")
    add("")
    add("  task automatic sample_scan_out(input bit next);")
    for index, chain in enumerate(chains):
        flip = " ^ 1'b1" if chain["parity"] else ""
        add(f"    if (next) observed_next[{index}][cycle] = {bit_reference(chain['out'])}{flip};")
        add(f"    else observed[{index}][cycle] = {bit_reference(chain['out'])}{flip};")
    add("  endtask")
    add("")

    # Chain contents after the load, in chain order
    add("  task automatic sample_state();")
    for index, chain in enumerate(chains):
        for position, element in enumerate(chain["elements"]):
            flip = " ^ 1'b1" if element.parity else ""
            add(f"    state[{index}][{position}] = {reference(element.scope, element.name, 'Q')}{flip};")
    add("  endtask")
    add("")

    # What each flop takes at the capture edge: D behind an open gate, else Q
    gates = {}
    for chain in chains:
        for element in chain["elements"]:
            for gate in element.gates:
                gates.setdefault(gate, len(gates))
    add(f"  logic gate_open [{max(len(gates), 1)}];")
    for clock in clocks:
        add(f"  task automatic sample_capture_{identifier(clock)}();")
        for gate, number in gates.items():
            scope, name, master = gate
            enables = [pin for pin in design.cells[master].inputs() if pin != "CLK"]
            expression = " | ".join(reference(scope, name, pin) for pin in enables)
            add(f"    gate_open[{number}] = {expression};")
        for index, chain in enumerate(chains):
            if chain["clock"] != clock:
                continue
            for position, element in enumerate(chain["elements"]):
                flip = " ^ 1'b1" if element.parity else ""
                d_pin = reference(element.scope, element.name, "D")
                q_pin = reference(element.scope, element.name, "Q")
                if element.gates:
                    open_expression = " & ".join(f"gate_open[{gates[gate]}]" for gate in element.gates)
                    value = f"(({open_expression}) ? {d_pin} : {q_pin})"
                else:
                    value = d_pin
                add(f"    captured[{index}][{position}] = {value}{flip};")
        add("  endtask")
        add("")

    add("  task automatic pulse_all();")
    add("    #(PERIOD / 2);")
    for clock in clocks:
        add(f"    {bit_reference(clock)} = 1'b1;")
    add("    #(PERIOD / 2);")
    for clock in clocks:
        add(f"    {bit_reference(clock)} = 1'b0;")
    add("  endtask")
    add("")
    add("  task automatic shift(input bit next);")
    add("    for (cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      drive_scan_in(next);")
    add("      #(PERIOD * 3 / 8);")
    add("      sample_scan_out(next);")
    add("      #(PERIOD / 8);")
    for clock in clocks:
        add(f"      {bit_reference(clock)} = 1'b1;")
    add("      #(PERIOD / 2);")
    for clock in clocks:
        add(f"      {bit_reference(clock)} = 1'b0;")
    add("    end")
    add("  endtask")
    add("")

    add("  int load_errors [CHAINS];")
    add("  int state_errors [CHAINS];")
    add("  int capture_errors [CHAINS];")
    add("  int unload_errors [CHAINS];")
    add("  int unknown [CHAINS];")
    add("")
    add("  task automatic check_round();")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      for (int t = LENGTH[chain]; t < CYCLES; t++) begin")
    add("        if (observed[chain][t] !== stimulus[chain][t - LENGTH[chain]]) begin")
    add("          if (load_errors[chain] < 3)")
    add("            $display(\"SCAN error chain %0d load cycle %0d: out %b, in %0d cycles before was %b\", chain, t,")
    add("                     observed[chain][t], LENGTH[chain], stimulus[chain][t - LENGTH[chain]]);")
    add("          load_errors[chain]++;")
    add("        end")
    add("        if (observed_next[chain][t] !== stimulus_next[chain][t - LENGTH[chain]]) begin")
    add("          if (unload_errors[chain] < 3)")
    add("            $display(\"SCAN error chain %0d unload cycle %0d: out %b, in %0d cycles before was %b\", chain, t,")
    add("                     observed_next[chain][t], LENGTH[chain], stimulus_next[chain][t - LENGTH[chain]]);")
    add("          unload_errors[chain]++;")
    add("        end")
    add("      end")
    add("      for (int position = 0; position < LENGTH[chain]; position++) begin")
    add("        if (state[chain][position] !== stimulus[chain][CYCLES - 1 - position]) begin")
    add("          if (state_errors[chain] < 3)")
    add("            $display(\"SCAN error chain %0d flop %0d holds %b after the load, expected %b\", chain, position,")
    add("                     state[chain][position], stimulus[chain][CYCLES - 1 - position]);")
    add("          state_errors[chain]++;")
    add("        end")
    add("        if (observed_next[chain][LENGTH[chain] - 1 - position] !== captured[chain][position]) begin")
    add("          if (capture_errors[chain] < 3)")
    add("            $display(\"SCAN error chain %0d flop %0d unloads %b, captured %b\", chain, position,")
    add("                     observed_next[chain][LENGTH[chain] - 1 - position], captured[chain][position]);")
    add("          capture_errors[chain]++;")
    add("        end")
    add("        if ($isunknown(captured[chain][position]))")
    add("          unknown[chain]++;")
    add("      end")
    add("    end")
    add("  endtask")
    add("")

    add("  initial begin")
    add("    int open_gates;")
    add("    bit [31:0] value;")
    add("")
    add("    // TEST MODE AND RESET")
    for name, value in fixed.items():
        add(f"    {bit_reference(name)} = {value};")
    add(f"    {bit_reference(args.scan_enable)} = 1'b1;")
    for reset in resets:
        add(f"    {bit_reference(reset)} = 1'b0;")
    add("    repeat (2) pulse_all();")
    for reset in resets:
        add(f"    {bit_reference(reset)} = 1'b1;")
    add("    pulse_all();")
    add("")
    add(f"    for (int round = 0; round < {args.rounds}; round++) begin")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add(f"        value = 32'h{args.seed:08x} ^ (chain * 32'h9e3779b9) ^ (round * 32'h85ebca6b) ^ 32'h1;")
    add("        for (int t = 0; t < CYCLES; t++) begin")
    add("          value = next_random(value);")
    add("          stimulus[chain][t] = value[0];")
    add("        end")
    add("        for (int t = 0; t < CYCLES; t++) begin")
    add("          value = next_random(value);")
    add("          stimulus_next[chain][t] = value[0];")
    add("        end")
    add("      end")
    add("")
    add("      // LOAD")
    add("      shift(1'b0);")
    add("      #(PERIOD / 4);")
    add("      sample_state();")
    add("")
    add("      // CAPTURE, one clock at a time")
    add(f"      {bit_reference(args.scan_enable)} = 1'b0;")
    for clock in clocks:
        add("      #(PERIOD / 2);")
        add(f"      sample_capture_{identifier(clock)}();")
        add(f"      {bit_reference(clock)} = 1'b1;")
        add("      #(PERIOD / 2);")
        add(f"      {bit_reference(clock)} = 1'b0;")
    add("      #(PERIOD / 4);")
    add(f"      {bit_reference(args.scan_enable)} = 1'b1;")
    add("      open_gates = 0;")
    add(f"      for (int gate = 0; gate < {len(gates)}; gate++)")
    add("        if (gate_open[gate] === 1'b1) open_gates++;")
    add(f"      $display(\"SCAN gates {len(gates)} open %0d in round %0d\", open_gates, round);")
    add("")
    add("      // UNLOAD")
    add("      shift(1'b1);")
    add("      check_round();")
    add("    end")
    add("")
    add("    for (int chain = 0; chain < CHAINS; chain++)")
    add("      $display(\"SCAN chain %0d length %0d load_errors %0d state_errors %0d capture_errors %0d unload_errors %0d captured_unknown %0d\",")
    add("               chain, LENGTH[chain], load_errors[chain], state_errors[chain], capture_errors[chain],")
    add("               unload_errors[chain], unknown[chain]);")
    add("    $display(\"SCAN done\");")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return cycles


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def bit_reference(bit):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", bit)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return escape(bit)


def identifier(name):
    return re.sub(r"\W", "_", name)


# RUN
RESULT_LINE = re.compile(r"SCAN chain (\d+) length (\d+) load_errors (\d+) state_errors (\d+) "
                         r"capture_errors (\d+) unload_errors (\d+) captured_unknown (\d+)")


def simulate(args, work, testbench, chains):
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(Path(path).resolve()) for path in args.model + args.netlist]
                                   + [str(testbench.resolve())]) + "\n")
    words = shlex.split(args.simulator)
    if "FILELIST" not in words or "TOP" not in words:
        raise CheckError("the simulator command needs the words FILELIST and TOP")
    command = [{"FILELIST": str(file_list), "TOP": "scan_shift_tb"}.get(word, word) for word in words]
    log = work / "simulation.log"
    print("scan: " + " ".join(command))
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("SCAN error"):
            print("  " + line)
        elif line.startswith("SCAN gates"):
            print("scan: clock " + line[5:])
    results = {int(m.group(1)): [int(x) for x in m.groups()[1:]] for m in RESULT_LINE.finditer(text)}
    if status != 0:
        raise CheckError(f"the simulation exited with {status} (see {log})")
    if "SCAN done" not in text or len(results) != len(chains):
        raise CheckError(f"the simulation gave results for {len(results)} of {len(chains)} chains (see {log})")
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture simulation through every chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--report", required=True, help="stitching log of the top module")
    parser.add_argument("--block-report", action="append", default=[], help="MODULE=LOG for each hardened block")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--chains", type=int, help="number of chains the top must have")
    parser.add_argument("--spares", default="spare_*", help="instance names of spare flops")
    parser.add_argument("--reset-low", action="append", default=[])
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--tail", type=int, default=64)
    parser.add_argument("--rounds", type=int, default=4, help="loads, each with one capture and an unload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.model:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    cells = read_liberty(args.liberty)
    design = Design(read_netlists(args.netlist), cells, args.top)
    chains = trace_level(design, args)
    if args.chains is not None and len(chains) != args.chains:
        raise CheckError(f"{args.top} has {len(chains)} scan inputs, not {args.chains}")
    failures = check_against_reports(design, chains, args, cells)

    # SPARE FLOPS
    # A spare flop whose clock is tied is unused and must stay off every
    # chain. One that a fix has clocked is used and must sit on a chain of
    # its own clock.
    flops = set()
    unused = set()
    used = {}
    for frames, number in scan_flops(design):
        module = design.module(frames_module(design, frames))
        instance = module.instances[number]
        path = "/".join(frames_scope(design, frames) + (instance.name,))
        clock = instance.pins.get("CLK") or []
        if not fnmatch.fnmatchcase(instance.name, args.spares):
            flops.add(path)
        elif not clock:
            failures.append(f"spare flop {path} has no clock connection")
        elif tied(design, frames, module.find(clock[0])):
            unused.add(path)
        else:
            used[path] = (frames, module.find(clock[0]))
    failures += annotate_clocks(design, chains, unused)

    chained = {"/".join(element.scope + (element.name,)): chain for chain in chains for element in chain["elements"]}
    if flops - set(chained):
        left = sorted(flops - set(chained))
        failures.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")
    if unused & set(chained):
        stitched = sorted(unused & set(chained))
        failures.append(f"{len(stitched)} unused spare flops are on a chain, such as {stitched[0]}")
    memo = {}
    for path, (frames, clock_net) in sorted(used.items()):
        clock = clock_path(design, frames, clock_net, memo)[0]
        chain = chained.get(path)
        others = set() if chain is None else \
            {element.clock for element in chain["elements"] if "/".join(element.scope + (element.name,)) not in used}
        if chain is None:
            failures.append(f"used spare flop {path} on {clock} is on no chain")
        elif others != {clock}:
            failures.append(f"used spare flop {path} on {clock} sits on chain {chain['in']} of "
                            f"{', '.join(sorted(map(str, others))) or 'spare flops alone'}")

    for chain in chains:
        print(f"scan: {chain['in']} -> {chain['out']}: {len(chain['elements'])} flops on {chain['clock']}"
              + (", inverted" if chain["parity"] else ""))
    print(f"scan: {len(chained)} flops on {len(chains)} chains, {len(flops)} scan flops in the netlist")
    if unused or used:
        print(f"scan: {len(unused - set(chained))} unused spare flops ({args.spares}) left off the chains, "
              f"{len(set(used) & set(chained))} used ones on a chain")
    if failures:
        for failure in failures:
            print("scan: FAIL " + failure)
        return 1

    testbench = work / "scan_shift_tb.sv"
    cycles = write_testbench(testbench, design, chains, args)
    results = simulate(args, work, testbench, chains)

    failed = 0
    print(f"{'chain':8} {'length':>7} {'load':>6} {'state':>6} {'capture':>8} {'unload':>7} {'unknown':>8}")
    for index, chain in enumerate(chains):
        length, load, state, capture, unload, unknown = results[index]
        print(f"{chain['in']:8} {length:7} {load:6} {state:6} {capture:8} {unload:7} {unknown:8}")
        if length != len(chain["elements"]) or load or state or capture or unload:
            failed += 1
    print(f"scan: {args.rounds} rounds of a {cycles}-cycle load, a capture and an unload; "
          f"{len(chains) - failed} of {len(chains)} chains pass")
    if failed:
        print(f"scan: FAIL {failed} chains")
        return 1
    print("scan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, NetlistError, OSError) as error:
        print(f"scan: FAIL {error}")
        sys.exit(1)
