# Core clock period of the speed grade, in ns. axi_clk and s_axi_aclk run at twice it.
set clk_period 11.111
