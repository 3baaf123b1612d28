# POWER, CLOCK TRUNK AND SPACING CHECKS
# Both levels are those of the release that TOP_RELEASE names (see the hand-off
# views), as in make power-checks TOP_RELEASE=1.0. Each release's tables of both
# levels go to build/checks_power/RELEASE, the -bad cases to build/checks_power/cases.
POWER_CHECKS_DIR  := build/checks_power/$(TOP_RELEASE)
POWER_CASES_DIR   := build/checks_power/cases
POWER_CASES       := tests/cases
POWER_SIGNOFF_DIR ?= build/signoff

# The layout and sign-off read the flow platform's technology LEF. The kit's
# copy is read beside it, so that a difference in current limits stops the table.
POWER_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
POWER_KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_TECH_LEF     := $(POWER_PLATFORM_LEF)/sg13g2_tech.lef
POWER_KIT_TECH_LEF := $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_CELL_LEF     := $(POWER_PLATFORM_LEF)/sg13g2_stdcell.lef
power_view         = $(firstword $(wildcard $(POWER_PLATFORM_LEF)/$(1).lef) $(POWER_KIT)/sg13g2_sram/lef/$(1).lef)
POWER_SRAM_LEFS    := $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(call power_view,$(sram)))
POWER_CAMERA_LEF   ?= $(or $(RELEASE_CAMERA_LEF),build/nrfe_camera/abstract/nrfe_camera.lef)

# Levels
POWER_CAMERA_DEF   := $(RELEASE_CAMERA_DIR)/final/nrfe_camera.def
POWER_TOP_DEF      := $(RELEASE_DIR)/final/nrfe_top.def
POWER_TOP_GDS      := $(RELEASE_TOP_GDS)
POWER_CAMERA_CLOCK := $(RELEASE_CAMERA_DIR)/reports/final_clock.rpt
POWER_TOP_CLOCK    := $(RELEASE_DIR)/reports/final_clock.rpt

POWER_TARGETS := power-fast power-checks power-checks-bad check-em check-ir check-trunk check-tm2 layout-figures \
                 check-em-bad check-ir-bad check-trunk-bad check-tm2-bad layout-figures-bad
.PHONY: $(POWER_TARGETS)

power-checks: check-em check-ir check-trunk check-tm2 layout-figures
power-checks-bad: check-em-bad check-ir-bad check-trunk-bad check-tm2-bad layout-figures-bad

# Each -bad target first runs its check on a clean case, then on a planted
# fault, and passes only when the check fails for that fault.
power_expect_failure = mkdir -p $(POWER_CASES_DIR) && { $(1); } > $(POWER_CASES_DIR)/$(2).log 2>&1; \
                       status=$$?; cat $(POWER_CASES_DIR)/$(2).log; \
                       test $$status -ne 0 && grep -q "$(3)" $(POWER_CASES_DIR)/$(2).log

# SIGN-OFF POWER AND IR
# The tables read the power and IR runs of sign-off. Where no sign-off run is
# newer than the last change to a level's inputs, power and IR run alone for
# it. Supply current is highest at the highest supply, the fast corner's
# 1.32 V, so both run again there, each level in a folder of its own, and the
# top then counts each partition at the partition's fast-corner power. Each
# level's runs are named like its folder, with _fast at the fast corner, as in
# nrfe_top_eco_fast or nrfe_camera_r2_fast. POWER_SIGNOFF_DIR moves them all.
POWER_FAST  := fast_1p32V_m40C
POWER_CORES ?= 8
POWER_RUN    = signoff run signoff/$(1).toml --only power,ir$(4) -j $(POWER_CORES) --out $(POWER_SIGNOFF_DIR)/$(2) $(3)

# The top counts a partition at the power of a run that read the partition's
# GDS, so the partition's runs take LVS along.
POWER_CAMERA_CHECKS := ,lvs

