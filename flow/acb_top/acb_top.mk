# Bonder top flow

TOP_BUILD := $(BUILD)/acb_top

# Threads and cores
# Every top run uses the same ten threads, so that placement and routing repeat from run to run; a stage's result
# depends on the count. They are held to cores 5 to 14, which leaves 0 to 4 to the partition's sign-off and the
# project's checks while the top is built. Runs top-3 to top-9 used six threads on cores 9 to 14.
TOP_THREADS ?= 10
TOP_CORES ?= 5-14
export TOP_BUILD

TOP_RTL_DIR ?= rtl/top
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
TOP_SDC := constraints/acb_top.sdc
TOP_COMMON := flow/acb_top/setup.tcl flow/acb_top/acb_top_flow.sdc $(TOP_SDC)
TOP_OPENROAD := taskset -c $(TOP_CORES) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# Partition views from the partition's own flow
TOP_LINK_LEF ?= $(BUILD)/acb_link/views/acb_link.lef
TOP_LINK_LIB_SLOW ?= $(BUILD)/acb_link/views/acb_link_ss.lib
TOP_LINK_LIB_FAST ?= $(BUILD)/acb_link/views/acb_link_ff.lib
TOP_LINK_VIEWS = $(TOP_LINK_LEF) $(TOP_LINK_LIB_SLOW) $(TOP_LINK_LIB_FAST)
export TOP_LINK_LEF TOP_LINK_LIB_SLOW TOP_LINK_LIB_FAST

ALL_TARGETS += top-place top-gds top-views

.PHONY: top-synth top-floorplan top-place top-cts top-clock-gate top-route top-gds top-views top-signoff top-trial-gr-clock \
    top-trial-routed-balance top-trial-clock-layers top-trial-leaf-rc top-trial-slew-vt top-trial-slew-keep-guides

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
	$$(TOP_OPENROAD) $(firstword $(2)) 2>&1 | tee $(TOP_BUILD)/logs/$(1).log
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
$(eval $(call top_stage,4_1_cts,flow/acb_top/cts.tcl flow/acb_top/clocks.tcl,$(TOP_BUILD)/3_4_detail_place.odb))
$(eval $(call top_stage,4_2_cts_repair,flow/acb_top/cts_repair.tcl flow/acb_top/scan_reorder.tcl flow/acb_top/clocks.tcl,$(TOP_BUILD)/4_1_cts.odb))
$(eval $(call top_stage,5_1_global_route,flow/acb_top/global_route.tcl flow/acb_top/clocks.tcl flow/acb_top/missing_routes.tcl,$(TOP_BUILD)/4_2_cts_repair.odb))
$(eval $(call top_stage,5_2_route,flow/acb_top/detail_route.tcl,$(TOP_BUILD)/5_1_global_route.odb))
$(eval $(call top_stage,5_4_fill,flow/acb_top/fill.tcl,$(TOP_BUILD)/5_3_margin.odb))
$(eval $(call top_stage,6_final,flow/acb_top/final.tcl flow/acb_top/clocks.tcl,$(TOP_BUILD)/5_4_fill.odb))

# Flat clock gate ahead of detailed routing
# The flat clock script runs on the tree stage's database, with the clock wires estimated as the tree stage does,
# and on the global routes' netlist and parasitics, each with the partition's final netlist and SPEF and with its
# limits tightened to the stage's aim (the specification, Clocking and floorplan). Detailed routing waits for the
# gate, which does not enter the route's stamp: a pass lets the route go on, and a routed top is not routed again for
# a new gate result.
TOP_GATE := $(TOP_BUILD)/clock_gate
TOP_GATE_LINK := $(BUILD)/acb_link/6_final
TOP_GATE_TREE_AIM := 518 70
TOP_GATE_ROUTE_AIM := 585 77
top_gate_limits = FLAT_INSERTION_LIMIT_PS=$(word 1,$(1)) FLAT_SKEW_LIMIT_PS=$(word 2,$(1))
TOP_GATE_LOGS = 4_2_cts_repair $(TOP_GATE_TREE_AIM) $(TOP_GATE)/4_2_cts_repair/flat_early/flat_SS.log \
    5_1_global_route $(TOP_GATE_ROUTE_AIM) $(TOP_GATE)/5_1_global_route/flat_clock_SS.log

