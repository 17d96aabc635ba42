# Tropea-FSYNC implementation flow

TOP := fsync
BUILD ?= build
# Thread counts are pinned, so that runs repeat exactly: layout stages with
# THREADS, the sign-off with SIGNOFF_JOBS.
THREADS ?= 8
SIGNOFF_JOBS ?= 12
DESIGN_JSON ?= design.json
# Top parameters for size counts alone (SYNTH_PARAMETERS=SCORED_OFFSETS=32);
# a build with them is never signed off
SYNTH_PARAMETERS ?=
SIGNOFF_CONFIG ?= signoff/fsync.toml
# The layout built: "release" (release 3.0's outline, in BUILD) or "corner"
# (the corner derivative, in BUILD/corner). Its settings are
# flow/layouts/LAYOUT.mk here and flow/layouts/LAYOUT.tcl in the scripts.
LAYOUT ?= release
export LAYOUT
include flow/layouts/$(LAYOUT).mk
# wclk period in ps of the constraints that synthesis and the layout read:
# the faster grade's, the tighter of the two. Each sign-off configuration
# sets its own for its modes (signoff/fsync.toml 964.5, fsync_1140.toml 876.8).
WCLK_PERIOD_PS ?= 876.8
export WCLK_PERIOD_PS
# The line clock's and the faster grade's sign-off configurations
SIGNOFF_LINE := signoff/fsync.toml
SIGNOFF_GRADE := signoff/fsync_1140.toml
GRADE_PERIOD_NS := 0.8768
GRADE_DESIGN := designs/fsync_1140.json
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

include tools/tools.mk

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/layouts/$(LAYOUT).tcl $(FUNC_SDC) tools/tools.mk
STAGES := synth floorplan scan power global stitch spares place

.PHONY: all synth floorplan scan power global stitch spares place early equivalence check-floorplan check-floorplan-cases check-layout ci-flow clean
.PHONY: ci function model-test skew-analysis picture
.PHONY: FORCE

all: place

# Content stamps
# A stage runs again when the content of its inputs changes, not their
# dates. Each stage lists the hashes of its inputs, the tool version and the
# thread count in inputs.sha, which is rewritten only when the list differs,
# so make sees a newer stamp only then.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo "$(2) threads $(THREADS) kit $(FLOW_HOME) wclk $(WCLK_PERIOD_PS)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ifeq ($(NETLIST_CHECKSUM),)
$(BUILD)/synth/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) parameters $(SYNTH_PARAMETERS))

else
# Release 3.0's netlist, made by the release layout's synthesis if it is
# not there yet, and copied in only if it has the recorded checksum, with
# the synthesis stages that the equivalence check takes as hints
$(BUILD)/synth/$(TOP).v: FORCE
	@test -f $(RELEASE_BUILD)/synth/$(TOP).v || \
	    $(MAKE) --no-print-directory LAYOUT=release BUILD=$(RELEASE_BUILD) THREADS=$(RELEASE_THREADS) WCLK_PERIOD_PS=876.8 synth
	@mkdir -p $(@D)
	@grep -v '^#' $(NETLIST_CHECKSUM) > $(@D)/recorded.sha256.new
	@cd $(RELEASE_BUILD)/synth && sha256sum --check --strict $(abspath $(@D))/recorded.sha256.new \
	    | sed 's/^/netlist: release 3.0 /' || { echo "netlist: FAIL $(RELEASE_BUILD)/synth differs from $(NETLIST_CHECKSUM)"; exit 1; }
	@for file in $(TOP).v synchronizers.txt; do cmp -s $(RELEASE_BUILD)/synth/$$file $(@D)/$$file || cp $(RELEASE_BUILD)/synth/$$file $(@D)/; done
	@rm -rf $(@D)/stages && cp -r $(RELEASE_BUILD)/synth/stages $(@D)/stages
	@rm -f $(@D)/recorded.sha256.new

synth: $(BUILD)/synth/$(TOP).v

# Record release 3.0's netlist and synchronizer list, as the release
# layout's synthesis wrote them
.PHONY: netlist-checksum
netlist-checksum:
	@$(MAKE) --no-print-directory LAYOUT=release BUILD=$(RELEASE_BUILD) THREADS=$(RELEASE_THREADS) WCLK_PERIOD_PS=876.8 synth
	@{ echo "# Checksums of release 3.0's synthesized netlist, written by make netlist-checksum LAYOUT=corner. Do not edit."; \
	    cd $(RELEASE_BUILD)/synth && sha256sum $(TOP).v synchronizers.txt; } > $(NETLIST_CHECKSUM)
	@cat $(NETLIST_CHECKSUM)
endif

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$(BUILD)/synth/$(TOP).v $(BUILD)/synth/synchronizers.txt flow/floorplan.tcl $(PIN_ORDER) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(TOP).odb flow/scan_swap.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/power/inputs.sha: $(BUILD)/scan/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/scan/$(TOP).odb flow/power.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/global/inputs.sha: $(BUILD)/power/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/power/$(TOP).odb flow/global_place.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/stitch/inputs.sha: $(BUILD)/global/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/global/$(TOP).odb flow/scan_stitch.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/spares/inputs.sha: $(BUILD)/stitch/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/stitch/$(TOP).odb flow/spares.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/place/inputs.sha: $(BUILD)/spares/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/spares/$(TOP).odb flow/place.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

# Stages
ifeq ($(NETLIST_CHECKSUM),)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@rm -rf $(@D)/stages
	@$(call synthesize,$(@D))
	@grep -E '^(cells|area|worst slack)' $(@D)/results.txt | sed 's/^/synth: /'

synth: $(BUILD)/synth/$(TOP).v
endif

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	@echo "floorplan"
	@$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)
	@grep -E '^(core|taps)' $(@D)/floorplan.log | sed 's/^/floorplan: /'

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	@echo "scan swap"
	@$(call layout,flow/scan_swap.tcl,$(@D)/scan.log)
	@grep -E 'swapped' $(@D)/scan.log | sed 's/^/scan: /'

$(BUILD)/power/$(TOP).odb: $(BUILD)/power/inputs.sha
	@echo "power grid"
	@$(call layout,flow/power.tcl,$(@D)/power.log)

$(BUILD)/global/$(TOP).odb: $(BUILD)/global/inputs.sha
	@echo "global placement"
	@$(call layout,flow/global_place.tcl,$(@D)/global.log)
	@grep -E '^(worst slack|tns)' $(@D)/global.log | sed 's/^/global: /'

$(BUILD)/stitch/$(TOP).odb: $(BUILD)/stitch/inputs.sha
	@echo "scan stitch"
	@$(call layout,flow/scan_stitch.tcl,$(@D)/stitch.log)
	@grep -E '^(chain 0|scan_en|worst slack|tns)' $(@D)/stitch.log | sed 's/^/stitch: /'

$(BUILD)/spares/$(TOP).odb: $(BUILD)/spares/inputs.sha
	@echo "spare cells"
	@$(call layout,flow/spares.tcl,$(@D)/spares.log)
	@grep -E '^spares: [0-9]+ clusters' $(@D)/spares.log

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	@echo "placement"
	@$(call layout,flow/place.tcl,$(@D)/place.log)
	@grep -v '^#' $(@D)/summary.txt | sed 's/^/place: /'

floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
power: $(BUILD)/power/$(TOP).odb
global: $(BUILD)/global/$(TOP).odb
stitch: $(BUILD)/stitch/$(TOP).odb
spares: $(BUILD)/spares/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

# Outline of the current netlist
# Derives the core and die that the specification's utilization and aspect
# ratio give for the synthesized netlist, with the floorplan's allowances,
# and lays out memories, pins and taps in it, under build/outline and
# without saving a stage. OUTLINE_CORE="WIDTH HEIGHT" tries a given core
# instead, and OUTLINE_CELL_AREA a given standard-cell area (um2). The
# frozen outline of the settings is set by hand from the result.
.PHONY: outline
OUTLINE_CORE ?=
OUTLINE_CELL_AREA ?=
outline: $(BUILD)/synth/$(TOP).v
	@mkdir -p $(BUILD)/outline
	@FLOORPLAN_MODE=outline OUTLINE_CORE="$(OUTLINE_CORE)" OUTLINE_CELL_AREA="$(OUTLINE_CELL_AREA)" \
	    $(call layout,flow/floorplan.tcl,$(BUILD)/outline/outline.log)
	@grep -E '^(outline|snapshot stack|allowances|synthesized)' $(BUILD)/outline/outline.log

# Clock tree, routing and GDS
# The routed stages follow placement in the same way. The final stage is
# written to build/final, where sign-off reads its DEF and GDS.
STAGES += cts route base final
.PHONY: cts route base finish gds skew-table skew-table-cases
PYTHON_EXE ?= python3
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/place/$(TOP).odb flow/cts.tcl tools/cts_options.tcl $(FLOW_COMMON) $(SHIFT_SDC),$(LAYOUT_VERSION))

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/cts/$(TOP).odb flow/route.tcl $(FLOW_COMMON) $(SHIFT_SDC),$(LAYOUT_VERSION))

$(BUILD)/base/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/route/$(TOP).odb flow/finish.tcl $(FLOW_COMMON) $(SHIFT_SDC),$(LAYOUT_VERSION))

$(BUILD)/final/inputs.sha: $(BUILD)/base/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/base/$(TOP).odb flow/finish.tcl $(FLOW_COMMON) $(SHIFT_SDC),$(LAYOUT_VERSION))

$(BUILD)/final/gds.sha: $(BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/final/$(TOP).def scripts/stream_gds.py,klayout $(KLAYOUT_VERSION))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	@echo "clock tree"
	@$(call layout,flow/cts.tcl,$(@D)/cts.log)
	@grep -E '^(skew group S[0-9]: offset|hold repair|clock tree:)' $(@D)/cts.log | sed 's/^/cts: /'
	@grep -v '^#' $(@D)/summary.txt | sed 's/^/cts: /'
	@( SKEW_STAGE=cts $(call layout,flow/skew_table.tcl,$(@D)/skew_table.log) ) || { rm -f $@; exit 1; }
	@grep -E '^(FAIL|skew table)' $(@D)/skew_table.log | sed 's/^/cts: /'

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	@echo "routing"
	@$(call layout,flow/route.tcl,$(@D)/route.log)
	@grep -E '^(global route|antenna|router violations)' $(@D)/route.log | sed 's/^/route: /'

