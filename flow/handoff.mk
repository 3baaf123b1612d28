# HAND-OFF VIEWS
# GDS, abstract, Liberty and SPEF for each corner, netlist and an SDC for each
# mode, for both levels, into build/handoff/RELEASE/LEVEL, and the sign-off
# tables beside them.

# RELEASE
# TOP_RELEASE picks the databases of both levels for the hand-off and the own
# checks, as in make handoff TOP_RELEASE=4.1. The current releases are 3.2
# (the default: release 3.0's partition in build/nrfe_camera_r3, release
# 3.2's top in build/nrfe_top_r32) and 4.1, the two-tap variant (release
# 4.0's partition with the port buffer ECO in build/nrfe_camera_r41, release
# 4.1's top in build/nrfe_top_r41). The earlier releases keep their entries:
# 4.0 (build/nrfe_camera_r4, build/nrfe_top_r4), 3.1 (the metal-only ECO in
# build/nrfe_top_r31 of release 2.1's routed top, around release 3.0's
# partition), 3.0 (that partition in release 2.1's routed top, streamed in
# build/nrfe_top_r3), 2.1 (the metal-only ECO of release 2.0's top in
# build/nrfe_top_r21), 2.0 (build/nrfe_camera_r2, build/nrfe_top_r2), 1.1
# (the ECO in build/nrfe_top_eco) and 1.0 (build/nrfe_camera,
# build/nrfe_top); their layouts are built at the commits that the README
# names. Each level's sign-off run is named like the folder of its GDS.
TOP_RELEASE     ?= 3.2
RELEASE_TOP_1.0 := nrfe_top
RELEASE_TOP_1.1 := nrfe_top_eco
RELEASE_TOP_2.0 := nrfe_top_r2
RELEASE_TOP_2.1 := nrfe_top_r21
RELEASE_TOP_3.0 := nrfe_top_r3
RELEASE_TOP_3.1 := nrfe_top_r31
RELEASE_TOP_4.0 := nrfe_top_r4
RELEASE_TOP_3.2 := nrfe_top_r32
RELEASE_TOP_4.1 := nrfe_top_r41
RELEASE_TOP     := $(RELEASE_TOP_$(TOP_RELEASE))
ifeq ($(RELEASE_TOP),)
$(error TOP_RELEASE is 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 3.2, 4.0 or 4.1, not '$(TOP_RELEASE)')
endif
RELEASE_LAYOUT_3.0 := nrfe_top_r21
RELEASE_DIR     := build/$(or $(RELEASE_LAYOUT_$(TOP_RELEASE)),$(RELEASE_TOP))
RELEASE_TOP_GDS := build/$(RELEASE_TOP)/final/nrfe_top.gds

RELEASE_CAMERA_1.0 := nrfe_camera
RELEASE_CAMERA_1.1 := nrfe_camera
RELEASE_CAMERA_2.0 := nrfe_camera_r2
RELEASE_CAMERA_2.1 := nrfe_camera_r2
RELEASE_CAMERA_3.0 := nrfe_camera_r3
RELEASE_CAMERA_3.1 := nrfe_camera_r3
RELEASE_CAMERA_4.0 := nrfe_camera_r4
RELEASE_CAMERA_3.2 := nrfe_camera_r3
RELEASE_CAMERA_4.1 := nrfe_camera_r41
RELEASE_CAMERA     := $(RELEASE_CAMERA_$(TOP_RELEASE))
RELEASE_CAMERA_DIR := build/$(RELEASE_CAMERA)

# Partition abstract and timing views that the release's top is timed with.
# Release 3.0's partition keeps the abstract of release 2.0's, so its own
# views serve the top that was laid out with 2.0's.
ifneq ($(filter 2.0 2.1 3.0 3.1 3.2 4.0 4.1,$(TOP_RELEASE)),)
RELEASE_CAMERA_VIEWS := $(RELEASE_CAMERA_DIR)/views
RELEASE_CAMERA_LEF   := $(RELEASE_CAMERA_VIEWS)/nrfe_camera.lef
else
RELEASE_CAMERA_VIEWS  = $(TOP_CAMERA_VIEWS)
RELEASE_CAMERA_LEF    = $(TOP_CAMERA_LEF)
endif

