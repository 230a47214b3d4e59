# HAND-OFF VIEWS
# Each view is built from the final routed database in FLOW_BUILD, so `make handoff FLOW_BUILD=DIR`
# builds them from another layout. They go to HANDOFF_BUILD.
HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK = $(HANDOFF_BUILD)/work
# The last stage of the flow writes the final database with final.def and final.v beside it.
HANDOFF_DB = $(FLOW_BUILD)/$(word 1,$(subst :, ,$(lastword $(STAGES)))).odb
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

LIBS_TYPICAL = $(subst _FF_,_TT_,$(LIBS_FAST))
HANDOFF_LIBS_SS = $(LIBS_SLOW)
HANDOFF_LIBS_TT = $(LIBS_TYPICAL)
HANDOFF_LIBS_FF = $(LIBS_FAST)

HANDOFF_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) HANDOFF_DB=$(HANDOFF_DB) $(RUN_STAGE)
HANDOFF_SPEF = $(HANDOFF_WORK)/hopak_hra.spef
HANDOFF_VIEWS = $(HANDOFF_BUILD)/hopak_hra.gds $(HANDOFF_BUILD)/hopak_hra.lef $(HANDOFF_BUILD)/hopak_hra.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/hopak_hra_$(corner).lib $(HANDOFF_BUILD)/spef/hopak_hra.$(corner).spef \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/sdc/hopak_hra.$(mode).$(corner).sdc)) \
    $(HANDOFF_BUILD)/ir/VDD.drop.csv

.PHONY: handoff check-notch check-notch-selftest

handoff: $(HANDOFF_VIEWS)
	commit=$$(git describe --always --dirty); cd $(HANDOFF_BUILD) && { echo "database $(abspath $(HANDOFF_DB))"; echo "commit $$commit"; \
	    echo "ir run $(abspath $(IR_RUN))"; sha256sum $(patsubst $(HANDOFF_BUILD)/%,%,$(HANDOFF_VIEWS)) ir/VSS.drop.csv ir/ir_map.png; } > manifest.txt
	@echo "hand-off views in $(HANDOFF_BUILD), listed in $(HANDOFF_BUILD)/manifest.txt"

# LEF ABSTRACT AND OUTLINE
$(HANDOFF_BUILD)/hopak_hra.lef: flow/handoff_abstract.tcl $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEF=$@.tmp HANDOFF_OUTLINE=$(HANDOFF_WORK)/outline.txt $(HANDOFF_SESSION) flow/handoff_abstract.tcl \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_WORK)/outline.txt: $(HANDOFF_BUILD)/hopak_hra.lef ;

# GDS
# The stream reads a copy of the final DEF whose die area is the L and which has no blockages, so
# that neither the die box nor the keep-out markers reach into the notch.
$(HANDOFF_BUILD)/hopak_hra.gds: flow/gds.py flow/handoff_outline.awk $(HANDOFF_WORK)/outline.txt $(HANDOFF_DB)
	awk $$(sed 's/[^ ]*/-v &/g' $(HANDOFF_WORK)/outline.txt) -f flow/handoff_outline.awk $(FLOW_BUILD)/final.def \
	    > $(HANDOFF_WORK)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(HANDOFF_WORK)/final.def GDS_FILE=$@.tmp \
	    $(KLAYOUT_PYTHON) flow/gds.py > $(HANDOFF_WORK)/gds.log 2>&1 || { tail -5 $(HANDOFF_WORK)/gds.log; exit 1; }
	rm $(HANDOFF_WORK)/final.def
	mv $@.tmp $@

# NETLIST
# The ECO stage writes the routed netlist beside its database, with the scan chains and without
# taps and fill.
$(HANDOFF_BUILD)/hopak_hra.v: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_BUILD)
	cp $(FLOW_BUILD)/final.v $@

# PARASITICS
# One extraction serves every corner, since the kit has one set of rules.
$(HANDOFF_SPEF): flow/handoff_parasitics.tcl flow/extract.tcl $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_SPEF=$@.tmp $(HANDOFF_SESSION) flow/handoff_parasitics.tcl \
	    > $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -5 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	mv $@.tmp $@

# CONSTRAINTS AND TIMING MODELS
# corner
define handoff_corner
$(HANDOFF_BUILD)/spef/hopak_hra.$(1).spef: $(HANDOFF_SPEF)
	@mkdir -p $$(dir $$@)
	ln -f $$< $$@

