ifndef STAGES
include flow/flow.mk
endif

PYTHON ?= python3
CHECK_STAGE ?= $(word 1,$(subst :, ,$(lastword $(STAGES))))
CHECK_DB ?= $(FLOW_BUILD)/$(CHECK_STAGE).odb
CHECK_CHAIN_REPORT ?= $(FLOW_BUILD)/scan_chains.txt
CHECK_BUILD ?= $(FLOW_BUILD)/checks
VT_SLVT_LIMIT ?= 32   # percent of cells

CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODEL = tb/models/fakeram_256x128.v
RTL_MODELS = $(MACRO_MODEL) tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v

.PHONY: check-scan check-scan-selftest check-reset-state check-reset-state-selftest check-vt check-vt-selftest

# Netlist runs take SIMULATE_GATES from the tools include, which runs the kit's cell models without
# their specify blocks. A run without it fails.
define need_gate_simulator
	@test -n '$(SIMULATE_GATES)' || { echo "FAIL SIMULATE_GATES is not set (tools/tools.mk)"; exit 1; }
	@test -n '$(CELL_MODELS)' || { echo "FAIL no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
endef

# NETLIST AND CHAIN TRACE
$(CHECK_BUILD)/netlist.v: $(CHECK_DB) checks/scan_chains.tcl
	@mkdir -p $(CHECK_BUILD)
	SCAN_DB=$(CHECK_DB) SCAN_CHAINS=$(CHECK_BUILD)/chains.txt SCAN_NETLIST=$@.tmp \
	    $(RUN_STAGE) checks/scan_chains.tcl > $(CHECK_BUILD)/netlist.log 2>&1 || { tail -20 $(CHECK_BUILD)/netlist.log; exit 1; }
	mv $@.tmp $@

# SCAN SHIFT
# The flow writes its chain report beside the stitched database, and no later stage changes it.
$(CHECK_CHAIN_REPORT): $(CHECK_DB) ;

# netlist, run folder
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --trace $(CHECK_BUILD)/chains.txt --report $(CHECK_CHAIN_REPORT) \
    $(addprefix --model ,$(CELL_MODELS) $(MACRO_MODEL)) --simulate '$(SIMULATE_GATES)' --netlist $(1) --work $(2)

check-scan: $(CHECK_BUILD)/netlist.v $(CHECK_CHAIN_REPORT)
	$(need_gate_simulator)
	$(call SCAN_SHIFT,$<,$(CHECK_BUILD)/scan)

# The check must fail on two damaged copies of the netlist: one with scan_in[0] and scan_in[2]
# swapped, so that each of those chains shifts the other's pattern, and one with an SI pin in the
# middle of the netlist tied low.
SCAN_SELFTEST = $(CHECK_BUILD)/scan_selftest

check-scan-selftest: $(CHECK_BUILD)/netlist.v $(CHECK_CHAIN_REPORT)
	$(need_gate_simulator)
	@mkdir -p $(SCAN_SELFTEST)
	sed -e 's/(scan_in\[0\])/(SWAPPED)/' -e 's/(scan_in\[2\])/(scan_in[0])/' -e 's/(SWAPPED)/(scan_in[2])/' \
	    $< > $(SCAN_SELFTEST)/swapped.v
	@test $$(diff $< $(SCAN_SELFTEST)/swapped.v | grep -c '^>') -ge 2 || { echo "FAIL the scan inputs were not swapped"; exit 1; }
	@if $(call SCAN_SHIFT,$(SCAN_SELFTEST)/swapped.v,$(SCAN_SELFTEST)/swapped) > $(SCAN_SELFTEST)/swapped.log 2>&1; then \
	    echo "FAIL scan shift passed with scan_in[0] and scan_in[2] swapped"; exit 1; fi
	@grep -q "FAIL chain 0 did not shift" $(SCAN_SELFTEST)/swapped.log && grep -q "FAIL chain 2 did not shift" $(SCAN_SELFTEST)/swapped.log \
	    || { echo "FAIL scan shift missed the swapped chains"; cat $(SCAN_SELFTEST)/swapped.log; exit 1; }
	@echo "scan shift caught the swapped scan inputs: $$(grep -c MISMATCH $(SCAN_SELFTEST)/swapped.log) mismatches shown"
	awk '/\.SI\(_[0-9]+_\)/ && ++count == 5000 { sub(/\.SI\(_[0-9]+_\)/, ".SI(1'"'"'b0)") } { print }' \
	    $< > $(SCAN_SELFTEST)/cut.v
	@test $$(diff $< $(SCAN_SELFTEST)/cut.v | grep -c '^>') -eq 1 || { echo "FAIL no SI pin was cut"; exit 1; }
	@if $(call SCAN_SHIFT,$(SCAN_SELFTEST)/cut.v,$(SCAN_SELFTEST)/cut) > $(SCAN_SELFTEST)/cut.log 2>&1; then \
	    echo "FAIL scan shift passed with a cut chain"; exit 1; fi
	@grep "did not shift" $(SCAN_SELFTEST)/cut.log | sed 's/^FAIL /scan shift caught the cut: /'

# RESET STATE
# RTL or netlist arguments, run folder
RESET_STATE = $(PYTHON) checks/reset_state.py $(1) --work $(2)
RESET_RTL = --design design.json --tracker-entries $(TRACKER_ENTRIES) $(addprefix --model ,$(RTL_MODELS)) --simulate '$(SIMULATE)'

check-reset-state: $(CHECK_BUILD)/netlist.v design.json $(RTL_FILES)
	$(need_gate_simulator)
	@echo "RTL:"; $(call RESET_STATE,$(RESET_RTL),$(CHECK_BUILD)/reset_rtl); rtl=$$?; \
	echo "netlist of $(CHECK_STAGE):"; \
	$(call RESET_STATE,--netlist $< $(addprefix --model ,$(CELL_MODELS) $(MACRO_MODEL)) --simulate '$(SIMULATE_GATES)',$(CHECK_BUILD)/reset_netlist); \
	netlist=$$?; test $$rtl -eq 0 -a $$netlist -eq 0

# The check must fail on a copy of the RTL whose arbiter leaves hp_credit_valid out of its reset.
RESET_SELFTEST = $(CHECK_BUILD)/reset_selftest

check-reset-state-selftest: design.json $(RTL_FILES)
	@mkdir -p $(RESET_SELFTEST)
	sed "/hp_credit_valid <= 1'b0;/d" rtl/hra_arbiter.sv > $(RESET_SELFTEST)/hra_arbiter.sv
	@! cmp -s rtl/hra_arbiter.sv $(RESET_SELFTEST)/hra_arbiter.sv || { echo "FAIL the reset of hp_credit_valid was not removed"; exit 1; }
	@if $(call RESET_STATE,$(RESET_RTL) --replace rtl/hra_arbiter.sv=$(RESET_SELFTEST)/hra_arbiter.sv,$(RESET_SELFTEST)) \
	    > $(RESET_SELFTEST)/check.log 2>&1; then echo "FAIL reset state passed without the reset of hp_credit_valid"; exit 1; fi
	@grep -q "FAIL hp_credit_valid is not known" $(RESET_SELFTEST)/check.log \
	    || { echo "FAIL reset state missed hp_credit_valid"; cat $(RESET_SELFTEST)/check.log; exit 1; }
	@echo "reset state caught hp_credit_valid: $$(grep 'ERROR.*hp_credit_valid' $(RESET_SELFTEST)/check.log | sed 's/.*: //')"

# THRESHOLD SHARE
check-vt: $(CHECK_DB)
	VT_DB=$(CHECK_DB) VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) $(RUN_STAGE) checks/vt_share.tcl

