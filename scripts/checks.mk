# Project checks

CHECKS_BUILD := $(BUILD)/checks
CHECKS_LINK := $(BUILD)/acb_link
CHECKS_TOP := $(BUILD)/acb_top
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECKS_STA := sta -no_init -no_splash -threads 4 -exit
CHECKS_EXPECT_FAIL := flow/common/expect_fail.sh

# Databases to check, the furthest stage of each level unless given
CHECKS_STITCHED = 3_2_scan_stitch 3_3_repair 3_4_detail_place 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_route 5_3_hold 5_3_eco 5_4_ties 5_4_fill 5_5_fill 5_6_clock_vt 6_final
CHECKS_LINK_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECKS_STITCHED),$(CHECKS_LINK)/$(stage).odb)))
CHECKS_TOP_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECKS_STITCHED),$(CHECKS_TOP)/$(stage).odb)))
CHECKS_LINK_TREE_DB ?= $(lastword $(wildcard $(foreach stage,4_1_cts 5_1_global_route 5_2_route 5_3_hold 5_4_ties 5_4_fill 5_5_fill 5_6_clock_vt 6_final,\
    $(CHECKS_LINK)/$(stage).odb)))

CI_TARGETS += checks-ci

.PHONY: checks check-reset check-scan-link check-scan-top check-floorplan-top check-cells check-flat-clock \
    check-flat-clock-early check-cases check-floorplan-top-case check-flat-hold-case checks-ci

checks: check-reset check-scan-link check-scan-top check-floorplan-top check-cells check-flat-clock

# Reset X check of the RTL
check-reset:
	@mkdir -p $(CHECKS_BUILD)
	scripts/reset_xcheck --build $(CHECKS_BUILD)/reset_xcheck 2>&1 | tee $(CHECKS_BUILD)/reset_xcheck.log

# Scan shift through every chain
# The partition's four chains alone, then all 37 from the top's pins with the partition's netlist in each
# acb_link instance. The top run takes about 25 minutes in Icarus.
check-scan-link:
	@mkdir -p $(CHECKS_BUILD)
	scripts/scan_shift --level acb_link --db "$(CHECKS_LINK_DB)" --build $(CHECKS_BUILD)/scan_shift/acb_link 2>&1 | \
	    tee $(CHECKS_BUILD)/scan_shift_acb_link.log

check-scan-top:
	@mkdir -p $(CHECKS_BUILD)
	scripts/scan_shift --level acb_top --db "$(CHECKS_TOP_DB)" --link-db "$(CHECKS_LINK_DB)" \
	    --build $(CHECKS_BUILD)/scan_shift/acb_top 2>&1 | tee $(CHECKS_BUILD)/scan_shift_acb_top.log

# Channels between the top's partitions, SRAMs and die edges
# The partition's own floorplan check runs in its flow (link-check).
check-floorplan-top:
	@mkdir -p $(CHECKS_BUILD)
	@test -n "$(CHECKS_TOP_DB)" || { echo "checks: no placed top"; exit 1; }
	CHECK_DB=$(CHECKS_TOP_DB) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS_BUILD)/floorplan_top.log