$(HANDOFF_BUILD)/sdc/hopak_hra.func.$(1).sdc: flow/handoff_constraints.tcl flow/handoff_corner.tcl $(SDC_FILES) $(HANDOFF_SPEF)
	@mkdir -p $$(dir $$@)
	HANDOFF_MODE=func HANDOFF_CORNER=$(1) HANDOFF_MODE_SDC=constraints/$(FLOW_TOP).func.sdc HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" \
	HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$$@.tmp HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/views.func.$(1).sdc \
	HANDOFF_PORTS=$(HANDOFF_BUILD)/sdc/ports.func.$(1).txt \
	    $(HANDOFF_SESSION) flow/handoff_constraints.tcl > $(HANDOFF_WORK)/sdc.func.$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/sdc.func.$(1).log; exit 1; }
	mv $$@.tmp $$@

$(HANDOFF_BUILD)/sdc/hopak_hra.shift.$(1).sdc: flow/handoff_constraints.tcl flow/handoff_corner.tcl $(SDC_FILES) $(HANDOFF_SPEF)
	@mkdir -p $$(dir $$@)
	HANDOFF_MODE=shift HANDOFF_CORNER=$(1) HANDOFF_MODE_SDC=constraints/$(FLOW_TOP).shift.sdc HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" \
	HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$$@.tmp HANDOFF_PORTS=$(HANDOFF_BUILD)/sdc/ports.shift.$(1).txt \
	    $(HANDOFF_SESSION) flow/handoff_constraints.tcl > $(HANDOFF_WORK)/sdc.shift.$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/sdc.shift.$(1).log; exit 1; }
	mv $$@.tmp $$@

# Each corner's model is written in a session of its own, since with several corners loaded the
# fast model takes the slow clock-to-output delays.
$(HANDOFF_BUILD)/hopak_hra_$(1).lib: flow/handoff_timing.tcl $(HANDOFF_BUILD)/sdc/hopak_hra.func.$(1).sdc
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_SPEF) \
	HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/views.func.$(1).sdc HANDOFF_LIB=$$@.tmp \
	    $(HANDOFF_SESSION) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing.$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/timing.$(1).log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# IR DROP
# From the voltage files of a whole sign-off run on the same layout, at 1.25 times peak power.
IR_RUN ?= $(SIGNOFF_FULL)

$(HANDOFF_BUILD)/ir/VDD.drop.csv: checks/ir_map.py $(IR_RUN)/report.json
	@mkdir -p $(dir $@)
	$(IR_MAP) $(IR_RUN) $(HANDOFF_BUILD)/ir/ir_map.png --data $(HANDOFF_BUILD)/ir | tee $(HANDOFF_BUILD)/ir/summary.txt

# NOTCH
# Nothing of the GDS, on any layer, and no pin or obstruction of the abstract may reach into the
# notch, whose place the floorplan stage records.
CHECK_NOTCH = $(KLAYOUT_PYTHON) checks/notch_check.py $(FLOW_BUILD)/floorplan.txt

check-notch: $(HANDOFF_BUILD)/hopak_hra.gds $(HANDOFF_BUILD)/hopak_hra.lef
	$(CHECK_NOTCH) --gds $(HANDOFF_BUILD)/hopak_hra.gds --lef $(HANDOFF_BUILD)/hopak_hra.lef

# The check must fail on the flow's own GDS, whose die box and placement keep-out cover the notch,
# on a copy of the abstract with an M4 obstruction added inside the notch, and on copies with the
# first M8 obstruction removed, with an M9 obstruction laid on a VDD strap and with the first signal
# pin moved to M8.
NOTCH_SELFTEST = $(HANDOFF_WORK)/notch_selftest

