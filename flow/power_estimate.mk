# POWER ESTIMATE BEFORE ROUTING
# The power of one partition's stage database on the sustained workload, for
# trials that are not yet routed. One partition instance (u_camera0) of
# release 2.1's top runs as the stage's netlist, the others as RTL, and that
# instance is dumped over the power window. The estimate reads the dump at the
# typical corner with placement parasitics. Sign-off's power check stays the
# measure of a routed layout. For example
# make power-estimate POWER_ESTIMATE_DB=build/nrfe_camera_r2/final.odb
POWER_ESTIMATE_DB  ?= build/nrfe_camera_r3/cts.odb
POWER_ESTIMATE_OUT ?= build/power_estimate/$(notdir $(patsubst %/,%,$(dir $(POWER_ESTIMATE_DB))))_$(notdir $(basename $(POWER_ESTIMATE_DB)))
POWER_ESTIMATE_SDC ?= constraints/nrfe_camera/func.sdc

# The sustained run's power window of 512 cycles, as the bench reports it in
# its FIGURE lines under this simulator, and the share of pins in percent
# that may lack simulated activity. The bench draws the APB clock's phase at
# random, so another simulator places the window elsewhere (sign-off's run
# at 909504 ns).
POWER_ESTIMATE_FROM_NS ?= 909537
POWER_ESTIMATE_TO_NS   ?= 912840
POWER_ESTIMATE_SCOPE   := nrfe_tb/dut/u_camera0
POWER_ESTIMATE_LIMIT   ?= 1

# Sources: release 2.1's top with u_camera0 bound to the renamed netlist
POWER_ESTIMATE_SIM    = $(POWER_ESTIMATE_OUT)/simulation
POWER_ESTIMATE_RTL    = $(filter-out %/nrfe_top.sv,$(call design_files,eco/2.1/design.json))
POWER_ESTIMATE_BENCH  = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
                          print(" ".join(bench["files"] + ["+incdir+" + path for path in bench["inc"]]))' eco/2.1/design.json)
POWER_ESTIMATE_WINDOW = tests/power_estimate/power_window.sv
POWER_ESTIMATE_RUN    = $(patsubst TOP,nrfe_tb --top power_window,$(patsubst FILELIST,$(POWER_ESTIMATE_SIM)/files.f,$(SIM_NETLIST)))

.PHONY: power-estimate power-estimate-bad

power-estimate: $(POWER_ESTIMATE_OUT)/summary.txt

