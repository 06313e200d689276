# Bad netlist for the reset check: port 2's hresp flop has lost its reset, so it keeps its power-up unknown
/ahb2_hresp_reg *(/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
