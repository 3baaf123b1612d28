# POWER BREAKDOWN
# The breakdown reads the instance table, activity and report of a sign-off
# power run under build/signoff, with the DEF of the same database. A placed
# database is broken down the same way, as in
#   make power-breakdown POWER_BREAKDOWN_LEVEL=NAME POWER_BREAKDOWN_DEF=build/nrfe_camera_r2/placed.def
POWER_BREAKDOWN_LEVEL   ?= nrfe_camera_r2
POWER_BREAKDOWN_DEF     ?= build/nrfe_camera_r2/final/nrfe_camera.def
POWER_BREAKDOWN_SIGNOFF ?= build/signoff/$(POWER_BREAKDOWN_LEVEL)
POWER_BREAKDOWN_LIB     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_BREAKDOWN_OUT     := build/checks_power/breakdown_$(POWER_BREAKDOWN_LEVEL).rst
POWER_BREAKDOWN_CASE    := tests/cases/power_breakdown
POWER_BREAKDOWN          = python3 scripts/power_breakdown.py --lib $(POWER_BREAKDOWN_LIB)

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(dir $(POWER_BREAKDOWN_OUT))
	$(POWER_BREAKDOWN) --run $(POWER_BREAKDOWN_LEVEL) --def $(POWER_BREAKDOWN_DEF) \
	  --instances $(POWER_BREAKDOWN_SIGNOFF)/power/instances.tsv \
	  --activity $(POWER_BREAKDOWN_SIGNOFF)/activity/activity.tcl \
	  --report $(POWER_BREAKDOWN_SIGNOFF)/report.json > $(POWER_BREAKDOWN_OUT).part \
	  || { rm -f $(POWER_BREAKDOWN_OUT).part; exit 1; }
	mv $(POWER_BREAKDOWN_OUT).part $(POWER_BREAKDOWN_OUT)
	@cat $(POWER_BREAKDOWN_OUT)

# The small case passes as given. It must then fail on a table that lacks one
# row against the report total, and on a row that does not parse.
POWER_BREAKDOWN_RUN = $(POWER_BREAKDOWN) --run case --def $(POWER_BREAKDOWN_CASE)/partition.def \
                      --activity $(POWER_BREAKDOWN_CASE)/activity.tcl --report $(POWER_BREAKDOWN_CASE)/report.json
POWER_BREAKDOWN_LOG = build/checks_power/cases/power_breakdown

power-breakdown-bad:
	@mkdir -p $(POWER_BREAKDOWN_LOG)
	$(POWER_BREAKDOWN_RUN) --instances $(POWER_BREAKDOWN_CASE)/instances.tsv > $(POWER_BREAKDOWN_LOG)/good.rst
	! $(POWER_BREAKDOWN_RUN) --instances $(POWER_BREAKDOWN_CASE)/instances_missing_row.tsv \
	  > /dev/null 2> $(POWER_BREAKDOWN_LOG)/missing_row.log
	grep -q "differs from the report's power_mw" $(POWER_BREAKDOWN_LOG)/missing_row.log
	! $(POWER_BREAKDOWN_RUN) --instances $(POWER_BREAKDOWN_CASE)/instances_bad_row.tsv \
	  > /dev/null 2> $(POWER_BREAKDOWN_LOG)/bad_row.log
	grep -q "line 8 cannot be read" $(POWER_BREAKDOWN_LOG)/bad_row.log
	@echo "power breakdown: both bad tables were refused"
