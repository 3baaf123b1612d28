# TOP LAYOUT
# Stage databases in build/nrfe_top; each stage starts from the one before.
# The top is built around the laid-out partition: its abstract, its slow and
# fast timing views and the insertion delay published beside them.

TOP_THREADS     ?= 4
TOP_DIR         := build/nrfe_top
TOP_FLOW        := flow/nrfe_top
TOP_PNR_NETLIST ?= $(TOP_DIR)/synth/nrfe_top.v
TOP_SDC         ?= constraints/nrfe_top/func.sdc
TOP_CAMERA_LEF  ?= $(CAMERA_DIR)/views/nrfe_camera.lef
TOP_CAMERA_VIEWS ?= $(CAMERA_DIR)/views
TOP_CAMERA      := $(TOP_CAMERA_LEF) $(foreach corner,slow fast,$(TOP_CAMERA_VIEWS)/nrfe_camera_$(corner).lib) \
                   $(TOP_CAMERA_VIEWS)/insertion.tcl
TOP_SCRIPTS     := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/read_top.tcl $(wildcard flow/common/*.tcl)
TOP_ENV         = BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_PNR_NETLIST) SDC=$(TOP_SDC) \
                  CAMERA_LEF=$(TOP_CAMERA_LEF) CAMERA_VIEWS=$(TOP_CAMERA_VIEWS)
TOP_RUN         = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && $(TOP_ENV) $(PNR)

# Layout runs of the top keep to a pinned thread count of their own.
$(TOP_DIR)/%.odb: PNR_THREADS = $(TOP_THREADS)

# The top is synthesized against the partition's slow view.
$(TOP_SYNTH)/nrfe_top.v: $(TOP_CAMERA_VIEWS)/nrfe_camera_slow.lib

.PHONY: top-floorplan top-grid top-place top-cts top-groute top-droute top-repair top-final top-image top-check \
        top-check-bad

top-floorplan: $(TOP_DIR)/floorplan.odb
top-grid:      $(TOP_DIR)/grid.odb
top-place:     $(TOP_DIR)/placed.odb
top-cts:       $(TOP_DIR)/cts.odb
top-groute:    $(TOP_DIR)/groute.odb
top-droute:    $(TOP_DIR)/routed.odb
top-repair:    $(TOP_DIR)/repaired.odb
top-final:     $(TOP_DIR)/final.odb

$(TOP_DIR)/floorplan.odb: $(TOP_PNR_NETLIST) $(TOP_SDC) $(TOP_CAMERA) $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS)
	$(TOP_RUN) -log $(TOP_DIR)/logs/floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_DIR)/grid.odb: $(TOP_DIR)/floorplan.odb $(TOP_FLOW)/grid.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/grid.log $(TOP_FLOW)/grid.tcl

$(TOP_DIR)/placed.odb: $(TOP_DIR)/grid.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/clock_groups.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/place.log $(TOP_FLOW)/place.tcl

$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_groups.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/cts.log $(TOP_FLOW)/cts.tcl

$(TOP_DIR)/groute.odb: $(TOP_DIR)/cts.odb $(TOP_FLOW)/groute.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/groute.log $(TOP_FLOW)/groute.tcl

$(TOP_DIR)/routed.odb: $(TOP_DIR)/groute.odb $(TOP_FLOW)/droute.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/droute.log $(TOP_FLOW)/droute.tcl

# Post-route repair: an ECO on the routed database, timed at each corner's
# own extraction
$(TOP_DIR)/repaired.odb: $(TOP_DIR)/routed.odb $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/clock_groups.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/repair.log $(TOP_FLOW)/repair.tcl

$(TOP_DIR)/final.odb: $(TOP_DIR)/repaired.odb $(TOP_FLOW)/finish.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/finish.log $(TOP_FLOW)/finish.tcl

$(TOP_DIR)/placed.def: $(TOP_DIR)/placed.odb ;
$(TOP_DIR)/final/nrfe_top.def $(TOP_DIR)/final/nrfe_top.v: $(TOP_DIR)/final.odb ;

# PICTURE
top-image: $(TOP_DIR)/placed.def $(TOP_DEF)
	mkdir -p doc/images
	CAMERA_LEF=$(TOP_CAMERA_LEF) IMAGE_DEF=$(TOP_DIR)/placed.def IMAGE_PNG=doc/images/nrfe_top_placed.png \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP_DIR)/logs/image.log 2>&1
	CAMERA_LEF=$(TOP_CAMERA_LEF) IMAGE_DEF=$(TOP_DEF) IMAGE_PNG=doc/images/nrfe_top_routed.png IMAGE_WIDTH=700 \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP_DIR)/logs/image_routed.log 2>&1

# FLOORPLAN CHECK
TOP_CHECK = python3 scripts/check_floorplan.py --top --settings $(TOP_FLOW)/settings.tcl \
            --lef $(TOP_CAMERA_LEF)

top-check: $(TOP_DIR)/placed.def
	$(TOP_CHECK) --def $(TOP_DIR)/placed.def

top-check-bad: $(TOP_CAMERA_LEF)
	! $(TOP_CHECK) --def tests/cases/check_floorplan/bad_top_placed.def
