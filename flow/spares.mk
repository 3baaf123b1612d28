# SPARE CELLS
# The spare stage of release 2.0 places clusters of spare cells after
# placement at both levels. Their own check reads each level's final DEF.
# Release 3.0 lays out the partition again with its spares, and the partition
# checks then read it. Every other release reads release 2.0's levels.
SPARE_CAMERA_DIR_3.0  := build/nrfe_camera_r3
SPARE_CAMERA_DIR_3.1  := build/nrfe_camera_r3
SPARE_CAMERA_DIR_4.0  := build/nrfe_camera_r4
SPARE_CAMERA_DIR_3.2  := build/nrfe_camera_r3
SPARE_CAMERA_DIR_4.1  := build/nrfe_camera_r41
SPARE_CAMERA_DEF      ?= $(or $(SPARE_CAMERA_DIR_$(TOP_RELEASE)),build/nrfe_camera_r2)/final/nrfe_camera.def
SPARE_TOP_DEF_3.2     := build/nrfe_top_r32/final/nrfe_top.def
SPARE_TOP_DEF_4.1     := build/nrfe_top_r41/final/nrfe_top.def
SPARE_CAMERA_LEF_3.2  := build/nrfe_camera_r3/views/nrfe_camera.lef
SPARE_CAMERA_LEF_4.1  := build/nrfe_camera_r41/views/nrfe_camera.lef
SPARE_TOP_DEF         ?= $(or $(SPARE_TOP_DEF_$(TOP_RELEASE)),build/nrfe_top_r2/final/nrfe_top.def)
SPARE_CAMERA_LEF      ?= $(or $(SPARE_CAMERA_LEF_$(TOP_RELEASE)),build/nrfe_camera_r2/views/nrfe_camera.lef)
SPARE_CONES           ?= $(ECO_DIR)/cones.tcl
SPARE_CAMERA_SETTINGS ?= flow/nrfe_camera/spares.tcl
SPARE_TOP_SETTINGS    ?= flow/nrfe_top/spares.tcl
SPARE_DIR             := build/spares
SPARE_PYTHON           = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3
SPARE_CHECK            = $(SPARE_PYTHON) scripts/check_spares.py

.PHONY: spare-distance spare-check-camera spare-check-top spare-check-camera-bad spare-check-top-bad spare-check-top-used

# PLANNED DISTANCE
# Derived from release 1.1's deepest new cone at the slow corner, for the
# cluster of each level. The top's settings give the clock tree and margin.
SPARE_DISTANCE = python3 scripts/spare_distance.py --liberty $(CELL_LIB_SLOW) --rc $(WIRE_RC) \
  --sdc constraints/nrfe_top/func.sdc --settings flow/nrfe_top/settings.tcl --cones $(SPARE_CONES)

spare-distance: $(SPARE_CONES)
	mkdir -p $(SPARE_DIR)
	status=0; \
	{ echo "TOP"; $(SPARE_DISTANCE) --spares $(SPARE_TOP_SETTINGS) || status=1; \
	  echo; echo "PARTITION"; $(SPARE_DISTANCE) --spares $(SPARE_CAMERA_SETTINGS) || status=1; } > $(SPARE_DIR)/distance.txt; \
	cat $(SPARE_DIR)/distance.txt; exit $$status

# CHECKS
spare-check-camera: $(SPARE_CAMERA_DEF)
	$(SPARE_CHECK) --def $< --lef $(GDS_LEFS) --settings $(SPARE_CAMERA_SETTINGS)

spare-check-top: $(SPARE_TOP_DEF) $(SPARE_CAMERA_LEF)
	$(SPARE_CHECK) --def $< --lef $(GDS_LEFS) $(SPARE_CAMERA_LEF) --settings $(SPARE_TOP_SETTINGS)

# BAD INPUTS
# Each good DEF is spoiled three times, with a spare gate removed, with a
# cluster moved away from its registers, and with a spare gate's input cut
# from its tie and left open, and the check must fail on that fault. Exit
# status 2 means that the check could not run.
# level, DEF, LEF files, settings
spare_check_bad = mkdir -p $(SPARE_DIR) && \
  for fault in removed moved floating; do \
    $(SPARE_PYTHON) scripts/spare_bad_def.py --def $(2) --lef $(3) --settings $(4) --fault $$fault \
      --out $(SPARE_DIR)/$(1)_$$fault.def || exit 1; \
    $(SPARE_CHECK) --def $(SPARE_DIR)/$(1)_$$fault.def --lef $(3) --settings $(4) > $(SPARE_DIR)/$(1)_$$fault.log; \
    status=$$?; grep FAIL $(SPARE_DIR)/$(1)_$$fault.log; \
    case $$fault in \
      removed) expected='FAIL  cluster [0-9]* holds the planned mix' ;; \
      moved) expected='FAIL  every register within' ;; \
      floating) expected='FAIL  used spare spare_c[0-9]*_[a-z0-9_]*: input [A-Z0-9_]* is on no net' ;; \
    esac; \
    if [ $$status -ne 1 ] || ! grep -q "$$expected" $(SPARE_DIR)/$(1)_$$fault.log; then \
      echo "spare check of the $(1) with the $$fault fault: expected a failure on it, got exit status $$status"; exit 1; \
    fi; \
    echo "spare check of the $(1) with the $$fault fault failed as expected"; \
  done

spare-check-camera-bad: $(SPARE_CAMERA_DEF)
	$(call spare_check_bad,camera,$<,$(GDS_LEFS),$(SPARE_CAMERA_SETTINGS))

spare-check-top-bad: $(SPARE_TOP_DEF) $(SPARE_CAMERA_LEF)
	$(call spare_check_bad,top,$<,$(GDS_LEFS) $(SPARE_CAMERA_LEF),$(SPARE_TOP_SETTINGS))

# USED SPARE
# A logic inverter of the top replaced by a spare inverter, and retired onto
# the tie that the spare leaves, is a sound fix and must pass.
spare-check-top-used: $(SPARE_TOP_DEF) $(SPARE_CAMERA_LEF)
	mkdir -p $(SPARE_DIR)
	$(SPARE_PYTHON) scripts/spare_bad_def.py --def $< --lef $(GDS_LEFS) $(SPARE_CAMERA_LEF) --settings $(SPARE_TOP_SETTINGS) \
	  --use-spare --out $(SPARE_DIR)/top_used.def
	$(SPARE_CHECK) --def $(SPARE_DIR)/top_used.def --lef $(GDS_LEFS) $(SPARE_CAMERA_LEF) --settings $(SPARE_TOP_SETTINGS) \
	  > $(SPARE_DIR)/top_used.log; status=$$?; cat $(SPARE_DIR)/top_used.log; \
	  if [ $$status -ne 0 ] || ! grep -q "(1 used, 1 retired cells on spare ties)" $(SPARE_DIR)/top_used.log; then \
	    echo "spare check of the top with one spare used: expected a pass, got exit status $$status"; exit 1; \
	  fi