# The check must fail with the limit set under the measured share, and on a copy of the database
# with its RVT cells turned into SLVT.
VT_SELFTEST = $(CHECK_BUILD)/vt_selftest

check-vt-selftest: $(CHECK_DB)
	@mkdir -p $(VT_SELFTEST)
	@if VT_DB=$(CHECK_DB) VT_SLVT_LIMIT=1 $(RUN_STAGE) checks/vt_share.tcl > $(VT_SELFTEST)/limit.log 2>&1; then \
	    echo "FAIL vt share passed a limit of 1%"; exit 1; fi
	@grep "^FAIL SLVT share" $(VT_SELFTEST)/limit.log | sed 's/^FAIL /vt share caught a 1% limit: /'
	VT_DB=$(CHECK_DB) VT_COPY=$(VT_SELFTEST)/swapped.odb $(RUN_STAGE) checks/vt_swap.tcl > $(VT_SELFTEST)/swap.log 2>&1 \
	    || { tail -5 $(VT_SELFTEST)/swap.log; exit 1; }
	@if VT_DB=$(VT_SELFTEST)/swapped.odb VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) $(RUN_STAGE) checks/vt_share.tcl > $(VT_SELFTEST)/swapped.log 2>&1; then \
	    echo "FAIL vt share passed a database with its RVT cells made SLVT"; exit 1; fi
	@grep "^FAIL SLVT share" $(VT_SELFTEST)/swapped.log | sed 's/^FAIL /vt share caught the swapped cells: /'

