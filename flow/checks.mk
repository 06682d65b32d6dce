# Project checks beside sign-off

include tools/checks.mk

BUILD ?= build
CHECKS ?= $(BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
CHECK_PART_RESULTS ?= $(BUILD)/ctp_part/results/ihp-sg13g2/ctp_part/base
CHECK_TOP_RESULTS ?= $(BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/base
CHECK_ECO_RESULTS ?= $(BUILD)/ctp_top/results/ihp-sg13g2/ctp_top/eco13
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_TOP_SIGNOFF ?= $(CHECK_SIGNOFF)/ctp_top
# Sign-off configuration of the top's run (ctp_top_eco for the patched top)
CHECK_TOP_CONFIG ?= ctp_top

# Most advanced stage of a level that exists: results folder, extension
# With none, the final stage is named, so that the check reports it missing.
latest_stage = $(or $(lastword $(wildcard $(1)/3_place.$(2) $(1)/5_route.$(2) $(1)/6_final.$(2))),$(1)/6_final.$(2))

CHECK_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(CHECK_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
check_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(CHECK_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(2).lib)

.PHONY: checks scan-part scan-top scan-part-faults xprop-part xprop-top xprop-top-faults \
  targets-part targets-top targets-part-faults targets-top-faults targets-top-eco targets-eco-faults \
  ir-budget ir-budget-cases \
  flat-timing flat-timing-dev flat-timing-faults drc-macros drc-macros-faults cell-counts

checks: scan-part scan-top xprop-part xprop-top targets-part targets-top ir-budget flat-timing

# Scan shift
SCAN_PART_NETLIST ?= $(call latest_stage,$(CHECK_PART_RESULTS),v)
SCAN_TOP_NETLIST ?= $(call latest_stage,$(CHECK_TOP_RESULTS),v)
SCAN_PART_ARGS = --top ctp_part --clock core_clk --high core_rst_n --high scan_en --high test_mode
SCAN_TOP_ARGS = --top ctp_top --clock core_clk --clock fab_clk --clock tck \
  --high core_rst_n --high fab_rst_n --high trst_n --high scan_en --high test_mode
SCAN = python3 -B scripts/scan_shift.py $(addprefix --model ,$(KIT_MODELS)) --simulate '$(netlist_simulation)' \
  --max-flops 300 --balance 10

scan-part:
	$(SCAN) $(SCAN_PART_ARGS) --netlist $(SCAN_PART_NETLIST) --out $(CHECKS)/scan/ctp_part

# The top runs with the partition netlists, so its chains pass through every partition flop
scan-top:
	$(SCAN) $(SCAN_TOP_ARGS) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) --out $(CHECKS)/scan/ctp_top

# Show that the scan check fails on a cut link and on a flop left out of shift
scan-part-faults:
	@mkdir -p $(CHECKS)/scan/faults
	awk '!done && /\.SCD\(/ {sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)"); done = 1} {print}' \
	  $(SCAN_PART_NETLIST) > $(CHECKS)/scan/faults/cut_link.v
	awk '!done && /\.SCE\(/ {sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)"); done = 1} {print}' \
	  $(SCAN_PART_NETLIST) > $(CHECKS)/scan/faults/shift_off.v
	@for fault in cut_link shift_off; do \
	  echo "scan-part-faults: $$fault"; \
	  if cmp -s $(SCAN_PART_NETLIST) $(CHECKS)/scan/faults/$$fault.v; then echo "scan-part-faults: $$fault not planted"; exit 1; fi; \
	  if $(SCAN) $(SCAN_PART_ARGS) --netlist $(CHECKS)/scan/faults/$$fault.v --out $(CHECKS)/scan/faults/$$fault \
	    > $(CHECKS)/scan/faults/$$fault.log 2>&1; then \
	    echo "scan-part-faults: $$fault passed the check"; exit 1; fi; \
	  grep -m 3 -E '^scan: chain [0-9]+ cycle' $(CHECKS)/scan/faults/$$fault.log || true; \
	  tail -n 1 $(CHECKS)/scan/faults/$$fault.log; \
	  echo "scan-part-faults: $$fault caught"; \
	done

# Reset from an unknown state
XPROP_PART_NETLIST ?= $(BUILD)/synth/ctp_part/netlist.v
XPROP_TOP_NETLIST ?= $(BUILD)/synth/ctp_top/netlist.v
XPROP_PART_ARGS = --top ctp_part --clock core_clk=7.142 --reset core_rst_n \
  --control out_valid=core_clk --control out_last=core_clk --control out_hold=core_clk \
  --control out_idle=core_clk --control bist_fail=core_clk
XPROP_TOP_ARGS = --top ctp_top --clock core_clk=7.142 --clock fab_clk=14.285 --clock tck=50 \
  --reset core_rst_n --reset fab_rst_n --reset trst_n --high ahb_hready --high dep_ready --high tms \
  --control cam_ready=core_clk --control dep_valid=core_clk --control dep_last=core_clk \
  --control ahb_hreadyout=fab_clk --control ahb_hresp=fab_clk --control tdo=tck
XPROP = python3 -B scripts/xprop_reset.py $(addprefix --model ,$(KIT_MODELS))

xprop-part:
	$(XPROP) $(XPROP_PART_ARGS) --netlist $(XPROP_PART_NETLIST) --simulate '$(netlist_simulation)' \
	  --out $(CHECKS)/xprop/ctp_part

xprop-top:
	$(XPROP) $(XPROP_TOP_ARGS) --netlist $(XPROP_TOP_NETLIST) --netlist $(XPROP_PART_NETLIST) \
	  --simulate '$(netlist_simulation)' --out $(CHECKS)/xprop/ctp_top

# Show that the reset check fails when a state bit of the AHB slave has no reset
XPROP_FAULT_FLOP ?= u_ahb_slave.state[0]
xprop-top-faults:
	$(XPROP) $(XPROP_TOP_ARGS) --netlist $(XPROP_TOP_NETLIST) --netlist $(XPROP_PART_NETLIST) \
	  --plant-cut-reset '$(XPROP_FAULT_FLOP)' --out $(CHECKS)/xprop/fault
	@if $(XPROP) $(XPROP_TOP_ARGS) --netlist $(CHECKS)/xprop/fault/netlist_cut_reset.v --netlist $(XPROP_PART_NETLIST) \
	  --simulate '$(netlist_simulation)' --out $(CHECKS)/xprop/fault > $(CHECKS)/xprop/fault/check.log 2>&1; then \
	  echo "xprop-top-faults: the cut reset passed the check"; exit 1; fi
	grep -m 3 ' is x at ' $(CHECKS)/xprop/fault/check.log
	tail -n 1 $(CHECKS)/xprop/fault/check.log
	@echo "xprop-top-faults: cut reset caught"

# Decap, spares, channels and pin sides
TARGETS_PART_DEF ?= $(call latest_stage,$(CHECK_PART_RESULTS),def)
TARGETS_TOP_DEF ?= $(call latest_stage,$(CHECK_TOP_RESULTS),def)
TARGET_CHECK = python3 -B scripts/check_targets.py

targets-part:
	$(TARGET_CHECK) --level part --def $(TARGETS_PART_DEF) $(addprefix --lef ,$(CHECK_LEFS))

targets-top:
	$(TARGET_CHECK) --level top --def $(TARGETS_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_RESULTS)/ctp_part.lef) \
	  --pin-positions flow/ctp_top/pin_positions.tcl

# Show that the spare count fails with every other spare group taken out,
# and that a spare whose output drives a net of another group counts as used
targets-part-faults:
	@mkdir -p $(CHECKS)/targets
	awk '!/^ *- spare_[0-9]*[02468]_/' $(TARGETS_PART_DEF) > $(CHECKS)/targets/half_spares.def
	@if cmp -s $(TARGETS_PART_DEF) $(CHECKS)/targets/half_spares.def; then echo "targets-part-faults: fault not planted"; exit 1; fi
	-$(TARGET_CHECK) --level part --def $(CHECKS)/targets/half_spares.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  > $(CHECKS)/targets/half_spares.log 2>&1
	grep '^FAIL spares' $(CHECKS)/targets/half_spares.log
	@echo "targets-part-faults: missing spares caught"
	awk '/^ *- spare_1_low / {sub(/\(/, "( spare_0_6 Y ) (")} {print}' $(TARGETS_PART_DEF) > $(CHECKS)/targets/used_spare.def
	@if cmp -s $(TARGETS_PART_DEF) $(CHECKS)/targets/used_spare.def; then echo "targets-part-faults: fault not planted"; exit 1; fi
	$(TARGET_CHECK) --level part --def $(CHECKS)/targets/used_spare.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  > $(CHECKS)/targets/used_spare.log 2>&1 || true
	grep -E '^note spare inventory: sg13g2_nand2_1 [0-9]+ unused, 1 used$$' $(CHECKS)/targets/used_spare.log
	@echo "targets-part-faults: used spare caught"

# Show that the target check fails when u_part3 moves 20 um east, and
# when the pin tms moves 4.8 um along the south edge
targets-top-faults:
	@mkdir -p $(CHECKS)/targets
	awk '/^ *- u_part3 ctp_part / {$$7 = $$7 + 20000} {print}' $(TARGETS_TOP_DEF) > $(CHECKS)/targets/wide_channel.def
	@if cmp -s $(TARGETS_TOP_DEF) $(CHECKS)/targets/wide_channel.def; then echo "targets-top-faults: fault not planted"; exit 1; fi
	-$(TARGET_CHECK) --level top --def $(CHECKS)/targets/wide_channel.def \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_RESULTS)/ctp_part.lef) > $(CHECKS)/targets/wide_channel.log 2>&1
	grep '^FAIL channels' $(CHECKS)/targets/wide_channel.log
	@echo "targets-top-faults: wide channel caught"
	awk '/^ *- tms / {pin = 1} pin && /(PLACED|FIXED) \(/ {$$4 = $$4 + 4800; pin = 0} {print}' $(TARGETS_TOP_DEF) > $(CHECKS)/targets/moved_pin.def
	@if cmp -s $(TARGETS_TOP_DEF) $(CHECKS)/targets/moved_pin.def; then echo "targets-top-faults: fault not planted"; exit 1; fi
	-$(TARGET_CHECK) --level top --def $(CHECKS)/targets/moved_pin.def --pin-positions flow/ctp_top/pin_positions.tcl \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_RESULTS)/ctp_part.lef) > $(CHECKS)/targets/moved_pin.log 2>&1
	grep '^FAIL pin positions' $(CHECKS)/targets/moved_pin.log
	@echo "targets-top-faults: moved pin caught"

