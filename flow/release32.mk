# RELEASES 3.2 AND 4.1 SOURCES
# Release 3.1's sources with release 3.2's patches on top (build/r32/src),
# and release 4.0's with the same patches and release 4.1's own
# (build/r41/src). The patches of release 3.2 mend the "pixel domain in
# reset" flag, which both variants share. rtl/, tb/, model/ and the released
# patches stay as they are.
R32_SRC     := build/r32/src
R41_SRC     := build/r41/src
R32_PATCHES := $(R31_PATCHES) $(sort $(wildcard eco/3.2/*.patch))
R41_PATCHES := $(R4_PATCHES) $(sort $(wildcard eco/3.2/*.patch)) $(sort $(wildcard eco/4.1/*.patch))

.PHONY: r32-sources r41-sources

r32-sources: $(R32_SRC)/patched
r41-sources: $(R41_SRC)/patched

# $(1) source folder, $(2) patches in order
define release_sources
rm -rf $(1) && mkdir -p $(1)
cp -r rtl tb model $(1)/
for patch in $(2); do patch -p1 -s -d $(1) < $$patch || exit 1; done
touch $(1)/patched
endef

$(R32_SRC)/patched: $(R32_PATCHES) $(ECO_FROZEN)
	$(call release_sources,$(R32_SRC),$(R32_PATCHES))

$(R41_SRC)/patched: $(R41_PATCHES) $(ECO_FROZEN)
	$(call release_sources,$(R41_SRC),$(R41_PATCHES))

# PARTITION OF RELEASE 3.2
# Release 3.0's partition, unchanged, with its views written again from
# constraints/nrfe_camera/views.sdc. The SHA-256 of every view that release
# 3.2's top reads is recorded, and its floorplan, every layout stage and the
# GDS merge check them, as for release 4.x, since the variants share their
# cell names.
CAMERA3_RECORDED = slow=$(CAMERA3_VIEWS)/nrfe_camera_slow.lib typ=$(CAMERA3_VIEWS)/nrfe_camera_typ.lib \
                   fast=$(CAMERA3_VIEWS)/nrfe_camera_fast.lib insertion=$(CAMERA3_VIEWS)/insertion.tcl \
                   gds=$(CAMERA3_DIR)/final/nrfe_camera.gds

$(CAMERA3_VIEWS)/abstract.txt: $(CAMERA3_VIEWS)/nrfe_camera.lef $(CAMERA3_DIR)/final/nrfe_camera.def \
                               $(foreach corner,slow typ fast,$(CAMERA3_VIEWS)/nrfe_camera_$(corner).lib) \
                               $(CAMERA3_VIEWS)/insertion.tcl $(CAMERA3_DIR)/final/nrfe_camera.gds scripts/abstract_check.py
	$(ABSTRACT_CHECK) record --lef $< --def $(CAMERA3_DIR)/final/nrfe_camera.def \
	  $(addprefix --file ,$(CAMERA3_RECORDED)) > $@.new && mv $@.new $@

.PHONY: r32-abstract-check

r32-abstract-check: $(CAMERA3_VIEWS)/nrfe_camera.lef $(CAMERA3_VIEWS)/abstract.txt
	$(ABSTRACT_CHECK) check --lef $(CAMERA3_VIEWS)/nrfe_camera.lef --record $(CAMERA3_VIEWS)/abstract.txt \
	  $(addprefix --file ,$(CAMERA3_RECORDED))

# PARTITION OF RELEASE 4.1
# Release 4.0's routed partition with one buffer at the scan_en pin, whose
# port met a scan flop's enable without one (flow/nrfe_camera/port_buffer.tcl),
# then the finish stage, views, abstract and GDS as before. Nothing else of
# the layout changes.
CAMERA41_DIR   := build/nrfe_camera_r41
CAMERA41_VIEWS := $(CAMERA41_DIR)/views
CAMERA41_GDS   := $(CAMERA41_DIR)/final/nrfe_camera.gds
CAMERA41_ENV    = $(CAMERA4_ENV)

# $(1) release tag (41), $(2) folder, $(3) released partition's folder
define camera_eco_chain
CAMERA$(1)_RUN = mkdir -p $(2)/logs $(2)/reports && $$(CAMERA$(1)_ENV) BUILD_DIR=$(2) $$(1) $$(PNR)

$(2)/%.odb $(2)/views/%: PNR_THREADS = $$(CAMERA_THREADS)

.PHONY: r$(1)-camera r$(1)-camera-views

r$(1)-camera: $(2)/final.odb
r$(1)-camera-views: $$(foreach corner,slow typ fast,$(2)/views/nrfe_camera_$$(corner).lib) $(2)/views/insertion.tcl \
                    $(2)/views/nrfe_camera.lef $(2)/views/abstract.txt

$(2)/repaired.odb: $(3)/final.odb $$(CAMERA_FLOW)/port_buffer.tcl
	$$(call CAMERA$(1)_RUN,START_DB=$$<) -log $(2)/logs/port_buffer.log $$(CAMERA_FLOW)/port_buffer.tcl

$(2)/final.odb: $(2)/repaired.odb $$(CAMERA_FLOW)/finish.tcl
	$$(call CAMERA$(1)_RUN) -log $(2)/logs/finish.log $$(CAMERA_FLOW)/finish.tcl

$(2)/final/nrfe_camera.def $(2)/final/nrfe_camera.v: $(2)/final.odb ;

$(2)/final/nrfe_camera.gds: $(2)/final/nrfe_camera.def flow/gds/stream.py
	$$(call gds_stream,nrfe_camera,$$<,$$@)

$(2)/views/nrfe_camera.lef: $(2)/final.odb $$(CAMERA_FLOW)/abstract.tcl
	$$(call CAMERA$(1)_RUN,STAGE_DB=$$<) -log $(2)/logs/abstract.log $$(CAMERA_FLOW)/abstract.tcl

# Timing views, one session a corner
$(2)/views/nrfe_camera_slow.lib $(2)/views/insertion.tcl &: $(2)/final.odb $$(CAMERA_FLOW)/views.tcl $$(CAMERA_VIEW_SDCS)
	$$(call CAMERA$(1)_RUN,CORNER=slow SDC=$$(CAMERA_VIEW_SDC)) -log $(2)/logs/views_slow.log $$(CAMERA_FLOW)/views.tcl

$(2)/views/nrfe_camera_%.lib: $(2)/final.odb $$(CAMERA_FLOW)/views.tcl $$(CAMERA_VIEW_SDCS)
	$$(call CAMERA$(1)_RUN,CORNER=$$* SDC=$$(CAMERA_VIEW_SDC)) -log $(2)/logs/views_$$*.log $$(CAMERA_FLOW)/views.tcl

# The SHA-256 of every view that the top reads, which its floorplan, every
# layout stage and the GDS merge check, since the variants share their cell
# names
CAMERA$(1)_RECORDED = slow=$(2)/views/nrfe_camera_slow.lib typ=$(2)/views/nrfe_camera_typ.lib \
                      fast=$(2)/views/nrfe_camera_fast.lib insertion=$(2)/views/insertion.tcl \
                      gds=$(2)/final/nrfe_camera.gds

$(2)/views/abstract.txt: $(2)/views/nrfe_camera.lef $(2)/final/nrfe_camera.def \
                         $$(foreach corner,slow typ fast,$(2)/views/nrfe_camera_$$(corner).lib) \
                         $(2)/views/insertion.tcl $(2)/final/nrfe_camera.gds scripts/abstract_check.py
	$$(ABSTRACT_CHECK) record --lef $$< --def $(2)/final/nrfe_camera.def \
	  $$(addprefix --file ,$$(CAMERA$(1)_RECORDED)) > $$@.new && mv $$@.new $$@

.PHONY: r$(1)-abstract-check

r$(1)-abstract-check: $(2)/views/nrfe_camera.lef $(2)/views/abstract.txt
	$$(ABSTRACT_CHECK) check --lef $(2)/views/nrfe_camera.lef --record $(2)/views/abstract.txt \
	  $$(addprefix --file ,$$(CAMERA$(1)_RECORDED))
endef

$(eval $(call camera_eco_chain,41,$(CAMERA41_DIR),$(CAMERA4_DIR)))

# SYNTHESIS OF RELEASES 3.2 AND 4.1
# Each top from its release's sources against the slow view of its
# partition, with the settings of release 2.0's synthesis
TOP32_DIR := build/nrfe_top_r32
TOP41_DIR := build/nrfe_top_r41
TOP32_RTL  = $(call design_files,eco/3.2/design.json)
TOP41_RTL  = $(call design_files,eco/4.1/design.json)

# $(1) output netlist, $(2) RTL files, $(3) partition's slow view
top_synth = mkdir -p $(dir $(1)) && \
	TOP=nrfe_top RTL_FILES="$(2)" BLACKBOXES=nrfe_camera \
	LIB_FILES="$(SYNTH_LIBS) $(3)" LEF_FILES="$(SYNTH_LEFS)" WIRE_RC_FILE=$(WIRE_RC) \
	SDC_FILE=constraints/nrfe_top/func.sdc OUT_DIR=$(dir $(1)) THREADS=$(SYNTH_THREADS) \
	$(SYNTH) > $(dir $(1))synth.log 2>&1 || { tail -20 $(dir $(1))synth.log; exit 1; }; \
	$(SYNTH_SUMMARY) $(dir $(1))synth.log; \
	python3 scripts/cell_count.py $(1) --top nrfe_top --lib $(SYNTH_LIBS) $(3) | tee $(dir $(1))cell_count.txt

.PHONY: r32-synth r41-synth

r32-synth: $(TOP32_DIR)/synth/nrfe_top.v
r41-synth: $(TOP41_DIR)/synth/nrfe_top.v

$(TOP32_DIR)/synth/nrfe_top.v: $(R32_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA3_VIEWS)/nrfe_camera_slow.lib
	$(call top_synth,$@,$(TOP32_RTL),$(CAMERA3_VIEWS)/nrfe_camera_slow.lib)

$(TOP41_DIR)/synth/nrfe_top.v: $(R41_SRC)/patched constraints/nrfe_top/func.sdc tools/synth.tcl $(CAMERA41_VIEWS)/nrfe_camera_slow.lib
	$(call top_synth,$@,$(TOP41_RTL),$(CAMERA41_VIEWS)/nrfe_camera_slow.lib)

# TOP LAYOUTS OF RELEASES 3.2 AND 4.1
# The top's own stage scripts, laid out again around the unchanged partition
# of each variant: release 3.2 with release 2.0's settings and release 1.1's
# pins, its outline following from release 3.x's partition as before;
# release 4.1 with release 4.0's settings and pins. Both put a buffer at the
# scan_en pin (SCAN_EN_PORT_BUFFER), which capture times. Every stage checks
# the partition's views against its record.
TOP32_ENV = NETLIST=$(TOP32_DIR)/synth/nrfe_top.v SDC=$(TOP_SDC) CAMERA_LEF=$(CAMERA3_VIEWS)/nrfe_camera.lef \
            CAMERA_VIEWS=$(CAMERA3_VIEWS) ABSTRACT_RECORD=$(CAMERA3_VIEWS)/abstract.txt SCAN_EN_PORT_BUFFER=1
TOP41_ENV = NETLIST=$(TOP41_DIR)/synth/nrfe_top.v SDC=$(TOP_SDC) CAMERA_LEF=$(CAMERA41_VIEWS)/nrfe_camera.lef \
            CAMERA_VIEWS=$(CAMERA41_VIEWS) SPARE_GROUP_FIXES=2 ABSTRACT_RECORD=$(CAMERA41_VIEWS)/abstract.txt \
            SCAN_EN_PORT_BUFFER=1
TOP32_FLOORPLAN_ENV = PIN_PLACEMENT=$(TOP_FLOW)/pins_1.x.tcl
# Pins as release 4.0 has them, from its routed DEF:
#   python3 scripts/pin_placement.py --def build/nrfe_top_r4/final/nrfe_top.def --skip pix_clk \
#     --source "the routed top of release 4.0 (make r4-gds; DEF SHA-256 28802e50...)" > flow/nrfe_top/pins_4.0.tcl
TOP41_FLOORPLAN_ENV = PIN_PLACEMENT=$(TOP_FLOW)/pins_4.0.tcl
TOP32_CAMERA = $(CAMERA3_VIEWS)/nrfe_camera.lef $(foreach corner,slow fast,$(CAMERA3_VIEWS)/nrfe_camera_$(corner).lib) \
               $(CAMERA3_VIEWS)/insertion.tcl $(CAMERA3_VIEWS)/abstract.txt $(TOP_FLOW)/pins_1.x.tcl
TOP41_CAMERA = $(CAMERA41_VIEWS)/nrfe_camera.lef $(foreach corner,slow fast,$(CAMERA41_VIEWS)/nrfe_camera_$(corner).lib) \
               $(CAMERA41_VIEWS)/insertion.tcl $(CAMERA41_VIEWS)/abstract.txt $(TOP_FLOW)/pins_4.0.tcl

# $(1) release tag (32, 41), $(2) top folder
define top_chain
TOP$(1)_BASE := $(2)/base
TOP$(1)_RUN   = mkdir -p $$(1)/logs $$(1)/reports && $$(TOP$(1)_ENV) BUILD_DIR=$$(1) $$(2) $$(PNR)

$(2)/%.odb $(2)/base/%.odb: PNR_THREADS = $$(TOP_THREADS)

.PHONY: r$(1)-top-place r$(1)-top

r$(1)-top-place: $(2)/placed.odb
r$(1)-top: $(2)/final.odb

$(2)/base/floorplan.odb: $(2)/synth/nrfe_top.v $$(TOP_SDC) $$(TOP$(1)_CAMERA) $$(TOP_FLOW)/floorplan.tcl $$(TOP_SCRIPTS)
	$$(call TOP$(1)_RUN,$(2)/base,$$(TOP$(1)_FLOORPLAN_ENV)) -log $(2)/base/logs/floorplan.log $$(TOP_FLOW)/floorplan.tcl

$(2)/base/grid.odb: $(2)/base/floorplan.odb $$(TOP_FLOW)/grid.tcl
	$$(call TOP$(1)_RUN,$(2)/base) -log $(2)/base/logs/grid.log $$(TOP_FLOW)/grid.tcl

$(2)/base/placed.odb: $(2)/base/grid.odb $$(TOP_FLOW)/place.tcl $$(TOP_FLOW)/clock_groups.tcl
	$$(call TOP$(1)_RUN,$(2)/base) -log $(2)/base/logs/place.log $$(TOP_FLOW)/place.tcl

$(2)/placed.odb: $(2)/base/placed.odb flow/common/spares.tcl $$(TOP_FLOW)/spares.tcl scripts/spare_sites.py
	$$(call TOP$(1)_RUN,$(2),LEVEL=nrfe_top START_DB=$$< FLOORPLAN_DEF=$(2)/base/floorplan.def) \
	  -log $(2)/logs/spares.log flow/common/spares.tcl

$(2)/placed.def: $(2)/placed.odb ;

$(2)/cts.odb: $(2)/placed.odb $$(TOP_FLOW)/cts.tcl $$(TOP_FLOW)/clock_groups.tcl
	$$(call TOP$(1)_RUN,$(2)) -log $(2)/logs/cts.log $$(TOP_FLOW)/cts.tcl

$(2)/groute.odb: $(2)/cts.odb $$(TOP_FLOW)/groute.tcl
	$$(call TOP$(1)_RUN,$(2)) -log $(2)/logs/groute.log $$(TOP_FLOW)/groute.tcl

$(2)/routed.odb: $(2)/groute.odb $$(TOP_FLOW)/droute.tcl
	$$(call TOP$(1)_RUN,$(2)) -log $(2)/logs/droute.log $$(TOP_FLOW)/droute.tcl

$(2)/repaired.odb: $(2)/routed.odb $$(TOP_FLOW)/repair.tcl $$(TOP_FLOW)/clock_groups.tcl
	$$(call TOP$(1)_RUN,$(2)) -log $(2)/logs/repair.log $$(TOP_FLOW)/repair.tcl

# Route ECO: nets left too close to the widened trunk by the repair stage
$(2)/fixed.odb: $(2)/repaired.odb $$(TOP_FLOW)/drc_eco.tcl
	$$(call TOP$(1)_RUN,$(2)) -log $(2)/logs/drc_eco.log $$(TOP_FLOW)/drc_eco.tcl

$(2)/final.odb: $(2)/fixed.odb $$(TOP_FLOW)/finish.tcl
	$$(call TOP$(1)_RUN,$(2),FINISH_STAGE=fixed) -log $(2)/logs/finish.log $$(TOP_FLOW)/finish.tcl

$(2)/final/nrfe_top.def $(2)/final/nrfe_top.v: $(2)/final.odb ;
endef

$(eval $(call top_chain,32,$(TOP32_DIR)))
$(eval $(call top_chain,41,$(TOP41_DIR)))

# GDS OF RELEASES 3.2 AND 4.1
# Each partition's GDS is its release's own (release 3.0's and 4.0's layout).
TOP32_GDS := $(TOP32_DIR)/final/nrfe_top.gds
TOP41_GDS := $(TOP41_DIR)/final/nrfe_top.gds

.PHONY: r32-gds r41-gds r32-equiv r41-equiv

r32-gds: $(CAMERA3_GDS) $(TOP32_GDS)
r41-gds: $(CAMERA41_GDS) $(TOP41_GDS)

$(TOP32_GDS): $(TOP32_DIR)/final/nrfe_top.def $(CAMERA3_GDS) $(CAMERA3_VIEWS)/nrfe_camera.lef flow/gds/stream.py $(CAMERA3_VIEWS)/abstract.txt
	$(ABSTRACT_CHECK) check --lef $(CAMERA3_VIEWS)/nrfe_camera.lef --record $(CAMERA3_VIEWS)/abstract.txt --file gds=$(CAMERA3_GDS)
	$(call gds_stream,nrfe_top,$<,$@,$(CAMERA3_VIEWS)/nrfe_camera.lef,nrfe_camera=$(CAMERA3_GDS))

$(TOP41_GDS): $(TOP41_DIR)/final/nrfe_top.def $(CAMERA41_GDS) $(CAMERA41_VIEWS)/nrfe_camera.lef flow/gds/stream.py $(CAMERA41_VIEWS)/abstract.txt
	$(ABSTRACT_CHECK) check --lef $(CAMERA41_VIEWS)/nrfe_camera.lef --record $(CAMERA41_VIEWS)/abstract.txt --file gds=$(CAMERA41_GDS)
	$(call gds_stream,nrfe_top,$<,$@,$(CAMERA41_VIEWS)/nrfe_camera.lef,nrfe_camera=$(CAMERA41_GDS))

# EQUIVALENCE OF RELEASES 3.2 AND 4.1
# Each level's final netlist, spares included, against its release's RTL:
# release 3.0's partition as before, release 4.1's partition after the port
# buffer, and each new top
r32-equiv: $(CAMERA3_DIR)/equiv/passed $(TOP32_DIR)/equiv/passed
r41-equiv: $(CAMERA41_DIR)/equiv/passed $(TOP41_DIR)/equiv/passed

$(CAMERA41_DIR)/equiv/passed: $(CAMERA41_DIR)/final/nrfe_camera.v $(R4_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_camera,$<,$(CAMERA4_RTL),$(CAMERA4_DIR)/synth/stages) --clock pix_clk
	$(equiv2_run)
	touch $@

$(TOP32_DIR)/equiv/passed: $(TOP32_DIR)/final/nrfe_top.v $(R32_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_top,$<,$(TOP32_RTL),$(TOP32_DIR)/synth/stages) --blackbox nrfe_camera --clock pix_clk pclk \
	  --tie-box-pin nrfe_camera.scan_in=2
	$(equiv2_run)
	touch $@

$(TOP41_DIR)/equiv/passed: $(TOP41_DIR)/final/nrfe_top.v $(R41_SRC)/patched tools/equiv.py
	rm -f $@
	mkdir -p $(@D)
	$(call equiv2_job,nrfe_top,$<,$(TOP41_RTL),$(TOP41_DIR)/synth/stages) --blackbox nrfe_camera --clock pix_clk pclk \
	  --tie-box-pin nrfe_camera.scan_in=2
	$(equiv2_run)
	touch $@

# SPARE CHECKS OF RELEASES 3.2 AND 4.1
# The partitions' checks as their releases ran them, and each new top's
# final DEF with its bad cases; release 4.1's group demand is that of two
# fixes, as release 4.0's.
.PHONY: r32-spare-check r41-spare-check

r32-spare-check: $(CAMERA3_DIR)/final/nrfe_camera.def $(TOP32_DIR)/final/nrfe_top.def $(CAMERA3_VIEWS)/nrfe_camera.lef
	$(MAKE) TOP_RELEASE=3.2 spare-check-camera spare-check-camera-bad spare-check-top spare-check-top-bad spare-check-top-used

r41-spare-check: $(CAMERA41_DIR)/final/nrfe_camera.def $(TOP41_DIR)/final/nrfe_top.def $(CAMERA41_VIEWS)/nrfe_camera.lef
	$(MAKE) TOP_RELEASE=4.1 spare-check-camera spare-check-camera-bad
	SPARE_GROUP_FIXES=2 $(MAKE) TOP_RELEASE=4.1 spare-check-top spare-check-top-bad spare-check-top-used

# NEW CASES ON RELEASES 3.1 AND 4.0
# Release 3.2's bench, and release 4.1's, on the RTL of release 3.1 and 4.0
# through the new top's sign-off configuration, which takes its design
# description from a variable. The target passes only when the chain that
# starts with the clock-stopped cases is the one run that fails there, with
# errors counted in those cases and none after the chained run starts, and
# every other run passes. The BENCH_x_DESIGN variables can name another
# design description, so that the check can be seen to fail on the new RTL.
CLOCK_STOPPED_RUN   := test=clock_stopped,then=reset_both
CLOCK_STOPPED_CASES := clock_stopped
CLOCK_STOPPED_NEXT  := reset_both
BENCH_3.1_DESIGN ?= eco/3.2/bench_release_3.1.json
BENCH_4.0_DESIGN ?= eco/4.1/bench_release_4.0.json

define CLOCK_STOPPED_CHECK
import json, re, sys
design, out, run, cases, following = sys.argv[1:6]
runs = ["run/" + args.lstrip("+").replace(" +", ",") for args in json.load(open(design))["bench"]["plusargs"]]
report = json.load(open(out + "/report.json"))["checks"]
status = {item["name"]: item["status"] for item in report["bench"]["items"]}
failed = [name for name in runs if status.get(name) != "pass"]
other = [name for name, value in status.items() if not name.startswith("run/") and value != "pass"]
print("design check:", report["design"]["status"])
print("runs failing with", design + ":", ", ".join(failed) or "none", "of", len(runs))
print("other bench items failing:", ", ".join(other) or "none")
log = open(out + "/bench/run." + run + ".log").read()
counted = re.search(r"^NOTE run " + cases + r": (\d+) errors$$", log, re.M)
start = log.find("NOTE run " + following + " follows")
late = len(re.findall(r"^ERROR", log[start:], re.M)) if start >= 0 else -1
print(cases, "errors:", counted.group(1) if counted else "no error count in its log")
print("errors after", following, "starts:", late if late >= 0 else "it never started")
passed = report["design"]["status"] == "pass" and failed == ["run/" + run] and not other
sys.exit(0 if passed and counted and int(counted.group(1)) > 0 and late == 0 else 1)
endef
export CLOCK_STOPPED_CHECK

.PHONY: eco-bench-3.2 eco-bench-4.1

eco-bench-3.2: r31-sources r32-sources
	rm -rf build/signoff/eco_bench_3.2
	-signoff run signoff/nrfe_top_r32.toml --only design,bench -j 4 -D design=$(BENCH_3.1_DESIGN) --out build/signoff/eco_bench_3.2
	python3 -c "$$CLOCK_STOPPED_CHECK" $(BENCH_3.1_DESIGN) build/signoff/eco_bench_3.2 $(CLOCK_STOPPED_RUN) \
	  $(CLOCK_STOPPED_CASES) $(CLOCK_STOPPED_NEXT)

eco-bench-4.1: r4-sources r41-sources
	rm -rf build/signoff/eco_bench_4.1
	-signoff run signoff/nrfe_top_r41.toml --only design,bench -j 4 -D design=$(BENCH_4.0_DESIGN) --out build/signoff/eco_bench_4.1
	python3 -c "$$CLOCK_STOPPED_CHECK" $(BENCH_4.0_DESIGN) build/signoff/eco_bench_4.1 $(CLOCK_STOPPED_RUN) \
	  $(CLOCK_STOPPED_CASES) $(CLOCK_STOPPED_NEXT)

# RELEASES 3.2 AND 4.1 IN THE SIMULATOR
# Each release's sign-off list with the modules that the sign-off bench may
# not hold bound in (tb-resampler-starts, tb-r4-bench), on its own sources
.PHONY: tb-r32-starts tb-r41-bench

tb-r32-starts: r32-sources
	$(MAKE) RESAMPLER_STARTS_DESIGN=eco/3.2/design.json RESAMPLER_STARTS_DIR=build/checks_sim/resampler_starts_3.2 \
	  tb-resampler-starts

tb-r41-bench: r41-sources
	$(MAKE) R4_BENCH_DESIGN=eco/4.1/design.json R4_BENCH_DIR=build/checks_sim/r41_bench tb-r4-bench

# DROP-IN ABSTRACTS
# Each new top replaces its variant's top in the chip floorplan, so its
# hand-off LEF must keep the released top's outline, pins, pin shapes, pin
# order and obstructions (notes only for other differences), against the
# released abstracts committed in eco/3.1 and eco/4.0. Release 4.1's
# partition LEF must equal release 4.0's the same way. Exit status 2 means
# that a compare could not run.
.PHONY: r32-lef-compare r41-lef-compare r41-lef-compare-bad

r32-lef-compare: eco/3.1/nrfe_top.lef scripts/lef_compare.py $(TOP32_DIR)/final/nrfe_top.def
	$(MAKE) TOP_RELEASE=3.2 build/handoff/3.2/nrfe_top/nrfe_top.lef
	mkdir -p $(LEF_COMPARE_DIR)
	$(LEF_COMPARE) compare eco/3.1/nrfe_top.lef build/handoff/3.2/nrfe_top/nrfe_top.lef > $(LEF_COMPARE_DIR)/lef_top_3.1_3.2.txt; \
	  status=$$?; grep -v '^NOTE' $(LEF_COMPARE_DIR)/lef_top_3.1_3.2.txt; \
	  echo "notes in $(LEF_COMPARE_DIR)/lef_top_3.1_3.2.txt"; exit $$status

r41-lef-compare: eco/4.0/nrfe_top.lef scripts/lef_compare.py $(TOP41_DIR)/final/nrfe_top.def $(CAMERA4_VIEWS)/nrfe_camera.lef \
                 $(CAMERA41_VIEWS)/nrfe_camera.lef
	$(MAKE) TOP_RELEASE=4.1 build/handoff/4.1/nrfe_top/nrfe_top.lef
	mkdir -p $(LEF_COMPARE_DIR)
	status=0; \
	$(LEF_COMPARE) compare eco/4.0/nrfe_top.lef build/handoff/4.1/nrfe_top/nrfe_top.lef > $(LEF_COMPARE_DIR)/lef_top_4.0_4.1.txt || status=1; \
	grep -v '^NOTE' $(LEF_COMPARE_DIR)/lef_top_4.0_4.1.txt; \
	$(LEF_COMPARE) compare $(CAMERA4_VIEWS)/nrfe_camera.lef $(CAMERA41_VIEWS)/nrfe_camera.lef \
	  > $(LEF_COMPARE_DIR)/lef_camera_4.0_4.1.txt || status=1; \
	grep -v '^NOTE' $(LEF_COMPARE_DIR)/lef_camera_4.0_4.1.txt; \
	echo "notes in $(LEF_COMPARE_DIR)/lef_top_4.0_4.1.txt and lef_camera_4.0_4.1.txt"; exit $$status

# One pin rectangle of release 4.0's top abstract moved by 10 nm must fail
# on that pin's shape.
r41-lef-compare-bad: eco/4.0/nrfe_top.lef scripts/lef_compare.py
	mkdir -p $(LEF_COMPARE_DIR)
	$(LEF_COMPARE) move-pin $< $(LEF_COMPARE_DIR)/lef_top_moved.lef --pin psel --step 0.01
	$(LEF_COMPARE) compare $< $(LEF_COMPARE_DIR)/lef_top_moved.lef > $(LEF_COMPARE_DIR)/lef_top_moved.txt; \
	  status=$$?; cat $(LEF_COMPARE_DIR)/lef_top_moved.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  pin psel shape: " $(LEF_COMPARE_DIR)/lef_top_moved.txt; then \
	    echo "LEF compare of a moved pin: expected a failure on psel's shape, got exit status $$status"; exit 1; \
	  fi

# SCAN ENABLE SHARE
# The top's scan_en tree against the partition's share of the budget: at the
# slow corner the latest arrival at each partition's scan_en pin, at the fast
# corner the earliest, each from the partition's mean clock arrival (the
# clock at its pix_clk pin plus the mean insertion that its own sign-off
# reports in capture), on the top's sign-off parasitics. The sign-off does not
# judge whether the levels' budgets match. The bad case narrows the share to
# the top's own 9 ns, which the tree's delay must break.
SCAN_EN_SHARE_MIN ?= 0.0
SCAN_EN_SHARE_MAX ?= 15.0
scan_en_corner_slow := slow_1p08V_125C
scan_en_corner_fast := fast_1p32V_m40C
scan_en_insertion = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["clock_arrival_pix_clk_capture_" + sys.argv[2] + "_ns"])' \
  build/signoff/$(RELEASE_CAMERA)/report.json $(scan_en_corner_$(1)))
scan_en_run = CORNER=$(1) CAMERA_LEF=$(RELEASE_CAMERA_LEF) CAMERA_LIB=$(RELEASE_CAMERA_VIEWS)/nrfe_camera_$(1).lib \
  NETLIST=$(RELEASE_DIR)/final/nrfe_top.v SPEF=build/signoff/$(RELEASE_TOP)/parasitics/$(scan_en_corner_$(1)).spef \
  SDC=constraints/nrfe_top/capture.sdc PARTITION_INSERTION=$(call scan_en_insertion,$(1)) \
  SHARE_MIN=$(SCAN_EN_SHARE_MIN) SHARE_MAX=$(SCAN_EN_SHARE_MAX) \
  $(PNR) -log $(SIM_RELEASE_DIR)/scan_en_$(1).log scripts/scan_en_arrival.tcl > /dev/null; \
  status=$$?; grep -E '^(PASS|FAIL)|^scan_en_arrival|Error' $(SIM_RELEASE_DIR)/scan_en_$(1).log

.PHONY: scan-en-arrival scan-en-arrival-bad

scan-en-arrival: PNR_THREADS = 4
# The sign-off reports are read, never made here: a missing one fails.
scan-en-arrival: scripts/scan_en_arrival.tcl
	test -f build/signoff/$(RELEASE_TOP)/report.json && test -f build/signoff/$(RELEASE_CAMERA)/report.json
	mkdir -p $(SIM_RELEASE_DIR)
	failed=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then $(call scan_en_run,slow); else $(call scan_en_run,fast); fi; \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

scan-en-arrival-bad:
	mkdir -p $(SIM_RELEASE_DIR)
	! $(MAKE) SCAN_EN_SHARE_MAX=9.0 scan-en-arrival > $(SIM_RELEASE_DIR)/scan_en_bad.txt 2>&1
	cat $(SIM_RELEASE_DIR)/scan_en_bad.txt
	grep -q "^FAIL  u_camera[0-3]/scan_en latest arrival .* (share 0.0 to 9.0)$$" $(SIM_RELEASE_DIR)/scan_en_bad.txt

# PICTURES OF RELEASES 3.2 AND 4.1
# Each routed top
.PHONY: r32-images r41-images

r32-images: $(TOP32_DIR)/final/nrfe_top.def
	mkdir -p doc/images
	CAMERA_LEF=$(CAMERA3_VIEWS)/nrfe_camera.lef IMAGE_DEF=$(TOP32_DIR)/final/nrfe_top.def IMAGE_PNG=doc/images/nrfe_top_3.2_routed.png \
	  IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP32_DIR)/logs/image.log 2>&1

r41-images: $(TOP41_DIR)/final/nrfe_top.def
	mkdir -p doc/images
	CAMERA_LEF=$(CAMERA41_VIEWS)/nrfe_camera.lef IMAGE_DEF=$(TOP41_DIR)/final/nrfe_top.def IMAGE_PNG=doc/images/nrfe_top_4.1_routed.png \
	  IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(TOP_FLOW)/image.tcl > $(TOP41_DIR)/logs/image.log 2>&1
