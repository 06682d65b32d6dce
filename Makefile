# Nandina-CTP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD ?= build
RUN ?= workload

-include flow/flow.mk
include flow/checks.mk
include tools/tools.mk
include flow/views.mk
-include tb/rev14.mk

# Targets that the layout flow provides
FLOW_PART_PLACE ?= place-part STAGE=gpl
FLOW_PART_PLACED_NETLIST ?=
FLOW_PART_PLACED_STAGES ?=
FLOW_PART_FINAL ?= final-part
FLOW_TOP_FINAL ?= final-top
EARLY_PART ?= $(BUILD)/synth/ctp_part/netlist.v
EARLY_TOP ?= $(BUILD)/synth/ctp_top/netlist.v

# Sources
file_list = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(1) 2>/dev/null)
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))
PART_RTL := $(call unique,rtl/ctp_pkg.sv $(call file_list,rtl/part.f))
TOP_RTL := $(call unique,$(PART_RTL) $(call file_list,rtl/top.f))
BENCH := $(shell python3 scripts/design_files.py --bench)
PART_SDC := $(wildcard constraints/ctp_part.*.sdc)
TOP_SDC := $(wildcard constraints/ctp_top.*.sdc)

# Content stamps
# A stamp is rewritten only when the hash of its inputs' contents changes, so
# a stage is redone for a changed file and never for a touched one.
define content_stamp
	@mkdir -p $(@D)
	@sum=$$(for file in $(filter-out FORCE,$^); do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; echo "stamp: $(@F) changed"; fi
endef

$(BUILD)/stamps/part-rtl: $(PART_RTL) FORCE
	$(content_stamp)

$(BUILD)/stamps/top-rtl: $(TOP_RTL) FORCE
	$(content_stamp)

$(BUILD)/stamps/bench: $(TOP_RTL) $(BENCH) FORCE
	$(content_stamp)

$(BUILD)/stamps/synth-part: $(PART_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(BUILD)/stamps/synth-top: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

# File lists
$(BUILD)/lists/part.f: $(BUILD)/stamps/part-rtl
	@mkdir -p $(@D)
	printf '%s\n' $(PART_RTL) > $@

$(BUILD)/lists/top.f: $(BUILD)/stamps/top-rtl
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $@

$(BUILD)/lists/bench.f: $(BUILD)/stamps/bench
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(BENCH) > $@

# Lint
.PHONY: lint
lint: $(BUILD)/lists/top.f
	@echo "lint: design files against the RTL lists"
	python3 scripts/design_files.py --check
	@echo "lint: RTL of ctp_top and ctp_part"
	$(call lint_rtl,ctp_top,$(BUILD)/lists/top.f)
	@echo "lint: passed"

# Design files
.PHONY: design-files
design-files:
	python3 scripts/design_files.py --write

# Simulation
.PHONY: sim
sim: $(BUILD)/lists/bench.f
	@mkdir -p $(BUILD)/sim
	@echo "sim: +test=$(RUN), seed $(SEED)"
	$(call simulate,$(RUN),$(BUILD)/lists/bench.f,$(BUILD)/sim/$(RUN).log) || { tail -n 20 $(BUILD)/sim/$(RUN).log; exit 1; }
	tail -n 5 $(BUILD)/sim/$(RUN).log
	tail -n 1 $(BUILD)/sim/$(RUN).log | grep -qx 'BENCH PASS'

# Show the IDCODE check failing on a package copy whose IDCODE differs in one bit
IDCODE_FAULT_BIT ?= 28
IDCODE_FAULTS := $(BUILD)/idcode-faults

.PHONY: idcode-faults
idcode-faults: $(BUILD)/lists/bench.f
	@mkdir -p $(IDCODE_FAULTS)
	@value=$$(sed -n "s/^ *localparam logic \[31:0\] IDCODE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" rtl/ctp_pkg.sv | tr -d _); \
	if [ -z "$$value" ]; then echo "idcode-faults: no IDCODE constant in rtl/ctp_pkg.sv"; exit 1; fi; \
	if [ $(IDCODE_FAULT_BIT) -lt 0 ] || [ $(IDCODE_FAULT_BIT) -gt 31 ]; then echo "idcode-faults: bit $(IDCODE_FAULT_BIT) is outside IDCODE"; exit 1; fi; \
	printf '%08x\n' $$(( 0x$$value ^ (1 << $(IDCODE_FAULT_BIT)) )) > $(IDCODE_FAULTS)/idcode; \
	echo "idcode-faults: IDCODE $$value with bit $(IDCODE_FAULT_BIT) flipped is $$(cat $(IDCODE_FAULTS)/idcode)"
	sed "s/\(localparam logic \[31:0\] IDCODE = 32'h\)[0-9A-Fa-f_]*;/\1$$(cat $(IDCODE_FAULTS)/idcode);/" \
	  rtl/ctp_pkg.sv > $(IDCODE_FAULTS)/ctp_pkg.sv
	@if cmp -s rtl/ctp_pkg.sv $(IDCODE_FAULTS)/ctp_pkg.sv; then echo "idcode-faults: fault not planted"; exit 1; fi
	sed "s:^rtl/ctp_pkg.sv$$:$(IDCODE_FAULTS)/ctp_pkg.sv:" $(BUILD)/lists/bench.f > $(IDCODE_FAULTS)/bench.f
	@if grep -qx rtl/ctp_pkg.sv $(IDCODE_FAULTS)/bench.f || ! grep -qx $(IDCODE_FAULTS)/ctp_pkg.sv $(IDCODE_FAULTS)/bench.f; then \
	  echo "idcode-faults: the file list does not take the copy"; exit 1; fi
	@echo "idcode-faults: +test=tap, seed $(SEED)"
	@if $(call simulate,tap,$(IDCODE_FAULTS)/bench.f,$(IDCODE_FAULTS)/tap.log); then \
	  tail -n 1 $(IDCODE_FAULTS)/tap.log; echo "idcode-faults: the wrong IDCODE passed the tap run"; exit 1; fi
	grep -m 3 -E "ERROR .*IDCODE.* $$(cat $(IDCODE_FAULTS)/idcode), expected" $(IDCODE_FAULTS)/tap.log
	grep -m 1 '^BENCH FAIL: tap' $(IDCODE_FAULTS)/tap.log
	@echo "idcode-faults: wrong IDCODE caught"

# Revision 1.3
# The released RTL in rtl/ stays as it was at release 1.2, so that make
# rebuilds the 1.2 layout. Revision 1.3 (CTRL.RAW and IDCODE version 2) is a
# patch, applied to a copy of rtl/ in $(ECO_RTL_DIR), from which the 1.3
# netlist is synthesized and the 1.3 bench runs. The patch must apply
# without offset or fuzz.
ECO_PATCH := eco/rtl.patch
ECO_RTL_DIR := $(BUILD)/eco/rtl
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

$(BUILD)/stamps/eco-rtl: $(TOP_RTL) $(ECO_PATCH) FORCE
	$(content_stamp)

$(ECO_RTL_DIR)/patched: $(BUILD)/stamps/eco-rtl
	@rm -rf $(ECO_RTL_DIR)
	@mkdir -p $(ECO_RTL_DIR)
	cp $(TOP_RTL) $(ECO_RTL_DIR)/
	patch --no-backup-if-mismatch --fuzz=0 -p0 -d $(BUILD)/eco < $(ECO_PATCH) | tee $(ECO_RTL_DIR)/patch.log
	@if grep -q -E 'offset|fuzz|FAILED|reject' $(ECO_RTL_DIR)/patch.log; then echo "eco-rtl: the patch did not apply cleanly"; exit 1; fi
	@for file in $(TOP_RTL); do cmp -s $$file $(ECO_RTL_DIR)/$$(basename $$file) || echo "eco-rtl: $$file patched"; done
	touch $@

.PHONY: eco-rtl sim-eco synth-top-eco
eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_TOP_RTL): $(ECO_RTL_DIR)/patched
	@test -f $@

$(BUILD)/lists/top_eco.f: $(ECO_RTL_DIR)/patched
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_RTL) > $@

