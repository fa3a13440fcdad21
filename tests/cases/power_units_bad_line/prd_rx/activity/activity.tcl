set "::so::activity(clk)" {2.5e+08 0.5}
set "::so::activity(count_en)" {2.5e+06 0.05}
set "::so::activity(clkbuf_0_clk.A)" {2.5e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {2.5e+08 0.5}
set "::so::activity(u_cnt.u_gate.u_cell.CLK)" {2.5e+08 0.5}
set "::so::activity(u_cnt.u_gate.u_cell.GATE)" {2.5e+06 0.05}
set "::so::activity(u_cnt.u_gate.u_cell.GCLK)" {1.25e+07 0.025}
set "::so::activity(u_cnt.count[0].CLK)" {1.25e+07 0.025}
set "::so::activity(u_cnt.count[1].CLK)" {1.25e+07 0.025}
set "::so::activity(u_cnt.flag.CLK)" {2.5e+08}
