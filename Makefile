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
-include flow/spares.mk
-include flow/release21.mk
-include flow/release21_bench.mk
-include flow/release21_checks.mk
-include flow/power_breakdown.mk
-include flow/release3.mk
-include flow/release3_ports.mk
-include flow/release3_checks.mk
-include flow/power_estimate.mk
-include flow/release31.mk
-include flow/release31_checks.mk
-include flow/release31_bench.mk
-include flow/release4.mk
-include flow/release4_bench.mk
-include flow/release32.mk

.PHONY: all ci lock bench early signoff worst-paths clean

all: handoff

# CURRENT RELEASES
# Releases 3.2 and 4.1, the one-tap and two-tap variants. Release 3.2 keeps
# release 3.0's partition and lays out release 3.2's top; release 4.1 lays
# out release 4.1's top around release 4.0's partition with the port buffer
# ECO. The earlier releases' flows stay in flow/ and eco/, outside the build
# and these targets; the README names the commit at which they run.
CURRENT_RELEASES = 3.2 4.1

# CHECKS RUN ON EVERY LANDING
# Sources first (lock, design, bench, coverage, mutants) for both new tops,
# and lock, design and bench for both partitions, while both releases go
# through the layout beside them. Then the new bench cases failing on
# releases 3.1 and 4.0, each release's bench in the simulator with the
# assertions bound in and their bad cases, the gates, floorplan, abstract,
# spare and drop-in checks with their bad cases, equivalence, and the early
# sign-off of each placed level.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# Seven threads for the function checks and four for each of the two layouts
# beside them, fifteen in all.
CI_CORES ?= 7
CI_CONFIGS = nrfe_top_r41 nrfe_top_r32
CI_BENCH_CONFIGS = nrfe_camera_r41 nrfe_camera_r3

