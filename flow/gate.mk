# FLOW GATE
# Run on each level's last database in CI: illegal macros, open supplies,
# unrouted nets, router violations and negative slack that signoff/pending
# does not list fail the landing.
GATE_THREADS ?= 4
GATE_RUN = GATE_DIR=$(1) $(PNR) -log $(1)/logs/gate.log flow/common/flow_gate.tcl

# Levels of the release that TOP_RELEASE names. Releases 1.0 and 1.1 gate the
# partition and the top of 1.0, which the ECO starts from; release 2.1 gates
# its ECO's top with the router check of the touched nets. Release 3.0 gates
# its new partition, and release 2.1's top again with that partition's views.
# The gate writes its log and extraction into the level's folder unless
# GATE_CAMERA_WORK or GATE_TOP_WORK names another. That of release 3.0's top
# goes to build/nrfe_top_r3, to keep release 2.1's gate as it ran.
GATE_TOP_DIR_1.0 := build/nrfe_top
GATE_TOP_DIR_1.1 := build/nrfe_top
GATE_TOP_DIR_2.0 := build/nrfe_top_r2
GATE_TOP_DIR_2.1 := build/nrfe_top_r21
GATE_TOP_DIR_3.0 := build/nrfe_top_r21
GATE_TOP_DIR_3.1 := build/nrfe_top_r31
GATE_TOP_DIR_4.0 := build/nrfe_top_r4
GATE_TOP_DIR_3.2 := build/nrfe_top_r32
GATE_TOP_DIR_4.1 := build/nrfe_top_r41
GATE_CAMERA_DIR  := $(RELEASE_CAMERA_DIR)
# Release 4.1's partition ends with the port buffer's ECO route
GATE_CAMERA_DRC   = $(or $(GATE_CAMERA_DRC_$(TOP_RELEASE)),repair_drc.rpt)
GATE_CAMERA_DRC_4.1 := port_buffer_drc.rpt
GATE_TOP_DIR     := $(GATE_TOP_DIR_$(TOP_RELEASE))
GATE_TOP_DRC_1.0 := repair_drc.rpt
GATE_TOP_DRC_1.1 := repair_drc.rpt
GATE_TOP_DRC_2.0 := drc_eco.rpt
GATE_TOP_DRC_2.1 := eco_route_drc.rpt
GATE_TOP_DRC_3.0 := eco_route_drc.rpt
GATE_TOP_DRC_3.1 := eco_route_drc.rpt
GATE_TOP_DRC_4.0 := drc_eco.rpt
GATE_TOP_DRC_3.2 := drc_eco.rpt
GATE_TOP_DRC_4.1 := drc_eco.rpt
GATE_TOP_DRC     := $(GATE_TOP_DIR)/reports/$(GATE_TOP_DRC_$(TOP_RELEASE))
GATE_TOP_WORK_3.0 := build/nrfe_top_r3
GATE_CAMERA_WORK ?= $(GATE_CAMERA_DIR)
GATE_TOP_WORK    ?= $(or $(GATE_TOP_WORK_$(TOP_RELEASE)),$(GATE_TOP_DIR))

.PHONY: gate-camera gate-camera-bad gate-top check-floorplan-camera check-floorplan-top check-floorplan-spares-bad

gate-camera gate-camera-bad gate-top: PNR_THREADS = $(GATE_THREADS)

gate-camera: $(GATE_CAMERA_DIR)/final.odb
	mkdir -p $(GATE_CAMERA_WORK)/logs
	LEVEL=nrfe_camera STAGE_DB=$< SDC=constraints/nrfe_camera/func.sdc \
	  DRC_REPORT=$(GATE_CAMERA_DIR)/reports/$(GATE_CAMERA_DRC) $(call GATE_RUN,$(GATE_CAMERA_WORK))

# A router report with markers must fail the gate.
gate-camera-bad: $(GATE_CAMERA_DIR)/final.odb
	mkdir -p build/gate_bad/logs
	! LEVEL=nrfe_camera STAGE_DB=$< SDC=constraints/nrfe_camera/func.sdc PENDING=/dev/null \
	  DRC_REPORT=tests/cases/flow_gate/router_markers.rpt $(call GATE_RUN,build/gate_bad)

# The top reads the partition by its abstract and its slow and fast views.
gate-top: $(GATE_TOP_DIR)/final.odb
	mkdir -p $(GATE_TOP_WORK)/logs
	LEVEL=nrfe_top STAGE_DB=$< SDC=constraints/nrfe_top/func.sdc EXTRA_LEFS=$(RELEASE_CAMERA_LEF) \
	  EXTRA_LIBS="slow $(RELEASE_CAMERA_VIEWS)/nrfe_camera_slow.lib fast $(RELEASE_CAMERA_VIEWS)/nrfe_camera_fast.lib" \
	  DRC_REPORT=$(GATE_TOP_DRC) $(call GATE_RUN,$(GATE_TOP_WORK))

# FLOORPLAN CHECKS OF THE RELEASE
# camera-check and top-check on the placed DEFs of the release's levels, the
# same commands for 1.0 and 1.1
check-floorplan-camera: $(GATE_CAMERA_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $< --settings $(CAMERA_FLOW)/settings.tcl

check-floorplan-top: $(GATE_TOP_DIR)/placed.def
	python3 scripts/check_floorplan.py --top --settings $(TOP_FLOW)/settings.tcl --lef $(RELEASE_CAMERA_LEF) --def $<

# A scan flop of the placed partition renamed as a spare, so that a spare sits
# on a chain, must fail the floorplan check.
check-floorplan-spares-bad: $(RELEASE_CAMERA_DIR)/placed.def
	mkdir -p build/checks
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  name = next(m.group(1) for m in re.finditer(r"^\s*- (\S+) sg13g2_sdfrbpq_1 ", text, re.M) if not m.group(1).startswith("spare_")); \
	  open(sys.argv[2], "w").write(text.replace(name + " ", "spare_planted "))' $< build/checks/spare_on_chain.def
	! python3 scripts/check_floorplan.py --def build/checks/spare_on_chain.def --settings $(CAMERA_FLOW)/settings.tcl \
	  > build/checks/spare_on_chain.log
	grep "spare flops (spare_\*) off the chains, not spare_planted" build/checks/spare_on_chain.log
