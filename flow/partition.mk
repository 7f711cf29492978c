# ============================================================================
# partition.mk  --  ORFS settings shared by the hardened partitions
# ============================================================================

FLOW_DIR              := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR           := $(abspath $(FLOW_DIR)/..)
ASAP7_DIR              = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR PROJECT_DIR

# ---------------------------------------------------------------- design
export PLATFORM        = asap7
RTL_ROOT              ?= $(PROJECT_DIR)
export VERILOG_FILES  ?= $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(RTL_ROOT) $(DESIGN_NAME))
export SDC_FILE        = $(FLOW_DIR)/constraints/$(DESIGN_NAME).sdc
export FLOW_SDC        = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ---------------------------------------------------------------- libraries
# LVT first: flops and clock buffers come from the first flavour.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical view for the abstracts only
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT    = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS      = -noabc
export ADDER_MAP_FILE :=
export CLOCK_GATE_MIN_FLOPS = 8

# ---------------------------------------------------------------- floorplan
export FOOTPRINT_TCL   = $(FLOW_DIR)/scripts/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_PDN_TCL    = $(FLOW_DIR)/scripts/check_grid.tcl

# ---------------------------------------------------------------- placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place_post.tcl
export MIN_ROUTING_LAYER = M2

# ---------------------------------------------------------------- reports
export SKIP_REPORT_METRICS ?= 1
export GDS_ALLOW_EMPTY = fake.*
