# Hand-off views

BUILD ?= build
VIEWS ?= $(BUILD)/views
VIEWS_PART_SIGNOFF ?= $(BUILD)/signoff/ctp_part
# The top's views come from the release's layout, the revision 1.4 patch
# with its antenna bridges, and the manifest says which views keep the
# checksums of release 1.4.
VIEWS_TOP_SIGNOFF ?= $(BUILD)/signoff/ctp_top_eco14
VIEWS_TOP_RESULTS ?= $(ECO14_RESULTS)
VIEWS_PREVIOUS ?= 1.4=runs/manifest_1_4.csv
VIEWS_STA ?= sta
VIEWS_STA_TOLERANCE ?= 0.005
VIEWS_SDC_HELPER ?= /opt/signoff/sdc.tcl
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func bist shift
VIEWS_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_PART = $(VIEWS)/ctp_part
VIEWS_TOP = $(VIEWS)/ctp_top
VIEWS_LOGS = $(VIEWS)/.logs
VIEWS_SESSION = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit

# Rewrite a stamp only when the content of its inputs changes: input files, settings
# The stamp holds one hash over each input's content and the settings, so
# a view is made again for a changed file and never for a touched or moved
# one.
define views_stamp
	@mkdir -p $(@D)
	@sum=$$( { echo '$(2)'; for file in $(1); do sha256sum < "$$file" || { echo "views: missing input $$file" >&2; exit 1; }; done; } \
	  | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; echo "views: inputs of $(@F) changed"; fi
endef

# Note the commit that made some views: files below the views folder
define views_record
	@commit=$$(git rev-parse HEAD); \
	if [ -z "$$(git status --porcelain)" ]; then tree=clean; else tree=modified; fi; \
	for file in $(1); do mkdir -p $(VIEWS)/.records/$$(dirname $$file); echo "$$commit $$tree" > $(VIEWS)/.records/$$file; done
endef

# Run a view session and keep its log: log name, command
define views_session
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1), log in $(VIEWS_LOGS)/$(1).log"
	@$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }
	@grep -E '^(views|PASS|FAIL)' $(VIEWS_LOGS)/$(1).log || true
endef

# Write one mode's constraints and read them back: level, mode, session settings
define views_sdc
	$(call views_session,$(1)_$(2)_sdc,$(3) VIEWS_MODE_SDC=constraints/$(1).$(2).sdc \
	  VIEWS_SDC_OUT=$(VIEWS)/$(1)/$(1).$(2).sdc VIEWS_SDC_SLACK=$(VIEWS)/.checks/$(1).$(2).written \
	  $(VIEWS_SESSION) flow/common/views_sdc.tcl)
	$(call views_session,$(1)_$(2)_sdc_read,$(3) VIEWS_SDC_READ=$(VIEWS)/$(1)/$(1).$(2).sdc VIEWS_SDC_WRITTEN=1 \
	  VIEWS_SDC_EXPECT=$(VIEWS)/.checks/$(1).$(2).written $(VIEWS_SESSION) flow/common/views_sdc_read.tcl)
	$(call views_session,$(1)_$(2)_sdc_sta_original,$(3) VIEWS_SDC_READ=constraints/$(1).$(2).sdc \
	  VIEWS_SDC_SLACK_OUT=$(VIEWS)/.checks/$(1).$(2).sta $(VIEWS_STA) -no_init -no_splash -exit flow/common/views_sdc_read.tcl)
	$(call views_session,$(1)_$(2)_sdc_sta,$(3) VIEWS_SDC_READ=$(VIEWS)/$(1)/$(1).$(2).sdc VIEWS_SDC_WRITTEN=1 \
	  VIEWS_SDC_EXPECT=$(VIEWS)/.checks/$(1).$(2).sta VIEWS_SDC_TOLERANCE=$(VIEWS_STA_TOLERANCE) \
	  $(VIEWS_STA) -no_init -no_splash -exit flow/common/views_sdc_read.tcl)
	@! grep -E '^(Warning|Error)' $(VIEWS_LOGS)/$(1)_$(2)_sdc_sta.log || { echo "FAIL views-sdc: $(1).$(2).sdc warns in OpenSTA"; exit 1; }
