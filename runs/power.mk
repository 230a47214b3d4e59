# POWER TABLE
# Power of a whole sign-off run by class and unit, held to the run's own total within 0.5%.
POWER_TABLE = $(PYTHON) runs/power_table.py
POWER_RUN ?= $(SIGNOFF_FULL)
POWER_BUILD = $(CHECK_BUILD)/power

.PHONY: power-table power-table-selftest

power-table:
	@mkdir -p $(POWER_BUILD)
	$(POWER_TABLE) $(POWER_RUN) -o $(POWER_BUILD)/power_table.rst

# The table must pass on the run itself and fail on four doctored copies of its power table: one row
# with 1 mW more internal power and total, which only the comparison with sign-off's total can catch,
# one row with 1 mW more total alone, the table cut in the middle of a line, and the table without its
# last 1,000 lines.
POWER_SELFTEST = $(POWER_BUILD)/selftest
POWER_INSTANCES = $(POWER_RUN)/power/instances.tsv

# case name
define power_case
rm -rf $(POWER_SELFTEST)/$(1) && mkdir -p $(POWER_SELFTEST)/$(1)/power
cp $(POWER_RUN)/report.json $(POWER_SELFTEST)/$(1)/
ln -s $(abspath $(POWER_RUN))/layout $(POWER_SELFTEST)/$(1)/layout
endef

# case name, expected message
define power_case_fails
@! cmp -s $(POWER_INSTANCES) $(POWER_SELFTEST)/$(1)/power/instances.tsv || { echo "FAIL the $(1) copy was not changed"; exit 1; }
@if $(POWER_TABLE) $(POWER_SELFTEST)/$(1) -o $(POWER_SELFTEST)/$(1).rst > $(POWER_SELFTEST)/$(1).log 2>&1; then \
    echo "FAIL power table passed the $(1) copy"; exit 1; fi
@grep -e "$(2)" $(POWER_SELFTEST)/$(1).log | sed 's/^FAIL /power table caught: /' | grep . \
    || { echo "FAIL power table missed the $(1) copy"; cat $(POWER_SELFTEST)/$(1).log; exit 1; }
endef

power-table-selftest:
	@test -f $(POWER_INSTANCES) || { echo "FAIL $(POWER_INSTANCES) is missing"; exit 1; }
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	$(POWER_TABLE) $(POWER_RUN) -o $(POWER_SELFTEST)/clean.rst
	$(call power_case,raised)
	awk -F'\t' -v OFS='\t' -v OFMT=%.17g -v CONVFMT=%.17g 'NR > 1 && !done && $$6 > 0 { $$3 += 0.001; $$6 += 0.001; done = 1 } { print }' \
	    $(POWER_INSTANCES) > $(POWER_SELFTEST)/raised/power/instances.tsv
	$(call power_case_fails,raised,^FAIL .*: total power .* differs from sign-off's)
	$(call power_case,total)
	awk -F'\t' -v OFS='\t' -v OFMT=%.17g -v CONVFMT=%.17g 'NR > 1 && !done && $$6 > 0 { $$6 += 0.001; done = 1 } { print }' \
	    $(POWER_INSTANCES) > $(POWER_SELFTEST)/total/power/instances.tsv
	$(call power_case_fails,total,^FAIL .* is not the sum of its parts)
	$(call power_case,cut)
	head -c $$(( $$(stat -c %s $(POWER_INSTANCES)) / 2 )) $(POWER_INSTANCES) > $(POWER_SELFTEST)/cut/power/instances.tsv
	$(call power_case_fails,cut,^FAIL .* cut short)
	$(call power_case,short)
	head -n -1000 $(POWER_INSTANCES) > $(POWER_SELFTEST)/short/power/instances.tsv
	$(call power_case_fails,short,^FAIL the power table lacks)

# POWER ESTIMATE
# The power of a stage by class with the activity of an earlier sign-off run, on placement
# estimates, to judge a change to the clock network before routing. Cells that the new stage made
# (tree, gate copies, repair and hold buffers) take the activity that the timer propagates, and
# every pin below a gate copy that of its gate's output.
POWER_ESTIMATE_RUN ?= $(SIGNOFF_FULL)
POWER_ESTIMATE_STAGE ?= 4_1_cts
POWER_ESTIMATE_BUILD = $(POWER_BUILD)/estimate

.PHONY: power-estimate

power-estimate:
	@test -f $(FLOW_BUILD)/$(POWER_ESTIMATE_STAGE).def || { echo "FAIL $(FLOW_BUILD)/$(POWER_ESTIMATE_STAGE).def is missing"; exit 1; }
	@test -f $(MACRO_TIMING_LIB) || { echo "FAIL $(MACRO_TIMING_LIB) is missing (make final)"; exit 1; }
	@mkdir -p $(POWER_ESTIMATE_BUILD)
	$(PYTHON) runs/power_estimate.py $(POWER_ESTIMATE_RUN)/activity/activity.tcl $(POWER_ESTIMATE_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$(FLOW_BUILD)/$(POWER_ESTIMATE_STAGE).def POWER_SDC=$(FLOW_SDC) \
	POWER_MACRO_LIB=$(MACRO_TIMING_LIB) POWER_ACTIVITY_DIR=$(POWER_ESTIMATE_BUILD) \
	    $(RUN_VIEWER) runs/power_estimate.tcl > $(POWER_ESTIMATE_BUILD)/$(POWER_ESTIMATE_STAGE).log 2>&1 \
	    || { tail -5 $(POWER_ESTIMATE_BUILD)/$(POWER_ESTIMATE_STAGE).log; exit 1; }
	@grep "^estimate " $(POWER_ESTIMATE_BUILD)/$(POWER_ESTIMATE_STAGE).log | grep . \
	    || { echo "FAIL the estimate printed no class"; exit 1; }
