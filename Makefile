# Whiting-NRFE build: synthesis, layout, sign-off and hand-off views for both levels.

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/synth.mk
-include flow/nrfe_camera.mk
-include flow/nrfe_top.mk

.PHONY: all ci lock bench early signoff clean

all: handoff

# CHECKS RUN ON EVERY LANDING
ci:
	.ci/checks

lock:
	signoff lock

bench:
	signoff run signoff/nrfe_camera.toml --only lock,design,bench --out build/signoff/bench_camera
	signoff run signoff/nrfe_top.toml --only lock,design,bench --out build/signoff/bench_top

clean:
	rm -rf build/*
