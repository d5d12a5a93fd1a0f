# A bad input for scripts/scan_shift: a shift-mode clock with scan_en held at 0, which selects no scan input.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_core_test}]
set_case_analysis 0 [get_ports scan_en]
