# CLOCKS
# The four clock muxes select scan_clk, which bypasses the dividers.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode selects scan_clk in the clock center.
set_case_analysis 1 [get_ports scan_mode]
# Every scan register shifts.
set_case_analysis 1 [get_ports scan_en]

# DERATES
source constraints/derates.tcl
sgw_derate {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46}

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS IN SCAN_CLK
source /opt/signoff/sdc.tcl

set scan_outside [expr {0.4 * 10000}]
set scan_edge [at_mean_arrival scan_clk]

# clk and pclk reach nothing while their mux inputs are switched off, and
# take the same delay as the other inputs.
set inputs [get_ports {scan_in clk pclk rst_n por_n presetn div_sync
  cxl_data_valid cxl_data_tag cxl_data cxl_snp_valid cxl_snp_addr cxl_req_ready cxl_rsp_ready
  qm_valid qm_req dma_ready apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$scan_edge -max $scan_outside $inputs
set_input_delay {*}$scan_edge -min 0 $inputs

set_output_delay {*}$scan_edge -max $scan_outside [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