check-notch-selftest: $(HANDOFF_BUILD)/hopak_hra.lef $(FLOW_BUILD)/final.gds
	@mkdir -p $(NOTCH_SELFTEST)
	@if $(CHECK_NOTCH) --gds $(FLOW_BUILD)/final.gds > $(NOTCH_SELFTEST)/gds.log 2>&1; then \
	    echo "FAIL notch check passed the flow's GDS"; exit 1; fi
	@grep "^FAIL GDS layer" $(NOTCH_SELFTEST)/gds.log | sed 's/^FAIL /notch check caught: /' | grep . \
	    || { echo "FAIL notch check missed the flow's die box"; cat $(NOTCH_SELFTEST)/gds.log; exit 1; }
	awk '{ print } /^    LAYER M4 ;$$/ && !done { print "      RECT 300.000 200.000 301.000 201.000 ;"; done = 1 }' \
	    $(HANDOFF_BUILD)/hopak_hra.lef > $(NOTCH_SELFTEST)/planted.lef
	@test $$(diff $(HANDOFF_BUILD)/hopak_hra.lef $(NOTCH_SELFTEST)/planted.lef | grep -c '^>') -eq 1 || { echo "FAIL no rectangle was planted"; exit 1; }
	@if $(CHECK_NOTCH) --lef $(NOTCH_SELFTEST)/planted.lef > $(NOTCH_SELFTEST)/lef.log 2>&1; then \
	    echo "FAIL notch check passed a LEF with a rectangle in the notch"; exit 1; fi
	@grep "^FAIL LEF shape" $(NOTCH_SELFTEST)/lef.log | sed 's/^FAIL /notch check caught: /' | grep . \
	    || { echo "FAIL notch check missed the planted rectangle"; cat $(NOTCH_SELFTEST)/lef.log; exit 1; }

	awk '/^  OBS$$/ { obstruction = 1 } obstruction && /^    LAYER / { layer = $$2 } \
	    obstruction && layer == "M8" && /^      RECT / && !done { done = 1; next } { print }' \
	    $(HANDOFF_BUILD)/hopak_hra.lef > $(NOTCH_SELFTEST)/removed.lef
	@test $$(diff $(HANDOFF_BUILD)/hopak_hra.lef $(NOTCH_SELFTEST)/removed.lef | grep -c '^<') -eq 1 || { echo "FAIL no M8 obstruction was removed"; exit 1; }
	@if $(CHECK_NOTCH) --lef $(NOTCH_SELFTEST)/removed.lef > $(NOTCH_SELFTEST)/removed.log 2>&1; then \
	    echo "FAIL notch check passed a LEF with an M8 obstruction removed"; exit 1; fi
	@grep "^FAIL LEF layer M8: .* neither strap nor obstruction" $(NOTCH_SELFTEST)/removed.log | sed 's/^FAIL /notch check caught: /' | grep . \
	    || { echo "FAIL notch check missed the removed M8 obstruction"; cat $(NOTCH_SELFTEST)/removed.log; exit 1; }

	strap=$$(awk '/^  PIN VDD$$/ { supply = 1 } supply && /^      LAYER M9 ;$$/ { layer = 1; next } supply && layer && /RECT/ { print $$0; exit }' \
	    $(HANDOFF_BUILD)/hopak_hra.lef); \
	awk -v strap="$$strap" '{ print } /^    LAYER M9 ;$$/ && !done { sub(/^ */, "      ", strap); print strap; done = 1 }' \
	    $(HANDOFF_BUILD)/hopak_hra.lef > $(NOTCH_SELFTEST)/strap.lef
	@test $$(diff $(HANDOFF_BUILD)/hopak_hra.lef $(NOTCH_SELFTEST)/strap.lef | grep -c '^> *RECT ') -eq 1 || { echo "FAIL no strap was covered"; exit 1; }
	@if $(CHECK_NOTCH) --lef $(NOTCH_SELFTEST)/strap.lef > $(NOTCH_SELFTEST)/strap.log 2>&1; then \
	    echo "FAIL notch check passed a LEF with an obstruction on a strap"; exit 1; fi
	@grep "^FAIL LEF layer M9: obstruction covers a supply strap" $(NOTCH_SELFTEST)/strap.log | sed 's/^FAIL /notch check caught: /' | grep . \
	    || { echo "FAIL notch check missed the covered strap"; cat $(NOTCH_SELFTEST)/strap.log; exit 1; }

	awk '/^    USE SIGNAL ;$$/ { signal = 1 } signal && /^      LAYER / && !done { sub(/M[0-9]+/, "M8"); done = 1 } { print }' \
	    $(HANDOFF_BUILD)/hopak_hra.lef > $(NOTCH_SELFTEST)/signal.lef
	@test $$(diff $(HANDOFF_BUILD)/hopak_hra.lef $(NOTCH_SELFTEST)/signal.lef | grep -c '^> *LAYER M8 ;') -eq 1 || { echo "FAIL no signal pin was moved"; exit 1; }
	@if $(CHECK_NOTCH) --lef $(NOTCH_SELFTEST)/signal.lef > $(NOTCH_SELFTEST)/signal.log 2>&1; then \
	    echo "FAIL notch check passed a LEF with a signal pin on M8"; exit 1; fi
	@grep "^FAIL LEF layer M8: signal pin" $(NOTCH_SELFTEST)/signal.log | sed 's/^FAIL /notch check caught: /' | grep . \
	    || { echo "FAIL notch check missed the signal pin on M8"; cat $(NOTCH_SELFTEST)/signal.log; exit 1; }

# SIGN-OFF
# The sign-off run compares the committed abstract with the one built here. The other views follow
# the run, since the drop data comes from its IR files.
signoff-run: $(HANDOFF_BUILD)/hopak_hra.lef
SIGNOFF_CHECKS += handoff check-notch check-notch-selftest
