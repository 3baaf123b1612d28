#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import re
import shlex
import sys
from pathlib import Path

SIDES = ("reference", "release")
SOURCE_PREFIX = re.compile(r"build/[^/]+/src/")
VALUE = r"(?:[0-9a-f]+|[XZ]|'b[01XZ]+)"
DEFAULT_SEED = 1
BENCHES = {"own": "the bench of each tree", "release": "the release bench on both trees"}


class CheckError(Exception):
    pass


# RUNS
def bench_runs(design):
    """Run names and plusargs of the design description's bench."""
    runs = []
    for plusargs in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        name = re.sub(r"[^A-Za-z0-9_.-]+", "_", plusargs.replace("+test=", "").strip("+ "))
        if re.search(r"(^|\s)\+seed=", plusargs):
            raise CheckError(f"{design}: run {name} sets its own seed")
        runs.append((name, plusargs))
    if not runs:
        raise CheckError(f"{design} lists no bench run")
    if len({name for name, _ in runs}) != len(runs):
        raise CheckError(f"{design}: two runs share a name")
    return runs


def plan_runs(args):
    """Every run with its plusargs, seed, bench and the description that gives the bench's files."""
    runs = [{"name": name, "plusargs": plusargs, "seed": DEFAULT_SEED, "bench": "own", "design": args.design}
            for name, plusargs in bench_runs(args.design)]

    # Runs of the release bench
    if args.shared_runs and not args.shared_design:
        raise CheckError("runs of the release bench need its design description")
    shared = dict(bench_runs(args.shared_design)) if args.shared_design else {}
    for name in args.shared_runs:
        if name not in shared:
            raise CheckError(f"{args.shared_design} has no run {name}")
        runs.append({"name": name, "plusargs": shared[name], "seed": DEFAULT_SEED, "bench": "release",
                     "design": args.shared_design})
    if len({run["name"] for run in runs}) != len(runs):
        raise CheckError("a run of the release bench has the name of a run of the tree benches")

    # Further seeds
    first = {run["name"]: run for run in runs}
    for seed in args.seeds:
        if seed == DEFAULT_SEED:
            raise CheckError(f"seed {seed} is the bench's default, which every run takes already")
        for name in args.seeded_runs:
            if name not in first:
                raise CheckError(f"no run {name} to repeat at seed {seed}")
            runs.append(dict(first[name], name=f"{name}_seed_{seed}", seed=seed))
    if len({run["name"] for run in runs}) != len(runs):
        raise CheckError("two runs share a name")
    return runs


def tree_path(source, name):
    """A file of a design description in the given source tree."""
    match = SOURCE_PREFIX.match(name)
    return source / name[match.end():] if match else Path(name)


def same_model(reference, release):
    """The release bench runs on the reference RTL only with a model that the release left as it was."""
    files = {side: {path.relative_to(source / "model"): path.read_bytes()
                    for path in sorted((source / "model").rglob("*")) if path.is_file()}
             for side, source in (("reference", reference), ("release", release))}
    if not files["reference"]:
        raise CheckError(f"no model in {reference}/model")
    changed = sorted(str(name) for name in set(files["reference"]) | set(files["release"])
                     if files["reference"].get(name) != files["release"].get(name))
    if changed:
        raise CheckError(f"the model differs between {reference} and {release} ({', '.join(changed)}), "
                         "so the release bench cannot run on the reference")


# FILE LISTS AND JOBS
def file_list(args, source, bench_source, design, path):
    """File list of one tree's RTL with a bench and its model."""
    rtl = sorted(source.glob("rtl/*.sv"))
    if not rtl:
        raise CheckError(f"no RTL in {source}/rtl")
    bench = [tree_path(bench_source, name) for name in design["bench"]["files"]]
    include = [tree_path(bench_source, name) for name in design["bench"]["inc"]]
    for name in bench + [Path(name) for name in args.model + args.extra]:
        if not name.is_file():
            raise CheckError(f"missing file {name}")
    lines = [f"+define+{name}" for name in args.define]
    lines += [str(Path(name).resolve()) for name in args.model]
    lines += [str(name.resolve()) for name in rtl + bench]
    lines += [f"+incdir+{name.resolve()}" for name in include]
    lines += [str(Path(name).resolve()) for name in args.extra]
    path.write_text("\n".join(lines) + "\n")


