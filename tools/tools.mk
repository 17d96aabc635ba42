# Tool commands for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Versions, which the stage stamps record
SYNTH_VERSION := $(shell $(GATESYN) --version)
LAYOUT_VERSION := $(shell $(LAYPNR) --version)

# $(call synthesize,OUT): netlist, stages and synchronizer list into OUT
define synthesize
SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
nice $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
endef

# $(call layout,SCRIPT,LOG): one layout stage
define layout
BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
nice $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
|| { tail -n 30 $(2); exit 1; }
endef

# $(call layout_checks,STAGE,MODE[,OUT,SDC]): constraints, timing ends, supplies and placement of a stage
# OUT, the stage's folder unless given, takes the run record, the log and
# the list of unconstrained endpoints; SDC, if given, replaces the mode's
# constraints. --no-guess stops at any constraint
# that matches nothing. ORD-2056 only says that the libraries hold cells
# without a LEF view, which are barred anyway, and STA-9764 counts
# endpoints that the script sorts out itself.
define layout_checks
mkdir -p $(or $(3),$(BUILD)/$(1)) && \
BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CHECK_STAGE=$(1) CHECK_MODE=$(2) CHECK_OUT=$(or $(3),$(BUILD)/$(1)) CHECK_SDC=$(4) \
nice $(LAYPNR) --run-record $(or $(3),$(BUILD)/$(1))/checks_$(2).json --no-guess --allow ORD-2056,STA-9764 \
-threads $(THREADS) -no_splash -exit tools/layout_checks.tcl > $(or $(3),$(BUILD)/$(1))/checks_$(2).log 2>&1 \
|| { tail -n 30 $(or $(3),$(BUILD)/$(1))/checks_$(2).log; exit 1; }
endef

# $(call equivalence,NETLIST,OUT): the netlist against the RTL
define equivalence
BUILD=$(BUILD) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" THREADS=$(THREADS) \
GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equivalence.sh $(1) $(2)
endef

# $(call hunter_equivalence,RTL,OUT): the hunter of RTL against release 2.0's, from reset
define hunter_equivalence
RTL_DIR=$(1) THREADS=$(THREADS) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/hunter_equivalence.sh $(2)
endef

# $(UNIT_EQUIVALENCE) TOP OUT GOLDEN_DIR CANDIDATE_DIR FILE...: one unit's
# sources against an older copy of them, from a reset
UNIT_EQUIVALENCE = env FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
    tools/unit_equivalence.sh

# $(call layout_corner,SCRIPT,CORNER,LOG): a layout script at one corner
define layout_corner
BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SKEW_CORNER=$(2) \
nice $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(3) 2>&1 \
|| { tail -n 30 $(3); exit 1; }
endef

# $(SIMULATE) FILELIST TOP LOG [+PLUSARG...]: four-state simulation, for the netlist checks
POPPY ?= poppy
SIMULATE = env POPPY=$(POPPY) SIM_THREADS=$(THREADS) tools/simulate.sh

# The hold repair's count line in a layout log, with the count in group 1
HOLD_REPAIR_REPORT := Inserted ([0-9]+) hold buffers
