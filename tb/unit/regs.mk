# UNIT BENCHES: REGISTERS AND MEMORY BIST
# Each bench runs at several seeds in the simulator (random clock phase for the registers),
# then once as a Verilator build, and fails unless its last line is BENCH PASS.

ifndef SIMULATE
include tools/tools.mk
endif

UNIT_LOG_DIR ?= build/unit
UNIT_SEEDS ?= 1 2 3 4
UNIT_VERILATOR = verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j 2

.PHONY: unit-regs unit-mbist

unit-regs:
	@mkdir -p $(UNIT_LOG_DIR)/regs
	@for seed in $(UNIT_SEEDS); do \
	  $(call SIM_RUN,tb/unit/regs.f,hra_ahb_regs_tb,$$seed,$(SIM_PICOSECONDS)) \
	    > $(UNIT_LOG_DIR)/regs/seed$$seed.log 2>&1; \
	  tail -n 1 $(UNIT_LOG_DIR)/regs/seed$$seed.log | grep -qx 'BENCH PASS' \
	    || { echo "unit-regs: seed $$seed failed, see $(UNIT_LOG_DIR)/regs/seed$$seed.log"; exit 1; }; \
	done
	$(UNIT_VERILATOR) --Mdir $(UNIT_LOG_DIR)/regs/obj --top-module hra_ahb_regs_tb -f tb/unit/regs.f -o bench \
	  > $(UNIT_LOG_DIR)/regs/verilator.log 2>&1
	$(UNIT_LOG_DIR)/regs/obj/bench +verilator+seed+5 +verilator+rand+reset+2 | grep -v '^- ' > $(UNIT_LOG_DIR)/regs/verilator_run.log
	@tail -n 1 $(UNIT_LOG_DIR)/regs/verilator_run.log | grep -qx 'BENCH PASS' \
	  || { echo "unit-regs: Verilator run failed, see $(UNIT_LOG_DIR)/regs/verilator_run.log"; exit 1; }
	@echo "unit-regs: BENCH PASS"

unit-mbist:
	@mkdir -p $(UNIT_LOG_DIR)/mbist
	@for seed in $(UNIT_SEEDS); do \
	  $(call SIM_RUN,tb/unit/mbist.f,hra_mbist_tb,$$seed,$(SIM_PICOSECONDS)) \
	    > $(UNIT_LOG_DIR)/mbist/seed$$seed.log 2>&1; \
	  tail -n 1 $(UNIT_LOG_DIR)/mbist/seed$$seed.log | grep -qx 'BENCH PASS' \
	    || { echo "unit-mbist: seed $$seed failed, see $(UNIT_LOG_DIR)/mbist/seed$$seed.log"; exit 1; }; \
	done
	$(UNIT_VERILATOR) --Mdir $(UNIT_LOG_DIR)/mbist/obj --top-module hra_mbist_tb -f tb/unit/mbist.f -o bench \
	  > $(UNIT_LOG_DIR)/mbist/verilator.log 2>&1
	$(UNIT_LOG_DIR)/mbist/obj/bench +verilator+seed+5 +verilator+rand+reset+2 | grep -v '^- ' > $(UNIT_LOG_DIR)/mbist/verilator_run.log
	@tail -n 1 $(UNIT_LOG_DIR)/mbist/verilator_run.log | grep -qx 'BENCH PASS' \
	  || { echo "unit-mbist: Verilator run failed, see $(UNIT_LOG_DIR)/mbist/verilator_run.log"; exit 1; }
	@echo "unit-mbist: BENCH PASS"
