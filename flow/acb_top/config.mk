# Bonder top synthesis

export DESIGN_NAME = acb_top
export DESIGN_NICKNAME = acb_top
export PLATFORM = asap7

# Sources
# The partitions are hardened blocks, so their RTL stays out and their Liberty view makes each one a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(ACB_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
export SDC_FILE = $(ACB_ROOT)/constraints/acb_top.sdc

# Partition and SRAM views
export ADDITIONAL_LEFS = $(TOP_LINK_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TOP_LINK_LIB_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corner and cells
# Flops and clock cells take the first threshold voltage named. The slow corner sets the mapping.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The same settings as the partition: an empty adder map and no ABC inside the synth command leave the adders to
# the delay-driven ABC run.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
