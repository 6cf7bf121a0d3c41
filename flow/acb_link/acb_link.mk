# Link partition flow

LINK_BUILD := $(BUILD)/acb_link
export LINK_BUILD

# Threads and cores
# Every link run uses the same six threads, so that placement and routing repeat from run to run. They are held to
# cores 3 to 8; the top, which starts from the partition's views, takes 5 to 14 after them.
LINK_THREADS := 6
LINK_CORES ?= 3-8
LINK_OPENROAD := taskset -c $(LINK_CORES) openroad -no_init -no_splash -threads $(LINK_THREADS) -exit

LINK_RTL = $(filter-out %/acb_sram_256x128.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/link/*.sv))
LINK_SDC := constraints/acb_link.sdc
LINK_SETTINGS := flow/acb_link/settings.tcl
LINK_COMMON := flow/common/liberty.tcl flow/common/cells.tcl flow/common/report.tcl $(LINK_SDC) $(LINK_SETTINGS)

ALL_TARGETS += link-gds link-views link-gray link-gray-case link-rx-clock link-rx-clock-case link-check
CI_TARGETS += link-ci

.PHONY: link-synth link-floorplan link-place link-cts link-route link-gds link-views link-gray link-gray-case link-rx-clock \
    link-rx-clock-case link-signoff \
    link-check link-cases link-ci

# Synthesis in ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
LINK_ORFS := $(abspath $(LINK_BUILD))/orfs
LINK_ORFS_RESULTS := $(LINK_ORFS)/results/asap7/acb_link/base
LINK_ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ACB_ROOT)/flow/acb_link/config.mk \
    WORK_HOME=$(LINK_ORFS) NUM_CORES=$(LINK_THREADS) \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

$(LINK_BUILD)/1_synth.inputs: FORCE
	@$(STAMP) $@ flow/acb_link/config.mk $(LINK_RTL)

$(LINK_BUILD)/1_synth.v: $(LINK_BUILD)/1_synth.inputs
	@echo "link: synthesis of $(words $(LINK_RTL)) sources"
	@test -f rtl/link/acb_link.sv || { echo "link: rtl/link/acb_link.sv is missing"; exit 1; }
	$(LINK_ORFS_MAKE) clean_synth
	$(LINK_ORFS_MAKE) $(LINK_ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(LINK_BUILD)/reports $(LINK_BUILD)/logs
	cp $(LINK_ORFS)/reports/asap7/acb_link/base/synth_stat.txt $(LINK_BUILD)/reports/1_synth_stat.txt
	cp $(LINK_ORFS)/logs/asap7/acb_link/base/1_2_yosys.log $(LINK_BUILD)/logs/1_synth.log
	cp $(LINK_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -E "Chip area|cells$$" $(LINK_BUILD)/reports/1_synth_stat.txt | tail -2

link-synth: $(LINK_BUILD)/1_synth.v

# Own stages in openroad
# Each stage reads the database of the one before and writes its own, with the stamp of its inputs beside it.
# $(1) stage, $(2) script, $(3) the database or netlist that it reads
define link_stage
$(LINK_BUILD)/$(1).inputs: $(3) FORCE
	@$$(STAMP) $$@ $(2) $(LINK_COMMON) $(basename $(3)).inputs

$(LINK_BUILD)/$(1).odb: $(LINK_BUILD)/$(1).inputs
	@echo "link: stage $(1)"
	@mkdir -p $(LINK_BUILD)/logs $(LINK_BUILD)/reports
	$$(LINK_OPENROAD) $(firstword $(2)) 2>&1 | tee $(LINK_BUILD)/logs/$(1).log
	@test -f $$@
endef

$(eval $(call link_stage,2_1_floorplan,flow/acb_link/floorplan.tcl flow/common/lef.tcl,$(LINK_BUILD)/1_synth.v))
$(eval $(call link_stage,2_2_tap,flow/acb_link/tap.tcl,$(LINK_BUILD)/2_1_floorplan.odb))
$(eval $(call link_stage,2_3_pdn,flow/acb_link/pdn.tcl,$(LINK_BUILD)/2_2_tap.odb))
$(eval $(call link_stage,2_4_scan_swap,flow/acb_link/scan_swap.tcl flow/common/scan.tcl,$(LINK_BUILD)/2_3_pdn.odb))
$(eval $(call link_stage,3_1_global_place,flow/acb_link/global_place.tcl,$(LINK_BUILD)/2_4_scan_swap.odb))
$(eval $(call link_stage,3_2_scan_stitch,flow/acb_link/scan_stitch.tcl flow/common/scan.tcl,$(LINK_BUILD)/3_1_global_place.odb))
$(eval $(call link_stage,3_3_repair,flow/acb_link/repair.tcl,$(LINK_BUILD)/3_2_scan_stitch.odb))
$(eval $(call link_stage,3_4_detail_place,flow/acb_link/detail_place.tcl,$(LINK_BUILD)/3_3_repair.odb))
$(eval $(call link_stage,4_1_cts,flow/acb_link/cts.tcl,$(LINK_BUILD)/3_4_detail_place.odb))
$(eval $(call link_stage,5_1_global_route,flow/acb_link/global_route.tcl,$(LINK_BUILD)/4_1_cts.odb))
$(eval $(call link_stage,5_2_route,flow/acb_link/detail_route.tcl,$(LINK_BUILD)/5_1_global_route.odb))
$(eval $(call link_stage,5_4_ties,flow/acb_link/ties.tcl,$(LINK_BUILD)/5_3_hold.odb))
$(eval $(call link_stage,5_5_fill,flow/acb_link/fill.tcl,$(LINK_BUILD)/5_4_ties.odb))
$(eval $(call link_stage,5_6_clock_vt,flow/acb_link/clock_vt.tcl,$(LINK_BUILD)/5_5_fill.odb))
$(eval $(call link_stage,6_final,flow/acb_link/final.tcl,$(LINK_BUILD)/5_6_clock_vt.odb))

# Hold repair on the routed wires, whose parasitics come from an openroad run of their own
$(LINK_BUILD)/5_3_hold.inputs: $(LINK_BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ flow/acb_link/hold_eco.tcl flow/acb_link/extract.tcl $(LINK_COMMON) $(LINK_BUILD)/5_2_route.inputs

$(LINK_BUILD)/5_3_hold.odb: $(LINK_BUILD)/5_3_hold.inputs
	@echo "link: stage 5_3_hold"
	EXTRACT_DB=$(LINK_BUILD)/5_2_route.odb EXTRACT_SPEF=$(LINK_BUILD)/5_2_route.spef \
	    $(LINK_OPENROAD) flow/acb_link/extract.tcl 2>&1 | tee $(LINK_BUILD)/logs/5_3_hold_extract.log
	$(LINK_OPENROAD) flow/acb_link/hold_eco.tcl 2>&1 | tee $(LINK_BUILD)/logs/5_3_hold.log
	@test -f $@

link-floorplan: $(LINK_BUILD)/2_4_scan_swap.odb
link-place: $(LINK_BUILD)/3_4_detail_place.odb
link-cts: $(LINK_BUILD)/4_1_cts.odb
link-route: $(LINK_BUILD)/6_final.odb

# GDS and picture of the routed partition
$(LINK_BUILD)/6_final.gds.inputs: $(LINK_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ flow/acb_link/stream_gds.py $(LINK_BUILD)/6_final.inputs

$(LINK_BUILD)/6_final.gds: $(LINK_BUILD)/6_final.gds.inputs
	@echo "link: GDS"
	klayout -zz -rd def_file=$(LINK_BUILD)/6_final.def -rd gds_file=$@ -rd design=acb_link \
	    -r flow/acb_link/stream_gds.py 2>&1 | tee $(LINK_BUILD)/logs/6_final_gds.log
	@test -f $@

$(LINK_BUILD)/reports/6_final.png: $(LINK_BUILD)/6_final.gds flow/acb_link/picture.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -r flow/acb_link/picture.py 2>&1 | tee $(LINK_BUILD)/logs/6_final_png.log
	@test -f $@

link-gds: $(LINK_BUILD)/6_final.gds $(LINK_BUILD)/reports/6_final.png

# Views for the top, one openroad run a corner, from the final database
LINK_VIEWS := $(LINK_BUILD)/views/acb_link.lef $(LINK_BUILD)/views/acb_link.v $(LINK_BUILD)/views/acb_link.sdc \
    $(foreach corner,ss tt ff,$(LINK_BUILD)/views/acb_link_$(corner).lib $(LINK_BUILD)/views/acb_link_$(corner).spef)

$(LINK_BUILD)/views.inputs: $(LINK_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ flow/acb_link/views.tcl $(LINK_COMMON) $(LINK_BUILD)/6_final.inputs

$(LINK_VIEWS) &: $(LINK_BUILD)/views.inputs
	@echo "link: views"
	@mkdir -p $(LINK_BUILD)/logs $(LINK_BUILD)/views
	for corner in SS TT FF; do \
	    LINK_VIEW_CORNER=$$corner $(LINK_OPENROAD) flow/acb_link/views.tcl 2>&1 | tee $(LINK_BUILD)/logs/views_$$corner.log; \
	done
	cp $(LINK_BUILD)/6_final.v $(LINK_BUILD)/views/acb_link.v
	cp $(LINK_BUILD)/6_final.sdc $(LINK_BUILD)/views/acb_link.sdc
	@ls $(LINK_VIEWS) > /dev/null

link-views: $(LINK_VIEWS)

# Gray pointer delays of the routed partition
# The check must fail on a copy of the partition with one write pointer bit detoured round the core.
LINK_GRAY = env GRAY_SDC=constraints/acb_link_func.sdc GRAY_DB=$(1) GRAY_SPEF=$(2) $(LINK_OPENROAD) scripts/gray_pointers.tcl

link-gray: $(LINK_VIEWS)
	@echo "link: Gray pointer delays"
	$(call LINK_GRAY,$(LINK_BUILD)/6_final.odb,$(LINK_BUILD)/views/acb_link_ss.spef) 2>&1 | \
	    tee $(LINK_BUILD)/reports/gray_pointers.txt

link-gray-case: $(LINK_BUILD)/6_final.odb
	@mkdir -p $(LINK_BUILD)/cases
	@echo "link: Gray pointer check on a detoured pointer bit"
	CASE_DB=$< CASE_OUT=$(LINK_BUILD)/cases/gray_detour $(LINK_OPENROAD) tests/cases/gray_detour.tcl 2>&1 | \
	    tee $(LINK_BUILD)/cases/gray_detour_build.log
	flow/common/expect_fail.sh $(LINK_BUILD)/cases/gray_detour.log "write_gray_bit2 write_gray_spread" \
	    $(call LINK_GRAY,$(LINK_BUILD)/cases/gray_detour.odb,$(LINK_BUILD)/cases/gray_detour.spef)

# rx_clk insertion and skew of the routed partition
# The check must fail on a copy of the partition's netlist with every clock buffer in front of one framer flop
# swapped for the weakest hold buffer.
LINK_RX_CLOCK = env RX_NETLIST=$(1) RX_SPEF=$(LINK_BUILD)/6_final.spef taskset -c $(LINK_CORES) sta -no_init -no_splash \
    -threads $(LINK_THREADS) -exit scripts/rx_clock.tcl

link-rx-clock: $(LINK_BUILD)/6_final.odb
	@echo "link: rx_clk insertion and skew"
	$(call LINK_RX_CLOCK,$(LINK_BUILD)/6_final.v) 2>&1 | tee $(LINK_BUILD)/reports/rx_clock.txt

link-rx-clock-case: $(LINK_BUILD)/6_final.odb
	@mkdir -p $(LINK_BUILD)/cases
	@echo "link: rx_clk check with weak clock buffers in front of a framer flop"
	CASE_DB=$< CASE_OUT=$(LINK_BUILD)/cases/rx_clock_weak $(LINK_OPENROAD) tests/cases/rx_clock_weak.tcl 2>&1 | \
	    tee $(LINK_BUILD)/cases/rx_clock_weak_build.log
	flow/common/expect_fail.sh $(LINK_BUILD)/cases/rx_clock_weak.log "insertion skew" \
	    $(call LINK_RX_CLOCK,$(LINK_BUILD)/cases/rx_clock_weak.v)

# Full sign-off of the partition in both modes at every corner
link-signoff: $(LINK_BUILD)/6_final.gds $(LINK_VIEWS)
	signoff run signoff/acb_link.toml -j $(LINK_THREADS) --out $(LINK_BUILD)/signoff

# Checks of the placed partition
# $(1) database, $(2) log
define link_floorplan_check
CHECK_SETTINGS=$(LINK_SETTINGS) CHECK_DB=$(1) CHECK_FLOORPLAN_DB=$(LINK_BUILD)/2_1_floorplan.odb \
	    $(LINK_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(2)
endef

define link_stage_check
CHECK_DB=$(1) CHECK_SDC=$(LINK_SDC) $(LINK_OPENROAD) flow/common/check_stage.tcl 2>&1 | tee $(2)
endef

link-check: $(LINK_BUILD)/3_4_detail_place.odb
	@echo "link: floorplan and scan check of the placed partition"
	$(call link_floorplan_check,$<,$(LINK_BUILD)/logs/check_floorplan.log)

# Each check must fail on its bad input from tests/cases
link-cases: $(LINK_BUILD)/3_2_scan_stitch.odb
	@mkdir -p $(LINK_BUILD)/cases
	@echo "link: floorplan check on a bad floorplan"
	CASE_DB=$< CASE_OUT=$(LINK_BUILD)/cases/floorplan_bad.odb $(LINK_OPENROAD) tests/cases/floorplan_bad.tcl
	CHECK_SETTINGS=$(LINK_SETTINGS) CHECK_DB=$(LINK_BUILD)/cases/floorplan_bad.odb \
	    CHECK_FLOORPLAN_DB=$(LINK_BUILD)/2_1_floorplan.odb \
	    flow/common/expect_fail.sh $(LINK_BUILD)/cases/floorplan_bad.log \
	    "cells_in_core pin_margin pin_sides middle_rx_clk routing_layers chain_0_domain chain_2_domain" \
	    $(LINK_OPENROAD) scripts/check_floorplan.tcl
	@echo "link: stage check on a bad stage"
	CASE_DB=$< CASE_OUT=$(LINK_BUILD)/cases/stage_bad.odb $(LINK_OPENROAD) tests/cases/stage_bad.tcl
	CHECK_DB=$(LINK_BUILD)/cases/stage_bad.odb CHECK_SDC=tests/cases/stage_bad.sdc \
	    flow/common/expect_fail.sh $(LINK_BUILD)/cases/stage_bad.log \
	    "sdc_objects constrained exceptions macros supply_pins" \
	    $(LINK_OPENROAD) flow/common/check_stage.tcl

# CI: the flow through global placement and stitching, then the checks
link-ci: $(LINK_BUILD)/3_2_scan_stitch.odb
	@echo "link: stage check after global placement"
	$(call link_stage_check,$<,$(LINK_BUILD)/logs/check_stage.log)
	@echo "link: floorplan and scan check after global placement"
	$(call link_floorplan_check,$<,$(LINK_BUILD)/logs/check_floorplan_ci.log)
	$(MAKE) --no-print-directory link-cases