HANDOFF_DIR     := build/handoff/$(TOP_RELEASE)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift capture
HANDOFF_THREADS ?= 4

# Release 2.0 adds timing models of the test modes, for chip-level scan timing.
HANDOFF_MODEL_MODES_2.0 := shift capture
HANDOFF_MODEL_MODES_2.1 := shift capture
HANDOFF_MODEL_MODES_3.0 := shift capture
HANDOFF_MODEL_MODES_3.1 := shift capture
HANDOFF_MODEL_MODES_4.0 := shift capture
HANDOFF_MODEL_MODES_3.2 := shift capture
HANDOFF_MODEL_MODES_4.1 := shift capture
HANDOFF_MODEL_MODES     := $(HANDOFF_MODEL_MODES_$(TOP_RELEASE))
handoff_models = $(foreach mode,$(HANDOFF_MODEL_MODES),\
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).lib))

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(call handoff_models,$(1))

.PHONY: handoff handoff-camera handoff-top signoff-tables

handoff: handoff-camera handoff-top signoff-tables $(HANDOFF_DIR)/manifest.txt
handoff-camera: $(call handoff_views,nrfe_camera)
handoff-top: $(call handoff_views,nrfe_top)

$(HANDOFF_DIR)/%: PNR_THREADS = $(HANDOFF_THREADS)

handoff_run = mkdir -p $(@D)/logs && $(1) OUT=$@ $(PNR) -log $(@D)/logs/$(@F).log flow/handoff/$(2).tcl

# PARTITION
HANDOFF_CAMERA_VIEWS := $(RELEASE_CAMERA_DIR)/views
HANDOFF_CAMERA_DEF   := $(RELEASE_CAMERA_DIR)/final/nrfe_camera.def
HANDOFF_CAMERA := $(HANDOFF_DIR)/nrfe_camera
HANDOFF_CAMERA_ENV = LEVEL=nrfe_camera DEF=$(HANDOFF_CAMERA_DEF)

$(HANDOFF_CAMERA)/nrfe_camera.gds: $(RELEASE_CAMERA_DIR)/final/nrfe_camera.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_CAMERA)/nrfe_camera.v: $(HANDOFF_CAMERA_DEF)
	mkdir -p $(@D) && cp $(<D)/nrfe_camera.v $@

# The partition's own abstract and timing views, which the top is built and
# signed off with
$(HANDOFF_CAMERA)/nrfe_camera.lef: $(HANDOFF_CAMERA_VIEWS)/nrfe_camera.lef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_CAMERA)/nrfe_camera_%.lib: $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_%.lib
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_CAMERA)/nrfe_camera_%.spef: $(HANDOFF_CAMERA_DEF) flow/handoff/parasitics.tcl
	$(call handoff_run,$(HANDOFF_CAMERA_ENV) CORNER=$*,parasitics)

$(HANDOFF_CAMERA)/nrfe_camera_%.sdc: $(HANDOFF_CAMERA_DEF) constraints/nrfe_camera/%.sdc flow/handoff/constraints.tcl
	$(call handoff_run,$(HANDOFF_CAMERA_ENV) SDC=constraints/nrfe_camera/$*.sdc,constraints)

# TOP
# The partition enters by the abstract that the top was laid out with, and by
# its timing view at each corner. Every view of release 3.0's top is made
# again from release 2.1's DEF. Its Liberty models and SDC then carry the new
# partition's timing, while its LEF, SPEF and netlist come out as 2.1's.
HANDOFF_TOP := $(HANDOFF_DIR)/nrfe_top
HANDOFF_TOP_DEF := $(RELEASE_DIR)/final/nrfe_top.def
HANDOFF_CAMERA_LEF = $(or $(RELEASE_CAMERA_LEF),$(HANDOFF_CAMERA_VIEWS)/nrfe_camera.lef)
HANDOFF_TOP_ENV = LEVEL=nrfe_top DEF=$(HANDOFF_TOP_DEF) EXTRA_LEFS=$(HANDOFF_CAMERA_LEF)
camera_view = $(1) $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_$(1).lib

