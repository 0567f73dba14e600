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
export SDC_FILE = $(PROJECT_ROOT)/constraints/misty_dc_func.sdc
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

# synthesis
# On sky130hd at this size, -noabc with the ABC_AREA script (which maps for delay) and no adder map gives fast
# adders; the stock settings build slow ripple chains. Registers sharing an enable get a clock gate from 8 up.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_2
export CLOCK_GATE_MIN_REGISTERS = 8
ifeq ($(REVISION),b)
  export SYNTH_NETLIST_FILES = $(BASE_NETLIST)
endif

# floorplan, in um
# The core is set explicitly, because CORE_UTILIZATION counts the macros. Its height follows from the synthesized
# cell area at 42% of the base core less the macros (flow/scripts/outline.tcl), and revision B is 146 sites
# (67.16 um) narrower than the base.
export CORE_LEFT = 14.72
export CORE_BOTTOM = 13.60
export RING_MARGIN = 14.72
export CORE_WIDTH_BASE = 2240.20
export CORE_WIDTH_B = 2173.04
ifeq ($(REVISION),b)
  export DESIGN_NICKNAME = misty_dc_b
  export CORE_WIDTH = $(CORE_WIDTH_B)
else
  export DESIGN_NICKNAME = misty_dc
  export CORE_WIDTH = $(CORE_WIDTH_BASE)
endif
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/power_pins.tcl
export PWR_NETS_VOLTAGES = VDD 1.8
export GND_NETS_VOLTAGES = VSS 0.0

# placement
# At 0.60 the space left between the macros, halos and channel blockages stalls global placement at 19.5%
# overflow with about 18,000 cells over the macros; at 0.70 it converges.
export PLACE_DENSITY = 0.70
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_hooks.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_hooks.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/detail_place_hooks.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/place_hooks.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/place_hooks.tcl

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
