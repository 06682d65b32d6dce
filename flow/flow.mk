# Layout flow

include tools/pnr.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
LAYOUT_CORES ?= 4

# Last stage of place-part and place-top: gpl (global placement) or dpl
STAGE ?= dpl
STAGE_STEM_gpl = 3_3_place_gp
STAGE_STEM_dpl = 3_place
STAGE_DEFS_gpl = 2_1_floorplan 2_floorplan 3_3_place_gp
STAGE_DEFS_dpl = 2_1_floorplan 2_floorplan 3_3_place_gp 3_place

# Run the flow's make for one level: config, work folder
# The netlist comes from synthesis, so the flow's make is told (-o) that its
# own synthesis results are up to date. The flow's make runs one job at a
# time: its stages write their constraints beside their databases, and a
# parallel make asked for a stage's constraints before that stage ran.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES)

# Refresh a file only when its content changes: new content file, target
define refresh
	if cmp -s $(1) $(2); then rm -f $(1); else mv $(1) $(2); fi
endef

# Fill a level's merged GDS for density: results, top cell, hardened blocks,
# TopMetal2 fill rows
# The router's database carries no fill, and the kit's own fill script is
# slow on a large die, so the fill is drawn on the GDS alone.
density_fill = klayout -b -r flow/common/density_fill.py -rd input=$(1)/6_1_merged.gds -rd def=$(1)/6_final.def \
  -rd top=$(2) -rd hardened=$(3) -rd topmetal2_rows=$(4)

# Write a level's final GDS: fill command, results, logs
# The flow's merge stamps 6_1_merged.gds with its dates. They never reach
# 6_final.gds, but zeroing them lets the merged GDS of two builds be
# compared byte for byte too.
define finish_gds
	python3 -B flow/common/gds_records.py undate $(2)/6_1_merged.gds
	$(1) -rd output=$(2)/6_final.fill.gds > $(3)/6_2_density_fill.log 2>&1
	mv $(2)/6_final.fill.gds $(2)/6_final.gds
	tail -n 12 $(3)/6_2_density_fill.log
endef

# Restart a stage whose inputs changed: results, stamp name, first result, inputs
# The stamp holds the hash of each input's content alone, so a netlist taken
# from another folder with the same content restarts nothing.
define stage_inputs
	@mkdir -p $(1)/stamps
	@for input in $(4); do sha256sum < $$input || exit 1; done > $(1)/stamps/$(2).new
	@if ! cmp -s $(1)/stamps/$(2).new $(1)/stamps/$(2); then \
	  echo "flow: inputs of $(2) changed, restarting at $(3)"; \
	  rm -f $(1)/$(3); mv $(1)/stamps/$(2).new $(1)/stamps/$(2); \
	else rm -f $(1)/stamps/$(2).new; fi
endef

# Bring in the netlist and a wrapper that sources the SDC in place: results, netlist, SDC
define netlist_inputs
	@mkdir -p $(1)
	@cp $(2) $(1)/1_2_yosys.v.new
	@$(call refresh,$(1)/1_2_yosys.v.new,$(1)/1_2_yosys.v)
	@echo "source $(abspath $(3))" > $(1)/1_2_yosys.sdc.new
	@$(call refresh,$(1)/1_2_yosys.sdc.new,$(1)/1_2_yosys.sdc)
endef

# Partition
PART_NETLIST ?= $(BUILD)/synth/ctp_part/netlist.v
PART_FLOW_SDC ?= constraints/ctp_part.func.sdc
PART_WORK ?= $(BUILD)/ctp_part
PART_CONFIG = flow/ctp_part/config.mk
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/ctp_part/base
PART_LOGS = $(PART_WORK)/logs/ihp-sg13g2/ctp_part/base
PART_REPORTS = $(PART_WORK)/reports/ihp-sg13g2/ctp_part/base
PART_ORFS = $(call orfs,$(PART_CONFIG),$(PART_WORK)) \
  -o $(abspath $(PART_RESULTS))/1_2_yosys.v -o $(abspath $(PART_RESULTS))/1_2_yosys.sdc

PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS = $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PART_LEFS = $(PLATFORM_LEFS) $(SRAM_LEFS)

# Liberty of each corner
corner_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(2).lib)
LIBS_slow = $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
LIBS_fast = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
LIBS_typ = $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)

# Wire capacitance of each corner against the flow's extraction, as
# sign-off scales its own (slow with maximum, fast with minimum RC)
export CAP_SCALE_slow = 1.12
export CAP_SCALE_fast = 0.88
export CAP_SCALE_typ = 1.0

PART_SYNTH_INPUTS = $(PART_NETLIST) $(PART_FLOW_SDC) constraints/ctp_part.common.sdc
PART_FLOORPLAN_INPUTS = $(PART_CONFIG) flow/common/outline.tcl flow/common/scan_swap.tcl \
  flow/common/tracks.tcl flow/ctp_part/macros.tcl flow/ctp_part/pdn.tcl flow/ctp_part/pdn_vias.tcl flow/common/pdn_check.tcl
PART_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/ctp_part/pins.tcl flow/common/place_repair.tcl flow/common/place_gate.tcl \
  flow/common/signal_tree.tcl
PART_CTS_INPUTS = flow/common/backend.mk flow/common/spares.tcl flow/common/cts_post.tcl
PART_ROUTE_INPUTS = flow/common/route_setup.tcl flow/common/antenna.tcl flow/common/decap.tcl flow/common/route_eco.tcl \
  flow/common/extract_routed.tcl

.PHONY: part-inputs floorplan-part place-part restart-part-floorplan restart-part-place \
  abstract-part check-part

part-inputs: $(PART_NETLIST)
	$(call netlist_inputs,$(PART_RESULTS),$(PART_NETLIST),$(PART_FLOW_SDC))
	$(call stage_inputs,$(PART_RESULTS),synth,1_synth.odb,$(PART_SYNTH_INPUTS))
	$(call stage_inputs,$(PART_RESULTS),floorplan,2_1_floorplan.odb,$(PART_FLOORPLAN_INPUTS))
	$(call stage_inputs,$(PART_RESULTS),place,3_1_place_gp_skip_io.odb,$(PART_PLACE_INPUTS))
	$(call stage_inputs,$(PART_RESULTS),cts,4_1_cts.odb,$(PART_CTS_INPUTS))
	$(call stage_inputs,$(PART_RESULTS),route,5_1_grt.odb,$(PART_ROUTE_INPUTS))