$(BUILD)/lists/bench_eco.f: $(ECO_RTL_DIR)/patched $(BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_RTL) $(BENCH) > $@

# A run of the 1.3 bench on the 1.3 RTL: RUN names the test, ECO_BENCH_ARGS
# adds plusargs (the tap, tables and raw runs check 1.3 with +revision=1.3)
ECO_BENCH_ARGS ?= +revision=1.3
sim-eco: $(BUILD)/lists/bench_eco.f
	@mkdir -p $(BUILD)/sim-eco
	@echo "sim-eco: +test=$(RUN) $(ECO_BENCH_ARGS), seed $(SEED)"
	$(call simulate,$(RUN) $(ECO_BENCH_ARGS),$(BUILD)/lists/bench_eco.f,$(BUILD)/sim-eco/$(RUN).log) || { tail -n 20 $(BUILD)/sim-eco/$(RUN).log; exit 1; }
	tail -n 5 $(BUILD)/sim-eco/$(RUN).log
	tail -n 1 $(BUILD)/sim-eco/$(RUN).log | grep -qx 'BENCH PASS'

# Show the 1.3 checks failing on the 1.2 RTL
# The raw run must fail on the read-back of CTRL.RAW and the tap run on
# IDCODE version 1, so that neither passes for another reason.
REV13_FAULTS := $(BUILD)/rev13-faults

