# Whiting-NRFE build: synthesis, layout, sign-off and hand-off views for both levels.

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/synth.mk
-include flow/nrfe_camera.mk
-include flow/nrfe_top.mk
-include flow/gds.mk
-include flow/handoff.mk
-include flow/gate.mk
-include flow/checks_sim.mk
-include flow/checks_power.mk
-include flow/eco.mk
-include flow/release2.mk

.PHONY: all ci lock bench early signoff worst-paths clean

all: handoff

# CHECKS RUN ON EVERY LANDING
# Sources first (lock, design, bench, coverage, mutants) for release 1.0 and
# release 1.1, then both levels at full size through the layout, the gate on
# each last database, equivalence of the last netlist, the early sign-off of
# each placed level and the floorplan checks, and the ECO of release 1.1 on
# the routed top through detailed routing with its equivalence proof.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8

ci:
	signoff lock
	$(MAKE) eco-sources
	signoff run signoff/nrfe_camera.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_camera
	signoff run signoff/nrfe_top.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_top
	signoff run signoff/nrfe_top_eco.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_top_eco
	$(MAKE) eco-bench-1.0
	$(MAKE) top-final camera-views
	$(MAKE) gate-camera gate-top gate-camera-bad
	$(MAKE) camera-check top-check camera-check-bad top-check-bad
	$(MAKE) equiv-camera EQUIV_CAMERA_NETLIST=build/nrfe_camera/final/nrfe_camera.v
	$(MAKE) equiv-top EQUIV_TOP_NETLIST=build/nrfe_top/final/nrfe_top.v
	signoff run signoff/nrfe_camera.toml --early build/nrfe_camera/placed.def --out build/signoff/ci_camera_early
	signoff run signoff/nrfe_top.toml --early build/nrfe_top/placed.def --out build/signoff/ci_top_early
	$(MAKE) eco-final
	$(MAKE) equiv-eco

lock:
	signoff lock

# FULL SIGN-OFF
# Both levels to GDS and the ECO of release 1.1, the sign-off of the
# partition, of the top of release 1.0 and of release 1.1, then for each
# release power and IR again at the fast corner for the current-density
# table, the project's own checks, the worst-path excerpts and the sign-off
# tables. Every step runs; the target fails if any failed. SIGNOFF_RUN names
# the run, and SIGNOFF_FLAGS passes --record or --release to every sign-off.
SIGNOFF_CORES ?= 8
RELEASES = 1.0 1.1
OWN_CHECKS = check-scan-camera check-scan-top check-xreset-top check-flat-timing power-checks
OWN_CHECKS_BAD = check-scan-camera-bad check-scan-top-bad check-xreset-top-bad check-flat-timing-bad power-checks-bad

signoff:
	$(MAKE) top-final camera-views gds eco-final eco-gds
	status=0; \
	signoff run signoff/nrfe_camera.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/nrfe_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/nrfe_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for release in $(RELEASES); do \
	  $(MAKE) TOP_RELEASE=$$release power-fast || status=1; \
	  for check in $(OWN_CHECKS) worst-paths signoff-tables; do \
	    $(MAKE) TOP_RELEASE=$$release $$check || { echo "FAILED $$check of release $$release"; status=1; }; \
	  done; \
	done; \
	$(MAKE) release-compare || status=1; \
	for check in $(OWN_CHECKS_BAD); do \
	  $(MAKE) $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# Worst endpoints of each level's last sign-off, by class; SIGNOFF_RUN names the run
worst-paths:
	@mkdir -p build/checks_power/$(TOP_RELEASE)
	python3 scripts/worst_paths.py --run $(SIGNOFF_RUN) --level nrfe_camera build/signoff/nrfe_camera \
	  --level nrfe_top build/signoff/$(RELEASE_TOP) > build/checks_power/$(TOP_RELEASE)/worst_paths.rst

bench:
	signoff run signoff/nrfe_camera.toml --only lock,design,bench --out build/signoff/bench_camera
	signoff run signoff/nrfe_top.toml --only lock,design,bench --out build/signoff/bench_top

clean:
	rm -rf build/*
