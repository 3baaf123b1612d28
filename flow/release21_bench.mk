# NEW CASES ON RELEASE 2.0
# The bench and model of release 2.1 run on the RTL of release 2.0. The
# target passes only when the apply_refused run fails there and every other
# run of the bench passes, and it prints that run's error count from its log.
# RELEASE20_BENCH_DESIGN can name another design description, so that the
# check can be seen to fail on release 2.1's own RTL.
RELEASE20_BENCH_DESIGN ?= eco/2.1/bench_release_2.0.json
RELEASE20_BENCH_OUT    := build/signoff/eco_bench_2.0
RELEASE20_BENCH_RUN    := test=apply_refused

define RELEASE20_BENCH_CHECK
import json, re, sys
design, out, expected = sys.argv[1:4]
runs = ["run/" + args.lstrip("+").replace(" +", ",") for args in json.load(open(design))["bench"]["plusargs"]]
report = json.load(open(out + "/report.json"))["checks"]
status = {item["name"]: item["status"] for item in report["bench"]["items"]}
failed = [name for name in runs if status.get(name) != "pass"]
other = [name for name, value in status.items() if not name.startswith("run/") and value != "pass"]
errors = re.findall(r"^NOTE .* (\d+) errors$$", open(out + "/bench/run." + expected + ".log").read(), re.M)
print("design check:", report["design"]["status"])
print("runs failing on release 2.0:", ", ".join(failed) or "none", "of", len(runs))
print("other bench items failing:", ", ".join(other) or "none")
print(expected, "on release 2.0:", errors[-1] + " errors" if errors else "no error count in its log")
passed = report["design"]["status"] == "pass" and failed == ["run/" + expected] and not other
sys.exit(0 if passed and errors and int(errors[-1]) > 0 else 1)
endef
export RELEASE20_BENCH_CHECK

.PHONY: eco-bench-2.0

eco-bench-2.0: r2-sources r21-sources
	rm -rf $(RELEASE20_BENCH_OUT)
	-signoff run signoff/nrfe_top_r21.toml --only design,bench -j 4 -D design=$(RELEASE20_BENCH_DESIGN) --out $(RELEASE20_BENCH_OUT)
	python3 -c "$$RELEASE20_BENCH_CHECK" $(RELEASE20_BENCH_DESIGN) $(RELEASE20_BENCH_OUT) $(RELEASE20_BENCH_RUN)
