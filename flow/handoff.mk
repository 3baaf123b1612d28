# HAND-OFF VIEWS
# GDS, abstract, Liberty and SPEF for each corner, netlist and an SDC for each
# mode, for both levels, into build/handoff/RELEASE/LEVEL, and the sign-off
# tables beside them.

# RELEASE OF THE TOP
# TOP_RELEASE picks the top's database for the hand-off and the top's own
# checks: 1.1 (the default) is the ECO in build/nrfe_top_eco, 1.0 the signed-off
# layout in build/nrfe_top, as in make handoff TOP_RELEASE=1.0. Each release's
# sign-off run is named like its folder. The partition is the same in both.
TOP_RELEASE     ?= 1.1
RELEASE_TOP_1.0 := nrfe_top
RELEASE_TOP_1.1 := nrfe_top_eco
RELEASE_TOP     := $(RELEASE_TOP_$(TOP_RELEASE))
ifeq ($(RELEASE_TOP),)
$(error TOP_RELEASE is 1.0 or 1.1, not '$(TOP_RELEASE)')
endif
RELEASE_DIR     := build/$(RELEASE_TOP)

HANDOFF_DIR     := build/handoff/$(TOP_RELEASE)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift capture
HANDOFF_THREADS ?= 4

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-camera handoff-top signoff-tables

handoff: handoff-camera handoff-top signoff-tables
handoff-camera: $(call handoff_views,nrfe_camera)
handoff-top: $(call handoff_views,nrfe_top)

$(HANDOFF_DIR)/%: PNR_THREADS = $(HANDOFF_THREADS)

handoff_run = mkdir -p $(@D)/logs && $(1) OUT=$@ $(PNR) -log $(@D)/logs/$(@F).log flow/handoff/$(2).tcl

# PARTITION
HANDOFF_CAMERA_VIEWS := build/nrfe_camera/views
HANDOFF_CAMERA := $(HANDOFF_DIR)/nrfe_camera
HANDOFF_CAMERA_ENV = LEVEL=nrfe_camera DEF=$(CAMERA_DEF)

$(HANDOFF_CAMERA)/nrfe_camera.gds: $(CAMERA_GDS)
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_CAMERA)/nrfe_camera.v: $(CAMERA_DEF)
	mkdir -p $(@D) && cp $(<D)/nrfe_camera.v $@

# The partition's own abstract and timing views, which the top is built and
# signed off with
$(HANDOFF_CAMERA)/nrfe_camera.lef: $(HANDOFF_CAMERA_VIEWS)/nrfe_camera.lef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_CAMERA)/nrfe_camera_%.lib: $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_%.lib
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_CAMERA)/nrfe_camera_%.spef: $(CAMERA_DEF) flow/handoff/parasitics.tcl
	$(call handoff_run,$(HANDOFF_CAMERA_ENV) CORNER=$*,parasitics)

$(HANDOFF_CAMERA)/nrfe_camera_%.sdc: $(CAMERA_DEF) constraints/nrfe_camera/%.sdc flow/handoff/constraints.tcl
	$(call handoff_run,$(HANDOFF_CAMERA_ENV) SDC=constraints/nrfe_camera/$*.sdc,constraints)

# TOP
# The partition enters by the abstract that the top was laid out with, and by
# its timing view at each corner.
HANDOFF_TOP := $(HANDOFF_DIR)/nrfe_top
HANDOFF_TOP_DEF := $(RELEASE_DIR)/final/nrfe_top.def
HANDOFF_TOP_ENV = LEVEL=nrfe_top DEF=$(HANDOFF_TOP_DEF) EXTRA_LEFS=$(GDS_CAMERA_LEF)
camera_view = $(1) $(HANDOFF_CAMERA_VIEWS)/nrfe_camera_$(1).lib

$(HANDOFF_TOP)/nrfe_top.gds: $(RELEASE_DIR)/final/nrfe_top.gds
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