def write_jobs(args):
    out = Path(args.out)
    words = shlex.split(args.simulator)
    if "FILELIST" not in words or "TOP" not in words:
        raise CheckError("the simulator command needs the words FILELIST and TOP")
    runs = plan_runs(args)
    sources = {"reference": Path(args.reference), "release": Path(args.release)}
    if any(run["bench"] == "release" for run in runs):
        same_model(sources["reference"], sources["release"])

    jobs = []
    for side, source in sources.items():
        side_dir = out / side
        side_dir.mkdir(parents=True, exist_ok=True)
        commands = {}
        for run in runs:
            if run["bench"] not in commands:
                design = json.loads(Path(run["design"]).read_text())
                bench_source = source if run["bench"] == "own" else sources["release"]
                files = side_dir / f"files_{run['bench']}.f"
                file_list(args, source, bench_source, design, files)
                commands[run["bench"]] = [{"FILELIST": str(files), "TOP": design["bench"]["top"]}.get(word, word)
                                          for word in words]
            trace = side_dir / f"{run['name']}.trace"
            log = side_dir / f"{run['name']}.log"
            status = side_dir / f"{run['name']}.status"
            command = commands[run["bench"]] + shlex.split(run["plusargs"]) + [f"+seed={run['seed']}",
                                                                               f"+port_trace={trace}"]
            jobs.append(f"timeout {args.timeout} {shlex.join(command)} > {log} 2>&1; echo $? > {status}")

    (out / "jobs.txt").write_text("\n".join(jobs) + "\n")
    (out / "runs.json").write_text(json.dumps(runs, indent=1) + "\n")
    print(f"port comparison: {len(runs)} runs, {len(jobs)} simulations, {args.reference} against {args.release}")
    for run in runs:
        print(f"  {run['name']}: {run['plusargs']} +seed={run['seed']}, {BENCHES[run['bench']]} ({run['design']})")


# COMPARISON RULES
# The interface specification defines every output in every cycle except:
# scan_out outside shift (the chains exist only in the layout), a partition's
# response in the cycle after a cancelled request (cfg_ready may still come),
# pready outside an access phase and pslverr outside the cycle that completes
# one (both are 0 while presetn is low). Those values are left out. Inputs
# that decide the rules are compared as well, and a column with no rule fails.
INPUTS = {"scan_en", "presetn", "psel", "penable", "pwrite"}


def pixel_rule(name):
    port = name.split(".")[-1]
    if name in INPUTS or port == "cfg_valid":
        return "input"
    if port == "scan_out":
        return "shift"
    if port in ("cfg_ready", "cfg_rdata", "cfg_error"):
        return "response"
    if re.fullmatch(r"view_[ab]_(valid|line_start|pixel)", name):
        return "always"
    if port in ("out_valid", "out_line_start", "out_pixel"):
        return "always"
    raise CheckError(f"no comparison rule for port {name}")


# Every output of the top and of the four partitions must be in the trace.
PARTITION_OUTPUTS = ("out_valid", "out_line_start", "out_pixel", "cfg_ready", "cfg_rdata", "cfg_error", "scan_out")
REQUIRED = {
    "P": {"view_a_valid", "view_a_line_start", "view_a_pixel", "view_b_valid", "view_b_line_start", "view_b_pixel",
          "scan_out"} | {f"u_camera{camera}.{port}" for camera in range(4) for port in PARTITION_OUTPUTS},
    "A": {"prdata", "pready", "pslverr"},
}

APB_RULES = {"presetn": "input", "psel": "input", "penable": "input", "pwrite": "input",
             "prdata": "always", "pready": "access", "pslverr": "completion"}


# TRACES
def read_trace(path):
    """Header and value lines of each clock, and the edge counts of the END line."""
    if not path.is_file():
        raise CheckError(f"no trace {path}")
    headers = {}
    lines = {"P": [], "A": []}
    end = None
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            line = line.rstrip("\n")
            if end is not None:
                raise CheckError(f"{path}:{number}: line after END")
            kind = line[:2]
            if kind in ("P ", "A "):
                lines[kind[0]].append(line)
            elif line.startswith("PORTS "):
                words = line.split()
                if len(words) < 3 or words[1] not in lines or words[1] in headers:
                    raise CheckError(f"{path}:{number}: unparsable header: {line[:80]}")
                headers[words[1]] = words[2:]
            elif line.startswith("END "):
                words = line.split()
                if len(words) != 3 or not all(word.isdigit() for word in words[1:]):
                    raise CheckError(f"{path}:{number}: unparsable line: {line[:80]}")
                end = (int(words[1]), int(words[2]))
            else:
                raise CheckError(f"{path}:{number}: unparsable line: {line[:80]}")
    if set(headers) != {"P", "A"}:
        raise CheckError(f"{path}: header of the pixel or APB clock missing")
    for kind, names in headers.items():
        missing = REQUIRED[kind] - set(names)
        if missing or len(set(names)) != len(names):
            raise CheckError(f"{path}: ports missing or repeated in the header: {', '.join(sorted(missing))}")
    if end is None:
        raise CheckError(f"{path}: no END line, the simulation did not finish")
    if end != (len(lines["P"]), len(lines["A"])):
        raise CheckError(f"{path}: END gives {end[0]} and {end[1]} edges, the trace holds "
                         f"{len(lines['P'])} and {len(lines['A'])}")
    if not lines["P"] or not lines["A"]:
        raise CheckError(f"{path}: empty trace")
    return headers, lines