POWER_CAMERA_SIGNOFF := $(POWER_SIGNOFF_DIR)/$(RELEASE_CAMERA)
POWER_TOP_SIGNOFF := $(POWER_SIGNOFF_DIR)/$(RELEASE_TOP)
POWER_REPORTS := $(foreach run,$(RELEASE_CAMERA) $(RELEASE_TOP) $(RELEASE_CAMERA)_fast $(RELEASE_TOP)_fast,$(POWER_SIGNOFF_DIR)/$(run)/report.json)

# The top's configuration finds the partition's report under build/signoff,
# so runs kept elsewhere name it.
POWER_CAMERA_REPORT = $(if $(filter-out build/signoff,$(POWER_SIGNOFF_DIR)),-D camera_report=$(POWER_CAMERA_SIGNOFF)/report.json)

# INPUTS OF THE TYPICAL RUNS
# A typical run follows a stamp of its inputs' SHA-256 sums, beside its folder,
# which is rewritten only when a sum changes. A touched but unchanged DEF thus
# runs nothing again. A rewritten stamp takes the time of its newest input, so
# that a full sign-off run made after that input still counts, or the present
# time where the content changed but no input got newer (a copy that kept
# times). The partition's GDS is read by its LVS and summed, but it is not a
# prerequisite, so that this step never streams a layout again. The sums are
# taken on every call, so make -n lists the runs even where none is due.
POWER_CAMERA_INPUTS := $(POWER_CAMERA_DEF) $(RELEASE_CAMERA_DIR)/final/nrfe_camera.gds signoff/$(RELEASE_CAMERA).toml \
                       signoff/nrfe_camera.common.toml signoff/nrfe_camera.limits.toml constraints/nrfe_camera/func.sdc
POWER_TOP_INPUTS    := $(POWER_TOP_DEF) signoff/$(RELEASE_TOP).toml \
                       signoff/nrfe_top.common.toml signoff/nrfe_top.limits.toml constraints/nrfe_top/func.sdc

power_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new || { rm -f $@.new; exit 1; }; \
              if cmp -s $@.new $@; then rm $@.new; exit 0; fi; \
              newest=$$(ls -t $(1) | head -n 1); \
              if [ ! -e $@ ] || [ $$newest -nt $@ ]; then touch -r $$newest $@.new; fi; \
              mv $@.new $@; echo "$@: inputs changed"

.PHONY: power-inputs
power-inputs: ;

$(POWER_CAMERA_SIGNOFF).sha256: $(POWER_CAMERA_DEF) power-inputs
	@$(call power_stamp,$(POWER_CAMERA_INPUTS))

$(POWER_TOP_SIGNOFF).sha256: $(POWER_TOP_DEF) power-inputs
	@$(call power_stamp,$(POWER_TOP_INPUTS))

power-fast: $(POWER_CAMERA_SIGNOFF)_fast/report.json $(POWER_TOP_SIGNOFF)_fast/report.json

$(POWER_CAMERA_SIGNOFF)/report.json: $(POWER_CAMERA_SIGNOFF).sha256
	$(call POWER_RUN,$(RELEASE_CAMERA),$(RELEASE_CAMERA),,$(POWER_CAMERA_CHECKS))

$(POWER_TOP_SIGNOFF)/report.json: $(POWER_TOP_SIGNOFF).sha256 $(POWER_CAMERA_SIGNOFF)/report.json
	$(call POWER_RUN,$(RELEASE_TOP),$(RELEASE_TOP),$(POWER_CAMERA_REPORT))

$(POWER_CAMERA_SIGNOFF)_fast/report.json: $(POWER_CAMERA_SIGNOFF)/report.json
	$(call POWER_RUN,$(RELEASE_CAMERA),$(RELEASE_CAMERA)_fast,-D power_corner=$(POWER_FAST),$(POWER_CAMERA_CHECKS))

$(POWER_TOP_SIGNOFF)_fast/report.json: $(POWER_TOP_SIGNOFF)/report.json $(POWER_CAMERA_SIGNOFF)_fast/report.json
	$(call POWER_RUN,$(RELEASE_TOP),$(RELEASE_TOP)_fast,-D power_corner=$(POWER_FAST) \
	  -D camera_report=$(POWER_CAMERA_SIGNOFF)_fast/report.json)

