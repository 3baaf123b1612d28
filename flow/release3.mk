# RELEASE 3.0 SOURCES
# Release 2.1's sources with the patches of release 3.0 on top, in a copy
# under build/r3/src. rtl/, tb/ and model/ stay as locked.
R3_SRC     := build/r3/src
R3_PATCHES := $(R21_PATCHES) $(sort $(wildcard eco/3.0/*.patch))

.PHONY: r3-sources

r3-sources: $(R3_SRC)/patched

$(R3_SRC)/patched: $(R3_PATCHES) $(ECO_FROZEN)
	rm -rf $(R3_SRC) && mkdir -p $(R3_SRC)
	cp -r rtl tb model $(R3_SRC)/
	for patch in $(R3_PATCHES); do patch -p1 -s -d $(R3_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF RELEASE 3.0
# The partition alone, from release 3.0's sources with the settings of
# release 2.0's synthesis. The top stays release 2.1's.
CAMERA3_DIR   := build/nrfe_camera_r3
CAMERA3_RTL    = $(call design_files,eco/3.0/nrfe_camera.json)
CAMERA3_VIEWS := $(CAMERA3_DIR)/views

.PHONY: r3-synth r3-camera-place r3-camera r3-camera-views r3-gds r3-equiv

r3-synth: $(CAMERA3_DIR)/synth/nrfe_camera.v

$(CAMERA3_DIR)/synth/nrfe_camera.v: $(R3_SRC)/patched constraints/nrfe_camera/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	TOP=nrfe_camera RTL_FILES="$(CAMERA3_RTL)" \
	LIB_FILES="$(SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_camera/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_camera --lib $(SYNTH_LIBS) | tee $(@D)/cell_count.txt

# PARTITION LAYOUT OF RELEASE 3.0
# Release 2.0's stage scripts and chain. Settings that only release 3.0
# needs come as switches that earlier releases leave unset.
CAMERA3_BASE := $(CAMERA3_DIR)/base
# The outline is release 2.0's, given as its width (design review PW-3), and
# so are the pins, from release 2.0's routed partition:
#   python3 scripts/pin_placement.py --def build/nrfe_camera_r2/final/nrfe_camera.def --skip pix_clk \
#     --source "the routed partition of release 2.0 (make r2-camera)" > flow/nrfe_camera/pins_2.0.tcl
CAMERA3_PINS := $(CAMERA_FLOW)/pins_2.0.tcl
CAMERA3_ENV   = NETLIST=$(CAMERA3_DIR)/synth/nrfe_camera.v SDC=$(CAMERA_SDC) PARTITION_WIDTH=1080.00 \
                PIN_PLACEMENT=$(CAMERA3_PINS)
CAMERA3_RUN   = mkdir -p $(1)/logs $(1)/reports && $(CAMERA3_ENV) BUILD_DIR=$(1) $(2) $(PNR)

$(CAMERA3_DIR)/%.odb $(CAMERA3_BASE)/%.odb $(CAMERA3_VIEWS)/%: PNR_THREADS = $(CAMERA_THREADS)

r3-camera-place: $(CAMERA3_DIR)/placed.odb
r3-camera: $(CAMERA3_DIR)/final.odb
r3-camera-views: $(foreach corner,slow typ fast,$(CAMERA3_VIEWS)/nrfe_camera_$(corner).lib) $(CAMERA3_VIEWS)/insertion.tcl \
                 $(CAMERA3_VIEWS)/nrfe_camera.lef

$(CAMERA3_BASE)/floorplan.odb: $(CAMERA3_DIR)/synth/nrfe_camera.v $(CAMERA_SDC) $(CAMERA_FLOW)/floorplan.tcl $(CAMERA_SCRIPTS) \
                               $(CAMERA3_PINS)
	$(call CAMERA3_RUN,$(CAMERA3_BASE)) -log $(CAMERA3_BASE)/logs/floorplan.log $(CAMERA_FLOW)/floorplan.tcl

$(CAMERA3_BASE)/grid.odb: $(CAMERA3_BASE)/floorplan.odb $(CAMERA_FLOW)/grid.tcl
	$(call CAMERA3_RUN,$(CAMERA3_BASE)) -log $(CAMERA3_BASE)/logs/grid.log $(CAMERA_FLOW)/grid.tcl

$(CAMERA3_BASE)/placed.odb: $(CAMERA3_BASE)/grid.odb $(CAMERA_FLOW)/place.tcl
	$(call CAMERA3_RUN,$(CAMERA3_BASE)) -log $(CAMERA3_BASE)/logs/place.log $(CAMERA_FLOW)/place.tcl

$(CAMERA3_DIR)/placed.odb: $(CAMERA3_BASE)/placed.odb flow/common/spares.tcl $(CAMERA_FLOW)/spares.tcl scripts/spare_sites.py
	$(call CAMERA3_RUN,$(CAMERA3_DIR),LEVEL=nrfe_camera START_DB=$< FLOORPLAN_DEF=$(CAMERA3_BASE)/floorplan.def) \
	  -log $(CAMERA3_DIR)/logs/spares.log flow/common/spares.tcl

$(CAMERA3_DIR)/placed.def: $(CAMERA3_DIR)/placed.odb ;

$(CAMERA3_DIR)/cts.odb: $(CAMERA3_DIR)/placed.odb $(CAMERA_FLOW)/cts.tcl
	$(call CAMERA3_RUN,$(CAMERA3_DIR)) -log $(CAMERA3_DIR)/logs/cts.log $(CAMERA_FLOW)/cts.tcl

$(CAMERA3_DIR)/groute.odb: $(CAMERA3_DIR)/cts.odb $(CAMERA_FLOW)/groute.tcl
	$(call CAMERA3_RUN,$(CAMERA3_DIR)) -log $(CAMERA3_DIR)/logs/groute.log $(CAMERA_FLOW)/groute.tcl

$(CAMERA3_DIR)/routed.odb: $(CAMERA3_DIR)/groute.odb $(CAMERA_FLOW)/droute.tcl
	$(call CAMERA3_RUN,$(CAMERA3_DIR)) -log $(CAMERA3_DIR)/logs/droute.log $(CAMERA_FLOW)/droute.tcl

$(CAMERA3_DIR)/repaired.odb: $(CAMERA3_DIR)/routed.odb $(CAMERA_FLOW)/repair.tcl
	$(call CAMERA3_RUN,$(CAMERA3_DIR)) -log $(CAMERA3_DIR)/logs/repair.log $(CAMERA_FLOW)/repair.tcl

$(CAMERA3_DIR)/final.odb: $(CAMERA3_DIR)/repaired.odb $(CAMERA_FLOW)/finish.tcl
	$(call CAMERA3_RUN,$(CAMERA3_DIR)) -log $(CAMERA3_DIR)/logs/finish.log $(CAMERA_FLOW)/finish.tcl

$(CAMERA3_DIR)/final/nrfe_camera.def $(CAMERA3_DIR)/final/nrfe_camera.v: $(CAMERA3_DIR)/final.odb ;

$(CAMERA3_VIEWS)/nrfe_camera.lef: $(CAMERA3_DIR)/final.odb $(CAMERA_FLOW)/abstract.tcl
	$(call CAMERA3_RUN,$(CAMERA3_DIR),STAGE_DB=$<) -log $(CAMERA3_DIR)/logs/abstract.log $(CAMERA_FLOW)/abstract.tcl

# Timing views, one session a corner
CAMERA3_VIEW_RUN = $(call CAMERA3_RUN,$(CAMERA3_DIR),CORNER=$(1) SDC=$(CAMERA_VIEW_SDC)) -log $(CAMERA3_DIR)/logs/views_$(1).log $(CAMERA_FLOW)/views.tcl

$(CAMERA3_VIEWS)/nrfe_camera_slow.lib $(CAMERA3_VIEWS)/insertion.tcl &: $(CAMERA3_DIR)/final.odb $(CAMERA_FLOW)/views.tcl $(CAMERA_VIEW_SDCS)
	$(call CAMERA3_VIEW_RUN,slow)

$(CAMERA3_VIEWS)/nrfe_camera_%.lib: $(CAMERA3_DIR)/final.odb $(CAMERA_FLOW)/views.tcl $(CAMERA_VIEW_SDCS)
	$(call CAMERA3_VIEW_RUN,$*)

# GDS OF RELEASE 3.0
# The top is release 2.1's routed DEF, read where it was built, with release
# 3.0's partition in its four places.
TOP3_DIR    := build/nrfe_top_r3
CAMERA3_GDS := $(CAMERA3_DIR)/final/nrfe_camera.gds
TOP3_GDS    := $(TOP3_DIR)/final/nrfe_top.gds

r3-gds: $(CAMERA3_GDS) $(TOP3_GDS)

$(CAMERA3_GDS): $(CAMERA3_DIR)/final/nrfe_camera.def flow/gds/stream.py
	$(call gds_stream,nrfe_camera,$<,$@)

$(TOP3_GDS): $(TOP21_DIR)/final/nrfe_top.def $(CAMERA3_GDS) $(CAMERA3_VIEWS)/nrfe_camera.lef flow/gds/stream.py
	$(call gds_stream,nrfe_top,$<,$@,$(CAMERA3_VIEWS)/nrfe_camera.lef,nrfe_camera=$(CAMERA3_GDS))

# EQUIVALENCE OF RELEASE 3.0
# The partition's final netlist, spares included, against release 3.0's RTL
r3-equiv: $(CAMERA3_DIR)/equiv/passed

$(CAMERA3_DIR)/equiv/passed: $(CAMERA3_DIR)/final/nrfe_camera.v $(R3_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_camera,$<,$(CAMERA3_RTL),$(CAMERA3_DIR)/synth/stages) --clock pix_clk
	$(equiv2_run)
	touch $@

# PICTURE OF RELEASE 3.0
# The placed partition with the window's flops, their clock gates and the
# tap selects' candidate gates marked
.PHONY: r3-images

r3-images: $(CAMERA3_DIR)/placed.def
	mkdir -p doc/images
	IMAGE_DEF=$< IMAGE_PNG=doc/images/nrfe_camera_3.0_window.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit $(CAMERA_FLOW)/window_image.tcl > $(CAMERA3_DIR)/logs/window_image.log 2>&1

# WORST PATHS OF THE NEW STRUCTURE
# Setup and hold into each group of registers and gate enables that the
# window in place adds or changes, in func at both corners
.PHONY: r3-paths

r3-paths: $(CAMERA3_DIR)/final.odb $(CAMERA_FLOW)/read_path.tcl
	$(call CAMERA3_RUN,$(CAMERA3_DIR),PATHS_REPORT=$(CAMERA3_DIR)/reports/window_paths.rpt) \
	  -log $(CAMERA3_DIR)/logs/read_path.log $(CAMERA_FLOW)/read_path.tcl
	cat $(CAMERA3_DIR)/reports/window_paths.rpt
