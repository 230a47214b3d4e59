include tools/tools.mk

FLOW_TOP ?= hopak_hra
SYNTH_BUILD ?= build/synth
FLOW_BUILD ?= build/layout
FLOW_THREADS ?= 8
TRACKER_ENTRIES ?= 32
SYNTH_EFFORT ?= high
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIBS_SLOW = $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib
# The macro has one typical view, which stands in at both corners under its own derate.
LIBS_FAST = $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib

# The typical view is read only by the clock check, which reads the slew on the tree at every corner.
LIBS_TYPICAL = $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib

# DFFHQx4 has no scan twin, the falling-edge flops and latches have no place in this design, and the
# double-clock gates are only larger.
DONT_USE = DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICGx*DC*

FLOW_SDC = constraints/$(FLOW_TOP).func.sdc
SDC_FILES = $(wildcard constraints/$(FLOW_TOP).*.sdc)

export FLOW_TOP FLOW_BUILD FLOW_THREADS FLOW_SDC PLATFORM_DIR LIBS_SLOW LIBS_FAST LIBS_TYPICAL DONT_USE
export FLOW_NETLIST = $(SYNTH_BUILD)/$(FLOW_TOP).v

.PHONY: synth floorplan place cts route final picture check-floorplan check-floorplan-selftest flow-inputs-changed

# CONTENT STAMPS
# A stage is redone when the sum of its inputs' contents changes, whatever their dates. The stamp is
# rewritten only then, so the targets behind it stay current on a fresh checkout.
define stamp_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; $(TOOL_VERSIONS); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

flow-inputs-changed:

# SYNTHESIS
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
SYNTH_WORDS = $(FLOW_TOP) TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(SYNTH_EFFORT) $(DONT_USE) $(LIBS_SLOW)

$(SYNTH_BUILD)/$(FLOW_TOP).inputs: $(SYNTH_INPUTS) flow-inputs-changed
	$(call stamp_inputs,$@,$(SYNTH_INPUTS),$(SYNTH_WORDS))

$(FLOW_NETLIST): $(SYNTH_BUILD)/$(FLOW_TOP).inputs
	SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="TRACKER_ENTRIES=$(TRACKER_ENTRIES)" \
	SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(FLOW_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(SYNTH_BUILD)/reports SYNTH_STAGES=$(SYNTH_BUILD)/stages \
	$(SYNTHESIZE) > $(SYNTH_BUILD)/$(FLOW_TOP).log 2>&1
	mv $@.tmp $@

synth: $(FLOW_NETLIST)

# LAYOUT STAGES
# stage name, script, previous database
STAGES = \
    2_1_floorplan:floorplan:$(FLOW_NETLIST) \
    2_2_pins:pins:$(FLOW_BUILD)/2_1_floorplan.odb \
    2_3_macros:macros:$(FLOW_BUILD)/2_2_pins.odb \
    2_4_taps:taps:$(FLOW_BUILD)/2_3_macros.odb \
    2_5_scan_swap:scan_swap:$(FLOW_BUILD)/2_4_taps.odb \
    2_6_grid:grid:$(FLOW_BUILD)/2_5_scan_swap.odb \
    3_1_global_place:global_place:$(FLOW_BUILD)/2_6_grid.odb \
    3_2_scan_stitch:scan_stitch:$(FLOW_BUILD)/3_1_global_place.odb \
    3_3_detail_place:detail_place:$(FLOW_BUILD)/3_2_scan_stitch.odb \
    4_1_cts:cts:$(FLOW_BUILD)/3_3_detail_place.odb \
    5_1_global_route:global_route:$(FLOW_BUILD)/4_1_cts.odb \
    5_2_detail_route:detail_route:$(FLOW_BUILD)/5_1_global_route.odb \
    6_1_fill:fill:$(FLOW_BUILD)/5_2_detail_route.odb \
    6_2_eco:eco:$(FLOW_BUILD)/6_1_fill.odb

STAGE_COMMON = flow/flow.mk flow/root_rows.tcl flow/load.tcl flow/read_extracted.tcl flow/extract.tcl $(STAGE_HOOKS) $(SDC_FILES)

define stage_rule
$(FLOW_BUILD)/$(1).inputs: flow/$(2).tcl $(3) $(STAGE_COMMON) flow-inputs-changed
	$$(call stamp_inputs,$$@,flow/$(2).tcl $(3) $(STAGE_COMMON),$(LIBS_SLOW) $(LIBS_FAST) $(FLOW_THREADS))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	$$(RUN_STAGE) flow/$(2).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/stage_times.txt
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

floorplan: $(FLOW_BUILD)/2_6_grid.odb
place: $(FLOW_BUILD)/3_3_detail_place.odb
cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_2_detail_route.odb

# FINAL VIEWS
# The ECO stage writes final.odb, final.def and final.v. The GDS is streamed from the DEF with the
# kit's cell layouts, and the macro keeps no layout of its own.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_BUILD)/final.gds: flow/gds.py $(FLOW_BUILD)/6_2_eco.odb
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(FLOW_BUILD)/final.def GDS_FILE=$@.tmp \
	    $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW_BUILD)/gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/gds.log; exit 1; }
	mv $@.tmp $@

# The power and IR runs of sign-off read the macro's timing without its power tables, because the
# 3.0 mW a macro is charged with comes on top of them.
MACRO_TIMING_LIB = $(FLOW_BUILD)/kit/fakeram_256x128.lib

