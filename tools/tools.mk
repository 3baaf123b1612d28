# THREADS
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SIM_THREADS ?= 8
EQUIV_THREADS ?= 8

# SYNTHESIS
# The script takes its inputs from the environment (TOP, RTL_FILES, LIB_FILES,
# LEF_FILES, SDC_FILE, OUT_DIR and the optional BLACKBOXES, PARAMETERS,
# WIRE_RC_FILE, EFFORT, DONT_USE, THREADS).
SYNTH = gatesyn tools/synth.tcl
SYNTH_REF = gatesyn ref --threads $(SYNTH_THREADS)
# Lines of the synthesis log that give the timing estimate and the proofs
SYNTH_SUMMARY = grep -E 'FLOW-040|PROOF-001'

# LAYOUT
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# SIMULATION
SIM = poppy sim --threads $(SIM_THREADS)
SIM_VERILATE = poppy verilate

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_JOB = python3 tools/equiv.py --reference-command "$(SYNTH_REF)" --threads $(EQUIV_THREADS)

# NETLIST SIMULATION
# Gate-level runs of the scan and reset checks use the kit's cell models
# without their timing. The check scripts fill in FILELIST and TOP.
SIM_NETLIST = $(SIM) -nospecify -f FILELIST --top TOP