# Targets of the patched top, with the used spares by kind and group
targets-top-eco:
	$(TARGET_CHECK) --level top --def $(CHECK_ECO_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_RESULTS)/ctp_part.lef) --pin-positions flow/ctp_top/pin_positions.tcl

# Show that the reach fails when a patch takes the spare flops of groups 35,
# 37 and 39: each flop's output gets the NAND2 input of its own group as an
# extra load, and the flops around them are left without an unused one
ECO_FAULT_GROUPS ?= 35 37 39
targets-eco-faults:
	@mkdir -p $(CHECKS)/targets
	awk -v groups='$(ECO_FAULT_GROUPS)' \
	  'BEGIN {count = split(groups, list); for (i = 1; i <= count; i++) taken["spare_" list[i] "_0_scan"] = list[i]} \
	  $$1 == "-" && ($$2 in taken) {sub(/\) \(/, ") ( spare_" taken[$$2] "_6 A ) (")} {print}' \
	  $(TARGETS_TOP_DEF) > $(CHECKS)/targets/used_flops.def
	@test "$$(diff $(TARGETS_TOP_DEF) $(CHECKS)/targets/used_flops.def | grep -c '^>')" -eq $(words $(ECO_FAULT_GROUPS)) || \
	  { echo "targets-eco-faults: fault not planted on every group"; exit 1; }
	-$(TARGET_CHECK) --level top --def $(CHECKS)/targets/used_flops.def \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_RESULTS)/ctp_part.lef) > $(CHECKS)/targets/used_flops.log 2>&1
	grep -E '^note spare used: group [0-9]+: sdfrbpq_1 1$$' $(CHECKS)/targets/used_flops.log
	@test "$$(grep -cE '^note spare used: group [0-9]+: sdfrbpq_1 1$$' $(CHECKS)/targets/used_flops.log)" -eq $(words $(ECO_FAULT_GROUPS)) || \
	  { echo "targets-eco-faults: not every planted flop counts as used"; exit 1; }
	grep '^FAIL spare reach' $(CHECKS)/targets/used_flops.log
	@echo "targets-eco-faults: spare flops out of reach caught"

