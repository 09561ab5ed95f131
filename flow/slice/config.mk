export DESIGN_NAME = sched_slice
export VERILOG_FILES = rtl/common/sched_pkg.sv $(filter-out rtl/common/sched_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/slice/*.sv)
export SDC_FILE = constraints/sched_slice.sdc

export MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_256x34
export MACRO_LEF_FILES = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# floorplan
# the growth is the measured one from the synthesized cells, flops at their
# scan area, to the final layout with taps, tree and hold buffers
export CORE_UTILIZATION = 54
export PLACED_GROWTH = 13
export DIE_HEIGHT = 92
export CORE_MARGIN = 1.08
export MACRO_HALO = 2
export MACRO_STACK_GAP = 0.096
export WEST_STRIP = 16
export BETWEEN_STRIP = 18
export EAST_STRIP = 15
export MIN_STRIP = 15
export TAP_DISTANCE = 25

# pins and routing
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# power grid
export SUPPLY_PIN_LAYER = M6
export STRAP_PITCH = 5.4

# scan and placement
# The chains are stitched by place after global placement, and again by leaf
# of the clock tree once it stands.
export SCAN_CHAINS = 4
export SCAN_RESTITCH = {0 1 2 3}
export PLACE_DENSITY = 0.60

# clock tree and scan outputs
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_LIFT = 1

# repair after the tree, in ps
# Delay cells, barred elsewhere, go behind the input ports that miss hold
# where setup has room for them.
export SETUP_MARGIN = 20
export HOLD_MARGIN = 8
export PORT_HOLD_CELL = HB4xp67_ASAP7_75t_R
export PORT_HOLD_MARGIN = 10
export PORT_HOLD_SETUP = 100
export PORT_HOLD_MOST = 3
export PORT_HOLD_SKIP = clk scan_en

# routing
export ROUTING_ADJUSTMENT = 0.25

# The 900 MHz grade mends its last setup misses on the routed slice by
# threshold voltage alone, up to this slack in ps at the slow corner.
export VT_ECO_MARGIN = $(if $(GRADE),10)
