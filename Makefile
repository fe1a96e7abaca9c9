# ------------------------------------------------------------------
# Makefile    build flow of the beamformer
# ------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include flow/settings.mk

BUILD    := build/$(DESIGN)
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports
SIGS     := $(BUILD)/signatures
DENSITY  := $(BUILD)/density

# The density release is handed off, so the views and the checks of a final
# database read its folder unless FINAL names another
FINAL         ?= $(DENSITY)
FINAL_LOGS    := $(FINAL)/logs
FINAL_REPORTS := $(FINAL)/reports
FINAL_SIGS    := $(FINAL)/signatures
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
ifneq ($(wildcard design.json),)
RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES    := $(wildcard rtl/*.sv)
RTL_INCLUDES :=
endif

export BUILD_DIR  := $(BUILD)
export REPORT_DIR := $(REPORTS)
export CELL_LIB_SLOW SRAM_LIB_SLOW LEF_FILES LIB_FILES FAST_LIB_FILES RC_FILE RCX_RULES RTL_FILES RTL_INCLUDES

.PHONY: all synth floorplan global-place place groute route eco finish gds density check-floorplan check-floorplan-bad check-shift ci-flow ci cts clock-report clock-report-cts clock-report-bad scan scan-shift scan-shift-bad picture reset-check reset-check-bad power-idle power-idle-bad power-sources power-sources-bad signoff release clean FORCE
all: groute

$(sort $(LOGS) $(REPORTS) $(SIGS) $(FINAL_LOGS) $(FINAL_REPORTS) $(FINAL_SIGS)):
	mkdir -p $@

# ------------------------------------------------------------------
# Stage signatures
# ------------------------------------------------------------------
# A stage runs again when the sums of its inputs change, whatever the
# files' dates.
SYNTH_INPUTS        = $(RTL_FILES) flow/synth.tcl flow/abc.script $(LIB_FILES)
FLOORPLAN_INPUTS    = $(BUILD)/synth.v flow/floorplan.py flow/power.tcl flow/settings.py flow/settings.tcl \
                      $(LEF_FILES) $(LIB_FILES)
GLOBAL_PLACE_INPUTS = $(BUILD)/floorplan.odb flow/global_place.tcl flow/open.tcl flow/settings.tcl $(SDC_FUNC) \
                      $(RC_FILE)
PLACE_INPUTS        = $(BUILD)/global_place.odb flow/place.tcl flow/open.tcl flow/settings.tcl $(SDC_FUNC) \
                      $(RC_FILE)
GROUTE_INPUTS       = $(BUILD)/place.odb flow/groute.tcl flow/layout_picture.py flow/open.tcl flow/settings.tcl \
                      $(SDC_FUNC) $(RC_FILE)
CTS_INPUTS          = $(BUILD)/scan.odb flow/cts.tcl flow/checked_read.tcl flow/cts_settings.tcl flow/open.tcl flow/settings.tcl \
                      $(SDC_FUNC) $(RC_FILE)
ROUTE_INPUTS        = $(BUILD)/cts.odb flow/route.tcl flow/checked_read.tcl flow/route_settings.tcl flow/repair.tcl flow/settings.tcl \
                      flow/wire_report.tcl \
                      $(SDC_FUNC) $(RC_FILE) $(FAST_LIB_FILES)
ECO_INPUTS          = $(BUILD)/route.odb flow/eco.tcl flow/extract.tcl flow/checked_read.tcl flow/route_settings.tcl flow/repair.tcl flow/settings.tcl \
                      $(SDC_FUNC) $(RC_FILE) \
                      $(RCX_RULES) $(LIB_FILES) $(FAST_LIB_FILES)
FINISH_INPUTS       = $(BUILD)/eco.odb flow/finish.tcl flow/extract.tcl flow/checked_read.tcl flow/open.tcl flow/settings.tcl $(SDC_FUNC) $(RC_FILE) \
                      $(FILL_RULES) $(RCX_RULES)
GDS_INPUTS          = $(BUILD)/final.def $(KLAYOUT_TECH) $(LAYER_MAP) $(GDS_FILES) $(LEF_FILES)
SCAN_INPUTS         = $(BUILD)/place.odb flow/scan_stitch.py flow/open.tcl flow/settings.py flow/settings.tcl \
                      $(SDC_FUNC) $(RC_FILE)

$(SIGS)/synth.sig: FORCE | $(SIGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL sources in design.json or rtl/"; exit 1; }
	@$(PYTHON) flow/signature.py $@ $(SYNTH_INPUTS)

$(SIGS)/floorplan.sig: $(BUILD)/synth.v FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(FLOORPLAN_INPUTS)

$(SIGS)/global_place.sig: $(BUILD)/floorplan.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(GLOBAL_PLACE_INPUTS)

$(SIGS)/place.sig: $(BUILD)/global_place.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(PLACE_INPUTS)

$(SIGS)/groute.sig: $(BUILD)/place.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(GROUTE_INPUTS)

$(SIGS)/cts.sig: $(BUILD)/scan.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(CTS_INPUTS)

$(SIGS)/route.sig: $(BUILD)/cts.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(ROUTE_INPUTS)

$(SIGS)/eco.sig: $(BUILD)/route.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(ECO_INPUTS)

$(SIGS)/finish.sig: $(BUILD)/eco.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(FINISH_INPUTS)

$(SIGS)/gds.sig: $(BUILD)/final.def FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(GDS_INPUTS)

$(SIGS)/scan.sig: $(BUILD)/place.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(SCAN_INPUTS)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(SIGS)/synth.sig | $(LOGS) $(REPORTS)
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	cat $(REPORTS)/synth_summary.txt

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(SIGS)/floorplan.sig | $(LOGS) $(REPORTS)
	openroad -python -exit -no_init -threads $(THREADS) flow/floorplan.py $(BUILD)/synth.v \
	    $(BUILD)/floorplan_layout.odb 2>&1 | tee $(LOGS)/floorplan.log
	INPUT=$(BUILD)/floorplan_layout.odb OUTPUT=$@ $(OPENROAD) flow/power.tcl 2>&1 | tee $(LOGS)/power.log

global-place: $(BUILD)/global_place.odb
$(BUILD)/global_place.odb: $(SIGS)/global_place.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/floorplan.odb OUTPUT=$@ SDC=$(SDC_FUNC) $(OPENROAD) flow/global_place.tcl 2>&1 \
	    | tee $(LOGS)/global_place.log

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(SIGS)/place.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/global_place.odb OUTPUT=$@ SDC=$(SDC_FUNC) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	cat $(REPORTS)/place_timing.txt

groute: $(BUILD)/groute.odb
$(BUILD)/groute.odb: $(SIGS)/groute.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/place.odb OUTPUT=$@ SDC=$(SDC_FUNC) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log
	openroad -python -exit -no_init flow/layout_picture.py $@ $(REPORTS)/groute_congestion.png \
	    $(REPORTS)/groute_congestion.rpt 2>&1 | tee $(LOGS)/picture.log

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(SIGS)/cts.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/scan.odb OUTPUT=$@ SDC=$(SDC_FUNC) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	cat $(REPORTS)/cts_timing.txt

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(SIGS)/route.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/cts.odb OUTPUT=$@ SDC=$(SDC_FUNC) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log
	cat $(REPORTS)/route_global.txt $(REPORTS)/route_summary.txt

# Repair at the slow and fast corners on extracted wires, then route
# every signal net again
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(SIGS)/eco.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/route.odb OUTPUT=$@ SDC=$(SDC_FUNC) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
	cat $(REPORTS)/eco_summary.txt

# Metal fill, final database, netlist, DEF and SPEF, and routed timing
finish: $(BUILD)/final.odb
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.slow.spef $(BUILD)/final.fast.spef &: $(SIGS)/finish.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/eco.odb OUTPUT=$(BUILD)/final.odb SDC=$(SDC_FUNC) FILL_RULES=$(FILL_RULES) RCX_RULES=$(RCX_RULES) \
	    $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log
	cat $(REPORTS)/final_timing.txt

# Layout stream of the final DEF with the kit's cell and SRAM layouts.
# The layer properties name the LEF files relative to the DEF's folder.
# The SRAM LEF also holds bit-kit cells without layout that the block
# never places, and the DEF's placement blockages have no layer, so those
# two messages are allowed and any other stops the stage.
GDS_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_ALLOWED     := Matches GDS_ALLOW_EMPTY|No mapping for purpose .BLOCKAGE.
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(1)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(1) --map-files $(LAYER_MAP)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/final.def -rd in_files="$(GDS_FILES)" \
	    -rd seal_file="" -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)
	if grep -i "warning\|error" $(2) | grep -v -E "$(GDS_ALLOWED)"; then \
	    echo "layout stream reported the lines above"; exit 1; fi
endef

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(SIGS)/gds.sig | $(LOGS)
	$(call stream,$(BUILD),$(LOGS)/gds.log)

# ------------------------------------------------------------------
# Density release
# ------------------------------------------------------------------
# A metal-only change on the routed release's database. Supply metal on free
# tracks of Metal2 to Metal5, tied down to the Metal1 rails, and fill
# by the kit's filler rules take the place of the release fill. Nets
# that the added metal could take over a slew or capacitance limit are
# listed first, and the plan keeps clear of them. The folder holds the
# changed layout with the release's netlist.
DENSITY_INPUTS        = $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.spef $(BUILD)/synth.v flow/density_plan.py \
                        flow/density_eco.py flow/density_loads.tcl flow/extract.tcl flow/checked_read.tcl flow/open.tcl \
                        flow/settings.tcl $(SDC_FUNC) $(RC_FILE) $(LIB_FILES)
DENSITY_TIMING_INPUTS = $(DENSITY)/final.odb flow/density_timing.tcl flow/extract.tcl flow/checked_read.tcl flow/open.tcl \
                        flow/settings.tcl $(SDC_FUNC) $(RC_FILE) $(RCX_RULES)

$(SIGS)/density.sig: $(BUILD)/final.gds FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(DENSITY_INPUTS)

density: $(DENSITY)/final.gds $(DENSITY)/final.spef
$(DENSITY)/final.odb $(DENSITY)/final.def &: $(SIGS)/density.sig | $(LOGS)
	mkdir -p $(DENSITY)/reports
	cp $(BUILD)/synth.v $(DENSITY)/synth.v
	INPUT=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC=$(SDC_FUNC) OUTPUT=$(DENSITY)/kept_clear.txt \
	    $(OPENROAD) flow/density_loads.tcl 2>&1 | tee $(LOGS)/density.log
	openroad -python -exit -no_init flow/density_eco.py export $(BUILD)/final.odb $(DENSITY)/kept_clear.txt \
	    $(DENSITY)/plan_input.json 2>&1 | tee -a $(LOGS)/density.log
	$(PYTHON_EXE) flow/density_plan.py $(BUILD)/final.gds $(DENSITY)/plan_input.json $(DENSITY)/plan.json \
	    2>&1 | tee -a $(LOGS)/density.log
	openroad -python -exit -no_init flow/density_eco.py apply $(BUILD)/final.odb $(DENSITY)/plan.json $(DENSITY)/final.odb \
	    2>&1 | tee -a $(LOGS)/density.log

# Extraction with the supply metal, and routed timing
$(SIGS)/density_timing.sig: $(DENSITY)/final.odb FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(DENSITY_TIMING_INPUTS)

$(DENSITY)/final.spef $(DENSITY)/final.slow.spef $(DENSITY)/final.fast.spef &: $(SIGS)/density_timing.sig | $(LOGS)
	INPUT=$(DENSITY)/final.odb SDC=$(SDC_FUNC) REPORT_DIR=$(DENSITY)/reports $(OPENROAD) flow/density_timing.tcl 2>&1 \
	    | tee $(LOGS)/density_timing.log

$(SIGS)/density_gds.sig: $(DENSITY)/final.def FORCE | $(SIGS)
	@$(PYTHON) flow/signature.py $@ $(DENSITY)/final.def $(KLAYOUT_TECH) $(LAYER_MAP) $(GDS_FILES) $(LEF_FILES)

$(DENSITY)/final.gds: $(SIGS)/density_gds.sig | $(LOGS)
	$(call stream,$(DENSITY),$(LOGS)/density_gds.log)

# Scan chains stitched by placement on a copy of the placed database
scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb $(BUILD)/scan.v &: $(SIGS)/scan.sig | $(LOGS) $(REPORTS)
	INPUT=$(BUILD)/place.odb SDC=$(SDC_FUNC) openroad -python -exit -no_init -threads $(THREADS) \
	    flow/scan_stitch.py $(BUILD)/scan.odb $(BUILD)/scan.v $(REPORTS)/scan_chains.txt 2>&1 | tee $(LOGS)/scan.log

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# Shift through every chain of the hand-off netlist
scan-shift: $(FINAL)/views/$(DESIGN).v | $(FINAL_LOGS)
	$(PYTHON) tests/scan_shift.py $< $(REPORTS)/scan_chains.txt $(FINAL)/scan_shift 2>&1 \
	    | tee $(FINAL_LOGS)/scan_shift.log

# The shift must fail on a netlist with one chain cut
scan-shift-bad: $(FINAL)/views/$(DESIGN).v | $(FINAL_LOGS)
	sed -f tests/cases/scan/cut_chain.sed $< > $(FINAL)/scan_cut.v
	if cmp -s $< $(FINAL)/scan_cut.v; then echo "cut_chain.sed changed nothing"; exit 1; fi
	if $(PYTHON) tests/scan_shift.py $(FINAL)/scan_cut.v $(REPORTS)/scan_chains.txt $(FINAL)/scan_shift_bad \
	    > $(FINAL_LOGS)/scan_shift_bad.log 2>&1; then echo "scan_shift.py passed a cut chain"; exit 1; fi
	grep "^FAIL scan_shift: chain" $(FINAL_LOGS)/scan_shift_bad.log

# Latency and skew on the routed database, extracted at the slow corner
clock-report: $(FINAL)/final.odb $(FINAL)/final.slow.spef | $(FINAL_LOGS) $(FINAL_REPORTS)
	INPUT=$< SPEF=$(FINAL)/final.slow.spef SDC=$(SDC_FUNC) REPORT_DIR=$(FINAL_REPORTS) $(OPENROAD) flow/clock_report.tcl 2>&1 \
	    | tee $(FINAL_LOGS)/clock_report.log

# The same on the database after the tree, with placement estimates
clock-report-cts: $(BUILD)/cts.odb | $(LOGS) $(REPORTS)
	INPUT=$< SDC=$(SDC_FUNC) $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_cts.log

# The report must reject a limit that is not a plain number.
clock-report-bad: $(BUILD)/final.odb | $(LOGS) $(REPORTS)
	if INPUT=$< SDC=$(SDC_FUNC) LIMITS=tests/cases/clock/unit_in_limit.tcl $(OPENROAD) flow/clock_report.tcl \
	    > $(LOGS)/clock_report_bad.log 2>&1; then \
	    echo "clock_report.tcl passed a limit with a unit"; exit 1; fi
	grep "gives no number for insertion_limit_ns" $(LOGS)/clock_report_bad.log

check-floorplan: $(BUILD)/place.odb | $(LOGS)
	openroad -python -exit -no_init tests/check_floorplan.py $(BUILD)/place.odb flow/settings.tcl \
	    2>&1 | tee $(LOGS)/check_floorplan.log

# The check must reject a settings file that asks for another outline.
check-floorplan-bad: $(BUILD)/place.odb | $(LOGS)
	if openroad -python -exit -no_init tests/check_floorplan.py $(BUILD)/place.odb \
	    tests/cases/floorplan/bad_aspect.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan.py passed a wrong aspect ratio"; exit 1; fi
	grep "^FAIL aspect" $(LOGS)/check_floorplan_bad.log

# The flow is timed in the functional mode; the shift constraints are
# read on the placed design for their names and endpoints.
check-shift: $(BUILD)/place.odb | $(LOGS) $(REPORTS)
	INPUT=$< SDC=$(SDC_SHIFT) MODE=shift $(OPENROAD) flow/check_mode.tcl 2>&1 | tee $(LOGS)/check_shift.log

ci-flow: place check-shift check-floorplan check-floorplan-bad

# Gate-level outputs after both resets, every flip-flop starting at X
RESET_DIR := build/reset

reset-check: $(BUILD)/synth.v
	$(PYTHON) tests/reset_four_state.py --netlist $< --out $(RESET_DIR)/current

# The check must reject a netlist whose beam_valid flip-flop has an
# undriven reset pin.
reset-check-bad: $(BUILD)/synth.v
	mkdir -p $(RESET_DIR)/bad
	sed -f tests/cases/reset/open_valid.sed $< > $(RESET_DIR)/bad/synth.v
	grep -q "\.RESET_B(beam_valid_open)" $(RESET_DIR)/bad/synth.v
	if $(PYTHON) tests/reset_four_state.py --netlist $(RESET_DIR)/bad/synth.v --out $(RESET_DIR)/bad \
	    > $(RESET_DIR)/bad/check.log 2>&1; then \
	    cat $(RESET_DIR)/bad/check.log; echo "reset_four_state.py passed a beam_valid flip-flop without reset"; exit 1; fi
	grep "^reset_four_state: FAIL unknown control: beam_valid;" $(RESET_DIR)/bad/check.log

# IR-drop feed points where the chip's TopMetal2 straps cross the pins
power-sources: $(BUILD)/floorplan.odb
	openroad -python -exit -no_init flow/power_sources.py $< signoff/$(DESIGN).sources.toml

# The generator must reject a database without TopMetal1 straps.
power-sources-bad: $(BUILD)/floorplan.odb | $(LOGS)
	openroad -python -exit -no_init tests/cases/power_sources/drop_straps.py $< $(BUILD)/no_straps.odb
	if openroad -python -exit -no_init flow/power_sources.py $(BUILD)/no_straps.odb $(BUILD)/no_straps.sources.toml \
	    > $(LOGS)/power_sources_bad.log 2>&1; then echo "power_sources.py passed a database without straps"; exit 1; fi
	grep "has no TopMetal1 straps" $(LOGS)/power_sources_bad.log

# Idle against full-load standard-cell power on the final database
power-idle: $(FINAL)/final.odb $(FINAL)/final.spef
	$(PYTHON) tests/idle_power.py --database $(FINAL)/final.odb --spef $(FINAL)/final.spef --threads $(THREADS) \
	    --out $(FINAL)/power

# The check must reject an idle window moved into the firing.
power-idle-bad: $(FINAL)/final.odb $(FINAL)/final.spef
	mkdir -p $(FINAL)/power
	if $(PYTHON) tests/idle_power.py --database $(FINAL)/final.odb --spef $(FINAL)/final.spef --threads $(THREADS) \
	    --windows tests/cases/power/idle_in_firing.txt --out $(FINAL)/power/bad > $(FINAL)/power/bad.log 2>&1; then \
	    echo "idle_power.py passed an idle window inside the firing"; exit 1; fi
	grep "^FAIL ratio" $(FINAL)/power/bad.log

# Routed block coloured by unit, for the README
picture: $(BUILD)/final.odb
	openroad -python -exit -no_init flow/layout_picture.py $< doc/images/routed.png

# Landing checks: model, bench and mutants, flow to placement, early sign-off
ci:
	tests/ci.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Every stage to GDS, the density change, and for the routed release and
# the density release the views, every own check of a final database and
# the sign-off command. The routed release's sign-off runs while the
# density change is built.
# A failing check does not stop the others, and the target fails at the
# end if any did.
OWN_CHECKS   := check-floorplan check-floorplan-bad check-shift reset-check reset-check-bad clock-report-bad \
                power-sources-bad vectors vectors-bad
FINAL_CHECKS := views clock-report power-idle power-idle-bad views-bad scan-shift scan-shift-bad

final_checks = mkdir -p $1/logs; \
    for check in $(FINAL_CHECKS); do \
        if $(MAKE) --no-print-directory FINAL=$1 $$check > $1/logs/signoff_$$check.log 2>&1; then echo "$1 $$check: pass"; \
        else echo "$1 $$check: FAIL"; failed="$$failed $1:$$check"; fi; \
    done

signoff: gds | $(LOGS)
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(LOGS)/signoff_$$check.log 2>&1; then echo "$$check: pass"; \
	    else echo "$$check: FAIL"; failed="$$failed $$check"; fi; \
	done; \
	$(call final_checks,$(BUILD)); \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) --record > $(LOGS)/signoff_release.log 2>&1 & \
	release_run=$$!; \
	if $(MAKE) --no-print-directory density > $(LOGS)/signoff_density.log 2>&1; then echo "density: pass"; \
	else echo "density: FAIL"; failed="$$failed density"; fi; \
	$(call final_checks,$(DENSITY)); \
	wait $$release_run || failed="$$failed signoff"; \
	cat $(LOGS)/signoff_release.log; \
	signoff run signoff/$(DESIGN)_density.toml -D build=$(DENSITY) -D release=$(BUILD) -j $(THREADS) --record \
	    || failed="$$failed signoff-density"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Release bars on the final database, with its own output folder because
# a run empties the one that it writes
release: gds
	$(MAKE) --no-print-directory FINAL=$(BUILD) views
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) --release --out $(BUILD)/signoff_release

include flow/views.mk

clean:
	rm -rf $(BUILD)