floorplan-part: part-inputs
	$(PART_ORFS) $(abspath $(PART_RESULTS))/2_floorplan.odb
	$(MAKE) --no-print-directory -f flow/flow.mk $(PART_RESULTS)/2_1_floorplan.def $(PART_RESULTS)/2_floorplan.def

place-part: part-inputs
	$(PART_ORFS) $(abspath $(PART_RESULTS))/$(STAGE_STEM_$(STAGE)).odb $(abspath $(PART_RESULTS))/2_floorplan.sdc \
	  $(if $(filter dpl,$(STAGE)),$(abspath $(PART_RESULTS))/3_place.sdc)
	$(MAKE) --no-print-directory -f flow/flow.mk $(foreach stem,$(STAGE_DEFS_$(STAGE)),$(PART_RESULTS)/$(stem).def) \
	  $(PART_RESULTS)/$(STAGE_STEM_$(STAGE)).v $(if $(filter dpl,$(STAGE)),$(PART_IMAGE))

restart-part-floorplan:
	rm -f $(PART_RESULTS)/2_1_floorplan.odb
	$(MAKE) --no-print-directory -f flow/flow.mk place-part

restart-part-place:
	rm -f $(PART_RESULTS)/3_1_place_gp_skip_io.odb
	$(MAKE) --no-print-directory -f flow/flow.mk place-part

check-part:
	python3 scripts/check_floorplan.py --level part --config $(PART_CONFIG) \
	  --floorplan $(PART_RESULTS)/2_1_floorplan.def --placed $(PART_RESULTS)/$(STAGE_STEM_$(STAGE)).def \
	  $(addprefix --lef ,$(PART_LEFS)) $(if $(filter dpl,$(STAGE)),--legalized)

# Show that the check fails on a turned macro and on a pin on the north edge
PART_CHECK = python3 scripts/check_floorplan.py --level part --config $(PART_CONFIG) \
  --floorplan $(PART_RESULTS)/2_1_floorplan.def $(addprefix --lef ,$(PART_LEFS))
PART_PLACED_DEF = $(PART_RESULTS)/$(STAGE_STEM_$(STAGE)).def

# Show that the spare step stops on a cut scan link (FLW 945)
.PHONY: spares-faults
spares-faults:
	@mkdir -p $(PART_RESULTS)/faults
	@if FAULT_DB=$(abspath $(PART_RESULTS))/3_place.odb SPARES_SCRIPT=flow/common/spares.tcl \
	  $(LAYOUT_EXE) -no_init -threads $(LAYOUT_CORES) -exit flow/common/faults/spares_cut_link.tcl \
	  > $(PART_RESULTS)/faults/spares_cut_link.log 2>&1; then \
	  echo "spares-faults: cut_link passed the spare step"; exit 1; fi
	@grep -E '^fault:|FLW-0945' $(PART_RESULTS)/faults/spares_cut_link.log
	@grep -q 'FLW-0945' $(PART_RESULTS)/faults/spares_cut_link.log || \
	  { echo "spares-faults: the spare step stopped, but not on the chain check"; exit 1; }
	@echo "spares-faults: cut_link caught"

.PHONY: check-part-faults
check-part-faults:
	sed -E '/^ *- u_banks\.g_bank\\\[0\\\]\.u_sram\.u_macro /s/\) N ;/) E ;/' $(PART_PLACED_DEF) > $(PART_RESULTS)/fault_turned_macro.def
	awk '/^DIEAREA/ {top = $$8} /^ *- out_valid / {pin = 1} \
	  pin && /PLACED/ {sub(/\( [0-9]+ [0-9]+ \) N/, "( " $$4 " " top - 360 " ) S"); pin = 0} {print}' \
	  $(PART_PLACED_DEF) > $(PART_RESULTS)/fault_north_pin.def
	@for fault in turned_macro north_pin; do \
	  echo "check-part-faults: $$fault"; \
	  if $(PART_CHECK) --placed $(PART_RESULTS)/fault_$$fault.def > $(PART_RESULTS)/fault_$$fault.log; then \
	    echo "check-part-faults: $$fault passed the check"; exit 1; fi; \
	  grep FAIL $(PART_RESULTS)/fault_$$fault.log; \
	  echo "check-part-faults: $$fault caught"; \
	done

PART_IMAGE ?= doc/images/ctp_part_place.png
$(PART_IMAGE): $(PART_RESULTS)/3_place.def
	@mkdir -p $(dir $@)
	IMAGE_LEFS="$(PART_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=2.8 \
	  IMAGE_LAYERS="TopMetal1" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(PART_LOGS)/image.log 2>&1
	magick $@ -colors 32 -strip PNG8:$@

# Write each corner's view in a session of its own, from an SDC without the
# port driving cell, because several loaded corners give every view the slow
# clock-to-output and the driving cell would count into every arc.
# The views come from the placed partition until it is routed, and
# final-part writes them again from the routed one (PART_ABSTRACT_STAGE).
PART_ABSTRACT_STAGE ?= 3_place
PART_ABSTRACT = $(PART_RESULTS)/ctp_part.lef $(foreach corner,slow fast typ,$(PART_RESULTS)/ctp_part_$(corner).lib)
abstract-part: $(PART_ABSTRACT)

$(PART_RESULTS)/ctp_part.lef $(foreach corner,slow fast typ,$(PART_RESULTS)/ctp_part_$(corner).lib) &: \
    $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).odb $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).sdc
	grep -v set_driving_cell $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).sdc > $(PART_RESULTS)/$(PART_ABSTRACT_STAGE).abstract.sdc
	$(foreach corner,slow fast typ,\
	  RESULTS_DIR=$(PART_RESULTS) ABSTRACT_STAGE=$(PART_ABSTRACT_STAGE) ABSTRACT_CORNER=$(corner) \
	    $(if $(filter 6_final,$(PART_ABSTRACT_STAGE)),ABSTRACT_SPEF=$(PART_SPEF_$(corner))) \
	    ABSTRACT_LIBS="$(LIBS_$(corner))" ABSTRACT_CAP_SCALE=$(CAP_SCALE_$(corner)) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_EXE) -no_init -threads $(LAYOUT_CORES) -exit flow/common/abstract.tcl \
	    > $(PART_LOGS)/abstract_$(corner).log 2>&1 &&) true
	echo $(PART_ABSTRACT_STAGE) > $(PART_RESULTS)/abstract_stage.txt