endef

VIEWS_PART_FILES = $(addprefix ctp_part/,ctp_part.gds ctp_part.lef ctp_part.v \
  $(foreach corner,$(VIEWS_CORNERS),ctp_part_$(corner).lib ctp_part_$(corner).spef) \
  $(foreach corner,$(VIEWS_CORNERS),ctp_part_shift_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),ctp_part.$(mode).sdc))
VIEWS_TOP_FILES = $(addprefix ctp_top/,ctp_top.gds ctp_top.v \
  $(foreach corner,$(VIEWS_CORNERS),ctp_top_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),ctp_top.$(mode).sdc))

.PHONY: views
views: $(VIEWS)/MANIFEST.csv

# Partition GDS, filled, taken as it was signed off
$(VIEWS)/.stamps/part-gds: FORCE
	$(call views_stamp,$(PART_RESULTS)/6_final.gds flow/common/views_check.py)

$(VIEWS_PART)/ctp_part.gds: $(VIEWS)/.stamps/part-gds
	$(call views_session,part_gds,python3 -B flow/common/views_check.py gds --gds $(PART_RESULTS)/6_final.gds \
	  --top ctp_part $(addprefix --macro ,$(VIEWS_SRAMS)))
	@mkdir -p $(@D)
	cp $(PART_RESULTS)/6_final.gds $@
	$(call views_record,ctp_part/ctp_part.gds)

# Partition netlist, with every cell that has a signal pin
$(VIEWS)/.stamps/part-netlist: FORCE
	$(call views_stamp,$(PART_RESULTS)/6_final.odb flow/common/views_layout.tcl)

$(VIEWS_PART)/ctp_part.v: $(VIEWS)/.stamps/part-netlist
	@mkdir -p $(@D)
	$(call views_session,part_netlist,VIEWS_ODB=$(PART_RESULTS)/6_final.odb VIEWS_NETLIST=$@ \
	  $(VIEWS_SESSION) flow/common/views_layout.tcl)
	$(call views_record,ctp_part/ctp_part.v)

# Partition LEF, checked against the GDS and the netlist
$(VIEWS)/.stamps/part-lef: $(VIEWS_PART)/ctp_part.v FORCE
	$(call views_stamp,$(PART_RESULTS)/ctp_part.lef $(PART_RESULTS)/6_final.gds $(VIEWS_PART)/ctp_part.v flow/common/views_lef.py)

$(VIEWS_PART)/ctp_part.lef: $(VIEWS)/.stamps/part-lef
	$(call views_session,part_lef,python3 -B flow/common/views_lef.py --lef $(PART_RESULTS)/ctp_part.lef \
	  --gds $(PART_RESULTS)/6_final.gds --netlist $(VIEWS_PART)/ctp_part.v --clock core_clk --out $@)
	$(call views_record,ctp_part/ctp_part.lef)

# Partition timing views and parasitics, as the flow wrote them from the
# routed database and sign-off's extraction of it
VIEWS_PART_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/ctp_part_$(corner).lib $(VIEWS_PART)/ctp_part_$(corner).spef)
VIEWS_PART_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(PART_SPEF_$(corner)))

$(VIEWS)/.stamps/part-timing: FORCE
	$(call views_stamp,$(foreach corner,$(VIEWS_CORNERS),$(PART_RESULTS)/ctp_part_$(corner).lib $(PART_RESULTS)/ctp_part_$(corner).spef) \
	  $(PART_RESULTS)/abstract_stage.txt $(PART_RESULTS)/6_final.abstract.sdc flow/common/views_check.py,$(VIEWS_PART_SPEFS))

