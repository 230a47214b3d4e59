# TOP-LEVEL BENCH
# Every run in the simulator at a few seeds, then every run of a Verilator build from a random start,
# as the gate-level runs begin. A run fails unless its last line is BENCH PASS and the simulator
# exits with 0. The simulator reports a failed assertion and runs on to BENCH PASS, but exits with 1.

ifndef SIMULATE
include tools/tools.mk
endif

BENCH_TOP ?= hopak_hra_tb
BENCH_RUNS ?= workload heavy latency order full overflow credit resets reset_min ahb bist errors banks
BENCH_SEEDS ?= 1 2
# The saturated runs fail below one segment a cycle. Each case is a run at a simulator seed
# of its own (run:seed). Workload at 25 once gave 0.9985, the next seeds are those of 1 to 400
# at which the 8-entry bypass FIFO of release 1.0 lost cycles (0.9975 to 0.9998), and at 765 and
# 1035 the 11 entries alone lost cycles while a held SOP waited on its flow's bypass packet. At 118,
# 513, 721 and 1095 a fence bit set on a bypass SOP already being read held back a fenced head.
# Banks at 1545 lost a cycle with two hairpin entries a bank.
BENCH_FULL_RATE ?= workload heavy
BENCH_CASES ?= workload:25 $(addprefix workload:,8 46 50 55 77 82 89 101 117 132 158 159 231 256 258 266 \
    267 282 304 324 338 346 349 365 376 765 1035 118 513 721 1095) banks:1545
# From a random start at seed 5 these runs once stopped at 0 ns on an RTL assertion.
BENCH_RANDOM_CASES ?= resets:5 order:5 overflow:5
# From a random start at seed 633 banks lost a cycle on mo_ with two hairpin entries a bank,
# where a hairpin push closed a bank that a run of reads had kept full.
BENCH_BANK_CASES ?= banks:633
BENCH_DIR ?= build/bench
BENCH_CLOCK = +period_ns=0.68
BENCH_SOURCES = design.json tb/tb.f $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv tb/models/*.v)
BENCH_VERILATOR ?= verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -j 4

.PHONY: bench bench-sim bench-verilator

bench: bench-sim bench-verilator

# The design's own file list comes first, then the bench's
$(BENCH_DIR)/files.f: design.json tb/tb.f
	@mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	cat tb/tb.f >> $@

bench-sim: $(BENCH_DIR)/files.f
	@for job in $(foreach run,$(BENCH_RUNS),$(foreach seed,$(BENCH_SEEDS),$(run):$(seed))) $(BENCH_CASES); do \
	  run=$${job%%:*}; seed=$${job##*:}; \
	  rate=$$(case " $(BENCH_FULL_RATE) " in *" $$run "*) echo +full_rate;; esac); \
	  $(call SIM_RUN,$<,$(BENCH_TOP),$$seed,+test=$$run $$rate $(BENCH_CLOCK)) \
	    > $(BENCH_DIR)/$$run.$$seed.log 2>&1; \
	  status=$$?; \
	  [ $$status -eq 0 ] && tail -n 1 $(BENCH_DIR)/$$run.$$seed.log | grep -qx 'BENCH PASS' \
	    || { echo "bench-sim: $$run at seed $$seed failed (exit $$status), see $(BENCH_DIR)/$$run.$$seed.log"; exit 1; }; \
	done
	@echo "bench-sim: BENCH PASS"

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) -f $< -o bench \
	  > $(BENCH_DIR)/verilator.log 2>&1

bench-verilator: $(BENCH_DIR)/obj/bench
	@for job in $(addsuffix :3,$(BENCH_RUNS)) $(BENCH_RANDOM_CASES) $(BENCH_BANK_CASES); do \
	  run=$${job%%:*}; seed=$${job##*:}; \
	  $< +test=$$run +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 $(BENCH_CLOCK) \
	    > $(BENCH_DIR)/$$run.$$seed.verilator.out 2>&1; \
	  status=$$?; \
	  grep -v '^- ' $(BENCH_DIR)/$$run.$$seed.verilator.out > $(BENCH_DIR)/$$run.$$seed.verilator.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(BENCH_DIR)/$$run.$$seed.verilator.log | grep -qx 'BENCH PASS' \
	    || { echo "bench-verilator: $$run at seed $$seed failed (exit $$status), see $(BENCH_DIR)/$$run.$$seed.verilator.log"; exit 1; }; \
	done
	@echo "bench-verilator: BENCH PASS"
