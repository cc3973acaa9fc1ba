# fts_top: ORFS design configuration, read from the project's root
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fts_top
export DESIGN_NICKNAME = fts_top
export WORK_HOME = build/fts_top
# Runs repeat exactly only at one thread count.
export NUM_CORES = 8

TOP_FLOW = flow/fts_top

# Views of the placed tile, from make abstract-tile
TILE_VIEWS ?= build/fts_tile/results/ihp-sg13g2/fts_tile/base
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Corners
# Synthesis maps at the slow corner. The tile and the memories are black
# boxes there, known by their Liberty cells.
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(TILE_VIEWS)/fts_tile_slow.lib \
                         $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(TILE_VIEWS)/fts_tile_fast.lib \
                        $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/fts_tile_antenna.lef $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds $(foreach m,$(SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)

# Constraints
# The flow reads the functional SDC with scan_en and test_mode left free.
export SDC_FILE = $(TOP_FLOW)/func.sdc
export FTS_FLOW = 1
export FTS_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Every session
export PLATFORM_TCL = $(TOP_FLOW)/setup.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# Synthesis
# The tile is read as its ports alone, written from its Liberty view by
# make, because the front end hands every parameter of a black box with RTL
# on to the netlist, where the Liberty cell has none.
export VERILOG_FILES = rtl/fts_pkg.sv \
                       rtl/fts_sync2.sv \
                       rtl/fts_sync2_set.sv \
                       rtl/fts_reset_sync.sv \
                       rtl/fts_clock_gate.sv \
                       rtl/fts_delay_ram.sv \
                       rtl/fts_coef_ram.sv \
                       rtl/fts_ring_node.sv \
                       rtl/fts_ring_bridge.sv \
                       rtl/fts_regs.sv \
                       rtl/fts_sequencer.sv \
                       rtl/fts_delay_ctrl.sv \
                       rtl/fts_crossbar.sv \
                       rtl/fts_reduction.sv \
                       rtl/fts_bist.sv \
                       rtl/fts_top.sv \
                       $(WORK_HOME)/fts_tile_ports.v
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_keep.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# floorplan.tcl sets the outline before the floorplan is initialized and
# places the tiles and memories afterwards.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/io.tcl
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan replacement must come before the power grid.
export POST_FLOORPLAN_TCL = flow/lib/scan_replace.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
# Repair keeps a fifth of every slew and load limit in hand, because the
# top's long nets come out of detailed routing longer than estimated.
export PLACE_DENSITY = 0.55
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The coefficient memories' read registers are held beside their pins while
# the placer places the logic round them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/capture_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/port_registers.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/check_design.tcl

# Clock tree, routing and finishing
# These stand in files of their own, so that make starts the top again at
# the stage whose settings changed.
include $(TOP_FLOW)/clock.mk
include $(TOP_FLOW)/route.mk