$(MACRO_TIMING_LIB): flow/macro_timing_lib.awk $(LIB_DIR)/fakeram_256x128.lib
	@mkdir -p $(dir $@)
	awk -f flow/macro_timing_lib.awk $(LIB_DIR)/fakeram_256x128.lib > $@

final: $(FLOW_BUILD)/final.gds $(MACRO_TIMING_LIB)

# PICTURE
$(FLOW_BUILD)/layout.png: flow/picture.tcl $(FLOW_BUILD)/6_2_eco.odb
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_FILE=$@ $(RUN_VIEWER) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

picture: $(FLOW_BUILD)/layout.png

# FLOORPLAN CHECK
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) $(RUN_VIEWER) checks/floorplan_check.tcl

check-floorplan: $(FLOW_BUILD)/3_3_detail_place.odb
	CHECK_DEF=$(FLOW_BUILD)/3_3_detail_place.def $(CHECK_FLOORPLAN)

# The check must fail on a copy of the placed design with one macro turned upside down.
check-floorplan-selftest: $(FLOW_BUILD)/3_3_detail_place.odb
	@mkdir -p $(FLOW_BUILD)/selftest
	sed -E '0,/u_queue0.u_data0.u_macro fakeram_256x128/s/(u_queue0.u_data0.u_macro fakeram_256x128 .*\) )(N|FN) ;/\1S ;/' \
	    $(FLOW_BUILD)/3_3_detail_place.def > $(FLOW_BUILD)/selftest/rotated_macro.def
	@! cmp -s $(FLOW_BUILD)/3_3_detail_place.def $(FLOW_BUILD)/selftest/rotated_macro.def
	@if CHECK_DEF=$(FLOW_BUILD)/selftest/rotated_macro.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/selftest/check.log 2>&1; then \
	    echo "floorplan check passed a rotated macro"; exit 1; \
	else grep -q "orientation" $(FLOW_BUILD)/selftest/check.log && echo "floorplan check caught the rotated macro"; fi
	@# With an empty list of misses, each listed fault of the placed stage must fail again.
	@: > $(FLOW_BUILD)/selftest/no_misses.txt
	@CHECK_DEF=$(FLOW_BUILD)/3_3_detail_place.def CHECK_FLOORPLAN_MISSES=$(FLOW_BUILD)/selftest/no_misses.txt \
	    $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/selftest/unlisted.log 2>&1; status=$$?; \
	grep '^placed | ' checks/floorplan_misses.txt | sed 's/^placed | \(.*\) | .*/\1/' > $(FLOW_BUILD)/selftest/listed.txt; \
	if test -s $(FLOW_BUILD)/selftest/listed.txt; then \
	    test $$status -eq 1 || { echo "floorplan check did not fail without its list (exit $$status)"; exit 1; }; \
	    while read -r text; do grep -qxF "FAIL $$text" $(FLOW_BUILD)/selftest/unlisted.log \
	        || { echo "floorplan check let an unlisted miss through: $$text"; exit 1; }; done < $(FLOW_BUILD)/selftest/listed.txt; \
	    echo "floorplan check failed each of the $$(wc -l < $(FLOW_BUILD)/selftest/listed.txt) listed misses without its list"; \
	else test $$status -eq 0 || { echo "floorplan check failed with nothing listed (exit $$status)"; exit 1; }; fi
	@# A listed miss that does not show must fail the check.
	@{ cat checks/floorplan_misses.txt; echo "placed | outline is 1.00 x 1.00 um, not 1.6:1 | a miss that does not show"; } \
	    > $(FLOW_BUILD)/selftest/stale_misses.txt
	@if CHECK_DEF=$(FLOW_BUILD)/3_3_detail_place.def CHECK_FLOORPLAN_MISSES=$(FLOW_BUILD)/selftest/stale_misses.txt \
	    $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/selftest/stale.log 2>&1; then \
	    echo "floorplan check passed a listed miss that does not show"; exit 1; \
	else grep -q "^FAIL listed miss not seen at the placed stage: outline is 1.00 x 1.00 um" $(FLOW_BUILD)/selftest/stale.log \
	    && echo "floorplan check caught a listed miss that does not show"; fi

# SUPPLY POINTS OF THE IR RUN
power-sources: $(FLOW_BUILD)/2_6_grid.odb
	python3 flow/power_sources.py $(FLOW_BUILD)/power_sources.txt signoff/hopak_hra.toml \
	    "outline $$(awk '/^die_um/ {print $$2 " x " $$3 " um"}' $(FLOW_BUILD)/floorplan.txt)"

# RELEASED NETLIST
# The routed netlist as the equivalence check reads it, with the scan outputs and physical cells left
# out. CI sets RELEASE_STAGE to its own last stage (CI_STAGE).
RELEASE_STAGE ?= 6_2_eco
RELEASE_NETLIST = $(FLOW_BUILD)/release/$(FLOW_TOP).$(RELEASE_STAGE).v.gz

$(RELEASE_NETLIST): $(FLOW_BUILD)/$(RELEASE_STAGE).odb flow/netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$(FLOW_BUILD)/$(RELEASE_STAGE).odb NETLIST_VERILOG=$(FLOW_BUILD)/release/netlist.v \
	    $(RUN_STAGE) flow/netlist.tcl > $(FLOW_BUILD)/release/netlist.log 2>&1 || { tail -20 $(FLOW_BUILD)/release/netlist.log; exit 1; }
	gzip -n -c $(FLOW_BUILD)/release/netlist.v > $@.tmp
	mv $@.tmp $@

release-netlist: $(RELEASE_NETLIST)