# ELECTROMIGRATION
# One table for each level at the typical corner and one at the fast corner.
# The partition's tables keep the level's name whatever the release calls its runs.
EM_TABLE = python3 scripts/em_table.py --tech-lef $(POWER_TECH_LEF) $(POWER_KIT_TECH_LEF)
EM_CAMERA_RUNS  = $(RELEASE_CAMERA) $(RELEASE_CAMERA)_fast
em_camera_table = $(if $(filter nrfe_camera,$(RELEASE_CAMERA)),$$run,nrfe_camera$${run#$(RELEASE_CAMERA)})

check-em:
	@mkdir -p $(POWER_CHECKS_DIR)
	@set -o pipefail; status=0; \
	for run in $(EM_CAMERA_RUNS); do \
	  $(EM_TABLE) --level nrfe_camera --def $(POWER_CAMERA_DEF) --ir $(POWER_SIGNOFF_DIR)/$$run/ir \
	    --report $(POWER_SIGNOFF_DIR)/$$run/report.json --lef $(POWER_CELL_LEF) $(POWER_SRAM_LEFS) \
	    | tee $(POWER_CHECKS_DIR)/em_$(em_camera_table).rst || status=1; \
	done; \
	for corner in "" _fast; do \
	  $(EM_TABLE) --level nrfe_top --pin-currents --def $(POWER_TOP_DEF) --ir $(POWER_TOP_SIGNOFF)$$corner/ir \
	    --report $(POWER_TOP_SIGNOFF)$$corner/report.json --lef $(POWER_CELL_LEF) $(POWER_SRAM_LEFS) $(POWER_CAMERA_LEF) \
	    | tee $(POWER_CHECKS_DIR)/em_nrfe_top$$corner.rst || status=1; \
	done; \
	exit $$status

# In the clean case, links of the rail run diagonally through two cells' pin fingers.
# In the first fault, one Metal5 segment carries 2 mA on a 2 um strap (130% of the
# allowed density). In the second, a link of the rail leaves a pin finger into bare field. In the
# third, the report gives no corner for its power.
EM_CASE = $(EM_TABLE) --level em_case --def $(POWER_CASES)/em_table/grid.def --report $(POWER_CASES)/em_table/report.json \
          --lef $(POWER_CELL_LEF) --nets VDD

check-em-bad:
	$(EM_CASE) --ir $(POWER_CASES)/em_table/good
	@$(call power_expect_failure,$(EM_CASE) --ir $(POWER_CASES)/em_table/bad,em_table,VDD Metal5)
	@$(call power_expect_failure,$(EM_CASE) --ir $(POWER_CASES)/em_table/unattributed,em_table_unattributed,1 segment lies on no drawn wire)
	@$(call power_expect_failure,$(EM_TABLE) --level em_case --def $(POWER_CASES)/em_table/grid.def \
	  --report $(POWER_CASES)/em_table/report_no_corner.json --lef $(POWER_CELL_LEF) --nets VDD \
	  --ir $(POWER_CASES)/em_table/good,em_table_no_corner,names no corner for its power)

# IR DROP
IR_TABLE = python3 scripts/ir_table.py

check-ir:
	@mkdir -p $(POWER_CHECKS_DIR)
	@set -o pipefail; \
	$(IR_TABLE) --level nrfe_camera $(POWER_CAMERA_SIGNOFF)/report.json signoff/nrfe_camera.limits.toml \
	  --level nrfe_top $(POWER_TOP_SIGNOFF)/report.json signoff/nrfe_top.limits.toml \
	  | tee $(POWER_CHECKS_DIR)/ir.rst

# The top's VDD drops 1.12% at peak power, over its 1.0% share.
check-ir-bad:
	$(IR_TABLE) --level nrfe_camera $(POWER_CASES)/ir_table/camera_report.json signoff/nrfe_camera.limits.toml \
	  --level nrfe_top $(POWER_CASES)/ir_table/top_report.json signoff/nrfe_top.limits.toml
	@$(call power_expect_failure,$(IR_TABLE) \
	  --level nrfe_camera $(POWER_CASES)/ir_table/camera_report.json signoff/nrfe_camera.limits.toml \
	  --level nrfe_top $(POWER_CASES)/ir_table/top_report_bad.json signoff/nrfe_top.limits.toml,ir_table,nrfe_top VDD)

# CLOCK TRUNK
CLOCK_TRUNK = python3 scripts/clock_trunk.py --clock-port pix_clk

check-trunk:
	@mkdir -p $(POWER_CHECKS_DIR)
	@set -o pipefail; status=0; \
	$(CLOCK_TRUNK) --def $(POWER_CAMERA_DEF) --lef $(POWER_TECH_LEF) $(POWER_CELL_LEF) $(POWER_SRAM_LEFS) \
	  | tee $(POWER_CHECKS_DIR)/trunk_nrfe_camera.rst || status=1; \
	$(CLOCK_TRUNK) --def $(POWER_TOP_DEF) --partition nrfe_camera \
	  --lef $(POWER_TECH_LEF) $(POWER_CELL_LEF) $(POWER_SRAM_LEFS) $(POWER_CAMERA_LEF) \
	  | tee $(POWER_CHECKS_DIR)/trunk_nrfe_top.rst || status=1; \
	exit $$status

# The branch to the partition lost its non-default rule and is routed at minimum width.
check-trunk-bad:
	$(CLOCK_TRUNK) --def $(POWER_CASES)/clock_trunk/good.def --partition nrfe_camera --lef $(POWER_TECH_LEF) $(POWER_CELL_LEF)
	@$(call power_expect_failure,$(CLOCK_TRUNK) --def $(POWER_CASES)/clock_trunk/bad.def --partition nrfe_camera \
	  --lef $(POWER_TECH_LEF) $(POWER_CELL_LEF),clock_trunk,of 5 wire pieces under twice)

# TOPMETAL2 SPACING
# The partition has no TopMetal2 of its own; the top's GDS holds the partitions too.
TM2_SPACING = python3 scripts/tm2_spacing.py --lef $(POWER_TECH_LEF)

check-tm2:
	@mkdir -p $(POWER_CHECKS_DIR)
	@set -o pipefail; status=0; \
	$(TM2_SPACING) --allow-none --def $(POWER_CAMERA_DEF) | tee $(POWER_CHECKS_DIR)/tm2_nrfe_camera.txt || status=1; \
	$(TM2_SPACING) --pairs 5 --def $(POWER_TOP_DEF) --gds $(POWER_TOP_GDS) | tee $(POWER_CHECKS_DIR)/tm2_nrfe_top.txt || status=1; \
	exit $$status

# The VSS bus moved 1 um toward the VDD bus, 4 um apart along the whole edge strip.
check-tm2-bad:
	$(TM2_SPACING) --def $(POWER_CASES)/tm2_spacing/good.def
	@$(call power_expect_failure,$(TM2_SPACING) --def $(POWER_CASES)/tm2_spacing/bad.def,tm2_spacing,FAIL  3.480 um apart)

# LAYOUT FIGURES
LAYOUT_FIGURES = python3 scripts/layout_figures.py --corners slow fast \
                 --lef $(POWER_TECH_LEF) $(POWER_CELL_LEF) $(POWER_SRAM_LEFS)

# EARLY PORT REGISTERS
# The west and east port registers are measured on the final database with
# the sign-off parasitics of each corner, at four threads.
EARLY_PATTERNS    := g_camera_pipe*.u_camera_pipe.port_* u_stitcher_*.view_*
EARLY_DB          := $(RELEASE_DIR)/final.odb
EARLY_SPEF_slow   := $(POWER_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
EARLY_SPEF_fast   := $(POWER_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
EARLY_CAMERA_VIEWS = $(or $(RELEASE_CAMERA_VIEWS),build/nrfe_camera/views)
EARLY_ENV          = EARLY_PATTERNS='$(EARLY_PATTERNS)' EARLY_DB=$(EARLY_DB) EARLY_SDC=$(or $(TOP_SDC),constraints/nrfe_top/func.sdc) \
                     EARLY_CAMERA_VIEWS=$(EARLY_CAMERA_VIEWS) EARLY_CAMERA_LEF=$(or $(RELEASE_CAMERA_LEF),$(EARLY_CAMERA_VIEWS)/nrfe_camera.lef)
EARLY_PORTS        = python3 scripts/early_ports.py --corners slow fast --limit 0.300

layout-figures: PNR_THREADS = 4

layout-figures:
	@mkdir -p $(POWER_CHECKS_DIR)
	@set -o pipefail; status=0; \
	$(LAYOUT_FIGURES) $(POWER_CAMERA_LEF) --level nrfe_camera $(POWER_CAMERA_DEF) $(POWER_CAMERA_CLOCK) \
	  --level nrfe_top $(POWER_TOP_DEF) $(POWER_TOP_CLOCK) | tee $(POWER_CHECKS_DIR)/layout_figures.rst || status=1; \
	for corner in slow fast; do \
	  spef=$(EARLY_SPEF_slow); test $$corner = fast && spef=$(EARLY_SPEF_fast); \
	  table=$(POWER_CHECKS_DIR)/early_ports_$$corner.txt; rm -f $$table; \
	  $(EARLY_ENV) EARLY_CORNER=$$corner EARLY_SPEF=$$spef EARLY_TABLE=$$table \
	    $(PNR) -log $(POWER_CHECKS_DIR)/early_ports_$$corner.log scripts/early_ports.tcl > /dev/null \
	    || { echo "FAIL  early port arrivals at the $$corner corner, see $(POWER_CHECKS_DIR)/early_ports_$$corner.log"; status=1; }; \
	done; \
	$(EARLY_PORTS) $(POWER_CHECKS_DIR)/early_ports_slow.txt $(POWER_CHECKS_DIR)/early_ports_fast.txt \
	  | tee $(POWER_CHECKS_DIR)/early_ports.rst || status=1; \
	exit $$status

# The clock report stops after the slow corner. One register of the early
# group arrives 0.4 ns after the others at the slow corner.
layout-figures-bad:
	$(LAYOUT_FIGURES) --level figures_case $(POWER_CASES)/layout_figures/level.def $(POWER_CASES)/layout_figures/clock.rpt
	@$(call power_expect_failure,$(LAYOUT_FIGURES) --level figures_case $(POWER_CASES)/layout_figures/level.def \
	  $(POWER_CASES)/layout_figures/clock_one_corner.rpt,layout_figures,holds 1 corners)
	$(EARLY_PORTS) $(POWER_CASES)/layout_figures/early_arrivals.txt
	@$(call power_expect_failure,$(EARLY_PORTS) $(POWER_CASES)/layout_figures/early_arrivals_bad.txt,early_ports,view_valid.* arrives +0.359 ns)

# SIGN-OFF TABLES
# Current density at both corners, IR drop, clock trunk and TopMetal2 spacing
# of both levels, from the sign-off runs of the final layouts, for the
# hand-off of the release. SIGNOFF_RUN names the run in the page.
SIGNOFF_RUN    ?= unrecorded
HANDOFF_TABLES := $(HANDOFF_DIR)/signoff_tables.rst

signoff-tables: $(HANDOFF_TABLES)

$(HANDOFF_TABLES): $(POWER_REPORTS) $(POWER_CAMERA_DEF) $(POWER_TOP_DEF) $(POWER_TOP_GDS) scripts/signoff_tables.py
	-$(MAKE) -k check-em check-ir check-trunk check-tm2
	python3 scripts/signoff_tables.py --checks $(POWER_CHECKS_DIR) --run $(SIGNOFF_RUN) --release $(TOP_RELEASE) \
	  --out $@ || { rm -f $@; exit 1; }
