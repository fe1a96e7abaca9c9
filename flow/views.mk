# ------------------------------------------------------------------
# views.mk    hand-off views built from the final database
# ------------------------------------------------------------------
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# ------------------------------------------------------------------
# Kit views by corner
# ------------------------------------------------------------------
CELL_LIB_slow_1p08V_125C := $(CELL_LIB_SLOW)
SRAM_LIB_slow_1p08V_125C := $(SRAM_LIB_SLOW)
CELL_LIB_typ_1p20V_25C   := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_typ_1p20V_25C   := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
CELL_LIB_fast_1p32V_m40C := $(CELL_LIB_FAST)
SRAM_LIB_fast_1p32V_m40C := $(SRAM_LIB_FAST)

# Parasitics by corner, as the finish stage scales them
SPEF_slow_1p08V_125C := $(BUILD)/final.slow.spef
SPEF_typ_1p20V_25C   := $(BUILD)/final.spef
SPEF_fast_1p32V_m40C := $(BUILD)/final.fast.spef

VIEW_LIBS  := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
VIEW_SIGS  := $(VIEW_CORNERS:%=$(SIGS)/timing_view_%.sig)
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v .spef .sdc) $(VIEW_LIBS)

.PHONY: views views-bad
views: $(VIEW_FILES)

$(VIEWS):
	mkdir -p $@

# ------------------------------------------------------------------
# View signatures
# ------------------------------------------------------------------
GDS_VIEW_INPUTS    = $(BUILD)/final.gds
SPEF_VIEW_INPUTS   = $(BUILD)/final.spef
VIEWS_INPUTS       = $(BUILD)/final.odb flow/views.tcl tests/check_abstract.tcl flow/settings.tcl
SDC_VIEW_INPUTS    = $(BUILD)/final.odb $(VIEWS)/$(DESIGN).spef flow/sdc_view.tcl flow/checked_read.tcl $(SDC_FUNC) $(LIB_FILES)
TIMING_VIEW_INPUTS = $(BUILD)/final.odb $(SPEF_$*) flow/timing_view.tcl flow/checked_read.tcl flow/open.tcl \
                     flow/settings.tcl $(SDC_FUNC) $(RC_FILE) $(CELL_LIB_$*) $(SRAM_LIB_$*)

$(SIGS)/gds_view.sig: $(BUILD)/final.gds FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(GDS_VIEW_INPUTS)

$(SIGS)/spef_view.sig: $(BUILD)/final.spef FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(SPEF_VIEW_INPUTS)

$(SIGS)/views.sig: $(BUILD)/final.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(VIEWS_INPUTS)

$(SIGS)/sdc_view.sig: $(BUILD)/final.odb $(VIEWS)/$(DESIGN).spef FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(SDC_VIEW_INPUTS)

$(VIEW_SIGS): $(SIGS)/timing_view_%.sig: $(BUILD)/final.odb FORCE | $(SIGS)
	@test -n "$(CELL_LIB_$*)" -a -n "$(SRAM_LIB_$*)" -a -n "$(SPEF_$*)" || { echo "no kit Liberty or SPEF for corner $*"; exit 1; }
	@$(PYTHON) flow/signature.py $@ $(TIMING_VIEW_INPUTS)

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
$(VIEWS)/$(DESIGN).gds: $(SIGS)/gds_view.sig | $(VIEWS)
	cp $(BUILD)/final.gds $@

# The hand-off SPEF holds nominal capacitance, which the typical view
# reads. The slow and fast views read the finish stage's copies at 1.12
# and 0.88 times that capacitance, as the block is signed off.
$(VIEWS)/$(DESIGN).spef: $(SIGS)/spef_view.sig | $(VIEWS)
	cp $(BUILD)/final.spef $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(SIGS)/views.sig | $(VIEWS) $(LOGS)
	INPUT=$(BUILD)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log
	INPUT=$(BUILD)/final.odb LEF=$(VIEWS)/$(DESIGN).lef $(OPENROAD) tests/check_abstract.tcl 2>&1 \
	    | tee $(LOGS)/check_abstract.log

$(VIEWS)/$(DESIGN).sdc: $(SIGS)/sdc_view.sig | $(VIEWS) $(LOGS)
	INPUT=$(BUILD)/final.odb SPEF=$(VIEWS)/$(DESIGN).spef SDC=$(SDC_FUNC) OUTPUT=$@ $(OPENROAD) flow/sdc_view.tcl 2>&1 \
	    | tee $(LOGS)/sdc_view.log

# One session a corner
$(VIEW_LIBS): $(VIEWS)/$(DESIGN)_%.lib: $(SIGS)/timing_view_%.sig | $(VIEWS) $(LOGS)
	INPUT=$(BUILD)/final.odb SPEF=$(SPEF_$*) SDC=$(SDC_FUNC) CORNER=$* \
	    LIB_FILES="$(CELL_LIB_$*) $(SRAM_LIB_$*)" OUTPUT=$@ $(OPENROAD) flow/timing_view.tcl 2>&1 \
	    | tee $(LOGS)/timing_view_$*.log

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------
# The timing view must stop on a missing SPEF, and the abstract check
# must reject a LEF without its VDD pin.
VIEWS_BAD := $(BUILD)/views_bad

views-bad: $(VIEWS)/$(DESIGN).lef | $(LOGS)
	mkdir -p $(VIEWS_BAD)
	test ! -e $(VIEWS_BAD)/absent.spef
	if INPUT=$(BUILD)/final.odb SPEF=$(VIEWS_BAD)/absent.spef SDC=$(SDC_FUNC) CORNER=slow_1p08V_125C \
	    OUTPUT=$(VIEWS_BAD)/absent.lib $(OPENROAD) flow/timing_view.tcl > $(LOGS)/timing_view_bad.log 2>&1; then \
	    echo "timing_view.tcl passed a missing SPEF"; exit 1; fi
	grep "no SPEF at $(VIEWS_BAD)/absent.spef" $(LOGS)/timing_view_bad.log
	sed -f tests/cases/views/no_vdd_pin.sed $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/no_vdd_pin.lef
	if cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS_BAD)/no_vdd_pin.lef; then echo "no_vdd_pin.sed changed nothing"; exit 1; fi
	if INPUT=$(BUILD)/final.odb LEF=$(VIEWS_BAD)/no_vdd_pin.lef $(OPENROAD) tests/check_abstract.tcl \
	    > $(LOGS)/check_abstract_bad.log 2>&1; then echo "check_abstract.tcl passed a LEF without VDD"; exit 1; fi
	grep "^FAIL power" $(LOGS)/check_abstract_bad.log
