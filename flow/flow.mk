# mpc flow rules

# Outline: full, or narrow without the east eighth of the core
OUTLINE ?= full
ifeq ($(filter $(OUTLINE),full narrow),)
$(error OUTLINE is full or narrow, not '$(OUTLINE)')
endif
FULL_BUILD_DIR := build/mpc
BUILD_DIR ?= $(FULL_BUILD_DIR)$(if $(filter narrow,$(OUTLINE)),_narrow)
# A make started from a recipe inherits the exported BUILD_DIR, which must
# never send the reduced outline into the full outline's folder.
ifeq ($(OUTLINE) $(abspath $(BUILD_DIR)),narrow $(abspath $(FULL_BUILD_DIR)))
$(error BUILD_DIR $(FULL_BUILD_DIR) holds the full outline, give the reduced one its own)
endif
THREADS ?= 8
# Detailed routing takes most of the run and is given more threads. Its
# result repeats only at a fixed count.
ROUTE_THREADS ?= 8
ECO_THREADS ?= 8
RTL_FILES ?= $(wildcard rtl/*.sv)
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3
export BUILD_DIR OUTLINE THREADS RTL_FILES

SRAM_LIB_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF := $(BUILD_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_SDC := constraints/mpc_func.sdc
MODE_SDCS := constraints/mpc_func.sdc constraints/mpc_shift.sdc
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

# Inputs of each stage
# A stage is rerun when the content of its inputs changes: its scripts, its
# sections of flow/settings.tcl and, for synthesis, the RTL. Stages from the
# floorplan on also count the outline, so a build folder that changes outline
# starts again at the floorplan.
SYNTH_SECTIONS := Design and run|Cells|Synthesis
FLOORPLAN_SECTIONS := Design and run|Cells|Outline|Bank columns|Bank rows|Shape memory|Keep-outs|Pins|Power grid|Taps
PLACE_SECTIONS := Design and run|Cells|Placement
REPORT_SECTIONS := Design and run|Cells|Placement|Reports
SCAN_SECTIONS := Design and run|Cells|Placement|Scan
CTS_SECTIONS := Design and run|Cells|Placement|Reports|Clock tree|Timing repair
GROUTE_SECTIONS := Design and run|Cells|Placement|Reports|Timing repair|Global route|Antennas
DROUTE_SECTIONS := Design and run|Cells|Placement|Reports|Detailed route
ECO_SECTIONS := Design and run|Cells|Placement|Reports|Timing repair|Global route|Antennas|Detailed route|Repair on the routed database
FINAL_SECTIONS := Design and run|Cells|Reports|Finish
SYNTH_FILES := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_FILES := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl $(FLOW_SDC)
PLACE_GLOBAL_FILES := flow/setup.tcl flow/place_global.tcl $(FLOW_SDC)
PLACE_FILES := flow/setup.tcl flow/place.tcl $(FLOW_SDC)
REPORT_FILES := flow/setup.tcl flow/report.tcl $(FLOW_SDC)
SCAN_FILES := flow/setup.tcl flow/scan.tcl $(FLOW_SDC)
CTS_FILES := flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl flow/clock_spread.tcl flow/stage_report.tcl $(FLOW_SDC)
GROUTE_FILES := flow/setup.tcl flow/groute.tcl flow/clock_balance.tcl flow/clock_spread.tcl flow/stage_report.tcl $(FLOW_SDC)
DROUTE_FILES := flow/setup.tcl flow/droute.tcl flow/stage_report.tcl $(FLOW_SDC)
ECO_FILES := flow/setup.tcl flow/parasitics.tcl flow/extract.tcl flow/eco_pass.sh flow/eco.tcl flow/eco_clock.tcl flow/eco_nets.tcl flow/clock_balance.tcl flow/stage_report.tcl $(FLOW_SDC)
FINAL_FILES := flow/setup.tcl flow/parasitics.tcl flow/finish.tcl flow/stage_report.tcl flow/clock_spread.tcl $(FLOW_SDC)

# Print the settings lines of a stage, without comments
settings_sections = awk -v want='^($(1))$$' 'previous == "" && /^\# / {keep = (substr($$0, 3) ~ want)} keep && !/^\#/ {print} {previous = $$0}' flow/settings.tcl

# Rewrite a stamp only when its content changes
define write_stamp
	@mkdir -p $(STAMP_DIR)
	@{ md5sum $(2); $(call settings_sections,$(1)) | md5sum; $(if $(3),echo "outline $(3)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run a tool with a log and its run time, the log in $(3) if given
define run_logged
	@mkdir -p $(or $(3),$(LOG_DIR)) $(BUILD_DIR)/reports
	@echo "$(1): running, log in $(or $(3),$(LOG_DIR))/$(1).log"
	@start=$$(date +%s); $(2) > $(or $(3),$(LOG_DIR))/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	  if [ $$status -ne 0 ]; then tail -20 $(or $(3),$(LOG_DIR))/$(1).log; exit $$status; fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan place scan cts groute droute eco final views check-views ci-place check-floorplan check-scan FORCE
FORCE:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/reports/place_summary.txt
scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.odb
droute: $(BUILD_DIR)/droute.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.gds

$(STAMP_DIR)/synth.md5: FORCE
	$(call write_stamp,$(SYNTH_SECTIONS),$(SYNTH_FILES))
$(STAMP_DIR)/floorplan.md5: FORCE
	$(call write_stamp,$(FLOORPLAN_SECTIONS),$(FLOORPLAN_FILES),$(OUTLINE))
$(STAMP_DIR)/place_global.md5: FORCE
	$(call write_stamp,$(PLACE_SECTIONS),$(PLACE_GLOBAL_FILES),$(OUTLINE))
$(STAMP_DIR)/place.md5: FORCE
	$(call write_stamp,$(PLACE_SECTIONS),$(PLACE_FILES),$(OUTLINE))
$(STAMP_DIR)/report.md5: FORCE
	$(call write_stamp,$(REPORT_SECTIONS),$(REPORT_FILES),$(OUTLINE))
$(STAMP_DIR)/scan.md5: FORCE
	$(call write_stamp,$(SCAN_SECTIONS),$(SCAN_FILES),$(OUTLINE))
$(STAMP_DIR)/cts.md5: FORCE
	$(call write_stamp,$(CTS_SECTIONS),$(CTS_FILES),$(OUTLINE))
$(STAMP_DIR)/groute.md5: FORCE
	$(call write_stamp,$(GROUTE_SECTIONS),$(GROUTE_FILES),$(OUTLINE))
$(STAMP_DIR)/droute.md5: FORCE
	$(call write_stamp,$(DROUTE_SECTIONS),$(DROUTE_FILES),$(OUTLINE))
$(STAMP_DIR)/eco.md5: FORCE
	$(call write_stamp,$(ECO_SECTIONS),$(ECO_FILES),$(OUTLINE))
$(STAMP_DIR)/final.md5: FORCE
	$(call write_stamp,$(FINAL_SECTIONS),$(FINAL_FILES),$(OUTLINE))

# Run-time SRAM views are rewritten only when their generator's content
# changes, like the stages.
$(STAMP_DIR)/sram_lib.md5: FORCE
	$(call write_stamp,,flow/sram_lib.tcl $(SRAM_LIB_KIT))
$(STAMP_DIR)/sram_lef.md5: FORCE
	$(call write_stamp,,flow/sram_lef.tcl $(SRAM_LEF_KIT))

# SRAM view without the 0.04 ns pin limits
$(SRAM_LIB): $(STAMP_DIR)/sram_lib.md5
	tclsh flow/sram_lib.tcl $(SRAM_LIB_KIT) $@

ifeq ($(OUTLINE),full)
$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.md5 $(SRAM_LIB)
	$(call run_logged,synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_cells.txt
else
# The reduced outline is laid out from the full outline's netlist, the frozen
# one, so that both outlines hold the same gates even if the synthesis inputs
# change later. The copy is refreshed only when it differs, so that later
# stages keep their dates.
$(BUILD_DIR)/synth.v: $(FULL_BUILD_DIR)/synth.v FORCE
	@mkdir -p $(BUILD_DIR)
	@if ! cmp -s $< $@; then cp $< $@; echo "synth: netlist taken from $<"; fi

$(FULL_BUILD_DIR)/synth.v:
	@echo "synth: $@ is missing, run make synth for the full outline first"
	@exit 1
endif

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(STAMP_DIR)/floorplan.md5 $(SRAM_LIB)
	$(call run_logged,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/floorplan.odb $(STAMP_DIR)/place_global.md5
	$(call run_logged,place_global,$(OPENROAD_RUN) flow/place_global.tcl)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place_global.odb $(STAMP_DIR)/place.md5
	$(call run_logged,place,$(OPENROAD_RUN) flow/place.tcl)

$(BUILD_DIR)/reports/place_summary.txt: $(BUILD_DIR)/place.odb $(STAMP_DIR)/report.md5
	$(call run_logged,report,$(OPENROAD_RUN) flow/report.tcl)
	@cat $@

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/place.odb $(STAMP_DIR)/scan.md5
	$(call run_logged,scan,$(OPENROAD_RUN) flow/scan.tcl)
	$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) $(BUILD_DIR)/scan.def

# The clock spread is judged on the estimated wires of the clock and global
# route stages, before detailed routing, and binds only on the final layout.
define estimate_clocks
	@$(PYTHON) scripts/check_clocks.py $(BUILD_DIR)/reports/$(1)_clock_spread.txt \
	  || echo "$(1): clock spread over the plan on the estimated wires"
endef

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/scan.odb $(STAMP_DIR)/cts.md5
	$(call run_logged,cts,$(OPENROAD_RUN) flow/cts.tcl)
	@cat $(BUILD_DIR)/reports/cts_summary.txt
	$(call estimate_clocks,cts)

# SRAM LEF with antenna gate areas on its inputs
$(SRAM_LEF): $(STAMP_DIR)/sram_lef.md5
	tclsh flow/sram_lef.tcl $(SRAM_LEF_KIT) $@

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/cts.odb $(SRAM_LEF) $(STAMP_DIR)/groute.md5
	$(call run_logged,groute,$(OPENROAD_RUN) flow/groute.tcl)
	@cat $(BUILD_DIR)/reports/groute_summary.txt
	$(call estimate_clocks,groute)

$(BUILD_DIR)/droute.odb: $(BUILD_DIR)/groute.odb $(STAMP_DIR)/droute.md5
	$(call run_logged,droute,env THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/droute.tcl)
	@cat $(BUILD_DIR)/reports/droute_summary.txt

# Repair on the routed database reads a SPEF for each corner, extracted in
# a session of its own, because extraction in the repair session corrupts
# the wires that the router then patches (DRT-1010). The first two passes
# mend the clock tree and repair, each on the extracted wires of the pass
# before. The third pass repairs only, since the nets that a clock edit
# changes keep their old wires until the next extraction, and the setup
# repair of the same pass then reads clock arrivals that are not the
# routed ones. The fourth pass repeats the signal nets whose extracted slew
# is still over the target, which repair_design, working on the placement
# estimate of a net, leaves. The fifth moves the branches of port registers
# far from their clock's mean, and the last repairs on the fifth's wires.
define eco_pass
$(BUILD_DIR)/$(2).odb: $(BUILD_DIR)/$(1).odb $(if $(filter droute,$(1)),$(STAMP_DIR)/eco.md5)
	$$(call run_logged,extract_$(1),env EXTRACT_STAGE=$(1) $$(OPENROAD_RUN) flow/extract.tcl)
	$$(call run_logged,$(2),env THREADS=$$(ECO_THREADS) ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(3) sh flow/eco_pass.sh $$(OPENROAD) $$(ECO_THREADS))
	@grep "^eco:" $$(LOG_DIR)/$(2).log
endef
$(eval $(call eco_pass,droute,eco1,))
$(eval $(call eco_pass,eco1,eco2,))
$(eval $(call eco_pass,eco2,eco3,ECO_CLOCKS=0))
$(eval $(call eco_pass,eco3,eco4,ECO_NETS=1))
$(eval $(call eco_pass,eco4,eco5,ECO_PORTS=1))
$(eval $(call eco_pass,eco5,eco,ECO_CLOCKS=0 ECO_LAST=1))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb $(STAMP_DIR)/final.md5
	$(call run_logged,finish,$(OPENROAD_RUN) flow/finish.tcl)

$(STAMP_DIR)/gds.md5: FORCE
	$(call write_stamp,,flow/gds.py,$(OUTLINE))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(SRAM_LEF) $(STAMP_DIR)/gds.md5
	$(call run_logged,gds,$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $(SRAM_LEF) $@)

# Block views
# Sessions keep their logs and the run-time SDC in views/run, beside the views.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_RUN_DIR := $(VIEWS_DIR)/run
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SDCS := $(VIEWS_DIR)/mpc_func.sdc $(VIEWS_DIR)/mpc_shift.sdc
MODEL_SDC := $(VIEWS_RUN_DIR)/mpc_func_model.sdc
VIEWS := $(VIEWS_DIR)/mpc.gds $(VIEWS_DIR)/mpc.lef $(VIEWS_DIR)/mpc.v $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mpc_$(corner).lib $(VIEWS_DIR)/mpc_$(corner).spef)

views: $(VIEWS)
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR)

# Check the views again without a rebuild
check-views:
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR)

# Copies of the final layout, netlist and mode constraints
$(VIEWS_DIR)/mpc.gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mpc.v: $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.v $@

$(VIEW_SDCS): $(VIEWS_DIR)/%: constraints/% $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

# Abstract with edge pins and met5 supply pins
$(VIEWS_DIR)/mpc.lef: $(BUILD_DIR)/final.odb flow/abstract.tcl
	$(call run_logged,abstract,$(OPENROAD_RUN) flow/abstract.tcl,$(VIEWS_RUN_DIR))

# Functional constraints for the models, without the input driver
# The parent times its own drivers into the ports, so a driving cell here
# would count that delay twice. Exactly one line is expected.
$(MODEL_SDC): constraints/mpc_func.sdc
	@mkdir -p $(@D)
	@test "$$(grep -c '^set_driving_cell' $<)" = 1 || { echo "$<: expected one set_driving_cell line"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# Models and parasitics of one corner, each corner in a session of its own
$(VIEWS_DIR)/mpc_%.lib $(VIEWS_DIR)/mpc_%.spef: $(BUILD_DIR)/final.odb $(SRAM_LIB) $(MODEL_SDC) flow/views.tcl
	$(call run_logged,views_$*,env VIEW_CORNER=$* $(OPENROAD_RUN) flow/views.tcl,$(VIEWS_RUN_DIR))
	@grep "^views: $*, ports" $(VIEWS_RUN_DIR)/views_$*.log

# Stitched chains against the floorplan and scan rules
check-scan: $(BUILD_DIR)/scan.odb
	$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) $(BUILD_DIR)/scan.def

# Placed design against the floorplan and scan targets
check-floorplan: $(BUILD_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) $(BUILD_DIR)/place.def

# CI: global placement, then the constraint, macro and supply checks per mode
ci-place: $(BUILD_DIR)/place_global.odb
	@for sdc in $(MODE_SDCS); do \
	  name=ci_$$(basename $$sdc .sdc); \
	  echo "$$name: checking $(BUILD_DIR)/place_global.odb against $$sdc"; \
	  CHECK_SDC=$$sdc $(OPENROAD_RUN) -log $(LOG_DIR)/$$name.log flow/ci_check.tcl > /dev/null 2>&1; \
	  status=$$?; grep "^ci_check" $(LOG_DIR)/$$name.log; \
	  if [ $$status -ne 0 ]; then echo "$$name: FAIL"; exit 1; fi; \
	done
	$(PYTHON) scripts/check_floorplan.py --stage global --outline $(OUTLINE) $(BUILD_DIR)/place_global.def
