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

.PHONY: all ci lock bench early signoff worst-paths clean

all: handoff

# CHECKS RUN ON EVERY LANDING
# Sources first (lock, design, bench, coverage, mutants) for release 4.0's
# partition and top, the new bench cases of release 1.1 failing on release
# 1.0, those of release 2.1 failing on release 2.0, those of release 3.1
# failing on release 3.0 and those of release 4.0 failing on release 3.1, the
# resampler's line-start assertion with its bad case, release 4.0's bench in
# the simulator with its partition latency assertion and that assertion's bad
# case, and the port comparison of releases 2.1 and 3.0 with its bad case.
# Beside the function checks, from the start, release 4.0's two levels go
# through the layout and release 2.0 at full size with release 2.1's ECO on
# its top. Release 4.0 gets its gates, floorplan, abstract and spare checks
# with their bad cases and equivalence. Release 2.0 gets the gate on each last
# database, the floorplan and spare checks, and equivalence, release 2.1 its
# gate, spare check, mask list and equivalence. Then release 3.0's partition
# through the layout: its gate, floorplan and spare checks, equivalence,
# abstract against release 2.0's, the top's GDS cell by cell against release
# 2.1's. Then release 3.1's fix in metal on release 2.1's top: its three
# syntheses side by side, the ECO, its gate, spare check, equivalence and mask
# list. Last, the early sign-off of each placed level. The released 1.x
# layouts, and the function checks of the unchanged sources of releases 1.0 to
# 3.1, are left to make signoff (see the README).
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# Seven threads for the function checks and four for each of the two layouts
# beside them, fifteen in all.
CI_CORES ?= 7
CI_CONFIGS = nrfe_camera_r4 nrfe_top_r4

