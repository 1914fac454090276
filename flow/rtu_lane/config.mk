ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = rtu_lane
export DESIGN_NICKNAME = rtu_lane
export PLATFORM = asap7

# sources, as listed in the design description
LANE_RTL ?= $(ROOT)/rtl
LANE_FILES := $(shell python3 -c "import json; print(*json.load(open('$(ROOT)/designs/rtu_lane.json'))['files'])")
export VERILOG_FILES = $(addprefix $(LANE_RTL)/,$(notdir $(LANE_FILES)))
export SDC_FILE = $(ROOT)/constraints/rtu_lane_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# corners: synthesis at SS, repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# flip-flops, ties and clock buffers RVT, logic LVT, SLVT left to repair
export ASAP7_USE_VT = RVT LVT SLVT
export FLOP_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export LOGIC_LIB_FILES = $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz)
export LOGIC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export LOGIC_BUFFER_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_MIN_FLOPS = 8
export POST_SYNTH_TCL = $(ROOT)/flow/scripts/scan_replace.tcl

# floorplan: the core of 162.27 x 186.84 um (1.15:1) holds the cells after
# scan replacement and the three SRAMs at 52% (15,754 um2 with the landing
# registers of the input ports)
export DIE_AREA = 0 0 164.430 189.000
export CORE_AREA = 1.08 1.08 163.350 187.920
export PRE_FLOORPLAN_TCL = $(ROOT)/flow/scripts/floorplan_dont_use.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scripts/rtu_lane_macros.tcl
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ROOT)/flow/scripts/rtu_lane_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/scripts/rtu_lane_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/scripts/pre_grt.tcl

# clock tree: port budgets count from the tree's mean arrival, so timing is
# repaired only once the constraints are read again on the built tree
# The tree is built on clk alone, down to the clock gates and the buffers of
# the ungated flip-flops (flow/scripts/pre_cts.tcl). With the default
# double-spaced rule on the gates' root nets, global routing overflowed by up
# to 190 tracks a tile where their flops share a region, so the tree takes
# the default rule. This OpenROAD ignores -balance_levels (CTS-0132 in the
# tree's log); it stays here only because the lane's routed database was
# built with it, and the stage keys read the options as written.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none -buf_list BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# setup margin of the floorplan stage; after the tree the lane's hooks raise
# it to 30 ps (flow/scripts/pre_cts.tcl)
export SETUP_SLACK_MARGIN = 5
# Repair fixes slew and capacitance with 20% and 10% to spare: in the first
# full pass, repair on estimated wires left 46 pins of the routed and
# extracted lane up to 30 ps over the 0.32 ns slew limit at SS.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# The ECO repairs the routed lane on its extracted parasitics, where the
# global-route estimate falls short: in the seventh pass the flow read
# +30.2 ps of setup after global routing and sign-off -14.9 ps, and 7 pins
# over the ramp limit that the estimate did not show.
export POST_DENSITY_FILL_TCL = $(ROOT)/flow/scripts/rtu_lane_eco.tcl