# Bench latency run for the cell report
CHECKS_BENCH_SOURCES = $(sort $(wildcard rtl/*/*.sv)) $(wildcard model/*.sv tb/*.sv) tests/run_bench.sh

$(CHECKS_BUILD)/bench/latency.inputs: FORCE
	@$(STAMP) $@ $(CHECKS_BENCH_SOURCES)

$(CHECKS_BUILD)/bench/latency.log: $(CHECKS_BUILD)/bench/latency.inputs
	@echo "checks: bench latency run"
	ACB_BENCH_BUILD=$(CHECKS_BUILD)/bench ACB_BENCH_THREADS=4 tests/run_bench.sh latency
	@test -f $@

# Cells, threshold voltages, utilization and the read latency
check-cells: $(CHECKS_BUILD)/bench/latency.log
	scripts/cell_report --link-db "$(CHECKS_LINK_DB)" --top-db "$(CHECKS_TOP_DB)" --bench-log $< 2>&1 | \
	    tee $(CHECKS_BUILD)/cell_report.log

# Flat clk_core tree and timing of both routed levels
# Each level gives PREFIX.v and PREFIX.spef, by default its final netlist and extraction.
CHECKS_FLAT_TOP ?= $(CHECKS_TOP)/6_final
CHECKS_FLAT_LINK ?= $(CHECKS_LINK)/6_final

# $(1) top prefix, $(2) partition prefix, $(3) folder for the joined SPEF
checks_flat_inputs_env = FLAT_TOP_NETLIST=$(1).v FLAT_TOP_SPEF=$(1).spef FLAT_LINK_NETLIST=$(2).v \
    FLAT_LINK_SPEF=$(2).spef FLAT_WORK=$(3)
checks_flat_clock = $(call checks_flat_inputs_env,$(1),$(2),$(3)) $(CHECKS_STA) scripts/flat_clock.tcl

# Both corners side by side, each in an sta run of its own with its own joined SPEF, into one log
# $(1) top prefix, $(2) partition prefix, $(3) work folder, $(4) log
define checks_flat_clock_both
pids=; for corner in SS FF; do \
    FLAT_CORNER=$$corner $(call checks_flat_clock,$(1),$(2),$(3)/$$corner) > $(3)_$$corner.log 2>&1 & \
    pids="$$pids $$!"; \
done; \
failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
cat $(3)_SS.log $(3)_FF.log > $(4); grep '^flat_clock: \(ok\|MISS\|figure\|[0-9]* checks\)' $(4); \
grep -q '^flat_clock: [0-9]* checks, 0 misses, PASS' $(3)_SS.log && \
grep -q '^flat_clock: [0-9]* checks, 0 misses, PASS' $(3)_FF.log && [ $$failed = 0 ]
endef

check-flat-clock:
	@mkdir -p $(CHECKS_BUILD)
	$(call checks_flat_clock_both,$(CHECKS_FLAT_TOP),$(CHECKS_FLAT_LINK),$(CHECKS_BUILD)/flat_clock,\
	    $(CHECKS_BUILD)/flat_clock.log)

# Early flat run on whatever exists
# The top's furthest database, with wires estimated from placement in place of extracted SPEF, and the partition's
# final netlist and SPEF, or else its furthest database with a tree, estimated the same way.
CHECKS_EARLY := $(CHECKS_BUILD)/flat_early
CHECKS_EARLY_LINK = $(if $(wildcard $(CHECKS_FLAT_LINK).spef),$(CHECKS_FLAT_LINK),$(CHECKS_EARLY)/acb_link)

# $(1) database, $(2) output prefix, $(3) clock wire resistance and capacitance a micron, if not M5's
define checks_flat_inputs
INPUTS_DB=$(1) INPUTS_OUT=$(2) INPUTS_CLOCK_RC="$(3)" $(CHECKS_OPENROAD) scripts/flat_clock_inputs.tcl 2>&1 | \
    grep '^flat_clock_inputs:'
endef

check-flat-clock-early:
	@test -n "$(CHECKS_TOP_DB)" -a -n "$(CHECKS_LINK_TREE_DB)" || \
	    { echo "checks: no placed top or no partition with its clock tree"; exit 1; }
	$(call checks_flat_inputs,$(CHECKS_TOP_DB),$(CHECKS_EARLY)/acb_top,0.0075 0.185)
	$(if $(wildcard $(CHECKS_FLAT_LINK).spef),,$(call checks_flat_inputs,$(CHECKS_LINK_TREE_DB),$(CHECKS_EARLY)/acb_link))
	$(call checks_flat_clock_both,$(CHECKS_EARLY)/acb_top,$(CHECKS_EARLY_LINK),$(CHECKS_EARLY)/flat,\
	    $(CHECKS_BUILD)/flat_clock_early.log)

# Each check must fail on its bad input from tests/cases
CHECKS_CASES := $(CHECKS_BUILD)/cases

check-cases: check-cases-quick check-floorplan-top-case check-flat-hold-case top-clock-gate-case top-missing-routes-case
	@echo "checks: flat clock check on a detoured clk_core branch"
	@test -n "$(CHECKS_TOP_DB)" -a -n "$(CHECKS_LINK_TREE_DB)" || \
	    { echo "checks: no placed top or no partition with its clock tree"; exit 1; }
	CASE_DB=$(CHECKS_LINK_TREE_DB) CASE_OUT=$(CHECKS_CASES)/flat_detour.odb $(CHECKS_OPENROAD) \
	    tests/cases/flat_detour.tcl 2>&1 | grep '^case:'
	$(call checks_flat_inputs,$(CHECKS_CASES)/flat_detour.odb,$(CHECKS_CASES)/flat_detour)
	$(call checks_flat_inputs,$(CHECKS_TOP_DB),$(CHECKS_CASES)/flat_detour_top,0.0075 0.185)
	$(call checks_flat_inputs_env,$(CHECKS_CASES)/flat_detour_top,$(CHECKS_CASES)/flat_detour,$(CHECKS_CASES)) \
	    $(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/flat_detour.log "insertion skew" $(CHECKS_STA) scripts/flat_clock.tcl
	@grep -q 'MISS insertion: .*u_core_half.link_valid' $(CHECKS_CASES)/flat_detour.log || \
	    { echo "checks: the latest clk_core sink is not the detoured register"; exit 1; }

# The FF run on the final top with its hold delay cells swapped for plain buffers of the same pins
check-flat-hold-case:
	@mkdir -p $(CHECKS_CASES)/flat_hold
	@echo "checks: flat clock check at FF on a top whose HB3xp67 hold cells are BUFx2"
	sed 's/^ HB3xp67_ASAP7_75t_R /  BUFx2_ASAP7_75t_R /' $(CHECKS_FLAT_TOP).v > $(CHECKS_CASES)/flat_hold/acb_top.v
	@test "$$(grep -c '^  BUFx2_ASAP7_75t_R ' $(CHECKS_CASES)/flat_hold/acb_top.v)" -gt 0 || \
	    { echo "checks: the top's netlist has no HB3xp67_ASAP7_75t_R cell to swap"; exit 1; }
	FLAT_CORNER=FF FLAT_TOP_NETLIST=$(CHECKS_CASES)/flat_hold/acb_top.v FLAT_TOP_SPEF=$(CHECKS_FLAT_TOP).spef \
	    FLAT_LINK_NETLIST=$(CHECKS_FLAT_LINK).v FLAT_LINK_SPEF=$(CHECKS_FLAT_LINK).spef FLAT_WORK=$(CHECKS_CASES)/flat_hold \
	    $(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/flat_hold.log "hold_clk_core" $(CHECKS_STA) scripts/flat_clock.tcl

check-floorplan-top-case:
	@mkdir -p $(CHECKS_CASES)
	@echo "checks: floorplan check on a top with one partition moved"
	@test -n "$(CHECKS_TOP_DB)" || { echo "checks: no placed top"; exit 1; }
	CASE_DB=$(CHECKS_TOP_DB) CASE_OUT=$(CHECKS_CASES)/floorplan_channel.odb $(CHECKS_OPENROAD) \
	    tests/cases/floorplan_channel.tcl 2>&1 | grep '^case:'
	CHECK_DB=$(CHECKS_CASES)/floorplan_channel.odb $(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/floorplan_channel.log \
	    "channel_u_link3_east channel_u_link4_west" $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

# The bad inputs that take a few minutes at most
.PHONY: check-cases-quick
check-cases-quick:
	@mkdir -p $(CHECKS_CASES)
	@echo "checks: reset X check on an elastic buffer without a read pointer reset"
	$(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/reset_xcheck.log \
	    "u_link0.link_valid u_link0.link_count u_link0.link_hyperframe u_link7.link_valid" \
	    scripts/reset_xcheck --build $(CHECKS_CASES)/reset_xcheck \
	    --replace rtl/link/acb_link_elastic_buffer.sv tests/cases/reset_xcheck_read_pointer.sv
	@echo "checks: scan shift through a partition with one chain link open"
	@test -n "$(CHECKS_LINK_DB)" || { echo "checks: no stitched partition database"; exit 1; }
	CASE_DB=$(CHECKS_LINK_DB) CASE_OUT=$(CHECKS_CASES)/scan_cut.odb $(CHECKS_OPENROAD) tests/cases/scan_cut.tcl \
	    2>&1 | grep '^case:'
	$(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/scan_cut.log "chain_2 chain_2_trace flops_chained" \
	    scripts/scan_shift --level acb_link --db $(CHECKS_CASES)/scan_cut.odb --build $(CHECKS_CASES)/scan_cut
	@echo "checks: cell report on an SLVT partition and a slow bench log"
	CASE_DB=$(CHECKS_LINK_DB) CASE_OUT=$(CHECKS_CASES)/cell_slvt.odb $(CHECKS_OPENROAD) tests/cases/cell_slvt.tcl \
	    2>&1 | grep '^case:'
	$(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/cell_report.log \
	    "acb_link.slvt_share acb_link.flops_lvt acb_link.clock_tree_lvt latency" \
	    scripts/cell_report --link-db $(CHECKS_CASES)/cell_slvt.odb --top-db "$(CHECKS_TOP_DB)" \
	    --bench-log tests/cases/cell_latency.log
	@echo "checks: flat clock check without the top's parasitics"
	FLAT_TOP_SPEF=$(CHECKS_CASES)/none.spef $(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/flat_missing.log "input_top_spef" \
	    $(CHECKS_STA) scripts/flat_clock.tcl
	@echo "checks: flat clock check with a loosened limit"
	FLAT_SKEW_LIMIT_PS=150 $(CHECKS_EXPECT_FAIL) $(CHECKS_CASES)/flat_limit.log "limit_skew" \
	    $(CHECKS_STA) scripts/flat_clock.tcl

# CI: the RTL check, the partition's chains after stitching and the quick bad inputs
checks-ci: $(CHECKS_LINK)/3_2_scan_stitch.odb
	$(MAKE) --no-print-directory check-reset
	$(MAKE) --no-print-directory check-scan-link CHECKS_LINK_DB=$(CHECKS_LINK)/3_2_scan_stitch.odb
	$(MAKE) --no-print-directory check-cases-quick CHECKS_LINK_DB=$(CHECKS_LINK)/3_2_scan_stitch.odb