# Clock tree, routing and finishing
# Each target runs the flow's own steps from the last database that is up
# to date. Judge a change at global routing (grt-part) before routing in
# detail.
.PHONY: cts-part grt-part route-part finish-part gds-part final-part

cts-part: part-inputs
	$(PART_ORFS) $(abspath $(PART_RESULTS))/4_cts.odb $(abspath $(PART_RESULTS))/4_cts.sdc
	$(MAKE) --no-print-directory -f flow/flow.mk $(PART_RESULTS)/4_cts.def

grt-part: part-inputs
	$(PART_ORFS) $(abspath $(PART_RESULTS))/5_1_grt.odb $(abspath $(PART_RESULTS))/5_1_grt.sdc

route-part: part-inputs
	$(PART_ORFS) $(abspath $(PART_RESULTS))/5_route.odb $(abspath $(PART_RESULTS))/5_route.sdc

finish-part: part-inputs
	$(PART_ORFS) $(abspath $(PART_LOGS))/6_report.log $(abspath $(PART_RESULTS))/6_final.sdc

# The partition's TopMetal2 fill lies only under the top's TopMetal2
# straps (15 um wide, 50 um pitch, VSS 25 um above VDD). With the partition
# row at y = 200.34 um in the top, they cover 8.5 to 23.5 um and 33.5 to
# 48.5 um of every 50 um of the partition. The fill boxes take the largest
# filler width of 10 um, so the rows are 10 um high every 25 um from 11 um,
# under the middle of each strap. Move them with the top's grid or
# partition row.
PART_TOPMETAL2_FILL_ROWS ?= 25.0,11.0,10.0
PART_FILL = $(call density_fill,$(PART_RESULTS),ctp_part,,$(PART_TOPMETAL2_FILL_ROWS))

gds-part: finish-part
	$(PART_ORFS) $(abspath $(PART_RESULTS))/6_1_merged.gds
	$(call finish_gds,$(PART_FILL),$(PART_RESULTS),$(PART_LOGS))

# Sign-off's extraction of the routed partition, for its timing views
# It is redone whenever the routed DEF or GDS changes.
PART_PARASITICS ?= $(BUILD)/signoff/ctp_part.parasitics
PART_SPEF_slow = $(PART_PARASITICS)/parasitics/slow_1p08V_125C.spef
PART_SPEF_fast = $(PART_PARASITICS)/parasitics/fast_1p32V_m40C.spef
PART_SPEF_typ = $(PART_PARASITICS)/parasitics/typ_1p20V_25C.spef
PARASITICS_THREADS ?= 4

.PHONY: parasitics-part
parasitics-part: gds-part
	@if [ "$$(cat $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.gds | sha256sum)" != "$$(cat $(PART_RESULTS)/stamps/parasitics 2>/dev/null)" ] \
	  || [ ! -f $(PART_SPEF_slow) ] || [ ! -f $(PART_SPEF_fast) ] || [ ! -f $(PART_SPEF_typ) ]; then \
	  echo "flow: sign-off extraction of the routed partition"; \
	  signoff run signoff/ctp_part.toml --only parasitics -j $(PARASITICS_THREADS) -D layout=$(PART_RESULTS) \
	    -D synthesis=$(BUILD)/synth/ctp_part --out $(PART_PARASITICS) > $(PART_LOGS)/6_3_parasitics.log 2>&1 || exit 1; \
	  grep -q '^PASS  parasitics' $(PART_LOGS)/6_3_parasitics.log || { tail -n 5 $(PART_LOGS)/6_3_parasitics.log; exit 1; }; \
	  cat $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.gds | sha256sum > $(PART_RESULTS)/stamps/parasitics; \
	  rm -f $(PART_RESULTS)/ctp_part.lef; \
	fi

final-part: parasitics-part
	$(MAKE) --no-print-directory -f flow/flow.mk abstract-part PART_ABSTRACT_STAGE=6_final

# Top level
TOP_NETLIST ?= $(BUILD)/synth/ctp_top/netlist.v
TOP_FLOW_SDC ?= constraints/ctp_top.func.sdc
TOP_WORK ?= $(BUILD)/ctp_top
TOP_CONFIG = flow/ctp_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ctp_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/ctp_top/base
TOP_ORFS = $(call orfs,$(TOP_CONFIG),$(TOP_WORK)) PART_RESULTS=$(abspath $(PART_RESULTS)) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

TOP_SYNTH_INPUTS = $(TOP_NETLIST) $(TOP_FLOW_SDC) constraints/ctp_top.common.sdc $(PART_ABSTRACT)
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) flow/common/outline.tcl flow/common/scan_swap.tcl \
  flow/common/tracks.tcl flow/ctp_top/macros.tcl flow/ctp_top/pdn.tcl flow/ctp_top/taps.tcl flow/ctp_top/stacks.tcl flow/common/pdn_check.tcl
TOP_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/ctp_top/pins.tcl flow/ctp_top/pin_positions.tcl flow/common/place_repair.tcl flow/common/place_gate.tcl \
  flow/common/signal_tree.tcl
TOP_CTS_INPUTS = flow/common/backend.mk flow/common/spares.tcl flow/common/cts_post.tcl flow/ctp_top/cts_post.tcl
TOP_ROUTE_INPUTS = flow/common/route_setup.tcl flow/ctp_top/block_antennas.tcl flow/common/antenna.tcl flow/common/decap.tcl \
  flow/common/route_eco.tcl flow/common/eco_hold.tcl flow/common/extract_routed.tcl

.PHONY: top-inputs place-top restart-top-floorplan restart-top-place check-top

top-inputs: $(TOP_NETLIST) $(PART_ABSTRACT)
	$(call netlist_inputs,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_FLOW_SDC))
	$(call stage_inputs,$(TOP_RESULTS),synth,1_synth.odb,$(TOP_SYNTH_INPUTS))
	$(call stage_inputs,$(TOP_RESULTS),floorplan,2_1_floorplan.odb,$(TOP_FLOORPLAN_INPUTS))
	$(call stage_inputs,$(TOP_RESULTS),place,3_1_place_gp_skip_io.odb,$(TOP_PLACE_INPUTS))
	$(call stage_inputs,$(TOP_RESULTS),cts,4_1_cts.odb,$(TOP_CTS_INPUTS))
	$(call stage_inputs,$(TOP_RESULTS),route,5_1_grt.odb,$(TOP_ROUTE_INPUTS))

