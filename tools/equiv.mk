# EQUIVALENCE
WRITE_REFERENCE = gatesyn ref
EQUIV_STAGE ?= $(word 1,$(subst :, ,$(lastword $(STAGES))))
EQUIV_BUILD = $(FLOW_BUILD)/equiv
EQUIV_HINTS ?= $(SYNTH_BUILD)/stages
EQUIV_THREADS ?= 4
EQUIV_SECONDS ?= 300
EQUIV_DAMAGE_AT = u_loopback.second_ip_value[5]

comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach lib,$(LIBS_SLOW),'$(lib)'))

.PHONY: equiv equiv-selftest equiv-routed

# PREPARED INPUTS
# The prover refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved run folder with every input in in/ below it, the synthesis stages included.
# run folder, settings for the netlist script
define equiv_inputs
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "synthesis wrote no stages in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(WRITE_REFERENCE) --top $(FLOW_TOP) $(addprefix --lib ,$(LIBS_SLOW)) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	    --remove-port scan_out --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(if $(3),gzip -dc $(3) > $(1)/in/netlist.v || exit 1,NETLIST_DB=$(FLOW_BUILD)/$(EQUIV_STAGE).odb NETLIST_VERILOG=$(1)/in/netlist.v $(2) \
	    $(RUN_STAGE) flow/netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; })
	cp -r $(EQUIV_HINTS) $(1)/in/stages
	sed -e 's|@TOP@|$(FLOW_TOP)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@SECONDS@|$(EQUIV_SECONDS)|' tools/equiv_job.yaml > $(1)/job.yaml
endef

# CHECK
# Only exit 0 is a pass. An undecided proof (2), a refused input (3, 4) or a crash fails like a difference.
equiv: $(FLOW_BUILD)/$(EQUIV_STAGE).odb $(FLOW_NETLIST)
	$(call equiv_inputs,$(EQUIV_BUILD),)
	@cd $$(realpath $(EQUIV_BUILD)) || exit 1; start=$$(date +%s); \
	$(PROVE_EQUAL) job.yaml > run.log 2>&1; status=$$?; \
	echo "equiv $(EQUIV_STAGE): exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -m1 "Verdict:" run.log || tail -20 run.log; \
	test $$status -eq 0

# SELF-TEST
# One gate in the checksum patch of the translator is changed, and the prover must find the difference
# (exit 1). A pass or no answer fails the test.
equiv-selftest: $(FLOW_BUILD)/$(EQUIV_STAGE).odb $(FLOW_NETLIST)
	$(call equiv_inputs,$(EQUIV_BUILD)_selftest,NETLIST_DAMAGE='$(EQUIV_DAMAGE_AT)')
	@grep "^damaged:" $(EQUIV_BUILD)_selftest/netlist.log
	@cd $$(realpath $(EQUIV_BUILD)_selftest) || exit 1; start=$$(date +%s); \
	$(PROVE_EQUAL) job.yaml > run.log 2>&1; status=$$?; \
	echo "equiv-selftest $(EQUIV_STAGE): exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -m1 "Verdict:" run.log || tail -20 run.log; \
	test $$status -eq 1

# ROUTED NETLIST
# The routed netlist is committed as the flow wrote it (make release-netlist), so CI proves it against
# the RTL without routing again. The hints come from the synthesis of the same RTL.
equiv-routed: $(RELEASE_NETLIST) $(FLOW_NETLIST)
	$(call equiv_inputs,$(EQUIV_BUILD)_routed,,$(RELEASE_NETLIST))
	@cd $$(realpath $(EQUIV_BUILD)_routed) || exit 1; start=$$(date +%s); \
	$(PROVE_EQUAL) job.yaml > run.log 2>&1; status=$$?; \
	echo "equiv routed netlist: exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -m1 "Verdict:" run.log || tail -20 run.log; \
	test $$status -eq 0