# MEMORY BIST ON THE NETLIST
# BIST, started by a register write over AHB-Lite, must read and write every word of all 20 macros as
# March C- does, and must fail with one stuck bit in each macro in turn.
CHECK_JOBS ?= 3
BIST_MACROS = $(PYTHON) checks/bist_macros.py $(addprefix --model ,$(CELL_MODELS)) --simulate '$(SIMULATE_GATES)' \
    --jobs $(CHECK_JOBS) --netlist $(1) --work $(2)

.PHONY: check-bist check-bist-selftest

check-bist: $(CHECK_BUILD)/netlist.v checks/bist_macros.py checks/bist_tb.sv checks/bist_fakeram.v
	$(need_gate_simulator)
	$(call BIST_MACROS,$<,$(CHECK_BUILD)/bist)

# The check must fail on a copy of the netlist whose first macro has its chip enable tied low.
BIST_SELFTEST = $(CHECK_BUILD)/bist_selftest

check-bist-selftest: $(CHECK_BUILD)/netlist.v checks/bist_macros.py checks/bist_tb.sv checks/bist_fakeram.v
	$(need_gate_simulator)
	@mkdir -p $(BIST_SELFTEST)
	awk '/\.ce_in\(/ && !done { sub(/\.ce_in\([^)]*\)/, ".ce_in(1'"'"'b0)"); done = 1 } { print }' $< > $(BIST_SELFTEST)/disabled.v
	@test $$(diff $< $(BIST_SELFTEST)/disabled.v | grep -c '^>') -eq 1 || { echo "FAIL no chip enable was tied low"; exit 1; }
	@if $(call BIST_MACROS,$(BIST_SELFTEST)/disabled.v,$(BIST_SELFTEST)/run) > $(BIST_SELFTEST)/check.log 2>&1; then \
	    echo "FAIL bist check passed a macro that is never enabled"; exit 1; fi
	@grep -m1 "^FAIL .*u_macro: each word" $(BIST_SELFTEST)/check.log | sed 's/^FAIL /bist check caught the disabled macro: /' | grep . \
	    || { echo "FAIL bist check missed the disabled macro"; tail -5 $(BIST_SELFTEST)/check.log; exit 1; }

# CLOCK TREE
# Insertion delay and skew of the port registers in func, and the slew at every pin of the tree, the
# clock pins included, in both modes at SS, TT and FF. The limits come from the constraints, or from
# the variables below.
CLOCK_MODES = func shift
CLOCK_SLEW_LIMIT ?=
CLOCK_SKEW_LIMIT ?=
# database, mode, report
CLOCK_CHECK = CLOCK_DB=$(1) CLOCK_MODE=$(2) CLOCK_REPORT=$(3) $(RUN_STAGE) checks/clock_tree.tcl