place-top: top-inputs
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/$(STAGE_STEM_$(STAGE)).odb $(abspath $(TOP_RESULTS))/2_floorplan.sdc \
	  $(if $(filter dpl,$(STAGE)),$(abspath $(TOP_RESULTS))/3_place.sdc)
	$(MAKE) --no-print-directory -f flow/flow.mk $(foreach stem,$(STAGE_DEFS_$(STAGE)),$(TOP_RESULTS)/$(stem).def) \
	  $(TOP_RESULTS)/$(STAGE_STEM_$(STAGE)).v $(if $(filter dpl,$(STAGE)),$(TOP_IMAGE))

restart-top-floorplan:
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	$(MAKE) --no-print-directory -f flow/flow.mk place-top

restart-top-place:
	rm -f $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
	$(MAKE) --no-print-directory -f flow/flow.mk place-top

check-top:
	python3 scripts/check_floorplan.py --level top --config $(TOP_CONFIG) \
	  --floorplan $(TOP_RESULTS)/2_1_floorplan.def --placed $(TOP_RESULTS)/$(STAGE_STEM_$(STAGE)).def \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(PART_RESULTS)/ctp_part.lef) $(if $(filter dpl,$(STAGE)),--legalized)

# Clock tree, routing and finishing, as for the partition
# The top's GDS takes in the partition's filled GDS.
.PHONY: cts-top grt-top route-top finish-top gds-top final-top

cts-top: top-inputs
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/4_cts.odb $(abspath $(TOP_RESULTS))/4_cts.sdc

grt-top: top-inputs
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/5_1_grt.odb $(abspath $(TOP_RESULTS))/5_1_grt.sdc

route-top: top-inputs
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/5_route.odb $(abspath $(TOP_RESULTS))/5_route.sdc

# Hold repair of the shift mode on the routed top
# The flow times the functional mode, in which the TAP's and the fabric's
# crossings into core_clk are asynchronous. The shift mode clocks them from
# one tester clock, and sign-off found the crossing from the TAP's
# bist_request into the BIST's synchronizer 2 ps short of hold at the
# typical corner, which the flow does not load. The repair runs on the
# routed database before the filler cells go in, with every corner loaded,
# and is redone whenever the routed database changes. Its buffers took a
# register read path of the functional mode 0.16 ns under its slack, so
# setup of the functional mode is repaired again after it, and its hold
# too: release 1.1 left the removal check of trst_n into the TAP 0.028 ns
# over hold at the fast corner, since no hold repair of the functional
# mode ran on the routed wires. Both passes keep 0.1 ns, so that sign-off
# reads at least 0.05 ns and a later reroute near the TAP has some in hand.
TOP_ECO_HOLD_SDC = constraints/ctp_top.shift.sdc
TOP_ECO_CORNERS = slow fast typ
TOP_ECO_HOLD_MARGIN = 0.1

.PHONY: eco-top
eco-top: top-inputs
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/5_2_route.odb
	@if [ "$$({ sha256sum < $(TOP_RESULTS)/5_2_route.odb; echo '$(TOP_ECO_CORNERS) $(TOP_ECO_HOLD_MARGIN)'; } | sha256sum)" \
	  != "$$(cat $(TOP_RESULTS)/stamps/eco_hold 2>/dev/null)" ]; then \
	  echo "flow: hold repair of the shift mode on the routed top"; \
	  ECO_HOLD_SDC=$(abspath $(TOP_ECO_HOLD_SDC)) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_eco \
	    CORNERS="$(TOP_ECO_CORNERS)" > /dev/null || exit 1; \
	  grep -q "^eco_hold: written" $(TOP_LOGS)/5_2_route_eco.log || exit 1; \
	  grep -E "^eco:|Number of violations" $(TOP_LOGS)/5_2_route_eco.log | tail -n 4; \
	  echo "flow: setup repair of the functional mode after the hold repair"; \
	  ECO_HOLD_SDC=$(abspath $(TOP_FLOW_SDC)) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_eco_setup \
	    CORNERS="slow fast" > /dev/null || exit 1; \
	  grep -q "^eco_hold: written" $(TOP_LOGS)/5_2_route_eco_setup.log || exit 1; \
	  grep -E "^eco:|Number of violations" $(TOP_LOGS)/5_2_route_eco_setup.log | tail -n 4; \
	  { sha256sum < $(TOP_RESULTS)/5_2_route.odb; echo '$(TOP_ECO_CORNERS) $(TOP_ECO_HOLD_MARGIN)'; } | sha256sum > $(TOP_RESULTS)/stamps/eco_hold; \
	fi

finish-top: eco-top
	$(TOP_ORFS) $(abspath $(TOP_LOGS))/6_report.log $(abspath $(TOP_RESULTS))/6_final.sdc

TOP_FILL = $(call density_fill,$(TOP_RESULTS),ctp_top,ctp_part,)

gds-top: finish-top $(PART_RESULTS)/6_final.gds
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/6_1_merged.gds
	$(call finish_gds,$(TOP_FILL),$(TOP_RESULTS),$(TOP_LOGS))

final-top: gds-top

# Write each level's final GDS a second time from the same merged GDS and
# DEF, and compare the two by sha256
.PHONY: gds-repeat gds-repeat-part gds-repeat-top gds-repeat-top-eco gds-repeat-top-eco14 gds-repeat-faults
GDS_REPEAT_PART_REFERENCE ?= $(PART_RESULTS)/6_final.gds
GDS_REPEAT_TOP_REFERENCE ?= $(TOP_RESULTS)/6_final.gds

# Fill again into a scratch file and compare: fill command, results, logs, reference
define repeat_gds
	@test -f $(4) || { echo "FAIL gds-repeat: no $(4) to compare with"; exit 1; }
	@echo "gds-repeat: filling $(2)/6_1_merged.gds again, log in $(3)/6_2_density_fill_repeat.log"
	@$(1) -rd output=$(2)/6_final.repeat.gds > $(3)/6_2_density_fill_repeat.log 2>&1 || \
	  { tail -n 20 $(3)/6_2_density_fill_repeat.log; exit 1; }
	@python3 -B flow/common/gds_records.py compare $(4) $(2)/6_final.repeat.gds
	@rm -f $(2)/6_final.repeat.gds
endef

gds-repeat: gds-repeat-part gds-repeat-top gds-repeat-top-eco gds-repeat-top-eco14