# The aims join the stamp through a file that is rewritten only when they change
$(TOP_BUILD)/clock_gate.aims: FORCE
	@mkdir -p $(@D) && { echo "$(TOP_GATE_LOGS)" | cmp -s - $@ || echo "$(TOP_GATE_LOGS)" > $@; }

$(TOP_BUILD)/clock_gate.inputs: $(TOP_BUILD)/5_1_global_route.odb $(TOP_GATE_LINK).spef $(TOP_BUILD)/clock_gate.aims FORCE
	@$(STAMP) $@ flow/acb_top/clock_gate.sh scripts/flat_clock.tcl scripts/flat_clock_inputs.tcl signoff/pending \
	    $(TOP_BUILD)/clock_gate.aims $(TOP_BUILD)/5_1_global_route.inputs $(BUILD)/acb_link/6_final.inputs

$(TOP_BUILD)/clock_gate.pass: $(TOP_BUILD)/clock_gate.inputs
	@echo "top: flat clock gate ahead of detailed routing"
	@rm -rf $@ $(TOP_GATE) && mkdir -p $(TOP_GATE)/5_1_global_route $(TOP_BUILD)/logs
	-$(call top_gate_limits,$(TOP_GATE_TREE_AIM)) taskset -c $(TOP_CORES) $(MAKE) --no-print-directory \
	    check-flat-clock-early CHECKS_TOP_DB=$(TOP_BUILD)/4_2_cts_repair.odb CHECKS_BUILD=$(TOP_GATE)/4_2_cts_repair
	ln -s $(abspath $(TOP_BUILD))/5_1_global_route.v $(TOP_GATE)/5_1_global_route/acb_top.v
	ln -s $(abspath $(TOP_BUILD))/5_1_global_route_slow.spef $(TOP_GATE)/5_1_global_route/acb_top.spef
	-$(call top_gate_limits,$(TOP_GATE_ROUTE_AIM)) taskset -c $(TOP_CORES) $(MAKE) --no-print-directory \
	    check-flat-clock CHECKS_FLAT_TOP=$(TOP_GATE)/5_1_global_route/acb_top CHECKS_FLAT_LINK=$(TOP_GATE_LINK) \
	    CHECKS_BUILD=$(TOP_GATE)/5_1_global_route
	flow/acb_top/clock_gate.sh signoff/pending $(TOP_BUILD)/reports/5_1_global_route.txt $(TOP_GATE_LOGS) | \
	    tee $(TOP_BUILD)/logs/clock_gate.log
	@touch $@

$(TOP_BUILD)/5_2_route.odb: | $(TOP_BUILD)/clock_gate.pass

top-clock-gate: $(TOP_BUILD)/clock_gate.pass

