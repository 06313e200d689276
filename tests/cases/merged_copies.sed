# Bad netlist for the copy count: copy 2 of port 1's store data register is gone, as if synthesis had merged it into copy 0
/^ *\\l2_copy_reg\$catmint_l2\.u_port1\.u_wdata_copy2 /,/);/d
