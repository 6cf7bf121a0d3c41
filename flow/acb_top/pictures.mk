# Top pictures for review

TOP_REPORTS := $(TOP_BUILD)/reports
TOP_PICTURE_DB ?= $(TOP_BUILD)/6_final.odb
TOP_PICTURE_ROUTE_DB ?= $(TOP_BUILD)/5_1_global_route.odb
TOP_PICTURES := $(TOP_REPORTS)/layout_units.png $(TOP_REPORTS)/clock_nets.png $(TOP_REPORTS)/congestion.png \
    $(TOP_REPORTS)/congestion.txt

# Run a picture script in openroad's Python on one core, $(1)
# Python's byte code is kept out of the source tree, where the clock picture would leave it on importing picture.py.
top_picture = PYTHONDONTWRITEBYTECODE=1 taskset -c $(1) openroad -python -no_splash -threads 1 -exit

.PHONY: top-pictures top-pictures-run

# Check the run name
# Every picture names its run in the title (make top-pictures RUN=top-8). The pictures draw the databases that are
# there and never start the flow, so they are drawn anew on every call, and a failed call leaves none.
top-pictures-run:
	@test -n "$(RUN)" || { echo "top pictures: give the run name, as in make top-pictures RUN=top-8"; exit 1; }
	@mkdir -p $(TOP_REPORTS)

$(TOP_REPORTS)/layout_units.png: top-pictures-run FORCE
	@rm -f $@
	@echo "top pictures: standard cells by unit, run $(RUN)"
	$(call top_picture,4) flow/acb_top/picture.py units "$(RUN)" $(TOP_PICTURE_DB) $@

$(TOP_REPORTS)/clock_nets.png: top-pictures-run FORCE
	@rm -f $@
	@echo "top pictures: clock nets of clk_core, run $(RUN)"
	$(call top_picture,5) flow/acb_top/clock_picture.py "$(RUN)" $(TOP_PICTURE_DB) $@

$(TOP_REPORTS)/congestion.png: top-pictures-run FORCE
	@rm -f $@
	@echo "top pictures: global route usage, run $(RUN)"
	$(call top_picture,6) flow/acb_top/picture.py congestion "$(RUN)" $(TOP_PICTURE_ROUTE_DB) $@

$(TOP_REPORTS)/congestion.txt: top-pictures-run FORCE
	@rm -f $@
	@echo "top pictures: global route usage by region, run $(RUN)"
	CONGESTION_DB=$(TOP_PICTURE_ROUTE_DB) taskset -c 7 openroad -no_init -no_splash -threads 1 -exit \
	    flow/acb_top/congestion.tcl 2>&1 | tee $@

top-pictures: $(TOP_PICTURES)