def parse_lines(path, kind, names, lines):
    """Split each line into its values, checking edge numbers and value syntax."""
    pattern = re.compile(rf"{kind} (\d+)((?: {VALUE}){{{len(names)}}})")
    rows = []
    for index, line in enumerate(lines):
        match = pattern.fullmatch(line)
        if not match:
            raise CheckError(f"{path}: unparsable {kind} line {index + 1}: {line[:80]}")
        if int(match.group(1)) != index + 1:
            raise CheckError(f"{path}: {kind} line {index + 1} is numbered {match.group(1)}")
        rows.append(match.group(2).split())
    return rows


def defined(rule, row, column, previous):
    """Whether the specification defines a column's value in this row of the reference."""
    if rule in ("always", "input"):
        return True
    if rule == "shift":
        return row[column["scan_en"]] == "1"
    if rule == "response":
        # The first cycle after a cancelled request may still carry cfg_ready.
        valid = column["valid"]
        return not (previous is not None and previous[valid] == "1" and previous[column["ready"]] == "0"
                    and row[valid] == "0")
    if rule == "access":
        return row[column["presetn"]] == "0" or (row[column["psel"]] == "1" and row[column["penable"]] == "1")
    if rule == "completion":
        return row[column["presetn"]] == "0" or (row[column["psel"]] == "1" and row[column["penable"]] == "1"
                                                  and row[column["pready"]] == "1")
    raise CheckError(f"unknown rule {rule}")


def compare_clock(kind, names, reference, release):
    """Differences of one clock's rows, with the count of values compared and skipped."""
    rules = [pixel_rule(name) if kind == "P" else APB_RULES.get(name) for name in names]
    if None in rules:
        raise CheckError(f"no comparison rule for port {names[rules.index(None)]}")
    index = {name: position for position, name in enumerate(names)}
    columns = []
    for name, rule in zip(names, rules):
        column = {"scan_en": index.get("scan_en"), "presetn": index.get("presetn"), "psel": index.get("psel"),
                  "penable": index.get("penable"), "pready": index.get("pready")}
        if rule == "response":
            prefix = name.rsplit(".", 1)[0]
            column["valid"] = index[f"{prefix}.cfg_valid"]
            column["ready"] = index[f"{prefix}.cfg_ready"]
        columns.append(column)

    # Columns that are always compared need no test per row.
    conditional = [position for position, rule in enumerate(rules) if rule not in ("always", "input")]
    outputs = [position for position, rule in enumerate(rules) if rule != "input"]
    always = sum(1 for rule in rules if rule == "always")
    compared = 0
    skipped = 0
    differences = []
    previous = None
    for edge, (expected, seen) in enumerate(zip(reference, release), 1):
        undefined = {position for position in conditional
                     if not defined(rules[position], expected, columns[position], previous)}
        compared += always + len(conditional) - len(undefined)
        skipped += len(undefined)
        if expected != seen:
            for position, (value, other) in enumerate(zip(expected, seen)):
                if value != other and position not in undefined:
                    differences.append((edge, names[position], value, other))
        previous = expected
    return compared, skipped, len(outputs), differences


def bench_verdict(log, status, plusargs):
    """The bench's own verdict with the simulator's exit status, the seed, and whether both passed."""
    if not status.is_file():
        return "not run", None, False
    code = status.read_text().strip()
    if code == "124":
        return "timed out", None, False
    if not log.is_file():
        return f"no log, exit {code}", None, False
    text = log.read_text(errors="replace")
    seed = re.search(r"^NOTE run \S+, seed (\d+),", text, re.M)
    verdict = "PASS" if "BENCH PASS" in text and "BENCH FAIL" not in text else "FAIL"

    # A bench that ignored +then would pass on its first test alone.
    missing = [name for name in re.findall(r"\+then=(\S+)", plusargs)
               if not re.search(rf"^NOTE run {re.escape(name)} follows$", text, re.M)]
    if missing:
        return f"FAIL, exit {code}, run {missing[0]} never started", seed.group(1) if seed else None, False
    return f"{verdict}, exit {code}", seed.group(1) if seed else None, verdict == "PASS" and code == "0"


