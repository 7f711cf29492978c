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
include $(FLOW_DIR)/variants.mk
BANK_VIEWS            ?= $(call final_results,ssp_bank)
RING_VIEWS            ?= $(call final_results,ssp_ring_stop)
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
BLOCK_TYP_LIBS         = $(BANK_VIEWS)/ssp_bank_typ.lib \
                         $(RING_VIEWS)/ssp_ring_stop_typ.lib \
                         $(SENSOR_VIEWS)/ssp_tsensor_tt.lib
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
# typical view for the top's own abstract only
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(BLOCK_TYP_LIBS)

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

# ---------------------------------------------------------------- scan
# The top's own flops form chains 3:0; the partitions bring their own.
export SCAN_CHAINS     = 4
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl

# ---------------------------------------------------------------- placement
# The placer's own congestion loop diverged on the first floorplans (overflow
# held at 0.65 for 1,000 iterations), so congestion is judged by the global
# route. At a target of 0.50 the top's cells (about 4,900 um2) packed the
# mouth of the west column beside the sensor to 45%, and the global route
# overflowed there; at 0.30 they spread over the wider south region and the
# overflow after five rounds fell from 13,581 to 5,438 (run r017).
export PLACE_DENSITY   = 0.30
export GPL_ROUTABILITY_DRIVEN = 0
# Cells that drive an input of one upper bank alone are fenced into its
# column during global placement and all others kept out, so that no net
# spans the ring stop; the fences are released before repair (runs r015,
# r017).
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/column_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place_post.tcl
export PRE_RESIZE_TCL  = $(TOP_DIR)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place_post.tcl

# ---------------------------------------------------------------- clock tree
# The tree is built without repair. POST_CTS_TCL reads the SDC again with the
# tree in place, so port delays count from the registers' mean arrival, gives
# the partitions a branch of their own, balances the register tree against
# their own trees, and repairs. ORFS unsets SDC_FILE by then, so the path
# goes by TOP_SDC. The tree builder's own allowance for the partitions'
# trees put the divided clocks' gates 260 ps behind the other registers, so
# it is switched off.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL     = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL    = $(TOP_DIR)/cts_post.tcl
export TOP_SDC         = $(SDC_FILE)
export CTS_BUF_LIST    = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS        = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                         -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_L
# The repairs work on estimates. On the routed top of run r018, sign-off's
# extraction read the slews of the pins over the limit 72 ps above the
# global route's estimate, setup 55 ps worse (-74.6 against -19.4 ps) and
# hold 22 ps worse (-16.0 against +5.9 ps), so the margins cover that gap.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN     = 25
export CAP_MARGIN      = 20

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_layers.tcl
# Some overflow stays after 10 rounds (302 in runs r013 and r014, 163 in
# r015), at the lower east corner of bank 0 and between the sensor's routing
# blockage and the ring stop, so the global route is allowed to end with it
# and detailed routing must settle it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose
# The platform has no antenna diode, so repair_antennas after global routing
# inserts nothing, and it left the design without global routes, on which the
# flow's last parasitic estimate stopped (EST-0005, run r017).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The repairs after global routing took 1 h 58 min in run r012 and were
# skipped in r013 and r014, whose sign-off then failed on 1,959 slews. In
# r015 the stage took 1 h 45 min with them (945 slew buffers, setup -243.8 to
# -9.8 ps), and read -69.7 ps once its estimate had routed the design again.
export SKIP_INCREMENTAL_REPAIR = 0
# A pass limit bounds the top's time; what is left is listed as a routing miss.
export DETAILED_ROUTE_END_ITERATION = 15

# ---------------------------------------------------------------- finish
# The partitions' layouts are merged into the GDS. The sensor is a black box
# with a LEF alone.
BANK_GDS              ?= $(BANK_VIEWS)/6_final.gds
RING_GDS              ?= $(RING_VIEWS)/6_final.gds
export ADDITIONAL_GDS  = $(BANK_GDS) $(RING_GDS)
export GDS_ALLOW_EMPTY = fake.*|ssp_tsensor
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_pre.tcl

# ---------------------------------------------------------------- reports
export SKIP_REPORT_METRICS ?= 0
