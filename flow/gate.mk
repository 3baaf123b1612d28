# FLOW GATE
# Run on each level's last database in CI: illegal macros, open supplies,
# unrouted nets, router violations and negative slack that signoff/pending
# does not list fail the landing.
GATE_THREADS ?= 4
GATE_RUN = GATE_DIR=$(1) $(PNR) -log $(1)/logs/gate.log flow/common/flow_gate.tcl

.PHONY: gate-camera gate-camera-bad gate-top

gate-camera gate-camera-bad gate-top: PNR_THREADS = $(GATE_THREADS)

gate-camera: build/nrfe_camera/final.odb
	mkdir -p build/nrfe_camera/logs
	LEVEL=nrfe_camera STAGE_DB=$< SDC=constraints/nrfe_camera/func.sdc \
	  DRC_REPORT=build/nrfe_camera/reports/repair_drc.rpt $(call GATE_RUN,build/nrfe_camera)

# A router report with markers must fail the gate.
gate-camera-bad: build/nrfe_camera/final.odb
	mkdir -p build/gate_bad/logs
	! LEVEL=nrfe_camera STAGE_DB=$< SDC=constraints/nrfe_camera/func.sdc PENDING=/dev/null \
	  DRC_REPORT=tests/cases/flow_gate/router_markers.rpt $(call GATE_RUN,build/gate_bad)

# The top reads the partition by its abstract and its slow and fast views.
gate-top: build/nrfe_top/final.odb
	mkdir -p build/nrfe_top/logs
	LEVEL=nrfe_top STAGE_DB=$< SDC=constraints/nrfe_top/func.sdc EXTRA_LEFS=$(TOP_CAMERA_LEF) \
	  EXTRA_LIBS="slow $(TOP_CAMERA_VIEWS)/nrfe_camera_slow.lib fast $(TOP_CAMERA_VIEWS)/nrfe_camera_fast.lib" \
	  DRC_REPORT=build/nrfe_top/reports/repair_drc.rpt $(call GATE_RUN,build/nrfe_top)