def compare_run(out, run):
    """One run's report lines, and whether it passed."""
    name = run["name"]
    bench = {side: bench_verdict(out / side / f"{name}.log", out / side / f"{name}.status", run["plusargs"])
             for side in SIDES}
    bench_text = (f"{BENCHES[run['bench']]}, {bench['reference'][0]} on the reference, "
                  f"{bench['release'][0]} on the release")
    try:
        seeds = {bench[side][1] for side in SIDES}
        if seeds != {str(run["seed"])}:
            raise CheckError(f"seeds {bench['reference'][1]} and {bench['release'][1]} in the logs, "
                             f"where the run asks for {run['seed']}")
        traces = {side: read_trace(out / side / f"{name}.trace") for side in SIDES}
        if traces["reference"][0] != traces["release"][0]:
            raise CheckError("the two traces record different ports")
        headers = traces["reference"][0]
        counts = {side: (len(traces[side][1]["P"]), len(traces[side][1]["A"])) for side in SIDES}
        if counts["reference"] != counts["release"]:
            reference, release = counts["reference"], counts["release"]
            raise CheckError(f"edge counts differ: reference {reference[0]} pix_clk and {reference[1]} pclk, "
                             f"release {release[0]} and {release[1]}")
        results = {}
        for kind in ("P", "A"):
            rows = {side: parse_lines(out / side / f"{name}.trace", kind, headers[kind], traces[side][1][kind])
                    for side in SIDES}
            results[kind] = compare_clock(kind, headers[kind], rows["reference"], rows["release"])
    except CheckError as error:
        return [f"run {name}, seed {run['seed']}: FAIL, {error}; bench: {bench_text}"], False

    compared = sum(result[0] for result in results.values())
    skipped = sum(result[1] for result in results.values())
    ports = sum(result[2] for result in results.values())
    count = sum(len(result[3]) for result in results.values())
    passed = count == 0 and bench["reference"][2] and bench["release"][2]
    report = [f"run {name}, seed {run['seed']}: {'PASS' if passed else 'FAIL'}, {counts['reference'][0]} pix_clk "
              f"and {counts['reference'][1]} pclk edges, {ports} output ports, {compared} output values compared, "
              f"{skipped} left out where undefined; {count} differences; bench: {bench_text}"]
    for kind, clock in (("P", "pix_clk"), ("A", "pclk")):
        differences = results[kind][3]
        if differences:
            edge, port, expected, seen = differences[0]
            report.append(f"  {len(differences)} differences at {clock} edges, first at edge {edge}: {port} "
                          f"reference {expected}, release {seen}")
    return report, passed


def compare(args):
    out = Path(args.out)
    runs_file = out / "runs.json"
    if not runs_file.is_file():
        raise CheckError(f"no run list {runs_file}")
    runs = json.loads(runs_file.read_text())
    if not runs:
        raise CheckError(f"{runs_file} lists no run")
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.starmap(compare_run, [(out, run) for run in runs])
    for report, _ in results:
        print("\n".join(report))
    failed = [passed for _, passed in results].count(False)
    print(f"port comparison: {'PASS' if not failed else 'FAIL'}, {len(runs) - failed} of {len(runs)} runs "
          f"equal with the bench passing on both")
    return 0 if not failed else 1


def main():
    parser = argparse.ArgumentParser(description="Port traces of two releases compared over every bench run")
    commands = parser.add_subparsers(dest="command", required=True)

    jobs = commands.add_parser("jobs", help="file lists and simulation commands")
    jobs.add_argument("--design", required=True, help="design description whose runs each tree's bench runs")
    jobs.add_argument("--shared-design", help="design description of the release bench that runs on both trees")
    jobs.add_argument("--shared-runs", nargs="*", default=[], help="runs of the release bench, by name")
    jobs.add_argument("--seeds", nargs="*", type=int, default=[], help="further bench seeds")
    jobs.add_argument("--seeded-runs", nargs="*", default=[], help="runs repeated at each further seed")
    jobs.add_argument("--reference", required=True, help="source tree of the reference release")
    jobs.add_argument("--release", required=True, help="source tree of the release under test")
    jobs.add_argument("--simulator", required=True, help="simulator command with the words FILELIST and TOP")
    jobs.add_argument("--model", nargs="*", default=[], help="cell and SRAM models")
    jobs.add_argument("--extra", nargs="*", default=[], help="trace and start-state modules")
    jobs.add_argument("--define", nargs="*", default=[], help="macros of the file list, such as a model's view")
    jobs.add_argument("--timeout", type=int, default=900, help="seconds a simulation may take")
    jobs.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="compare the traces of every run that the jobs step listed")
    check.add_argument("--jobs", type=int, default=8, help="runs compared side by side")
    check.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "jobs":
            write_jobs(args)
            return 0
        return compare(args)
    except CheckError as error:
        print(f"port comparison: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