# The gate must fail on bad inputs: without the pending skew row or with a lower figure on it, on a run at the
# specified limits without its SRAMs, and on a run cut short without its FF run
TOP_GATE_CASES := $(TOP_BUILD)/cases/clock_gate
.PHONY: top-clock-gate-case
top-clock-gate-case: $(TOP_BUILD)/clock_gate.pass
	@rm -rf $(TOP_GATE_CASES) && mkdir -p $(TOP_GATE_CASES)
	: > $(TOP_GATE_CASES)/pending
	$(CHECKS_EXPECT_FAIL) $(TOP_GATE_CASES)/no_pending.log "4_2_cts_repair_skew 5_1_global_route_skew" \
	    flow/acb_top/clock_gate.sh $(TOP_GATE_CASES)/pending $(TOP_BUILD)/reports/5_1_global_route.txt $(TOP_GATE_LOGS)
	sed 's/^\(flat_clock_skew  *run [^:]*: \)[0-9.]* ps/\1120.0 ps/' signoff/pending > $(TOP_GATE_CASES)/pending_low
	$(CHECKS_EXPECT_FAIL) $(TOP_GATE_CASES)/pending_low.log "5_1_global_route_skew" \
	    flow/acb_top/clock_gate.sh $(TOP_GATE_CASES)/pending_low $(TOP_BUILD)/reports/5_1_global_route.txt \
	    $(TOP_GATE_LOGS)
	sed -e '/limit tightened to/d' -e '/figure SS acb_top sram/d' \
	    -e 's/^flat_clock: ok   insertion: \(.*\), limit [0-9]* ps/flat_clock: MISS insertion: \1, limit 480 ps/' \
	    $(TOP_GATE)/4_2_cts_repair/flat_early/flat_SS.log > $(TOP_GATE_CASES)/specified_SS.log
	cp $(TOP_GATE)/4_2_cts_repair/flat_early/flat_FF.log $(TOP_GATE_CASES)/specified_FF.log
	$(CHECKS_EXPECT_FAIL) $(TOP_GATE_CASES)/specified.log \
	    "4_2_cts_repair_insertion_aim 4_2_cts_repair_skew_aim 4_2_cts_repair_levels 4_2_cts_repair_insertion" \
	    flow/acb_top/clock_gate.sh signoff/pending $(TOP_BUILD)/reports/5_1_global_route.txt \
	    4_2_cts_repair $(TOP_GATE_TREE_AIM) $(TOP_GATE_CASES)/specified_SS.log
	head -n 20 $(TOP_GATE)/5_1_global_route/flat_clock_SS.log > $(TOP_GATE_CASES)/short_SS.log
	$(CHECKS_EXPECT_FAIL) $(TOP_GATE_CASES)/short.log "5_1_global_route_SS_finished 5_1_global_route_FF_finished overflow" \
	    flow/acb_top/clock_gate.sh signoff/pending $(TOP_GATE_CASES)/pending \
	    5_1_global_route $(TOP_GATE_ROUTE_AIM) $(TOP_GATE_CASES)/short_SS.log

