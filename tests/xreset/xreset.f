tests/xreset/xreset_tb.sv
