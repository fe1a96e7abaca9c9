# ------------------------------------------------------------------
# views.mk    hand-off views built from a final database
# ------------------------------------------------------------------
VIEWS        := $(FINAL)/views
VIEW_CHECKS  := $(FINAL)/view_checks
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift

# ------------------------------------------------------------------
# Kit views and parasitics by corner
# ------------------------------------------------------------------
CELL_LIB_slow_1p08V_125C := $(CELL_LIB_SLOW)
SRAM_LIB_slow_1p08V_125C := $(SRAM_LIB_SLOW)
CELL_LIB_typ_1p20V_25C   := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_typ_1p20V_25C   := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
CELL_LIB_fast_1p32V_m40C := $(CELL_LIB_FAST)
SRAM_LIB_fast_1p32V_m40C := $(SRAM_LIB_FAST)

# The finish and density timing stages write nominal capacitance for the typical corner
# and copies scaled by 1.12 and 0.88 for the slow and fast corners.
SPEF_slow_1p08V_125C := $(FINAL)/final.slow.spef
SPEF_typ_1p20V_25C   := $(FINAL)/final.spef
SPEF_fast_1p32V_m40C := $(FINAL)/final.fast.spef

SDC_func  := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)

VIEW_LIBS   := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
VIEW_SPEFS  := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_SDCS   := $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)
VIEW_SCAN   := $(VIEWS)/$(DESIGN)_scan.txt
VIEW_FILES  := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_SCAN)
TIMING_SIGS := $(VIEW_CORNERS:%=$(FINAL_SIGS)/timing_view_%.sig)
SDC_SIGS    := $(VIEW_MODES:%=$(FINAL_SIGS)/sdc_view_%.sig)
SDC_CHECKS  := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEW_CHECKS)/sdc_$(mode)_%.ok))

# Mode and corner of a stem such as func_slow_1p08V_125C
view_mode   = $(firstword $(subst _, ,$1))
view_corner = $(patsubst $(call view_mode,$1)_%,%,$1)

.PHONY: views views-bad vectors vectors-bad
views: $(VIEW_FILES) $(SDC_CHECKS)

$(VIEWS) $(VIEW_CHECKS):
	mkdir -p $@

# ------------------------------------------------------------------
# View signatures
# ------------------------------------------------------------------
GDS_VIEW_INPUTS    = $(FINAL)/final.gds flow/gds_view.py flow/settings.py flow/settings.tcl $(LAYER_MAP)
SPEF_VIEW_INPUTS   = $(foreach corner,$(VIEW_CORNERS),$(SPEF_$(corner)))
VIEWS_INPUTS       = $(FINAL)/final.odb flow/views.tcl tests/check_abstract.tcl tests/check_netlist_view.tcl \
                     flow/settings.tcl $(LEF_FILES)
SDC_VIEW_INPUTS    = $(FINAL)/final.odb $(SPEF_slow_1p08V_125C) flow/sdc_view.tcl flow/checked_read.tcl $(SDC_$*) \
                     $(LIB_FILES)
TIMING_VIEW_INPUTS = $(FINAL)/final.odb $(SPEF_$*) flow/timing_view.tcl flow/checked_read.tcl flow/open.tcl \
                     flow/settings.tcl tests/check_liberty.tcl $(SDC_FUNC) $(RC_FILE) $(CELL_LIB_$*) $(SRAM_LIB_$*)
SCAN_VIEW_INPUTS   = $(FINAL)/final.odb $(REPORTS)/scan_chains.txt flow/scan_view.py flow/settings.py \
                     flow/settings.tcl $(SDC_SHIFT)

$(FINAL_SIGS)/gds_view.sig: $(FINAL)/final.gds FORCE | $(FINAL_SIGS)
	@$(PYTHON) flow/signature.py $@ $(GDS_VIEW_INPUTS)

$(FINAL_SIGS)/spef_view.sig: $(FINAL)/final.odb FORCE | $(FINAL_SIGS)
	@$(PYTHON) flow/signature.py $@ $(SPEF_VIEW_INPUTS)

$(FINAL_SIGS)/views.sig: $(FINAL)/final.odb FORCE | $(FINAL_SIGS)
	@$(PYTHON) flow/signature.py $@ $(VIEWS_INPUTS)

$(SDC_SIGS): $(FINAL_SIGS)/sdc_view_%.sig: $(FINAL)/final.odb FORCE | $(FINAL_SIGS)
	@test -n "$(SDC_$*)" || { echo "no constraints for mode $*"; exit 1; }
	@$(PYTHON) flow/signature.py $@ $(SDC_VIEW_INPUTS)

