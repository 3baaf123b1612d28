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

.PHONY: all ci lock bench early signoff clean

all: handoff

# CHECKS RUN ON EVERY LANDING
# Sources first (lock, design, bench, coverage, mutants), then both levels at full size through
# the layout, the gate on each last database, equivalence of the last netlist,
# the early sign-off of each placed level and the floorplan checks.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8

ci:
	signoff lock
	signoff run signoff/nrfe_camera.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_camera
	signoff run signoff/nrfe_top.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_top
	$(MAKE) top-final camera-views
	$(MAKE) gate-camera gate-top gate-camera-bad
	$(MAKE) camera-check top-check camera-check-bad top-check-bad
	$(MAKE) equiv-camera EQUIV_CAMERA_NETLIST=build/nrfe_camera/final/nrfe_camera.v
	$(MAKE) equiv-top EQUIV_TOP_NETLIST=build/nrfe_top/final/nrfe_top.v
	signoff run signoff/nrfe_camera.toml --early build/nrfe_camera/placed.def --out build/signoff/ci_camera_early
	signoff run signoff/nrfe_top.toml --early build/nrfe_top/placed.def --out build/signoff/ci_top_early

lock:
	signoff lock

bench:
	signoff run signoff/nrfe_camera.toml --only lock,design,bench --out build/signoff/bench_camera
	signoff run signoff/nrfe_top.toml --only lock,design,bench --out build/signoff/bench_top

clean:
	rm -rf build/*