ci:
	signoff lock
	$(MAKE) r32-sources r41-sources r31-sources r4-sources
	mkdir -p build/ci
	$(MAKE) -j 2 r41-gds r32-gds > build/ci/layout.log 2>&1 & layout=$$!; \
	status=0; \
	for config in $(CI_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_$$config || status=1; \
	done; \
	for config in $(CI_BENCH_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(CI_CORES) --only lock,design,bench --out build/signoff/ci_$$config || status=1; \
	done; \
	wait $$layout || { echo "FAILED layout of releases 3.2 and 4.1"; status=1; }; \
	tail -40 build/ci/layout.log; \
	exit $$status
	$(MAKE) eco-bench-3.2 eco-bench-4.1 tb-r32-starts tb-tail-start-bad tb-r41-bench tb-r4-latency-bad
	$(MAKE) TOP_RELEASE=3.2 gate-camera gate-top gate-camera-bad
	$(MAKE) TOP_RELEASE=4.1 gate-camera gate-top
	$(MAKE) TOP_RELEASE=3.2 check-floorplan-camera check-floorplan-top camera-check-bad top-check-bad \
	  check-floorplan-spares-bad TOP_CAMERA_LEF=$(CAMERA3_VIEWS)/nrfe_camera.lef
	$(MAKE) TOP_RELEASE=4.1 r4-floorplan-check r4-floorplan-check-bad check-floorplan-top
	$(MAKE) r32-abstract-check r41-abstract-check r4-abstract-check-bad
	$(MAKE) r32-spare-check r41-spare-check
	$(MAKE) r32-lef-compare r41-lef-compare r41-lef-compare-bad
	$(MAKE) r32-equiv r41-equiv
	$(MAKE) release-hashes release-hashes-bad
	signoff run signoff/nrfe_camera_r3.toml --early build/nrfe_camera_r3/placed.def --out build/signoff/ci_camera_r3_early
	signoff run signoff/nrfe_top_r32.toml --early build/nrfe_top_r32/placed.def --out build/signoff/ci_top_r32_early
	signoff run signoff/nrfe_camera_r41.toml --early build/nrfe_camera_r4/placed.def --out build/signoff/ci_camera_r41_early
	signoff run signoff/nrfe_top_r41.toml --early build/nrfe_top_r41/placed.def --out build/signoff/ci_top_r41_early

lock:
	signoff lock

# FULL SIGN-OFF
# Both current releases to GDS, side by side, then the sign-off of each
# level, the SHA-256 of the released layouts that the build still makes,
# the equivalence of every level's netlist, and for each release power and
# IR again at the fast corner for the current-density table, the project's
# own checks, the worst-path excerpts and the sign-off tables; each release
# then adds its own checks (OWN_CHECKS_x) and every check's bad input runs
# last. Every step runs; the target fails if any failed.
# The sign-offs run in two lanes side by side, each at SIGNOFF_CORES, with
# each top after its partition, whose power report it reads. Each run's
# output goes to build/signoff/CONFIG.log and is shown when it ends.
# SIGNOFF_RUN names the run, and SIGNOFF_FLAGS passes --record or --release
# to every sign-off.
SIGNOFF_CORES ?= 7
SIGNOFF_LANE_A = nrfe_camera_r3 nrfe_top_r32
SIGNOFF_LANE_B = nrfe_camera_r41 nrfe_top_r41
SIGNOFF_CONFIGS = $(SIGNOFF_LANE_A) $(SIGNOFF_LANE_B)
RELEASES = $(CURRENT_RELEASES)
OWN_CHECKS = check-scan-camera check-scan-top check-xreset-top check-flat-timing power-checks scan-en-arrival
OWN_CHECKS_3.2 = check-floorplan-camera check-floorplan-top spare-check-camera r32-abstract-check r32-spare-check \
                 r32-lef-compare eco-bench-3.2 tb-r32-starts power-breakdown
OWN_CHECKS_4.1 = r4-floorplan-check check-floorplan-top r41-abstract-check r41-spare-check r41-lef-compare \
                 eco-bench-4.1 tb-r41-bench power-breakdown
POWER_BREAKDOWN_3.2 = POWER_BREAKDOWN_LEVEL=nrfe_camera_r3 POWER_BREAKDOWN_DEF=build/nrfe_camera_r3/final/nrfe_camera.def
POWER_BREAKDOWN_4.1 = POWER_BREAKDOWN_LEVEL=nrfe_camera_r41 POWER_BREAKDOWN_DEF=build/nrfe_camera_r41/final/nrfe_camera.def
# The bad inputs run on release 3.2's levels.
OWN_CHECKS_BAD = check-scan-camera-bad check-scan-top-bad check-xreset-top-bad check-flat-timing-bad power-checks-bad \
                 camera-check-bad top-check-bad check-floorplan-spares-bad spare-check-camera-bad spare-check-top-bad \
                 spare-check-top-used release-hashes-bad check-scan-top-spares-bad power-breakdown-bad power-estimate-bad \
                 tb-tail-start-bad r4-floorplan-check-bad r4-abstract-check-bad tb-r4-latency-bad gate-camera-bad \
                 r41-lef-compare-bad scan-en-arrival-bad
BAD_SETTINGS = TOP_RELEASE=3.2 TOP_CAMERA_LEF=$(CAMERA3_VIEWS)/nrfe_camera.lef \
               POWER_ESTIMATE_CASE_DB=$(CAMERA3_DIR)/cts.odb $(POWER_BREAKDOWN_3.2)

signoff_lane = failed=0; for config in $(1); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff/$$config.log 2>&1 || failed=1; \
	  cat build/signoff/$$config.log; \
	done; exit $$failed

signoff:
	$(MAKE) r41-camera-views r41-gds & release_41=$$!; \
	$(MAKE) r2-camera r3-camera-views r32-gds; release_32=$$?; \
	wait $$release_41 && [ $$release_32 -eq 0 ]
	mkdir -p build/signoff
	status=0; \
	( $(call signoff_lane,$(SIGNOFF_LANE_A)) ) & lane_a=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_B)) ) & lane_b=$$!; \
	wait $$lane_a || status=1; \
	wait $$lane_b || status=1; \
	$(MAKE) release-hashes || status=1; \
	$(MAKE) r32-equiv r41-equiv || status=1; \
	for release in $(RELEASES); do \
	  $(MAKE) TOP_RELEASE=$$release power-fast || status=1; \
	  for check in $(OWN_CHECKS) worst-paths signoff-tables; do \
	    $(MAKE) TOP_RELEASE=$$release $$check || { echo "FAILED $$check of release $$release"; status=1; }; \
	  done; \
	done; \
	for check in $(OWN_CHECKS_3.2); do \
	  $(MAKE) TOP_RELEASE=3.2 $(POWER_BREAKDOWN_3.2) $$check || { echo "FAILED $$check of release 3.2"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS_4.1); do \
	  $(MAKE) TOP_RELEASE=4.1 $(POWER_BREAKDOWN_4.1) $$check || { echo "FAILED $$check of release 4.1"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS_BAD); do \
	  $(MAKE) $(BAD_SETTINGS) $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# Worst endpoints of each level's last sign-off, by class; SIGNOFF_RUN names the run
worst-paths:
	@mkdir -p build/checks_power/$(TOP_RELEASE)
	python3 scripts/worst_paths.py --run $(SIGNOFF_RUN) --level nrfe_camera build/signoff/$(RELEASE_CAMERA) \
	  --level nrfe_top build/signoff/$(RELEASE_TOP) > build/checks_power/$(TOP_RELEASE)/worst_paths.rst

bench:
	signoff run signoff/nrfe_camera_r41.toml --only lock,design,bench --out build/signoff/bench_camera
	signoff run signoff/nrfe_top_r41.toml --only lock,design,bench --out build/signoff/bench_top

clean:
	rm -rf build/*
