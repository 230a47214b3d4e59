rtl/hra_tracker.sv
tb/unit/hra_tracker_tb.sv