.PHONY: rev13-faults
rev13-faults: $(BUILD)/lists/bench.f
	@mkdir -p $(REV13_FAULTS)
	@echo "rev13-faults: +test=raw +revision=1.3 on the 1.2 RTL, seed $(SEED)"
	@if $(call simulate,raw +revision=1.3,$(BUILD)/lists/bench.f,$(REV13_FAULTS)/raw.log); then \
	  tail -n 1 $(REV13_FAULTS)/raw.log; echo "rev13-faults: the raw run passed on the 1.2 RTL"; exit 1; fi
	grep -m 3 -E "ERROR AHB read of CTRL, RAW 1 written in frame [0-9]+ of segment [0-9]+ \(000\): [0-9a-f]{8}, expected" $(REV13_FAULTS)/raw.log
	grep -m 1 '^BENCH FAIL: raw' $(REV13_FAULTS)/raw.log
	@echo "rev13-faults: +test=tap +revision=1.3 on the 1.2 RTL, seed $(SEED)"
	@if $(call simulate,tap +revision=1.3,$(BUILD)/lists/bench.f,$(REV13_FAULTS)/tap.log); then \
	  tail -n 1 $(REV13_FAULTS)/tap.log; echo "rev13-faults: the tap run passed on the 1.2 RTL"; exit 1; fi
	grep -m 3 -E "ERROR .*IDCODE 1c7b0001, expected 2c7b0001" $(REV13_FAULTS)/tap.log
	grep -m 1 '^BENCH FAIL: tap' $(REV13_FAULTS)/tap.log
	@echo "rev13-faults: both 1.3 runs fail on the 1.2 RTL"

# Revision 1.4
# Revision 1.4 (read data and BIST fail flags kept over a core reset, and a
# stack released only once its segment is written) is a second patch, applied
# to a copy of the 1.3 copy in $(ECO14_RTL_DIR). It must apply without offset
# or fuzz.
ECO14_PATCH := eco/rtl_1_4.patch
ECO14_RTL_DIR := $(BUILD)/eco14/rtl
ECO14_TOP_RTL := $(patsubst rtl/%,$(ECO14_RTL_DIR)/%,$(TOP_RTL))

