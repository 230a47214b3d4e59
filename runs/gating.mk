# CLOCK GATING TABLES
# The workload run of the bench again, with the load condition of each candidate counted by a
# bound probe, then the tables from the sign-off run's activity, power and netlist. The run is
# the Verilator build at seed 1 that sign-off's activity run uses, so both count the same cycles.
GATING_BUILD ?= build
GATING_DIR = build/gating

$(GATING_DIR)/files.f: $(BENCH_DIR)/files.f runs/gating_probe.sv
	@mkdir -p $(GATING_DIR)
	cat $< > $@
	echo runs/gating_probe.sv >> $@

$(GATING_DIR)/obj/bench: $(GATING_DIR)/files.f $(BENCH_SOURCES) runs/gating_probe.sv
	$(BENCH_VERILATOR) --Mdir $(GATING_DIR)/obj --top-module $(BENCH_TOP) -f $< -o bench \
	  > $(GATING_DIR)/verilator.log 2>&1

$(GATING_DIR)/workload.log: $(GATING_DIR)/obj/bench
	$< +verilator+seed+1 +test=workload $(BENCH_CLOCK) > $@ 2>&1
	@grep -qx 'BENCH PASS' $@ || { echo "gating: the workload run failed, see $@"; exit 1; }

.PHONY: gating-table
gating-table: $(GATING_DIR)/workload.log
	python3 runs/gating_table.py --build $(GATING_BUILD) --probe $< --out doc/clock_gating_tables.inc
