# SIMULATION AND TIMING CHECKS
# Scan shift, four-state reset and flat timing on the routed netlists. Each
# -bad target runs its check on a planted fault in tests/cases and passes only
# when the check fails for that fault. The checks run on the levels of the
# release that TOP_RELEASE names (see the hand-off views), for example
# make check-scan-top TOP_RELEASE=1.0, and the top's write into
# build/checks_sim/RELEASE. Releases 1.0 and 1.1 share one partition, whose
# checks write into build/checks_sim, and those of later partitions go to
# build/checks_sim/RELEASE.

SIM_CHECKS_DIR    := build/checks_sim
SIM_CHECK_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CHECK_SRAMS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SIM_CHECK_CAMERA  := $(RELEASE_CAMERA_DIR)/final/nrfe_camera.v
SIM_CHECK_TOP      = $(RELEASE_DIR)/final/nrfe_top.v
SIM_RELEASE_DIR    = $(SIM_CHECKS_DIR)/$(TOP_RELEASE)
SIM_CAMERA_DIR     = $(if $(filter nrfe_camera,$(RELEASE_CAMERA)),$(SIM_CHECKS_DIR),$(SIM_RELEASE_DIR))
SIM_CHECK_CASES   := tests/cases

# Cell functions for tracing, and the kit's cell models for simulation
SIM_CHECK_LIBERTY := $(SIM_CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach sram,$(SIM_CHECK_SRAMS),$(SIM_CHECK_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SIM_CHECK_MODELS  := $(SIM_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(SIM_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(SIM_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(foreach sram,$(SIM_CHECK_SRAMS),$(SIM_CHECK_KIT)/sg13g2_sram/verilog/$(sram).v)

# Checks keep to four threads.
SIM_CHECK_TARGETS := check-scan-camera check-scan-top check-xreset-top check-flat-timing check-flat-timing-camera \
                     check-scan-camera-bad check-scan-top-bad check-scan-top-spares-bad check-xreset-top-bad \
                     check-flat-timing-bad
$(SIM_CHECK_TARGETS): SIM_THREADS = 4
$(SIM_CHECK_TARGETS): PNR_THREADS = 4

.PHONY: $(SIM_CHECK_TARGETS)

# Runs a check that must fail, and looks for the planted fault in its output
sim_expect_failure = mkdir -p $(2) && { $(1); } > $(2)/check.log 2>&1; status=$$?; cat $(2)/check.log; \
                     test $$status -ne 0 && grep -q "$(3)" $(2)/check.log

# SCAN SHIFT
# The script knows spare flops by name (spare_*). An unused one, with its
# clock tied, must be off every chain, and one that a fix has clocked must be
# on a chain of its own clock.
SCAN_RUN = python3 scripts/scan_shift/scan_shift.py --simulator "$(SIM_NETLIST)" \
           $(foreach file,$(SIM_CHECK_LIBERTY),--liberty $(file)) $(foreach file,$(SIM_CHECK_MODELS),--model $(file))

# Chains are listed in the log of the stage that stitches them. The ECO of
# release 1.1 lists those of its database in its own log, releases 2.0 and
# 3.0 place in base/, and the ECO of release 2.1 writes a chain report.
# Release 3.0's top keeps 2.1's chains, whose partition segments are checked
# against the new partition's own report.
SCAN_CAMERA_REPORT_1.0 := build/nrfe_camera/logs/place.log
SCAN_CAMERA_REPORT_1.1 := build/nrfe_camera/logs/place.log
SCAN_CAMERA_REPORT_2.0 := build/nrfe_camera_r2/base/logs/place.log
SCAN_CAMERA_REPORT_2.1 := build/nrfe_camera_r2/base/logs/place.log
SCAN_CAMERA_REPORT_3.0 := build/nrfe_camera_r3/base/logs/place.log
SCAN_CAMERA_REPORT_3.1 := build/nrfe_camera_r3/base/logs/place.log
SCAN_CAMERA_REPORT_4.0 := build/nrfe_camera_r4/base/logs/place.log
SCAN_CAMERA_REPORT_3.2 := build/nrfe_camera_r3/base/logs/place.log
SCAN_CAMERA_REPORT_4.1 := build/nrfe_camera_r4/base/logs/place.log
SCAN_TOP_REPORT_1.0    := build/nrfe_top/logs/place.log
SCAN_TOP_REPORT_1.1    := build/nrfe_top_eco/logs/eco.log
SCAN_TOP_REPORT_2.0    := build/nrfe_top_r2/base/logs/place.log
SCAN_TOP_REPORT_2.1    := build/nrfe_top_r21/reports/scan_chains.rpt
SCAN_TOP_REPORT_3.0    := build/nrfe_top_r21/reports/scan_chains.rpt
SCAN_TOP_REPORT_3.1    := build/nrfe_top_r31/reports/scan_chains.rpt
SCAN_TOP_REPORT_4.0    := build/nrfe_top_r4/base/logs/place.log
SCAN_TOP_REPORT_3.2    := build/nrfe_top_r32/base/logs/place.log
SCAN_TOP_REPORT_4.1    := build/nrfe_top_r41/base/logs/place.log
SCAN_CAMERA_REPORT     := $(SCAN_CAMERA_REPORT_$(TOP_RELEASE))

check-scan-camera:
	$(SCAN_RUN) --top nrfe_camera --netlist $(SIM_CHECK_CAMERA) --report $(SCAN_CAMERA_REPORT) \
	  --reset-low pix_rst_n --set test_mode=1 --chains 2 --work $(SIM_CAMERA_DIR)/scan_camera

check-scan-top:
	$(SCAN_RUN) --top nrfe_top --netlist $(SIM_CHECK_TOP) --netlist $(SIM_CHECK_CAMERA) \
	  --report $(SCAN_TOP_REPORT_$(TOP_RELEASE)) --block-report nrfe_camera=$(SCAN_CAMERA_REPORT) \
	  --reset-low pix_rst_n --reset-low presetn --set test_mode=1 --chains 9 --work $(SIM_RELEASE_DIR)/scan_top

# A scanned flop drives the reset of the second chain, so shifting clears it.
check-scan-camera-bad:
	$(call sim_expect_failure,$(SCAN_RUN) --top scan_block --netlist $(SIM_CHECK_CASES)/scan_shift/reset_in_chain.v \
	  --report $(SIM_CHECK_CASES)/scan_shift/reset_in_chain.log --reset-low pix_rst_n --set test_mode=1 \
	  --work $(SIM_CHECKS_DIR)/scan_camera_bad,$(SIM_CHECKS_DIR)/scan_camera_bad,SCAN error chain 1 load)

# The block registers scan_en, so its flops still shift on the capture edge.
check-scan-top-bad:
	$(call sim_expect_failure,$(SCAN_RUN) --top scan_top --netlist $(SIM_CHECK_CASES)/scan_shift/registered_enable_top.v \
	  --netlist $(SIM_CHECK_CASES)/scan_shift/registered_enable_block.v \
	  --report $(SIM_CHECK_CASES)/scan_shift/registered_enable_top.log \
	  --block-report scan_block=$(SIM_CHECK_CASES)/scan_shift/registered_enable_block.log \
	  --reset-low pix_rst_n --set test_mode=1 --work $(SIM_CHECKS_DIR)/scan_top_bad,$(SIM_CHECKS_DIR)/scan_top_bad,unloads)

# An unused spare flop, its clock tied low, is stitched between two scan flops.
check-scan-top-spares-bad:
	$(call sim_expect_failure,$(SCAN_RUN) --top spare_block --netlist $(SIM_CHECK_CASES)/scan_shift/spare_on_chain.v \
	  --report $(SIM_CHECK_CASES)/scan_shift/spare_on_chain.log --reset-low pix_rst_n --set test_mode=1 \
	  --work $(SIM_CHECKS_DIR)/scan_spares_bad,$(SIM_CHECKS_DIR)/scan_spares_bad,1 unused spare flops are on a chain)

# FOUR-STATE RESET
# Release 1.0 is checked once it is routed; until then the partition stands in.
# Later releases fail while their top's netlist is missing.
XRESET_RUN = python3 scripts/reset_xcheck.py --simulator "$(SIM_NETLIST)" $(foreach file,$(SIM_CHECK_MODELS),--model $(file)) \
             --set test_mode=0 --set scan_en=0

check-xreset-top:
	if [ -f $(SIM_CHECK_TOP) ]; then \
	  $(XRESET_RUN) --top nrfe_top --netlist $(SIM_CHECK_TOP) --netlist $(SIM_CHECK_CAMERA) \
	    --clock pix_clk=6.45 --clock pclk=20 --reset-low pix_rst_n --reset-low presetn \
	    --control 'view_*_valid' --control 'view_*_line_start' --control pready --control pslverr \
	    --line cam0_ --line cam1_ --line cam2_ --line cam3_ --apb-read 0x0 --apb-read 0x2000 \
	    --work $(SIM_RELEASE_DIR)/xreset_top; \
	elif [ $(TOP_RELEASE) != 1.0 ]; then \
	  echo "FAIL  xreset: $(SIM_CHECK_TOP) is not built"; exit 1; \
	else \
	  echo "xreset: $(SIM_CHECK_TOP) is not built, so the partition stands in"; \
	  $(XRESET_RUN) --top nrfe_camera --netlist $(SIM_CHECK_CAMERA) \
	    --clock pix_clk=6.45 --reset-low pix_rst_n \
	    --control out_valid --control out_line_start --control cfg_ready --control cfg_error \
	    --line cam_ --cfg-read 0x0 --work $(SIM_CHECKS_DIR)/xreset_camera; \
	fi

# The valid output comes from a register that the reset does not clear.
check-xreset-top-bad:
	$(call sim_expect_failure,$(XRESET_RUN) --top xreset_block --netlist $(SIM_CHECK_CASES)/reset_xcheck/unreset_valid.v \
	  --clock pix_clk=6.45 --reset-low pix_rst_n --control out_valid --control out_line_start \
	  --work $(SIM_CHECKS_DIR)/xreset_bad,$(SIM_CHECKS_DIR)/xreset_bad,FAIL unknown after reset on out_valid)

# FLAT TIMING
# Every mode at the slow and fast corners, on the top with each partition
# linked by instance and each level's SPEF from its sign-off run. Corners keep
# sign-off's names, which its SPEF files carry, and its libraries: the flow
# platform's where it has them, the kit's otherwise.
FLAT_SLOW = slow_1p08V_125C
FLAT_FAST = fast_1p32V_m40C
FLAT_PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
flat_library = $(firstword $(wildcard $(FLAT_PLATFORM_LIB)/$(1)) $(SIM_CHECK_KIT)/$(2)/lib/$(1))
FLAT_CORNERS = --liberty $(FLAT_SLOW)=$(call flat_library,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
               $(foreach sram,$(SIM_CHECK_SRAMS),--liberty $(FLAT_SLOW)=$(call flat_library,$(sram)_slow_1p08V_125C.lib,sg13g2_sram)) \
               --liberty $(FLAT_FAST)=$(call flat_library,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
               $(foreach sram,$(SIM_CHECK_SRAMS),--liberty $(FLAT_FAST)=$(call flat_library,$(sram)_fast_1p32V_m55C.lib,sg13g2_sram))
FLAT_RUN = python3 scripts/flat_timing.py --pnr "$(PNR)" $(FLAT_CORNERS)
FLAT_MODES = func shift capture
FLAT_TOP_SIGNOFF ?= build/signoff/$(RELEASE_TOP)
FLAT_CAMERA_SIGNOFF ?= build/signoff/$(RELEASE_CAMERA)

check-flat-timing:
	$(FLAT_RUN) --top nrfe_top --netlist $(SIM_CHECK_TOP) --spef-dir $(FLAT_TOP_SIGNOFF)/parasitics \
	  --block nrfe_camera=$(SIM_CHECK_CAMERA) --block-spef-dir nrfe_camera=$(FLAT_CAMERA_SIGNOFF)/parasitics \
	  $(foreach mode,$(FLAT_MODES),--sdc $(mode)=constraints/nrfe_top/$(mode).sdc) --work $(SIM_RELEASE_DIR)/flat_top

# The partition alone, by the same script
check-flat-timing-camera:
	$(FLAT_RUN) --top nrfe_camera --netlist $(SIM_CHECK_CAMERA) --spef-dir $(FLAT_CAMERA_SIGNOFF)/parasitics \
	  $(foreach mode,$(FLAT_MODES),--sdc $(mode)=constraints/nrfe_camera/$(mode).sdc) --work $(SIM_CAMERA_DIR)/flat_camera

# The block clocks its capture register behind three delay cells, so the top's
# direct path into both copies misses hold.
check-flat-timing-bad:
	$(call sim_expect_failure,$(FLAT_RUN) --top flat_top --netlist $(SIM_CHECK_CASES)/flat_timing/flat_top.v \
	  --spef-dir $(SIM_CHECK_CASES)/flat_timing/top --block flat_block=$(SIM_CHECK_CASES)/flat_timing/flat_block.v \
	  --block-spef-dir flat_block=$(SIM_CHECK_CASES)/flat_timing/block --sdc func=$(SIM_CHECK_CASES)/flat_timing/func.sdc \
	  --work $(SIM_CHECKS_DIR)/flat_bad,$(SIM_CHECKS_DIR)/flat_bad,FAIL hold)
