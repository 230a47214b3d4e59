# EQUIVALENCE
WRITE_REFERENCE = gatesyn ref
EQUIV_BUILD = $(FLOW_BUILD)/equiv
EQUIV_HINTS ?= $(SYNTH_BUILD)/stages
EQUIV_PLACED = 3_3_detail_place
EQUIV_THREADS ?= 4
EQUIV_SECONDS ?= 300
EQUIV_DAMAGE_AT = u_loopback.second_ip_value[5]

comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach lib,$(LIBS_SLOW),'$(lib)'))

.PHONY: equiv equiv-selftest equiv-routed equiv-routed-selftest

# PREPARED INPUTS
# The prover refuses a path through a symbolic link and inputs in its own folder, so every job runs in
# the resolved run folder with its inputs in in/ below it.
# run folder
define equiv_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	$(WRITE_REFERENCE) --top $(FLOW_TOP) $(addprefix --lib ,$(LIBS_SLOW)) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	    --remove-port scan_out --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

# run folder
define equiv_stages
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "synthesis wrote no stages in $(EQUIV_HINTS)"; exit 1; }
	cp -r $(EQUIV_HINTS) $(1)/in/stages
endef

# run folder, stage, netlist file in in/, settings for the netlist script
define equiv_netlist
	NETLIST_DB=$(FLOW_BUILD)/$(2).odb NETLIST_VERILOG=$(1)/in/$(3) $(4) \
	    $(RUN_STAGE) flow/netlist.tcl > $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; exit 1; }
endef

# run folder, golden and candidate in in/, hints
define equiv_job
	sed -e 's|@TOP@|$(FLOW_TOP)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@SECONDS@|$(EQUIV_SECONDS)|' -e 's|@GOLDEN@|$(2)|' -e 's|@CANDIDATE@|$(3)|' -e 's|@HINTS@|$(4)|' \
	    tools/equiv_job.yaml > $(1)/job.yaml
endef

# CHECK
# Only the expected exit status passes. For a proof that is 0, and an undecided proof (2), a refused
# input (3, 4) or a crash fails like a difference (1).
# run folder, label, expected exit status
define equiv_run
	@cd $$(realpath $(1)) || exit 1; start=$$(date +%s); \
	$(PROVE_EQUAL) job.yaml > run.log 2>&1; status=$$?; \
	echo "$(2): exit $$status in $$(( $$(date +%s) - start )) s, $$(grep -o '"peak_rss_mb":[0-9]*' report.json | cut -d: -f2) MB"; \
	grep -m1 "Verdict:" run.log || tail -20 run.log; \
	test $$status -eq $(3)
endef

# PLACED NETLIST
equiv: $(FLOW_BUILD)/$(EQUIV_STAGE).odb $(FLOW_NETLIST)
	$(call equiv_reference,$(EQUIV_BUILD))
	$(call equiv_stages,$(EQUIV_BUILD))
	$(call equiv_netlist,$(EQUIV_BUILD),$(EQUIV_STAGE),netlist.v,)
	$(call equiv_job,$(EQUIV_BUILD),reference.v,netlist.v,in/stages)
	$(call equiv_run,$(EQUIV_BUILD),equiv $(EQUIV_STAGE),0)

# One gate in the checksum patch of the translator is changed, and the prover must find the difference
# (exit 1). A pass or no answer fails the test.
equiv-selftest: $(FLOW_BUILD)/$(EQUIV_STAGE).odb $(FLOW_NETLIST)
	$(call equiv_reference,$(EQUIV_BUILD)_selftest)
	$(call equiv_stages,$(EQUIV_BUILD)_selftest)
	$(call equiv_netlist,$(EQUIV_BUILD)_selftest,$(EQUIV_STAGE),netlist.v,NETLIST_DAMAGE='$(EQUIV_DAMAGE_AT)')
	@grep "^damaged:" $(EQUIV_BUILD)_selftest/netlist.v.log
	$(call equiv_job,$(EQUIV_BUILD)_selftest,reference.v,netlist.v,in/stages)
	$(call equiv_run,$(EQUIV_BUILD)_selftest,equiv-selftest $(EQUIV_STAGE),1)

# ROUTED NETLIST
# The stages lead the search from the RTL to the synthesized netlist and pair the clock gates by name,
# so the copies that the tree builder makes leave every register behind them undecided. The routed
# netlist is therefore proved in two jobs: the RTL against the placed netlist with the
# stages, then the placed netlist against the routed one without them. In mode replace each job shows
# that every run of its candidate is a run of its golden, so together they prove the routed netlist
# against the RTL.
equiv-routed: $(RELEASE_NETLIST) $(FLOW_BUILD)/$(EQUIV_PLACED).odb $(FLOW_NETLIST)
	rm -rf $(EQUIV_BUILD)_routed
	$(call equiv_reference,$(EQUIV_BUILD)_routed/placed)
	$(call equiv_stages,$(EQUIV_BUILD)_routed/placed)
	$(call equiv_netlist,$(EQUIV_BUILD)_routed/placed,$(EQUIV_PLACED),placed.v,)
	$(call equiv_job,$(EQUIV_BUILD)_routed/placed,reference.v,placed.v,in/stages)
	$(call equiv_run,$(EQUIV_BUILD)_routed/placed,equiv-routed RTL against $(EQUIV_PLACED),0)
	mkdir -p $(EQUIV_BUILD)_routed/routed/in
	cp $(EQUIV_BUILD)_routed/placed/in/placed.v $(EQUIV_BUILD)_routed/placed/in/reference.v.boxes $(EQUIV_BUILD)_routed/routed/in/
	gzip -dc $(RELEASE_NETLIST) > $(EQUIV_BUILD)_routed/routed/in/routed.v
	$(call equiv_job,$(EQUIV_BUILD)_routed/routed,placed.v,routed.v,)
	$(call equiv_run,$(EQUIV_BUILD)_routed/routed,equiv-routed $(EQUIV_PLACED) against $(RELEASE_STAGE),0)

# The same gate is changed in the routed netlist, and the second job must find the difference.
equiv-routed-selftest: $(FLOW_BUILD)/$(RELEASE_STAGE).odb $(FLOW_BUILD)/$(EQUIV_PLACED).odb
	$(call equiv_reference,$(EQUIV_BUILD)_routed_selftest)
	$(call equiv_netlist,$(EQUIV_BUILD)_routed_selftest,$(EQUIV_PLACED),placed.v,)
	$(call equiv_netlist,$(EQUIV_BUILD)_routed_selftest,$(RELEASE_STAGE),routed.v,NETLIST_DAMAGE='$(EQUIV_DAMAGE_AT)')
	@grep "^damaged:" $(EQUIV_BUILD)_routed_selftest/routed.v.log
	$(call equiv_job,$(EQUIV_BUILD)_routed_selftest,placed.v,routed.v,)
	$(call equiv_run,$(EQUIV_BUILD)_routed_selftest,equiv-routed-selftest $(RELEASE_STAGE),1)
