# NEW CASES ON RELEASE 3.0
# The bench and model of release 3.1 run on the RTL of release 3.0. The
# target passes only when the runs that hold release 3.1's cases fail there
# and every other run of the bench passes, and it prints their error counts
# from the logs. Those runs are the marking run, chained after the registers
# run, and apply_refused, whose late line starts now expect release 3.1's
# outcome. RELEASE30_BENCH_DESIGN can name another design description, so
# that the check can be seen to fail on release 3.1's own RTL.
RELEASE30_BENCH_DESIGN ?= eco/3.1/bench_release_3.0.json
RELEASE30_BENCH_OUT    := build/signoff/eco_bench_3.0
RELEASE30_BENCH_RUNS   := test=registers,then=apply_marking test=apply_refused

define RELEASE30_BENCH_CHECK
import json, re, sys
design, out = sys.argv[1:3]
expected = ["run/" + name for name in sys.argv[3:]]
runs = ["run/" + args.lstrip("+").replace(" +", ",") for args in json.load(open(design))["bench"]["plusargs"]]
report = json.load(open(out + "/report.json"))["checks"]
status = {item["name"]: item["status"] for item in report["bench"]["items"]}
failed = [name for name in runs if status.get(name) != "pass"]
other = [name for name, value in status.items() if not name.startswith("run/") and value != "pass"]
print("design check:", report["design"]["status"])
print("runs failing on release 3.0:", ", ".join(failed) or "none", "of", len(runs))
print("other bench items failing:", ", ".join(other) or "none")
counted = True
for name in expected:
    errors = re.findall(r"^NOTE .* (\d+) errors$$", open(out + "/bench/" + name.replace("/", ".", 1) + ".log").read(), re.M)
    print(name[4:], "on release 3.0:", errors[-1] + " errors" if errors else "no error count in its log")
    counted = counted and bool(errors) and int(errors[-1]) > 0
passed = report["design"]["status"] == "pass" and sorted(failed) == sorted(expected) and not other
sys.exit(0 if passed and counted else 1)
endef
export RELEASE30_BENCH_CHECK

.PHONY: eco-bench-3.0

eco-bench-3.0: r3-sources r31-sources
	rm -rf $(RELEASE30_BENCH_OUT)
	-signoff run signoff/nrfe_top_r31.toml --only design,bench -j 4 -D design=$(RELEASE30_BENCH_DESIGN) --out $(RELEASE30_BENCH_OUT)
	python3 -c "$$RELEASE30_BENCH_CHECK" $(RELEASE30_BENCH_DESIGN) $(RELEASE30_BENCH_OUT) $(RELEASE30_BENCH_RUNS)

# LINE STARTS AT THE RESAMPLER
# The sign-off bench may not reach inside the design, so the assertion that
# no line start reaches a resampler while its line or tail is active stands
# in a module of its own, which the simulator binds into release 3.1's bench
# here. tb-resampler-starts runs every run of the bench with it and passes
# only when every run passes and the assertion never fires. tb-tail-start-bad
# forces one line start into the tail of camera 0's last line of the
# registers run and passes only when the assertion fires exactly once.
# RESAMPLER_STARTS_ARGS adds plusargs to every run of tb-resampler-starts
# (+tail_start=3 makes it fail). The SRAMs start from random contents, as in
# the port comparison.
RESAMPLER_STARTS_DIR    := build/checks_sim/resampler_starts
RESAMPLER_STARTS_DESIGN := eco/3.1/design.json
RESAMPLER_STARTS_EXTRA  := tests/port_compare/sram_fill.sv $(R31_SRC)/tb/resampler_starts.sv
RESAMPLER_STARTS_JOBS   ?= 8
RESAMPLER_STARTS_TIMEOUT ?= 900
RESAMPLER_STARTS_ARGS   ?=
RESAMPLER_TAIL_RUN      ?= +test=registers +tail_start=4
RESAMPLER_STARTS_SIM     = $(patsubst TOP,nrfe_tb,$(patsubst FILELIST,$(RESAMPLER_STARTS_DIR)/files.f,$(SIM_NETLIST)))
RESAMPLER_STARTS_FIRED  := line starts at a resampler in an active line

define RESAMPLER_STARTS_FILES
import json, os, sys
design = json.load(open(sys.argv[1]))
names = sys.argv[2].split() + design["files"] + design["bench"]["files"] + sys.argv[3].split()
print("+define+FUNCTIONAL")
print("\n".join(os.path.abspath(name) for name in names))
print("\n".join("+incdir+" + os.path.abspath(path) for path in design["bench"]["inc"]))
endef
export RESAMPLER_STARTS_FILES

tb-resampler-starts tb-tail-start-bad: SIM_THREADS = 1

.PHONY: tb-resampler-starts tb-tail-start-bad

$(RESAMPLER_STARTS_DIR)/files.f: $(R31_SRC)/patched $(RESAMPLER_STARTS_DESIGN) tests/port_compare/sram_fill.sv
	mkdir -p $(@D)
	python3 -c "$$RESAMPLER_STARTS_FILES" $(RESAMPLER_STARTS_DESIGN) "$(SIM_CHECK_MODELS)" "$(RESAMPLER_STARTS_EXTRA)" > $@

tb-resampler-starts: $(RESAMPLER_STARTS_DIR)/files.f
	rm -rf $(RESAMPLER_STARTS_DIR)/runs && mkdir -p $(RESAMPLER_STARTS_DIR)/runs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(RESAMPLER_STARTS_DESIGN) > $(RESAMPLER_STARTS_DIR)/runs/plusargs.txt
	tr '\n' '\0' < $(RESAMPLER_STARTS_DIR)/runs/plusargs.txt | xargs -0 -n 1 -P $(RESAMPLER_STARTS_JOBS) sh -c \
	  'log=$(RESAMPLER_STARTS_DIR)/runs/$$(echo "$$0" | tr -c "A-Za-z0-9_=\n" _).log; \
	   timeout $(RESAMPLER_STARTS_TIMEOUT) $(RESAMPLER_STARTS_SIM) $$0 $(RESAMPLER_STARTS_ARGS) > $$log 2>&1; echo "$$? $$0" > $$log.status'
	status=0; \
	for log in $(RESAMPLER_STARTS_DIR)/runs/*.log; do \
	  read code plusargs < $$log.status; \
	  if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^NOTE 0 $(RESAMPLER_STARTS_FIRED)' $$log; then \
	    echo "PASS  $$plusargs"; \
	  else \
	    echo "FAIL  $$plusargs: exit $$code, $$(grep -m 1 -E '^ERROR|RESAMPLER|BENCH FAIL' $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

tb-tail-start-bad: $(RESAMPLER_STARTS_DIR)/files.f
	mkdir -p $(RESAMPLER_STARTS_DIR)/tail
	-timeout $(RESAMPLER_STARTS_TIMEOUT) $(RESAMPLER_STARTS_SIM) $(RESAMPLER_TAIL_RUN) > $(RESAMPLER_STARTS_DIR)/tail/run.log 2>&1
	grep -E 'RESAMPLER|forced|$(RESAMPLER_STARTS_FIRED)' $(RESAMPLER_STARTS_DIR)/tail/run.log
	test $$(grep -c 'RESAMPLER line start in an active line' $(RESAMPLER_STARTS_DIR)/tail/run.log) = 1
	grep -q '^NOTE 1 $(RESAMPLER_STARTS_FIRED)' $(RESAMPLER_STARTS_DIR)/tail/run.log
