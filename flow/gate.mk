# FLOW GATE
# Run on each level's last database in CI: illegal macros, open supplies,
# unrouted nets, router violations and negative slack that signoff/pending
# does not list fail the landing.
GATE_RUN = $(PNR) -log $(1)/logs/gate.log flow/common/flow_gate.tcl

.PHONY: gate-camera gate-camera-bad gate-top

gate-camera: build/nrfe_camera/final.odb
	mkdir -p build/nrfe_camera/logs
	LEVEL=nrfe_camera STAGE_DB=$< SDC=constraints/nrfe_camera/func.sdc \
	  DRC_REPORT=build/nrfe_camera/reports/droute_drc.rpt $(call GATE_RUN,build/nrfe_camera)

# A router report with markers must fail the gate.
gate-camera-bad: build/nrfe_camera/final.odb
	mkdir -p build/gate_bad/logs
	! LEVEL=nrfe_camera STAGE_DB=$< SDC=constraints/nrfe_camera/func.sdc PENDING=/dev/null \
	  DRC_REPORT=tests/cases/flow_gate/router_markers.rpt $(call GATE_RUN,build/gate_bad)