$(TIMING_SIGS): $(FINAL_SIGS)/timing_view_%.sig: $(FINAL)/final.odb FORCE | $(FINAL_SIGS)
	@test -n "$(CELL_LIB_$*)" -a -n "$(SRAM_LIB_$*)" -a -n "$(SPEF_$*)" || { echo "no kit Liberty or SPEF for corner $*"; exit 1; }
	@$(PYTHON) flow/signature.py $@ $(TIMING_VIEW_INPUTS)

$(FINAL_SIGS)/scan_view.sig: $(FINAL)/final.odb FORCE | $(FINAL_SIGS)
	@$(PYTHON) flow/signature.py $@ $(SCAN_VIEW_INPUTS)

# ------------------------------------------------------------------
# Views, each loaded once as its user loads it
# ------------------------------------------------------------------
# The layout is read back against the abstract's outline
$(VIEWS)/$(DESIGN).gds: $(FINAL_SIGS)/gds_view.sig $(VIEWS)/$(DESIGN).lef | $(VIEWS) $(FINAL_LOGS)
	$(PYTHON_EXE) flow/gds_view.py $(DESIGN) $(FINAL)/final.gds $(LAYER_MAP) $(VIEWS)/$(DESIGN).lef $@ 2>&1 \
	    | tee $(FINAL_LOGS)/gds_view.log

$(VIEW_SPEFS): $(VIEWS)/$(DESIGN)_%.spef: $(FINAL_SIGS)/spef_view.sig | $(VIEWS)
	cp $(SPEF_$*) $@

# The abstract is read into OpenROAD against the database's ports and
# outline, and the supply netlist linked against the kit's LEF.
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(FINAL_SIGS)/views.sig | $(VIEWS) $(FINAL_LOGS)
	INPUT=$(FINAL)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FINAL_LOGS)/views.log
	INPUT=$(FINAL)/final.odb LEF=$(VIEWS)/$(DESIGN).lef $(OPENROAD) tests/check_abstract.tcl 2>&1 \
	    | tee $(FINAL_LOGS)/check_abstract.log
	NETLIST=$(VIEWS)/$(DESIGN)_pg.v DESIGN=$(DESIGN) $(OPENROAD) tests/check_netlist_view.tcl 2>&1 \
	    | tee $(FINAL_LOGS)/check_netlist_view.log

# Port budgets count from the registers' mean clock arrival at the slow
# corner, where the block is signed off.
$(VIEW_SDCS): $(VIEWS)/$(DESIGN)_%.sdc: $(FINAL_SIGS)/sdc_view_%.sig | $(VIEWS) $(FINAL_LOGS)
	INPUT=$(FINAL)/final.odb SPEF=$(SPEF_slow_1p08V_125C) SDC=$(SDC_$*) OUTPUT=$@ $(OPENROAD) flow/sdc_view.tcl 2>&1 \
	    | tee $(FINAL_LOGS)/sdc_view_$*.log

# One session a corner, each with its own SRAM view
$(VIEW_LIBS): $(VIEWS)/$(DESIGN)_%.lib: $(FINAL_SIGS)/timing_view_%.sig | $(VIEWS) $(FINAL_LOGS)
	INPUT=$(FINAL)/final.odb SPEF=$(SPEF_$*) SDC=$(SDC_FUNC) CORNER=$* \
	    LIB_FILES="$(CELL_LIB_$*) $(SRAM_LIB_$*)" OUTPUT=$@ $(OPENROAD) flow/timing_view.tcl 2>&1 \
	    | tee $(FINAL_LOGS)/timing_view_$*.log
	INPUT=$(FINAL)/final.odb LIBERTY=$@ CORNER=$* $(OPENROAD) tests/check_liberty.tcl 2>&1 \
	    | tee $(FINAL_LOGS)/check_liberty_$*.log

$(VIEW_SCAN): $(FINAL_SIGS)/scan_view.sig | $(VIEWS) $(FINAL_LOGS)
	openroad -python -exit -no_init -threads $(THREADS) flow/scan_view.py $(FINAL)/final.odb \
	    $(REPORTS)/scan_chains.txt $(SDC_SHIFT) $@ 2>&1 | tee $(FINAL_LOGS)/scan_view.log