$(VIEWS_PART_TIMING) &: $(VIEWS)/.stamps/part-timing
	$(call views_session,part_timing,python3 -B flow/common/views_check.py timing --results $(PART_RESULTS) \
	  --top ctp_part $(addprefix --corner ,$(VIEWS_PART_SPEFS)))
	$(call views_session,part_corners,python3 -B flow/common/views_check.py corners \
	  $(foreach corner,$(VIEWS_CORNERS),--library $(corner)=$(PART_RESULTS)/ctp_part_$(corner).lib))
	@mkdir -p $(VIEWS_PART)
	$(foreach corner,$(VIEWS_CORNERS),cp $(PART_RESULTS)/ctp_part_$(corner).lib $(PART_RESULTS)/ctp_part_$(corner).spef $(VIEWS_PART)/ &&) true
	$(call views_record,$(patsubst $(VIEWS)/%,%,$(VIEWS_PART_TIMING)))

# Constraints of each mode, resolved at the slow corner
# Each file is read back in the layout tool and in a plain OpenSTA session
# that refuses any sourced file, and must give the slack of the
# constraints that it was written from in the same tool. OpenSTA may put
# the mean clock arrival of the original constraints on another register,
# so its comparison allows VIEWS_STA_TOLERANCE.
VIEWS_PART_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_PART)/ctp_part.$(mode).sdc)
VIEWS_PART_SDC_ENV = VIEWS_TOP=ctp_part VIEWS_LEFS="$(PART_LEFS)" VIEWS_LIBS="$(LIBS_slow)" \
  VIEWS_NETLIST=$(VIEWS_PART)/ctp_part.v VIEWS_SPEF=$(VIEWS_PART)/ctp_part_slow.spef

$(VIEWS)/.stamps/part-sdc: $(VIEWS_PART)/ctp_part.v $(VIEWS_PART)/ctp_part_slow.spef FORCE
	$(call views_stamp,$(PART_SDC) $(VIEWS_PART)/ctp_part.v $(VIEWS_PART)/ctp_part_slow.spef $(LIBS_slow) $(VIEWS_SDC_HELPER) \
	  flow/common/views_sdc.tcl flow/common/views_sdc_read.tcl)

$(VIEWS_PART_SDC) &: $(VIEWS)/.stamps/part-sdc
	@mkdir -p $(VIEWS)/.checks
	$(foreach mode,$(VIEWS_MODES),$(call views_sdc,ctp_part,$(mode),$(VIEWS_PART_SDC_ENV))$(newline))
	$(call views_record,$(patsubst $(VIEWS)/%,%,$(VIEWS_PART_SDC)))

# Partition timing views of the shift mode
# The flow writes the timing views in the functional mode, which holds
# scan_en at 0, so they carry no arc for it, and one view can hold only one
# mode's case analysis. The shift views are written as the functional ones
# are (a session for each corner, the routed partition with sign-off's
# extraction of that corner, no port driving cell, no source latency), from
# the shift constraints as resolved above. Each is then read in OpenSTA and
# in the layout tool, and its scan ports must carry their arcs.
VIEWS_SHIFT_STAGE = 6_final
VIEWS_PART_SHIFT = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/ctp_part_shift_$(corner).lib)
VIEWS_PART_SHIFT_SDC = $(PART_RESULTS)/$(VIEWS_SHIFT_STAGE).shift.abstract.sdc
VIEWS_SHIFT_PINS = scan_en scan_in[*] scan_out[*]
VIEWS_LIBERTY_ENV = VIEWS_CELL=ctp_part VIEWS_CLOCK=core_clk VIEWS_LIBERTY_PINS="$(VIEWS_SHIFT_PINS)"

$(VIEWS)/.stamps/part-shift-timing: $(VIEWS_PART)/ctp_part.shift.sdc FORCE
	$(call views_stamp,$(PART_RESULTS)/$(VIEWS_SHIFT_STAGE).odb $(VIEWS_PART)/ctp_part.shift.sdc \
	  $(foreach corner,$(VIEWS_CORNERS),$(PART_SPEF_$(corner)) $(LIBS_$(corner))) flow/common/abstract_shift.tcl \
	  flow/common/views_check.py flow/common/views_liberty.tcl,$(VIEWS_PART_SPEFS) $(VIEWS_SHIFT_PINS))