gds-repeat-part:
	$(call repeat_gds,$(PART_FILL),$(PART_RESULTS),$(PART_LOGS),$(GDS_REPEAT_PART_REFERENCE))

gds-repeat-top:
	$(call repeat_gds,$(TOP_FILL),$(TOP_RESULTS),$(TOP_LOGS),$(GDS_REPEAT_TOP_REFERENCE))

GDS_REPEAT_TOP_ECO_REFERENCE ?= $(ECO_RESULTS)/6_final.gds
gds-repeat-top-eco:
	$(call repeat_gds,$(ECO_FILL),$(ECO_RESULTS),$(ECO_LOGS),$(GDS_REPEAT_TOP_ECO_REFERENCE))

GDS_REPEAT_TOP_ECO14_REFERENCE ?= $(ECO14_RESULTS)/6_final.gds
gds-repeat-top-eco14:
	$(call repeat_gds,$(ECO14_FILL),$(ECO14_RESULTS),$(ECO14_LOGS),$(GDS_REPEAT_TOP_ECO14_REFERENCE))

# Show that the comparison fails on a dated GDS
# The copy of the partition's GDS gets the year 2026 in the modification
# date of its library record, which follows the 6-byte HEADER record.
GDS_REPEAT_FAULTS = $(PART_RESULTS)/faults
gds-repeat-faults:
	@mkdir -p $(GDS_REPEAT_FAULTS)
	@cp $(PART_RESULTS)/6_final.gds $(GDS_REPEAT_FAULTS)/6_final.dated.gds
	@printf '\007\352' | dd of=$(GDS_REPEAT_FAULTS)/6_final.dated.gds bs=1 seek=10 conv=notrunc status=none
	@! cmp -s $(PART_RESULTS)/6_final.gds $(GDS_REPEAT_FAULTS)/6_final.dated.gds || \
	  { echo "gds-repeat-faults: the copy was dated already"; exit 1; }
	@if $(MAKE) --no-print-directory -f flow/flow.mk gds-repeat-part \
	  GDS_REPEAT_PART_REFERENCE=$(GDS_REPEAT_FAULTS)/6_final.dated.gds > $(GDS_REPEAT_FAULTS)/gds_repeat_dated.log 2>&1; then \
	  cat $(GDS_REPEAT_FAULTS)/gds_repeat_dated.log; echo "gds-repeat-faults: dated passed the comparison"; exit 1; fi
	@grep -E '^(gds-repeat|PASS|FAIL)' $(GDS_REPEAT_FAULTS)/gds_repeat_dated.log
	@grep -q '^FAIL gds-repeat: .* first in BGNLIB' $(GDS_REPEAT_FAULTS)/gds_repeat_dated.log || \
	  { echo "gds-repeat-faults: the comparison failed, but not on the library date"; exit 1; }
	@rm -f $(PART_RESULTS)/6_final.repeat.gds
	@echo "gds-repeat-faults: dated caught"

# Record the routed databases of releases 1.2 and 1.3
# The metal-only patches start from the routed databases of the releases
# they patch. The record holds the sha256 of each routed DEF that a patch
# starts from, and is written only from a build whose filled GDS carry the
# checksums of the 1.2 and 1.3 manifests, which holds only with the fill
# that those releases were made with.
ROUTED_BASES = runs/routed_bases.csv
.PHONY: routed-bases
routed-bases:
	@for view in 1.2,ctp_part/ctp_part.gds,$(PART_RESULTS)/6_final.gds,$(ECO_BASE_MANIFEST) \
	    1.2,ctp_top/ctp_top.gds,$(TOP_RESULTS)/6_final.gds,$(ECO_BASE_MANIFEST) \
	    1.3,ctp_top/ctp_top.gds,$(ECO_RESULTS)/6_final.gds,$(ECO14_BASE_MANIFEST); do \
	  set -- $$(echo "$$view" | tr , ' '); release=$$1; name=$$2; file=$$3; manifest=$$4; \
	  expected=$$(awk -F, -v name=$$name '$$1 == name {print $$3; exit}' $$manifest); \
	  actual=$$(sha256sum < $$file | cut -d' ' -f1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "FAIL routed-bases: $$file is $$actual, release $$release has $$expected"; exit 1; fi; \
	  echo "routed-bases: $$file equals release $$release's $$name"; \
	done
	@{ echo "# Generated by make routed-bases from a build whose filled GDS equal the 1.2 and 1.3 manifests"; \
	  echo "release,level,file,sha256"; \
	  echo "1.2,ctp_part,6_final.def,$$(sha256sum < $(PART_RESULTS)/6_final.def | cut -d' ' -f1)"; \
	  echo "1.2,ctp_top,6_final.def,$$(sha256sum < $(TOP_RESULTS)/6_final.def | cut -d' ' -f1)"; \
	  echo "1.3,ctp_part,6_final.def,$$(sha256sum < $(PART_RESULTS)/6_final.def | cut -d' ' -f1)"; \
	  echo "1.3,ctp_top,6_final.def,$$(sha256sum < $(ECO_RESULTS)/6_final.def | cut -d' ' -f1)"; \
	} > $(ROUTED_BASES)
	@cat $(ROUTED_BASES)

# Compare a rebuilt routed base with the record: release, target name,
# level=DEF pairs, results folder
# The filled GDS of a base follows the fill script, which a later release
# may change, so the check holds the routed DEF, which the patch starts
# from, to the record of routed-bases.
define base_check
	@mkdir -p $(4)
	@for view in $(3); do \
	  level=$${view%%=*}; file=$${view#*=}; \
	  expected=$$(awk -F, -v release=$(1) -v level=$$level '$$1 == release && $$2 == level {print $$4; exit}' $(ROUTED_BASES)); \
	  actual=$$(sha256sum < $$file | cut -d' ' -f1); \
	  if [ -z "$$expected" ]; then echo "FAIL $(2): release $(1) $$level is not in $(ROUTED_BASES)"; exit 1; fi; \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "FAIL $(2): $$file is $$actual, release $(1) has $$expected"; exit 1; fi; \
	  echo "$(2): $$file is $$actual, equal to the routed $$level of release $(1)"; \
	done | tee $(4)/base_check.txt
endef

# Revision 1.3: metal-only patch of the routed top
# The patch starts from the routed top of release 1.2, which must be the
# released layout: its routed DEF and the partition's must equal the
# record of routed-bases. The patch rewires spare cells alone, routes the
# touched nets again, and ends with the same results as the full flow in a
# flow variant of its own (6_final.odb, .def, .v, .sdc and the filled GDS).
# It is redone whenever the base database, the patch or its script
# changes, and its GDS whenever the patched database, the partition's GDS
# or the fill script changes.
ECO_VARIANT = eco13
ECO_SCRIPT = flow/ctp_top/eco_1_3.tcl
ECO_BASE_MANIFEST = runs/manifest_1_2.csv
ECO_HELD_CELLS = u_tap.*
ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ctp_top/$(ECO_VARIANT)
ECO_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/ctp_top/$(ECO_VARIANT)
ECO_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/ctp_top/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) PART_RESULTS=$(abspath $(PART_RESULTS))
ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_SCRIPT) flow/common/eco_func.tcl \
  flow/common/route_setup.tcl
