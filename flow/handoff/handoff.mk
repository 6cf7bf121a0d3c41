# Hand-off to the chip team

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORES ?= 4-7
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CORES) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := taskset -c $(HANDOFF_CORES) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_CHECK_CORNERS := ss ff
HANDOFF_LEVELS := acb_link acb_top
HANDOFF_FILES :=

# Reports from the flow
# A sign-off run kept in a folder of its own, such as a recorded run, is named by HANDOFF_TOP_SIGNOFF.
HANDOFF_LINK_SIGNOFF ?= $(LINK_BUILD)/signoff
HANDOFF_TOP_SIGNOFF ?= $(TOP_BUILD)/signoff
HANDOFF_GRAY ?= $(LINK_BUILD)/reports/gray_pointers.txt
HANDOFF_FLAT_CLOCK ?= $(BUILD)/checks/flat_clock.log
HANDOFF_REPORTS := $(addprefix $(HANDOFF)/reports/,acb_link_signoff.json acb_top_signoff.json gray_pointers.txt \
    flat_clock.log)

# Runs that made the databases, for the manifest
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(and $(HANDOFF_LINK_RUN),$(HANDOFF_TOP_RUN)),)
$(error handoff: name the runs of both databases, e.g. make handoff HANDOFF_LINK_RUN=link-4 HANDOFF_TOP_RUN=top-7)
endif
endif

.PHONY: handoff handoff-check handoff-check-bad

handoff_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Sequential cells without the condition on the ICG clock arc, which flow/handoff/liberty.tcl explains
HANDOFF_SEQ_DIR := $(HANDOFF_WORK)/liberty
handoff_seq = $(foreach vt,LVT RVT SLVT,\
    $(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(call handoff_corner,$(1))_nldm_220123.lib)

$(HANDOFF_SEQ_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/handoff/icg_liberty.sh
	flow/handoff/icg_liberty.sh $< $@

# Files of one level
# $(1) level, $(2) its build folder
define handoff_level
HANDOFF_$(1)_VIEWS := $(addprefix $(HANDOFF)/$(1)/,$(1).lef $(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef))
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).gds $$(HANDOFF_$(1)_VIEWS) $(HANDOFF)/$(1)/$(1)_pg.v \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1)_VIEWS): $(HANDOFF)/$(1)/%: $(2)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(1)_pg.inputs: $(2)/6_final.odb FORCE
	@$$(STAMP) $$@ flow/handoff/netlist.tcl $(2)/6_final.inputs

$(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF_WORK)/$(1)_pg.inputs
	@echo "handoff: $(1) netlist with supply pins"
	@mkdir -p $$(@D)
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_NETLIST=$$@ $$(HANDOFF_OPENROAD) flow/handoff/netlist.tcl 2>&1 | \
	    tee $(HANDOFF_WORK)/$(1)_pg.log
	@test -f $$@

$(HANDOFF_WORK)/$(1)_sdc.inputs: $(2)/6_final.odb $(2)/views.inputs FORCE
	@$$(STAMP) $$@ flow/handoff/sdc.tcl flow/handoff/liberty.tcl $(sort $(wildcard constraints/$(1)*.sdc)) \
	    /opt/signoff/sdc.tcl $(2)/views.inputs
endef

$(eval $(call handoff_level,acb_link,$(LINK_BUILD)))
$(eval $(call handoff_level,acb_top,$(TOP_BUILD)))

# Constraints of one mode at one corner, from the routed database with that corner's extraction
# The top reads the partition's model of the same corner. $(1) level, $(2) build folder, $(3) mode, $(4) corner
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(3)_$(4).sdc: $(HANDOFF_WORK)/$(1)_sdc.inputs $(HANDOFF)/$(1)/$(1)_$(4).spef \
    $(call handoff_seq,$(4)) $(if $(filter acb_top,$(1)),$(HANDOFF)/acb_link/acb_link_$(4).lib)
	@echo "handoff: $(1) constraints, $(3) mode at $(call handoff_corner,$(4))"
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(call handoff_corner,$(4)) HANDOFF_DB=$(2)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(4).spef HANDOFF_LINK_LIB=$(HANDOFF)/acb_link/acb_link_$(4).lib \
	    HANDOFF_SEQ_DIR=$(HANDOFF_SEQ_DIR) HANDOFF_SDC=$$@ $$(HANDOFF_OPENROAD) flow/handoff/sdc.tcl 2>&1 | \
	    tee $(HANDOFF_WORK)/$(1)_$(3)_$(4)_sdc.log
	@test -f $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,acb_link,$(LINK_BUILD),$(mode),$(corner)))\
    $(eval $(call handoff_sdc,acb_top,$(TOP_BUILD),$(mode),$(corner)))))

