# Tool commands for the change of function

# $(call layout_in,BUILD,SCRIPT,LOG): one layout stage of another build folder
define layout_in
BUILD_DIR=$(1) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
nice $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 \
|| { tail -n 30 $(3); exit 1; }
endef

# $(call layout_corner_in,BUILD,SCRIPT,CORNER,LOG): a layout script of another build folder at one corner
define layout_corner_in
BUILD_DIR=$(1) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SKEW_CORNER=$(3) \
nice $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(4) 2>&1 \
|| { tail -n 30 $(4); exit 1; }
endef