$(VIEWS_PART_SHIFT) &: $(VIEWS)/.stamps/part-shift-timing
	grep -v set_driving_cell $(VIEWS_PART)/ctp_part.shift.sdc > $(VIEWS_PART_SHIFT_SDC)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,part_shift_$(corner),RESULTS_DIR=$(PART_RESULTS) \
	  ABSTRACT_STAGE=$(VIEWS_SHIFT_STAGE) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(VIEWS_PART_SHIFT_SDC) \
	  ABSTRACT_SPEF=$(PART_SPEF_$(corner)) ABSTRACT_LIBS="$(LIBS_$(corner))" FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_SESSION) flow/common/abstract_shift.tcl)$(newline))
	echo $(VIEWS_SHIFT_STAGE) > $(PART_RESULTS)/abstract_shift_stage.txt
	$(call views_session,part_shift_timing,python3 -B flow/common/views_check.py timing --results $(PART_RESULTS) \
	  --top ctp_part --view ctp_part_shift --sdc $(VIEWS_PART_SHIFT_SDC) --stage-record abstract_shift_stage.txt \
	  $(addprefix --corner ,$(VIEWS_PART_SPEFS)))
	$(call views_session,part_shift_corners,python3 -B flow/common/views_check.py corners \
	  $(foreach corner,$(VIEWS_CORNERS),--library $(corner)=$(PART_RESULTS)/ctp_part_shift_$(corner).lib))
	@mkdir -p $(VIEWS)/.checks
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,part_shift_$(corner)_sta,$(VIEWS_LIBERTY_ENV) \
	  VIEWS_LIBERTY=$(PART_RESULTS)/ctp_part_shift_$(corner).lib VIEWS_WRAPPER=$(VIEWS)/.checks/shift_$(corner)_sta.v \
	  $(VIEWS_STA) -no_init -no_splash -exit flow/common/views_liberty.tcl)$(newline)\
	  $(call views_session,part_shift_$(corner)_layout,$(VIEWS_LIBERTY_ENV) \
	  VIEWS_LIBERTY=$(PART_RESULTS)/ctp_part_shift_$(corner).lib VIEWS_WRAPPER=$(VIEWS)/.checks/shift_$(corner)_layout.v \
	  $(VIEWS_SESSION) flow/common/views_liberty.tcl)$(newline))
	@mkdir -p $(VIEWS_PART)
	cp $(foreach corner,$(VIEWS_CORNERS),$(PART_RESULTS)/ctp_part_shift_$(corner).lib) $(VIEWS_PART)/
	$(call views_record,$(patsubst $(VIEWS)/%,%,$(VIEWS_PART_SHIFT)))

# Top GDS, merged with the partitions and the kit's SRAMs, and filled
$(VIEWS)/.stamps/top-gds: FORCE
	$(call views_stamp,$(VIEWS_TOP_RESULTS)/6_final.gds flow/common/views_check.py)

$(VIEWS_TOP)/ctp_top.gds: $(VIEWS)/.stamps/top-gds
	$(call views_session,top_gds,python3 -B flow/common/views_check.py gds --gds $(VIEWS_TOP_RESULTS)/6_final.gds \
	  --top ctp_top --block ctp_part --copies 4 $(addprefix --macro ,$(VIEWS_SRAMS)))
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $@
	$(call views_record,ctp_top/ctp_top.gds)

# Top netlist from the routed database, and sign-off's extraction of it
# for each corner
VIEWS_TOP_LAYOUT = $(VIEWS_TOP)/ctp_top.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/ctp_top_$(corner).spef)
VIEWS_SPEF_NAME_slow = slow_1p08V_125C
VIEWS_SPEF_NAME_fast = fast_1p32V_m40C
VIEWS_SPEF_NAME_typ = typ_1p20V_25C
VIEWS_TOP_SPEF_SOURCES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_SIGNOFF)/parasitics/$(VIEWS_SPEF_NAME_$(corner)).spef)

