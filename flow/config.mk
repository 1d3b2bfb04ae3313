# Tile blender flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Design
export DESIGN_NAME         = rop_blender
export DESIGN_NICKNAME     = rop_blender
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_DIR)/../build/flow/synth/rop_blender.v)
export SDC_FILE            ?= $(FLOW_DIR)/constraints/rop_blender_func.sdc

# Libraries
# LVT comes first because it gives the flops, clock buffers, taps and fill, as in synthesis.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Barred cells
# The platform assigns this list after the design's settings, so it is held with override. Flops without
# a scan twin and scan flops of other flavours are barred, so repair keeps every flop an LVT SDFH.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7* \
                          DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDFL*_ASAP7* \
                          DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
export DONT_USE_CELLS

# Floorplan
# The outline is chosen by OUTLINE. The block's outline holds 54% of the core at synthesis, the compact
# outline 65%, both at height to width 1.2 to 1. Outlines and halos are derived in the specification
# (Floorplan, and Compact outline).
OUTLINE ?= block
DIE_AREA_block     = 0 0 144.288 172.800
CORE_AREA_block    = 2.160 2.160 142.128 170.640
DIE_AREA_compact   = 0 0 130.896 157.680
CORE_AREA_compact  = 2.160 2.160 128.736 155.520
ifeq ($(DIE_AREA_$(OUTLINE)),)
$(error OUTLINE must be block or compact, not $(OUTLINE))
endif
export OUTLINE
export DIE_AREA          = $(DIE_AREA_$(OUTLINE))
export CORE_AREA         = $(CORE_AREA_$(OUTLINE))
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL              = $(FLOW_DIR)/scripts/pdn.tcl

# Spare cells
# Clusters of spare cells for metal-only fixes are placed and fixed once the grid is built, ahead of
# global placement. Each cluster holds the cells of SPARE_CELLS and SPARE_TIES tie cells, all in LVT.
# The band between the bank rows holds SPARE_BAND_CLUSTERS clusters on a regular grid, and the bank rows
# hold two clusters at each channel and gap column (specification, Spare cells).
export SPARE_CELLS         = NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                             AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L INVx2_ASAP7_75t_L \
                             INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELL      = TIELOx1_ASAP7_75t_L
export SPARE_TIES          = 2
export SPARE_BAND_CLUSTERS = 48
export SPARE_PIN_KEEPOUT   = 5
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/spare_cells.tcl

# Placement
# The write crossbar packs its multiplexers at the east of the middle band. A target density of 0.55
# spreads them enough that global routing ends with no edge over capacity on the block's outline. On the
# compact outline 0.70 gave the shortest wires and no edge over capacity, where 0.60 and 0.75 left three
# and two (run record Compact outline). Revision C's scan chains, ordered by clock arrival, take about 2%
# more wire, and at 0.70 two single-track edges in the write crossbar stayed over capacity, so the
# compact outline spreads to 0.65. There, as at 0.62 and 0.68, one edge in the write crossbar ends one
# track into the reserve of detailed routing, which routes with no violation (run record Revision C
# closure).
PLACE_DENSITY_block   = 0.55
PLACE_DENSITY_compact = 0.65
# CROSSBAR_SLICE_REACH, CROSSBAR_SLICE_DENSITY and CROSSBAR_SLICE_ROW hold the write crossbar's slices
# in regions at their banks (flow/scripts/floorplan.tcl). They are off, because both forms tried
# lengthened the wires by a fifth and left global routing over capacity (run record Compact outline).
export PLACE_DENSITY         = $(PLACE_DENSITY_$(OUTLINE))
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# Clock tree
# The tree is built from BUFx12f alone, and its wires go on M4 and above, which keeps the insertion delay
# within the 350 ps that the neighbours balance against. Timing is repaired in the hook after the banks
# join the tree and the constraints are read again.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export MODE_SDC_FILE          = $(SDC_FILE)

# Scan chain order
# After the tree each chain is ordered by falling clock arrival at FF, in steps of this many ps, and by
# height within a step. On the block, steps of 2, 1 and 0.5 ps left 144, 132 and 112 hold buffers on
# scan hops for 546 to 550 mm of wire, and an order by arrival alone left 60 for 559 mm with no routing
# edge over capacity, so the chains follow the arrival alone.
export SCAN_ARRIVAL_STEP = 0