$(HANDOFF_TOP)/nrfe_top.gds: $(RELEASE_TOP_GDS)
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP)/nrfe_top.v: $(HANDOFF_TOP_DEF)
	mkdir -p $(@D) && cp $(<D)/nrfe_top.v $@

$(HANDOFF_TOP)/nrfe_top_%.lib: $(HANDOFF_TOP_DEF) $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_%.lib constraints/nrfe_top/func.sdc \
                               flow/handoff/views.tcl
	$(call handoff_run,$(HANDOFF_TOP_ENV) CORNER=$* EXTRA_LIBS="$(call camera_view,$*)" \
	  SDC=constraints/nrfe_top/func.sdc,views)

$(HANDOFF_TOP)/nrfe_top.lef: $(HANDOFF_TOP_DEF) flow/handoff/abstract.tcl
	$(call handoff_run,$(HANDOFF_TOP_ENV),abstract)

$(HANDOFF_TOP)/nrfe_top_%.spef: $(HANDOFF_TOP_DEF) $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_%.lib flow/handoff/parasitics.tcl
	$(call handoff_run,$(HANDOFF_TOP_ENV) CORNER=$* EXTRA_LIBS="$(call camera_view,$*)",parasitics)

$(HANDOFF_TOP)/nrfe_top_%.sdc: $(HANDOFF_TOP_DEF) constraints/nrfe_top/%.sdc $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_slow.lib \
                               $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_fast.lib flow/handoff/constraints.tcl
	$(call handoff_run,$(HANDOFF_TOP_ENV) EXTRA_LIBS="$(call camera_view,slow) $(call camera_view,fast)" \
	  SDC=constraints/nrfe_top/$*.sdc,constraints)

# TEST-MODE MODELS
# Each is written in a session of its own, for one mode at one corner, from
# the level's routed DEF. The top reads the partition's model of the same
# mode and corner.
HANDOFF_CAMERA_MODELS := $(call handoff_models,nrfe_camera)
HANDOFF_TOP_MODELS    := $(call handoff_models,nrfe_top)
model_mode   = $(firstword $(subst _, ,$*))
model_corner = $(lastword $(subst _, ,$*))

$(HANDOFF_CAMERA_MODELS): $(HANDOFF_CAMERA)/nrfe_camera_%.lib: $(HANDOFF_CAMERA_DEF) \
                          $(foreach mode,$(HANDOFF_MODEL_MODES),constraints/nrfe_camera/$(mode).sdc) flow/handoff/views.tcl
	$(call handoff_run,$(HANDOFF_CAMERA_ENV) CORNER=$(model_corner) MODE=$(model_mode) \
	  SDC=constraints/nrfe_camera/$(model_mode).sdc,views)

$(HANDOFF_TOP_MODELS): $(HANDOFF_TOP)/nrfe_top_%.lib: $(HANDOFF_TOP_DEF) $(HANDOFF_CAMERA)/nrfe_camera_%.lib \
                       $(foreach mode,$(HANDOFF_MODEL_MODES),constraints/nrfe_top/$(mode).sdc) flow/handoff/views.tcl
	$(call handoff_run,$(HANDOFF_TOP_ENV) CORNER=$(model_corner) MODE=$(model_mode) \
	  EXTRA_LIBS="$(model_corner) $(HANDOFF_CAMERA)/nrfe_camera_$*.lib" SDC=constraints/nrfe_top/$(model_mode).sdc,views)

# MANIFEST
# The release and the SHA-256 of every view, since the variants of releases
# 3.1 and 4.0 share their cell names and a library must not mix them.
$(HANDOFF_DIR)/manifest.txt: $(call handoff_views,nrfe_camera) $(call handoff_views,nrfe_top) $(HANDOFF_TABLES)
	( echo "release $(TOP_RELEASE)"; cd $(HANDOFF_DIR) && find nrfe_camera nrfe_top -maxdepth 1 -type f | sort | xargs sha256sum ) \
	  > $@.new && mv $@.new $@