$(VIEWS)/.stamps/top-layout: FORCE
	$(call views_stamp,$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_SPEF_SOURCES) flow/common/views_layout.tcl)

$(VIEWS_TOP_LAYOUT) &: $(VIEWS)/.stamps/top-layout
	@mkdir -p $(VIEWS_TOP)
	$(call views_session,top_layout,VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_NETLIST=$(VIEWS_TOP)/ctp_top.v \
	  $(VIEWS_SESSION) flow/common/views_layout.tcl)
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_TOP_SIGNOFF)/parasitics/$(VIEWS_SPEF_NAME_$(corner)).spef $(VIEWS_TOP)/ctp_top_$(corner).spef &&) true
	$(call views_record,$(patsubst $(VIEWS)/%,%,$(VIEWS_TOP_LAYOUT)))

# Top constraints of each mode, with the partitions as their views
VIEWS_TOP_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/ctp_top.$(mode).sdc)
VIEWS_TOP_SDC_ENV = VIEWS_TOP=ctp_top VIEWS_LEFS="$(PLATFORM_LEFS) $(VIEWS_PART)/ctp_part.lef" \
  VIEWS_LIBS="$(LIBS_slow) $(VIEWS_PART)/ctp_part_slow.lib" \
  VIEWS_NETLIST=$(VIEWS_TOP)/ctp_top.v VIEWS_SPEF=$(VIEWS_TOP)/ctp_top_slow.spef

$(VIEWS)/.stamps/top-sdc: $(VIEWS_TOP)/ctp_top.v $(VIEWS_TOP)/ctp_top_slow.spef $(VIEWS_PART)/ctp_part.lef \
    $(VIEWS_PART)/ctp_part_slow.lib FORCE
	$(call views_stamp,$(TOP_SDC) $(VIEWS_TOP)/ctp_top.v $(VIEWS_TOP)/ctp_top_slow.spef $(VIEWS_PART)/ctp_part.lef \
	  $(VIEWS_PART)/ctp_part_slow.lib $(LIBS_slow) $(VIEWS_SDC_HELPER) flow/common/views_sdc.tcl flow/common/views_sdc_read.tcl)

$(VIEWS_TOP_SDC) &: $(VIEWS)/.stamps/top-sdc
	@mkdir -p $(VIEWS)/.checks
	$(foreach mode,$(VIEWS_MODES),$(call views_sdc,ctp_top,$(mode),$(VIEWS_TOP_SDC_ENV))$(newline))
	$(call views_record,$(patsubst $(VIEWS)/%,%,$(VIEWS_TOP_SDC)))

# Manifest of every view, its sources and the sign-off run that judged them
VIEWS_SOURCES = \
  ctp_part:ctp_part/ctp_part.gds=$(PART_RESULTS)/6_final.gds \
  ctp_part:ctp_part/ctp_part.lef=$(PART_RESULTS)/ctp_part.lef,$(PART_RESULTS)/6_final.gds \
  ctp_part:ctp_part/ctp_part.v=$(PART_RESULTS)/6_final.odb \
  $(foreach corner,$(VIEWS_CORNERS),\
    ctp_part:ctp_part/ctp_part_$(corner).lib=$(PART_RESULTS)/ctp_part_$(corner).lib \
    ctp_part:ctp_part/ctp_part_$(corner).spef=$(PART_RESULTS)/ctp_part_$(corner).spef \
    ctp_part:ctp_part/ctp_part_shift_$(corner).lib=$(PART_RESULTS)/ctp_part_shift_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),\
    ctp_part:ctp_part/ctp_part.$(mode).sdc=constraints/ctp_part.$(mode).sdc,constraints/ctp_part.common.sdc) \
  ctp_top:ctp_top/ctp_top.gds=$(VIEWS_TOP_RESULTS)/6_final.gds \
  ctp_top:ctp_top/ctp_top.v=$(VIEWS_TOP_RESULTS)/6_final.odb \
  $(foreach corner,$(VIEWS_CORNERS),ctp_top:ctp_top/ctp_top_$(corner).spef=$(VIEWS_TOP_SIGNOFF)/parasitics/$(VIEWS_SPEF_NAME_$(corner)).spef) \
  $(foreach mode,$(VIEWS_MODES),\
    ctp_top:ctp_top/ctp_top.$(mode).sdc=constraints/ctp_top.$(mode).sdc,constraints/ctp_top.common.sdc)