ECO_FILL = $(call density_fill,$(ECO_RESULTS),ctp_top,ctp_part,)
ECO_FINISH_INPUTS = $(ECO_RESULTS)/6_1_fill.odb $(PART_RESULTS)/6_final.gds flow/common/density_fill.py

.PHONY: eco-base-check eco-route-top eco-finish-top final-top-eco

# Compare the rebuilt base with the routed 1.2 layouts
eco-base-check:
	$(call base_check,1.2,eco-base-check,ctp_part=$(PART_RESULTS)/6_final.def ctp_top=$(TOP_RESULTS)/6_final.def,$(ECO_RESULTS))

# Patch and route
eco-route-top: eco-base-check
	@mkdir -p $(ECO_RESULTS)/stamps $(ECO_LOGS) $(ECO_REPORTS)
	@for input in $(ECO_INPUTS); do sha256sum < $$input || exit 1; done > $(ECO_RESULTS)/stamps/route.new
	@if ! cmp -s $(ECO_RESULTS)/stamps/route.new $(ECO_RESULTS)/stamps/route || [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  echo "flow: metal-only patch of the routed top ($(ECO_SCRIPT))"; \
	  rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/stamps/finish; \
	  cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb; \
	  cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc; \
	  ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) ECO_HELD_CELLS="$(ECO_HELD_CELLS)" ECO_NET_PREFIX=eco13_ $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_func.tcl) \
	    RUN_LOG_NAME_STEM=6_0_eco > /dev/null || { tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1; }; \
	  grep -q "^eco: written" $(ECO_LOGS)/6_0_eco.log || exit 1; \
	  grep -E "^eco:|Number of violations|Total wire length" $(ECO_LOGS)/6_0_eco.log | tail -n 8; \
	  cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/5_route.sdc; \
	  mv $(ECO_RESULTS)/stamps/route.new $(ECO_RESULTS)/stamps/route; \
	else rm -f $(ECO_RESULTS)/stamps/route.new; fi

# Final report, netlist, DEF and GDS of the patched top
eco-finish-top: eco-route-top $(PART_RESULTS)/6_final.gds
	@if [ "$$(cat $(ECO_FINISH_INPUTS) | sha256sum)" != "$$(cat $(ECO_RESULTS)/stamps/finish 2>/dev/null)" ] \
	  || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "flow: final report and GDS of the patched top"; \
	  $(ECO_ORFS) do-6_report do-6_final.sdc > $(ECO_LOGS)/6_report_make.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_report_make.log; exit 1; }; \
	  $(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds_make.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_gds_make.log; exit 1; }; \
	  python3 -B flow/common/gds_records.py undate $(ECO_RESULTS)/6_1_merged.gds; \
	  $(ECO_FILL) -rd output=$(ECO_RESULTS)/6_final.fill.gds > $(ECO_LOGS)/6_2_density_fill.log 2>&1 || exit 1; \
	  mv $(ECO_RESULTS)/6_final.fill.gds $(ECO_RESULTS)/6_final.gds; \
	  tail -n 12 $(ECO_LOGS)/6_2_density_fill.log; \
	  cat $(ECO_FINISH_INPUTS) | sha256sum > $(ECO_RESULTS)/stamps/finish; \
	fi

final-top-eco: eco-finish-top

# Show that the patch stage stops on a patch that drives a net from a cell
# of the base netlist, and on a wire that the router moves at a held cell
# (net5382 at _17050_, which the router moves to clear its own violations)
.PHONY: eco-faults
ECO_FAULTS = $(TOP_WORK)/results/ihp-sg13g2/ctp_top/$(ECO_VARIANT)_faults
eco-faults:
	@mkdir -p $(ECO_FAULTS)
	{ cat $(ECO_SCRIPT); echo 'eco_connect _27440_ Y eco13_fault'; } > $(ECO_FAULTS)/base_output.tcl
	@if $(MAKE) --no-print-directory -f flow/flow.mk eco-route-top ECO_VARIANT=$(ECO_VARIANT)_base_output \
	  ECO_SCRIPT=$(ECO_FAULTS)/base_output.tcl > $(ECO_FAULTS)/base_output.log 2>&1; then \
	  echo "eco-faults: the patch stage took a driver from the base netlist"; exit 1; fi
	grep -m 1 'FLW-0962' $(ECO_FAULTS)/base_output.log
	@echo "eco-faults: base_output caught"
	@if $(MAKE) --no-print-directory -f flow/flow.mk eco-route-top ECO_VARIANT=$(ECO_VARIANT)_held_moved \
	  ECO_HELD_CELLS="$(ECO_HELD_CELLS) _17050_" > $(ECO_FAULTS)/held_moved.log 2>&1; then \
	  echo "eco-faults: the patch stage let the router move a wire at a held cell"; exit 1; fi
	grep -m 1 'FLW-0970' $(ECO_FAULTS)/held_moved.log
	@echo "eco-faults: held_moved caught"

# Revision 1.4: metal-only patch of the 1.3 top
# The patch starts from the routed top of release 1.3, whose routed DEF
# must equal the record of routed-bases, and runs the same patch stage as
# 1.3 in a flow variant of its own. Cells that the patch places are listed
# in the script; the stage stops on any other added cell.
ECO14_VARIANT = eco14
ECO14_SCRIPT = flow/ctp_top/eco_1_4.tcl
ECO14_BASE_MANIFEST = runs/manifest_1_3.csv
ECO14_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ctp_top/$(ECO14_VARIANT)
ECO14_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/ctp_top/$(ECO14_VARIANT)
ECO14_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/ctp_top/$(ECO14_VARIANT)
ECO14_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) FLOW_VARIANT=$(ECO14_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) PART_RESULTS=$(abspath $(PART_RESULTS))
ECO14_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO14_SCRIPT) flow/common/eco_func.tcl \
  flow/common/route_setup.tcl