# Sign-off summaries, Gray pointer and flat clock reports, copied from where the flow puts them
$(HANDOFF_REPORTS) &: $(LINK_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb FORCE
	@echo "handoff: reports"
	flow/handoff/reports.sh $(HANDOFF)/reports $(LINK_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb \
	    $(HANDOFF_LINK_SIGNOFF) $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_GRAY) $(HANDOFF_FLAT_CLOCK)

# Plain sta on the hand-off files against sign-off's worst slack
# $(1) level, $(2) mode, $(3) corner, $(4) constraints
define handoff_check_env
CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(call handoff_corner,$(3)) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef CHECK_SDC=$(4) CHECK_SIGNOFF=$(HANDOFF)/reports/$(1)_signoff.json \
	    CHECK_LINK_LIB=$(HANDOFF)/acb_link/acb_link_$(3).lib HANDOFF_SEQ_DIR=$(HANDOFF_SEQ_DIR)
endef

define handoff_check
HANDOFF_CHECKS += $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).txt

$(HANDOFF_WORK)/check/$(1)_$(2)_$(3).txt: flow/handoff/check.tcl flow/handoff/liberty.tcl $(HANDOFF)/$(1)/$(1).v \
    $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF)/reports/$(1)_signoff.json \
    $(call handoff_seq,$(3)) $(if $(filter acb_top,$(1)),$(HANDOFF)/acb_link/acb_link_$(3).lib)
	@echo "handoff: check of $(1), $(2) mode at $(call handoff_corner,$(3)), in sta"
	@mkdir -p $$(@D)
	$(call handoff_check_env,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc) $$(HANDOFF_STA) flow/handoff/check.tcl \
	    2>&1 | tee $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).log | grep '^handoff_check:'
	grep '^handoff_check:' $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).log > $$@
endef

HANDOFF_CHECKS :=
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
    $(eval $(call handoff_check,$(level),$(mode),$(corner))))))

$(HANDOFF)/reports/handoff_check.txt: $(HANDOFF_CHECKS)
	cat $^ > $@

handoff-check: $(HANDOFF)/reports/handoff_check.txt

# Every file, the reports and a manifest, written last
handoff: $(HANDOFF_FILES) $(HANDOFF_REPORTS) $(HANDOFF)/reports/handoff_check.txt
	flow/handoff/manifest.sh $(HANDOFF) "$(HANDOFF_LINK_RUN)" "$(HANDOFF_TOP_RUN)" $(LINK_BUILD)/6_final.odb \
	    $(TOP_BUILD)/6_final.odb

# The check must fail on the partition's constraints without rx_clk and on them without their derates
HANDOFF_CASES := $(HANDOFF_WORK)/cases
HANDOFF_CASE_SDC := $(HANDOFF)/acb_link/acb_link_func_ss.sdc

handoff-check-bad: $(HANDOFF_CASE_SDC) $(HANDOFF)/acb_link/acb_link.v $(HANDOFF)/acb_link/acb_link_ss.spef \
    $(HANDOFF)/reports/acb_link_signoff.json $(call handoff_seq,ss)
	@mkdir -p $(HANDOFF_CASES)
	@echo "handoff: check on constraints without rx_clk"
	grep -v '{rx_clk}' $(HANDOFF_CASE_SDC) > $(HANDOFF_CASES)/no_rx_clk.sdc
	grep -q '^create_clock -name rx_clk ' $(HANDOFF_CASE_SDC)
	$(call handoff_check_env,acb_link,func,ss,$(HANDOFF_CASES)/no_rx_clk.sdc) flow/common/expect_fail.sh \
	    $(HANDOFF_CASES)/no_rx_clk.log "unconstrained" $(HANDOFF_STA) flow/handoff/check.tcl
	@echo "handoff: check on constraints without derates"
	grep -v '^set_timing_derate ' $(HANDOFF_CASE_SDC) > $(HANDOFF_CASES)/no_derates.sdc
	grep -q '^set_timing_derate ' $(HANDOFF_CASE_SDC)
	$(call handoff_check_env,acb_link,func,ss,$(HANDOFF_CASES)/no_derates.sdc) flow/common/expect_fail.sh \
	    $(HANDOFF_CASES)/no_derates.log "setup hold" $(HANDOFF_STA) flow/handoff/check.tcl
