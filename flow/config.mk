export DESIGN_NAME = order_tracker
export PLATFORM = ihp-sg13g2

# SOURCES
RTL_FILES ?= rtl/order_tracker_pkg.sv $(filter-out rtl/order_tracker_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/order_tracker.sdc

# MEMORIES
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# CORNERS
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the clock has to be met.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8138

# The area script is the one that maps for delay. On this kit the default
# script left about 1.25 ns of a 7 ns clock unmet for 5% less area.
export ABC_AREA = 1

# Units stay whole modules so that every cell carries its unit's name and
# equal registers in different units are not merged. Modules below about
# 200 NAND2 equivalents (synchronizers, clock gates, the register bridge)
# are flattened.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200

# FLOORPLAN
# ABC's buffers (about 2,000 here) are removed before the core is sized,
# and repair_design buffers where the placed wires need it.
export REMOVE_ABC_BUFFERS = 1
# The outline is fixed at RTL freeze: the 3:2 core at 52% starting
# utilization of the frozen netlist (doc/specification.rst, Outline) and a
# ring margin rounded to the site and the row. The floorplan stage still
# derives the core from the netlist and reports both.
export DIE_WIDTH = 1767.36
export DIE_HEIGHT = 1194.48
export CORE_UTILIZATION = 52
export CORE_ASPECT = 1.5
export CORE_MARGIN = 17.5
export MACRO_SPACING = 40
export MACRO_HALO = 10
export CENTRE_GAP = 80
export IO_HOR_LAYER = Metal3
export IO_VER_LAYER = Metal4

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