$(BUILD)/base/$(TOP).odb: $(BUILD)/base/inputs.sha
	@echo "fill and base views"
	@FINISH_STAGE=base $(call layout,flow/finish.tcl,$(@D)/finish.log)
	@grep -v '^#' $(@D)/summary.txt | sed 's/^/base: /'

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	@echo "final views"
	@FINISH_STAGE=final $(call layout,flow/finish.tcl,$(@D)/finish.log)
	@grep -v '^#' $(@D)/summary.txt | sed 's/^/final: /'

# $(call stream_gds,FOLDER): the GDS of the DEF in FOLDER, with the kit's cell layouts
define stream_gds
$(PYTHON_EXE) scripts/stream_gds.py --def $(1)/$(TOP).def --top $(TOP) \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
    --black-box 'fakeram.*' --out $(1)/$(TOP).gds > $(1)/gds.log 2>&1 || { tail -n 30 $(1)/gds.log; rm -f $(1)/$(TOP).gds; exit 1; }
endef

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/gds.sha
	@echo "gds"
	@$(call stream_gds,$(@D))
	@tail -n 4 $(@D)/gds.log | sed 's/^/gds: /'

cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
base: $(BUILD)/base/$(TOP).odb
finish: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds

# ECO branch
# A metal-only change starts from the released final layout of this build,
# copied to eco_start once its DEF has the checksum that release-checksum
# recorded. The electrical stage makes the lists under eco/, and the
# function stage the one list under eco/function/. Each reads the start, and
# eco_final and its GDS finish the stage that has lists. The main flow's
# folders are only read.
.PHONY: release-checksum eco-start eco-electrical eco-function eco-finish eco-gds eco-report
.PHONY: eco-cases function-eco-cases eco-start-cases
STAGES += eco_start eco_electrical eco_function eco_final
ECO_DIR ?= eco
FUNCTION_DIR ?= eco/function
RELEASE_SHA ?= eco/release_final.sha256
ECO_START = $(BUILD)/eco_start
START_CHAINS = $(BUILD)/stitch/scan_chains.tsv
START_FILES = $(foreach ext,def v spef odb,$(TOP).$(ext))
ELECTRICAL_LISTS = $(wildcard $(ECO_DIR)/*.eco)
FUNCTION_LISTS = $(wildcard $(FUNCTION_DIR)/*.eco)
ECO_SOURCE = $(strip $(if $(ELECTRICAL_LISTS),eco_electrical) $(if $(FUNCTION_LISTS),eco_function))
NO_ECO_SOURCE = no change list in $(ECO_DIR)/ or $(FUNCTION_DIR)/, so the branch has nothing to finish
TWO_ECO_SOURCES = change lists in both $(ECO_DIR)/ and $(FUNCTION_DIR)/; a change is finished from one stage, so write it as one function list

# Record the released final DEF
release-checksum: $(BUILD)/final/$(TOP).odb
	@python3 scripts/release_checksum.py record --def $(BUILD)/final/$(TOP).def --out $(RELEASE_SHA)

# Start: the final layout, with the release's checksum
$(ECO_START)/inputs.sha: $(BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$(addprefix $(BUILD)/final/,$(START_FILES)) $(wildcard $(RELEASE_SHA)) scripts/release_checksum.py,start)

$(ECO_START)/$(TOP).odb: $(ECO_START)/inputs.sha
	@echo "eco start: $(BUILD)/final against $(RELEASE_SHA)"
	@rm -f $(addprefix $(@D)/,$(START_FILES))
	@python3 scripts/release_checksum.py check --def $(BUILD)/final/$(TOP).def --recorded $(RELEASE_SHA)
	@cp $(addprefix $(BUILD)/final/,$(START_FILES)) $(@D)/

# Electrical change
$(BUILD)/eco_electrical/inputs.sha: $(ECO_START)/$(TOP).odb FORCE
	@test -n "$(ELECTRICAL_LISTS)" || { echo "eco-electrical: no change list in $(ECO_DIR)/"; exit 1; }
	$(call stamp,$(ECO_START)/$(TOP).odb flow/eco.tcl $(ELECTRICAL_LISTS) $(FLOW_COMMON),$(LAYOUT_VERSION) changes $(notdir $(ELECTRICAL_LISTS)))

$(BUILD)/eco_electrical/$(TOP).odb: $(BUILD)/eco_electrical/inputs.sha
	@echo "electrical change"
	@ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_OUT=$(@D) $(call layout,flow/eco.tcl,$(@D)/eco.log)
	@grep -E '^(eco|router violations)' $(@D)/eco.log | sed 's/^eco: //; s/^/eco: /'

# Change of function
$(BUILD)/eco_function/inputs.sha: $(ECO_START)/$(TOP).odb FORCE
	@test $(words $(FUNCTION_LISTS)) -eq 1 || { echo "eco-function: $(FUNCTION_DIR)/ holds $(words $(FUNCTION_LISTS)) change lists, and the stage takes one"; exit 1; }
	$(call stamp,$(ECO_START)/$(TOP).odb flow/function_eco.tcl $(FUNCTION_LISTS) $(START_CHAINS) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/eco_function/$(TOP).odb: $(BUILD)/eco_function/inputs.sha
	@echo "change of function"
	@ECO_LIST=$(FUNCTION_LISTS) ECO_CHAINS=$(START_CHAINS) ECO_START=$(ECO_START) ECO_OUT=$(@D) \
	    $(call layout,flow/function_eco.tcl,$(@D)/eco.log)
	@grep -E '^(function eco: .*(takes|joins|lines)|router violations)' $(@D)/eco.log

# Final views and GDS of the changed layout
$(BUILD)/eco_final/inputs.sha: $(if $(filter 1,$(words $(ECO_SOURCE))),$(BUILD)/$(ECO_SOURCE)/$(TOP).odb) FORCE
	@test -n "$(ECO_SOURCE)" || { echo "eco-finish: $(NO_ECO_SOURCE)"; exit 1; }
	@test $(words $(ECO_SOURCE)) -eq 1 || { echo "eco-finish: $(TWO_ECO_SOURCES)"; exit 1; }
	$(call stamp,$(BUILD)/$(ECO_SOURCE)/$(TOP).odb flow/finish.tcl $(FLOW_COMMON) $(SHIFT_SDC),$(LAYOUT_VERSION) from $(ECO_SOURCE))

$(BUILD)/eco_final/$(TOP).odb: $(BUILD)/eco_final/inputs.sha
	@echo "eco final views ($(ECO_SOURCE))"
	@FINISH_STAGE=eco_final FINISH_SOURCE=$(ECO_SOURCE) $(call layout,flow/finish.tcl,$(@D)/finish.log)
	@grep -v '^#' $(@D)/summary.txt | sed 's/^/eco final: /'

$(BUILD)/eco_final/gds.sha: $(BUILD)/eco_final/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/eco_final/$(TOP).def scripts/stream_gds.py,klayout $(KLAYOUT_VERSION))

$(BUILD)/eco_final/$(TOP).gds: $(BUILD)/eco_final/gds.sha
	@echo "eco gds"
	@$(call stream_gds,$(@D))
	@tail -n 4 $(@D)/gds.log | sed 's/^/eco gds: /'

eco-start: $(ECO_START)/$(TOP).odb
eco-electrical: $(BUILD)/eco_electrical/$(TOP).odb
eco-function: $(BUILD)/eco_function/$(TOP).odb
eco-finish: $(BUILD)/eco_final/$(TOP).odb
eco-gds: $(BUILD)/eco_final/$(TOP).gds

# Slews at the pins of an electrical change, start against final, in the timer
eco-report: $(BUILD)/eco_final/$(TOP).odb
	@test "$(ECO_SOURCE)" = eco_electrical || { echo "eco-report: the report follows an electrical change, and $(ECO_DIR)/ holds none"; exit 1; }
	@for stage in eco_start eco_final; do \
	    log=$(BUILD)/eco_electrical/report_$$stage.log; \
	    BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) ECO_REPORT_STAGE=$$stage nice $(STA) -no_splash -exit flow/eco_report.tcl \
	        > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep '^eco report' $$log; \
	done
	@cat $(BUILD)/eco_electrical/slews.rst

# Slews at the hold buffer's test enables and their channel buffers, in
# the timer: SLEW_STAGE=place reads the placement's estimate, base the
# routed layout's extraction
.PHONY: test-mode-slews
SLEW_STAGE ?= place
test-mode-slews: $(BUILD)/$(SLEW_STAGE)/$(TOP).odb
	@BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) SLEW_STAGE=$(SLEW_STAGE) nice $(STA) -no_splash -exit flow/test_mode_slews.tcl \
	    > $(BUILD)/$(SLEW_STAGE)/test_mode_slews.log 2>&1 || { tail -n 20 $(BUILD)/$(SLEW_STAGE)/test_mode_slews.log; exit 1; }
	@grep '^test mode slews' $(BUILD)/$(SLEW_STAGE)/test_mode_slews.log

# Spoiled change lists
# Each list in tests/cases/eco and tests/cases/function_eco cannot be made,
# and its stage must stop on it, before any edit, with the message that its
# "# expect:" line gives. The stages read the final layout itself as their
# start, so the cases need no recorded release.
define expect_stop
expect=$$(sed -n 's/^# expect: //p' $$list); \
grep -h -o "$$case.eco[:0-9]*: .*no change made" $$log | head -n 1; \
if [ $$status -eq 0 ]; then echo "$$list: the stage did not stop"; exit 1; fi; \
test -n "$$expect" || { echo "$$list: no '# expect:' line"; exit 1; }; \
grep -q -F "$$expect" $$log && grep -q 'no change made' $$log || { echo "$$list: stopped, but not with '$$expect'"; exit 1; }
endef

eco-cases: $(BUILD)/final/$(TOP).odb
	@test -n "$(wildcard tests/cases/eco/*.eco)" || { echo "eco-cases: no list in tests/cases/eco"; exit 1; }
	@for list in tests/cases/eco/*.eco; do \
	    case=$$(basename $$list .eco); dir=$(BUILD)/eco_cases/$$case; log=$$dir/eco.log; \
	    rm -rf $$dir; mkdir -p $$dir; cp $$list $$dir/; \
	    status=0; ( ECO_DIR=$$dir ECO_START=$(BUILD)/final ECO_OUT=$$dir/out \
	        $(call layout,flow/eco.tcl,$$log) ) > /dev/null || status=$$?; \
	    $(expect_stop); \
	done
	@echo "eco cases: the electrical stage stopped on all $(words $(wildcard tests/cases/eco/*.eco)) spoiled change lists"

function-eco-cases: $(BUILD)/final/$(TOP).odb
	@test -n "$(wildcard tests/cases/function_eco/*.eco)" || { echo "function-eco-cases: no list in tests/cases/function_eco"; exit 1; }
	@for list in tests/cases/function_eco/*.eco; do \
	    case=$$(basename $$list .eco); dir=$(BUILD)/function_eco_cases/$$case; log=$$dir/eco.log; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    status=0; ( ECO_LIST=$$list ECO_CHAINS=$(START_CHAINS) ECO_START=$(BUILD)/final ECO_OUT=$$dir/out \
	        $(call layout,flow/function_eco.tcl,$$log) ) > /dev/null || status=$$?; \
	    $(expect_stop); \
	done
	@echo "function eco cases: the function stage stopped on all $(words $(wildcard tests/cases/function_eco/*.eco)) spoiled change lists"

# Case lists from the final layout
# flow/eco_cases.tcl picks every pin, net, instance and place of the lists
# under tests/cases/eco and tests/cases/function_eco again from the final
# layout, by the rules written above each step, and the lists are then
# replaced whole. The lists are committed with the script.
.PHONY: eco-case-lists
eco-case-lists: $(BUILD)/final/$(TOP).odb
	@rm -rf $(BUILD)/eco_case_lists && mkdir -p $(BUILD)/eco_case_lists
	@ECO_CASES_OUT=$(BUILD)/eco_case_lists $(call layout,flow/eco_cases.tcl,$(BUILD)/eco_case_lists/eco_cases.log)
	@grep '^eco cases:' $(BUILD)/eco_case_lists/eco_cases.log
	@rm -f tests/cases/eco/*.eco tests/cases/function_eco/*.eco
	@cp $(BUILD)/eco_case_lists/eco/*.eco tests/cases/eco/
	@cp $(BUILD)/eco_case_lists/function_eco/*.eco tests/cases/function_eco/

# A final DEF that is not the recorded release fails the start's checksum,
# and so does a start with no recorded checksum. The case records the
# build's own final DEF in its folder, against which the unchanged DEF must
# pass, so it needs no recorded release.
START_CASES = $(BUILD)/eco_start_cases

# $(call checksum_case,NAME,DEF,RECORDED,MESSAGE): the check must fail on DEF with MESSAGE
define checksum_case
status=0; python3 scripts/release_checksum.py check --def $(2) --recorded $(3) > $(START_CASES)/$(1).log 2>&1 || status=$$?; \
grep FAIL $(START_CASES)/$(1).log; \
if [ $$status -ne 1 ] || ! grep -q 'FAIL.*$(4)' $(START_CASES)/$(1).log; then echo "eco start cases: $(1) did not fail with '$(4)'"; exit 1; fi
endef

eco-start-cases: $(BUILD)/final/$(TOP).odb
	@rm -rf $(START_CASES) && mkdir -p $(START_CASES)
	@python3 scripts/release_checksum.py record --def $(BUILD)/final/$(TOP).def --out $(START_CASES)/recorded.sha256
	@python3 scripts/release_checksum.py check --def $(BUILD)/final/$(TOP).def --recorded $(START_CASES)/recorded.sha256
	@awk '!grown && /^DIEAREA/ { $$(NF-2) += 1; grown = 1 } 1' $(BUILD)/final/$(TOP).def > $(START_CASES)/grown_die.def
	@! cmp -s $(BUILD)/final/$(TOP).def $(START_CASES)/grown_die.def || { echo "eco start cases: growing the die changed nothing"; exit 1; }
	@$(call checksum_case,grown_die,$(START_CASES)/grown_die.def,$(START_CASES)/recorded.sha256,has sha256)
	@$(call checksum_case,missing,$(BUILD)/final/$(TOP).def,$(START_CASES)/none.sha256,no recorded checksum)
	@echo "eco start cases: the checksum failed on a changed DEF and on a missing record"

# Skew schedule table of a stage with a tree
# SKEW_PLAN names a Tcl file that changes the planned groups; each case in
# tests/cases/skew spoils the plan, and the table must fail on it.
SKEW_STAGE ?= final

skew-table: $(BUILD)/$(SKEW_STAGE)/$(TOP).odb
	@SKEW_STAGE=$(SKEW_STAGE) $(call layout,flow/skew_table.tcl,$(BUILD)/$(SKEW_STAGE)/skew_table.log)
	@sed -n '/^Skew schedule/,$$p' $(BUILD)/$(SKEW_STAGE)/skew_table.log

skew-table-cases: $(BUILD)/$(SKEW_STAGE)/$(TOP).odb
	@for plan in tests/cases/skew/*.tcl; do \
	    log=$(BUILD)/$(SKEW_STAGE)/skew_table_$$(basename $$plan .tcl).log; \
	    status=0; ( SKEW_STAGE=$(SKEW_STAGE) SKEW_PLAN=$$plan $(call layout,flow/skew_table.tcl,$$log) ) > /dev/null || status=$$?; \
	    grep '^FAIL' $$log; \
	    if [ $$status -eq 0 ] || ! grep -q '^skew table: FAIL' $$log; then echo "$$plan: the table did not fail on it"; exit 1; fi; \
	done
	@echo "skew table cases: every spoiled plan failed"

# Checks
# CHECK_STAGE names the placed stage that the checks read: the finished
# placement by default, the stitched global placement in CI.
CHECK_STAGE ?= place

check-layout: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@echo "layout checks: $(CHECK_STAGE)"
	@$(call layout_checks,$(CHECK_STAGE),func)
	@$(call layout_checks,$(CHECK_STAGE),shift)
	@echo "layout checks: PASS"

# Each sed script in tests/cases/layout_checks spoils a copy of the
# constraints of the mode that its "# mode:" line names. The layout checks
# must fail on the copy with a message that matches its "# expect:" line,
# and must pass with the committed constraints (check-layout, run first).
.PHONY: check-layout-cases
check-layout-cases: check-layout
	@out=$(BUILD)/layout_check_cases/$(CHECK_STAGE); mkdir -p $$out; run=0; \
	for edit in tests/cases/layout_checks/*.sed; do \
	    case=$$(basename $$edit .sed); mode=$$(sed -n 's/^# mode: //p' $$edit); expect=$$(sed -n 's/^# expect: //p' $$edit); \
	    case "$$mode" in func) sdc=$(FUNC_SDC);; shift) sdc=$(SHIFT_SDC);; *) echo "$$edit: no mode line"; exit 1;; esac; \
	    [ -n "$$expect" ] || { echo "$$edit: no expect line"; exit 1; }; \
	    mkdir -p $$out/$$case; sed -f $$edit $$sdc > $$out/$$case/$$mode.sdc; \
	    if cmp -s $$sdc $$out/$$case/$$mode.sdc; then echo "$$edit: changed nothing in $$sdc"; exit 1; fi; \
	    status=0; ( $(call layout_checks,$(CHECK_STAGE),$$mode,$$out/$$case,$$out/$$case/$$mode.sdc) ) > /dev/null 2>&1 || status=$$?; \
	    log=$$out/$$case/checks_$$mode.log; \
	    if [ $$status -eq 0 ]; then echo "$$edit: the $$mode layout checks passed it"; exit 1; fi; \
	    grep -q -e "$$expect" $$log || { echo "$$edit: failed, but not with '$$expect' (see $$log)"; exit 1; }; \
	    echo "$$edit: failed in $$mode: $$(grep -o 'unconstrained endpoints in [a-z]*' $$log | head -n 1)"; \
	    run=$$((run + 1)); \
	done; \
	echo "layout check cases: all $$run spoiled constraint copies failed at $(CHECK_STAGE)"

equivalence: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@$(call equivalence,$(BUILD)/$(CHECK_STAGE)/$(TOP).v,$(BUILD)/equivalence/$(CHECK_STAGE))

# Early sign-off of a placed DEF with each sign-off configuration of the
# layout (SIGNOFF_CONFIGS, flow/layouts/LAYOUT.mk), side by side, each with
# its log in BUILD/signoff_early_NAME.log
early: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@echo "early sign-off: $(BUILD)/$(CHECK_STAGE)/$(TOP).def with $(SIGNOFF_CONFIGS)"
	@pids=""; for config in $(SIGNOFF_CONFIGS); do name=$$(basename $$config .toml); \
	    signoff run $$config -D build=$(BUILD) --early $(BUILD)/$(CHECK_STAGE)/$(TOP).def --out $(BUILD)/signoff_early_$$name \
	        > $(BUILD)/signoff_early_$$name.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat $(BUILD)/signoff_early_$$(basename $$config .toml).log; done; exit $$status

check-floorplan: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	python3 scripts/check_floorplan.py --layout $(LAYOUT) --def $(BUILD)/$(CHECK_STAGE)/$(TOP).def --stage $(CHECK_STAGE) \
	    --chains $(BUILD)/stitch/scan_chains.tsv --synchronizers $(BUILD)/synth/synchronizers.txt

# Each edit in the layout's cases (tests/cases/floorplan for release 3.0,
# tests/cases/floorplan/LAYOUT for another layout) spoils a placed DEF. The
# check must fail on each item that the edit's "Fails on" lines name, with
# a failure that the unspoiled DEF does not have. An edit that applies from
# a later stage on is left out, with a line that says so.
check-floorplan-cases: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@mkdir -p $(BUILD)/floorplan_cases
	@cases=tests/cases/floorplan$(if $(filter-out release,$(LAYOUT)),/$(LAYOUT)); \
	def=$(BUILD)/$(CHECK_STAGE)/$(TOP).def; out=$(BUILD)/floorplan_cases; \
	check="python3 scripts/check_floorplan.py --layout $(LAYOUT) --stage $(CHECK_STAGE) \
	    --chains $(BUILD)/stitch/scan_chains.tsv --synchronizers $(BUILD)/synth/synchronizers.txt"; \
	status=0; $$check --def $$def > $$out/unspoiled.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then tail -n 1 $$out/unspoiled.log; exit 1; fi; \
	grep '^FAIL' $$out/unspoiled.log > $$out/unspoiled.fail; sed 's/^/unspoiled DEF: /' $$out/unspoiled.fail; \
	run=0; left=0; \
	for edit in $$cases/*.sed; do \
	    if [ ! -f $$edit ]; then echo "floorplan cases: none in $$cases"; exit 1; fi; \
	    first=$$(sed -n 's/^# Applies from the \([a-z_]*\) stage on$$/\1/p' $$edit); \
	    if [ -n "$$first" ]; then \
	        case " $(STAGES) " in *" $$first "*) ;; *) echo "$$edit: no stage '$$first'"; exit 1;; esac; \
	        earlier=" $(STAGES) "; earlier="$${earlier%% $$first *} "; \
	        if [ "$${earlier#* $(CHECK_STAGE) }" != "$$earlier" ]; then \
	            echo "$$edit: applies from the $$first stage on, left out at $(CHECK_STAGE)"; left=$$((left + 1)); continue; \
	        fi; \
	    fi; \
	    if ! grep -q '^# Fails on: ' $$edit; then echo "$$edit: names no item that must fail"; exit 1; fi; \
	    case=$$out/$$(basename $$edit .sed).def; \
	    sed -f $$edit $$def > $$case; \
	    if cmp -s $$case $$def; then echo "$$edit: changes nothing"; exit 1; fi; \
	    status=0; $$check --def $$case > $$case.log 2>&1 || status=$$?; \
	    grep '^FAIL' $$case.log | sed "s|^|$$(basename $$edit .sed): |"; \
	    if [ $$status -ne 1 ]; then echo "$$edit: the check gave $$status, not a failure"; exit 1; fi; \
	    passed=$$(sed -n 's/^# Fails on: //p' $$edit | while read -r item; do grep -qF "FAIL $$item: " $$case.log || echo "$$item"; done); \
	    if [ -n "$$passed" ]; then echo "$$edit: passes $$passed"; exit 1; fi; \
	    if ! grep '^FAIL' $$case.log | grep -qvxF -f $$out/unspoiled.fail; then echo "$$edit: fails only as the unspoiled DEF does"; exit 1; fi; \
	    run=$$((run + 1)); \
	done; \
	echo "floorplan cases: all $$run spoiled DEFs of the $(LAYOUT) layout failed at $(CHECK_STAGE)$$([ $$left -eq 0 ] || echo ", $$left left out for a later stage")"

ci-flow:
	@$(MAKE) --no-print-directory CHECK_STAGE=stitch check-layout check-layout-cases equivalence early check-floorplan

# Both layouts' flows side by side, once synthesis has written the netlist
# that both read, each with its log in BUILD/ci_flow_LAYOUT.log
.PHONY: ci-flows
ci-flows: synth
	@echo "ci flows: release and corner layouts side by side"
	@pids=""; for layout in release corner; do \
	    $(MAKE) --no-print-directory LAYOUT=$$layout ci-flow > $(BUILD)/ci_flow_$$layout.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for layout in release corner; do echo "== $$layout layout"; cat $(BUILD)/ci_flow_$$layout.log; done; exit $$status

# Model and function
model-test:
	python3 model/ldpc_matrix.py --self-test
	python3 tests/model/test_model.py

# The grade's design description must be design.json at its period; the
# grade's bench runs at that period
.PHONY: grade-design check-grade-design
grade-design:
	python3 scripts/grade_design.py write $(GRADE_PERIOD_NS) $(GRADE_DESIGN)

check-grade-design:
	python3 scripts/grade_design.py check $(GRADE_PERIOD_NS) $(GRADE_DESIGN)

function: check-grade-design
	@echo "function: the faster grade's bench beside the line clock's run, its log in $(BUILD)/signoff_function_1140.log"
	@mkdir -p $(BUILD)
	@signoff run $(SIGNOFF_GRADE) --only design,bench --out $(BUILD)/signoff_function_1140 \
	    > $(BUILD)/signoff_function_1140.log 2>&1 & grade=$$!; \
	status=0; signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function || status=1; \
	wait $$grade || status=1; cat $(BUILD)/signoff_function_1140.log; exit $$status

# Skew groups of the placed netlist, at the slow and fast corners
skew-analysis: $(BUILD)/place/$(TOP).odb
	@$(call layout_corner,flow/skew_analysis.tcl,SS,$(BUILD)/place/skew_SS.log)
	@$(call layout_corner,flow/skew_analysis.tcl,FF,$(BUILD)/place/skew_FF.log)
	@grep -A5 '^# skew group' $(BUILD)/place/skew_SS.log $(BUILD)/place/skew_FF.log

# Failing setup paths of a stage at the layout's wclk period, by class and
# unit, and the register loops that no offset closes (GRADE_SPEF: the
# parasitics of a routed stage, else placement estimates)
.PHONY: grade-timing
GRADE_STAGE ?= place
GRADE_SPEF ?=
grade-timing: $(BUILD)/$(GRADE_STAGE)/$(TOP).odb
	@GRADE_STAGE=$(GRADE_STAGE) GRADE_SPEF=$(GRADE_SPEF) \
	    $(call layout_corner,flow/grade_timing.tcl,SS,$(BUILD)/$(GRADE_STAGE)/grade_timing.log)
	@grep -v '^\[' $(BUILD)/$(GRADE_STAGE)/grade_timing.log | sed -n '/^grade timing:/,$$p'

# Memory clock gates put on a clock tree without them
# Reads the tree stage of a build of release 1.0 (BUILD=that build folder)
# and changes nothing in it.
.PHONY: gate-estimate power-plan
gate-estimate:
	@test -f $(BUILD)/cts/$(TOP).odb || { echo "gate-estimate: no tree stage in $(BUILD)"; exit 1; }
	@$(call layout,flow/gate_estimate.tcl,$(BUILD)/cts/gate_estimate.log)
	@grep -E '^(before|after|[0-9]+ leaf)|slack \(' $(BUILD)/cts/gate_estimate.log

# Power by unit, memory accesses and register load rates of a sign-off run
# with the power check (POWER_RUN=its output folder)
POWER_RUN ?= $(BUILD)/signoff_full
POWER_BEFORE ?=
power-plan:
	@$(PYTHON_EXE) scripts/power_plan.py $(POWER_RUN)
	@test -z "$(POWER_BEFORE)" || $(PYTHON_EXE) scripts/power_plan.py $(POWER_RUN) --before $(POWER_BEFORE)

# Picture of a stage's layout
picture: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	python3 scripts/layout_picture.py --def $(BUILD)/$(CHECK_STAGE)/$(TOP).def \
	    --lef $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	    --png $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).png \
	    $(if $(filter eco_final,$(CHECK_STAGE)),--used $(BUILD)/$(ECO_SOURCE)/spares_used.tsv)

# Unit testbenches
# The runner starts the four unit scripts side by side, each in a build
# folder of its own under $(BUILD), and keeps their threads together within
# UNIT_THREADS. The short runs take each unit at the design's own
# parameters, synthesis checks included; the full runs add the hunter at 32
# and 48 scored offsets, whose bench builds take about seven minutes.
.PHONY: unit-tests unit-tests-full unit-mutant-cases
UNIT_THREADS ?= $(THREADS)
UNIT_JOBS ?= 2
UNIT_RUN = python3 scripts/unit_tests.py --build $(BUILD) --threads $(UNIT_THREADS) --jobs $(UNIT_JOBS)

unit-tests:
	@$(UNIT_RUN) run

unit-tests-full:
	@$(UNIT_RUN) run --full

# Each sed script in tests/cases/unit_mutants mutates one file of a copy of
# rtl/ under $(BUILD)/unit_mutants, and the unit that its name begins with
# must fail on the copy, with the message of its "# expect:" line
unit-mutant-cases:
	@$(UNIT_RUN) mutants

# The input capture against release 2.0's, side by side from reset on drawn
# inputs, every output compared in every cycle (RX_CYCLES, SEED)
.PHONY: rx-compare
rx-compare:
	@BUILD_DIR=$(abspath $(BUILD))/unit_rx UNIT_JOBS=$(THREADS) tests/unit/run_rx_compare.sh

# The hunter against release 2.0's hunter, side by side from reset on random
# legal input, every output compared in every cycle (2,000,000 cycles for
# each seed at 16, 32 and 48 scored offsets). HUNTER_DIFF_RTL runs it on
# another copy of rtl/.
.PHONY: hunter-diff
HUNTER_DIFF_RTL ?= $(CURDIR)/rtl
hunter-diff:
	@BUILD_DIR=$(abspath $(BUILD))/hunter_diff RTL_DIR=$(HUNTER_DIFF_RTL) UNIT_JOBS=$(THREADS) \
	    tests/equivalence/run_hunter_diff.sh

# The same pair proved equal from reset by the equivalence check (tools/)
.PHONY: hunter-equivalence
hunter-equivalence:
	@$(call hunter_equivalence,$(HUNTER_DIFF_RTL),$(BUILD)/hunter_equivalence)

# Equivalence of the reworked units with release 2.0's, from a reset, at
# every port and in every cycle. UNIT_EQUIVALENCE_EDIT names a sed script
# with a "# file:" line that spoils a copy of one source first, and the
# check must then fail.
.PHONY: unit-equivalence
UNIT_EQUIVALENCE_REFERENCE ?= 95365ad
UNIT_EQUIVALENCE_EDIT ?=

unit-equivalence:
	@BUILD=$(BUILD) REFERENCE=$(UNIT_EQUIVALENCE_REFERENCE) EDIT=$(UNIT_EQUIVALENCE_EDIT) \
	    UNIT_EQUIVALENCE="$(UNIT_EQUIVALENCE)" tests/equivalence/run_units.sh

# Continuous integration: the test command
ci: model-test
	@echo "ci: the function checks and unit testbenches beside both layouts' flows, logs in $(BUILD)/ci_function.log and $(BUILD)/ci_flows.log"
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory function unit-tests > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	status=0; $(MAKE) --no-print-directory ci-flows > $(BUILD)/ci_flows.log 2>&1 || status=1; \
	wait $$function || status=1; \
	cat $(BUILD)/ci_function.log $(BUILD)/ci_flows.log; exit $$status

clean:
	rm -rf $(addprefix $(BUILD)/,$(STAGES) outline equivalence $(foreach config,$(SIGNOFF_CONFIGS),signoff_early_$(basename $(notdir $(config)))) floorplan_cases corner)
	rm -rf $(addprefix $(BUILD)/,unit_hunt unit_synd unit_cfg unit_mem unit_rx unit_mutants unit_equivalence hunter_diff hunter_equivalence)
	rm -f $(addprefix $(BUILD)/,unit_hunt.log unit_synd.log unit_cfg.log unit_mem.log)

# Own checks
# Each reads the stage that CHECK_STAGE names: its netlist and DEF, and the
# scan chains written by the stitch.
.PHONY: own-checks own-check-cases scan-test reset-xcheck measure-utilization measure-hold measure-slvt measure-latency

OWN_OUT = $(BUILD)/own_checks/$(CHECK_STAGE)
STAGE_NETLIST = $(BUILD)/$(CHECK_STAGE)/$(TOP).v
STAGE_DEF = $(BUILD)/$(CHECK_STAGE)/$(TOP).def
SCAN_CHAINS = $(BUILD)/stitch/scan_chains.tsv
MEASURE_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
HOLD_REPAIR_LOGS ?= $(wildcard $(BUILD)/$(CHECK_STAGE)/*.log)

scan-test: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb $(BUILD)/stitch/$(TOP).odb
	@python3 scripts/scan_shift_test.py --netlist $(STAGE_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(OWN_OUT)/scan --simulate "$(SIMULATE)"

reset-xcheck: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@python3 scripts/four_state_reset_test.py --netlist $(STAGE_NETLIST) --out $(OWN_OUT)/xcheck \
	    --simulate "$(SIMULATE)"

measure-utilization: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@python3 scripts/measure.py utilization --def $(STAGE_DEF) --lef $(MEASURE_LEFS)

measure-hold: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@python3 scripts/measure.py hold --def $(STAGE_DEF) --lef $(MEASURE_LEFS) \
	    --repair-log $(HOLD_REPAIR_LOGS) --repair-report '$(HOLD_REPAIR_REPORT)'

measure-slvt: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@python3 scripts/measure.py slvt --def $(STAGE_DEF) --lef $(MEASURE_LEFS)

# The workload locks at offset 17, and the hunt run also at offset 0, whose
# verdict comes a cycle later
LATENCY_RUNS = workload hunt

# Each run is measured at the wclk period of each grade of the layout
# (LATENCY_PERIODS, flow/layouts/LAYOUT.mk), side by side

measure-latency: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@mkdir -p $(OWN_OUT)
	@for run in $(LATENCY_RUNS); do \
	    pids=""; for period in $(LATENCY_PERIODS); do \
	    ( python3 scripts/measure.py latency --rtl --run $$run --period-ns $$period --out $(OWN_OUT)/latency_rtl_$${run}_$$period \
	        --simulate "$(SIMULATE)" > $(OWN_OUT)/latency_rtl_$${run}_$$period.log 2>&1 && \
	      python3 scripts/measure.py latency --netlist $(STAGE_NETLIST) --run $$run --period-ns $$period \
	        --out $(OWN_OUT)/latency_$${run}_$$period --simulate "$(SIMULATE)" > $(OWN_OUT)/latency_$${run}_$$period.log 2>&1 ) & \
	    pids="$$pids $$!"; done; \
	    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    for period in $(LATENCY_PERIODS); do cat $(OWN_OUT)/latency_rtl_$${run}_$$period.log; \
	        test -f $(OWN_OUT)/latency_$${run}_$$period.log && cat $(OWN_OUT)/latency_$${run}_$$period.log; done; \
	    test $$status -eq 0 || { echo "measure latency: FAIL $$run"; exit 1; }; \
	done

# Cells and cell area by unit, of the synthesized netlist and of a stage
.PHONY: unit-cells
unit-cells: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@mkdir -p $(BUILD)/unit_cells
	@python3 scripts/unit_cells.py --netlist $(BUILD)/synth/$(TOP).v --lef $(MEASURE_LEFS) --title synthesis \
	    --out $(BUILD)/unit_cells/synth.csv
	@python3 scripts/unit_cells.py --netlist $(STAGE_NETLIST) --lef $(MEASURE_LEFS) --title $(CHECK_STAGE) \
	    --out $(BUILD)/unit_cells/$(CHECK_STAGE).csv

own-checks: scan-test reset-xcheck measure-utilization measure-hold measure-slvt measure-latency
	@echo "own checks on $(CHECK_STAGE): PASS"

# Each case spoils the stage's netlist or DEF, and its check must fail on it
# with the reason given after the command.
define expect_fail
status=0; $(1) > $(OWN_OUT)/cases/$(2).log 2>&1 || status=$$?; \
grep 'FAIL' $(OWN_OUT)/cases/$(2).log | tail -n 2; \
if [ $$status -ne 1 ]; then echo "$(2): the check gave $$status, not a failure"; exit 1; fi; \
grep -q '$(3)' $(OWN_OUT)/cases/$(2).log || { echo "$(2): failed, but not with '$(3)'"; exit 1; }
endef

own-check-cases: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb $(BUILD)/stitch/$(TOP).odb
	@mkdir -p $(OWN_OUT)/cases
	@$(call expect_fail,python3 scripts/scan_shift_test.py --netlist $(STAGE_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(OWN_OUT)/cases/scan --simulate "$(SIMULATE)" --edit tests/cases/scan/cut_si.sed,cut_si,chains not returned)
	@$(call expect_fail,python3 scripts/four_state_reset_test.py --netlist $(STAGE_NETLIST) \
	    --out $(OWN_OUT)/cases/xcheck --simulate "$(SIMULATE)" --edit tests/cases/xcheck/cut_state_d.sed,cut_state_d,X after reset)
	@$(call expect_fail,python3 scripts/measure.py utilization --def $(STAGE_DEF) --lef $(MEASURE_LEFS) \
	    --out $(OWN_OUT)/cases/utilization --edit tests/cases/measure/small_macros.sed,small_macros,utilization .* fails its limit)
	@$(call expect_fail,python3 scripts/measure.py slvt --def $(STAGE_DEF) --lef $(MEASURE_LEFS) \
	    --out $(OWN_OUT)/cases/slvt --edit tests/cases/measure/all_slvt.sed,all_slvt,slvt_share .* fails its limit)
	@CHECK_STAGE=$(CHECK_STAGE) CASE_DEF=$(OWN_OUT)/cases/hold_overrepair.def \
	    $(call layout,tests/cases/measure/hold_overrepair.tcl,$(OWN_OUT)/cases/hold_overrepair_layout.log)
	@$(call expect_fail,python3 scripts/measure.py hold --def $(OWN_OUT)/cases/hold_overrepair.def --lef $(MEASURE_LEFS) \
	    --repair-log $(OWN_OUT)/cases/hold_overrepair_layout.log --repair-report '$(HOLD_REPAIR_REPORT)',hold_overrepair,hold_buffer_area .* fails its limit)
	@$(call expect_fail,python3 scripts/measure.py latency --netlist $(STAGE_NETLIST) --run hunt --out $(OWN_OUT)/cases/latency \
	    --simulate "$(SIMULATE)" --edit tests/cases/measure/late_verdict.sed,late_verdict,cycles after its last word)
	@sed -f tests/cases/measure/unknown_master.sed $(STAGE_NETLIST) > $(OWN_OUT)/cases/unknown_master.v
	@$(call expect_fail,python3 scripts/unit_cells.py --netlist $(OWN_OUT)/cases/unknown_master.v --lef $(MEASURE_LEFS),unknown_master,which no LEF holds)
	@echo "own check cases: every spoiled input failed"

# Hand-off views
# Each mode and corner has its timing model written in a session of its
# own, so the fast view never takes the slow corner's delays. The plain
# constraints are written by the timer, one single-threaded session for
# each grade, mode and corner, THREADS at a time. Logs and working files go
# to handoff_work.
# The views carry the layout's hand-off cell name (HANDOFF_CELL,
# flow/layouts/LAYOUT.mk) in their cells, libraries, modules and file
# names, and the layout database keeps $(TOP). The timing models take it
# from the layout tool, the LEF, netlist and SPEF from a text step in the
# same session, and the GDS from KLayout.
.PHONY: handoff handoff-readback handoff-cases outline-reference
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
STA ?= sta
OPENROAD ?= openroad
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS FF
LAYOUT_SETTINGS = flow/layouts/$(LAYOUT).tcl

# Speed grades
# Each grade of the layout (HANDOFF_GRADES, flow/layouts/LAYOUT.mk) is its
# sign-off configuration's name and its wclk period (ps),
# and has plain SDC of each mode and corner. The timing models hold arcs,
# not the period, so one set serves every grade. It is written at
# WCLK_PERIOD_PS, and the functional model at MODEL_CHECK_CORNER is written
# again at each other grade's period and compared with it.
grade_name = $(firstword $(subst :, ,$(1)))
grade_period = $(lastword $(subst :, ,$(1)))
HANDOFF_GRADE_NAMES = $(foreach grade,$(HANDOFF_GRADES),$(call grade_name,$(grade)))
MODEL_GRADE = $(firstword $(foreach grade,$(HANDOFF_GRADES),$(if $(filter $(WCLK_PERIOD_PS),$(call grade_period,$(grade))),$(call grade_name,$(grade)))))
MODEL_OTHER_GRADES = $(foreach grade,$(HANDOFF_GRADES),$(if $(filter $(WCLK_PERIOD_PS),$(call grade_period,$(grade))),,$(grade)))
MODEL_CHECK_CORNER ?= FF
MODEL_CHECKS = $(HANDOFF_WORK)/model_check
MODEL_CHECK_LIB = $(HANDOFF_CELL)_$(MODEL_CHECK_CORNER).lib

# Outline and pins that every hand-off of the layout must keep
# (OUTLINE_REFERENCE, flow/layouts/LAYOUT.mk). make outline-reference
# writes the table from the released final DEF.

# $(call each_session,COMMAND): COMMAND once for each grade, mode and
# corner, with $$grade, $$period, $$mode and $$corner set, THREADS at a
# time; fails if any of them fails
define each_session
pids=""; status=0; \
for entry in $(HANDOFF_GRADES); do grade=$${entry%%:*}; period=$${entry#*:}; \
    for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
        ( $(1) ) & pids="$$pids $$!"; \
        if [ $$(echo $$pids | wc -w) -ge $(THREADS) ]; then \
            for pid in $$pids; do wait $$pid || status=1; done; pids=""; fi; \
    done; done; \
done; \
for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
endef

handoff: SKEW_STAGE = final
handoff: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).gds skew-table
	@python3 scripts/handoff_tables.py grades --grades "$(HANDOFF_GRADES)" --model-period $(WCLK_PERIOD_PS)
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(MODEL_CHECKS)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_STEP=model HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_GRADE=$(MODEL_GRADE) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/model_$${mode}_$${corner}.log); done; done
	@for entry in $(MODEL_OTHER_GRADES); do grade=$${entry%%:*}; period=$${entry#*:}; \
	    HANDOFF_STEP=model HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_GRADE=$$grade WCLK_PERIOD_PS=$$period HANDOFF_MODE=func \
	    HANDOFF_CORNER=$(MODEL_CHECK_CORNER) HANDOFF_MODEL_DIR=$(MODEL_CHECKS)/$$grade \
	    $(call layout,flow/handoff.tcl,$(MODEL_CHECKS)/model_$$grade.log); \
	    python3 scripts/handoff_tables.py models --model $(HANDOFF)/$(MODEL_CHECK_LIB) \
	        --against $(MODEL_CHECKS)/$$grade/$(MODEL_CHECK_LIB) --grade $$grade --period $$period \
	        --summary $(MODEL_CHECKS)/$$grade.json || exit 1; done
	@$(call each_session,BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    HANDOFF_STEP=sdc HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_GRADE=$$grade WCLK_PERIOD_PS=$$period HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    nice $(STA) -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/sdc_$${grade}_$${mode}_$${corner}.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc_$${grade}_$${mode}_$${corner}.log; exit 1; })
	@$(PYTHON_EXE) scripts/handoff_tables.py gds --gds $(BUILD)/final/$(TOP).gds --cell $(HANDOFF_CELL) --design $(TOP) \
	    --out $(HANDOFF)/$(HANDOFF_CELL).gds
	@python3 scripts/handoff_tables.py views --def $(BUILD)/final/$(TOP).def \
	    --skew-table $(BUILD)/final/skew_table.rst --cell $(HANDOFF_CELL) --design $(TOP) --out $(HANDOFF) \
	    --grades "$(HANDOFF_GRADES)" --model-period $(WCLK_PERIOD_PS) \
	    --model-checks $(foreach grade,$(MODEL_OTHER_GRADES),$(MODEL_CHECKS)/$(call grade_name,$(grade)).json)
	@$(OUTLINE_CHECK)
	@grep -h '^handoff:' $(HANDOFF_WORK)/model_*.log $(if $(MODEL_OTHER_GRADES),$(MODEL_CHECKS)/model_*.log) $(HANDOFF_WORK)/sdc_*.log

outline-reference: $(BUILD)/final/$(TOP).odb
	@python3 scripts/handoff_tables.py outline-reference --def $(BUILD)/final/$(TOP).def --recorded $(RELEASE_SHA) \
	    --release $(OUTLINE_RELEASE) --layout-settings $(LAYOUT_SETTINGS) --out $(OUTLINE_REFERENCE)

# Readback of the views, as an integrator reads them
# The block is timed flat from the hand-off netlist and parasitics by the
# timer, and as its timing model in a wrapper by OpenROAD, which reads the
# LEF, with each grade's plain constraints alone in each mode and corner,
# one session for each, without WCLK_PERIOD_PS. A session that fails leaves
# no results, and the verdict then fails. The verdict also holds each view
# against the final stage under the hand-off cell name, and every view's
# pins against the outline reference and the pin order and edge layers of
# the layout's settings.
# HANDOFF_SDC_EDIT names a sed script that spoils a copy of the constraints.
READBACK ?= $(BUILD)/handoff_readback
HANDOFF_SDC_EDIT ?=
READBACK_ENV = env -u WCLK_PERIOD_PS BUILD_DIR=$(BUILD) READBACK_CELL=$(HANDOFF_CELL) READBACK_GRADE=$$grade \
    READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_OUT=$(READBACK) HANDOFF_SDC_EDIT=$(abspath $(HANDOFF_SDC_EDIT))

handoff-readback:
	@test -f $(HANDOFF)/MANIFEST.rst || { echo "handoff-readback: no views in $(HANDOFF), run make handoff"; exit 1; }
	@rm -rf $(READBACK) && mkdir -p $(READBACK)
	@echo "handoff readback: flat sessions ($(HANDOFF_GRADE_NAMES) in $(HANDOFF_MODES) at $(HANDOFF_CORNERS))"
	@$(call each_session,$(READBACK_ENV) READBACK_VIEW=flat \
	    nice $(STA) -no_splash -exit flow/readback.tcl > $(READBACK)/flat_$${grade}_$${mode}_$${corner}.log 2>&1) || true
	@echo "handoff readback: model sessions"
	@$(call each_session,$(READBACK_ENV) READBACK_VIEW=model \
	    nice $(OPENROAD) -no_splash -exit flow/readback.tcl > $(READBACK)/model_$${grade}_$${mode}_$${corner}.log 2>&1) || true
	@$(PYTHON_EXE) scripts/handoff_tables.py readback --dir $(READBACK) --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	    --cell $(HANDOFF_CELL) --design $(TOP) --final $(BUILD)/final --def $(BUILD)/final/$(TOP).def --lef $(GDS_LEFS) \
	    --outline $(OUTLINE_REFERENCE) --layout-settings $(LAYOUT_SETTINGS) \
	    --grades "$(HANDOFF_GRADE_NAMES)" --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)"

# Each sed script in tests/cases/handoff spoils a copy of the plain
# constraints, and the readback must fail on it, with the message that its
# "# expect:" line gives. Cases run in the functional mode at SS alone, for
# every grade.
handoff-cases:
	@for edit in tests/cases/handoff/*.sed; do \
	    case=$$(basename $$edit .sed); log=$(BUILD)/handoff_cases/$$case.log; mkdir -p $(BUILD)/handoff_cases; \
	    status=0; $(MAKE) --no-print-directory handoff-readback READBACK=$(BUILD)/handoff_cases/$$case \
	        HANDOFF_SDC_EDIT=$$edit HANDOFF_MODES=func HANDOFF_CORNERS=SS > $$log 2>&1 || status=$$?; \
	    expect=$$(sed -n 's/^# expect: //p' $$edit); \
	    grep '^FAIL' $$log | grep -e "$$expect" | head -n 2; \
	    if [ $$status -eq 0 ] || ! grep -q '^handoff readback: FAIL' $$log; then echo "$$edit: the readback did not fail on it"; exit 1; fi; \
	    grep -q "^FAIL.*$$expect" $$log || { echo "$$edit: failed, but not on '$$expect'"; exit 1; }; \
	done
	@echo "handoff cases: every spoiled copy failed"
	$(if $(MODEL_OTHER_GRADES),,@echo "handoff cases: $(HANDOFF_GRADE_NAMES) is the layout's one grade, so no model is written at another period and no model case runs")

# $(call spoiled_cases,FOLDER,COMMAND,VERDICT): COMMAND once for each case
# (a sed script, or a Python script for a GDS) in tests/cases/FOLDER, with
# $$edit set to the case, $$kind to the word of its "# spoils:" line and
# $$dir to a folder of its own under $(BUILD)/handoff_cases/FOLDER. Each
# must fail with VERDICT and with the message that the case's "# expect:"
# line gives.
define spoiled_cases
test -n "$(wildcard tests/cases/$(1)/*.sed tests/cases/$(1)/*.py)" || { echo "no case in tests/cases/$(1)"; exit 1; }; \
for edit in $(wildcard tests/cases/$(1)/*.sed tests/cases/$(1)/*.py); do \
    dir=$(BUILD)/handoff_cases/$(1)/$$(basename $${edit%.*}); rm -rf $$dir; mkdir -p $$dir; \
    kind=$$(sed -n 's/^# spoils: //p' $$edit); expect=$$(sed -n 's/^# expect: //p' $$edit); \
    status=0; $(2) > $$dir/case.log 2>&1 || status=$$?; \
    grep '^FAIL' $$dir/case.log | grep -e "$$expect" | head -n 2; \
    if [ $$status -ne 1 ] || ! grep -q '^$(3)' $$dir/case.log; then \
        echo "$$edit: the check did not fail on it"; tail -n 3 $$dir/case.log; exit 1; fi; \
    grep -q "^FAIL.*$$expect" $$dir/case.log || { echo "$$edit: failed, but not on '$$expect'"; exit 1; }; \
done
endef

# Spoiled outlines and models
# Each script in tests/cases/outline/LAYOUT spoils a copy of the final DEF,
# the hand-off LEF or the pin table, as its "# spoils:" line says, and the
# comparison with the layout's outline reference, pin order and pin edges
# must fail on it. Each script in tests/cases/models spoils a copy of the
# model written at the first other grade's period, and the comparison of the
# models must fail on it. A layout of one grade writes no such model, and
# has no model case. The hand-off folder is only read.
.PHONY: handoff-outline-cases handoff-model-cases
handoff-cases: handoff-outline-cases $(if $(MODEL_OTHER_GRADES),handoff-model-cases)
OUTLINE_CHECK = python3 scripts/handoff_tables.py outline --reference $(OUTLINE_REFERENCE) \
    --def $(BUILD)/final/$(TOP).def --lef $(HANDOFF)/$(HANDOFF_CELL).lef --table $(HANDOFF)/$(HANDOFF_CELL)_pins.csv \
    --cell $(HANDOFF_CELL) --layout-settings $(LAYOUT_SETTINGS)
MODEL_CASE_GRADE = $(firstword $(MODEL_OTHER_GRADES))
MODEL_CHECK = python3 scripts/handoff_tables.py models --model $(HANDOFF)/$(MODEL_CHECK_LIB) \
    --against $(MODEL_CHECKS)/$(call grade_name,$(MODEL_CASE_GRADE))/$(MODEL_CHECK_LIB) \
    --grade $(call grade_name,$(MODEL_CASE_GRADE)) --period $(call grade_period,$(MODEL_CASE_GRADE))

handoff-outline-cases:
	@test -f $(HANDOFF)/$(HANDOFF_CELL).lef || { echo "handoff-outline-cases: no LEF in $(HANDOFF), run make handoff"; exit 1; }
	@$(OUTLINE_CHECK)
	@$(call spoiled_cases,outline/$(LAYOUT),$(OUTLINE_CHECK) --$$kind-edit $$edit --out $$dir,handoff outline: FAIL)
	@echo "handoff outline cases: every spoiled copy failed"

# The grade check must fail on a period that the grade's sign-off
# configuration does not set
.PHONY: handoff-grade-cases
handoff-cases: handoff-grade-cases
GRADE_CASE = $(call grade_name,$(firstword $(HANDOFF_GRADES))):1.0 $(wordlist 2,$(words $(HANDOFF_GRADES)),$(HANDOFF_GRADES))

handoff-grade-cases:
	@mkdir -p $(BUILD)/handoff_cases
	@status=0; python3 scripts/handoff_tables.py grades --grades "$(GRADE_CASE)" --model-period $(WCLK_PERIOD_PS) \
	    > $(BUILD)/handoff_cases/grades.log 2>&1 || status=$$?; \
	grep '^FAIL' $(BUILD)/handoff_cases/grades.log | head -n 1; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL grade .* sets WCLK_PERIOD_PS to .*, not 1.0$$' $(BUILD)/handoff_cases/grades.log; then \
	    echo "handoff-grade-cases: the grade check did not fail on '$(GRADE_CASE)'"; exit 1; fi
	@echo "handoff grade cases: the wrong period failed"

handoff-model-cases:
	@test -n "$(MODEL_CASE_GRADE)" || { echo "handoff-model-cases: no grade but the models' own in HANDOFF_GRADES"; exit 1; }
	@test -f $(MODEL_CHECKS)/$(call grade_name,$(MODEL_CASE_GRADE))/$(MODEL_CHECK_LIB) || \
	    { echo "handoff-model-cases: no compared model in $(MODEL_CHECKS), run make handoff"; exit 1; }
	@$(MODEL_CHECK)
	@$(call spoiled_cases,models,$(MODEL_CHECK) --edit $$edit --out $$dir,handoff models: FAIL)
	@echo "handoff model cases: every spoiled copy failed"

# Spoiled spare maps
# Each sed script in tests/cases/spares spoils a copy of the spare map, or
# of the final DEF where its "# spoils: def" line says so, in
# $(BUILD)/handoff_cases/spares, and the comparison must fail with the
# message that its "# expect:" line gives. The main flow uses no spare, so
# a spare in use is shown by a spoiled DEF. The hand-off folder is only
# read.
.PHONY: handoff-spare-cases
handoff-cases: handoff-spare-cases

handoff-spare-cases:
	@test -f $(HANDOFF)/$(HANDOFF_CELL)_spares.csv || { echo "handoff-spare-cases: no spare map in $(HANDOFF), run make handoff"; exit 1; }
	@python3 scripts/handoff_tables.py spares --table $(HANDOFF)/$(HANDOFF_CELL)_spares.csv \
	    --def $(BUILD)/final/$(TOP).def --lef $(GDS_LEFS)
	@for edit in tests/cases/spares/*.sed; do \
	    case=$$(basename $$edit .sed); dir=$(BUILD)/handoff_cases/spares/$$case; rm -rf $$dir; mkdir -p $$dir; \
	    option=--edit; if grep -q '^# spoils: def$$' $$edit; then option=--def-edit; fi; \
	    status=0; python3 scripts/handoff_tables.py spares --table $(HANDOFF)/$(HANDOFF_CELL)_spares.csv \
	        --def $(BUILD)/final/$(TOP).def --lef $(GDS_LEFS) $$option $$edit --out $$dir > $$dir/spares.log 2>&1 || status=$$?; \
	    expect=$$(sed -n 's/^# expect: //p' $$edit); \
	    grep '^FAIL' $$dir/spares.log | grep -e "$$expect" | head -n 2; \
	    if [ $$status -ne 1 ] || ! grep -q '^handoff spares: FAIL' $$dir/spares.log; then \
	        echo "$$edit: the comparison did not fail on it"; tail -n 3 $$dir/spares.log; exit 1; fi; \
	    grep -q "^FAIL.*$$expect" $$dir/spares.log || { echo "$$edit: failed, but not on '$$expect'"; exit 1; }; \
	done
	@echo "handoff spare cases: every spoiled copy failed"

# Spoiled views
# Each case in tests/cases/handoff_views spoils a copy of one hand-off view,
# as its "# spoils:" line says (lef, netlist, parasitics, the model at SS,
# or the GDS through a Python script), and the comparison of the views with
# the final stage must fail on it. The hand-off folder is only read.
.PHONY: handoff-view-cases
handoff-cases: handoff-view-cases
VIEW_CHECK = $(PYTHON_EXE) scripts/handoff_tables.py view-check --handoff $(HANDOFF) --cell $(HANDOFF_CELL) \
    --design $(TOP) --final $(BUILD)/final --corners "$(HANDOFF_CORNERS)"

handoff-view-cases:
	@test -f $(HANDOFF)/MANIFEST.rst || { echo "handoff-view-cases: no views in $(HANDOFF), run make handoff"; exit 1; }
	@$(VIEW_CHECK)
	@$(call spoiled_cases,handoff_views,$(VIEW_CHECK) --edit $$edit --out $$dir,handoff views: FAIL)
	@echo "handoff view cases: every spoiled copy failed"

# Hand-offs of several layouts in one library
# The layout tool reads the LEF and the functional model at SS of each
# layout in LIBRARY_LAYOUTS, from its hand-off folder under the one build
# folder, into one session, and each must keep a macro and a Liberty cell
# of its own, found by its own name. Each sed script in
# tests/cases/handoff_library spoils copies of the LEF and model, names
# included, of the layout that its "# spoils:" line names, and the session
# must then fail with the message of its "# expect:" line.
.PHONY: handoff-library-case handoff-where
LIBRARY_LAYOUTS ?= release corner
LIBRARY_BUILD = $(or $(RELEASE_BUILD),$(BUILD))
LIBRARY_CASE = $(LIBRARY_BUILD)/handoff_library

# The layout's name, cell name, LEF and functional model at SS
handoff-where:
	@echo "$(LAYOUT) $(HANDOFF_CELL) $(HANDOFF)/$(HANDOFF_CELL).lef $(HANDOFF)/$(HANDOFF_CELL)_SS.lib"

# $(call library_session,FOLDER,HAND-OFFS): the session and its verdict on
# HAND-OFFS, a file of handoff-where lines
define library_session
READBACK_VIEW=library READBACK_OUT=$(1) READBACK_LEFS="$$(cut -d' ' -f3 $(2))" READBACK_LIBS="$$(cut -d' ' -f4 $(2))" \
    $(call layout,flow/readback.tcl,$(1)/session.log) && \
python3 scripts/handoff_tables.py library --results $(1)/library.tsv $$(sed 's/^/--layout /' $(2))
endef

handoff-library-case:
	@rm -rf $(LIBRARY_CASE) && mkdir -p $(LIBRARY_CASE)/views
	@for layout in $(LIBRARY_LAYOUTS); do \
	    $(MAKE) --no-print-directory -s LAYOUT=$$layout BUILD=$(LIBRARY_BUILD) handoff-where || exit 1; \
	done > $(LIBRARY_CASE)/views/hand_offs.txt
	@while read layout cell lef lib; do \
	    test -f $$lef -a -f $$lib || { echo "handoff-library-case: no $$lef or $$lib, run make handoff LAYOUT=$$layout"; exit 1; }; \
	done < $(LIBRARY_CASE)/views/hand_offs.txt
	@$(call library_session,$(LIBRARY_CASE)/views,$(LIBRARY_CASE)/views/hand_offs.txt)
	@test -n "$(wildcard tests/cases/handoff_library/*.sed)" || { echo "handoff-library-case: no case in tests/cases/handoff_library"; exit 1; }
	@for edit in $(wildcard tests/cases/handoff_library/*.sed); do \
	    dir=$(LIBRARY_CASE)/$$(basename $$edit .sed); mkdir -p $$dir; \
	    spoils=$$(sed -n 's/^# spoils: //p' $$edit); expect=$$(sed -n 's/^# expect: //p' $$edit); \
	    grep -q "^$$spoils " $(LIBRARY_CASE)/views/hand_offs.txt || { echo "$$edit: spoils $$spoils, which is not read"; exit 1; }; \
	    while read layout cell lef lib; do \
	        if [ "$$layout" != "$$spoils" ]; then echo "$$layout $$cell $$lef $$lib"; continue; fi; \
	        for view in $$lef $$lib; do sed -f $$edit $$view > $$dir/$$(basename $$view | sed -f $$edit); done; \
	        echo "$$layout $$cell $$dir/$$(basename $$lef | sed -f $$edit) $$dir/$$(basename $$lib | sed -f $$edit)"; \
	    done < $(LIBRARY_CASE)/views/hand_offs.txt > $$dir/hand_offs.txt; \
	    status=0; ( $(call library_session,$$dir,$$dir/hand_offs.txt) ) > $$dir/case.log 2>&1 || status=$$?; \
	    grep '^FAIL' $$dir/case.log | grep -e "$$expect" | head -n 2; \
	    if [ $$status -eq 0 ] || ! grep -q '^handoff library: FAIL' $$dir/case.log; then \
	        echo "$$edit: the library session did not fail on it"; tail -n 3 $$dir/case.log; exit 1; fi; \
	    grep -q "^FAIL.*$$expect" $$dir/case.log || { echo "$$edit: failed, but not on '$$expect'"; exit 1; }; \
	done
	@echo "handoff library case: the views named alike failed"

# Sign-off
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# is then committed.
SIGNOFF_FLAGS ?=

# Rebuilds both layouts to GDS with their hand-off views and offset
# tables, side by side, runs the full unit testbenches with their mutant
# cases and the spoiled change lists on release 3.0's layout, and then,
# layout by layout, the own checks on the final stage, the whole sign-off
# with each configuration, the margins report, the readback of the views
# and the hand-off cases, and last the case that loads both layouts' views
# in one library. One sign-off runs at a time.
SIGNOFF_LAYOUTS := release corner
.PHONY: signoff signoff-build signoff-layout
signoff:
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory unit-tests-full unit-mutant-cases
	@$(MAKE) --no-print-directory eco-cases function-eco-cases eco-start-cases
	@for layout in $(SIGNOFF_LAYOUTS); do $(MAKE) --no-print-directory LAYOUT=$$layout signoff-layout || exit 1; done
	@$(MAKE) --no-print-directory handoff-library-case

# Both layouts to GDS and hand-off, side by side, once synthesis has
# written the netlist that both read; each log is BUILD/signoff_build_LAYOUT.log
signoff-build: synth
	@echo "signoff build: $(SIGNOFF_LAYOUTS) side by side"
	@pids=""; for layout in $(SIGNOFF_LAYOUTS); do \
	    $(MAKE) --no-print-directory LAYOUT=$$layout gds handoff > $(BUILD)/signoff_build_$$layout.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for layout in $(SIGNOFF_LAYOUTS); do echo "== $$layout layout"; cat $(BUILD)/signoff_build_$$layout.log; done; exit $$status

# One layout's checks, sign-off runs, margins, port register skew by edge,
# test-enable slews, equivalence of the final netlist with the RTL and
# hand-off cases (SIGNOFF_RUNS and HANDOFF_CASES, flow/layouts/LAYOUT.mk)
signoff-layout:
	@echo "signoff: $(LAYOUT) layout in $(BUILD)"
	@$(MAKE) --no-print-directory own-checks CHECK_STAGE=final
	@for run in $(SIGNOFF_RUNS); do \
	    echo "signoff run $${run%%:*} -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/$${run#*:} $(SIGNOFF_FLAGS)"; \
	    signoff run $${run%%:*} -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/$${run#*:} $(SIGNOFF_FLAGS) || exit 1; done
	@$(MAKE) --no-print-directory timing-report timing-report-cases
	@$(MAKE) --no-print-directory port-skew-case port-skew
	@$(MAKE) --no-print-directory test-mode-slews SLEW_STAGE=base
	@$(MAKE) --no-print-directory equivalence CHECK_STAGE=final
	@$(MAKE) --no-print-directory handoff-readback
	@$(MAKE) --no-print-directory $(HANDOFF_CASES)

# Port register skew by edge
# Each wclk port's flip-flops are measured at SS and FF on the sign-off's
# parasitics, edge by edge, against the mean of all of them, from which
# the port budgets count. It reads build/final and build/signoff_full, so
# run it after the sign-off. PORT_SKEW_LIMIT (ps) replaces the limit of 5%
# of the period, and the case at 1 ps must fail.
PORT_SKEW_LIMIT ?=
.PHONY: port-skew port-skew-case
port-skew:
	@mkdir -p $(BUILD)/port_skew
	@for corner in SS FF; do \
	    PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) $(call layout_corner,flow/port_skew.tcl,$$corner,$(BUILD)/port_skew/$$corner.log); \
	    grep '^port skew' $(BUILD)/port_skew/$$corner.log; \
	done

port-skew-case:
	@status=0; $(MAKE) --no-print-directory port-skew PORT_SKEW_LIMIT=1 > $(BUILD)/port_skew_case.log 2>&1 || status=$$?; \
	grep 'FAIL' $(BUILD)/port_skew_case.log | head -n 3; \
	if [ $$status -eq 0 ] || ! grep -q '^port skew: FAIL at SS' $(BUILD)/port_skew_case.log; then \
	    echo "port-skew-case: the check did not fail at a 1 ps limit"; exit 1; fi
	@echo "port skew case: a 1 ps limit failed"
	@$(MAKE) --no-print-directory port-skew > /dev/null

# Timing report of the signed-off layout
# Each mode and corner is timed in a session of its own, on the sign-off's
# parasitics, and compared with the sign-off's own reports. It reads
# build/final and build/signoff_full and rebuilds nothing, so run it after
# the sign-off. A session counts only if its log ends with a verdict.
# Each grade is reported from its own sign-off run, under its own wclk
# period: signoff_full and timing_report for the line clock, signoff_1140 and
# timing_report_1140 for the faster grade.
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
.PHONY: timing-report
timing-report:
	@for grade in $(TIMING_GRADES); do \
	    period=$$(echo $$grade | cut -d: -f2); run_dir=$(BUILD)/$$(echo $$grade | cut -d: -f3); \
	    out=$(BUILD)/$$(echo $$grade | cut -d: -f4); mkdir -p $$out; \
	    echo "timing report: wclk $$period ps, sign-off run $$run_dir"; \
	    for run in $(TIMING_RUNS); do \
	        mode=$${run%_*}; corner=$${run#*_}; log=$$out/$$run.log; \
	        WCLK_PERIOD_PS=$$period TIMING_SIGNOFF=$$run_dir TIMING_OUT=$$out TIMING_MODE=$$mode \
	            $(call layout_corner,flow/timing_report.tcl,$$corner,$$log); \
	        grep -q '^timing report: PASS' $$log || { echo "$$log: no verdict"; exit 1; }; \
	    done; \
	    cat $(foreach run,$(TIMING_RUNS),$$out/$(run).txt) $(foreach run,func_SS func_FF,$$out/$(run)_memory_clocks.txt); \
	done

# Each Tcl file in tests/cases/timing_report spoils the constraints of one
# session (func at FF, the first grade of TIMING_GRADES) after they are
# read; the report must fail on it with a hold miss. Run it after
# timing-report, which it reads nothing of.
.PHONY: timing-report-cases
timing-report-cases:
	@grade=$(firstword $(TIMING_GRADES)); period=$$(echo $$grade | cut -d: -f2); run_dir=$(BUILD)/$$(echo $$grade | cut -d: -f3); \
	run=0; for case in tests/cases/timing_report/*.tcl; do \
	    name=$$(basename $$case .tcl); out=$(BUILD)/timing_report_cases/$$name; mkdir -p $$out; log=$$out/func_FF.log; \
	    status=0; ( WCLK_PERIOD_PS=$$period TIMING_SIGNOFF=$$run_dir TIMING_OUT=$$out TIMING_MODE=func TIMING_CASE=$$case \
	        $(call layout_corner,flow/timing_report.tcl,FF,$$log) ) > /dev/null 2>&1 || status=$$?; \
	    grep -q '^timing report: case: ' $$log || { echo "$$case: the case did not apply (see $$log)"; exit 1; }; \
	    if [ $$status -eq 0 ] || ! grep -q '^FAIL hold func at FF' $$log; then echo "$$case: the report did not fail on hold"; exit 1; fi; \
	    echo "$$case: $$(grep '^FAIL hold' $$log)"; run=$$((run + 1)); \
	done; \
	echo "timing report cases: all $$run spoiled sessions failed"

# Wire by unit
# Cell area and place of each unit, half-perimeter wire by the unit of each
# net's driver, the buses between the units and the nets at the memories,
# from the DEF of the stage that CHECK_STAGE names. It reads the DEF as it
# stands and builds nothing.
.PHONY: unit-wires unit-wires-cases
unit-wires:
	@test -f $(STAGE_DEF) || { echo "FAIL unit wires: no DEF $(STAGE_DEF)"; exit 1; }
	@python3 scripts/unit_wires.py --def $(STAGE_DEF) --lef $(MEASURE_LEFS) --title "$(LAYOUT) $(CHECK_STAGE)" \
	    --out $(BUILD)/unit_wires/$(CHECK_STAGE)

# Each case spoils a copy of the stage's DEF, and the analysis must stop on it
unit-wires-cases:
	@test -f $(STAGE_DEF) || { echo "FAIL unit wires: no DEF $(STAGE_DEF)"; exit 1; }
	@mkdir -p $(OWN_OUT)/cases
	@sed '0,/ + PLACED ( \(-*[0-9]*\) -*[0-9]* )/s// + PLACED ( \1 )/' $(STAGE_DEF) > $(OWN_OUT)/cases/unit_wires_line.def
	@! cmp -s $(STAGE_DEF) $(OWN_OUT)/cases/unit_wires_line.def || { echo "unit_wires_line: changes nothing"; exit 1; }
	@$(call expect_fail,python3 scripts/unit_wires.py --def $(OWN_OUT)/cases/unit_wires_line.def --lef $(MEASURE_LEFS),unit_wires_line,unreadable DEF line)
	@sed 's/u_snap\.u_tags_ram\./u_snoop.u_tags_ram./g' $(STAGE_DEF) > $(OWN_OUT)/cases/unit_wires_unit.def
	@! cmp -s $(STAGE_DEF) $(OWN_OUT)/cases/unit_wires_unit.def || { echo "unit_wires_unit: changes nothing"; exit 1; }
	@$(call expect_fail,python3 scripts/unit_wires.py --def $(OWN_OUT)/cases/unit_wires_unit.def --lef $(MEASURE_LEFS),unit_wires_unit,unknown unit)
	@echo "unit wires cases: every spoiled DEF failed"
