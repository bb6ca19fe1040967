# Cluster top synthesis

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_VIEWS   ?= $(PROJECT_ROOT)/build/svu_lane

export DESIGN_NAME     = svu_cluster
export DESIGN_NICKNAME = svu_cluster
export PLATFORM        = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/svu_cluster_func.sdc

# Lane macro
# The lane is read as a Liberty cell only, so slang keeps it a black box and its RTL stays out.
export ADDITIONAL_LEFS = $(LANE_VIEWS)/svu_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/svu_lane_SS.lib

# Corner and cells
export CORNER       = WC
# With SLVT in the list, ABC made 36% of the cells SLVT, over the limit of 28%.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =

# Mapping
# Hierarchy is kept so that the floorplan can find each unit's cells by instance name.
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
# The decoder's state machine keeps its encoding (see the hook).
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/svu_cluster/synth_canonicalize.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The store FIFO (16 beats of 257 bits) is built from flops, since the kit has no SRAM of that shape.
export SYNTH_MEMORY_MAX_BITS = 8192