.PHONY: check-clocks check-clocks-selftest check-floorplan-final check-floorplan-final-selftest ir-map ir-map-selftest

check-clocks: $(CHECK_DB) checks/clock_tree.tcl
	@mkdir -p $(CHECK_BUILD)
	@status=0; rm -f $(CHECK_BUILD)/clocks.txt; \
	for mode in $(CLOCK_MODES); do \
	    report=$(CHECK_BUILD)/clocks_$$mode.txt; rm -f $$report; \
	    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	        $(call CLOCK_CHECK,$(CHECK_DB),$$mode,$$report) > $(CHECK_BUILD)/clocks_$$mode.log 2>&1 || status=1; \
	    if test -s $$report; then cat $$report | tee -a $(CHECK_BUILD)/clocks.txt; echo | tee -a $(CHECK_BUILD)/clocks.txt; \
	    else echo "FAIL the clock check wrote no report in $$mode" | tee -a $(CHECK_BUILD)/clocks.txt; tail -5 $(CHECK_BUILD)/clocks_$$mode.log; status=1; fi; \
	done; \
	echo "report: $(CHECK_BUILD)/clocks.txt"; exit $$status

# The check must fail on a copy of the func constraints with a 20 ps clock-path slew limit, with a
# skew limit of 2 ps forced, and on the placed database, which has no tree.
CLOCK_SELFTEST = $(CHECK_BUILD)/clock_selftest

check-clocks-selftest: $(CHECK_DB) $(FLOW_BUILD)/3_3_detail_place.odb checks/clock_tree.tcl
	@mkdir -p $(CLOCK_SELFTEST)
	{ cat constraints/$(FLOW_TOP).func.sdc; echo "set_max_transition -clock_path 20 [all_clocks]"; } > $(CLOCK_SELFTEST)/slew_limit.sdc
	@if CLOCK_SDC=$(CLOCK_SELFTEST)/slew_limit.sdc CLOCK_SKEW_LIMIT=2 $(call CLOCK_CHECK,$(CHECK_DB),func,$(CLOCK_SELFTEST)/forced.txt) \
	    > $(CLOCK_SELFTEST)/forced.log 2>&1; then echo "FAIL clock check passed limits of 20 ps slew and 2 ps skew"; exit 1; fi
	@grep -q "^clock slew limit 20 ps, from slew_limit.sdc" $(CLOCK_SELFTEST)/forced.txt \
	    || { echo "FAIL clock check did not read the limit from the constraints"; cat $(CLOCK_SELFTEST)/forced.txt; exit 1; }
	@grep -q "^FAIL .* clock pins over 20 ps" $(CLOCK_SELFTEST)/forced.txt && grep -q "^FAIL skew of" $(CLOCK_SELFTEST)/forced.txt \
	    || { echo "FAIL clock check missed a forced limit"; cat $(CLOCK_SELFTEST)/forced.txt; exit 1; }
	@{ grep -m1 "^FAIL skew of" $(CLOCK_SELFTEST)/forced.txt; grep -m1 "^FAIL .* clock pins over" $(CLOCK_SELFTEST)/forced.txt; } \
	    | sed 's/^FAIL /clock check caught a forced limit: /'
	@if $(call CLOCK_CHECK,$(FLOW_BUILD)/3_3_detail_place.odb,func,$(CLOCK_SELFTEST)/placed.txt) \
	    > $(CLOCK_SELFTEST)/placed.log 2>&1; then echo "FAIL clock check passed a database without a tree"; exit 1; fi
	@grep "^FAIL no clock tree" $(CLOCK_SELFTEST)/placed.txt | sed 's/^FAIL /clock check caught the placed database: /' | grep . \
	    || { echo "FAIL clock check missed the missing tree"; cat $(CLOCK_SELFTEST)/placed.txt; exit 1; }

# FLOORPLAN ON THE FINAL LAYOUT
# The floorplan and scan targets again, on the routed and repaired layout. Utilization is reported there.
FINAL_DEF = $(FLOW_BUILD)/final.def

