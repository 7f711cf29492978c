# ============================================================================
# config.mk  --  ORFS configuration of the top level
# ============================================================================

TOP_DIR               := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR              := $(abspath $(TOP_DIR)/..)
PROJECT_DIR           := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# ---------------------------------------------------------------- design
export DESIGN_NAME     = ssp_top
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(shell python3 $(TOP_DIR)/top_files.py $(PROJECT_DIR) ssp_top ssp_bank ssp_ring_stop ssp_tsensor)
export SDC_FILE        = $(FLOW_DIR)/constraints/ssp_top.sdc
export FLOW_SDC        = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ---------------------------------------------------------------- hardened blocks
# Abstracts from the partitions' generate_abstract, one Liberty file a corner,
# and the sensor's hand-off views.
PARTITION_RESULTS      = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base
BANK_VIEWS            ?= $(call PARTITION_RESULTS,ssp_bank)
RING_VIEWS            ?= $(call PARTITION_RESULTS,ssp_ring_stop)
SENSOR_VIEWS          ?= $(PROJECT_DIR)/views

export ADDITIONAL_LEFS = $(BANK_VIEWS)/ssp_bank.lef \
                         $(RING_VIEWS)/ssp_ring_stop.lef \
                         $(SENSOR_VIEWS)/ssp_tsensor.lef
BLOCK_SLOW_LIBS        = $(BANK_VIEWS)/ssp_bank_slow.lib \
                         $(RING_VIEWS)/ssp_ring_stop_slow.lib \
                         $(SENSOR_VIEWS)/ssp_tsensor_ss.lib
BLOCK_FAST_LIBS        = $(BANK_VIEWS)/ssp_bank_fast.lib \
                         $(RING_VIEWS)/ssp_ring_stop_fast.lib \
                         $(SENSOR_VIEWS)/ssp_tsensor_ff.lib
export ADDITIONAL_LIBS = $(BLOCK_SLOW_LIBS)

# TOP_BLOCKS = rtl synthesizes the top before the partitions have views: their
# RTL gives the ports and they stay black boxes. The netlist serves the early
# constraint check only.
TOP_BLOCKS            ?= views
ifeq ($(TOP_BLOCKS),rtl)
export VERILOG_FILES   = $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(PROJECT_DIR) ssp_top)
export SYNTH_BLACKBOXES = ssp_bank ssp_ring_stop
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/blackbox_ports.tcl
export ADDITIONAL_LIBS = $(SENSOR_VIEWS)/ssp_tsensor_ss.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib
endif

# ---------------------------------------------------------------- libraries
# LVT first: flops and clock buffers come from the first flavour.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BLOCK_FAST_LIBS)

# ---------------------------------------------------------------- synthesis
# The partitions and the sensor are black boxes, read from their Liberty.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT    = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS      = -noabc
export ADDER_MAP_FILE :=
export CLOCK_GATE_MIN_FLOPS = 8

# ---------------------------------------------------------------- floorplan
# Die, block places and pin spans from flow/floorplan/top_*.py.
TOP_PLAN_DIR          ?= $(PROJECT_DIR)/build/ssp_top/plan
-include $(TOP_PLAN_DIR)/die.mk
export MACRO_PLACEMENT_TCL = $(TOP_PLAN_DIR)/blocks.tcl
export IO_CONSTRAINTS  = $(TOP_PLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# Ring pins need both horizontal layers to fit the ring stop's height band.
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5 M7

# ---------------------------------------------------------------- power grid
export PDN_TCL         = $(TOP_DIR)/pdn.tcl

# ---------------------------------------------------------------- placement
# The placer's own congestion loop diverged on this floorplan (overflow held
# at 0.65 for 1,000 iterations), so congestion is judged by the global route
# of the placed design instead (make top-congestion).
export PLACE_DENSITY   = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------- reports
export SKIP_REPORT_METRICS ?= 0
export GDS_ALLOW_EMPTY = fake.* ssp_.*
