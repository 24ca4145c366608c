set "::so::activity(clk)" {2.25e+09 0.5}
set "::so::activity(u_root_gate/u_icg/CLK)" {2.25e+09 0.5}
set "::so::activity(u_root_gate/u_icg/GCLK)" {0 0}
set "::so::activity(u_bist/address\[0\]_reg/CLK)" {0 0}
set "::so::activity(u_bist/address\[0\]_reg/QN)" {0 1}
set "::so::activity(u_lane0.u_bist.address\[0\]_reg.CLK)" {0 0}
set "::so::activity(tile0_valid)" {0 0}