ECO14_FILL = $(call density_fill,$(ECO14_RESULTS),ctp_top,ctp_part,)
ECO14_FINISH_INPUTS = $(ECO14_RESULTS)/6_1_fill.odb $(PART_RESULTS)/6_final.gds flow/common/density_fill.py

.PHONY: eco14-base-check eco14-route-top eco14-antenna-top eco14-finish-top final-top-eco14

# Compare the rebuilt 1.3 top with the routed 1.3 layouts
eco14-base-check: final-top-eco
	$(call base_check,1.3,eco14-base-check,ctp_part=$(PART_RESULTS)/6_final.def ctp_top=$(ECO_RESULTS)/6_final.def,$(ECO14_RESULTS))

# Patch and route
eco14-route-top: eco14-base-check
	@mkdir -p $(ECO14_RESULTS)/stamps $(ECO14_LOGS) $(ECO14_REPORTS)
	@for input in $(ECO14_INPUTS); do sha256sum < $$input || exit 1; done > $(ECO14_RESULTS)/stamps/route.new
	@if ! cmp -s $(ECO14_RESULTS)/stamps/route.new $(ECO14_RESULTS)/stamps/route || [ ! -f $(ECO14_RESULTS)/6_1_patch.odb ]; then \
	  echo "flow: metal-only patch of the routed 1.3 top ($(ECO14_SCRIPT))"; \
	  rm -f $(ECO14_RESULTS)/6_1_patch.odb $(ECO14_RESULTS)/6_1_fill.odb $(ECO14_RESULTS)/stamps/finish; \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO14_RESULTS)/6_0_base.odb; \
	  cp $(ECO_RESULTS)/6_final.sdc $(ECO14_RESULTS)/6_0_base.sdc; \
	  ECO_SCRIPT=$(abspath $(ECO14_SCRIPT)) ECO_HELD_CELLS="$(ECO_HELD_CELLS)" ECO_NET_PREFIX=eco14_ $(ECO14_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_func.tcl) \
	    RUN_LOG_NAME_STEM=6_0_eco > /dev/null || { tail -n 20 $(ECO14_LOGS)/6_0_eco.log; exit 1; }; \
	  grep -q "^eco: written" $(ECO14_LOGS)/6_0_eco.log || exit 1; \
	  grep -E "^eco:|Number of violations|Total wire length" $(ECO14_LOGS)/6_0_eco.log | tail -n 8; \
	  mv $(ECO14_RESULTS)/6_1_fill.odb $(ECO14_RESULTS)/6_1_patch.odb; \
	  cp $(ECO14_RESULTS)/6_0_base.sdc $(ECO14_RESULTS)/6_1_patch.sdc; \
	  cp $(ECO14_RESULTS)/6_0_base.sdc $(ECO14_RESULTS)/6_1_fill.sdc; \
	  cp $(ECO14_RESULTS)/6_0_base.sdc $(ECO14_RESULTS)/5_route.sdc; \
	  mv $(ECO14_RESULTS)/stamps/route.new $(ECO14_RESULTS)/stamps/route; \
	else rm -f $(ECO14_RESULTS)/stamps/route.new; fi

# Antenna bridges on the patched top
# The router's antenna model reads lower ratios than the GDS gives, so the
# nets within ECO14_ANTENNA_MARGIN percent of the limits are routed again
# with bridges (flow/common/eco_antenna.tcl), in metal and vias alone. The
# stage is redone whenever the patched database, its script or the margin
# changes.
ECO14_ANTENNA_MARGIN = 15
ECO14_ANTENNA_INPUTS = $(ECO14_RESULTS)/6_1_patch.odb flow/common/eco_antenna.tcl flow/common/route_setup.tcl
eco14-antenna-top: eco14-route-top
	@{ for input in $(ECO14_ANTENNA_INPUTS); do sha256sum < $$input || exit 1; done; echo $(ECO14_ANTENNA_MARGIN); } \
	  > $(ECO14_RESULTS)/stamps/antenna.new
	@if ! cmp -s $(ECO14_RESULTS)/stamps/antenna.new $(ECO14_RESULTS)/stamps/antenna || [ ! -f $(ECO14_RESULTS)/6_1_fill.odb ]; then \
	  echo "flow: antenna bridges on the patched 1.4 top, $(ECO14_ANTENNA_MARGIN)% below the limits"; \
	  rm -f $(ECO14_RESULTS)/6_1_fill.odb $(ECO14_RESULTS)/stamps/finish; \
	  ANTENNA_BRIDGE_MARGIN=$(ECO14_ANTENNA_MARGIN) ECO_HELD_CELLS="$(ECO_HELD_CELLS)" \
	    $(ECO14_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_antenna.tcl) \
	    RUN_LOG_NAME_STEM=6_0_antenna > /dev/null || { tail -n 20 $(ECO14_LOGS)/6_0_antenna.log; exit 1; }; \
	  grep -q "^antenna: written" $(ECO14_LOGS)/6_0_antenna.log || exit 1; \
	  grep -E "^antenna:|Number of violations" $(ECO14_LOGS)/6_0_antenna.log | tail -n 10; \
	  mv $(ECO14_RESULTS)/stamps/antenna.new $(ECO14_RESULTS)/stamps/antenna; \
	else rm -f $(ECO14_RESULTS)/stamps/antenna.new; fi

