# NEW CASES ON RELEASE 3.1
# The bench and model of release 4.0 run on the RTL of release 3.1, whose
# partition has four taps, through release 3.1's sign-off configuration,
# which takes its design description from a variable. The target passes only
# when the run that holds the two-tap cases fails there, with errors counted
# in its log and none before those cases start, and every other run of the
# bench passes. The two-tap cases follow the apply run in the same
# simulation. RELEASE31_BENCH_DESIGN can name another design description, so
# that the check can be seen to fail on release 4.0's own RTL.
RELEASE31_BENCH_DESIGN ?= eco/4.0/bench_release_3.1.json
RELEASE31_BENCH_OUT    := build/signoff/eco_bench_3.1
RELEASE31_BENCH_RUNS   := test=apply,then=two_taps
RELEASE31_BENCH_CASES  := two_taps

define RELEASE31_BENCH_CHECK
import json, re, sys
design, out, cases = sys.argv[1:4]
expected = ["run/" + name for name in sys.argv[4:]]
runs = ["run/" + args.lstrip("+").replace(" +", ",") for args in json.load(open(design))["bench"]["plusargs"]]
report = json.load(open(out + "/report.json"))["checks"]
status = {item["name"]: item["status"] for item in report["bench"]["items"]}
failed = [name for name in runs if status.get(name) != "pass"]
other = [name for name, value in status.items() if not name.startswith("run/") and value != "pass"]
print("design check:", report["design"]["status"])
print("runs failing with", design + ":", ", ".join(failed) or "none", "of", len(runs))
print("other bench items failing:", ", ".join(other) or "none")
counted = True
for name in expected:
    log = open(out + "/bench/" + name.replace("/", ".", 1) + ".log").read()
    errors = re.findall(r"^NOTE .* (\d+) errors$$", log, re.M)
    start = log.find("NOTE run " + cases + " follows")
    early = len(re.findall(r"^ERROR", log[:start], re.M)) if start >= 0 else -1
    print(name[4:], "errors:", errors[-1] if errors else "no error count in its log")
    print(name[4:], "errors before the", cases, "cases:", early if early >= 0 else "those cases never started")
    counted = counted and bool(errors) and int(errors[-1]) > 0 and early == 0
passed = report["design"]["status"] == "pass" and sorted(failed) == sorted(expected) and not other
sys.exit(0 if passed and counted else 1)
endef
export RELEASE31_BENCH_CHECK

.PHONY: eco-bench-3.1

eco-bench-3.1: r31-sources r4-sources
	rm -rf $(RELEASE31_BENCH_OUT)
	-signoff run signoff/nrfe_top_r31.toml --only design,bench -j 4 -D design=$(RELEASE31_BENCH_DESIGN) --out $(RELEASE31_BENCH_OUT)
	python3 -c "$$RELEASE31_BENCH_CHECK" $(RELEASE31_BENCH_DESIGN) $(RELEASE31_BENCH_OUT) $(RELEASE31_BENCH_CASES) $(RELEASE31_BENCH_RUNS)

# RELEASE 4.0 IN THE SIMULATOR
# Every run of release 4.0's sign-off list, with two modules bound into the
# bench that the sign-off bench may not hold, because they reach inside the
# design: the line-start assertion at each resampler, and the partition
# latency, which asserts that every output line start of a partition comes
# exactly 40 cycles (L_P at two taps) after a line start at its input. The
# target passes only when every run passes, neither module fires, and every
# partition had output line starts to check. tb-r4-latency-bad runs release
# 3.1's own bench and sources (L_P = 41) with the latency module bound, and
# passes only when the module fires. The SRAMs start from random contents,
# as in the port comparison.
R4_BENCH_DIR     := build/checks_sim/r4_bench
R4_BENCH_DESIGN  := eco/4.0/design.json
R4_BENCH_EXTRA   := tests/port_compare/sram_fill.sv $(R4_SRC)/tb/resampler_starts.sv $(R4_SRC)/tb/partition_latency.sv
R4_BENCH_JOBS    ?= 8
R4_BENCH_TIMEOUT ?= 900
R4_BENCH_SIM      = $(patsubst TOP,nrfe_tb,$(patsubst FILELIST,$(R4_BENCH_DIR)/files.f,$(SIM_NETLIST)))
R4_LATENCY_BAD_DIR    := build/checks_sim/r4_latency_bad
R4_LATENCY_BAD_DESIGN := eco/3.1/design.json
R4_LATENCY_BAD_EXTRA  := tests/port_compare/sram_fill.sv $(R4_SRC)/tb/partition_latency.sv
R4_LATENCY_BAD_RUN    ?= +test=tables
R4_LATENCY_BAD_SIM     = $(patsubst TOP,nrfe_tb,$(patsubst FILELIST,$(R4_LATENCY_BAD_DIR)/files.f,$(SIM_NETLIST)))
R4_LATENCY_OFF        := partition output line starts off L_P

