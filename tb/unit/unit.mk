# UNIT BENCH: FLOW TRACKER
# The bench runs at its own table size of 8 at several seeds, once at the planned size of 128,
# and once as a Verilator build. A run fails on a simulator error or unless its last line is BENCH PASS.

ifndef SIMULATE
include tools/tools.mk
endif

UNIT_LOG_DIR ?= build/unit
UNIT_SEEDS ?= 1 2 3 4
UNIT_VERILATOR ?= verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j 2

.PHONY: unit-tracker

unit-tracker:
	@mkdir -p $(UNIT_LOG_DIR)/tracker
	@for seed in $(UNIT_SEEDS); do \
	  $(call SIM_RUN,tb/unit/hra_tracker.f,hra_tracker_tb,$$seed,$(SIM_PICOSECONDS)) \
	    > $(UNIT_LOG_DIR)/tracker/seed$$seed.log 2>&1 \
	    && tail -n 1 $(UNIT_LOG_DIR)/tracker/seed$$seed.log | grep -qx 'BENCH PASS' \
	    || { echo "unit-tracker: seed $$seed failed, see $(UNIT_LOG_DIR)/tracker/seed$$seed.log"; exit 1; }; \
	done
	@$(call SIM_RUN,tb/unit/hra_tracker.f,hra_tracker_tb,1,$(SIM_PICOSECONDS) $(call SIM_PARAMETER,ENTRIES=128)) \
	  > $(UNIT_LOG_DIR)/tracker/entries128.log 2>&1 \
	  && tail -n 1 $(UNIT_LOG_DIR)/tracker/entries128.log | grep -qx 'BENCH PASS' \
	  || { echo "unit-tracker: 128 entries failed, see $(UNIT_LOG_DIR)/tracker/entries128.log"; exit 1; }
	$(UNIT_VERILATOR) --Mdir $(UNIT_LOG_DIR)/tracker/obj --top-module hra_tracker_tb -f tb/unit/hra_tracker.f -o bench \
	  > $(UNIT_LOG_DIR)/tracker/verilator.log 2>&1
	$(UNIT_LOG_DIR)/tracker/obj/bench +verilator+seed+5 +verilator+rand+reset+2 | grep -v '^- ' > $(UNIT_LOG_DIR)/tracker/verilator_run.log
	@tail -n 1 $(UNIT_LOG_DIR)/tracker/verilator_run.log | grep -qx 'BENCH PASS' \
	  || { echo "unit-tracker: Verilator run failed, see $(UNIT_LOG_DIR)/tracker/verilator_run.log"; exit 1; }
	@echo "unit-tracker: BENCH PASS"

# UNIT BENCH: BANK WRITE ENTRIES
# Four reads of one bank in a row beside four hairpin pushes, then random streams over the
# four queues' slots, at several seeds and once as a Verilator build.
.PHONY: unit-queue

unit-queue:
	@mkdir -p $(UNIT_LOG_DIR)/queue
	@for seed in $(UNIT_SEEDS); do \
	  $(call SIM_RUN,tb/unit/hra_queue.f,hra_queue_tb,$$seed,$(SIM_PICOSECONDS) +seed=$$seed) \
	    > $(UNIT_LOG_DIR)/queue/seed$$seed.log 2>&1 \
	    && tail -n 1 $(UNIT_LOG_DIR)/queue/seed$$seed.log | grep -qx 'BENCH PASS' \
	    || { echo "unit-queue: seed $$seed failed, see $(UNIT_LOG_DIR)/queue/seed$$seed.log"; exit 1; }; \
	done
	$(UNIT_VERILATOR) --assert --Mdir $(UNIT_LOG_DIR)/queue/obj --top-module hra_queue_tb -f tb/unit/hra_queue.f -o bench \
	  > $(UNIT_LOG_DIR)/queue/verilator.log 2>&1
	$(UNIT_LOG_DIR)/queue/obj/bench +seed=5 +verilator+seed+5 +verilator+rand+reset+2 | grep -v '^- ' > $(UNIT_LOG_DIR)/queue/verilator_run.log
	@tail -n 1 $(UNIT_LOG_DIR)/queue/verilator_run.log | grep -qx 'BENCH PASS' \
	  || { echo "unit-queue: Verilator run failed, see $(UNIT_LOG_DIR)/queue/verilator_run.log"; exit 1; }
	@echo "unit-queue: BENCH PASS"
