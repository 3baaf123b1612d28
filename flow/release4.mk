# RELEASE 4.0 SOURCES
# The two-tap derivative: release 3.1's sources (release 3.0's partition and
# release 3.1's top) with the patches of release 4.0 on top, in a copy under
# build/r4/src. rtl/, tb/, model/ and the released patches stay as locked.
R4_SRC     := build/r4/src
R4_PATCHES := $(R31_PATCHES) $(sort $(wildcard eco/4.0/*.patch))

.PHONY: r4-sources

r4-sources: $(R4_SRC)/patched

$(R4_SRC)/patched: $(R4_PATCHES) $(ECO_FROZEN)
	rm -rf $(R4_SRC) && mkdir -p $(R4_SRC)
	cp -r rtl tb model $(R4_SRC)/
	for patch in $(R4_PATCHES); do patch -p1 -s -d $(R4_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF RELEASE 4.0
# Both levels from release 4.0's sources with the settings of release 2.0's
# synthesis; the top against the slow view of release 4.0's partition.
CAMERA4_DIR   := build/nrfe_camera_r4
TOP4_DIR      := build/nrfe_top_r4
CAMERA4_RTL    = $(call design_files,eco/4.0/nrfe_camera.json)
TOP4_RTL       = $(call design_files,eco/4.0/design.json)
CAMERA4_VIEWS := $(CAMERA4_DIR)/views
TOP4_SYNTH_LIBS = $(SYNTH_LIBS) $(CAMERA4_VIEWS)/nrfe_camera_slow.lib

.PHONY: r4-synth r4-camera-synth

r4-camera-synth: $(CAMERA4_DIR)/synth/nrfe_camera.v
r4-synth: $(CAMERA4_DIR)/synth/nrfe_camera.v $(TOP4_DIR)/synth/nrfe_top.v

$(CAMERA4_DIR)/synth/nrfe_camera.v: $(R4_SRC)/patched constraints/nrfe_camera/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	TOP=nrfe_camera RTL_FILES="$(CAMERA4_RTL)" \
	LIB_FILES="$(SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_camera/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_camera --lib $(SYNTH_LIBS) | tee $(@D)/cell_count.txt

$(TOP4_DIR)/synth/nrfe_top.v: $(R4_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA4_VIEWS)/nrfe_camera_slow.lib
	mkdir -p $(@D)
	TOP=nrfe_top RTL_FILES="$(TOP4_RTL)" BLACKBOXES=nrfe_camera \
	LIB_FILES="$(TOP4_SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_top --lib $(TOP4_SYNTH_LIBS) | tee $(@D)/cell_count.txt

# PARTITION LAYOUT OF RELEASE 4.0
# Release 3.0's stage scripts, with the outline and pins derived again for
# the two-tap partition. Settings that only release 4.0 needs come as
# switches that earlier releases leave unset.
CAMERA4_BASE := $(CAMERA4_DIR)/base
# The SRAM read registers follow inverters as well as buffers to their pins,
# since the timing-driven placement puts some on the outputs, and the clock
# tree gives an SRAM clocked less than 0.25 ns before its capture registers a
# buffer of its own, higher up the tree (design review RV31-4).
CAMERA4_SWITCHES = SRAM_READ_CELLS="sg13g2_buf_* sg13g2_inv_*" SRAM_CLOCK_EARLY=0.25
CAMERA4_ENV   = NETLIST=$(CAMERA4_DIR)/synth/nrfe_camera.v SDC=$(CAMERA_SDC) $(CAMERA4_SWITCHES)
CAMERA4_RUN   = mkdir -p $(1)/logs $(1)/reports && $(CAMERA4_ENV) BUILD_DIR=$(1) $(2) $(PNR)

$(CAMERA4_DIR)/%.odb $(CAMERA4_BASE)/%.odb $(CAMERA4_VIEWS)/%: PNR_THREADS = $(CAMERA_THREADS)

.PHONY: r4-camera-place r4-camera r4-camera-views

r4-camera-place: $(CAMERA4_DIR)/placed.odb
r4-camera: $(CAMERA4_DIR)/final.odb
r4-camera-views: $(foreach corner,slow typ fast,$(CAMERA4_VIEWS)/nrfe_camera_$(corner).lib) $(CAMERA4_VIEWS)/insertion.tcl \
                 $(CAMERA4_VIEWS)/nrfe_camera.lef $(CAMERA4_VIEWS)/abstract.txt

$(CAMERA4_BASE)/floorplan.odb: $(CAMERA4_DIR)/synth/nrfe_camera.v $(CAMERA_SDC) $(CAMERA_FLOW)/floorplan.tcl $(CAMERA_SCRIPTS)
	$(call CAMERA4_RUN,$(CAMERA4_BASE)) -log $(CAMERA4_BASE)/logs/floorplan.log $(CAMERA_FLOW)/floorplan.tcl

$(CAMERA4_BASE)/grid.odb: $(CAMERA4_BASE)/floorplan.odb $(CAMERA_FLOW)/grid.tcl
	$(call CAMERA4_RUN,$(CAMERA4_BASE)) -log $(CAMERA4_BASE)/logs/grid.log $(CAMERA_FLOW)/grid.tcl

$(CAMERA4_BASE)/placed.odb: $(CAMERA4_BASE)/grid.odb $(CAMERA_FLOW)/place.tcl
	$(call CAMERA4_RUN,$(CAMERA4_BASE)) -log $(CAMERA4_BASE)/logs/place.log $(CAMERA_FLOW)/place.tcl

$(CAMERA4_DIR)/placed.odb: $(CAMERA4_BASE)/placed.odb flow/common/spares.tcl $(CAMERA_FLOW)/spares.tcl scripts/spare_sites.py
	$(call CAMERA4_RUN,$(CAMERA4_DIR),LEVEL=nrfe_camera START_DB=$< FLOORPLAN_DEF=$(CAMERA4_BASE)/floorplan.def) \
	  -log $(CAMERA4_DIR)/logs/spares.log flow/common/spares.tcl

$(CAMERA4_DIR)/placed.def: $(CAMERA4_DIR)/placed.odb ;

$(CAMERA4_DIR)/cts.odb: $(CAMERA4_DIR)/placed.odb $(CAMERA_FLOW)/cts.tcl
	$(call CAMERA4_RUN,$(CAMERA4_DIR)) -log $(CAMERA4_DIR)/logs/cts.log $(CAMERA_FLOW)/cts.tcl

$(CAMERA4_DIR)/groute.odb: $(CAMERA4_DIR)/cts.odb $(CAMERA_FLOW)/groute.tcl
	$(call CAMERA4_RUN,$(CAMERA4_DIR)) -log $(CAMERA4_DIR)/logs/groute.log $(CAMERA_FLOW)/groute.tcl

$(CAMERA4_DIR)/routed.odb: $(CAMERA4_DIR)/groute.odb $(CAMERA_FLOW)/droute.tcl
	$(call CAMERA4_RUN,$(CAMERA4_DIR)) -log $(CAMERA4_DIR)/logs/droute.log $(CAMERA_FLOW)/droute.tcl

$(CAMERA4_DIR)/repaired.odb: $(CAMERA4_DIR)/routed.odb $(CAMERA_FLOW)/repair.tcl
	$(call CAMERA4_RUN,$(CAMERA4_DIR)) -log $(CAMERA4_DIR)/logs/repair.log $(CAMERA_FLOW)/repair.tcl

$(CAMERA4_DIR)/final.odb: $(CAMERA4_DIR)/repaired.odb $(CAMERA_FLOW)/finish.tcl
	$(call CAMERA4_RUN,$(CAMERA4_DIR)) -log $(CAMERA4_DIR)/logs/finish.log $(CAMERA_FLOW)/finish.tcl

$(CAMERA4_DIR)/final/nrfe_camera.def $(CAMERA4_DIR)/final/nrfe_camera.v: $(CAMERA4_DIR)/final.odb ;

$(CAMERA4_VIEWS)/nrfe_camera.lef: $(CAMERA4_DIR)/final.odb $(CAMERA_FLOW)/abstract.tcl
	$(call CAMERA4_RUN,$(CAMERA4_DIR),STAGE_DB=$<) -log $(CAMERA4_DIR)/logs/abstract.log $(CAMERA_FLOW)/abstract.tcl

# Timing views, one session a corner
CAMERA4_VIEW_RUN = $(call CAMERA4_RUN,$(CAMERA4_DIR),CORNER=$(1) SDC=$(CAMERA_VIEW_SDC)) -log $(CAMERA4_DIR)/logs/views_$(1).log $(CAMERA_FLOW)/views.tcl

$(CAMERA4_VIEWS)/nrfe_camera_slow.lib $(CAMERA4_VIEWS)/insertion.tcl &: $(CAMERA4_DIR)/final.odb $(CAMERA_FLOW)/views.tcl $(CAMERA_VIEW_SDCS)
	$(call CAMERA4_VIEW_RUN,slow)

$(CAMERA4_VIEWS)/nrfe_camera_%.lib: $(CAMERA4_DIR)/final.odb $(CAMERA_FLOW)/views.tcl $(CAMERA_VIEW_SDCS)
	$(call CAMERA4_VIEW_RUN,$*)

# PARTITION ABSTRACT
# Both variants name their cells nrfe_camera and nrfe_top, so the partition's
# build records the SHA-256 of every view that the top reads (abstract,
# timing views, insertion delay, GDS) with the abstract's outline, and the
# top checks its views against that record: before its floorplan, in every
# layout stage (ABSTRACT_RECORD) and before the GDS merge (design review DR4-3).
ABSTRACT_CHECK = python3 scripts/abstract_check.py
CAMERA4_RECORDED = slow=$(CAMERA4_VIEWS)/nrfe_camera_slow.lib typ=$(CAMERA4_VIEWS)/nrfe_camera_typ.lib \
                   fast=$(CAMERA4_VIEWS)/nrfe_camera_fast.lib insertion=$(CAMERA4_VIEWS)/insertion.tcl \
                   gds=$(CAMERA4_DIR)/final/nrfe_camera.gds

.PHONY: r4-abstract-check r4-abstract-check-bad

$(CAMERA4_VIEWS)/abstract.txt: $(CAMERA4_VIEWS)/nrfe_camera.lef $(CAMERA4_DIR)/final/nrfe_camera.def \
                               $(foreach corner,slow typ fast,$(CAMERA4_VIEWS)/nrfe_camera_$(corner).lib) \
                               $(CAMERA4_VIEWS)/insertion.tcl $(CAMERA4_DIR)/final/nrfe_camera.gds scripts/abstract_check.py
	$(ABSTRACT_CHECK) record --lef $< --def $(CAMERA4_DIR)/final/nrfe_camera.def \
	  $(addprefix --file ,$(CAMERA4_RECORDED)) > $@.new && mv $@.new $@

TOP4_CAMERA_LEF ?= $(CAMERA4_VIEWS)/nrfe_camera.lef

r4-abstract-check: $(TOP4_CAMERA_LEF) $(CAMERA4_VIEWS)/abstract.txt
	$(ABSTRACT_CHECK) check --lef $(TOP4_CAMERA_LEF) --record $(CAMERA4_VIEWS)/abstract.txt $(addprefix --file ,$(CAMERA4_RECORDED))

# Release 3.1's abstract, and its insertion delay beside release 4.0's
# abstract, must each fail.
r4-abstract-check-bad: $(CAMERA3_VIEWS)/nrfe_camera.lef $(CAMERA4_VIEWS)/abstract.txt
	! $(ABSTRACT_CHECK) check --lef $(CAMERA3_VIEWS)/nrfe_camera.lef --record $(CAMERA4_VIEWS)/abstract.txt
	! $(ABSTRACT_CHECK) check --lef $(TOP4_CAMERA_LEF) --record $(CAMERA4_VIEWS)/abstract.txt \
	  --file insertion=$(CAMERA3_VIEWS)/insertion.tcl

# TOP LAYOUT OF RELEASE 4.0
# The top's own stage scripts around release 4.0's partition, with its pins
# and outline derived again, and the spare stage between placement and the
# clock tree
TOP4_BASE := $(TOP4_DIR)/base
# Room for two fixes the size of release 1.1's by the APPLY window group
TOP4_ENV   = NETLIST=$(TOP4_DIR)/synth/nrfe_top.v SDC=$(TOP_SDC) CAMERA_LEF=$(TOP4_CAMERA_LEF) \
             CAMERA_VIEWS=$(CAMERA4_VIEWS) SPARE_GROUP_FIXES=2 ABSTRACT_RECORD=$(CAMERA4_VIEWS)/abstract.txt
TOP4_RUN   = mkdir -p $(1)/logs $(1)/reports && $(TOP4_ENV) BUILD_DIR=$(1) $(2) $(PNR)
TOP4_CAMERA := $(TOP4_CAMERA_LEF) $(foreach corner,slow fast,$(CAMERA4_VIEWS)/nrfe_camera_$(corner).lib) \
               $(CAMERA4_VIEWS)/insertion.tcl $(CAMERA4_VIEWS)/abstract.txt

$(TOP4_DIR)/%.odb $(TOP4_BASE)/%.odb: PNR_THREADS = $(TOP_THREADS)

.PHONY: r4-top-place r4-top

r4-top-place: $(TOP4_DIR)/placed.odb
r4-top: $(TOP4_DIR)/final.odb

$(TOP4_BASE)/floorplan.odb: $(TOP4_DIR)/synth/nrfe_top.v $(TOP_SDC) $(TOP4_CAMERA) $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS)
	$(call TOP4_RUN,$(TOP4_BASE)) -log $(TOP4_BASE)/logs/floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP4_BASE)/grid.odb: $(TOP4_BASE)/floorplan.odb $(TOP_FLOW)/grid.tcl
	$(call TOP4_RUN,$(TOP4_BASE)) -log $(TOP4_BASE)/logs/grid.log $(TOP_FLOW)/grid.tcl

$(TOP4_BASE)/placed.odb: $(TOP4_BASE)/grid.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/clock_groups.tcl
	$(call TOP4_RUN,$(TOP4_BASE)) -log $(TOP4_BASE)/logs/place.log $(TOP_FLOW)/place.tcl

$(TOP4_DIR)/placed.odb: $(TOP4_BASE)/placed.odb flow/common/spares.tcl $(TOP_FLOW)/spares.tcl scripts/spare_sites.py
	$(call TOP4_RUN,$(TOP4_DIR),LEVEL=nrfe_top START_DB=$< FLOORPLAN_DEF=$(TOP4_BASE)/floorplan.def) \
	  -log $(TOP4_DIR)/logs/spares.log flow/common/spares.tcl

$(TOP4_DIR)/placed.def: $(TOP4_DIR)/placed.odb ;

$(TOP4_DIR)/cts.odb: $(TOP4_DIR)/placed.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_groups.tcl
	$(call TOP4_RUN,$(TOP4_DIR)) -log $(TOP4_DIR)/logs/cts.log $(TOP_FLOW)/cts.tcl

$(TOP4_DIR)/groute.odb: $(TOP4_DIR)/cts.odb $(TOP_FLOW)/groute.tcl
	$(call TOP4_RUN,$(TOP4_DIR)) -log $(TOP4_DIR)/logs/groute.log $(TOP_FLOW)/groute.tcl

$(TOP4_DIR)/routed.odb: $(TOP4_DIR)/groute.odb $(TOP_FLOW)/droute.tcl
	$(call TOP4_RUN,$(TOP4_DIR)) -log $(TOP4_DIR)/logs/droute.log $(TOP_FLOW)/droute.tcl

$(TOP4_DIR)/repaired.odb: $(TOP4_DIR)/routed.odb $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/clock_groups.tcl
	$(call TOP4_RUN,$(TOP4_DIR)) -log $(TOP4_DIR)/logs/repair.log $(TOP_FLOW)/repair.tcl

# Route ECO: nets left too close to the widened trunk by the repair stage
$(TOP4_DIR)/fixed.odb: $(TOP4_DIR)/repaired.odb $(TOP_FLOW)/drc_eco.tcl
	$(call TOP4_RUN,$(TOP4_DIR)) -log $(TOP4_DIR)/logs/drc_eco.log $(TOP_FLOW)/drc_eco.tcl

$(TOP4_DIR)/final.odb: $(TOP4_DIR)/fixed.odb $(TOP_FLOW)/finish.tcl
	$(call TOP4_RUN,$(TOP4_DIR),FINISH_STAGE=fixed) -log $(TOP4_DIR)/logs/finish.log $(TOP_FLOW)/finish.tcl

$(TOP4_DIR)/final/nrfe_top.def $(TOP4_DIR)/final/nrfe_top.v: $(TOP4_DIR)/final.odb ;

# GDS OF RELEASE 4.0
CAMERA4_GDS := $(CAMERA4_DIR)/final/nrfe_camera.gds
TOP4_GDS    := $(TOP4_DIR)/final/nrfe_top.gds

.PHONY: r4-gds r4-equiv

r4-gds: $(CAMERA4_GDS) $(TOP4_GDS)

$(CAMERA4_GDS): $(CAMERA4_DIR)/final/nrfe_camera.def flow/gds/stream.py
	$(call gds_stream,nrfe_camera,$<,$@)

$(TOP4_GDS): $(TOP4_DIR)/final/nrfe_top.def $(CAMERA4_GDS) $(TOP4_CAMERA_LEF) flow/gds/stream.py $(CAMERA4_VIEWS)/abstract.txt
	$(ABSTRACT_CHECK) check --lef $(TOP4_CAMERA_LEF) --record $(CAMERA4_VIEWS)/abstract.txt --file gds=$(CAMERA4_GDS)
	$(call gds_stream,nrfe_top,$<,$@,$(TOP4_CAMERA_LEF),nrfe_camera=$(CAMERA4_GDS))

# EQUIVALENCE OF RELEASE 4.0
# Each level's final netlist, spares included, against release 4.0's RTL
r4-equiv: $(CAMERA4_DIR)/equiv/passed $(TOP4_DIR)/equiv/passed

$(CAMERA4_DIR)/equiv/passed: $(CAMERA4_DIR)/final/nrfe_camera.v $(R4_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_camera,$<,$(CAMERA4_RTL),$(CAMERA4_DIR)/synth/stages) --clock pix_clk
	$(equiv2_run)
	touch $@

$(TOP4_DIR)/equiv/passed: $(TOP4_DIR)/final/nrfe_top.v $(R4_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_top,$<,$(TOP4_RTL),$(TOP4_DIR)/synth/stages) --blackbox nrfe_camera --clock pix_clk pclk \
	  --tie-box-pin nrfe_camera.scan_in=2
	$(equiv2_run)
	touch $@

# FLOORPLAN CHECK OF RELEASE 4.0
# The partition's checks on its placement, and its utilization at the
# floorplan against the 62% target. The bad case is the same floorplan at
# release 3.x's width, an outline larger than derived (design review DR4-2).
R4_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings $(CAMERA_FLOW)/settings.tcl --def $(CAMERA4_DIR)/placed.def

.PHONY: r4-floorplan-check r4-floorplan-check-bad

r4-floorplan-check: $(CAMERA4_DIR)/placed.def $(CAMERA4_BASE)/floorplan.odb
	$(R4_FLOORPLAN_CHECK) --floorplan-def $(CAMERA4_BASE)/floorplan.def

$(CAMERA4_DIR)/wide/floorplan.odb: $(CAMERA4_DIR)/synth/nrfe_camera.v $(CAMERA_SDC) $(CAMERA_FLOW)/floorplan.tcl $(CAMERA_SCRIPTS)
	$(call CAMERA4_RUN,$(@D),PARTITION_WIDTH=1080.00) -log $(@D)/logs/floorplan.log $(CAMERA_FLOW)/floorplan.tcl

# A second bad case keeps the width and takes the height one row short.
r4-floorplan-check-bad: $(CAMERA4_DIR)/placed.def $(CAMERA4_DIR)/wide/floorplan.odb $(CAMERA4_BASE)/floorplan.odb
	! $(R4_FLOORPLAN_CHECK) --floorplan-def $(CAMERA4_DIR)/wide/floorplan.def > $(CAMERA4_DIR)/wide/check.log
	cat $(CAMERA4_DIR)/wide/check.log
	grep -q "^FAIL  utilization .* at the floorplan, 1080.00 x" $(CAMERA4_DIR)/wide/check.log
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text); \
	  open(sys.argv[2], "w").write(text.replace(die.group(0), "DIEAREA ( 0 0 ) ( %s %d )" % (die.group(1), int(die.group(2)) - 3780)))' \
	  $(CAMERA4_BASE)/floorplan.def $(CAMERA4_DIR)/wide/short.def
	! $(R4_FLOORPLAN_CHECK) --floorplan-def $(CAMERA4_DIR)/wide/short.def > $(CAMERA4_DIR)/wide/short.log
	cat $(CAMERA4_DIR)/wide/short.log
	grep -q "^FAIL  height 1186.92 um, the die relation's 1190.70 um" $(CAMERA4_DIR)/wide/short.log

# SPARE CHECKS OF RELEASE 4.0
# Both levels' final DEFs with their bad cases; the top's group demand is
# that of two fixes.
.PHONY: r4-spare-check

r4-spare-check: $(CAMERA4_DIR)/final/nrfe_camera.def $(TOP4_DIR)/final/nrfe_top.def $(TOP4_CAMERA_LEF)
	$(MAKE) TOP_RELEASE=4.0 spare-check-camera spare-check-camera-bad
	SPARE_GROUP_FIXES=2 $(MAKE) TOP_RELEASE=4.0 SPARE_TOP_DEF=$(TOP4_DIR)/final/nrfe_top.def SPARE_CAMERA_LEF=$(TOP4_CAMERA_LEF) \
	  spare-check-top spare-check-top-bad spare-check-top-used

# PICTURES OF RELEASE 4.0
# The routed partition and the routed top
.PHONY: r4-images

r4-images: $(CAMERA4_DIR)/final/nrfe_camera.def $(TOP4_DIR)/final/nrfe_top.def
	mkdir -p doc/images
	DEF=$(CAMERA4_DIR)/final/nrfe_camera.def IMAGE=doc/images/nrfe_camera_4.0_routed.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit $(CAMERA_FLOW)/image.tcl > $(CAMERA4_DIR)/logs/image.log 2>&1
	CAMERA_LEF=$(TOP4_CAMERA_LEF) IMAGE_DEF=$(TOP4_DIR)/final/nrfe_top.def IMAGE_PNG=doc/images/nrfe_top_4.0_routed.png \
	  IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP4_DIR)/logs/image.log 2>&1
