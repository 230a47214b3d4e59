# Hopak-HRA build, test and sign-off

SHELL := /bin/bash
TRACKER_ENTRIES ?= 32
# make equiv proves the placed netlist. make equiv-routed proves the routed netlist of RELEASE_STAGE
# through the placed one, since with the clock gate copies of the tree a direct proof gives no answer.
EQUIV_STAGE ?= 3_3_detail_place
export TRACKER_ENTRIES

include tools/tools.mk
include flow/flow.mk
-include tools/equiv.mk
-include murphi/model.mk
-include tb/bench.mk
-include tb/unit/unit.mk
-include tb/unit/regs.mk
-include checks/checks.mk

SIGNOFF_CONFIG = signoff/hopak_hra.toml
SIGNOFF_JOBS ?= 4

.PHONY: test ci-function ci-early unit signoff signoff-quick

# CI
# The function checks of sign-off, the unit benches, the flow through detailed placement, the early
# constraint check on the placed layout, the floorplan check and its own failure case, and equivalence
# of the placed netlist.
test: ci-function unit place ci-early check-floorplan check-floorplan-selftest equiv

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function

ci-early: $(FLOW_BUILD)/3_3_detail_place.odb $(MACRO_TIMING_LIB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_3_detail_place.def --out build/signoff/early

unit: unit-tracker unit-regs unit-mbist

# SIGN-OFF
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/quick
