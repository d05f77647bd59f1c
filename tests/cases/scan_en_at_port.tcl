# Alkaid-ROB scan enable held at its port

# Hold scan_en at its port as well as at the scan flip-flops
# The constant then reaches the test enable of every clock gate, the gates pass no clock, and the
# flip-flops behind them, the gated chain ends among them, go untimed.
set_case_analysis 1 [get_ports scan_en]
puts "shift case: scan_en held at its port"
