CHEST_FLOW := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
CHEST_ROOT := $(patsubst %/,%,$(dir $(CHEST_FLOW)))

# DESIGN
export DESIGN_NAME = chest
export DESIGN_NICKNAME = chest
export PLATFORM = asap7

export VERILOG_FILES = $(CHEST_ROOT)/rtl/chest_pkg.sv \
  $(filter-out %/chest_pkg.sv,$(sort $(wildcard $(CHEST_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# The flow reads the SDC in mode flow; POST_CTS_TCL reads it again by this name, since SDC_FILE is gone by then.
export SDC_FILE = $(CHEST_FLOW)/chest.sdc
export CHEST_SDC = $(CHEST_FLOW)/chest.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1017.25

# MACROS
CHEST_MACROS = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(CHEST_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(CHEST_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
# Synthesis maps at the slow corner. Later stages time and repair both corners, each with the SRAMs' typical view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops, clock buffers and ties are LVT. The stock adder map and the area script of ABC both
# missed the period at this size. ABC's delay script stays, because the area script's SLVT share passes 25%.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The twiddle, sine and reciprocal tables are ROMs of up to 8,704 bits, which map to gates.
export SYNTH_MEMORY_MAX_BITS = 8704

# Registers keep their RTL names and encodings
export SYNTH_CANONICALIZE_TCL = $(CHEST_FLOW)/synth_canonicalize.tcl

# Each unit keeps its hierarchy, so the association cells can be fenced and found again for the revision B change.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
# The SystemVerilog reader names each module after its instance path.
CHEST_UNITS = intake fft detect assoc fit recon reorder regs
export SYNTH_KEEP_MODULES = $(foreach u,$(CHEST_UNITS),chest_$(u)$$chest.u_$(u))

# FLOORPLAN
# ABC's buffers go at once; placement-based repair buffers again with wires known.
export REMOVE_ABC_BUFFERS = 1

# From the synthesized area by flow/size_core.py (make flow-size): 56% of cells and macros over the core, and a die
# of 1.4 to 1. These numbers freeze with the RTL; they come from the synthesis at 12 tracks, 28,419 um2.
export DIE_AREA = 0 0 269.136 192.240
export CORE_AREA = 1.080 1.080 268.056 191.160
export FOOTPRINT_TCL = $(CHEST_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CHEST_FLOW)/scan_swap.tcl
export POST_PDN_TCL = $(CHEST_FLOW)/regions.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(CHEST_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(CHEST_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(CHEST_FLOW)/assoc_members.tcl
export CHEST_SCAN_CHAINS = 15 1

# ROUTING LAYERS
# Signals use M2 to M7. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE AND REPAIR
# BUFx12 and BUFx16f below a BUFx24 root, clusters of 20 flops within 40 um and a buffer every 80 um. With BUFx24
# alone every level took about 30 ps over six levels, and the latency balancer then put two more BUFx24 in front of
# the register tree to meet the clock gates' branches.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 80

# Port budgets count from the built tree, so the SDC is read again after the tree and the repair runs there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CHEST_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CHEST_FLOW)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CHEST_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHEST_FLOW)/post_global_route.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# FINISH
# The fakeregfiles come without a layout, so the GDS merge would stop on them.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(CHEST_FLOW)/pre_final_report.tcl