$(BUILD)/stamps/eco14-rtl: $(TOP_RTL) $(ECO_PATCH) $(ECO14_PATCH) FORCE
	$(content_stamp)

$(ECO14_RTL_DIR)/patched: $(BUILD)/stamps/eco14-rtl $(ECO_RTL_DIR)/patched
	@rm -rf $(ECO14_RTL_DIR)
	@mkdir -p $(ECO14_RTL_DIR)
	cp $(ECO_TOP_RTL) $(ECO14_RTL_DIR)/
	patch --no-backup-if-mismatch --fuzz=0 -p0 -d $(BUILD)/eco14 < $(ECO14_PATCH) | tee $(ECO14_RTL_DIR)/patch.log
	@if grep -q -E 'offset|fuzz|FAILED|reject' $(ECO14_RTL_DIR)/patch.log; then echo "eco14-rtl: the patch did not apply cleanly"; exit 1; fi
	@for file in $(ECO_TOP_RTL); do cmp -s $$file $(ECO14_RTL_DIR)/$$(basename $$file) || echo "eco14-rtl: $$file patched"; done
	touch $@

.PHONY: eco14-rtl sim-eco14 synth-top-eco14
eco14-rtl: $(ECO14_RTL_DIR)/patched

$(ECO14_TOP_RTL): $(ECO14_RTL_DIR)/patched
	@test -f $@

$(BUILD)/lists/top_eco14.f: $(ECO14_RTL_DIR)/patched
	@mkdir -p $(@D)
	printf '%s\n' $(ECO14_TOP_RTL) > $@

$(BUILD)/lists/bench_eco14.f: $(ECO14_RTL_DIR)/patched $(BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO14_TOP_RTL) $(BENCH) > $@

# A run of the bench on the 1.4 RTL: RUN names the test, ECO14_BENCH_ARGS
# adds plusargs
ECO14_BENCH_ARGS ?= +revision=1.4
sim-eco14: $(BUILD)/lists/bench_eco14.f
	@mkdir -p $(BUILD)/sim-eco14
	@echo "sim-eco14: +test=$(RUN) $(ECO14_BENCH_ARGS), seed $(SEED)"
	$(call simulate,$(RUN) $(ECO14_BENCH_ARGS),$(BUILD)/lists/bench_eco14.f,$(BUILD)/sim-eco14/$(RUN).log) || { tail -n 20 $(BUILD)/sim-eco14/$(RUN).log; exit 1; }
	tail -n 5 $(BUILD)/sim-eco14/$(RUN).log
	tail -n 1 $(BUILD)/sim-eco14/$(RUN).log | grep -qx 'BENCH PASS'

# Synthesis
.PHONY: synth-part synth-top
synth-part: $(BUILD)/synth/ctp_part/netlist.v
synth-top: $(BUILD)/synth/ctp_top/netlist.v

$(BUILD)/synth/ctp_part/netlist.v: $(BUILD)/stamps/synth-part $(BUILD)/lists/part.f
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis: ctp_part"
	$(call synthesize,ctp_part,$(BUILD)/lists/part.f,constraints/ctp_part.func.sdc,$(@D))
	cat $(@D)/results.txt

$(BUILD)/synth/ctp_top/netlist.v: $(BUILD)/stamps/synth-top $(BUILD)/lists/top.f
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis: ctp_top, with ctp_part as a black box"
	$(call synthesize,ctp_top,$(BUILD)/lists/top.f,constraints/ctp_top.func.sdc,$(@D),ctp_part)
	cat $(@D)/results.txt

