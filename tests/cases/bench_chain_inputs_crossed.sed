# ----------------------------------------------------------------------------
# bench_chain_inputs_crossed.sed
# Flattened final netlist with scan inputs 0 and 1 crossed
# ----------------------------------------------------------------------------
s/= \\scan_in \[0\];$/= \\scan_in [9999];/
s/= \\scan_in \[1\];$/= \\scan_in [0];/
s/= \\scan_in \[9999\];$/= \\scan_in [1];/