# Spares within reach of the logic that revision 1.3 patches, listed from the
# rebuilt 1.2 top before the patch is written
ECO_SPARES_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
ECO_SPARES_RECORD ?= runs/eco_spares_1_3.rst
ECO_SPARES_TARGETS = ctrl=u_registers.bg_enable* read_data=u_reg_bridge.read_hold* \
  frame_bg=u_background.frame_bg* skip=u_background.receive_overwritten*,u_background.update_skip* \
  tap_id=u_tap.dr_shift*

.PHONY: eco-spares eco-candidates
eco-spares:
	@mkdir -p $(CHECKS)/eco
	python3 -B scripts/eco_spares.py --def $(ECO_SPARES_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_RESULTS)/ctp_part.lef) \
	  $(foreach target,$(ECO_SPARES_TARGETS),--target '$(target)') \
	  --out $(CHECKS)/eco/spares_before.txt --record $(ECO_SPARES_RECORD) --command eco-spares \
	  --title 'Spares within reach of the revision 1.3 patch' \
	  --layout 'the rebuilt 1.2 top, the layout that the revision 1.3 patch starts from,'

# Spares within reach of the logic that revision 1.4 patches, listed from the
# rebuilt 1.3 top before the patch is written
ECO14_SPARES_DEF ?= $(CHECK_ECO_RESULTS)/6_final.def
ECO14_SPARES_RECORD ?= runs/eco_spares_1_4.rst
ECO14_SPARES_TARGETS = read_data=u_reg_bridge.read_hold* fail_flags=u_bist.fail* \
  fail_select=_17052_,u_bist.done* release=_25028_,u_sequencer.release_stack*,u_sequencer.frames_written*7*

