# Tool commands

THREADS ?= 4
empty :=
space := $(empty) $(empty)
comma := ,
SEED ?= 1
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Executables
SYNTHESIS_EXE ?= gatesyn
SIMULATOR_EXE ?= poppy
EQUIVALENCE_EXE ?= eqcheck
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Kit models for simulation
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Lint: TOP, file list
# The cell models use primitives that lint cannot build, so the cells that
# the RTL places are declared by their ports alone.
lint_rtl = $(SYNTHESIS_EXE) lint --top $(1) --rules chip --empty-blackboxes --ours tools/lint_cells.v \
  $(addprefix --ours ,$(filter %bm_bist.v %bist_ideal.v,$(KIT_MODELS))) -f $(2)

# Simulation: run name, file list, log
simulate = $(SIMULATOR_EXE) sim --threads $(THREADS) --top ctp_tb --seed $(SEED) \
  -DFUNCTIONAL $(KIT_MODELS) -f $(2) +test=$(1) > $(3) 2>&1

# Synthesis: top, file list, SDC, output folder, black boxes
synthesize = $(SYNTHESIS_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(4)/synthesis.log 2>&1

# Equivalence reference: top, file list, output file, black boxes
equivalence_reference = $(SYNTHESIS_EXE) ref --top $(1) --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
  $(addprefix --blackbox ,$(4)) --remove-port scan_out --findings $(3).findings -o $(3) -f $(2)

# Equivalence: job folder (real path, inputs in in/)
equivalence = (cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > equivalence.log 2>&1)

# Extra job keys of each level
# The top has three clocks, and the partition's registers are reset by its
# own retiming register, under which the control rule cannot pair the
# registers that synthesis stores inverted. Both levels therefore run with
# that rule off, and glitches on clocks and resets are not checked there.
equivalence_part_keys := control_rule: off\n
equivalence_top_keys := control_rule: off\n

# Equivalence job: top, clocks, job file, extra keys
equivalence_job = sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(2)|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)))|" \
  tools/eqcheck/job.yaml.in > $(3) && printf '$(4)' >> $(3)

# Scan outputs off a netlist copy: top, input, output
drop_scan_outputs = python3 tools/eqcheck/drop_ports.py --top $(1) --port scan_out $(2) $(3)

# Versions
tool_versions = for tool in $(SYNTHESIS_EXE) $(SIMULATOR_EXE) $(EQUIVALENCE_EXE); do $$tool --version; done; $(LAYOUT_EXE) -version
