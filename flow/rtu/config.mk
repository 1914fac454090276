ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = rtu
export DESIGN_NICKNAME = rtu
export PLATFORM = asap7

# Sources: the design's RTL, with the lane kept as a black box. Synthesis reads
# the lane's SRAM view so that the lane body elaborates, and not the lane's
# own view, whose ports lack the parameters of the RTL module.
export VERILOG_FILES = $(addprefix $(ROOT)/, $(shell python3 -c "import json; print(*json.load(open('$(ROOT)/design.json'))['files'])"))
export SYNTH_BLACKBOXES = rtu_lane
export SDC_FILE = $(ROOT)/constraints/rtu_flow.sdc

# macros: the hardened lane by its abstract, and the ray-store SRAMs
LANE_VIEWS ?= $(ROOT)/build/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_VIEWS)/rtu_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# corners: synthesis at SS, repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
# Repair reads the lane's views with their ramp limits at the lane's inputs.
# Global placement reads the copies without them: with the limits, its
# virtual repair inserted 13,953 buffers where it had 9,682 and the placer
# diverged (GPL-0305). Both copies come from one session of
# flow/scripts/block_views.tcl, so the stage keys, which read the variables
# as make prints them, follow both.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/rtu_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/rtu_lane_fast.lib
do-3_3_place_gp: export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/rtu_lane_slow_flow.lib
do-3_3_place_gp: export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/rtu_lane_fast_flow.lib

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

# synthesis, with the units kept as modules so that placement can find them
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(ROOT)/flow/rtu/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = rtu_ingress rtu_ray_store rtu_admit rtu_result_steer rtu_obj_steer \
  rtu_step_arb rtu_hit_merge rtu_mbist rtu_clock_ctrl rtu_reset_ctrl
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_MIN_FLOPS = 8
export POST_SYNTH_TCL = $(ROOT)/flow/scripts/scan_replace.tcl

# floorplan: outline from the lane, lanes and SRAMs, unit regions
export PRE_FLOORPLAN_TCL = $(ROOT)/flow/rtu/outline.tcl
# The spine is wider than the 50 um planned: at 50 um the wires that cross the
# ray-store SRAMs (M1 to M4 blocked) overflowed global routing by 47,561.
export SPINE_WIDTH = 64
export CHANNEL_WIDTH = 10
export PORT_STRIP = 6.5
export POST_FLOORPLAN_TCL = $(ROOT)/flow/rtu/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ROOT)/flow/rtu/pdn.tcl

# Placement. With the unit regions, routability mode cycled 4,000 iterations
# in the north region and timing mode diverged (GPL-0305) once it kept its
# buffers, so timing only weights nets and setup is repaired after
# legalization.
export PLACE_DENSITY = 0.55
# The placer stops at overflow 0.30. Below about 0.27 the top-level cells,
# packed in the spine, were thrown into the channels between the lanes: the
# half-perimeter wire went from 735,000 to 1.26 million um within ten
# iterations (0.22 as target), or 1.47 million um when run to the default
# 0.10. The fourth and fifth passes kept such a run only because the placer
# went back to iteration 301 or 309 (overflow 0.23 or 0.21) on a divergence
# warning. At 0.30 the placer ends at iteration 298 with 732,719 um, and
# legalization moves the rest, 808,754 um after repair and legalization.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.30
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(ROOT)/flow/rtu/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(ROOT)/flow/rtu/release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/rtu/repair_placed.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/rtu/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# routing: M7 is the only layer over the lanes
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/rtu/pre_grt.tcl
# The tree is routed on M6 and M7. With the platform's M4 and up, global
# routing took detours that left the ungated registers 120 ps later than the
# tree builder's estimate. On M6 and M7 the mean moved by 5 ps.
export MIN_CLK_ROUTING_LAYER = M6
# the same layers for the global route after the tree, where the flow has
# already dropped its own routing-layer variables
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# Kept back from every layer in global routing: 25% in the platform, and
# 130 tracks of overflow beside the ray-store SRAMs with it. At 20% the top
# with the lanes' ramp limits in repair overflowed by 181 tracks after
# placement, at x 180 to 240 um and y 60 to 160 um. At 15% the global route
# after the clock tree overflowed by 121 (GRT-0116), all in one column of
# cells at the high SRAM's east edge, y 88 to 144 um: the SRAMs block M1 to
# M4 across the south lanes' pin band, so the wires between the spine and
# those pins, the shared admission and object-ray buses among them, cross
# the SRAMs on M6, which had 7 tracks a routing cell for a demand of 8 to 9.
# At 10% M6 has 8 there. Over the SRAMs the layer has no pins to reach, and
# the top's layers are 28% used overall. One value serves every layer, since
# the ECO's incremental route needs the adjustment of the flow's own.
export LAYER_ADJUSTMENT = 0.10

export NUM_CORES = 8

# scan: the top's own chains, stitched by location; the rest pass through
# the lanes
export SCAN_OWN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/scripts/scan_stitch.tcl

# clock tree: timing repaired once the port budgets are read again on the
# built tree
# As in the lane, the double-spaced rule on the gates' root nets overflowed
# global routing, so the tree takes the default rule.
# Leaf clusters are at most 25 um across. The tree builder's own search took
# 50 um, and the gates at the spine's south end, by the shader ports, were
# then fed from one branch point 96 um away through a long-wire repair
# buffer: in the seventh pass their registers took the clock up to 58.2 ps
# after the port registers' mean at SS, against 55.6 ps. With 25 um, on
# placement estimates after the tree, the hit merger's gates took the clock
# 28 ps sooner, and the port registers' arrivals ran from 38 ps before their
# mean to 41 ps after it, against 49 and 41 ps with the search's choice.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
  -repair_clock_nets -apply_ndr none -buf_list BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ROOT)/flow/rtu/pre_cts.tcl
export POST_CTS_TCL = $(ROOT)/flow/rtu/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 20 ps. In the fourth pass the worst path read +5.2 ps
# after global routing and -9.1 ps in sign-off at SS, on extracted wires.
export SETUP_SLACK_MARGIN = 20
# slew and capacitance repaired with 20% and 10% to spare, as in the lane
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# final: the routed lane's layout is merged into the top's GDS
export ADDITIONAL_GDS = $(ROOT)/build/rtu_lane/results/asap7/rtu_lane/base/6_final.gds

# The ECO repairs the routed top on its extracted parasitics, where the
# global-route estimate of the clock and of long nets falls short.
export POST_DENSITY_FILL_TCL = $(ROOT)/flow/scripts/eco_hook.tcl