tb-r4-bench tb-r4-latency-bad: SIM_THREADS = 1

.PHONY: tb-r4-bench tb-r4-latency-bad

$(R4_BENCH_DIR)/files.f: $(R4_SRC)/patched $(R4_BENCH_DESIGN) tests/port_compare/sram_fill.sv
	mkdir -p $(@D)
	python3 -c "$$RESAMPLER_STARTS_FILES" $(R4_BENCH_DESIGN) "$(SIM_CHECK_MODELS)" "$(R4_BENCH_EXTRA)" > $@

tb-r4-bench: $(R4_BENCH_DIR)/files.f
	rm -rf $(R4_BENCH_DIR)/runs && mkdir -p $(R4_BENCH_DIR)/runs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(R4_BENCH_DESIGN) > $(R4_BENCH_DIR)/runs/plusargs.txt
	tr '\n' '\0' < $(R4_BENCH_DIR)/runs/plusargs.txt | xargs -0 -n 1 -P $(R4_BENCH_JOBS) sh -c \
	  'log=$(R4_BENCH_DIR)/runs/$$(echo "$$0" | tr -c "A-Za-z0-9_=\n" _).log; \
	   timeout $(R4_BENCH_TIMEOUT) $(R4_BENCH_SIM) $$0 > $$log 2>&1; echo "$$? $$0" > $$log.status'
	status=0; \
	for log in $(R4_BENCH_DIR)/runs/*.log; do \
	  read code plusargs < $$log.status; \
	  if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^NOTE 0 $(RESAMPLER_STARTS_FIRED)' $$log && \
	     grep -q '^NOTE 0 $(R4_LATENCY_OFF)' $$log && ! grep -q '^NOTE camera .: 0 partition output line starts' $$log; then \
	    echo "PASS  $$plusargs $$(grep -E '^FIGURE (line|writeback)_cycles' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL  $$plusargs: exit $$code, $$(grep -m 1 -E '^ERROR|RESAMPLER|LATENCY|BENCH FAIL' $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

$(R4_LATENCY_BAD_DIR)/files.f: $(R31_SRC)/patched $(R4_SRC)/patched $(R4_LATENCY_BAD_DESIGN) tests/port_compare/sram_fill.sv
	mkdir -p $(@D)
	python3 -c "$$RESAMPLER_STARTS_FILES" $(R4_LATENCY_BAD_DESIGN) "$(SIM_CHECK_MODELS)" "$(R4_LATENCY_BAD_EXTRA)" > $@

tb-r4-latency-bad: $(R4_LATENCY_BAD_DIR)/files.f
	-timeout $(R4_BENCH_TIMEOUT) $(R4_LATENCY_BAD_SIM) $(R4_LATENCY_BAD_RUN) > $(R4_LATENCY_BAD_DIR)/run.log 2>&1
	grep -E '^NOTE [0-9]+ $(R4_LATENCY_OFF)|^NOTE camera|^BENCH' $(R4_LATENCY_BAD_DIR)/run.log
	grep -q 'LATENCY camera . output line start without an input line start 40 cycles before' $(R4_LATENCY_BAD_DIR)/run.log
	! grep -q '^NOTE 0 $(R4_LATENCY_OFF)' $(R4_LATENCY_BAD_DIR)/run.log
