# Link partition synthesis

export DESIGN_NAME = acb_link
export DESIGN_NICKNAME = acb_link
export PLATFORM = asap7

# Sources
# The SRAM wrapper belongs to the top, and its macro is not inside the partition.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/acb_sram_256x128.sv,$(sort $(wildcard $(ACB_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(ACB_ROOT)/rtl/link/*.sv))
export SDC_FILE = $(ACB_ROOT)/constraints/acb_link.sdc

# Corner and cells
# Flops and clock cells take the first threshold voltage named. The slow corner sets the mapping.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# An empty adder map and no ABC inside the synth command leave the adders to the one delay-driven ABC run.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
