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
