# ------------------------------------------------------------------
# settings.mk    design, kit views and tools of the flow
# ------------------------------------------------------------------
DESIGN  := beamformer
THREADS := 8
PYTHON  := python3
PYTHON_EXE ?= $(PYTHON)

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     := RM_IHPSG13_1P_256x64_c2_bm_bist

CELL_LIB_SLOW := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LIB_FILES     := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one
CELL_LIB_FAST  := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_FAST  := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
FAST_LIB_FILES := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)

LEF_FILES     := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
RC_FILE       := $(PLATFORM)/setRC.tcl
RCX_RULES     := $(PLATFORM)/rcx_patterns.rules
FILL_RULES    := $(PLATFORM)/fill.json
KLAYOUT_TECH  := $(PLATFORM)/sg13g2.lyt
LAYER_MAP     := $(PLATFORM)/sg13g2.map
GDS_FILES     := $(CELL_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