# Routed ECO in rounds, each on the extracted wires of the round before
# A round sizes the clock buffers, repairs slew, setup and hold and routes the top again; its result is extracted
# again and must pass the gate in flow/acb_top/eco_check.tcl, and hold at FF alone (flow/acb_top/eco_hold.tcl).
# Three rounds at most, then up to four finishing steps (larger clock buffers for a few slow register clock edges,
# larger drivers for a few slew misses, delay cells for a small hold miss, a threshold voltage swap for a small setup
# miss, a new route of open nets). The clean result then gets the clock trim
# (flow/acb_top/clock_trim.tcl: LVT clock cells, partition pins into their window), judged again, with one more
# round and the finishing steps where it misses. The stage fails if the last result is not clean.
$(TOP_BUILD)/5_3_eco.inputs: $(TOP_BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ flow/acb_top/eco_rounds.sh flow/acb_top/hold_eco.tcl flow/acb_top/eco_check.tcl flow/acb_top/vt_eco.tcl \
	    flow/acb_top/eco_open.tcl flow/acb_top/clock_trim.tcl flow/acb_top/eco_hold.tcl flow/acb_top/hold_fix.tcl \
	    flow/acb_top/slew_fix.tcl flow/acb_top/clock_slew_fix.tcl flow/acb_top/extract.tcl $(TOP_COMMON) \
	    $(TOP_BUILD)/5_2_route.inputs

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_eco.inputs
	@echo "top: stage 5_3_eco"
	@mkdir -p $(TOP_BUILD)/logs
	TOP_BUILD=$(TOP_BUILD) TOP_CORES=$(TOP_CORES) TOP_THREADS=$(TOP_THREADS) flow/acb_top/eco_rounds.sh 2>&1 | \
	    tee $(TOP_BUILD)/logs/5_3_eco.log
	@test -f $@

# Setup margin on the routed ECO's result
# Threshold voltage swaps keep every wire, so the ECO's extraction stays valid; hold is judged again at FF alone.
$(TOP_BUILD)/5_3_margin.inputs: $(TOP_BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ flow/acb_top/margin.tcl flow/acb_top/eco_hold.tcl flow/acb_top/clocks.tcl $(TOP_COMMON) \
	    $(TOP_LINK_VIEWS) $(TOP_BUILD)/5_3_eco.inputs

$(TOP_BUILD)/5_3_margin.odb: $(TOP_BUILD)/5_3_margin.inputs
	@echo "top: stage 5_3_margin"
	$(TOP_OPENROAD) flow/acb_top/margin.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_3_margin.log
	ECO_CHECK_DB=$@ ECO_CHECK_SPEF=$(TOP_BUILD)/5_3_eco.spef $(TOP_OPENROAD) flow/acb_top/eco_hold.tcl 2>&1 | \
	    tee $(TOP_BUILD)/logs/5_3_margin_hold.log
	grep -q '^eco_check: pass hold_alone' $(TOP_BUILD)/logs/5_3_margin_hold.log

top-floorplan: $(TOP_BUILD)/2_5_scan_swap.odb

# The ECO's gate must fail on a bad input: the routed top with one buffer moved off its wires
# Its two nets are then open, and the gate must name them and fail its parasitics item.
.PHONY: top-eco-check-case
top-eco-check-case: $(TOP_BUILD)/5_3_eco.odb
	@mkdir -p $(TOP_BUILD)/cases
	CASE_DB=$< CASE_OUT=$(TOP_BUILD)/cases/eco_open_bad.odb $(TOP_OPENROAD) tests/cases/eco_open_bad.tcl 2>&1 | \
	    tee $(TOP_BUILD)/cases/eco_open_bad_case.log | grep '^eco_open_bad:'
	EXTRACT_DB=$(TOP_BUILD)/cases/eco_open_bad.odb EXTRACT_SPEF=$(TOP_BUILD)/cases/eco_open_bad.spef \
	    $(TOP_OPENROAD) flow/acb_top/extract.tcl > $(TOP_BUILD)/cases/eco_open_bad_extract.log 2>&1
	: > $(TOP_BUILD)/cases/eco_open_bad_drc.rpt
	! ECO_CHECK_DB=$(TOP_BUILD)/cases/eco_open_bad.odb ECO_CHECK_SPEF=$(TOP_BUILD)/cases/eco_open_bad.spef \
	    ECO_CHECK_DRC=$(TOP_BUILD)/cases/eco_open_bad_drc.rpt $(TOP_OPENROAD) flow/acb_top/eco_check.tcl \
	    > $(TOP_BUILD)/cases/eco_open_bad.log 2>&1
	grep '^eco_check:' $(TOP_BUILD)/cases/eco_open_bad.log
	grep -q '^eco_check: MISS parasitics' $(TOP_BUILD)/cases/eco_open_bad.log
	for net in $$(sed -n 's/^eco_open_bad: moved .*, net //p' $(TOP_BUILD)/cases/eco_open_bad_case.log); do \
	    grep -qxF "eco_check: open $$net" $(TOP_BUILD)/cases/eco_open_bad.log || \
	        { echo "top: the gate does not name the open net $$net"; exit 1; }; \
	done
	@echo "top: the ECO gate failed on the moved buffer and named its nets"

# The global route stage's check must find a net of every buffer moved under its stored guides, and its mend must
# route every listed net again
.PHONY: top-missing-routes-case
top-missing-routes-case: $(TOP_BUILD)/5_1_global_route.odb
	@mkdir -p $(TOP_BUILD)/cases
	CASE_DB=$< CASE_OUT=$(TOP_BUILD)/cases/stale_guides.odb $(TOP_OPENROAD) tests/cases/stale_guides.tcl 2>&1 | \
	    tee $(TOP_BUILD)/cases/stale_guides_case.log | grep '^stale_guides:'
	CASE_DB=$(TOP_BUILD)/cases/stale_guides.odb $(TOP_OPENROAD) tests/cases/missing_routes_check.tcl \
	    > $(TOP_BUILD)/cases/missing_routes.log 2>&1
	grep '^missing_routes: [ab]' $(TOP_BUILD)/cases/missing_routes.log
	grep -q '^missing_routes: before [1-9]' $(TOP_BUILD)/cases/missing_routes.log || \
	    { echo "top: the check found no net off its route"; exit 1; }
	awk 'FNR == NR { if (index($$0, "missing_routes: missed ") == 1) missed[substr($$0, 24)] = 1; next } \
	    index($$0, "stale_guides: moved ") == 1 { rest = substr($$0, 21); at = index(rest, ", net "); \
	        buffer = substr(rest, 1, at - 1); buffers[buffer] = 1; if (substr(rest, at + 6) in missed) named[buffer] = 1 } \
	    END { for (buffer in buffers) if (!(buffer in named)) { print "top: the check names no net of the moved buffer " buffer; \
	        failed = 1 } exit failed }' $(TOP_BUILD)/cases/missing_routes.log $(TOP_BUILD)/cases/stale_guides_case.log
	grep -q '^missing_routes: after 0 nets' $(TOP_BUILD)/cases/missing_routes.log || \
	    { echo "top: nets still miss a pin after the mend"; exit 1; }
	@echo "top: the missing route check found the moved buffers' nets and the mend routed them"


# Report of the placed top: slack per clock at the slow corner, the SRAM read paths, cells, area and chains
$(TOP_BUILD)/reports/3_4_detail_place.txt: $(TOP_BUILD)/3_4_detail_place.odb flow/acb_top/report.tcl
	@echo "top: report of the placed top"
	$(TOP_OPENROAD) flow/acb_top/report.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_4_report.log
	@test -f $@

top-place: $(TOP_BUILD)/reports/3_4_detail_place.txt
top-cts: $(TOP_BUILD)/4_2_cts_repair.odb
top-route: $(TOP_BUILD)/6_final.odb

# GDS of the routed top
# The partitions' layout comes from their own stream, and the SRAM, which the kit ships without one, stays empty.
TOP_LINK_GDS ?= $(BUILD)/acb_link/6_final.gds

$(TOP_BUILD)/6_final.gds.inputs: $(TOP_BUILD)/6_final.odb $(TOP_LINK_GDS) FORCE
	@$(STAMP) $@ flow/acb_top/stream_gds.py $(TOP_LINK_GDS) $(TOP_BUILD)/6_final.inputs

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.gds.inputs
	@echo "top: GDS"
	klayout -zz -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ -rd link_lef=$(TOP_LINK_LEF) \
	    -rd link_gds=$(TOP_LINK_GDS) -r flow/acb_top/stream_gds.py 2>&1 | tee $(TOP_BUILD)/logs/6_final_gds.log
	@test -f $@

top-gds: $(TOP_BUILD)/6_final.gds

# Views for the chip, one openroad run a corner, from the final database
TOP_LINK_LIB_TYPICAL ?= $(BUILD)/acb_link/views/acb_link_tt.lib
export TOP_LINK_LIB_TYPICAL
TOP_VIEWS := $(TOP_BUILD)/views/acb_top.lef $(TOP_BUILD)/views/acb_top.v $(TOP_BUILD)/views/acb_top.sdc \
    $(foreach corner,ss tt ff,$(TOP_BUILD)/views/acb_top_$(corner).lib $(TOP_BUILD)/views/acb_top_$(corner).spef)

$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/6_final.odb $(TOP_LINK_LIB_TYPICAL) FORCE
	@$(STAMP) $@ flow/acb_top/views.tcl constraints/acb_top_func.sdc $(TOP_SDC) $(TOP_LINK_LIB_TYPICAL) \
	    $(TOP_BUILD)/6_final.inputs

$(TOP_VIEWS) &: $(TOP_BUILD)/views.inputs
	@echo "top: views"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/views
	for corner in SS TT FF; do \
	    TOP_VIEW_CORNER=$$corner $(TOP_OPENROAD) flow/acb_top/views.tcl 2>&1 | tee $(TOP_BUILD)/logs/views_$$corner.log; \
	done
	cp $(TOP_BUILD)/6_final.v $(TOP_BUILD)/views/acb_top.v
	cp $(TOP_BUILD)/6_final.sdc $(TOP_BUILD)/views/acb_top.sdc
	@ls $(TOP_VIEWS) > /dev/null

top-views: $(TOP_VIEWS)

# Full sign-off of the top in both modes at every corner
top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/acb_top.toml -j $(TOP_THREADS) --out $(TOP_BUILD)/signoff

# IR feed points for signoff/acb_top.toml, from the grid's M7 straps
top-power-sources: $(TOP_BUILD)/2_4_pdn.odb
	$(TOP_OPENROAD) flow/acb_top/power_sources.tcl 2>&1 | tee $(TOP_BUILD)/reports/power_sources.txt

# Trial: clock arrivals on the tree stage's estimate against the global routes, for runs/
# It reads the tree-repaired database and writes only its log.
top-trial-gr-clock: $(TOP_BUILD)/4_2_cts_repair.odb
	@mkdir -p $(BUILD)/trials
	$(TOP_OPENROAD) flow/acb_top/trials/gr_clock_shift.tcl 2>&1 | tee $(BUILD)/trials/gr_clock_shift.log

# Trials on a routed ECO result's slew misses, for runs/ (run top-14: round 3's result and its two sized drivers)
# The first times the drivers in SLVT and writes nothing; the second writes only into build/trials/slew_keep_guides.
TRIAL_ECO_RESULT ?= $(TOP_BUILD)/eco3
TRIAL_SLEW_DRIVERS ?= place6383 place10130
top-trial-slew-vt:
	@mkdir -p $(BUILD)/trials
	TRIAL_DB=$(TRIAL_ECO_RESULT)/5_3_hold.odb TRIAL_SPEF=$(TRIAL_ECO_RESULT)/5_3_hold.spef \
	    TRIAL_DRIVERS="$(TRIAL_SLEW_DRIVERS)" $(TOP_OPENROAD) flow/acb_top/trials/slew_vt.tcl 2>&1 | \
	    tee $(BUILD)/trials/slew_vt.log | grep -E '^trial:|^_|^Pin|^\[ERROR'

top-trial-slew-keep-guides:
	@mkdir -p $(BUILD)/trials
	TOP_THREADS=$(TOP_THREADS) TOP_CORES=$(TOP_CORES) flow/acb_top/trials/slew_keep_guides.sh $(TRIAL_ECO_RESULT) \
	    $(BUILD)/trials/slew_keep_guides 2>&1 | tee $(BUILD)/trials/slew_keep_guides.log

# Trial: the tree built on the leaf nets' routed wire figure, timed on the tree stage's estimate and on global routes
# It copies the placed top and writes only into build/trials/leaf_rc.
top-trial-leaf-rc: $(TOP_BUILD)/3_4_detail_place.odb
	@mkdir -p $(BUILD)/trials
	TOP_THREADS=$(TOP_THREADS) TOP_CORES=$(TOP_CORES) flow/acb_top/trials/leaf_rc.sh $(TOP_BUILD) \
	    $(BUILD)/trials/leaf_rc/acb_top 2>&1 | tee $(BUILD)/trials/leaf_rc.log

# Trial: routed clock wire length by layer, leaf nets apart, from the final DEF
top-trial-clock-layers: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(BUILD)/trials
	python3 flow/acb_top/trials/clock_layers.py $(TOP_BUILD)/6_final.def | tee $(BUILD)/trials/clock_layers.log

# Trial: the clk_core tree balanced again on the routed ECO's extracted wires, routed and extracted, then timed flat
# It reads 5_3_eco.odb and its SPEF and writes only into build/trials/routed_balance; the flat clock script then runs
# on its netlist and SPEF with the partition's final ones, for runs/. The target fails when either flat run stops
# short of its verdict, not on the verdict's misses, which are the trial's figures.
TRIAL_BALANCE := $(BUILD)/trials/routed_balance
top-trial-routed-balance: $(TOP_BUILD)/5_3_eco.odb
	@mkdir -p $(TRIAL_BALANCE)
	TRIAL_OUT=$(TRIAL_BALANCE) $(TOP_OPENROAD) flow/acb_top/trials/routed_balance.tcl 2>&1 | \
	    tee $(TRIAL_BALANCE)/trial.log | grep -E '^trial:|^\[ERROR'
	$(call checks_flat_clock_both,$(TRIAL_BALANCE)/trial,$(BUILD)/acb_link/6_final,$(TRIAL_BALANCE)/flat,\
	    $(TRIAL_BALANCE)/flat_clock.log) || { grep -q '^flat_clock: [0-9]* checks' $(TRIAL_BALANCE)/flat_SS.log && \
	    grep -q '^flat_clock: [0-9]* checks' $(TRIAL_BALANCE)/flat_FF.log; }
