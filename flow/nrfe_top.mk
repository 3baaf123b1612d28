# TOP LAYOUT
# Stage databases in build/nrfe_top; each stage starts from the one before.

TOP_DIR         := build/nrfe_top
TOP_FLOW        := flow/nrfe_top
TOP_PNR_NETLIST ?= $(TOP_DIR)/synth/nrfe_top.v
TOP_SDC         ?= constraints/nrfe_top/func.sdc
TOP_CAMERA_LEF  ?= build/nrfe_camera/abstract/nrfe_camera.lef
TOP_CAMERA_LIB  ?= $(wildcard build/nrfe_camera/views/nrfe_camera_slow.lib)
TOP_SCRIPTS     := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/read_top.tcl $(wildcard flow/common/*.tcl)
TOP_TIMING      := $(TOP_SDC) $(TOP_CAMERA_LIB)
TOP_ENV         = BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_PNR_NETLIST) SDC=$(TOP_SDC) \
                  CAMERA_LEF=$(TOP_CAMERA_LEF) CAMERA_LIB=$(TOP_CAMERA_LIB)
TOP_RUN         = mkdir -p $(TOP_DIR)/logs && $(TOP_ENV) $(PNR)

.PHONY: top-floorplan top-grid top-place top-cts top-route top-image

top-floorplan: $(TOP_DIR)/floorplan.odb
top-grid:      $(TOP_DIR)/grid.odb
top-place:     $(TOP_DIR)/place.odb
top-cts:       $(TOP_DIR)/cts.odb
top-route:     $(TOP_DIR)/route.odb

$(TOP_DIR)/floorplan.odb: $(TOP_PNR_NETLIST) $(TOP_CAMERA_LEF) $(TOP_TIMING) $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS)
	$(TOP_RUN) -log $(TOP_DIR)/logs/floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_DIR)/grid.odb: $(TOP_DIR)/floorplan.odb $(TOP_FLOW)/grid.tcl
	$(TOP_RUN) -log $(TOP_DIR)/logs/grid.log $(TOP_FLOW)/grid.tcl

$(TOP_DIR)/place.odb: $(TOP_DIR)/grid.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_TIMING)
	$(TOP_RUN) -log $(TOP_DIR)/logs/place.log $(TOP_FLOW)/place.tcl

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_TIMING)
	$(TOP_RUN) -log $(TOP_DIR)/logs/cts.log $(TOP_FLOW)/cts.tcl

$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb $(TOP_FLOW)/route.tcl $(TOP_TIMING)
	$(TOP_RUN) -log $(TOP_DIR)/logs/route.log $(TOP_FLOW)/route.tcl

$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb ;

# PICTURE
top-image: $(TOP_DIR)/place.def
	mkdir -p doc/images
	CAMERA_LEF=$(TOP_CAMERA_LEF) IMAGE_DEF=$(TOP_DIR)/place.def IMAGE_PNG=doc/images/nrfe_top_placed.png \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP_DIR)/logs/image.log 2>&1
