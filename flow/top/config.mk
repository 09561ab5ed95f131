TOP_DESIGN = sched_top
TOP_VERILOG_FILES ?= rtl/common/sched_pkg.sv $(filter-out rtl/common/sched_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/top/*.sv)
TOP_SDC_FILE = constraints/sched_top.sdc
TOP_SHIFT_SDC_FILE = constraints/sched_top_shift.sdc

# the hardened slice, by its slow-corner views
SLICE_MASTER = sched_slice
SLICE_LEF ?= $(SLICE)/sched_slice.lef
SLICE_LIB ?= $(SLICE)/sched_slice_slow.lib

TOP_MACROS = fakeram7_2048x39 fakeram_256x64
TOP_MACRO_LEF_FILES = $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(SLICE_LEF)
TOP_MACRO_LIB_FILES = $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(SLICE_LIB)

# floorplan
TOP_ASPECT = 1.3
TOP_CORE_MARGIN = 1.08
SLICE_CHANNEL = 5.4
SLICE_MARGIN = 5.4
REQUEST_STRIP = 17.28
PORT_STRIP = 21.6
TOP_MACRO_HALO = 2
TOP_MIN_STRIP = 15
TOP_TAP_DISTANCE = 25

# pins and routing
TOP_PIN_LAYER_HORIZONTAL = M4
TOP_PIN_LAYER_VERTICAL = M5
TOP_MIN_ROUTING_LAYER = M2
TOP_MIN_CLK_ROUTING_LAYER = M4
TOP_MAX_ROUTING_LAYER = M7

# power grid
# Sign-off prices M7 to M9 at 0.4 ohm a square, and each slice draws 52 mW
# through the straps above it, so the mesh is dense and M7 comes every 5.4 um.
# A mesh of 1.6 um straps at 12.5 um over M7 at 10.8 um dropped 4.1%.
TOP_STRAP_PITCH = 5.4
UPPER_STRAP_PITCH = 5.4
MESH_PITCH = 6.25
MESH_WIDTH = 2.0
BUMP_PITCH = 50
BUMP_PAD = 16

# scan and placement
TOP_CORE_CHAINS = 16 17 18
TOP_MANAGEMENT_CHAINS = 19
TOP_SCAN_RESTITCH = {$(TOP_CORE_CHAINS)} {$(TOP_MANAGEMENT_CHAINS)}
TOP_PLACE_DENSITY = 0.60
# The 900 MHz grade adds a spare flop on the management clock near the
# register port, which release 1.3 lacks.
TOP_SPARE_CLOCKS = $(if $(GRADE),mgmt_clk)

# slice views by corner, for the stages after placement
SLICE_FAST_LIB ?= $(SLICE)/sched_slice_fast.lib
TOP_MEMORY_LIB_FILES = $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)
TOP_CORNERS = slow fast

# clock tree
TOP_CLOCK_WIRE_LAYER = M5
TOP_CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
TOP_CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_MEMORY_CLOCK_OFFSET = -20

# repair after the tree, in ps
TOP_SETUP_MARGIN = 20
TOP_HOLD_MARGIN = 8
TOP_PORT_HOLD_SKIP = clk mgmt_clk scan_en
# The pull inputs' hold delay takes the top's tightest setup (design review
# R4-1). The SLVT delay cell gives 1.7 ps of slow-corner delay for each ps at
# the fast corner, where the RVT cells and buffers give 1.9 to 2.0.
TOP_PORT_HOLD_CELL = HB4xp67_ASAP7_75t_SL

# routing
TOP_ROUTING_ADJUSTMENT = 0.25

# The 900 MHz grade mends its last setup misses on the routed top by
# threshold voltage alone, up to this slack in ps at the slow corner.
TOP_VT_ECO_MARGIN = $(if $(GRADE),10)
