# PARTITION LAYOUT
# Stage databases in build/nrfe_camera; each stage starts from the one before.

# Pictures come from the open-source layout viewer.
VIEWER ?= openroad -no_init -no_splash

CAMERA_THREADS ?= 4
CAMERA_DIR     := build/nrfe_camera
CAMERA_FLOW    := flow/nrfe_camera
CAMERA_NETLIST ?= $(CAMERA_DIR)/synth/nrfe_camera.v
CAMERA_SDC     ?= constraints/nrfe_camera/func.sdc
# The timing views carry scan_en as capture times it (constraints/nrfe_camera/views.sdc)
CAMERA_VIEW_SDC  = constraints/nrfe_camera/views.sdc
CAMERA_VIEW_SDCS = $(CAMERA_VIEW_SDC) constraints/nrfe_camera/func.sdc
CAMERA_SCRIPTS := $(CAMERA_FLOW)/settings.tcl $(wildcard flow/common/*.tcl)
CAMERA_ENV     = BUILD_DIR=$(CAMERA_DIR) NETLIST=$(CAMERA_NETLIST) SDC=$(CAMERA_SDC)
CAMERA_RUN     = mkdir -p $(CAMERA_DIR)/logs $(CAMERA_DIR)/reports && \
                 $(CAMERA_ENV) $(PNR)

# Layout runs of the partition keep to a pinned thread count of their own.
$(CAMERA_DIR)/%.odb $(CAMERA_DIR)/views/%: PNR_THREADS = $(CAMERA_THREADS)

.PHONY: camera-floorplan camera-grid camera-place camera-cts camera-groute camera-droute camera-repair camera-finish \
        camera-abstract camera-views camera-image camera-check camera-check-bad

camera-floorplan: $(CAMERA_DIR)/floorplan.odb
camera-grid:      $(CAMERA_DIR)/grid.odb
camera-place:     $(CAMERA_DIR)/placed.odb
camera-cts:       $(CAMERA_DIR)/cts.odb
camera-groute:    $(CAMERA_DIR)/groute.odb
camera-droute:    $(CAMERA_DIR)/routed.odb
camera-repair:    $(CAMERA_DIR)/repaired.odb
camera-finish:    $(CAMERA_DIR)/final.odb
camera-abstract:  $(CAMERA_DIR)/views/nrfe_camera.lef
camera-views:     $(foreach corner,slow typ fast,$(CAMERA_DIR)/views/nrfe_camera_$(corner).lib) $(CAMERA_DIR)/views/insertion.tcl

$(CAMERA_DIR)/floorplan.odb: $(CAMERA_NETLIST) $(CAMERA_SDC) $(CAMERA_FLOW)/floorplan.tcl $(CAMERA_SCRIPTS)
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/floorplan.log $(CAMERA_FLOW)/floorplan.tcl

$(CAMERA_DIR)/grid.odb: $(CAMERA_DIR)/floorplan.odb $(CAMERA_FLOW)/grid.tcl
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/grid.log $(CAMERA_FLOW)/grid.tcl

$(CAMERA_DIR)/placed.odb: $(CAMERA_DIR)/grid.odb $(CAMERA_FLOW)/place.tcl
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/place.log $(CAMERA_FLOW)/place.tcl

$(CAMERA_DIR)/cts.odb: $(CAMERA_DIR)/placed.odb $(CAMERA_FLOW)/cts.tcl
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/cts.log $(CAMERA_FLOW)/cts.tcl

$(CAMERA_DIR)/groute.odb: $(CAMERA_DIR)/cts.odb $(CAMERA_FLOW)/groute.tcl
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/groute.log $(CAMERA_FLOW)/groute.tcl

$(CAMERA_DIR)/routed.odb: $(CAMERA_DIR)/groute.odb $(CAMERA_FLOW)/droute.tcl
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/droute.log $(CAMERA_FLOW)/droute.tcl

# Post-route repair: an ECO on the routed database, timed at each corner's
# own extraction
$(CAMERA_DIR)/repaired.odb: $(CAMERA_DIR)/routed.odb $(CAMERA_FLOW)/repair.tcl
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/repair.log $(CAMERA_FLOW)/repair.tcl

$(CAMERA_DIR)/final.odb: $(CAMERA_DIR)/repaired.odb $(CAMERA_FLOW)/finish.tcl
	$(CAMERA_RUN) -log $(CAMERA_DIR)/logs/finish.log $(CAMERA_FLOW)/finish.tcl

# The abstract comes from the final database. CAMERA_ABSTRACT_STAGE=grid
# gives the top one of the floorplanned partition to start on.
CAMERA_ABSTRACT_STAGE ?= final

$(CAMERA_DIR)/views/nrfe_camera.lef: $(CAMERA_DIR)/$(CAMERA_ABSTRACT_STAGE).odb $(CAMERA_FLOW)/abstract.tcl
	mkdir -p $(CAMERA_DIR)/logs && $(CAMERA_ENV) STAGE_DB=$< $(PNR) -log $(CAMERA_DIR)/logs/abstract.log \
	  $(CAMERA_FLOW)/abstract.tcl

# Timing views, one session a corner. The slow session also publishes the
# insertion delay that the top balances its partition-facing registers to.
CAMERA_VIEW_RUN = mkdir -p $(CAMERA_DIR)/logs && $(CAMERA_ENV) CORNER=$(1) $(PNR) \
                  -log $(CAMERA_DIR)/logs/views_$(1).log $(CAMERA_FLOW)/views.tcl

$(CAMERA_DIR)/views/nrfe_camera_slow.lib $(CAMERA_DIR)/views/insertion.tcl &: $(CAMERA_DIR)/final.odb $(CAMERA_FLOW)/views.tcl
	$(call CAMERA_VIEW_RUN,slow)

$(CAMERA_DIR)/views/nrfe_camera_%.lib: $(CAMERA_DIR)/final.odb $(CAMERA_FLOW)/views.tcl
	$(call CAMERA_VIEW_RUN,$*)

# PICTURE
camera-image: $(CAMERA_DIR)/placed.def
	mkdir -p doc/images
	DEF=$(CAMERA_DIR)/placed.def IMAGE=doc/images/nrfe_camera_placed.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit $(CAMERA_FLOW)/image.tcl > $(CAMERA_DIR)/logs/image.log 2>&1

$(CAMERA_DIR)/placed.def: $(CAMERA_DIR)/placed.odb

# FLOORPLAN CHECK
camera-check: $(CAMERA_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(CAMERA_DIR)/placed.def --settings $(CAMERA_FLOW)/settings.tcl

camera-check-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/bad_placed.def \
	    --settings $(CAMERA_FLOW)/settings.tcl