# Each mode's constraints on the hand-off netlist with each corner's
# parasitics, in a plain sta session
$(SDC_CHECKS): $(VIEW_CHECKS)/sdc_%.ok: $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS) $(VIEW_SDCS) tests/check_sdc_view.tcl \
                                       | $(VIEW_CHECKS) $(FINAL_LOGS)
	DESIGN=$(DESIGN) NETLIST=$(VIEWS)/$(DESIGN).v MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	    SDC=$(VIEWS)/$(DESIGN)_$(call view_mode,$*).sdc SPEF=$(VIEWS)/$(DESIGN)_$(call view_corner,$*).spef \
	    LIB_FILES="$(CELL_LIB_$(call view_corner,$*)) $(SRAM_LIB_$(call view_corner,$*))" \
	    sta -no_init -no_splash -threads $(THREADS) -exit tests/check_sdc_view.tcl 2>&1 | tee $(FINAL_LOGS)/check_sdc_$*.log
	touch $@

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------
# Every loading check must fail once: the timing view on a missing
# SPEF, the abstract without its VDD pin and with a pin off its layer,
# a model of another corner, constraints that name a missing port, a
# cell without its supply, a stitch report that a chain contradicts and
# an abstract smaller than the layout.
VIEWS_BAD := $(FINAL)/views_bad

views-bad: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pg.v $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_SPEFS) | $(FINAL_LOGS)
	mkdir -p $(VIEWS_BAD)
	test ! -e $(VIEWS_BAD)/absent.spef
	if INPUT=$(FINAL)/final.odb SPEF=$(VIEWS_BAD)/absent.spef SDC=$(SDC_FUNC) CORNER=slow_1p08V_125C \
	    OUTPUT=$(VIEWS_BAD)/absent.lib $(OPENROAD) flow/timing_view.tcl > $(FINAL_LOGS)/timing_view_bad.log 2>&1; then \
	    echo "timing_view.tcl passed a missing SPEF"; exit 1; fi
	grep "no SPEF at $(VIEWS_BAD)/absent.spef" $(FINAL_LOGS)/timing_view_bad.log

	sed -f tests/cases/views/no_vdd_pin.sed $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/no_vdd_pin.lef
	if cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS_BAD)/no_vdd_pin.lef; then echo "no_vdd_pin.sed changed nothing"; exit 1; fi
	if INPUT=$(FINAL)/final.odb LEF=$(VIEWS_BAD)/no_vdd_pin.lef $(OPENROAD) tests/check_abstract.tcl \
	    > $(FINAL_LOGS)/check_abstract_bad.log 2>&1; then echo "check_abstract.tcl passed a LEF without VDD"; exit 1; fi
	grep "^FAIL power" $(FINAL_LOGS)/check_abstract_bad.log

	sed -f tests/cases/views/pin_off_layer.sed $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/pin_off_layer.lef
	if cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS_BAD)/pin_off_layer.lef; then echo "pin_off_layer.sed changed nothing"; exit 1; fi
	if INPUT=$(FINAL)/final.odb LEF=$(VIEWS_BAD)/pin_off_layer.lef $(OPENROAD) tests/check_abstract.tcl \
	    > $(FINAL_LOGS)/check_abstract_layer_bad.log 2>&1; then echo "check_abstract.tcl passed a pin off its layer"; exit 1; fi
	grep "^FAIL edges .*beam_data\[0\] at {{Metal4 " $(FINAL_LOGS)/check_abstract_layer_bad.log

	sed -f tests/cases/views/wrong_corner.sed $(VIEWS)/$(DESIGN)_fast_1p32V_m40C.lib > $(VIEWS_BAD)/wrong_corner.lib
	if cmp -s $(VIEWS)/$(DESIGN)_fast_1p32V_m40C.lib $(VIEWS_BAD)/wrong_corner.lib; then echo "wrong_corner.sed changed nothing"; exit 1; fi
	if INPUT=$(FINAL)/final.odb LIBERTY=$(VIEWS_BAD)/wrong_corner.lib CORNER=slow_1p08V_125C $(OPENROAD) \
	    tests/check_liberty.tcl > $(FINAL_LOGS)/check_liberty_bad.log 2>&1; then \
	    echo "check_liberty.tcl passed a model of another corner"; exit 1; fi
	grep "^FAIL conditions" $(FINAL_LOGS)/check_liberty_bad.log

	sed -f tests/cases/views/renamed_port.sed $(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS_BAD)/renamed_port.sdc
	if cmp -s $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS_BAD)/renamed_port.sdc; then echo "renamed_port.sed changed nothing"; exit 1; fi
	if DESIGN=$(DESIGN) NETLIST=$(VIEWS)/$(DESIGN).v MODE=func CORNER=slow_1p08V_125C SDC=$(VIEWS_BAD)/renamed_port.sdc \
	    SPEF=$(VIEWS)/$(DESIGN)_slow_1p08V_125C.spef LIB_FILES="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    sta -no_init -no_splash -threads $(THREADS) -exit tests/check_sdc_view.tcl > $(FINAL_LOGS)/check_sdc_bad.log 2>&1; then \
	    echo "check_sdc_view.tcl passed constraints on a missing port"; exit 1; fi
	grep "^FAIL check_sdc_view: .*smp_strob' not found" $(FINAL_LOGS)/check_sdc_bad.log

	sed -f tests/cases/views/open_supply.sed $(VIEWS)/$(DESIGN)_pg.v > $(VIEWS_BAD)/open_supply.v
	if cmp -s $(VIEWS)/$(DESIGN)_pg.v $(VIEWS_BAD)/open_supply.v; then echo "open_supply.sed changed nothing"; exit 1; fi
	if NETLIST=$(VIEWS_BAD)/open_supply.v DESIGN=$(DESIGN) $(OPENROAD) tests/check_netlist_view.tcl \
	    > $(FINAL_LOGS)/check_netlist_view_bad.log 2>&1; then echo "check_netlist_view.tcl passed a cell without VDD"; exit 1; fi
	grep "^FAIL floating 1 supply pins" $(FINAL_LOGS)/check_netlist_view_bad.log

	sed -f tests/cases/views/short_chain.sed $(REPORTS)/scan_chains.txt > $(VIEWS_BAD)/short_chain.txt
	if cmp -s $(REPORTS)/scan_chains.txt $(VIEWS_BAD)/short_chain.txt; then echo "short_chain.sed changed nothing"; exit 1; fi
	if openroad -python -exit -no_init -threads $(THREADS) flow/scan_view.py $(FINAL)/final.odb $(VIEWS_BAD)/short_chain.txt \
	    $(SDC_SHIFT) $(VIEWS_BAD)/scan.txt > $(FINAL_LOGS)/scan_view_bad.log 2>&1; then \
	    echo "scan_view.py passed a chain that the stitch report gives shorter"; exit 1; fi
	grep "^scan_view: chain 9 traces as" $(FINAL_LOGS)/scan_view_bad.log

	sed -f tests/cases/views/short_outline.sed $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/short_outline.lef
	if cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS_BAD)/short_outline.lef; then echo "short_outline.sed changed nothing"; exit 1; fi
	if $(PYTHON_EXE) flow/gds_view.py $(DESIGN) $(FINAL)/final.gds $(LAYER_MAP) $(VIEWS_BAD)/short_outline.lef \
	    $(VIEWS_BAD)/short_outline.gds > $(FINAL_LOGS)/gds_view_bad.log 2>&1; then \
	    echo "gds_view.py passed a layout larger than its abstract"; exit 1; fi
	grep "^gds_view: $(DESIGN) spans .*, the abstract" $(FINAL_LOGS)/gds_view_bad.log

