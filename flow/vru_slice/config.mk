export DESIGN_NAME = vru_slice
export DESIGN_NICKNAME = vru_slice
export PLATFORM = asap7

# libraries
# LVT is the primary flavour (flops and clock buffers), SLVT serves repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)

# floorplan
# core 210.6 x 83.7 um (3,900 sites by 310 rows), in a die 1.08 um larger on every side
# it is sized for 62% once scan, the clock tree and hold repair are in: 6,531 um2 of synthesized cells grow to
# about 7,950, and the macros take 3,039
export DIE_AREA = 0 0 212.76 85.86
export CORE_AREA = 1.08 1.08 211.68 84.78
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export PIN_LAYER = M5
export PIN_SIZE = 0.024 0.4
export PIN_MARGIN = 2
export PIN_ORDER = rst_n slice_id* bcast_valid bcast_data* fifo_pop ready slot_freed slot_freed_slot \
  grant_valid grant_tag* sur_ready sur_valid sur_data* p2_req* p2_mask* p2_error scan_en
export SCAN_ENABLE_PORT = scan_en
export PORT_BAND = 3.24
export PORT_REGISTER_CELLS = SDFH*
export PORT_REGISTER_SKIP = clk scan_en scan_in* scan_out* slice_id* sur_ready
# the registers that write and read every window of the bitmap, at its centre as the placement of the words falls:
# the index, lane and slot of the sets, and the compactor's read select and fetched word
export BITMAP_REGISTERS = u_survivor_path.u_bitmap.index* u_survivor_path.u_bitmap.lane_valid* \
  u_survivor_path.u_bitmap.slot_valid* u_survivor_path.u_compactor.fetch* u_survivor_path.u_compactor.slot?_DFF*
export BITMAP_REGISTER_BOX = 149 47.25 163 55.35

# macros
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TILE_MACRO = fakeregfile_32x46
export TILE_PATTERN = g_slot\\?\[(\d+)\\?\]\.g_lane\\?\[(\d+)\\?\]
export LIST_MACRO = fakeram_256x64
export LIST_PATTERN = g_slot\\?\[(\d+)\\?\]
# the list macros stand at the slice ends (ends or centre), which a placement trial preferred
export LIST_PLACEMENT ?= ends
export LIST_SPACING = 3
export LIST_GAP = 24
export MACRO_PIN_KEEPOUT = 2.16
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
# one gate a memory clock pin: two a tile-buffer macro, one a list macro
export MEMORY_GATE_CELLS = ICG*
export MEMORY_GATE_COUNT = 34
export MEMORY_GATE_DEPTH = 4.32
export MEMORY_GATE_HEIGHT = 2.16

# power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_chains.tcl
export SCAN_COLUMN_WIDTH = 4
export SCAN_WINDOW = 10
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/repair_place.tcl
export REPEATER_SPAN = 25
export REPEATER_CELL = BUFx4_ASAP7_75t_L
# registers whose decode reaches every window of the bitmap
export REPEATER_ROOTS = u_survivor_path.u_bitmap.index*
export REPEATER_DEPTH = 5
export REPEATER_FANOUT = 8
export TNS_END_PERCENT = 100