.PHONY: eco14-spares
eco14-spares:
	@mkdir -p $(CHECKS)/eco14
	python3 -B scripts/eco_spares.py --def $(ECO14_SPARES_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_RESULTS)/ctp_part.lef) \
	  $(foreach target,$(ECO14_SPARES_TARGETS),--target '$(target)') \
	  --out $(CHECKS)/eco14/spares_before.txt --record $(ECO14_SPARES_RECORD) --command eco14-spares \
	  --title 'Spares within reach of the revision 1.4 patch' \
	  --layout 'the rebuilt 1.3 top, the layout that the revision 1.4 patch starts from,'

# Slack at the endpoints that the revision 1.4 patch reaches, from the
# timing tables of a sign-off run of the 1.3 top and one of the 1.4 top
ECO14_TIMING_BEFORE ?= $(CHECK_SIGNOFF)/ctp_top_eco
ECO14_TIMING_AFTER ?= $(CHECK_SIGNOFF)/ctp_top_eco14
ECO14_TIMING_GROUPS = read_hold='u_reg_bridge.read_hold*' fail='u_bist.fail*' release='u_sequencer.release_*' \
  stack='u_sequencer.stack_busy*' written='u_sequencer.frames_written*' all='*'

.PHONY: eco14-timing
eco14-timing:
	python3 -B scripts/eco_timing.py --before $(ECO14_TIMING_BEFORE) --after $(ECO14_TIMING_AFTER) \
	  $(addprefix --endpoint ,$(ECO14_TIMING_GROUPS)) --mode func --mode bist --mode shift \
	  --corner slow_1p08V_125C --corner fast_1p32V_m40C

# IR drop of both levels at 1.25 times the workload power
IR_PART_LAYOUT ?= $(CHECK_PART_RESULTS)/6_final.def
IR_TOP_LAYOUT ?= $(CHECK_TOP_RESULTS)/6_final.def