# NETLIST
$(POWER_ESTIMATE_SIM)/nrfe_camera_netlist.v: $(POWER_ESTIMATE_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $(@D)/stage.v > $(@D)/write_netlist.tcl
	$(PNR) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null
	test "$$(grep -c '^module ' $(@D)/stage.v)" = 1
	sed 's/^module nrfe_camera (/module nrfe_camera_netlist (/' $(@D)/stage.v > $@
	grep -q '^module nrfe_camera_netlist (' $@ || { rm -f $@; exit 1; }

# The locked top is copied with its first partition instance bound to the netlist.
$(POWER_ESTIMATE_SIM)/nrfe_top.sv: $(R21_SRC)/patched
	mkdir -p $(@D)
	sed 's/^\(\s*\)nrfe_camera u_camera0 (/\1nrfe_camera_netlist u_camera0 (/' $(R21_SRC)/rtl/nrfe_top.sv > $@
	test "$$(grep -c 'nrfe_camera_netlist u_camera0 (' $@)" = 1 || { rm -f $@; exit 1; }

# SIMULATION
# The bench runs to its end, so its verdict and its window are both checked.
$(POWER_ESTIMATE_SIM)/activity.vcd: $(POWER_ESTIMATE_SIM)/nrfe_camera_netlist.v $(POWER_ESTIMATE_SIM)/nrfe_top.sv \
                                    $(POWER_ESTIMATE_WINDOW)
	rm -f $@
	printf '%s\n' $(SIM_CHECK_MODELS) $(POWER_ESTIMATE_SIM)/nrfe_camera_netlist.v $(POWER_ESTIMATE_RTL) \
	  $(POWER_ESTIMATE_SIM)/nrfe_top.sv $(POWER_ESTIMATE_BENCH) $(POWER_ESTIMATE_WINDOW) > $(POWER_ESTIMATE_SIM)/files.f
	start=$$(date +%s); \
	$(POWER_ESTIMATE_RUN) +test=sustained +power_from_ns=$(POWER_ESTIMATE_FROM_NS) +power_to_ns=$(POWER_ESTIMATE_TO_NS) \
	  +power_vcd=$(POWER_ESTIMATE_SIM)/window.vcd > $(POWER_ESTIMATE_SIM)/simulation.log 2>&1; \
	status=$$?; echo "power estimate: simulation took $$(( $$(date +%s) - start )) s" | tee $(POWER_ESTIMATE_SIM)/time.txt; \
	test $$status = 0 || { tail -20 $(POWER_ESTIMATE_SIM)/simulation.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_ESTIMATE_SIM)/simulation.log || { echo "FAIL  the bench did not pass"; exit 1; }
	grep -q '^POWER WINDOW closed' $(POWER_ESTIMATE_SIM)/simulation.log
	grep -qx 'FIGURE power_from_ns $(POWER_ESTIMATE_FROM_NS)' $(POWER_ESTIMATE_SIM)/simulation.log \
	  && grep -qx 'FIGURE power_to_ns $(POWER_ESTIMATE_TO_NS)' $(POWER_ESTIMATE_SIM)/simulation.log \
	  || { echo "FAIL  the bench's power window differs:"; grep '^FIGURE power_' $(POWER_ESTIMATE_SIM)/simulation.log; exit 1; }
	mv $(POWER_ESTIMATE_SIM)/window.vcd $@

# ESTIMATE
POWER_ESTIMATE_ENV = STAGE_DB=$(1) ACTIVITY=$(2) OUT_DIR=$(3) SDC=$(POWER_ESTIMATE_SDC) \
                     ACTIVITY_SCOPE=$(POWER_ESTIMATE_SCOPE) WINDOW_FROM_NS=$(4) WINDOW_TO_NS=$(5) \
                     MAX_WITHOUT_ACTIVITY_PCT=$(POWER_ESTIMATE_LIMIT)

$(POWER_ESTIMATE_OUT)/summary.txt: $(POWER_ESTIMATE_DB) $(POWER_ESTIMATE_SIM)/activity.vcd flow/power/estimate.tcl \
                                   $(POWER_ESTIMATE_SDC)
	rm -f $@ $(@D)/instances.tsv
	start=$$(date +%s); \
	$(call POWER_ESTIMATE_ENV,$<,$(POWER_ESTIMATE_SIM)/activity.vcd,$(@D),$(POWER_ESTIMATE_FROM_NS),$(POWER_ESTIMATE_TO_NS)) \
	  $(PNR) -log $(@D)/power.log flow/power/estimate.tcl > /dev/null; \
	status=$$?; echo "power estimate: power run took $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt; \
	grep -E '^(FAIL|Error)' $(@D)/power.log; test $$status = 0 && test -s $@ || { rm -f $@; exit 1; }
	cat $@

# The dump holds the ports of u_camera0 alone, so that the pins of its cells
# get no activity. A dump without the scope at all stops in the reader.
POWER_ESTIMATE_CASES   := build/power_estimate/cases
POWER_ESTIMATE_CASE_DB ?= build/nrfe_camera_r2/cts.odb

power-estimate-bad: | $(POWER_ESTIMATE_CASE_DB)
	mkdir -p $(POWER_ESTIMATE_CASES)/ports_only
	{ $(call POWER_ESTIMATE_ENV,$(POWER_ESTIMATE_CASE_DB),tests/cases/power_estimate/ports_only.vcd,$(POWER_ESTIMATE_CASES)/ports_only,0,64.5) \
	  $(PNR) -log $(POWER_ESTIMATE_CASES)/ports_only/power.log flow/power/estimate.tcl > /dev/null; }; \
	status=$$?; grep -E '^(FAIL|Error)' $(POWER_ESTIMATE_CASES)/ports_only/power.log; \
	test $$status -ne 0 && grep -q 'have no simulated activity' $(POWER_ESTIMATE_CASES)/ports_only/power.log
