outside metal and via
sky130_fd_sc_hd__nand2
