#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def pairs(entries, what):
    result = {}
    for entry in entries:
        key, separator, value = entry.partition("=")
        if not separator:
            raise CheckError(f"{what} {entry} is not NAME=VALUE")
        result.setdefault(key, []).append(value)
    return result


def instances_of(netlist, module):
    text = Path(netlist).read_text()
    return re.findall(rf"^\s*{re.escape(module)}\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M)


RESULT = re.compile(r"FLAT result setup (\S+) hold (\S+) setup_total (\S+) hold_total (\S+) unannotated (\d+) "
                    r"all_setup (\S+) all_hold (\S+)")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a top with its blocks linked in, every mode and corner.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--spef-dir", required=True, help="the top's extracted SPEF, one CORNER.spef a corner")
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    parser.add_argument("--block-spef-dir", action="append", default=[], help="MODULE=FOLDER of CORNER.spef")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=SDC of the top")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=LIBERTY, every file of the corner")
    parser.add_argument("--pnr", required=True, help="timing session command")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    modes = {mode: paths[0] for mode, paths in pairs(args.sdc, "SDC").items()}
    corners = pairs(args.liberty, "Liberty")
    blocks = {module: paths[0] for module, paths in pairs(args.block, "block").items()}
    block_spefs = {module: paths[0] for module, paths in pairs(args.block_spef_dir, "block SPEF folder").items()}

    # INPUTS
    needed = [(args.netlist, f"final netlist of {args.top}")]
    for corner in corners:
        needed.append((f"{args.spef_dir}/{corner}.spef", f"{corner} SPEF of {args.top}"))
    for module, netlist in blocks.items():
        needed.append((netlist, f"final netlist of {module}"))
        if module not in block_spefs:
            raise CheckError(f"no SPEF folder for the block {module}")
        for corner in corners:
            needed.append((f"{block_spefs[module]}/{corner}.spef", f"{corner} SPEF of {module}"))
    for mode, sdc in modes.items():
        needed.append((sdc, f"{mode} constraints"))
    for corner, libraries in corners.items():
        needed.extend((library, f"{corner} Liberty") for library in libraries)
    missing = [f"{path} ({what})" for path, what in needed if not Path(path).is_file()]
    if missing:
        for entry in missing:
            print(f"flat: missing input {entry}")
        raise CheckError(f"{len(missing)} inputs are missing")

    block_instances = {}
    for module in blocks:
        found = instances_of(args.netlist, module)
        if not found:
            raise CheckError(f"{args.netlist} holds no instance of {module}")
        block_instances[module] = [name.lstrip("\\") for name in found]
        print(f"flat: {module} at {', '.join(block_instances[module])}")

    # SESSIONS
    results = {}
    for mode, sdc in modes.items():
        for corner, libraries in corners.items():
            block_spef_list = []
            for module, names in block_instances.items():
                for name in names:
                    block_spef_list += [name, str(Path(block_spefs[module], f"{corner}.spef").resolve())]
            report = work / f"{mode}_{corner}"
            environment = dict(os.environ,
                               FLAT_LIBERTY=" ".join(str(Path(p).resolve()) for p in libraries),
                               FLAT_NETLISTS=" ".join(str(Path(p).resolve()) for p in [args.netlist] + list(blocks.values())),
                               FLAT_TOP=args.top,
                               FLAT_TOP_SPEF=str(Path(args.spef_dir, f"{corner}.spef").resolve()),
                               FLAT_BLOCK_SPEFS=" ".join(block_spef_list),
                               FLAT_SDC=str(Path(sdc).resolve()),
                               FLAT_REPORT=str(report.resolve()))
            command = shlex.split(args.pnr) + [str(Path(__file__).with_suffix(".tcl").resolve())]
            log = work / f"{mode}_{corner}.log"
            print(f"flat: {mode} at {corner}")
            with open(log, "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
            match = RESULT.search(log.read_text(errors="replace"))
            if status != 0 or match is None:
                raise CheckError(f"the {mode} session at {corner} ended with {status} and no result (see {log})")
            values = match.groups()
            results[(mode, corner)] = [float(v) for v in values[:4]] + [int(values[4])] + [float(v) for v in values[5:]]

    # TABLE
    failures = []
    print(f"{'mode':8} {'corner':16} {'setup':>8} {'hold':>8} {'setup TNS':>10} {'hold TNS':>9} "
          f"{'unannotated':>11} {'setup (all)':>11} {'hold (all)':>10}")
    for (mode, corner), row in results.items():
        setup, hold, setup_total, hold_total, unannotated, all_setup, all_hold = row
        print(f"{mode:8} {corner:16} {setup:8.3f} {hold:8.3f} {setup_total:10.3f} {hold_total:9.3f} "
              f"{unannotated:11} {all_setup:11.3f} {all_hold:10.3f}")
        if setup < 0:
            failures.append(f"setup {setup:.3f} ns in {mode} at {corner}")
        if hold < 0:
            failures.append(f"hold {hold:.3f} ns in {mode} at {corner}")
        if unannotated:
            failures.append(f"{unannotated} drivers without parasitics in {mode} at {corner}")
    if failures:
        for failure in failures:
            print(f"flat: FAIL {failure}")
        return 1
    print(f"flat: PASS, no negative slack off the ports in {len(results)} sessions (slack in ns; port paths are "
          f"judged by each level's sign-off)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"flat: FAIL {error}")
        sys.exit(1)
