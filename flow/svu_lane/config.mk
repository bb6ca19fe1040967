# Lane synthesis

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = svu_lane
export DESIGN_NICKNAME = svu_lane
export PLATFORM        = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
                            $(PROJECT_ROOT)/rtl/common/svu_clock_gate.sv
export SDC_FILE           = $(PROJECT_ROOT)/constraints/svu_lane_func.sdc

# Bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corner and cells
# LVT comes first, so flops and clock buffers are LVT. SLVT is left out: with it, 26 to 28% of the cells
# were SLVT, at the 28% limit, and without it the placed lane still has 90 ps of setup slack.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =

# Cells kept out of synthesis and repair
# The platform's list, plus DFFHQx4, which has no scan twin, and RVT buffers, which slowed the operand
# fanout trees in the PEs. The lane's make fragment passes this list as DONT_USE_CELLS on make's command
# line, because the platform overwrites that variable.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_R

# Mapping
# Leaving out synth's own ABC pass and keeping the hierarchy each placed the lane faster (by 15 and 12 ps)
# than the alternative. Small modules are kept too, so cells keep their unit's name.
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
