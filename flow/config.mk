# Misty-DC flow configuration

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REVISION ?= base
RTL_DIR ?= $(PROJECT_ROOT)/rtl
VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views

# design
export DESIGN_NAME = misty_dc
export PLATFORM = sky130hd
export FLOW_VARIANT = $(REVISION)
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/misty_dc_flow.sdc
export MISTY_FUNC_SDC = $(PROJECT_ROOT)/constraints/misty_dc_func.sdc
# the SDC again after the clock tree, where ORFS has already unset SDC_FILE
export MISTY_SDC_FILE = $(SDC_FILE)

# SRAM views: LEF and GDS from the kit, Liberty and LEF as run-time copies (see flow/Makefile)
SRAM_LINE = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_CLUT = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM_LINE).lef $(VIEWS_DIR)/$(SRAM_CLUT).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_LINE).gds $(SRAM_DIR)/gds/$(SRAM_CLUT).gds
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM_LINE)_TT_1p8V_25C.lib $(VIEWS_DIR)/$(SRAM_CLUT)_TT_1p8V_25C.lib

# corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# run control
export NUM_CORES = 4
export OR_SEED = 7
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export SKIP_REPORT_METRICS = 1

# synthesis
# On sky130hd at this size, -noabc with the ABC_AREA script (which maps for delay) and no adder map gives fast
# adders; the stock settings build slow ripple chains. Registers sharing an enable get a clock gate from 8 up.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
# The netlist carries no source paths, so that a checkout in another folder gives the same databases.
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_2
export CLOCK_GATE_MIN_REGISTERS = 8
ifeq ($(REVISION),b)
  export SYNTH_NETLIST_FILES = $(BASE_NETLIST)
endif

# floorplan, in um
# The core is set explicitly, because CORE_UTILIZATION counts the macros. Its height follows from the scan-replaced
# cell area at 42% of the base core less the macros, and revision B's width from the same area at 47%
# (flow/scripts/outline.tcl). Channels and macro positions are in flow/scripts/floorplan_plan.tcl.
export CORE_LEFT = 14.72
export CORE_BOTTOM = 13.60
export RING_MARGIN = 14.72
export CORE_WIDTH_BASE = 2240.20
ifeq ($(REVISION),b)
  export DESIGN_NICKNAME = misty_dc_b
else
  export DESIGN_NICKNAME = misty_dc
endif
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/power_pins.tcl
export PWR_NETS_VOLTAGES = VDD 1.8
export GND_NETS_VOLTAGES = VSS 0.0

# scan: flops are replaced after the floorplan, before the macro and region scripts read the netlist, and the
# chains are stitched by location after global placement
SCAN_REPLACE_TCL ?= $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export POST_FLOORPLAN_TCL = $(SCAN_REPLACE_TCL)

# placement
# Routability-driven placement finds most tiles over the macros congested, inflates cells everywhere and falls back
# to an early iterate (runs 023 and 024), so it is off. The target is a little above the band's mean density before
# the tree: 57.5% in the base and 61% in revision B, whose band is about 48,000 um2 smaller.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
ifeq ($(REVISION),b)
  export PLACE_DENSITY = 0.65
endif
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/read_path.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_hooks.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/global_place_hooks.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_hooks.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route_hooks.tcl

# clock tree
# flow/scripts/clock_trunk.tcl draws the core clock's trunk from the pin to four taps along the band, with a clone
# of each plane gate and an ungated driver at every tap. The tree builder then builds only the leaf trees below them
# and the trees of clk_apb and clk_pix. CLOCK_TRUNK = 0 gives the stock tree, for comparison.
# Timing is repaired in the hook, after the SDC has been read again against the built tree.
CLOCK_TRUNK ?= 1
ifeq ($(CLOCK_TRUNK),1)
  export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_trunk.tcl
else
  export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/place_hooks.tcl
endif
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's dummy loads for balancing took 11,800 um2 of a 56,000 um2 tree, so none are used. With
# clkbuf_16 in the list every leaf and delay buffer became one, so it serves only as the root. Clock nets get no
# non-default rule, because global routing spent most of its time relaxing those rules again (run 006).
export CTS_LEAF_ARGS = -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -dont_use_dummy_load -apply_ndr none
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_LEAF_ARGS)
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
export HOLD_SLACK_MARGIN = 0.15

# routing
# Antennas are repaired with diodes in the hook after global routing, with a margin, in place of the stock repair.
# The router keeps the solution of its last extra iteration, and more iterations left more overflow on revision B
# after the tree: 8,653 after ten, 9,481 after fifteen, 34,878 after twenty and 15,490 after thirty (run 042), so it
# stops at the tenth.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 1 -verbose
# The repair of design rules and timing after global routing runs in this mode too: runs 027 to 056 skipped it here,
# so no repair saw more than the placement's parasitics; on run 053's trees it took 421 (base) and 382 (revision B)
# slew violations and the base's setup at the global route's estimate from -0.86 to -0.08 ns (run 055).
# ROUTE_WITH_OVERFLOW = 1 lets global routing end with overflow, so that a layout that does not route globally yet
# still reaches GDS for sign-off's figures and the hand-off views. It is off by default: the flow then stops at
# global routing while overflow remains, and detailed routing runs to the router's own end.
# With overflow left, detailed routing stops after twenty passes. Runs 027 to 052 stopped it after three, which
# left 21,828 of the router's own violations on run 050's revision B; without a limit (run 051) passes four to
# fifteen went on to 9,282, 4,520, 3,013, 2,124, 1,593, 1,435, 1,225, 937, 797, 666, 606 and 578, and passes
# sixteen to nineteen stayed between 546 and 675. The router's own end is its sixty-fourth pass, at that rate about
# six hours for revision B at four threads.
ROUTE_WITH_OVERFLOW ?= 0
export ROUTE_WITH_OVERFLOW
ifeq ($(ROUTE_WITH_OVERFLOW),1)
  export GLOBAL_ROUTE_ARGS += -allow_congestion
  export DETAILED_ROUTE_END_ITERATION = 19
endif
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route_post.tcl
# Antennas are repaired once, after global routing. Each repair after detailed routing would route the whole block
# again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/detail_route_hooks.tcl