ci:
	signoff lock
	$(MAKE) eco-sources r2-sources r21-sources r3-sources r31-sources r4-sources
	mkdir -p build/ci
	$(MAKE) -j 2 r4-gds r2-camera-views r21-gds > build/ci/layout.log 2>&1 & layout=$$!; \
	status=0; \
	for config in $(CI_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_$$config || status=1; \
	done; \
	wait $$layout || { echo "FAILED layout of releases 4.0, 2.0 and 2.1"; status=1; }; \
	cat build/ci/layout.log; \
	exit $$status
	$(MAKE) eco-bench-1.0 eco-bench-2.0 eco-bench-3.0 eco-bench-3.1 tb-resampler-starts tb-tail-start-bad tb-r4-bench \
	  tb-r4-latency-bad
	$(MAKE) r3-port-compare r3-port-compare-bad
	$(MAKE) TOP_RELEASE=4.0 gate-camera gate-top
	$(MAKE) r4-floorplan-check r4-floorplan-check-bad r4-abstract-check r4-spare-check r4-equiv
	$(MAKE) TOP_RELEASE=4.0 check-floorplan-top
	$(MAKE) TOP_RELEASE=2.0 gate-camera gate-top gate-camera-bad
	$(MAKE) TOP_RELEASE=2.1 gate-top
	$(MAKE) TOP_RELEASE=2.0 check-floorplan-camera check-floorplan-top camera-check-bad top-check-bad check-floorplan-spares-bad
	$(MAKE) TOP_RELEASE=2.0 spare-check-camera spare-check-top spare-check-camera-bad spare-check-top-bad spare-check-top-used
	$(MAKE) TOP_RELEASE=2.0 spare-check-top SPARE_TOP_DEF=build/nrfe_top_r21/final/nrfe_top.def
	$(MAKE) mask-list mask-list-bad mask-list-metal check-scan-top-spares-bad
	$(MAKE) r2-equiv r21-equiv
	$(MAKE) r3-camera-views r3-gds
	$(MAKE) TOP_RELEASE=3.0 gate-camera check-floorplan-camera spare-check-camera spare-check-camera-bad
	$(MAKE) r3-equiv r3-lef-compare r3-lef-compare-bad r3-mask-list r3-mask-list-bad r4-abstract-check-bad
	$(MAKE) power-breakdown-bad power-estimate-bad
	$(MAKE) -j 3 $(R31_SYNTHESES)
	$(MAKE) r31-gds
	$(MAKE) TOP_RELEASE=3.1 gate-top
	$(MAKE) r31-spare-check r31-equiv r31-mask-list r31-mask-list-bad
	signoff run signoff/nrfe_camera_r2.toml --early build/nrfe_camera_r2/placed.def --out build/signoff/ci_camera_r2_early
	signoff run signoff/nrfe_top_r2.toml --early build/nrfe_top_r2/placed.def --out build/signoff/ci_top_r2_early
	signoff run signoff/nrfe_camera_r3.toml --early build/nrfe_camera_r3/placed.def --out build/signoff/ci_camera_r3_early
	signoff run signoff/nrfe_camera_r4.toml --early build/nrfe_camera_r4/placed.def --out build/signoff/ci_camera_r4_early
	signoff run signoff/nrfe_top_r4.toml --early build/nrfe_top_r4/placed.def --out build/signoff/ci_top_r4_early

lock:
	signoff lock

# FULL SIGN-OFF
# Every release's levels to GDS, release 4.0's beside the others: the
# partition and top of release 1.0, the ECO of release 1.1, both levels of
# release 2.0, the ECO of release 2.1, release 3.0's partition in release
# 2.1's top, the ECO of release 3.1 and both levels of release 4.0. Then the
# sign-off of each, the SHA-256 of the released layouts, the equivalence of
# the netlists of releases 2.0, 2.1, 3.0, 3.1 and 4.0, and for each release
# power and IR again at the fast corner for the current-density table, the
# project's own checks, the worst-path excerpts and the sign-off tables; each
# release then adds its own checks (OWN_CHECKS_x) and every check's bad input
# runs last. Every step runs; the target fails if any failed.
# The sign-offs run in two lanes side by side, each at SIGNOFF_CORES, with
# each top after its partition, whose power report it reads. Each run's
# output goes to build/signoff/CONFIG.log and is shown when it ends.
# SIGNOFF_RUN names the run, and SIGNOFF_FLAGS passes --record or --release
# to every sign-off.
SIGNOFF_CORES ?= 7
SIGNOFF_LANE_A = nrfe_camera nrfe_top nrfe_top_eco nrfe_camera_r2 nrfe_top_r2 nrfe_top_r21
SIGNOFF_LANE_B = nrfe_camera_r4 nrfe_top_r4 nrfe_camera_r3 nrfe_top_r3 nrfe_top_r31
SIGNOFF_CONFIGS = $(SIGNOFF_LANE_A) $(SIGNOFF_LANE_B)
RELEASES = 1.0 1.1 2.0 2.1 3.0 3.1 4.0
OWN_CHECKS = check-scan-camera check-scan-top check-xreset-top check-flat-timing power-checks
OWN_CHECKS_2.0 = check-floorplan-camera check-floorplan-top spare-check-camera spare-check-top spare-distance
OWN_CHECKS_2.1 = mask-list eco-bench-2.0 r21-lef-compare
OWN_CHECKS_3.0 = check-floorplan-camera spare-check-camera spare-check-camera-bad r3-port-compare r3-lef-compare \
                 r3-mask-list power-breakdown
OWN_CHECKS_3.1 = r31-spare-check r31-mask-list eco-bench-3.0 tb-resampler-starts r31-lef-compare
OWN_CHECKS_4.0 = r4-floorplan-check check-floorplan-top r4-abstract-check r4-spare-check eco-bench-3.1 tb-r4-bench \
                 power-breakdown
OWN_CHECKS_BAD = check-scan-camera-bad check-scan-top-bad check-xreset-top-bad check-flat-timing-bad power-checks-bad \
                 camera-check-bad top-check-bad check-floorplan-spares-bad spare-check-camera-bad spare-check-top-bad \
                 spare-check-top-used release-hashes-bad mask-list-bad mask-list-metal check-scan-top-spares-bad \
                 r3-port-compare-bad r3-lef-compare-bad r3-mask-list-bad power-breakdown-bad power-estimate-bad \
                 r31-mask-list-bad tb-tail-start-bad r4-floorplan-check-bad r4-abstract-check-bad tb-r4-latency-bad

signoff_lane = failed=0; for config in $(1); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff/$$config.log 2>&1 || failed=1; \
	  cat build/signoff/$$config.log; \
	done; exit $$failed

signoff:
	$(MAKE) r4-camera-views r4-gds & release_4=$$!; \
	$(MAKE) top-final camera-views gds eco-final eco-gds r2-camera-views r2-top r2-gds r21-gds r3-camera-views r3-gds \
	  r31-gds; earlier=$$?; \
	wait $$release_4 && [ $$earlier -eq 0 ]
	mkdir -p build/signoff
	status=0; \
	( $(call signoff_lane,$(SIGNOFF_LANE_A)) ) & lane_a=$$!; \
	( $(call signoff_lane,$(SIGNOFF_LANE_B)) ) & lane_b=$$!; \
	wait $$lane_a || status=1; \
	wait $$lane_b || status=1; \
	$(MAKE) release-hashes || status=1; \
	$(MAKE) r2-equiv r21-equiv r3-equiv r31-equiv r4-equiv || status=1; \
	for release in $(RELEASES); do \
	  $(MAKE) TOP_RELEASE=$$release power-fast || status=1; \
	  for check in $(OWN_CHECKS) worst-paths signoff-tables; do \
	    $(MAKE) TOP_RELEASE=$$release $$check || { echo "FAILED $$check of release $$release"; status=1; }; \
	  done; \
	done; \
	for check in $(OWN_CHECKS_2.0); do \
	  $(MAKE) TOP_RELEASE=2.0 $$check || { echo "FAILED $$check of release 2.0"; status=1; }; \
	done; \
	$(MAKE) TOP_RELEASE=2.1 spare-check-top SPARE_TOP_DEF=build/nrfe_top_r21/final/nrfe_top.def || \
	  { echo "FAILED spare-check-top of release 2.1"; status=1; }; \
	for check in $(OWN_CHECKS_2.1); do \
	  $(MAKE) TOP_RELEASE=2.1 $$check || { echo "FAILED $$check of release 2.1"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS_3.0); do \
	  $(MAKE) TOP_RELEASE=3.0 POWER_BREAKDOWN_LEVEL=nrfe_camera_r3 \
	    POWER_BREAKDOWN_DEF=build/nrfe_camera_r3/final/nrfe_camera.def $$check || \
	    { echo "FAILED $$check of release 3.0"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS_3.1); do \
	  $(MAKE) TOP_RELEASE=3.1 $$check || { echo "FAILED $$check of release 3.1"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS_4.0); do \
	  $(MAKE) TOP_RELEASE=4.0 POWER_BREAKDOWN_LEVEL=nrfe_camera_r4 \
	    POWER_BREAKDOWN_DEF=build/nrfe_camera_r4/final/nrfe_camera.def $$check || \
	    { echo "FAILED $$check of release 4.0"; status=1; }; \
	done; \
	$(MAKE) release-compare || status=1; \
	for check in $(OWN_CHECKS_BAD); do \
	  $(MAKE) TOP_RELEASE=2.0 $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# Worst endpoints of each level's last sign-off, by class; SIGNOFF_RUN names the run
worst-paths:
	@mkdir -p build/checks_power/$(TOP_RELEASE)
	python3 scripts/worst_paths.py --run $(SIGNOFF_RUN) --level nrfe_camera build/signoff/$(RELEASE_CAMERA) \
	  --level nrfe_top build/signoff/$(RELEASE_TOP) > build/checks_power/$(TOP_RELEASE)/worst_paths.rst

bench:
	signoff run signoff/nrfe_camera.toml --only lock,design,bench --out build/signoff/bench_camera
	signoff run signoff/nrfe_top.toml --only lock,design,bench --out build/signoff/bench_top

clean:
	rm -rf build/*
