# RELEASE 2.0 SOURCES
# Release 1.1's sources, with the testbench cases of release 2.0 on top, in a
# copy under build/r2/src. rtl/, tb/ and model/ stay as locked.
R2_SRC     := build/r2/src
R2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/2.0/*.patch))

.PHONY: r2-sources

r2-sources: $(R2_SRC)/patched

$(R2_SRC)/patched: $(R2_PATCHES) $(ECO_FROZEN)
	rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	cp -r rtl tb model $(R2_SRC)/
	for patch in $(R2_PATCHES); do patch -p1 -s -d $(R2_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF RELEASE 2.0
# Both levels from release 2.0's sources; the top against the slow view of
# release 2.0's partition.
CAMERA2_DIR   := build/nrfe_camera_r2
TOP2_DIR      := build/nrfe_top_r2
CAMERA2_RTL    = $(call design_files,eco/2.0/nrfe_camera.json)
TOP2_RTL       = $(call design_files,eco/2.0/design.json)
CAMERA2_VIEWS := $(CAMERA2_DIR)/views
TOP2_SYNTH_LIBS = $(SYNTH_LIBS) $(CAMERA2_VIEWS)/nrfe_camera_slow.lib

.PHONY: r2-synth r2-camera r2-camera-views r2-top r2-gds r2-equiv r2-camera-place r2-top-place

r2-synth: $(CAMERA2_DIR)/synth/nrfe_camera.v $(TOP2_DIR)/synth/nrfe_top.v

$(CAMERA2_DIR)/synth/nrfe_camera.v: $(R2_SRC)/patched constraints/nrfe_camera/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	TOP=nrfe_camera RTL_FILES="$(CAMERA2_RTL)" \
	LIB_FILES="$(SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_camera/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_camera --lib $(SYNTH_LIBS) | tee $(@D)/cell_count.txt

$(TOP2_DIR)/synth/nrfe_top.v: $(R2_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA2_VIEWS)/nrfe_camera_slow.lib
	mkdir -p $(@D)
	TOP=nrfe_top RTL_FILES="$(TOP2_RTL)" BLACKBOXES=nrfe_camera \
	LIB_FILES="$(TOP2_SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_top --lib $(TOP2_SYNTH_LIBS) | tee $(@D)/cell_count.txt

# PARTITION LAYOUT OF RELEASE 2.0
# The partition's own stage scripts, with the spare stage between placement
# and the clock tree. Floorplan, grid and placement run in base/, the spare
# stage writes the placed database that the clock tree starts from.
CAMERA2_BASE := $(CAMERA2_DIR)/base
CAMERA2_ENV   = NETLIST=$(CAMERA2_DIR)/synth/nrfe_camera.v SDC=$(CAMERA_SDC)
CAMERA2_RUN   = mkdir -p $(1)/logs $(1)/reports && $(CAMERA2_ENV) BUILD_DIR=$(1) $(2) $(PNR)

$(CAMERA2_DIR)/%.odb $(CAMERA2_BASE)/%.odb $(CAMERA2_VIEWS)/%: PNR_THREADS = $(CAMERA_THREADS)

r2-camera-place: $(CAMERA2_DIR)/placed.odb
r2-camera: $(CAMERA2_DIR)/final.odb
r2-camera-views: $(foreach corner,slow typ fast,$(CAMERA2_VIEWS)/nrfe_camera_$(corner).lib) $(CAMERA2_VIEWS)/insertion.tcl \
                 $(CAMERA2_VIEWS)/nrfe_camera.lef

$(CAMERA2_BASE)/floorplan.odb: $(CAMERA2_DIR)/synth/nrfe_camera.v $(CAMERA_SDC) $(CAMERA_FLOW)/floorplan.tcl $(CAMERA_SCRIPTS)
	$(call CAMERA2_RUN,$(CAMERA2_BASE)) -log $(CAMERA2_BASE)/logs/floorplan.log $(CAMERA_FLOW)/floorplan.tcl

$(CAMERA2_BASE)/grid.odb: $(CAMERA2_BASE)/floorplan.odb $(CAMERA_FLOW)/grid.tcl
	$(call CAMERA2_RUN,$(CAMERA2_BASE)) -log $(CAMERA2_BASE)/logs/grid.log $(CAMERA_FLOW)/grid.tcl

$(CAMERA2_BASE)/placed.odb: $(CAMERA2_BASE)/grid.odb $(CAMERA_FLOW)/place.tcl
	$(call CAMERA2_RUN,$(CAMERA2_BASE)) -log $(CAMERA2_BASE)/logs/place.log $(CAMERA_FLOW)/place.tcl

$(CAMERA2_DIR)/placed.odb: $(CAMERA2_BASE)/placed.odb flow/common/spares.tcl $(CAMERA_FLOW)/spares.tcl scripts/spare_sites.py
	$(call CAMERA2_RUN,$(CAMERA2_DIR),LEVEL=nrfe_camera START_DB=$< FLOORPLAN_DEF=$(CAMERA2_BASE)/floorplan.def) \
	  -log $(CAMERA2_DIR)/logs/spares.log flow/common/spares.tcl

$(CAMERA2_DIR)/placed.def: $(CAMERA2_DIR)/placed.odb ;

$(CAMERA2_DIR)/cts.odb: $(CAMERA2_DIR)/placed.odb $(CAMERA_FLOW)/cts.tcl
	$(call CAMERA2_RUN,$(CAMERA2_DIR)) -log $(CAMERA2_DIR)/logs/cts.log $(CAMERA_FLOW)/cts.tcl

$(CAMERA2_DIR)/groute.odb: $(CAMERA2_DIR)/cts.odb $(CAMERA_FLOW)/groute.tcl
	$(call CAMERA2_RUN,$(CAMERA2_DIR)) -log $(CAMERA2_DIR)/logs/groute.log $(CAMERA_FLOW)/groute.tcl

$(CAMERA2_DIR)/routed.odb: $(CAMERA2_DIR)/groute.odb $(CAMERA_FLOW)/droute.tcl
	$(call CAMERA2_RUN,$(CAMERA2_DIR)) -log $(CAMERA2_DIR)/logs/droute.log $(CAMERA_FLOW)/droute.tcl

$(CAMERA2_DIR)/repaired.odb: $(CAMERA2_DIR)/routed.odb $(CAMERA_FLOW)/repair.tcl
	$(call CAMERA2_RUN,$(CAMERA2_DIR)) -log $(CAMERA2_DIR)/logs/repair.log $(CAMERA_FLOW)/repair.tcl

$(CAMERA2_DIR)/final.odb: $(CAMERA2_DIR)/repaired.odb $(CAMERA_FLOW)/finish.tcl
	$(call CAMERA2_RUN,$(CAMERA2_DIR)) -log $(CAMERA2_DIR)/logs/finish.log $(CAMERA_FLOW)/finish.tcl

$(CAMERA2_DIR)/final/nrfe_camera.def $(CAMERA2_DIR)/final/nrfe_camera.v: $(CAMERA2_DIR)/final.odb ;

$(CAMERA2_VIEWS)/nrfe_camera.lef: $(CAMERA2_DIR)/final.odb $(CAMERA_FLOW)/abstract.tcl
	$(call CAMERA2_RUN,$(CAMERA2_DIR),STAGE_DB=$<) -log $(CAMERA2_DIR)/logs/abstract.log $(CAMERA_FLOW)/abstract.tcl

# Timing views, one session a corner
CAMERA2_VIEW_RUN = $(call CAMERA2_RUN,$(CAMERA2_DIR),CORNER=$(1)) -log $(CAMERA2_DIR)/logs/views_$(1).log $(CAMERA_FLOW)/views.tcl

$(CAMERA2_VIEWS)/nrfe_camera_slow.lib $(CAMERA2_VIEWS)/insertion.tcl &: $(CAMERA2_DIR)/final.odb $(CAMERA_FLOW)/views.tcl
	$(call CAMERA2_VIEW_RUN,slow)

$(CAMERA2_VIEWS)/nrfe_camera_%.lib: $(CAMERA2_DIR)/final.odb $(CAMERA_FLOW)/views.tcl
	$(call CAMERA2_VIEW_RUN,$*)

# RELEASED BUILDS
# runs/release_hashes.txt keeps the SHA-256 of each released level's final
# DEF and GDS, taken at the pinned thread counts from the clean build of each
# release before the next release changed a shared script. make
# release-hashes rebuilds the released levels that the current releases
# still build (release 3.0's partition, which release 3.2 keeps, and release
# 4.0's, which release 4.1's ECO starts from, then releases 3.2's and 4.1's
# own levels) and fails unless each sum is the one recorded. The releases
# that the build no longer makes are checked at the commits that the README
# names.
# Releases 3.2 and 4.1, from their first build (R26), equal to the clean
# build of the release run R27
RELEASE_HASH_FILES_NEW := build/nrfe_camera_r41/final/nrfe_camera.def build/nrfe_camera_r41/final/nrfe_camera.gds \
                          build/nrfe_top_r32/final/nrfe_top.def build/nrfe_top_r32/final/nrfe_top.gds \
                          build/nrfe_top_r41/final/nrfe_top.def build/nrfe_top_r41/final/nrfe_top.gds
RELEASE_HASH_FILES := build/nrfe_camera_r3/final/nrfe_camera.def build/nrfe_camera_r3/final/nrfe_camera.gds \
                      build/nrfe_camera_r4/final/nrfe_camera.def build/nrfe_camera_r4/final/nrfe_camera.gds \
                      $(RELEASE_HASH_FILES_NEW)
release_hash_check = grep -vxFf $(1) build/checks/release_hashes.txt > build/checks/release_hashes_missed.txt; \
	  status=$$?; cat build/checks/release_hashes_missed.txt; test $$status -eq 1

.PHONY: release-hashes release-hashes-bad

release-hashes: $(RELEASE_HASH_FILES)
	mkdir -p build/checks
	sha256sum $(RELEASE_HASH_FILES) > build/checks/release_hashes.txt
	$(call release_hash_check,runs/release_hashes.txt)
	@echo "release-hashes: $(words $(RELEASE_HASH_FILES)) released DEF and GDS files as recorded"

# A record with one sum changed must fail.
release-hashes-bad: build/checks/release_hashes.txt
	sed '1s/^./x/' build/checks/release_hashes.txt > build/checks/release_hashes_spoiled.txt
	! { $(call release_hash_check,build/checks/release_hashes_spoiled.txt); }

# TOP LAYOUT OF RELEASE 2.0
# The top's own stage scripts around release 2.0's partition, with the spare
# stage between placement and the clock tree
TOP2_BASE := $(TOP2_DIR)/base
TOP2_ENV   = NETLIST=$(TOP2_DIR)/synth/nrfe_top.v SDC=$(TOP_SDC) CAMERA_LEF=$(CAMERA2_VIEWS)/nrfe_camera.lef \
             CAMERA_VIEWS=$(CAMERA2_VIEWS)
TOP2_RUN   = mkdir -p $(1)/logs $(1)/reports && $(TOP2_ENV) BUILD_DIR=$(1) $(2) $(PNR)
TOP2_CAMERA := $(CAMERA2_VIEWS)/nrfe_camera.lef $(foreach corner,slow fast,$(CAMERA2_VIEWS)/nrfe_camera_$(corner).lib) \
               $(CAMERA2_VIEWS)/insertion.tcl

$(TOP2_DIR)/%.odb $(TOP2_BASE)/%.odb: PNR_THREADS = $(TOP_THREADS)

r2-top-place: $(TOP2_DIR)/placed.odb
r2-top: $(TOP2_DIR)/final.odb

# Pins as release 1.1 has them, from its routed DEF:
#   python3 scripts/pin_placement.py --def build/nrfe_top_eco/final/nrfe_top.def --skip pix_clk \
#     --source "the routed top of release 1.1 (make eco-final)" > flow/nrfe_top/pins_1.x.tcl
$(TOP2_BASE)/floorplan.odb: $(TOP2_DIR)/synth/nrfe_top.v $(TOP_SDC) $(TOP2_CAMERA) $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS) \
                            $(TOP_FLOW)/pins_1.x.tcl
	$(call TOP2_RUN,$(TOP2_BASE),PIN_PLACEMENT=$(TOP_FLOW)/pins_1.x.tcl) -log $(TOP2_BASE)/logs/floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP2_BASE)/grid.odb: $(TOP2_BASE)/floorplan.odb $(TOP_FLOW)/grid.tcl
	$(call TOP2_RUN,$(TOP2_BASE)) -log $(TOP2_BASE)/logs/grid.log $(TOP_FLOW)/grid.tcl

$(TOP2_BASE)/placed.odb: $(TOP2_BASE)/grid.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/clock_groups.tcl
	$(call TOP2_RUN,$(TOP2_BASE)) -log $(TOP2_BASE)/logs/place.log $(TOP_FLOW)/place.tcl

$(TOP2_DIR)/placed.odb: $(TOP2_BASE)/placed.odb flow/common/spares.tcl $(TOP_FLOW)/spares.tcl scripts/spare_sites.py
	$(call TOP2_RUN,$(TOP2_DIR),LEVEL=nrfe_top START_DB=$< FLOORPLAN_DEF=$(TOP2_BASE)/floorplan.def) \
	  -log $(TOP2_DIR)/logs/spares.log flow/common/spares.tcl

$(TOP2_DIR)/placed.def: $(TOP2_DIR)/placed.odb ;

$(TOP2_DIR)/cts.odb: $(TOP2_DIR)/placed.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_groups.tcl
	$(call TOP2_RUN,$(TOP2_DIR)) -log $(TOP2_DIR)/logs/cts.log $(TOP_FLOW)/cts.tcl

$(TOP2_DIR)/groute.odb: $(TOP2_DIR)/cts.odb $(TOP_FLOW)/groute.tcl
	$(call TOP2_RUN,$(TOP2_DIR)) -log $(TOP2_DIR)/logs/groute.log $(TOP_FLOW)/groute.tcl

$(TOP2_DIR)/routed.odb: $(TOP2_DIR)/groute.odb $(TOP_FLOW)/droute.tcl
	$(call TOP2_RUN,$(TOP2_DIR)) -log $(TOP2_DIR)/logs/droute.log $(TOP_FLOW)/droute.tcl

$(TOP2_DIR)/repaired.odb: $(TOP2_DIR)/routed.odb $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/clock_groups.tcl
	$(call TOP2_RUN,$(TOP2_DIR)) -log $(TOP2_DIR)/logs/repair.log $(TOP_FLOW)/repair.tcl

# Route ECO: nets left too close to the widened trunk by the repair stage
# are routed again with the trunk's wiring held.
$(TOP2_DIR)/fixed.odb: $(TOP2_DIR)/repaired.odb $(TOP_FLOW)/drc_eco.tcl
	$(call TOP2_RUN,$(TOP2_DIR)) -log $(TOP2_DIR)/logs/drc_eco.log $(TOP_FLOW)/drc_eco.tcl

$(TOP2_DIR)/final.odb: $(TOP2_DIR)/fixed.odb $(TOP_FLOW)/finish.tcl
	$(call TOP2_RUN,$(TOP2_DIR),FINISH_STAGE=fixed) -log $(TOP2_DIR)/logs/finish.log $(TOP_FLOW)/finish.tcl

$(TOP2_DIR)/final/nrfe_top.def $(TOP2_DIR)/final/nrfe_top.v: $(TOP2_DIR)/final.odb ;

# GDS OF RELEASE 2.0
CAMERA2_GDS := $(CAMERA2_DIR)/final/nrfe_camera.gds
TOP2_GDS    := $(TOP2_DIR)/final/nrfe_top.gds

r2-gds: $(CAMERA2_GDS) $(TOP2_GDS)

$(CAMERA2_GDS): $(CAMERA2_DIR)/final/nrfe_camera.def flow/gds/stream.py
	$(call gds_stream,nrfe_camera,$<,$@)

$(TOP2_GDS): $(TOP2_DIR)/final/nrfe_top.def $(CAMERA2_GDS) $(CAMERA2_VIEWS)/nrfe_camera.lef flow/gds/stream.py
	$(call gds_stream,nrfe_top,$<,$@,$(CAMERA2_VIEWS)/nrfe_camera.lef,nrfe_camera=$(CAMERA2_GDS))

# EQUIVALENCE OF RELEASE 2.0
# Each level's final netlist, spares included, against release 2.0's RTL
equiv2_job = $(EQUIV_JOB) --top $(1) --netlist $(2) --rtl $(3) --lib $(SYNTH_LIBS) --hints $(4) \
             --const scan_en=0 --remove-port scan_out --work $(@D)
equiv2_run = cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

r2-equiv: $(CAMERA2_DIR)/equiv/passed $(TOP2_DIR)/equiv/passed

$(CAMERA2_DIR)/equiv/passed: $(CAMERA2_DIR)/final/nrfe_camera.v $(R2_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_camera,$<,$(CAMERA2_RTL),$(CAMERA2_DIR)/synth/stages) --clock pix_clk
	$(equiv2_run)
	touch $@

$(TOP2_DIR)/equiv/passed: $(TOP2_DIR)/final/nrfe_top.v $(R2_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_top,$<,$(TOP2_RTL),$(TOP2_DIR)/synth/stages) --blackbox nrfe_camera --clock pix_clk pclk \
	  --tie-box-pin nrfe_camera.scan_in=2
	$(equiv2_run)
	touch $@

# PICTURES OF RELEASE 2.0
# The routed top, and each level's placement with its spare cells marked
.PHONY: r2-images

r2-images: $(TOP2_DIR)/final/nrfe_top.def $(CAMERA2_DIR)/placed.def $(TOP2_DIR)/placed.def
	mkdir -p doc/images
	CAMERA_LEF=$(CAMERA2_VIEWS)/nrfe_camera.lef IMAGE_DEF=$(TOP2_DIR)/final/nrfe_top.def IMAGE_PNG=doc/images/nrfe_top_2.0_routed.png \
	IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP2_DIR)/logs/image.log 2>&1
	IMAGE_DEF=$(CAMERA2_DIR)/placed.def IMAGE_PNG=doc/images/nrfe_camera_2.0_spares.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit flow/common/spare_image.tcl > $(CAMERA2_DIR)/logs/spare_image.log 2>&1
	EXTRA_LEFS=$(CAMERA2_VIEWS)/nrfe_camera.lef IMAGE_DEF=$(TOP2_DIR)/placed.def IMAGE_PNG=doc/images/nrfe_top_2.0_spares.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/common/spare_image.tcl > $(TOP2_DIR)/logs/spare_image.log 2>&1
