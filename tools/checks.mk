# Tool commands of the project's own checks

ifndef SIMULATOR_EXE
include tools/tools.mk
endif

# Netlist simulation of the scan and reset benches
# The scripts fill in {top} and {files}. Netlists run from an unknown state
# with the kit's cell models and without their specify blocks.
netlist_simulation = $(SIMULATOR_EXE) sim --threads $(THREADS) --seed $(SEED) -nospecify -DFUNCTIONAL \
  --top {top} -f {files}

# Timing session: script
timing_session = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit $(1)