$(VIEWS)/.stamps/reports: FORCE
	$(call views_stamp,$(VIEWS_PART_SIGNOFF)/report.json $(VIEWS_TOP_SIGNOFF)/report.json flow/common/views_manifest.py,$(VIEWS_SOURCES))

$(VIEWS)/MANIFEST.csv: $(addprefix $(VIEWS)/,$(VIEWS_PART_FILES) $(VIEWS_TOP_FILES)) $(VIEWS)/.stamps/reports
	$(call views_session,manifest,python3 -B flow/common/views_manifest.py --views $(VIEWS) \
	  --level ctp_part=$(PART_RESULTS)=$(VIEWS_PART_SIGNOFF) --level ctp_top=$(VIEWS_TOP_RESULTS)=$(VIEWS_TOP_SIGNOFF) \
	  $(addprefix --view ,$(VIEWS_SOURCES)) $(addprefix --previous ,$(VIEWS_PREVIOUS)) --out $@)

# Show that the view checks fail on bad inputs
# The faults are a pin moved to the north edge of the LEF, the original
# constraints read as if written out, the slow parasitics checked against
# sign-off's fast extraction, a sign-off report that judged another
# partition GDS, the slow shift view given as the fast one, and the
# functional fast view, which holds scan_en at 0, checked as a shift view.
VIEWS_FAULTS = $(VIEWS)/.faults

.PHONY: views-faults
views-faults: $(VIEWS_PART)/ctp_part.v $(VIEWS_PART)/ctp_part_slow.spef $(VIEWS_PART_SHIFT)
	@mkdir -p $(VIEWS_FAULTS)/report
	awk '/^  PIN out_valid$$/ {pin = 1} pin && $$1 == "RECT" {$$3 = 1269.36; $$5 = 1270.08; pin = 0} {print}' \
	  $(PART_RESULTS)/ctp_part.lef > $(VIEWS_FAULTS)/north_pin.lef
	python3 -c 'import json, sys; json.dump({"verdict": "PASS", "checks": {"drc": {"status": "pass"}}, \
	  "inputs": {sys.argv[1]: "0" * 64}}, open(sys.argv[2], "w"))' $(PART_RESULTS)/6_final.gds $(VIEWS_FAULTS)/report/report.json
	@if cmp -s $(PART_RESULTS)/ctp_part.lef $(VIEWS_FAULTS)/north_pin.lef; then echo "views-faults: pin not moved"; exit 1; fi
	$(call views_fault,north_pin,python3 -B flow/common/views_lef.py --lef $(VIEWS_FAULTS)/north_pin.lef \
	  --gds $(PART_RESULTS)/6_final.gds --netlist $(VIEWS_PART)/ctp_part.v --out $(VIEWS_FAULTS)/north_pin.out.lef)
	$(call views_fault,helper_kept,$(VIEWS_PART_SDC_ENV) VIEWS_SDC_READ=constraints/ctp_part.func.sdc VIEWS_SDC_WRITTEN=1 \
	  $(VIEWS_STA) -no_init -no_splash -exit flow/common/views_sdc_read.tcl)
	$(call views_fault,wrong_parasitics,python3 -B flow/common/views_check.py timing --results $(PART_RESULTS) \
	  --top ctp_part --corner slow=$(PART_SPEF_fast))
	$(call views_fault,other_gds,python3 -B flow/common/views_manifest.py --views $(VIEWS) \
	  --level ctp_part=$(PART_RESULTS)=$(VIEWS_FAULTS)/report \
	  --view ctp_part:ctp_part/ctp_part.gds=$(PART_RESULTS)/6_final.gds --out $(VIEWS_FAULTS)/MANIFEST.csv)
	$(call views_fault,slow_as_fast,python3 -B flow/common/views_check.py corners \
	  --library slow=$(VIEWS_PART)/ctp_part_shift_slow.lib --library typ=$(VIEWS_PART)/ctp_part_shift_typ.lib \
	  --library fast=$(VIEWS_PART)/ctp_part_shift_slow.lib)
	$(call views_fault,scan_en_held,$(VIEWS_LIBERTY_ENV) VIEWS_LIBERTY=$(VIEWS_PART)/ctp_part_fast.lib \
	  VIEWS_WRAPPER=$(VIEWS_FAULTS)/scan_en_held.v $(VIEWS_STA) -no_init -no_splash -exit flow/common/views_liberty.tcl)