# Clock gate families
# The gates whose registers meet on short paths below GATE_FAMILY_SLACK ps join one family, and
# each family's gates move onto the tree net that feeds most of them, if its driver stands within this
# reach in microns. The gates of consecutive stages then share the tree down to that net, and the timer's
# derates no longer hold their branches apart. At 30 um the functional hold buffers fell by 40 to 50% on
# both 941 ps outlines. At 50 um the moved gates' own wires made them worse than before (run record
# Speed grade at 1.2 GHz). The 20 ps are release 1.5's repair margin plus 10 ps. At 15 ps the grade kept
# 17 more hold buffers (run record Revision C closure).
export GATE_FAMILY_REACH = 30
export GATE_FAMILY_SLACK = 20

# Bank clock taps
# A bank clock gate moves up the tree towards the root while its bank misses hold by the tap, as long as
# the setup slack at the bank and at the gate's enable, less the earlier arrival of the next tap, keeps
# this share of the period in percent. At 941 ps the banks reach their hold with 2% kept. At 833 ps the
# write data select of four banks had no room for one tap, and the repair behind the tree recovers the
# setup that a tap takes (run record Speed grade at 1.2 GHz).
GRADE ?= standard
BANK_TAP_SETUP_FLOOR_standard = 2
BANK_TAP_SETUP_FLOOR_fast     = -6
export BANK_TAP_SETUP_FLOOR = $(BANK_TAP_SETUP_FLOOR_$(GRADE))

# Port buffers
# Each output's buffer takes the cell of the first pattern that matches its port, on every level. Each
# cell drives its pin's load in the constraints (4 fF, 10 fF on the load and flush ports) far inside the
# 320 ps transition limit, and none is weaker than the strongest of release 1.3's three levels at that
# port: the grade had a BUFx6f in SLVT at ld_tready, SLVT at fl_tvalid, LVT at frag_ready and one
# fl_tdata bit, and BUFx3 or BUFx4f at the scan outputs. A bus takes one cell for every bit.
export OUTPUT_PORT_BUFFERS = scan_out* BUFx4f_ASAP7_75t_L ld_tready BUFx6f_ASAP7_75t_SL \
                             fl_tvalid BUFx2_ASAP7_75t_SL frag_ready BUFx2_ASAP7_75t_L \
                             fl_tdata* BUFx2_ASAP7_75t_L * BUFx2_ASAP7_75t_R

# Timing repair
# Setup is repaired at the slow corner and hold at the fast one, once, behind the tree. Setup keeps the
# worst optimistic setup difference at SS that the calibrated extraction leaves on any level of revision C
# among endpoints under 60 ps of sign-off slack (5.52 ps, a lane register of the compact outline), rounded
# up, here and in the timing ECO. On release 1.6's layouts the same term was 1.44 ps. Port endpoints are
# among those measured, so the term covers the register that each side takes as the port reference. Hold
# is repaired to the sign-off's bar on the placement estimate, and the timing ECO pads every endpoint
# that the routes leave below its margin on the calibrated extraction. Repaired to the register margin
# there, the grade took 798 hold buffers in a trial, and to the bar 671 (run record Revision C closure).
export SETUP_SLACK_MARGIN      = 6
export HOLD_SLACK_MARGIN       = 0
export SKIP_INCREMENTAL_REPAIR = 1

# Extraction
# The timing ECO and the final report extract with the router's older engine and with rules whose layer
# capacitance is scaled (flow/extraction.mk), so that they read what sign-off reads (run record
# Extraction agreement). The make include passes the scaled copy as RCX_RULES.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/../tools/extraction.tcl

# Timing ECO
# The routed database is extracted and timed for one mode and one corner at a time, and the hold
# endpoints below their margin are padded before the filler cells go in. The register margin is the
# worst optimistic hold difference at FF that the calibrated extraction leaves on any level, among the
# worst 100 endpoints and among those under 20 ps of sign-off slack, on release 1.6's layouts and on
# revision C's (2.83 ps, on the grade), and as much again so that sign-off keeps it to spare, rounded up.
# A port path also moves with the register that the constraints take as the reference of the budgets.
# Registers within reach of the mean differ by up to 5.50 ps in early arrival, but on the six layouts
# measured the flow's pick arrived at most 1.51 ps from sign-off's. The port margin adds that difference
# and the largest move of the register from the ECO's database to the final layout on record (0.69 ps),
# rounded up to half a picosecond. With the full spread in its place (10.5 ps) the grade took 813 hold
# buffers, 784 of them on its ports (run record Revision C closure).
export ECO_HOLD_MARGIN      = 6
export ECO_PORT_HOLD_MARGIN = 8.5

# Routing
# Signals stay on M2 to M7. M1 carries cell pins and rails, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# The hook after the tree routes globally as well, and the flow hides the layer settings of other stages
# from it, so both stages read the layers under these names.
export SIGNAL_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_ROUTING_LAYERS  = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export FASTROUTE_TCL         = $(FLOW_DIR)/scripts/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl

# Run
export NUM_CORES = 8