# The 1.3 netlist, synthesized from the patched copy with the same script
# and constraints as the 1.2 top. It is the reference of the ECO layout's
# equivalence check; the layout itself is patched with spare cells.
$(BUILD)/stamps/synth-top-eco: $(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(BUILD)/stamps/eco-rtl FORCE
	$(content_stamp)

synth-top-eco: $(BUILD)/synth/ctp_top_eco/netlist.v

$(BUILD)/synth/ctp_top_eco/netlist.v: $(BUILD)/stamps/synth-top-eco $(BUILD)/lists/top_eco.f
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis: ctp_top revision 1.3, with ctp_part as a black box"
	$(call synthesize,ctp_top,$(BUILD)/lists/top_eco.f,constraints/ctp_top.func.sdc,$(@D),ctp_part)
	cat $(@D)/results.txt

# The 1.4 netlist, synthesized from the 1.4 copy with the same script and
# constraints. It is the reference of the 1.4 layout's equivalence check.
$(BUILD)/stamps/synth-top-eco14: $(ECO14_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(BUILD)/stamps/eco14-rtl FORCE
	$(content_stamp)

synth-top-eco14: $(BUILD)/synth/ctp_top_eco14/netlist.v

$(BUILD)/synth/ctp_top_eco14/netlist.v: $(BUILD)/stamps/synth-top-eco14 $(BUILD)/lists/top_eco14.f
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis: ctp_top revision 1.4, with ctp_part as a black box"
	$(call synthesize,ctp_top,$(BUILD)/lists/top_eco14.f,constraints/ctp_top.func.sdc,$(@D),ctp_part)
	cat $(@D)/results.txt

# Equivalence
# The job runs in the real folder behind the build link, with its inputs one
# folder below it. EQUIV_PART_NETLIST and EQUIV_PART_STAGES (EQUIV_TOP_ for
# the top) name another netlist and the hints of the synthesis that it came
# from.
EQUIV_PART_NETLIST ?= $(BUILD)/synth/ctp_part/netlist.v
EQUIV_PART_STAGES ?= $(BUILD)/synth/ctp_part/stages
EQUIV_TOP_NETLIST ?= $(BUILD)/synth/ctp_top/netlist.v
EQUIV_TOP_STAGES ?= $(BUILD)/synth/ctp_top/stages

.PHONY: equiv-part equiv-top
equiv-part: $(BUILD)/lists/part.f $(EQUIV_PART_NETLIST)
	$(call run_equivalence,ctp_part,$(BUILD)/lists/part.f,$(BUILD)/equiv/ctp_part,'core_clk',$(equivalence_part_keys),,$(EQUIV_PART_NETLIST),$(EQUIV_PART_STAGES))

equiv-top: $(BUILD)/lists/top.f $(EQUIV_TOP_NETLIST)
	$(call run_equivalence,ctp_top,$(BUILD)/lists/top.f,$(BUILD)/equiv/ctp_top,'core_clk'$(comma) 'fab_clk'$(comma) 'tck',$(equivalence_top_keys),ctp_part,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES))

# Run equivalence: top, file list, folder, clocks, extra job keys, black boxes, netlist, hints
define run_equivalence
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@echo "equivalence: $(1), $(7) against the RTL"
	$(call equivalence_reference,$(1),$(2),$(3)/in/ref.v,$(6))
	$(call drop_scan_outputs,$(1),$(7),$(3)/in/netlist.v)
	cp -r $(8) $(3)/in/stages
	$(call equivalence_job,$(1),$(4),$(3)/job.yaml,$(5))
	$(call equivalence,$$(realpath $(3))) || { tail -n 5 $(3)/equivalence.log; exit 1; }
	tail -n 1 $(3)/equivalence.log
endef

# Sign-off settings that follow the build folder
PART_SIGNOFF_VARS := -D synthesis=$(BUILD)/synth/ctp_part
TOP_SIGNOFF_VARS := -D synthesis=$(BUILD)/synth/ctp_top

# Early sign-off on a synthesized netlist or a placed DEF
.PHONY: early-part early-top
early-part: $(EARLY_PART)
	signoff run signoff/ctp_part.toml -j $(THREADS) $(PART_SIGNOFF_VARS) --early $(EARLY_PART) --out $(BUILD)/signoff/ctp_part.early

early-top: $(EARLY_TOP)
	signoff run signoff/ctp_top.toml -j $(THREADS) $(TOP_SIGNOFF_VARS) --early $(EARLY_TOP) --out $(BUILD)/signoff/ctp_top.early

# Sign-off pieces that CI runs
.PHONY: signoff-ci signoff-ci-part signoff-ci-top
signoff-ci: signoff-ci-part signoff-ci-top signoff-ci-eco signoff-ci-eco14

signoff-ci-part:
	signoff run signoff/ctp_part.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci/ctp_part

# Mutants and coverage are judged over every module of the design at the
# top, whose bench also tests the partitions where they stand.
signoff-ci-top:
	signoff run signoff/ctp_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci/ctp_top

# The 1.3 and 1.4 copies' lock, design and bench, which run their benches
.PHONY: signoff-ci-eco signoff-ci-eco14
signoff-ci-eco: eco-rtl
	signoff run signoff/ctp_top_eco.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci/ctp_top_eco

signoff-ci-eco14: eco14-rtl
	signoff run signoff/ctp_top_eco14.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci/ctp_top_eco14

# Continuous integration
.PHONY: ci
ci:
	BUILD=$(BUILD) bash scripts/ci.sh

# Whole sign-off of every level from this checkout
# The partition is signed off first, with its layout inside the project, so
# that the top's lvs and levels checks find its GDS through its report. The
# 1.2 top is rebuilt while the partition's sign-off runs, and must match the
# 1.2 manifest; the metal-only 1.3 patch is made on it and must match the
# 1.3 manifest, and the metal-only 1.4 patch is made on that and signed off
# as ctp_top_eco14. The 1.2 and 1.3 tops are not signed off again here,
# because their GDS checksums show that they are the layouts that those
# releases signed off (signoff-top-run and signoff-top-eco-run sign them
# off on their own). The project's own checks then run on the partition and
# the 1.4 top, and the target fails if any of them fails or cannot run, or
# if either verdict is neither SIGNOFF PASS nor SIGNOFF OPEN (or is missing).
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = scan-part scan-top xprop-part xprop-top targets-part targets-top ir-budget flat-timing gds-checks
SIGNOFF_LEVELS ?= ctp_part ctp_top
ECO_SIGNOFF_VARS := -D synthesis=$(BUILD)/synth/ctp_top_eco
ECO_CHECK_VARS = CHECK_TOP_RESULTS=$(ECO_RESULTS) CHECK_TOP_SIGNOFF=$(BUILD)/signoff/ctp_top_eco \
  XPROP_TOP_NETLIST=$(ECO_RESULTS)/6_final.v SIGNOFF_LEVELS="ctp_part ctp_top_eco" CHECK_TOP_CONFIG=ctp_top_eco
ECO14_SIGNOFF_VARS := -D synthesis=$(BUILD)/synth/ctp_top_eco14
ECO14_CHECK_VARS = CHECK_TOP_RESULTS=$(ECO14_RESULTS) CHECK_ECO_RESULTS=$(ECO14_RESULTS) \
  CHECK_TOP_SIGNOFF=$(BUILD)/signoff/ctp_top_eco14 XPROP_TOP_NETLIST=$(ECO14_RESULTS)/6_final.v \
  SIGNOFF_LEVELS="ctp_part ctp_top_eco14" CHECK_TOP_CONFIG=ctp_top_eco14

.PHONY: signoff signoff-part signoff-top signoff-part-run signoff-top-run signoff-top-eco-run signoff-top-eco14-run signoff-checks
signoff:
	$(MAKE) --no-print-directory final-part
	$(MAKE) --no-print-directory -j 2 signoff-part-run layout-top-eco14
	$(MAKE) --no-print-directory signoff-top-eco14-run
	$(MAKE) --no-print-directory signoff-checks $(ECO14_CHECK_VARS)

# The 1.2 top, its check against the 1.2 manifest and the 1.3 patch, one
# after the other
.PHONY: layout-top-eco layout-top-eco14
layout-top-eco:
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory final-top-eco eco-rtl synth-top-eco

# The 1.3 top as above without its netlist, its check against the 1.3
# manifest and the 1.4 patch
layout-top-eco14:
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory final-top-eco eco-rtl
	$(MAKE) --no-print-directory final-top-eco14 eco14-rtl synth-top-eco14

signoff-part:
	$(MAKE) --no-print-directory final-part
	$(MAKE) --no-print-directory signoff-part-run

signoff-top: signoff-part
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory signoff-top-run

signoff-part-run:
	signoff run signoff/ctp_part.toml -j $(SIGNOFF_THREADS) $(PART_SIGNOFF_VARS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/ctp_part 2>&1 | tee $(BUILD)/signoff-ctp_part.log
	tail -n 1 $(BUILD)/signoff-ctp_part.log

signoff-top-run:
	signoff run signoff/ctp_top.toml -j $(SIGNOFF_THREADS) $(TOP_SIGNOFF_VARS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/ctp_top 2>&1 | tee $(BUILD)/signoff-ctp_top.log
	tail -n 1 $(BUILD)/signoff-ctp_top.log

signoff-top-eco-run:
	signoff run signoff/ctp_top_eco.toml -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_VARS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/ctp_top_eco 2>&1 | tee $(BUILD)/signoff-ctp_top_eco.log
	tail -n 1 $(BUILD)/signoff-ctp_top_eco.log

signoff-top-eco14-run:
	signoff run signoff/ctp_top_eco14.toml -j $(SIGNOFF_THREADS) $(ECO14_SIGNOFF_VARS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/ctp_top_eco14 2>&1 | tee $(BUILD)/signoff-ctp_top_eco14.log
	tail -n 1 $(BUILD)/signoff-ctp_top_eco14.log

signoff-checks:
	@mkdir -p $(BUILD)/checks
	@failed=; for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/checks/$$check.log 2>&1; then \
	    tail -n 2 $(BUILD)/checks/$$check.log; echo "signoff-checks: $$check passed"; \
	  else \
	    tail -n 20 $(BUILD)/checks/$$check.log; echo "signoff-checks: $$check FAILED"; failed="$$failed $$check"; \
	  fi; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep -h '^SIGNOFF' $(BUILD)/signoff-$$level.log 2>/dev/null | tail -n 1 || true); \
	  echo "signoff-checks: $$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; \
	    *) failed="$$failed signoff-$$level";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: all $(words $(SIGNOFF_CHECKS)) project checks passed"

# Release bars
# After make signoff, on the same layouts: the partition's and the 1.4
# top's whole sign-off with --release, in folders of their own, the
# partition first so that the top reads the partition's release run.
.PHONY: release-signoff
release-signoff:
	signoff run signoff/ctp_part.toml --release -j $(SIGNOFF_THREADS) $(PART_SIGNOFF_VARS) \
	  --out $(BUILD)/signoff/ctp_part.release 2>&1 | tee $(BUILD)/release-ctp_part.log
	signoff run signoff/ctp_top_eco14.toml --release -j $(SIGNOFF_THREADS) $(ECO14_SIGNOFF_VARS) \
	  -D part_signoff=$(BUILD)/signoff/ctp_part.release \
	  --out $(BUILD)/signoff/ctp_top_eco14.release 2>&1 | tee $(BUILD)/release-ctp_top_eco14.log

# Hand-off report of the partition and the 1.3 top (handoff-report-eco) or
# the 1.4 top that make signoff signed off
.PHONY: handoff-report-eco handoff-report-eco14
handoff-report-eco:
	$(MAKE) --no-print-directory handoff-report $(ECO_CHECK_VARS)

handoff-report-eco14:
	$(MAKE) --no-print-directory handoff-report $(ECO14_CHECK_VARS)

# Tool versions
.PHONY: versions
versions:
	$(tool_versions)

.PHONY: FORCE
FORCE:
