# Bonder top flow

TOP_BUILD := $(BUILD)/acb_top
TOP_THREADS ?= 6
export TOP_BUILD

TOP_RTL_DIR ?= rtl/top
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
TOP_SDC := constraints/acb_top.sdc
TOP_COMMON := flow/acb_top/setup.tcl flow/acb_top/acb_top_flow.sdc $(TOP_SDC)
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# Partition views from the partition's own flow
TOP_LINK_LEF ?= $(BUILD)/acb_link/views/acb_link.lef
TOP_LINK_LIB_SLOW ?= $(BUILD)/acb_link/views/acb_link_ss.lib
TOP_LINK_LIB_FAST ?= $(BUILD)/acb_link/views/acb_link_ff.lib
TOP_LINK_VIEWS = $(TOP_LINK_LEF) $(TOP_LINK_LIB_SLOW) $(TOP_LINK_LIB_FAST)
export TOP_LINK_LEF TOP_LINK_LIB_SLOW TOP_LINK_LIB_FAST

ALL_TARGETS += top-place

.PHONY: top-synth top-floorplan top-place

# Synthesis in ORFS
# The partitions are black boxes by their Liberty view. The platform overwrites DONT_USE_CELLS, so the list goes
# on the command line. DFFHQx4 has no scan twin.
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/acb_top/base
TOP_ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ACB_ROOT)/flow/acb_top/config.mk \
    WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) TOP_RTL_DIR=$(abspath $(TOP_RTL_DIR)) \
    TOP_LINK_LEF=$(abspath $(TOP_LINK_LEF)) TOP_LINK_LIB_SLOW=$(abspath $(TOP_LINK_LIB_SLOW)) \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

$(TOP_BUILD)/1_synth.inputs: $(TOP_LINK_VIEWS) FORCE
	@$(STAMP) $@ flow/acb_top/config.mk $(TOP_SDC) $(TOP_RTL) $(TOP_LINK_VIEWS)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.inputs
	@echo "top: synthesis of $(words $(TOP_RTL)) sources"
	@test -f $(TOP_RTL_DIR)/acb_top.sv || { echo "top: $(TOP_RTL_DIR)/acb_top.sv is missing"; exit 1; }
	$(TOP_ORFS_MAKE) clean_synth
	$(TOP_ORFS_MAKE) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	cp $(TOP_ORFS)/reports/asap7/acb_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_ORFS)/logs/asap7/acb_top/base/1_2_yosys.log $(TOP_BUILD)/logs/1_synth.log
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -E "Chip area|cells$$" $(TOP_BUILD)/reports/1_synth_stat.txt | tail -2

top-synth: $(TOP_BUILD)/1_synth.v

# Own stages in openroad
# Each stage reads the database of the one before and writes its own, with the stamp of its inputs beside it.
# $(1) stage, $(2) script, $(3) the database or netlist that it reads
define top_stage
$(TOP_BUILD)/$(1).inputs: $(3) FORCE
	@$$(STAMP) $$@ $(2) $(TOP_COMMON) $(TOP_LINK_VIEWS) $(basename $(3)).inputs

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).inputs
	@echo "top: stage $(1)"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$$(TOP_OPENROAD) $(2) 2>&1 | tee $(TOP_BUILD)/logs/$(1).log
	@test -f $$@
endef

$(eval $(call top_stage,2_1_floorplan,flow/acb_top/floorplan.tcl,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,2_2_macros,flow/acb_top/macros.tcl,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_pins,flow/acb_top/pins.tcl,$(TOP_BUILD)/2_2_macros.odb))
$(eval $(call top_stage,2_4_pdn,flow/acb_top/pdn.tcl,$(TOP_BUILD)/2_3_pins.odb))
$(eval $(call top_stage,2_5_scan_swap,flow/acb_top/scan_swap.tcl,$(TOP_BUILD)/2_4_pdn.odb))
$(eval $(call top_stage,3_1_global_place,flow/acb_top/global_place.tcl,$(TOP_BUILD)/2_5_scan_swap.odb))
$(eval $(call top_stage,3_2_scan_stitch,flow/acb_top/scan_stitch.tcl,$(TOP_BUILD)/3_1_global_place.odb))
$(eval $(call top_stage,3_3_repair,flow/acb_top/repair.tcl,$(TOP_BUILD)/3_2_scan_stitch.odb))
$(eval $(call top_stage,3_4_detail_place,flow/acb_top/detail_place.tcl,$(TOP_BUILD)/3_3_repair.odb))

top-floorplan: $(TOP_BUILD)/2_5_scan_swap.odb

# Report of the placed top: slack per clock at the slow corner, the SRAM read paths, cells, area and chains
$(TOP_BUILD)/reports/3_4_detail_place.txt: $(TOP_BUILD)/3_4_detail_place.odb flow/acb_top/report.tcl
	@echo "top: report of the placed top"
	$(TOP_OPENROAD) flow/acb_top/report.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_4_report.log
	@test -f $@

top-place: $(TOP_BUILD)/reports/3_4_detail_place.txt