check-floorplan-final: $(CHECK_DB)
	CHECK_DEF=$(FINAL_DEF) CHECK_LAYOUT_STAGE=final $(CHECK_FLOORPLAN)

check-floorplan-final-selftest: $(CHECK_DB)
	@mkdir -p $(CHECK_BUILD)/floorplan_selftest
	sed -E '0,/u_queue0.u_data0.u_macro fakeram_256x128/s/(u_queue0.u_data0.u_macro fakeram_256x128 .*\) )(N|FN) ;/\1S ;/' \
	    $(FINAL_DEF) > $(CHECK_BUILD)/floorplan_selftest/rotated_macro.def
	@! cmp -s $(FINAL_DEF) $(CHECK_BUILD)/floorplan_selftest/rotated_macro.def || { echo "FAIL no macro was rotated"; exit 1; }
	@if CHECK_DEF=$(CHECK_BUILD)/floorplan_selftest/rotated_macro.def CHECK_LAYOUT_STAGE=final $(CHECK_FLOORPLAN) \
	    > $(CHECK_BUILD)/floorplan_selftest/check.log 2>&1; then echo "FAIL floorplan check passed a rotated macro"; exit 1; fi
	@grep "^FAIL macro .* orientation" $(CHECK_BUILD)/floorplan_selftest/check.log | sed 's/^FAIL /floorplan check caught: /' | grep . \
	    || { echo "FAIL floorplan check missed the rotated macro"; tail -5 $(CHECK_BUILD)/floorplan_selftest/check.log; exit 1; }

# IR MAP
# Drawn from the voltage files of the whole sign-off run's ir check, at 1.25 times peak power.
SIGNOFF_FULL = build/signoff/full
IR_MAP = $(PYTHON) checks/ir_map.py

ir-map:
	@mkdir -p $(CHECK_BUILD)
	$(IR_MAP) $(SIGNOFF_FULL) $(CHECK_BUILD)/ir_map.png

# The map must give the scaled drop of the case in tests/cases/ir_map, and fail on a copy without
# its VSS file and on one with a voltage that is no number.
IR_SELFTEST = $(CHECK_BUILD)/ir_selftest

ir-map-selftest:
	@rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)
	$(IR_MAP) tests/cases/ir_map $(IR_SELFTEST)/case.png --bin 30 > $(IR_SELFTEST)/case.log
	@grep -q "^VDD: worst drop at 1.25 times peak power 21.15 mV, 3.02% of 0.7 V at cell_42 .* over the 3.0% line" $(IR_SELFTEST)/case.log \
	    || { echo "FAIL IR map gave the wrong drop for the case"; cat $(IR_SELFTEST)/case.log; exit 1; }
	cp -r tests/cases/ir_map $(IR_SELFTEST)/missing && rm $(IR_SELFTEST)/missing/ir/VSS.voltage.csv
	@if $(IR_MAP) $(IR_SELFTEST)/missing $(IR_SELFTEST)/missing.png > $(IR_SELFTEST)/missing.log 2>&1; then \
	    echo "FAIL IR map passed a run without its VSS file"; exit 1; fi
	@sed 's/^FAIL /IR map caught: /' $(IR_SELFTEST)/missing.log
	cp -r tests/cases/ir_map $(IR_SELFTEST)/garbled && sed -i '20s/,0\.6[0-9]*$$/,0.69x/' $(IR_SELFTEST)/garbled/ir/VDD.voltage.csv
	@! cmp -s tests/cases/ir_map/ir/VDD.voltage.csv $(IR_SELFTEST)/garbled/ir/VDD.voltage.csv || { echo "FAIL no voltage was garbled"; exit 1; }
	@if $(IR_MAP) $(IR_SELFTEST)/garbled $(IR_SELFTEST)/garbled.png > $(IR_SELFTEST)/garbled.log 2>&1; then \
	    echo "FAIL IR map passed a voltage that is no number"; exit 1; fi
	@sed 's/^FAIL /IR map caught: /' $(IR_SELFTEST)/garbled.log

