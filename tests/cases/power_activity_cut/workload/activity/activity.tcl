set "::so::activity(core_clk)" {2.2999e+08 0.499998}
set "::so::activity(io_clk)" {1e+08 0.5}
set "::so::activity(host_valid)" {0 1}
set "::so::activity(host_data\[0\])" {2.53e+07 0.52235}
set "::so::activity(u_core.u_clock_ctrl.u_gate_array.u_cell.CLK)" {2.2999e+08 0.499998}
set "::so::activity(u_core.u_clock_ctrl.u_gate_array.u_cell.GATE)" {0 1}
