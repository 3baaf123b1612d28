#!/usr/bin/env python3
import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
from netlist import NetlistError, Parser, tokenize  # noqa: E402


class CheckError(Exception):
    pass


def top_ports(paths, top):
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"can't read netlist {path}: {error.strerror}")
        if not re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M):
            continue
        start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M).start()
        end = text.index("endmodule", start) + len("endmodule")
        modules = Parser(tokenize(text[start:end], path), path).modules()
        return modules[top]
    raise CheckError(f"no module {top} in the netlists")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_testbench(path, module, args):
    clocks = [entry.split("=") for entry in args.clock]
    sample_clock = clocks[0][0]
    fixed = dict(entry.split("=", 1) for entry in args.set)
    inputs = [port for port in module.ports if module.directions[port] == "input"]
    outputs = [port for port in module.ports if module.directions[port] == "output"]
    controls = []
    for pattern in args.control:
        matched = [port for port in outputs if fnmatch.fnmatchcase(port, pattern)]
        if not matched:
            raise CheckError(f"control output {pattern} matches no output of {module.name}")
        controls.extend(port for port in matched if port not in controls)
    for name in [name for name, _ in clocks] + args.reset_low + list(fixed):
        if name not in inputs:
            raise CheckError(f"{module.name} has no input {name}")

    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module reset_xcheck_tb;")
    connections = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if module.directions[port] == "input":
            add(f"  logic {width}{escape(port)} = '0;")
        else:
            add(f"  wire {width}{escape(port)};")
        connections.append(f".{escape(port)}({escape(port)})")
    add(f"  {escape(module.name)} dut (")
    add("    " + ",\n    ".join(connections))
    add("  );")
    add("")

    # CLOCKS
    # Outputs are sampled 1 ps after the first clock falls. The other clocks
    # start on whole nanoseconds, so none of their edges meets that point.
    for index, (name, period) in enumerate(clocks):
        add("  initial begin")
        add(f"    #{index * 3 + 1};")
        add(f"    forever #({float(period) / 2}) {escape(name)} = ~{escape(name)};")
        add("  end")
    add("")

    # CHECKS
    add("  bit checking;")
    add("  int failures;")
    for port in outputs:
        add(f"  int unknown_{identifier(port)};")
        add(f"  int high_{identifier(port)};")
        add(f"  realtime first_{identifier(port)};")
    add(f"  always @(negedge {escape(sample_clock)}) begin")
    add("    #0.001;")
    add("    if (checking) begin")
    for port in outputs:
        add(f"      if ($isunknown({escape(port)})) begin")
        add(f"        if (unknown_{identifier(port)} == 0) first_{identifier(port)} = $realtime;")
        add(f"        unknown_{identifier(port)}++;")
        add("      end")
        add(f"      else if ({escape(port)} != 0) high_{identifier(port)}++;")
    add("    end")
    add("  end")
    add("")

    # STIMULUS
    add("  task automatic wait_cycles(int count);")
    add(f"    repeat (count) @(posedge {escape(sample_clock)});")
    add("  endtask")
    add("")
    for prefix in args.line:
        valid, start, pixel = (escape(prefix + suffix) for suffix in ("valid", "line_start", "pixel"))
        for name in (prefix + "valid", prefix + "line_start", prefix + "pixel"):
            if name not in inputs:
                raise CheckError(f"{module.name} has no input {name}")
        add(f"  task automatic line_{identifier(prefix)}();")
        add(f"    @(posedge {escape(sample_clock)});")
        add(f"    for (int index = 0; index < {args.line_pixels}; index++) begin")
        add("      #0.5;")
        add(f"      {valid} = 1'b1;")
        add(f"      {start} = (index == 0);")
        add(f"      {pixel} = (index * 32'h9e3779b1) ^ (index << 7);")
        add(f"      @(posedge {escape(sample_clock)});")
        add("    end")
        add("    #0.5;")
        add(f"    {valid} = 1'b0;")
        add(f"    {start} = 1'b0;")
        add(f"    {pixel} = '0;")
        add("  endtask")
        add("")
    if args.cfg_read:
        for name in ("cfg_valid", "cfg_write", "cfg_addr", "cfg_ready"):
            if name not in module.ports:
                raise CheckError(f"{module.name} has no port {name}")
        add("  task automatic config_read(input int address);")
        add(f"    @(posedge {escape(sample_clock)});")
        add("    #0.5;")
        add("    cfg_valid = 1'b1;")
        add("    cfg_write = 1'b0;")
        add("    cfg_addr = address >> 2;")
        add("    for (int wait_count = 0; wait_count < 2048; wait_count++) begin")
        add(f"      @(posedge {escape(sample_clock)});")
        add("      if (cfg_ready === 1'b1) break;")
        add("    end")
        add("    if (cfg_ready !== 1'b1) begin")
        add("      $display(\"XCHECK error no cfg_ready for a read of %h\", address);")
        add("      failures++;")
        add("    end")
        add("    #0.5;")
        add("    cfg_valid = 1'b0;")
        add("  endtask")
        add("")
    if args.apb_read:
        for name in ("psel", "penable", "pwrite", "paddr", "pready", args.apb_clock):
            if name not in module.ports:
                raise CheckError(f"{module.name} has no port {name}")
        apb_clock = escape(args.apb_clock)
        add("  task automatic apb_read(input int address);")
        add(f"    @(posedge {apb_clock});")
        add("    #1;")
        add("    psel = 1'b1;")
        add("    pwrite = 1'b0;")
        add("    paddr = address;")
        add(f"    @(posedge {apb_clock});")
        add("    #1;")
        add("    penable = 1'b1;")
        add("    for (int wait_count = 0; wait_count < 256; wait_count++) begin")
        add(f"      @(posedge {apb_clock});")
        add("      if (pready === 1'b1) break;")
        add("    end")
        add("    if (pready !== 1'b1) begin")
        add("      $display(\"XCHECK error no pready for a read of %h\", address);")
        add("      failures++;")
        add("    end")
        add("    #1;")
        add("    psel = 1'b0;")
        add("    penable = 1'b0;")
        add("  endtask")
        add("")

    # SEQUENCE
    add("  initial begin")
    for name, value in fixed.items():
        add(f"    {escape(name)} = {value};")
    for reset in args.reset_low:
        add(f"    {escape(reset)} = 1'b1;")
    add("    // Run from the unknown start state before the reset")
    add(f"    wait_cycles({args.idle});")
    add("    #0.3;")
    for reset in args.reset_low:
        add(f"    {escape(reset)} = 1'b0;")
    add(f"    #({args.reset_ns});")
    for reset in args.reset_low:
        add(f"    {escape(reset)} = 1'b1;")
    add("    checking = 1'b1;")
    add(f"    $display(\"XCHECK released at %0.3f ns after %0.1f ns of reset\", $realtime, {args.reset_ns});")
    add(f"    wait_cycles({args.idle});")
    add("    fork")
    for prefix in args.line:
        add(f"      line_{identifier(prefix)}();")
    for address in args.cfg_read:
        add(f"      config_read({int(address, 0)});")
    add("    join")
    for address in args.apb_read:
        add(f"    apb_read({int(address, 0)});")
    add(f"    wait_cycles({args.cycles});")
    add("    checking = 1'b0;")
    for port in controls:
        add(f"    $display(\"XCHECK control {port} unknown %0d first %0.3f high %0d\", unknown_{identifier(port)}, "
            f"first_{identifier(port)}, high_{identifier(port)});")
    for port in outputs:
        if port not in controls:
            add(f"    $display(\"XCHECK data {port} unknown %0d first %0.3f high %0d\", unknown_{identifier(port)}, "
                f"first_{identifier(port)}, high_{identifier(port)});")
    add("    $display(\"XCHECK stimulus_errors %0d\", failures);")
    add("    $display(\"XCHECK done\");")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return controls, outputs