# ------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------
# The model must write every committed vector file again, byte for
# byte, and no other run.
VECTORS     := $(BUILD)/vectors
VECTORS_BAD := $(BUILD)/vectors_bad

compare_vectors = for header in $1/*/header.hex; do run=$$(dirname $$header); \
                      diff -r $$run $2/$$(basename $$run) || exit 1; done; \
                  for run in $2/*; do diff -r $$run $1/$$(basename $$run) || exit 1; done

vectors:
	rm -rf $(VECTORS)
	$(PYTHON) model/generate_vectors.py --out $(VECTORS)
	$(call compare_vectors,tests/cases,$(VECTORS))

# The comparison must fail on a copy with one beam sample changed
vectors-bad: | $(LOGS)
	rm -rf $(VECTORS_BAD)
	mkdir -p $(VECTORS_BAD)
	cp -r tests/cases $(VECTORS_BAD)/cases
	sed -i -f tests/cases/views/changed_sample.sed $(VECTORS_BAD)/cases/ramp/beam0.hex
	if cmp -s tests/cases/ramp/beam0.hex $(VECTORS_BAD)/cases/ramp/beam0.hex; then echo "changed_sample.sed changed nothing"; exit 1; fi
	$(PYTHON) model/generate_vectors.py --out $(VECTORS_BAD)/generated > /dev/null
	if ($(call compare_vectors,$(VECTORS_BAD)/cases,$(VECTORS_BAD)/generated)) > $(LOGS)/vectors_bad.log 2>&1; then \
	    echo "the comparison passed a changed beam sample"; exit 1; fi
	grep "^< 0000016c000005fed" $(LOGS)/vectors_bad.log