# FLOW CHECKS
# The routed stage against its constraints in each mode, with the router's violations and any negative
# slack held to the pending rows. The layout items are checked once, in the first mode.
FLOW_CHECK_STAGE ?= $(or $(CI_STAGE),6_2_eco)
FLOW_CHECK_DB = $(FLOW_BUILD)/$(FLOW_CHECK_STAGE).odb
FLOW_CHECK_BUILD = $(CHECK_BUILD)/flow
FLOW_CHECK_MODES = func shift
# The ECO stage's router writes its last report over the one before.
ROUTER_REPORT = $(FLOW_BUILD)/reports/$(if $(filter 6_2_eco,$(FLOW_CHECK_STAGE)),eco_drc,route_drc).rpt
PENDING = signoff/pending

# database, mode, constraints, pending rows, router report, run folder, layout items (1 or 0)
FLOW_CHECK = FLOW_CHECK_DB=$(1) FLOW_CHECK_MODE=$(2) FLOW_CHECK_SDC=$(3) FLOW_CHECK_PENDING=$(4) \
    FLOW_CHECK_ROUTER_REPORT=$(5) FLOW_CHECK_WORK=$(6) FLOW_CHECK_REPORT=$(6)/$(2).txt FLOW_CHECK_LAYOUT=$(7) \
    $(RUN_STAGE) checks/flow_checks.tcl > $(6)/$(2).log 2>&1

# run folder, mode
define show_flow_check
grep -E '^(PASS|FAIL|note) ' $(1)/$(2).log; \
grep -q "^flow checks ($(2)): " $(1)/$(2).log || { echo "FAIL the $(2) flow check stopped before its verdict"; tail -5 $(1)/$(2).log; }
endef

.PHONY: check-flow check-flow-selftest

check-flow: $(FLOW_CHECK_DB) checks/flow_checks.tcl flow/read_extracted.tcl flow/extract.tcl
	@rm -rf $(FLOW_CHECK_BUILD) && mkdir -p $(FLOW_CHECK_BUILD)
	@status=0; layout=1; \
	for mode in $(FLOW_CHECK_MODES); do \
	    $(call FLOW_CHECK,$(FLOW_CHECK_DB),$$mode,constraints/$(FLOW_TOP).$$mode.sdc,$(PENDING),$(ROUTER_REPORT),$(FLOW_CHECK_BUILD),$$layout) || status=1; \
	    $(call show_flow_check,$(FLOW_CHECK_BUILD),$$mode); \
	    layout=0; \
	done; \
	exit $$status

# The check must fail on a damaged copy of each input: the database with a macro moved off its tracks
# onto its neighbour, a supply pin cut, a loose piece of VDD and a net's wires removed; the func constraints without the
# delays of hp_credit_valid, with a pin that does not exist and with 1 ns of setup uncertainty; the
# router report with one more short; and the pending rows without routing and slack.
FLOW_SELFTEST = $(CHECK_BUILD)/flow_selftest

