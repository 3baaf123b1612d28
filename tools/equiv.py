#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def remove_output_ports(text, top, ports):
    """Turn the named outputs of module top into plain wires."""
    header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"equiv.py: module {top} not found in the netlist")
    names = [name.strip() for name in found.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv.py: {top} has no port {' '.join(missing)}")
    text = text[:found.start(2)] + ", ".join(kept) + text[found.end(2):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"equiv.py: no output declaration of {port} in {top}")
    return text


def tie_box_inputs(text, box, pins):
    """Tie the named input pins of every instance of module box to 0."""
    instance = re.compile(r"^\s*\\?" + re.escape(box) + r"\s+(\\?\S+)\s*\(", re.M)
    pieces = []
    position = 0
    tied = 0
    for found in instance.finditer(text):
        if found.start() < position:
            continue
        end = text.index(");", found.end())
        body = text[found.end():end]
        for pin, width in pins:
            connection = re.compile(r"\.\\?" + re.escape(pin) + r"\s*\(")
            hit = connection.search(body)
            if not hit:
                sys.exit(f"equiv.py: instance {found.group(1)} of {box} has no pin {pin}")
            depth = 1
            cursor = hit.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[cursor], 0)
                cursor += 1
            body = body[:hit.start()] + f".{pin}({width}'b0)" + body[cursor:]
            tied += 1
        pieces.append(text[position:found.end()] + body)
        position = end
    pieces.append(text[position:])
    if tied == 0:
        sys.exit(f"equiv.py: no instance of {box} found")
    return "".join(pieces)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the equivalence job of one level: reference, netlist copy and job file.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--hints", help="stages folder written by synthesis")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--const", nargs="*", default=[], help="input=value held through the proof")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs compared in no mode")
    parser.add_argument("--tie-box-pin", nargs="*", default=[], help="BOX.PIN=WIDTH: inputs of a black box tied to 0 on both sides")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference-command", required=True, help="command that writes the reference")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=7200, help="time budget in seconds")
    args = parser.parse_args()

    # WORK FOLDER
    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so the job runs in the real path and its inputs lie in in/.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for stale in ("report.json", "equiv.log", "job.yaml"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # REFERENCE
    command = shlex.split(args.reference_command) + ["--top", args.top]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    command += [os.path.realpath(path) for path in args.rtl]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "reference.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        sys.exit(f"equiv.py: the reference was not written (exit {result.returncode})")

    # Scan inputs of a black box are rewired by the stitching; with the scan
    # enable held at 0 they carry nothing, so both sides tie them to 0.
    box_pins = {}
    for item in args.tie_box_pin:
        name, width = item.split("=")
        box, pin = name.split(".")
        box_pins.setdefault(box, []).append((pin, int(width)))
    reference_path = os.path.join(inputs, "ref.v")
    for box, pins in box_pins.items():
        with open(reference_path) as source:
            reference = source.read()
        with open(reference_path, "w") as out:
            out.write(tie_box_inputs(reference, box, pins))

    # Where the RTL leaves a value open, the netlist may take any value there.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("#")}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})

    # NETLIST
    # Scan outputs leave both designs, since scan is compared with the scan
    # enable held at 0.
    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = remove_output_ports(netlist, args.top, args.remove_port)
    for box, pins in box_pins.items():
        netlist = tie_box_inputs(netlist, box, pins)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))

    # JOB
    constants = {}
    for item in args.const:
        name, value = item.split("=")
        constants[name] = int(value)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "coarse_cells: true",
        f"golden_x: {'dont_care' if loose else 'free'}",
        f"clock: {yaml_list(args.clock)}",
    ]
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    # With several clocks the pulse rule refuses the crossings, so it is
    # turned off and the crossings are left to the sign-off crossing check.
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if args.hints:
        job.append("hints: ['in/stages']")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")
    if loose:
        print(f"equiv.py: the reference holds {', '.join(loose)}; golden_x is dont_care")
    print(f"equiv.py: job written to {work}/job.yaml")


if __name__ == "__main__":
    main()
