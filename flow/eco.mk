# RELEASE 1.1 SOURCES
# rtl/, tb/ and model/ stay as released in 1.0. The fixes of release 1.1 are
# patches in eco/, applied to a copy under build/eco/src.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := $(wildcard rtl/*.sv tb/* model/*)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF RELEASE 1.1
ECO_DIR   := build/nrfe_top_eco
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RTL    = $(call design_files,eco/design.json)

.PHONY: eco-synth eco-cones eco-layout eco-final eco-gds equiv-eco release-compare eco-image

eco-synth: $(ECO_SYNTH)/nrfe_top.v

$(ECO_SYNTH)/nrfe_top.v: $(ECO_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(wildcard $(CAMERA_VIEW_SLOW))
	mkdir -p $(@D)
	TOP=nrfe_top RTL_FILES="$(ECO_RTL)" BLACKBOXES=nrfe_camera \
	LIB_FILES="$(TOP_SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(@D) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	python3 scripts/cell_count.py $@ --top nrfe_top --lib $(TOP_SYNTH_LIBS) | tee $(@D)/cell_count.txt

# CONES OF THE CHANGED REGISTERS
# The registers whose next state the fix changes, and the new ones
ECO_REGISTERS := u_top_config.g_window[*].open u_top_config.g_window[*].recent[*] \
                 g_camera_pipe[*].u_camera_pipe.partition_apply

eco-cones: $(ECO_DIR)/cones.tcl

$(ECO_DIR)/cones.tcl: $(ECO_SYNTH)/nrfe_top.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $< --top nrfe_top $(foreach lib,$(TOP_SYNTH_LIBS),--liberty $(lib)) \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $@

# ECO ON THE ROUTED TOP OF RELEASE 1.0
# The patch goes into a copy of 1.0's final database; every cell that the
# patch does not need stays where it is. The finishing stage of the top then
# writes the database, DEF, netlist and reports as for 1.0.
ECO_FLOW    := flow/nrfe_top_eco
ECO_THREADS ?= 4
ECO_ENV      = BUILD_DIR=$(ECO_DIR) START_DB=$(TOP_DIR)/final.odb CONES=$(ECO_DIR)/cones.tcl \
               START_CHAIN_REPORT=$(TOP_DIR)/logs/place.log CHAIN_REPORT=$(ECO_DIR)/reports/scan_chains.rpt \
               NETLIST=$(ECO_SYNTH)/nrfe_top.v SDC=$(TOP_SDC) CAMERA_LEF=$(TOP_CAMERA_LEF) CAMERA_VIEWS=$(TOP_CAMERA_VIEWS)
ECO_RUN      = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && $(ECO_ENV) $(PNR)

$(ECO_DIR)/%.odb: PNR_THREADS = $(ECO_THREADS)

eco-layout: $(ECO_DIR)/repaired.odb
eco-final:  $(ECO_DIR)/final.odb
eco-gds:    $(ECO_DIR)/final/nrfe_top.gds

$(ECO_DIR)/repaired.odb: $(TOP_DIR)/final.odb $(ECO_DIR)/cones.tcl $(wildcard $(ECO_FLOW)/*.tcl) $(TOP_SCRIPTS)
	$(ECO_RUN) -log $(ECO_DIR)/logs/eco.log $(ECO_FLOW)/eco.tcl

$(ECO_DIR)/final.odb: $(ECO_DIR)/repaired.odb $(TOP_FLOW)/finish.tcl
	$(ECO_RUN) -log $(ECO_DIR)/logs/finish.log $(TOP_FLOW)/finish.tcl

$(ECO_DIR)/final/nrfe_top.def $(ECO_DIR)/final/nrfe_top.v: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final/nrfe_top.gds: $(ECO_DIR)/final/nrfe_top.def $(CAMERA_GDS) $(GDS_CAMERA_LEF) flow/gds/stream.py
	$(call gds_stream,nrfe_top,$<,$@,$(GDS_CAMERA_LEF),nrfe_camera=$(CAMERA_GDS))

# EQUIVALENCE OF THE ECO NETLIST WITH THE RTL OF RELEASE 1.1
# Most of the netlist is 1.0's synthesis, whose register hints serve it.
EQUIV_ECO_NETLIST ?= $(ECO_DIR)/final/nrfe_top.v
EQUIV_ECO_HINTS   ?= $(TOP_SYNTH)/stages

equiv-eco: $(ECO_DIR)/equiv/passed

$(ECO_DIR)/equiv/passed: $(EQUIV_ECO_NETLIST) $(ECO_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(EQUIV_JOB) --top nrfe_top --netlist $(EQUIV_ECO_NETLIST) --rtl $(ECO_RTL) \
	    --lib $(SYNTH_LIBS) --blackbox nrfe_camera --hints $(EQUIV_ECO_HINTS) --clock pix_clk pclk \
	    --const scan_en=0 --remove-port scan_out --tie-box-pin nrfe_camera.scan_in=2 --work $(@D)
	cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
	touch $@

# NEW CASES ON RELEASE 1.0
# The bench of release 1.1 runs its apply_pair cases on the RTL and model of
# release 1.0, with only the bench patches applied. The target passes only
# when that run fails and the bench's other runs are left out.
ECO_BENCH_1.0 := build/eco/bench_1.0
ECO_BENCH_PATCHES := $(sort $(wildcard eco/tb-*.patch))

.PHONY: eco-bench-1.0

$(ECO_BENCH_1.0)/patched: $(ECO_BENCH_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_BENCH_1.0) && mkdir -p $(ECO_BENCH_1.0)
	cp -r tb $(ECO_BENCH_1.0)/
	for patch in $(ECO_BENCH_PATCHES); do patch -p1 -s -d $(ECO_BENCH_1.0) < $$patch || exit 1; done
	touch $@

eco-bench-1.0: $(ECO_BENCH_1.0)/patched
	test -n "$(ECO_BENCH_PATCHES)" || { echo "no bench patch in eco/"; exit 1; }
	signoff run signoff/nrfe_top_eco.toml --only design,bench -D design=eco/bench_release_1.0.json \
	  --out build/signoff/eco_bench_1.0 | tee $(ECO_BENCH_1.0)/signoff.log; \
	python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["checks"]["bench"]; \
	  failed = [item["name"] for item in bench["items"] if item["status"] != "pass"]; \
	  print("release 1.0 fails", failed or "nothing"); sys.exit(0 if [name.split("/")[-1] for name in failed] == ["test=apply_pair"] else 1)' \
	  build/signoff/eco_bench_1.0/report.json

# RELEASES SIDE BY SIDE
# Slack in every mode at every corner, power, drop and the ECO's figures of
# the top's sign-off runs of releases 1.0 and 1.1, and of both levels of
# releases 1.1 and 2.0, for the run records
release-compare:
	@mkdir -p build/checks_power
	python3 scripts/release_compare.py --before build/signoff/nrfe_top/report.json \
	  --after build/signoff/nrfe_top_eco/report.json > build/checks_power/release_compare.rst
	python3 scripts/release_compare.py --names 1.1 2.0 --before build/signoff/nrfe_top_eco/report.json \
	  --after build/signoff/nrfe_top_r2/report.json > build/checks_power/release_compare_2.0_top.rst
	python3 scripts/release_compare.py --names 1.1 2.0 --before build/signoff/nrfe_camera/report.json \
	  --after build/signoff/nrfe_camera_r2/report.json > build/checks_power/release_compare_2.0_camera.rst
	python3 scripts/release_compare.py --names 2.0 2.1 --before build/signoff/nrfe_top_r2/report.json \
	  --after build/signoff/nrfe_top_r21/report.json > build/checks_power/release_compare_2.1_top.rst
	python3 scripts/release_compare.py --names 2.0 3.0 --before build/signoff/nrfe_camera_r2/report.json \
	  --after build/signoff/nrfe_camera_r3/report.json > build/checks_power/release_compare_3.0_camera.rst
	python3 scripts/release_compare.py --names 2.1 3.0 --before build/signoff/nrfe_top_r21/report.json \
	  --after build/signoff/nrfe_top_r3/report.json > build/checks_power/release_compare_3.0_top.rst
	python3 scripts/release_compare.py --names 3.0 3.1 --before build/signoff/nrfe_top_r3/report.json \
	  --after build/signoff/nrfe_top_r31/report.json > build/checks_power/release_compare_3.1_top.rst

# PICTURE OF RELEASE 1.1
eco-image: $(ECO_DIR)/final/nrfe_top.def
	mkdir -p doc/images
	CAMERA_LEF=$(TOP_CAMERA_LEF) IMAGE_DEF=$< IMAGE_PNG=doc/images/nrfe_top_1.1_routed.png IMAGE_WIDTH=700 \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(ECO_DIR)/logs/image.log 2>&1
