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

# ---------------------------------------------------------------- clock tree
# Timing repair runs in POST_CTS_TCL, after the constraints are read again
# with the tree in place (the SDC path is passed on because ORFS unsets
# SDC_FILE by then).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL     = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL    = $(FLOW_DIR)/scripts/cts_post.tcl
export PARTITION_SDC   = $(SDC_FILE)
export CTS_BUF_LIST    = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS       ?= -sink_clustering_enable -repair_clock_nets \
                         -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_L
# Flat timing reads hold inside a partition a few ps worse than the
# partition alone.
export HOLD_SLACK_MARGIN = 5
# repair_design after placement and at global route works to 20% under the
# slew limit: a net just under it on estimated wires went over it once
# extracted (run r010).
export SLEW_MARGIN     = 20
export SETUP_SLACK_MARGIN = 0

# ---------------------------------------------------------------- routing and finish
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/net_names.tcl

# ---------------------------------------------------------------- reports
export SKIP_REPORT_METRICS ?= 1
export GDS_ALLOW_EMPTY = fake.*