ir-budget:
	python3 -B scripts/ir_budget.py \
	  --level ctp_part=$(CHECK_SIGNOFF)/ctp_part/report.json=$(IR_PART_LAYOUT) \
	  --level ctp_top=$(CHECK_TOP_SIGNOFF)/report.json=$(IR_TOP_LAYOUT)

# Show that the budget passes on reports within it and fails on one over it
ir-budget-cases:
	@mkdir -p $(CHECKS)
	@for case in within over; do \
	  echo "ir-budget-cases: $$case"; \
	  if python3 -B scripts/ir_budget.py \
	    --level ctp_part=tests/cases/ir_budget/$$case/ctp_part.json=tests/cases/ir_budget/$$case/ctp_part.def \
	    --level ctp_top=tests/cases/ir_budget/$$case/ctp_top.json=tests/cases/ir_budget/$$case/ctp_top.def \
	    > $(CHECKS)/ir_budget_$$case.log 2>&1; then result=pass; else result=fail; fi; \
	  tail -n 1 $(CHECKS)/ir_budget_$$case.log; \
	  if [ "$$case" = within ] && [ $$result = fail ]; then exit 1; fi; \
	  if [ "$$case" = over ] && [ $$result = pass ]; then exit 1; fi; \
	done
	@echo "ir-budget-cases: both cases judged as expected"

# Flat timing of the top with the partition copies as netlists
FLAT_MODE_FILES = constraints/ctp_top.func.sdc constraints/ctp_top.bist.sdc constraints/ctp_top.shift.sdc
FLAT_ENV = FLAT_MODES="$(FLAT_MODE_FILES)" FLAT_LEFS="$(CHECK_LEFS)" FLAT_THREADS=$(THREADS) \
  FLAT_LIBS_slow="$(call check_libs,slow_1p08V_125C,slow_1p08V_125C)" \
  FLAT_LIBS_fast="$(call check_libs,fast_1p32V_m40C,fast_1p32V_m55C)"