# Run a check that must fail: fault name, command
define views_fault
	@echo "views-faults: $(1)"
	@if $(2) > $(VIEWS_FAULTS)/$(1).log 2>&1; then echo "views-faults: $(1) passed the check"; exit 1; fi
	@grep -m 3 '^FAIL' $(VIEWS_FAULTS)/$(1).log || { echo "views-faults: $(1) failed without a FAIL line"; exit 1; }
	@echo "views-faults: $(1) caught"
endef

# Boundary timing with the partition's timing model against flat netlists
# Both sessions of a mode and corner read the top's resolved constraints,
# so that the port budgets count from the same register in both. The flat
# side takes the sign-off run's netlists and parasitics, as flat timing
# does. The shift mode takes the shift views, and times each scan port and
# scan_en of every copy on its own.
MODEL_COMPARE ?= $(BUILD)/checks/model-compare
MODEL_COMPARE_MODES ?= func shift
MODEL_COMPARE_PINS_shift = scan_in[*] scan_out[*] scan_en
MODEL_COMPARE_CORNERS ?= slow fast
MODEL_COMPARE_TOLERANCE ?= 0.030
MODEL_COMPARE_SPEF_slow = slow_1p08V_125C
MODEL_COMPARE_SPEF_fast = fast_1p32V_m40C
MODEL_COMPARE_TOP_SPEF_slow ?= $(VIEWS_TOP_SIGNOFF)/parasitics/$(MODEL_COMPARE_SPEF_slow).spef
MODEL_COMPARE_TOP_SPEF_fast ?= $(VIEWS_TOP_SIGNOFF)/parasitics/$(MODEL_COMPARE_SPEF_fast).spef
MODEL_COMPARE_PART_SPEF_slow ?= $(VIEWS_PART_SIGNOFF)/parasitics/$(MODEL_COMPARE_SPEF_slow).spef
MODEL_COMPARE_PART_SPEF_fast ?= $(VIEWS_PART_SIGNOFF)/parasitics/$(MODEL_COMPARE_SPEF_fast).spef
MODEL_COMPARE_PART_LIB_slow ?= $(VIEWS_PART)/ctp_part_slow.lib
MODEL_COMPARE_PART_LIB_fast ?= $(VIEWS_PART)/ctp_part_fast.lib
MODEL_COMPARE_PART_LIB_shift_slow ?= $(VIEWS_PART)/ctp_part_shift_slow.lib
MODEL_COMPARE_PART_LIB_shift_fast ?= $(VIEWS_PART)/ctp_part_shift_fast.lib