# Final report, netlist, DEF and GDS of the 1.4 top
eco14-finish-top: eco14-antenna-top $(PART_RESULTS)/6_final.gds
	@if [ "$$(cat $(ECO14_FINISH_INPUTS) | sha256sum)" != "$$(cat $(ECO14_RESULTS)/stamps/finish 2>/dev/null)" ] \
	  || [ ! -f $(ECO14_RESULTS)/6_final.gds ]; then \
	  echo "flow: final report and GDS of the 1.4 top"; \
	  $(ECO14_ORFS) do-6_report do-6_final.sdc > $(ECO14_LOGS)/6_report_make.log 2>&1 || { tail -n 20 $(ECO14_LOGS)/6_report_make.log; exit 1; }; \
	  $(ECO14_ORFS) do-gds > $(ECO14_LOGS)/6_gds_make.log 2>&1 || { tail -n 20 $(ECO14_LOGS)/6_gds_make.log; exit 1; }; \
	  python3 -B flow/common/gds_records.py undate $(ECO14_RESULTS)/6_1_merged.gds; \
	  $(ECO14_FILL) -rd output=$(ECO14_RESULTS)/6_final.fill.gds > $(ECO14_LOGS)/6_2_density_fill.log 2>&1 || exit 1; \
	  mv $(ECO14_RESULTS)/6_final.fill.gds $(ECO14_RESULTS)/6_final.gds; \
	  tail -n 12 $(ECO14_LOGS)/6_2_density_fill.log; \
	  cat $(ECO14_FINISH_INPUTS) | sha256sum > $(ECO14_RESULTS)/stamps/finish; \
	fi

final-top-eco14: eco14-finish-top

TOP_IMAGE ?= doc/images/ctp_top_place.png
$(TOP_IMAGE): $(TOP_RESULTS)/3_place.def
	@mkdir -p $(dir $@)
	IMAGE_LEFS="$(PART_LEFS) $(PART_RESULTS)/ctp_part.lef" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=2.4 \
	  IMAGE_LAYERS="TopMetal1" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(TOP_LOGS)/image.log 2>&1
	magick $@ -colors 32 -strip PNG8:$@

# Pictures of the routed levels, with the signal wiring and TopMetal1
.PHONY: images-route
PART_ROUTE_IMAGE ?= doc/images/ctp_part_route.png
TOP_ROUTE_IMAGE ?= doc/images/ctp_top_route.png
images-route: $(PART_ROUTE_IMAGE) $(TOP_ROUTE_IMAGE)

$(PART_ROUTE_IMAGE): $(PART_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	IMAGE_LEFS="$(PART_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=2.8 \
	  IMAGE_LAYERS="TopMetal1" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 2 -exit flow/common/image.tcl > $(PART_LOGS)/image_route.log 2>&1
	magick $@ -colors 32 -strip PNG8:$@

$(TOP_ROUTE_IMAGE): $(TOP_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	IMAGE_LEFS="$(PART_LEFS) $(PART_RESULTS)/ctp_part.lef" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=2.4 \
	  IMAGE_LAYERS="TopMetal1" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 2 -exit flow/common/image.tcl > $(TOP_LOGS)/image_route.log 2>&1
	magick $@ -colors 32 -strip PNG8:$@

# Picture of the revision 1.3 patch along the spine, with the used spares by group
# The three crops hold the patch: frame_bg, the skip registers and CTRL to
# the west, the read data in the middle and the TAP to the east.
.PHONY: eco-picture
ECO_IMAGE ?= doc/images/ctp_top_eco_1_3.png
ECO_IMAGE_CROPS = 1740,0,2700,200 2820,0,3540,200 4180,0,4400,200
eco-picture:
	$(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the layout viewer's module)) -B scripts/eco_picture.py \
	  --def $(ECO_RESULTS)/6_final.def --base-def $(TOP_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(PART_LEFS) $(PART_RESULTS)/ctp_part.lef) $(addprefix --crop ,$(ECO_IMAGE_CROPS)) \
	  --title 'ctp_top revision 1.3, flow variant $(ECO_VARIANT) against the 1.2 base (make eco-picture)' --out $(ECO_IMAGE)

# Picture of the revision 1.4 patch along the spine, with the used spares by
# group: the sequencer's release, the read data and the BIST_FAIL decode, and
# the done buffers and fail flags to the east
.PHONY: eco14-picture
ECO14_IMAGE ?= doc/images/ctp_top_eco_1_4.png
ECO14_IMAGE_CROPS = 1280,0,1440,200 2820,0,3560,200 3580,0,4400,200
eco14-picture:
	$(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the layout viewer's module)) -B scripts/eco_picture.py \
	  --def $(ECO14_RESULTS)/6_final.def --base-def $(ECO_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(PART_LEFS) $(PART_RESULTS)/ctp_part.lef) $(addprefix --crop ,$(ECO14_IMAGE_CROPS)) \
	  --title 'ctp_top revision 1.4, flow variant $(ECO14_VARIANT) against the 1.3 top (make eco14-picture)' --out $(ECO14_IMAGE)

# Maps of the cells of global routing over their capacity, after the last
# global route of each level
.PHONY: congestion-maps
PART_CONGESTION_MAP ?= doc/images/ctp_part_congestion.png
TOP_CONGESTION_MAP ?= doc/images/ctp_top_congestion.png
congestion-maps: $(PART_RESULTS)/5_1_grt.def $(TOP_RESULTS)/5_1_grt.def
	python3 scripts/congestion_map.py --def $(PART_RESULTS)/5_1_grt.def $(addprefix --lef ,$(SRAM_LEFS)) \
	  --log $(PART_LOGS)/5_1_grt.log $(addprefix --report ,$(wildcard $(PART_REPORTS)/congestion.rpt)) \
	  --scale 0.35 --out $(PART_CONGESTION_MAP)
	python3 scripts/congestion_map.py --def $(TOP_RESULTS)/5_1_grt.def --lef $(PART_RESULTS)/ctp_part.lef \
	  --log $(TOP_LOGS)/5_1_grt.log $(addprefix --report ,$(wildcard $(TOP_WORK)/reports/ihp-sg13g2/ctp_top/base/congestion.rpt)) \
	  --scale 0.15 --out $(TOP_CONGESTION_MAP)

# Write a stage's DEF and netlist from its database, which only the router itself reads
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_EXE) -no_init -exit flow/common/write_def.tcl > $@.log 2>&1

%.v: %.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_EXE) -no_init -exit flow/common/write_verilog.tcl > $@.log 2>&1

# Targets for continuous integration
FLOW_PART_PLACE = place-part STAGE=gpl
FLOW_PART_PLACED_NETLIST = $(PART_RESULTS)/3_3_place_gp.v
FLOW_PART_PLACED_STAGES = $(BUILD)/synth/ctp_part/stages
EARLY_PART = $(PART_RESULTS)/3_3_place_gp.def

.PHONY: check-floorplan
check-floorplan:
	$(MAKE) --no-print-directory -f flow/flow.mk check-part STAGE=gpl
	$(MAKE) --no-print-directory -f flow/flow.mk check-part-faults STAGE=gpl
