# Hopak-HRA build, test and sign-off

SHELL := /bin/bash
TRACKER_ENTRIES ?= 32
# make equiv proves the placed netlist. make equiv-routed proves the routed netlist of RELEASE_STAGE
# through the placed one, since with the clock gate copies of the tree a direct proof gives no answer.
EQUIV_STAGE ?= 3_3_detail_place
export TRACKER_ENTRIES

include tools/tools.mk
include flow/flow.mk
include flow/cuts.mk
-include tools/equiv.mk
-include murphi/model.mk
-include tb/bench.mk
-include runs/gating.mk
-include tb/unit/unit.mk
-include tb/unit/regs.mk
-include checks/checks.mk
-include runs/power.mk
include flow/handoff.mk

SIGNOFF_CONFIG = signoff/hopak_hra.toml
SIGNOFF_JOBS ?= 4

.PHONY: test ci-function ci-early ci-scan ci-equiv unit signoff signoff-quick

# CI
# The function checks of sign-off with mutants and coverage, the unit benches, the flow through
# detailed routing and its ECO stage with the flow checks and their failing cases, the early
# constraint check on the placed layout, the floorplan and scan checks with their failing cases, and
# equivalence of the routed netlist (through the placed one) with its failing case. The routed checks
# read the ECO stage, whose layout is the one that sign-off judges. Run it with make -j, since
# sign-off and the unit benches go beside the flow and each check starts once its stage is written.
CI_STAGE = 6_2_eco

test: ci-function unit route $(FLOW_BUILD)/$(CI_STAGE).odb check-flow check-flow-selftest ci-early check-floorplan check-floorplan-selftest ci-scan ci-equiv

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

ci-early: $(FLOW_BUILD)/3_3_detail_place.odb $(MACRO_TIMING_LIB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_3_detail_place.def --out build/signoff/early

# The chains are traced and shifted in the routed netlist, so that the buffers that repair adds on
# them are simulated too.
ci-scan: $(FLOW_BUILD)/$(CI_STAGE).odb
	$(MAKE) --no-print-directory check-scan check-scan-selftest CHECK_STAGE=$(CI_STAGE)

# Both recursive steps stamp the stages again, so they take turns.
ci-equiv: $(FLOW_BUILD)/$(CI_STAGE).odb | ci-scan
	$(MAKE) --no-print-directory equiv-routed equiv-routed-selftest RELEASE_STAGE=$(CI_STAGE)

unit: unit-tracker unit-regs unit-mbist unit-queue

# SIGN-OFF
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/quick
