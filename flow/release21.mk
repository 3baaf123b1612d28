# RELEASE 2.1 SOURCES
# Release 2.0's sources with the patches of release 2.1 on top, in a copy
# under build/r21/src. rtl/, tb/ and model/ stay as locked.
R21_SRC     := build/r21/src
R21_PATCHES := $(R2_PATCHES) $(sort $(wildcard eco/2.1/*.patch))

.PHONY: r21-sources

r21-sources: $(R21_SRC)/patched

$(R21_SRC)/patched: $(R21_PATCHES) $(ECO_FROZEN)
	rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	cp -r rtl tb model $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -p1 -s -d $(R21_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF RELEASE 2.1
# The top from release 2.1's sources against the slow view of release 2.0's
# partition, with the settings of release 2.0's synthesis. Its netlist is the
# reference of the ECO and of the equivalence proof.
TOP21_DIR := build/nrfe_top_r21
TOP21_RTL  = $(call design_files,eco/2.1/design.json)

.PHONY: r21-synth

r21-synth: $(TOP21_DIR)/synth/nrfe_top.v

$(TOP21_DIR)/synth/nrfe_top.v: $(R21_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA2_VIEWS)/nrfe_camera_slow.lib
	mkdir -p $(@D)
	TOP=nrfe_top RTL_FILES="$(TOP21_RTL)" BLACKBOXES=nrfe_camera \
	LIB_FILES="$(TOP2_SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_top --lib $(TOP2_SYNTH_LIBS) | tee $(@D)/cell_count.txt

# THE FIX REBUILT FROM THE SPARE MIX
# The same RTL synthesized with only the cells that a spare cluster holds,
# from which the ECO takes its cone.
MIX_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* \
                sg13g2_einvn* sg13g2_a21o_* sg13g2_a21oi_2 sg13g2_a221oi_1 sg13g2_a22oi_1 sg13g2_and2_2 sg13g2_and3_* \
                sg13g2_and4_* sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_16 \
                sg13g2_mux2_2 sg13g2_mux4_1 sg13g2_nand2_2 sg13g2_nand2b_* sg13g2_nand3* sg13g2_nand4_1 sg13g2_nor2_2 \
                sg13g2_nor2b_* sg13g2_nor3_* sg13g2_nor4_* sg13g2_or2_2 sg13g2_or3_* sg13g2_or4_* sg13g2_xnor2_1

$(TOP21_DIR)/mix/nrfe_top.v: $(R21_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA2_VIEWS)/nrfe_camera_slow.lib
	mkdir -p $(@D)
	TOP=nrfe_top RTL_FILES="$(TOP21_RTL)" BLACKBOXES=nrfe_camera DONT_USE="$(MIX_DONT_USE)" \
	LIB_FILES="$(TOP2_SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log

# CONE OF THE FIX
# The ends whose function differs between the syntheses of releases 2.0 and
# 2.1, and their cone from the mix netlist down to nets that release 2.0's
# routed netlist already has
TOP21_ECO := $(TOP21_DIR)/eco
ECO21_LIBERTY = $(foreach lib,$(TOP2_SYNTH_LIBS),--liberty $(lib))

.PHONY: r21-cone r21-plan r21-patch r21-route r21-final r21-gds

r21-cone: $(TOP21_ECO)/cone.json

$(TOP21_ECO)/cone.json: $(TOP2_DIR)/synth/nrfe_top.v $(TOP21_DIR)/synth/nrfe_top.v $(TOP21_DIR)/mix/nrfe_top.v \
                        $(TOP2_DIR)/final/nrfe_top.v scripts/eco_diff.py
	mkdir -p $(@D)
	python3 scripts/eco_diff.py --before $(TOP2_DIR)/synth/nrfe_top.v --after $(TOP21_DIR)/synth/nrfe_top.v \
	  --mapped $(TOP21_DIR)/mix/nrfe_top.v --routed $(TOP2_DIR)/final/nrfe_top.v --top nrfe_top $(ECO21_LIBERTY) \
	  --out $@ | tee $(@D)/cone.txt

# SPARES FOR THE CONE
# The longest net over each spare's outputs in release 2.0's routed top,
# then the plan: each cell of the cone on a free spare, ends, ties, flops
# and chains.
r21-plan: $(TOP21_ECO)/edits.tcl

$(TOP21_ECO)/spare_access.txt: $(TOP2_DIR)/final.odb flow/nrfe_top_r21/access.tcl flow/nrfe_top_r21/pins.tcl \
                               flow/nrfe_top_r21/settings.tcl
	mkdir -p $(@D)
	$(call TOP21_RUN,START_DB=$(TOP2_DIR)/final.odb ACCESS_REPORT=$@) -log $(TOP21_DIR)/logs/access.log \
	  flow/nrfe_top_r21/access.tcl

$(TOP21_ECO)/edits.tcl: $(TOP21_ECO)/cone.json $(TOP21_ECO)/spare_access.txt $(TOP2_DIR)/final/nrfe_top.def \
                        $(CAMERA2_VIEWS)/nrfe_camera.lef scripts/eco_spares.py scripts/spare_reach.py flow/nrfe_top_r21/settings.tcl \
                        $(TOP_FLOW)/spares.tcl
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 scripts/eco_spares.py --cone $< --def $(TOP2_DIR)/final/nrfe_top.def \
	  --lef $(GDS_LEFS) $(CAMERA2_VIEWS)/nrfe_camera.lef --settings flow/nrfe_top_r21/settings.tcl \
	  --spare-settings $(TOP_FLOW)/spares.tcl --access $(TOP21_ECO)/spare_access.txt --out $@ --report $(@D)/spares.rpt \
	  > /dev/null
	cat $(@D)/spares.rpt

# THE PATCH ON RELEASE 2.0'S ROUTED TOP
TOP21_FLOW := flow/nrfe_top_r21
TOP21_ENV   = NETLIST=$(TOP2_DIR)/final/nrfe_top.v SDC=$(TOP_SDC) CAMERA_LEF=$(CAMERA2_VIEWS)/nrfe_camera.lef \
              CAMERA_VIEWS=$(CAMERA2_VIEWS) BUILD_DIR=$(TOP21_DIR)
TOP21_RUN   = mkdir -p $(TOP21_DIR)/logs $(TOP21_DIR)/reports && $(TOP21_ENV) $(1) $(PNR)

$(TOP21_DIR)/%.odb: PNR_THREADS = $(TOP_THREADS)

r21-patch: $(TOP21_DIR)/patched.odb

$(TOP21_DIR)/patched.odb $(TOP21_DIR)/patched.def $(TOP21_DIR)/touched_nets.txt $(TOP21_DIR)/changed_nets.txt \
  $(TOP21_DIR)/core_area.txt &: $(TOP2_DIR)/final.odb \
                        $(TOP21_ECO)/edits.tcl $(TOP21_FLOW)/eco.tcl $(TOP21_FLOW)/pins.tcl flow/common/eco.tcl flow/nrfe_top_eco/patch.tcl
	$(call TOP21_RUN,START_DB=$(TOP2_DIR)/final.odb ECO_EDITS=$(TOP21_ECO)/edits.tcl \
	  START_CHAIN_REPORT=$(TOP2_BASE)/logs/place.log CHAIN_REPORT=$(TOP21_DIR)/reports/scan_chains.rpt) \
	  -log $(TOP21_DIR)/logs/eco.log $(TOP21_FLOW)/eco.tcl

# EQUIVALENCE OF RELEASE 2.1
# The final netlist of the ECO against release 2.1's RTL. Most of it is
# release 2.0's synthesis, whose register hints serve it.
EQUIV21_NETLIST ?= $(TOP21_DIR)/final/nrfe_top.v

.PHONY: r21-equiv

r21-equiv: $(TOP21_DIR)/equiv/passed

$(TOP21_DIR)/equiv/passed: $(EQUIV21_NETLIST) $(R21_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_top,$<,$(TOP21_RTL),$(TOP2_DIR)/synth/stages) --blackbox nrfe_camera --clock pix_clk pclk \
	  --tie-box-pin nrfe_camera.scan_in=2
	$(equiv2_run)
	touch $@

# ROUTE OF THE TOUCHED NETS
# Every other net is held as special wiring while the router builds the
# touched ones, and their wiring is spliced into the patched DEF. Only the
# listed nets may differ from release 2.0's final DEF.
r21-route: $(TOP21_DIR)/eco_routed.odb

# The held nets fill their tracks themselves, and the full route's
# adjustments would send the few touched nets round the band.
ECO21_LAYER_ADJUSTMENTS ?= Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05

$(TOP21_DIR)/eco_routed.odb $(TOP21_DIR)/eco_routed.def &: $(TOP21_DIR)/patched.def $(TOP21_DIR)/touched_nets.txt \
                        flow/common/eco_route.tcl scripts/eco_route_splice.py scripts/net_diff.py
	$(call TOP21_RUN,ECO_DEF=$(TOP21_DIR)/patched.def ECO_NETS=$(TOP21_DIR)/touched_nets.txt \
	  ECO_LAYER_ADJUSTMENTS="$(ECO21_LAYER_ADJUSTMENTS)" ECO_CORE_AREA_FILE=$(TOP21_DIR)/core_area.txt) \
	  -log $(TOP21_DIR)/logs/eco_route.log flow/common/eco_route.tcl
	python3 scripts/net_diff.py $(TOP2_DIR)/final/nrfe_top.def $(TOP21_DIR)/eco_routed.def \
	  --expect $(TOP21_DIR)/changed_nets.txt | tee $(TOP21_DIR)/reports/net_diff.txt

# FINISH AND GDS
r21-final: $(TOP21_DIR)/final.odb
r21-gds: $(TOP21_DIR)/final/nrfe_top.gds

$(TOP21_DIR)/final.odb: $(TOP21_DIR)/eco_routed.odb $(TOP_FLOW)/finish.tcl
	$(call TOP21_RUN,FINISH_STAGE=eco_routed) -log $(TOP21_DIR)/logs/finish.log $(TOP_FLOW)/finish.tcl

$(TOP21_DIR)/final/nrfe_top.def $(TOP21_DIR)/final/nrfe_top.v: $(TOP21_DIR)/final.odb ;

$(TOP21_DIR)/final/nrfe_top.gds: $(TOP21_DIR)/final/nrfe_top.def $(CAMERA2_GDS) $(CAMERA2_VIEWS)/nrfe_camera.lef flow/gds/stream.py
	$(call gds_stream,nrfe_top,$<,$@,$(CAMERA2_VIEWS)/nrfe_camera.lef,nrfe_camera=$(CAMERA2_GDS))

# ABSTRACT OF THE TOP
# Release 2.1 changes no pin or obstruction, so its hand-off LEF must equal
# release 2.0's; any difference is listed and fails.
.PHONY: r21-lef-compare

r21-lef-compare:
	$(MAKE) TOP_RELEASE=2.0 build/handoff/2.0/nrfe_top/nrfe_top.lef
	$(MAKE) TOP_RELEASE=2.1 build/handoff/2.1/nrfe_top/nrfe_top.lef
	mkdir -p build/checks
	diff build/handoff/2.0/nrfe_top/nrfe_top.lef build/handoff/2.1/nrfe_top/nrfe_top.lef > build/checks/lef_2.0_2.1.diff; \
	  status=$$?; head -20 build/checks/lef_2.0_2.1.diff; \
	  if [ $$status -eq 0 ]; then echo "r21-lef-compare: the top's LEF equals release 2.0's"; else exit 1; fi

# PICTURES OF RELEASE 2.1
# The routed top, and the fix: its rerouted nets and used spares highlighted
.PHONY: r21-images

r21-images: $(TOP21_DIR)/final/nrfe_top.def
	mkdir -p doc/images
	CAMERA_LEF=$(CAMERA2_VIEWS)/nrfe_camera.lef IMAGE_DEF=$< IMAGE_PNG=doc/images/nrfe_top_2.1_routed.png \
	IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP21_DIR)/logs/image.log 2>&1
	CAMERA_LEF=$(CAMERA2_VIEWS)/nrfe_camera.lef IMAGE_DEF=$< IMAGE_NETS=$(TOP21_DIR)/changed_nets.txt \
	IMAGE_PNG=doc/images/nrfe_top_2.1_eco.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen $(VIEWER) -exit \
	  $(TOP21_FLOW)/image.tcl > $(TOP21_DIR)/logs/eco_image.log 2>&1

# WORST PATHS THROUGH THE FIX
# Every mode at both corners on the finished top, with its extraction
.PHONY: r21-paths

r21-paths: $(TOP21_DIR)/final.odb
	for mode in func shift capture; do \
	  $(call TOP21_RUN,MODE=$$mode MODE_SDC=constraints/nrfe_top/$$mode.sdc ECO_EDITS=$(TOP21_ECO)/edits.tcl \
	    PATHS_REPORT=$(TOP21_DIR)/reports/eco_paths_$$mode.rpt) -log $(TOP21_DIR)/logs/paths_$$mode.log \
	    $(TOP21_FLOW)/paths.tcl || exit 1; \
	done
	cat $(TOP21_DIR)/reports/eco_paths_*.rpt | sort -k5 -n | head -12