def identifier(name):
    return re.sub(r"\W", "_", name)


RESULT_LINE = re.compile(r"XCHECK (control|data) (\S+) unknown (\d+) first (\S+) high (\d+)")


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS; the first one samples")
    parser.add_argument("--reset-low", action="append", required=True)
    parser.add_argument("--reset-ns", type=float, default=60.0)
    parser.add_argument("--control", action="append", required=True, help="output name or pattern")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--line", action="append", default=[], help="prefix of a valid, line_start, pixel stream")
    parser.add_argument("--line-pixels", type=int, default=512)
    parser.add_argument("--cfg-read", action="append", default=[])
    parser.add_argument("--apb-read", action="append", default=[])
    parser.add_argument("--apb-clock", default="pclk")
    parser.add_argument("--idle", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=1200)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    if not {"FILELIST", "TOP"} <= set(shlex.split(args.simulator)):
        raise CheckError("the simulator command needs the words FILELIST and TOP")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    module = top_ports(args.netlist, args.top)
    testbench = work / "reset_xcheck_tb.sv"
    controls, outputs = write_testbench(testbench, module, args)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(p).resolve()) for p in args.model + args.netlist + [testbench]) + "\n")
    command = [{"FILELIST": str(file_list), "TOP": "reset_xcheck_tb"}.get(word, word)
               for word in shlex.split(args.simulator)]
    log = work / "simulation.log"
    print("xcheck: " + " ".join(command))
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0:
        raise CheckError(f"the simulation exited with {status} (see {log})")
    results = {m.group(2): (m.group(1), int(m.group(3)), m.group(4), int(m.group(5)))
               for m in RESULT_LINE.finditer(text)}
    stimulus = re.search(r"XCHECK stimulus_errors (\d+)", text)
    if "XCHECK done" not in text or stimulus is None or set(results) != set(outputs):
        raise CheckError(f"the simulation ended without every result (see {log})")
    for line in text.splitlines():
        if line.startswith("XCHECK released") or line.startswith("XCHECK error"):
            print(line.replace("XCHECK", "xcheck:"))

    failed = []
    print(f"{'output':24} {'kind':8} {'samples unknown':>16} {'first (ns)':>12} {'samples not 0':>14}")
    for port in controls + [port for port in outputs if port not in controls]:
        kind, count, first, high = results[port]
        print(f"{port:24} {kind:8} {count:16} {first if count else '-':>12} {high:14}")
        if kind == "control" and count:
            failed.append(port)
    if failed:
        print(f"xcheck: FAIL unknown after reset on {', '.join(failed)}")
        return 1
    if int(stimulus.group(1)):
        print(f"xcheck: FAIL {stimulus.group(1)} accesses got no answer")
        return 1
    print(f"xcheck: PASS, {len(controls)} control outputs known on every cycle after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, NetlistError, OSError) as error:
        print(f"xcheck: FAIL {error}")
        sys.exit(1)