FLAT_FINAL_ENV = FLAT_TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v \
  FLAT_PART_NETLIST=$(CHECK_SIGNOFF)/ctp_part/layout/final.v \
  FLAT_TOP_SPEF_slow=$(CHECK_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_fast=$(CHECK_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
  FLAT_PART_SPEF_slow=$(CHECK_SIGNOFF)/ctp_part/parasitics/slow_1p08V_125C.spef \
  FLAT_PART_SPEF_fast=$(CHECK_SIGNOFF)/ctp_part/parasitics/fast_1p32V_m40C.spef

flat-timing:
	@mkdir -p $(CHECKS)/flat
	$(FLAT_ENV) $(FLAT_FINAL_ENV) FLAT_REPORTS=$(CHECKS)/flat $(call timing_session,scripts/flat_timing.tcl)

# Development run on the placed netlists, without parasitics or clock trees
flat-timing-dev:
	@mkdir -p $(CHECKS)/flat-dev
	$(FLAT_ENV) FLAT_NO_SPEF=1 FLAT_TOP_NETLIST=$(SCAN_TOP_NETLIST) FLAT_PART_NETLIST=$(SCAN_PART_NETLIST) \
	  FLAT_REPORTS=$(CHECKS)/flat-dev $(call timing_session,scripts/flat_timing.tcl)

# Show that flat timing fails on a cut-off parasitics file
flat-timing-faults:
	@mkdir -p $(CHECKS)/flat-fault
	printf '*SPEF "IEEE 1481-1998"\n*DESIGN "ctp_top"\n*DIVIDER /\n' > $(CHECKS)/flat-fault/cut.spef
	@if $(FLAT_ENV) FLAT_MODES=constraints/ctp_top.func.sdc \
	  FLAT_TOP_NETLIST=$(SCAN_TOP_NETLIST) FLAT_PART_NETLIST=$(SCAN_PART_NETLIST) \
	  FLAT_TOP_SPEF_slow=$(CHECKS)/flat-fault/cut.spef FLAT_TOP_SPEF_fast=$(CHECKS)/flat-fault/cut.spef \
	  FLAT_PART_SPEF_slow=$(CHECKS)/flat-fault/cut.spef FLAT_PART_SPEF_fast=$(CHECKS)/flat-fault/cut.spef \
	  FLAT_REPORTS=$(CHECKS)/flat-fault $(call timing_session,scripts/flat_timing.tcl) > $(CHECKS)/flat-fault/check.log 2>&1; then \
	  echo "flat-timing-faults: the cut-off parasitics passed"; exit 1; fi
	grep -E '^(flat|FAIL)' $(CHECKS)/flat-fault/check.log
	@echo "flat-timing-faults: cut-off parasitics caught"

# Markers of the top's DRC inside the kit's SRAMs
# The top's DRC reads the kit's SRAMs inside the hardened partitions, where
# the partition's own run takes them as black boxes, and the kit's GDS of
# the one-port SRAM holds metal1_pin shapes off the 5 nm grid. This check
# passes only if every marker of the rule lies inside a kit SRAM's outline.
DRC_MACROS_RULE ?= metal1_pin_Offgrid
DRC_MACROS_REPORT ?= $(CHECK_TOP_SIGNOFF)/drc/back.lyrdb
DRC_MACROS = python3 -B scripts/check_drc_macros.py --rule $(DRC_MACROS_RULE) \
  --top-def $(CHECK_TOP_RESULTS)/6_final.def --block ctp_part --block-def $(CHECK_PART_RESULTS)/6_final.def \
  $(addprefix --macro ,$(CHECK_SRAMS)) \
  $(addprefix --lef ,$(foreach macro,$(CHECK_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)) \
  --lef $(CHECK_PART_RESULTS)/ctp_part.lef

drc-macros:
	$(DRC_MACROS) --lyrdb $(DRC_MACROS_REPORT)

# Show that the check fails on a marker moved out of the SRAMs
drc-macros-faults:
	@mkdir -p $(CHECKS)/drc-macros
	sed '0,/,1371.72;/s//,500.72;/' $(DRC_MACROS_REPORT) > $(CHECKS)/drc-macros/moved.lyrdb
	@if cmp -s $(DRC_MACROS_REPORT) $(CHECKS)/drc-macros/moved.lyrdb; then echo "drc-macros-faults: fault not planted"; exit 1; fi
	@if $(DRC_MACROS) --lyrdb $(CHECKS)/drc-macros/moved.lyrdb > $(CHECKS)/drc-macros/moved.log; then \
	  echo "drc-macros-faults: the moved marker passed"; exit 1; fi
	grep -E '^(drc-macros|FAIL)' $(CHECKS)/drc-macros/moved.log
	@echo "drc-macros-faults: moved marker caught"

# Antenna ratios on each level's GDS, a driver counting only from the
# metal that joins it (scripts/antenna_gds.py). The top's GDS holds the
# partitions and the SRAMs, so its run counts every gate of the block.
CHECK_THREADS ?= 4
CHECK_PYTHON = $(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the layout viewer's module)) -B
ANTENNA_GDS = $(CHECK_PYTHON) scripts/antenna_gds.py --threads $(CHECK_THREADS)

.PHONY: antenna-gds antenna-gds-part antenna-gds-top antenna-gds-faults drc-windows drc-windows-part drc-windows-top drc-windows-faults
antenna-gds:
	$(MAKE) --no-print-directory -j 2 antenna-gds-part antenna-gds-top

antenna-gds-part:
	$(ANTENNA_GDS) --gds $(CHECK_PART_RESULTS)/6_final.gds --top ctp_part --out $(CHECKS)/antenna-gds/ctp_part

antenna-gds-top:
	$(ANTENNA_GDS) --gds $(CHECK_TOP_RESULTS)/6_final.gds --top ctp_top --out $(CHECKS)/antenna-gds/ctp_top

# Show that the check fails on an inverter planted at the partition's west
# edge whose input alone carries 300 um of Metal1
ANTENNA_GDS_FAULT = import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
  cell = layout.cell("ctp_part"); metal1 = layout.layer(8, 0); \
  cell.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(3.0, 20.0))); \
  cell.shapes(metal1).insert(db.DBox(2.2, 21.52, 3.625, 21.85)); \
  cell.shapes(metal1).insert(db.DBox(2.2, 21.52, 2.7, 321.52)); layout.write(sys.argv[2])
antenna-gds-faults:
	@mkdir -p $(CHECKS)/antenna-gds/faults
	$(CHECK_PYTHON) -c '$(ANTENNA_GDS_FAULT)' $(CHECK_PART_RESULTS)/6_final.gds $(CHECKS)/antenna-gds/faults/long_input.gds
	@if $(ANTENNA_GDS) --gds $(CHECKS)/antenna-gds/faults/long_input.gds --top ctp_part \
	  --out $(CHECKS)/antenna-gds/faults > $(CHECKS)/antenna-gds/faults/long_input.log; then \
	  cat $(CHECKS)/antenna-gds/faults/long_input.log; echo "antenna-gds-faults: long_input passed"; exit 1; fi
	cat $(CHECKS)/antenna-gds/faults/long_input.log
	@grep -q '^FAIL antenna-gds: ctp_part rule/Ant.b_Metal1: 2 gates, at (3.715, 20.960), (3.715, 22.635) um$$' \
	  $(CHECKS)/antenna-gds/faults/long_input.log && \
	  ! grep '^FAIL' $(CHECKS)/antenna-gds/faults/long_input.log | grep -v 'at (3.715, 20.960), (3.715, 22.635) um$$' || \
	  { echo "antenna-gds-faults: the check failed, but not on the planted inverter's two gates alone"; exit 1; }
	@echo "antenna-gds-faults: long_input caught"

# The kit's main deck and extra rules on windows of each level's GDS
# (scripts/drc_windows.py). Sign-off leaves the extra rules out of a
# release run over 10,000 cells, and they take over an hour on the whole
# top; the windows hold the places of the filler-width faults found on the
# 1.4 GDS, a grid of nine over the partition, and the top's spine band,
# channels and edges, each 120 um square with a rim of 10 um left unjudged.
DRC_WINDOWS = $(CHECK_PYTHON) scripts/drc_windows.py --size 120 --margin 10 --threads $(CHECK_THREADS) \
  $(addprefix --macro ,$(CHECK_SRAMS))
DRC_WINDOWS_PART = a1,62.5,1210 a2,687.97,183.61 a3,1055.26,1210 a4,424.875,1099.245 a5,880.91,521.635 \
  a6,123.295,540.08 a7,242.815,427.38 \
  g1,237,212 g2,711,212 g3,1185,212 g4,237,635 g5,711,635 g6,1185,635 g7,237,1058 g8,711,1058 g9,1185,1058
DRC_WINDOWS_TOP = b1,62.5,1421.76 b2,1984.49,1421.76 b3,3767.135,66.43 b4,290.955,184.005 b5,591.43,93.85 \
  s1,580,100 s2,1740,100 s3,2900,100 s4,4060,100 s5,5220,100 \
  c1,1447,835 c2,2899,835 c3,4351,835 e1,5737.92,1421.76 e2,5737.92,60
drc-windows:
	$(MAKE) --no-print-directory -j 2 drc-windows-part drc-windows-top

drc-windows-part:
	$(DRC_WINDOWS) --gds $(CHECK_PART_RESULTS)/6_final.gds --top ctp_part $(addprefix --window ,$(DRC_WINDOWS_PART)) \
	  --out $(CHECKS)/drc-windows/ctp_part

drc-windows-top:
	$(DRC_WINDOWS) --gds $(CHECK_TOP_RESULTS)/6_final.gds --top ctp_top $(addprefix --window ,$(DRC_WINDOWS_TOP)) \
	  --out $(CHECKS)/drc-windows/ctp_top

# Both checks on both levels side by side
.PHONY: gds-checks
gds-checks:
	$(MAKE) --no-print-directory -j 4 antenna-gds-part antenna-gds-top drc-windows-part drc-windows-top

# Show that the window check fails on a Metal2 filler box of 0.6 um planted
# in the middle of the partition's window g5
drc-windows-faults:
	@mkdir -p $(CHECKS)/drc-windows/faults
	$(CHECK_PYTHON) -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell("ctp_part"); cell.shapes(layout.layer(10, 22)).insert(db.DBox(711.0, 635.0, 711.6, 635.6)); \
	  layout.write(sys.argv[2])' $(CHECK_PART_RESULTS)/6_final.gds $(CHECKS)/drc-windows/faults/narrow_fill.gds
	@if $(DRC_WINDOWS) --gds $(CHECKS)/drc-windows/faults/narrow_fill.gds --top ctp_part --window g5,711,635 \
	  --out $(CHECKS)/drc-windows/faults > $(CHECKS)/drc-windows/faults/narrow_fill.log; then \
	  cat $(CHECKS)/drc-windows/faults/narrow_fill.log; echo "drc-windows-faults: narrow_fill passed"; exit 1; fi
	grep FAIL $(CHECKS)/drc-windows/faults/narrow_fill.log
	@[ "$$(grep -c '^FAIL' $(CHECKS)/drc-windows/faults/narrow_fill.log)" = 1 ] && \
	  grep -q '^FAIL drc-windows: g5 rule/M2Fil.a1: ' $(CHECKS)/drc-windows/faults/narrow_fill.log || \
	  { echo "drc-windows-faults: the check failed, but not on the planted box alone"; exit 1; }
	@echo "drc-windows-faults: narrow_fill caught"

# Hand-off report of each level from its whole sign-off run and the logs
# of the project checks that make signoff keeps in $(BUILD)/checks
HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN ?= signoff-$(shell git rev-parse --short HEAD)
HANDOFF_LOGS ?= $(BUILD)/checks

.PHONY: handoff-report
handoff-report:
	python3 -B scripts/handoff_report.py \
	  --level ctp_part=$(CHECK_SIGNOFF)/ctp_part --run ctp_part=$(HANDOFF_RUN) \
	  --level ctp_top=$(CHECK_TOP_SIGNOFF) --run ctp_top=$(HANDOFF_RUN) --config ctp_top=$(CHECK_TOP_CONFIG) \
	  --ir-budget $(HANDOFF_LOGS)/ir-budget.log \
	  --scan ctp_part=$(HANDOFF_LOGS)/scan-part.log --scan ctp_top=$(HANDOFF_LOGS)/scan-top.log \
	  --xprop ctp_part=$(HANDOFF_LOGS)/xprop-part.log --xprop ctp_top=$(HANDOFF_LOGS)/xprop-top.log \
	  --pending signoff/pending --out $(HANDOFF)

# Placed cell counts of both final layouts
.PHONY: cell-counts
cell-counts:
	python3 -B scripts/cell_counts.py --def $(CHECK_PART_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(foreach macro,$(CHECK_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef))
	python3 -B scripts/cell_counts.py --def $(CHECK_TOP_RESULTS)/6_final.def --lef $(CHECK_PART_RESULTS)/ctp_part.lef

# Setup slack through the candidate points of the revision 1.3 patch, on
# the 1.2 top with its own sign-off parasitics (make signoff-top-run) at
# the slow corner
ECO_CANDIDATES_SIGNOFF ?= $(CHECK_SIGNOFF)/ctp_top
eco-candidates:
	@mkdir -p $(CHECKS)/eco
	ECO_TIMING_NETLIST=$(ECO_CANDIDATES_SIGNOFF)/layout/final.v \
	  ECO_TIMING_SPEF=$(ECO_CANDIDATES_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  ECO_TIMING_LIBS="$(call check_libs,slow_1p08V_125C,slow_1p08V_125C) $(CHECK_PART_RESULTS)/ctp_part_slow.lib" \
	  ECO_TIMING_SDC=constraints/ctp_top.func.sdc SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow SIGNOFF_MODE=func \
	  $(call timing_session,scripts/eco_candidates.tcl) > $(CHECKS)/eco/candidates.log 2>&1 || { tail -n 20 $(CHECKS)/eco/candidates.log; exit 1; }
	grep -E '^(eco-candidates|FAIL)' $(CHECKS)/eco/candidates.log
	grep -q '^eco-candidates: done' $(CHECKS)/eco/candidates.log
