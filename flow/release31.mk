# RELEASE 3.1 SOURCES
# Release 3.0's sources with the patches of release 3.1 on top, in a copy
# under build/r31/src. rtl/, tb/, model/ and the released patches stay as
# locked.
R31_SRC     := build/r31/src
R31_PATCHES := $(R3_PATCHES) $(sort $(wildcard eco/3.1/*.patch))

.PHONY: r31-sources

r31-sources: $(R31_SRC)/patched

$(R31_SRC)/patched: $(R31_PATCHES) $(ECO_FROZEN)
	rm -rf $(R31_SRC) && mkdir -p $(R31_SRC)
	cp -r rtl tb model $(R31_SRC)/
	for patch in $(R31_PATCHES); do patch -p1 -s -d $(R31_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF RELEASE 3.1
# The top from release 3.0's and release 3.1's sources against the slow
# view of release 3.0's partition, with the settings of release 2.0's
# synthesis. Release 3.0's top is release 2.1's RTL; its synthesis here is
# the reference of the cone, and release 3.1's that of the equivalence
# proof.
TOP31_DIR      := build/nrfe_top_r31
TOP31_RTL       = $(call design_files,eco/3.1/design.json)
TOP30_RTL       = $(call design_files,eco/3.0/design.json)
TOP31_SYNTH_LIBS = $(SYNTH_LIBS) $(CAMERA3_VIEWS)/nrfe_camera_slow.lib

.PHONY: r31-synth

r31-synth: $(TOP31_DIR)/synth/nrfe_top.v

# The three syntheses of the fix, which make ci runs side by side
R31_SYNTHESES = $(TOP31_DIR)/before/nrfe_top.v $(TOP31_DIR)/synth/nrfe_top.v $(TOP31_DIR)/mix/nrfe_top.v

# $(1) output folder, $(2) RTL files, $(3) extra settings
top31_synth = mkdir -p $(1) && \
	TOP=nrfe_top RTL_FILES="$(2)" BLACKBOXES=nrfe_camera $(3) \
	LIB_FILES="$(TOP31_SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(1) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

$(TOP31_DIR)/synth/nrfe_top.v: $(R31_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA3_VIEWS)/nrfe_camera_slow.lib
	$(call top31_synth,$(@D),$(TOP31_RTL))
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_top --lib $(TOP31_SYNTH_LIBS) | tee $(@D)/cell_count.txt

$(TOP31_DIR)/before/nrfe_top.v: $(R3_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA3_VIEWS)/nrfe_camera_slow.lib
	$(call top31_synth,$(@D),$(TOP30_RTL))

# The fix rebuilt from the spare mix's cells alone
$(TOP31_DIR)/mix/nrfe_top.v: $(R31_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA3_VIEWS)/nrfe_camera_slow.lib
	$(call top31_synth,$(@D),$(TOP31_RTL),DONT_USE="$(MIX_DONT_USE)")

# CONE OF THE FIX
# The ends whose function differs between the syntheses of releases 3.0 and
# 3.1, and their cone from the mix netlist down to nets that release 2.1's
# routed netlist already has. The spare flops of release 2.1's fix go by
# the registers that its plan made of them, and the new nets and cells take
# names of their own (eco31_*), since release 2.1's fix used eco_*.
TOP31_ECO := $(TOP31_DIR)/eco
ECO31_LIBERTY = $(foreach lib,$(TOP31_SYNTH_LIBS),--liberty $(lib))

.PHONY: r31-cone r31-plan r31-patch r31-route r31-final r31-gds r31-paths

r31-cone: $(TOP31_ECO)/cone.json

$(TOP31_ECO)/cone.json: $(TOP31_DIR)/before/nrfe_top.v $(TOP31_DIR)/synth/nrfe_top.v $(TOP31_DIR)/mix/nrfe_top.v \
                        $(TOP21_DIR)/final/nrfe_top.v $(TOP21_ECO)/edits.tcl scripts/eco_diff.py
	mkdir -p $(@D)
	python3 scripts/eco_diff.py --before $(TOP31_DIR)/before/nrfe_top.v --after $(TOP31_DIR)/synth/nrfe_top.v \
	  --mapped $(TOP31_DIR)/mix/nrfe_top.v --routed $(TOP21_DIR)/final/nrfe_top.v --top nrfe_top $(ECO31_LIBERTY) \
	  --earlier-edits $(TOP21_ECO)/edits.tcl --prefix eco31 --out $@ | tee $(@D)/cone.txt

# SPARES FOR THE CONE
# Free spares of release 2.1's routed top (those its fix took are left
# out), with the longest net over each one's outputs, then the plan.
r31-plan: $(TOP31_ECO)/edits.tcl

# Release 2.1's ECO scripts and settings serve unchanged (the settings that
# place new flops have nothing to place here), with one report of its own.
TOP31_ENV   = NETLIST=$(TOP21_DIR)/final/nrfe_top.v SDC=$(TOP_SDC) CAMERA_LEF=$(CAMERA3_VIEWS)/nrfe_camera.lef \
              CAMERA_VIEWS=$(CAMERA3_VIEWS) BUILD_DIR=$(TOP31_DIR)
TOP31_RUN   = mkdir -p $(TOP31_DIR)/logs $(TOP31_DIR)/reports && $(TOP31_ENV) $(1) $(PNR)

$(TOP31_DIR)/%.odb: PNR_THREADS = $(TOP_THREADS)

$(TOP31_ECO)/spare_access.txt: $(TOP21_DIR)/final.odb $(TOP21_FLOW)/access.tcl $(TOP21_FLOW)/pins.tcl $(TOP21_FLOW)/settings.tcl \
                                $(CAMERA3_VIEWS)/nrfe_camera.lef
	mkdir -p $(@D)
	$(call TOP31_RUN,START_DB=$(TOP21_DIR)/final.odb ACCESS_REPORT=$@) -log $(TOP31_DIR)/logs/access.log \
	  $(TOP21_FLOW)/access.tcl

$(TOP31_ECO)/edits.tcl: $(TOP31_ECO)/cone.json $(TOP31_ECO)/spare_access.txt $(TOP21_DIR)/final/nrfe_top.def \
                        $(CAMERA3_VIEWS)/nrfe_camera.lef scripts/eco_spares.py scripts/spare_reach.py $(TOP21_FLOW)/settings.tcl \
                        $(TOP_FLOW)/spares.tcl
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 scripts/eco_spares.py --cone $< --def $(TOP21_DIR)/final/nrfe_top.def \
	  --lef $(GDS_LEFS) $(CAMERA3_VIEWS)/nrfe_camera.lef --settings $(TOP21_FLOW)/settings.tcl \
	  --spare-settings $(TOP_FLOW)/spares.tcl --access $(TOP31_ECO)/spare_access.txt --prefix eco31 --out $@ \
	  --report $(@D)/spares.rpt > /dev/null
	cat $(@D)/spares.rpt

# THE PATCH ON RELEASE 2.1'S ROUTED TOP
# Release 2.1's final database was read back from DEF and keeps no global
# routes, so the judgement at global route routes every net globally.
r31-patch: $(TOP31_DIR)/patched.odb

$(TOP31_DIR)/patched.odb $(TOP31_DIR)/patched.def $(TOP31_DIR)/touched_nets.txt $(TOP31_DIR)/changed_nets.txt \
  $(TOP31_DIR)/core_area.txt &: $(TOP21_DIR)/final.odb $(TOP31_ECO)/edits.tcl $(TOP21_FLOW)/eco.tcl $(TOP21_FLOW)/pins.tcl \
                        $(TOP21_FLOW)/settings.tcl flow/common/eco.tcl flow/nrfe_top_eco/patch.tcl
	$(call TOP31_RUN,START_DB=$(TOP21_DIR)/final.odb ECO_EDITS=$(TOP31_ECO)/edits.tcl ECO_GROUTE=full \
	  START_CHAIN_REPORT=$(TOP21_DIR)/reports/scan_chains.rpt CHAIN_REPORT=$(TOP31_DIR)/reports/scan_chains.rpt) \
	  -log $(TOP31_DIR)/logs/eco.log $(TOP21_FLOW)/eco.tcl
	cmp $(TOP21_DIR)/reports/scan_chains.rpt $(TOP31_DIR)/reports/scan_chains.rpt

# ROUTE OF THE TOUCHED NETS
# Every other net is held as special wiring; only the listed nets may
# differ from release 2.1's final DEF.
r31-route: $(TOP31_DIR)/eco_routed.odb

ECO31_LAYER_ADJUSTMENTS ?= $(ECO21_LAYER_ADJUSTMENTS)

$(TOP31_DIR)/eco_routed.odb $(TOP31_DIR)/eco_routed.def &: $(TOP31_DIR)/patched.def $(TOP31_DIR)/touched_nets.txt \
                        flow/common/eco_route.tcl scripts/eco_route_splice.py scripts/net_diff.py
	$(call TOP31_RUN,ECO_DEF=$(TOP31_DIR)/patched.def ECO_NETS=$(TOP31_DIR)/touched_nets.txt \
	  ECO_LAYER_ADJUSTMENTS="$(ECO31_LAYER_ADJUSTMENTS)" ECO_CORE_AREA_FILE=$(TOP31_DIR)/core_area.txt) \
	  -log $(TOP31_DIR)/logs/eco_route.log flow/common/eco_route.tcl
	python3 scripts/net_diff.py $(TOP21_DIR)/final/nrfe_top.def $(TOP31_DIR)/eco_routed.def \
	  --expect $(TOP31_DIR)/changed_nets.txt | tee $(TOP31_DIR)/reports/net_diff.txt

# FINISH AND GDS
# The block GDS carries release 3.0's partition.
r31-final: $(TOP31_DIR)/final.odb
r31-gds: $(TOP31_DIR)/final/nrfe_top.gds

$(TOP31_DIR)/final.odb: $(TOP31_DIR)/eco_routed.odb $(TOP_FLOW)/finish.tcl
	$(call TOP31_RUN,FINISH_STAGE=eco_routed) -log $(TOP31_DIR)/logs/finish.log $(TOP_FLOW)/finish.tcl

$(TOP31_DIR)/final/nrfe_top.def $(TOP31_DIR)/final/nrfe_top.v: $(TOP31_DIR)/final.odb ;

$(TOP31_DIR)/final/nrfe_top.gds: $(TOP31_DIR)/final/nrfe_top.def $(CAMERA3_GDS) $(CAMERA3_VIEWS)/nrfe_camera.lef flow/gds/stream.py
	$(call gds_stream,nrfe_top,$<,$@,$(CAMERA3_VIEWS)/nrfe_camera.lef,nrfe_camera=$(CAMERA3_GDS))

# EQUIVALENCE OF RELEASE 3.1
# The final netlist of the ECO against release 3.1's RTL, with the register
# hints of release 2.0's synthesis, which most of it still is
EQUIV31_NETLIST ?= $(TOP31_DIR)/final/nrfe_top.v

.PHONY: r31-equiv

r31-equiv: $(TOP31_DIR)/equiv/passed

$(TOP31_DIR)/equiv/passed: $(EQUIV31_NETLIST) $(R31_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_top,$<,$(TOP31_RTL),$(TOP2_DIR)/synth/stages) --blackbox nrfe_camera --clock pix_clk pclk \
	  --tie-box-pin nrfe_camera.scan_in=2
	$(equiv2_run)
	touch $@

# WORST PATHS THROUGH THE FIX
# Every mode at both corners on the finished top, with its extraction: into
# each register whose next state changed, and through every changed net
r31-paths: $(TOP31_DIR)/final.odb flow/nrfe_top_r31/paths_nets.tcl
	for mode in func shift capture; do \
	  $(call TOP31_RUN,MODE=$$mode MODE_SDC=constraints/nrfe_top/$$mode.sdc ECO_EDITS=$(TOP31_ECO)/edits.tcl \
	    PATHS_REPORT=$(TOP31_DIR)/reports/eco_paths_$$mode.rpt) -log $(TOP31_DIR)/logs/paths_$$mode.log \
	    $(TOP21_FLOW)/paths.tcl || exit 1; \
	  $(call TOP31_RUN,MODE=$$mode MODE_SDC=constraints/nrfe_top/$$mode.sdc CHANGED_NETS=$(TOP31_DIR)/changed_nets.txt \
	    PATHS_REPORT=$(TOP31_DIR)/reports/eco_nets_$$mode.rpt) -log $(TOP31_DIR)/logs/paths_nets_$$mode.log \
	    flow/nrfe_top_r31/paths_nets.tcl || exit 1; \
	done
	cat $(TOP31_DIR)/reports/eco_paths_*.rpt | sort -k5 -n | head -12
	cat $(TOP31_DIR)/reports/eco_nets_*.rpt | grep -v '^mode' | sort -k5 -n | head -12

# PICTURE OF RELEASE 3.1
# The routed top with the nets that the fix routed again and every used
# spare highlighted (release 2.1's and release 3.1's)
.PHONY: r31-images

r31-images: $(TOP31_DIR)/final/nrfe_top.def
	mkdir -p doc/images
	CAMERA_LEF=$(CAMERA3_VIEWS)/nrfe_camera.lef IMAGE_DEF=$< IMAGE_NETS=$(TOP31_DIR)/changed_nets.txt \
	IMAGE_PNG=doc/images/nrfe_top_3.1_eco.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen $(VIEWER) -exit \
	  $(TOP21_FLOW)/image.tcl > $(TOP31_DIR)/logs/eco_image.log 2>&1
