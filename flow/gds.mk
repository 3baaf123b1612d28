# GDS
# Each level's DEF is streamed by the layout viewer, with the kit's cell and
# SRAM layouts read in place. The top takes the partition's GDS for its four
# instances.

KLAYOUT ?= klayout

GDS_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_SRAMS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LAYER_MAP := $(GDS_PLATFORM)/sg13g2.map

# The layout's own views: the platform's LEF where it has one, else the kit's
gds_lef = $(firstword $(wildcard $(GDS_PLATFORM)/lef/$(1).lef) $(GDS_KIT)/$(2)/lef/$(1).lef)
GDS_LEFS := $(GDS_PLATFORM)/lef/sg13g2_tech.lef $(call gds_lef,sg13g2_stdcell,sg13g2_stdcell) \
            $(foreach sram,$(GDS_SRAMS),$(call gds_lef,$(sram),sg13g2_sram))
GDS_LIBRARY := $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach sram,$(GDS_SRAMS),$(GDS_KIT)/sg13g2_sram/gds/$(sram).gds)

CAMERA_GDS     := build/nrfe_camera/final/nrfe_camera.gds
CAMERA_DEF     := build/nrfe_camera/final/nrfe_camera.def
TOP_GDS        := build/nrfe_top/final/nrfe_top.gds
TOP_DEF        := build/nrfe_top/final/nrfe_top.def
GDS_CAMERA_LEF  = $(or $(TOP_CAMERA_LEF),build/nrfe_camera/views/nrfe_camera.lef)

# design, DEF, GDS, extra LEF files, blocks as NAME=GDS
gds_stream = mkdir -p $(dir $(3)) && \
  $(KLAYOUT) -b -r flow/gds/stream.py -rd design=$(1) -rd def_file=$(2) -rd output=$(3) \
    -rd layer_map=$(GDS_LAYER_MAP) -rd "lef_files=$(GDS_LEFS) $(4)" -rd "library_gds=$(GDS_LIBRARY)" \
    -rd "blocks=$(5)" > $(3:.gds=_gds.log) 2>&1 || { tail -5 $(3:.gds=_gds.log); exit 1; }

.PHONY: gds camera-gds top-gds

gds: camera-gds top-gds
camera-gds: $(CAMERA_GDS)
top-gds: $(TOP_GDS)

# The finishing stage writes the DEF beside its database.
$(CAMERA_DEF): build/nrfe_camera/final.odb ;

$(CAMERA_GDS): $(CAMERA_DEF) flow/gds/stream.py
	$(call gds_stream,nrfe_camera,$<,$@)

$(TOP_GDS): $(TOP_DEF) $(CAMERA_GDS) $(GDS_CAMERA_LEF) flow/gds/stream.py
	$(call gds_stream,nrfe_top,$<,$@,$(GDS_CAMERA_LEF),nrfe_camera=$(CAMERA_GDS))
