# LIBRARIES AT THE SLOW CORNER
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
SYNTH_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
SYNTH_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
WIRE_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# SOURCES
# Each level's RTL list is the one its design file gives to sign-off.
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
CAMERA_RTL ?= $(call design_files,designs/nrfe_camera.json)
TOP_RTL ?= $(call design_files,design.json)

# Parameter overrides of the partition, such as TAPS=2
CAMERA_PARAMETERS ?=

# The top sees each partition as a box of its ports, or by its timing view
# once the partition has been laid out.
CAMERA_VIEW_SLOW ?= build/nrfe_camera/views/nrfe_camera_slow.lib
TOP_SYNTH_LIBS = $(SYNTH_LIBS) $(wildcard $(CAMERA_VIEW_SLOW))

CAMERA_SYNTH := build/nrfe_camera/synth
TOP_SYNTH := build/nrfe_top/synth

.PHONY: synth synth-camera synth-top equiv equiv-camera equiv-top

synth: synth-camera synth-top
synth-camera: $(CAMERA_SYNTH)/nrfe_camera.v
synth-top: $(TOP_SYNTH)/nrfe_top.v

# PARTITION
$(CAMERA_SYNTH)/nrfe_camera.v: $(CAMERA_RTL) constraints/nrfe_camera/func.sdc tools/synth.tcl
	test -n "$(CAMERA_RTL)" || { echo "designs/nrfe_camera.json lists no RTL"; exit 1; }
	mkdir -p $(@D)
	TOP=nrfe_camera RTL_FILES="$(CAMERA_RTL)" PARAMETERS="$(CAMERA_PARAMETERS)" \
	LIB_FILES="$(SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_camera/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_camera --lib $(SYNTH_LIBS) | tee $(@D)/cell_count.txt

# TOP
$(TOP_SYNTH)/nrfe_top.v: $(TOP_RTL) constraints/nrfe_top/func.sdc tools/synth.tcl $(wildcard $(CAMERA_VIEW_SLOW))
	test -n "$(TOP_RTL)" || { echo "design.json lists no RTL"; exit 1; }
	mkdir -p $(@D)
	TOP=nrfe_top RTL_FILES="$(TOP_RTL)" BLACKBOXES=nrfe_camera \
	LIB_FILES="$(TOP_SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_top --lib $(TOP_SYNTH_LIBS) | tee $(@D)/cell_count.txt

# EQUIVALENCE
# Each level's netlist is proved against its RTL with scan_en held at 0 and
# the scan outputs left out. EQUIV_CAMERA_NETLIST and EQUIV_TOP_NETLIST name a later
# netlist of the same synthesis, such as the layout's.
EQUIV_CAMERA_NETLIST ?= $(CAMERA_SYNTH)/nrfe_camera.v
EQUIV_TOP_NETLIST ?= $(TOP_SYNTH)/nrfe_top.v

equiv: equiv-camera equiv-top
equiv-camera: build/nrfe_camera/equiv/passed
equiv-top: build/nrfe_top/equiv/passed

build/nrfe_camera/equiv/passed: $(EQUIV_CAMERA_NETLIST) $(CAMERA_RTL) tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(EQUIV_JOB) --top nrfe_camera --netlist $(EQUIV_CAMERA_NETLIST) --rtl $(CAMERA_RTL) \
	    --lib $(SYNTH_LIBS) --hints $(CAMERA_SYNTH)/stages --clock pix_clk \
	    --const scan_en=0 --remove-port scan_out --work $(@D)
	cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
	touch $@

build/nrfe_top/equiv/passed: $(EQUIV_TOP_NETLIST) $(TOP_RTL) tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(EQUIV_JOB) --top nrfe_top --netlist $(EQUIV_TOP_NETLIST) --rtl $(TOP_RTL) \
	    --lib $(SYNTH_LIBS) --blackbox nrfe_camera --hints $(TOP_SYNTH)/stages --clock pix_clk pclk \
	    --const scan_en=0 --remove-port scan_out --tie-box-pin nrfe_camera.scan_in=2 --work $(@D)
	cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
	touch $@
