tests/scan/scan_flush_tb.sv