check-flow-selftest: $(FLOW_CHECK_DB) checks/flow_checks.tcl checks/flow_damage.tcl flow/read_extracted.tcl flow/extract.tcl
	@rm -rf $(FLOW_SELFTEST) && mkdir -p $(FLOW_SELFTEST)
	DAMAGE_DB=$(FLOW_CHECK_DB) DAMAGE_COPY=$(FLOW_SELFTEST)/damaged.odb $(RUN_STAGE) checks/flow_damage.tcl \
	    > $(FLOW_SELFTEST)/damage.log 2>&1 || { tail -20 $(FLOW_SELFTEST)/damage.log; exit 1; }
	grep -v hp_credit_valid constraints/$(FLOW_TOP).func.sdc > $(FLOW_SELFTEST)/func.sdc
	echo 'set_false_path -to [get_pins u_missing_cell/D]' >> $(FLOW_SELFTEST)/func.sdc
	echo 'set_clock_uncertainty -setup 1000 [all_clocks]' >> $(FLOW_SELFTEST)/func.sdc
	@test $$(grep -c hp_credit_valid constraints/$(FLOW_TOP).func.sdc) -ge 2 || { echo "FAIL no delay of hp_credit_valid was removed"; exit 1; }
	{ cat $(ROUTER_REPORT); printf 'violation type: Short\n\tsrcs: net:selftest_a net:selftest_b\n\tbbox = (10.0000, 10.0000) - (10.0180, 10.0180) on Layer M2\n'; } \
	    > $(FLOW_SELFTEST)/route_drc.rpt
	grep -v -E '^[^ ]+:(routing|slack)(:| )' $(PENDING) > $(FLOW_SELFTEST)/pending || true
	@if $(call FLOW_CHECK,$(FLOW_SELFTEST)/damaged.odb,func,$(FLOW_SELFTEST)/func.sdc,$(FLOW_SELFTEST)/pending,$(FLOW_SELFTEST)/route_drc.rpt,$(FLOW_SELFTEST),1); then \
	    echo "FAIL flow check passed the damaged inputs"; exit 1; fi
	@report=$(FLOW_SELFTEST)/func.txt; \
	macro=$$(sed -n 's/^damaged macro: \([^ ]*\) .*/\1/p' $(FLOW_SELFTEST)/damage.log); \
	supply=$$(sed -n 's/^damaged supply: //p' $(FLOW_SELFTEST)/damage.log); \
	net=$$(sed -n 's/^damaged wires: //p' $(FLOW_SELFTEST)/damage.log); \
	test -n "$$macro" -a -n "$$supply" -a -n "$$net" || { echo "FAIL the damage script named no damage"; cat $(FLOW_SELFTEST)/damage.log; exit 1; }; \
	missed=0; \
	for expected in \
	    "FAIL constraints/func: \[get_pins u_missing_cell/D\] matches nothing" \
	    "FAIL endpoints/func: hp_credit_valid is not constrained" \
	    "FAIL macros: $$macro at .* pins off their tracks" \
	    "FAIL macros: .*overlaps" \
	    "FAIL placement: " \
	    "FAIL supply: $$supply " \
	    "FAIL supply: shapes of VDD are not all joined" \
	    "FAIL wires: $$net has no wires" \
	    "FAIL opens: $$net is open" \
	    "FAIL router: .* pending lists no routing row" \
	    "FAIL setup/func: .* pending lists no slack row"; do \
	    line=$$(grep -m1 -e "$$expected" $$report) \
	        && echo "flow check caught: $${line#FAIL }" || { echo "FAIL flow check missed: $$expected"; missed=1; }; \
	done; \
	test $$missed -eq 0

# SIGN-OFF
# The whole sign-off run goes first and alone, since it takes about 36 GB. The own checks follow one
# at a time on the final layout, each run even after one has failed (-k), so that one run shows
# every miss. The run's recipe holds no sub-make, so that make -n only prints it.
SIGNOFF_CHECKS = check-scan check-scan-selftest check-reset-state check-reset-state-selftest check-bist check-bist-selftest \
    check-vt check-vt-selftest check-floorplan-final check-floorplan-final-selftest \
    check-clocks check-clocks-selftest ir-map ir-map-selftest

.PHONY: signoff signoff-run

# SIGNOFF_RECORD=1 makes the run rewrite runs/signoff.csv (--record) in place of comparing with it.
signoff-run: $(CHECK_DB) $(FLOW_BUILD)/final.gds $(MACRO_TIMING_LIB)
	@mkdir -p $(dir $(SIGNOFF_FULL))
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_FULL) 2>&1 | tee $(SIGNOFF_FULL).log

signoff: signoff-run
	@status=0; $(MAKE) -k -j1 --no-print-directory $(SIGNOFF_CHECKS) || status=1; \
	verdict=$$(tail -1 $(SIGNOFF_FULL).log 2>/dev/null); echo "sign-off run: $${verdict:-no verdict}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	if test $$status -ne 0; then echo "make signoff: failed (see the sign-off verdict and the checks above)"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS and every own check passed"
