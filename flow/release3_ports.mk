# PORTS OF RELEASE 3.0 AGAINST RELEASE 2.1
# Every run of release 2.1's bench runs on both source trees, each tree with
# its own bench, at the bench's default seed (1). A trace module records
# every output port of the top and of the four partitions at each clock edge,
# and the traces must agree wherever the interface specification defines a
# port.
PORT_REFERENCE_SRC ?= build/r21/src
PORT_RELEASE_SRC   ?= build/r3/src
PORT_COMPARE_DIR   := build/checks_sim/port_compare
PORT_DESIGN        := eco/2.1/design.json
PORT_JOBS          ?= 8
PORT_TIMEOUT       ?= 900

# Release 3.0's window run
# Its bench and model run on both trees, because release 2.1's bench has no
# window run. The script stops if the two trees' models differ.
PORT_SHARED_DESIGN := eco/3.0/design.json
PORT_SHARED_RUNS   := edges_then_window

# Second seed
PORT_SEEDS       := 2
PORT_SEEDED_RUNS := sustained edges_then_window

# Each SRAM starts from random contents drawn from its instance path, as in
# the netlist simulations, because the bench leaves table words unwritten
# that only multiply a raw 0 and would carry X through a four-state run.
PORT_BENCH_EXTRA := tests/port_compare/port_trace.sv tests/port_compare/sram_fill.sv

# The SRAM models' functional view, without timing checks
PORT_DEFINES := FUNCTIONAL

# Eight simulations side by side, one thread each
r3-port-compare r3-port-compare-bad: SIM_THREADS = 1

# Simulates both trees into $(1) and compares the traces
port_compare = python3 scripts/port_compare.py jobs --design $(PORT_DESIGN) --reference $(2) --release $(3) \
    --shared-design $(PORT_SHARED_DESIGN) --shared-runs $(PORT_SHARED_RUNS) \
    --seeds $(PORT_SEEDS) --seeded-runs $(PORT_SEEDED_RUNS) \
    --simulator "$(SIM_NETLIST)" --model $(SIM_CHECK_MODELS) --extra $(PORT_BENCH_EXTRA) \
    --define $(PORT_DEFINES) \
    --timeout $(PORT_TIMEOUT) --out $(1) && \
  start=$$SECONDS && \
  tr '\n' '\0' < $(1)/jobs.txt | xargs -0 -n 1 -P $(PORT_JOBS) sh -c && \
  echo "port comparison: simulations took $$((SECONDS - start)) s with $(PORT_JOBS) jobs" && \
  python3 scripts/port_compare.py compare --jobs $(PORT_JOBS) --out $(1)

.PHONY: r3-port-compare r3-port-compare-bad

r3-port-compare: r21-sources r3-sources
	rm -rf $(PORT_COMPARE_DIR) && mkdir -p $(PORT_COMPARE_DIR)
	{ $(call port_compare,$(PORT_COMPARE_DIR),$(PORT_REFERENCE_SRC),$(PORT_RELEASE_SRC)); } 2>&1 | \
	  tee $(PORT_COMPARE_DIR)/report.txt; exit $${PIPESTATUS[0]}

# BAD CASE
# Release 3.0 with one window entry's write enable held low. The target
# passes only when the comparison finds a port difference there.
PORT_BAD_PATCH ?= tests/cases/port_compare/entry_write_low.patch
PORT_BAD_DIR   := build/checks_sim/port_compare_bad

r3-port-compare-bad: r21-sources r3-sources
	rm -rf $(PORT_BAD_DIR) && mkdir -p $(PORT_BAD_DIR)/src $(PORT_BAD_DIR)/runs
	cp -r $(PORT_RELEASE_SRC)/rtl $(PORT_RELEASE_SRC)/tb $(PORT_RELEASE_SRC)/model $(PORT_BAD_DIR)/src/
	patch -p1 -s -d $(PORT_BAD_DIR)/src < $(PORT_BAD_PATCH)
	$(call sim_expect_failure,$(call port_compare,$(PORT_BAD_DIR)/runs,$(PORT_REFERENCE_SRC),$(PORT_BAD_DIR)/src),$(PORT_BAD_DIR),differences at pix_clk edges)