# Run the comparison: modes, corners, output folder, table
model_compare = python3 -B scripts/model_compare.py --session "$(VIEWS_SESSION)" --script scripts/model_compare.tcl \
  $(foreach mode,$(1),--mode-sdc $(VIEWS_TOP)/ctp_top.$(mode).sdc \
    $(if $(MODEL_COMPARE_PINS_$(mode)),--pins "$(mode)=$(MODEL_COMPARE_PINS_$(mode))")) \
  $(addprefix --corner ,$(2)) \
  --top-netlist $(VIEWS_TOP_SIGNOFF)/layout/final.v --part-netlist $(VIEWS_PART_SIGNOFF)/layout/final.v \
  $(foreach corner,$(2),--top-spef $(corner)=$(MODEL_COMPARE_TOP_SPEF_$(corner)) \
    --part-spef $(corner)=$(MODEL_COMPARE_PART_SPEF_$(corner)) --part-lib $(corner)=$(MODEL_COMPARE_PART_LIB_$(corner)) \
    $(foreach mode,$(1),$(if $(MODEL_COMPARE_PART_LIB_$(mode)_$(corner)),\
      --part-lib $(mode):$(corner)=$(MODEL_COMPARE_PART_LIB_$(mode)_$(corner)))) \
    --libs "$(corner)=$(LIBS_$(corner))") \
  --lefs "$(PART_LEFS) $(VIEWS_PART)/ctp_part.lef" --tolerance $(MODEL_COMPARE_TOLERANCE) \
  --title "Layouts $(PART_RESULTS) and $(VIEWS_TOP_RESULTS), sign-off runs $(VIEWS_PART_SIGNOFF) and $(VIEWS_TOP_SIGNOFF)." \
  --out $(3) --table $(4)

.PHONY: model-compare
model-compare: $(VIEWS_TOP_SDC) $(VIEWS_PART_TIMING) $(VIEWS_PART_SHIFT)
	@mkdir -p $(MODEL_COMPARE)
	$(call model_compare,$(MODEL_COMPARE_MODES),$(MODEL_COMPARE_CORNERS),$(MODEL_COMPARE),$(MODEL_COMPARE)/model_compare.rst)

# Show that the comparison fails on a shift view whose scan_out delays are
# 0.1 ns too long
MODEL_COMPARE_FAULT = $(MODEL_COMPARE)/faults

.PHONY: model-compare-faults
model-compare-faults: MODEL_COMPARE_PART_LIB_shift_slow = $(MODEL_COMPARE_FAULT)/ctp_part_shift_slow.lib
model-compare-faults: MODEL_COMPARE_PINS_shift = scan_out[*]
model-compare-faults: $(VIEWS_TOP_SDC) $(VIEWS_PART_TIMING) $(VIEWS_PART_SHIFT)
	@mkdir -p $(MODEL_COMPARE_FAULT)
	python3 -B flow/common/views_fault_delay.py --lib $(VIEWS_PART)/ctp_part_shift_slow.lib --pins 'scan_out[*]' \
	  --add 0.1 --out $(MODEL_COMPARE_PART_LIB_shift_slow)
	@echo "model-compare-faults: slow_scan_out"
	@if $(call model_compare,shift,slow,$(MODEL_COMPARE_FAULT),$(MODEL_COMPARE_FAULT)/model_compare.rst) \
	    > $(MODEL_COMPARE_FAULT)/slow_scan_out.log 2>&1; then \
	  echo "model-compare-faults: slow_scan_out passed the comparison"; exit 1; fi
	@grep -E '^FAIL' $(MODEL_COMPARE_FAULT)/slow_scan_out.log
	@grep -q ' pin scan_out' $(MODEL_COMPARE_FAULT)/model_compare.over.txt || \
	  { echo "model-compare-faults: slow_scan_out failed, but not on a scan_out pin"; exit 1; }
	@echo "model-compare-faults: $$(grep -c ' pin scan_out' $(MODEL_COMPARE_FAULT)/model_compare.over.txt) scan_out checks over, such as"
	@grep -m 2 ' pin scan_out' $(MODEL_COMPARE_FAULT)/model_compare.over.txt
	@echo "model-compare-faults: slow_scan_out caught"

define newline


endef

.PHONY: FORCE
FORCE:
