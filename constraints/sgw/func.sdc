# CLOCKS
create_clock -name clk -period 781.25 [get_ports clk]

# The divided clocks are defined on the outputs of their scan muxes, past the
# divider registers, because the tree builder stops at a clock defined on a
# register's own output.
create_generated_clock -name clk_h -source [get_ports clk] -divide_by 2 [get_pins u_clocks.u_clk_h_mux.u_mux/Y]
# clk_q rises with clk_h after every div_sync, so both start at edge 0 of clk.
create_generated_clock -name clk_q -source [get_ports clk] -divide_by 4 [get_pins u_clocks.u_clk_q_mux.u_mux/Y]

create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 23.4375 [get_clocks clk]
set_clock_uncertainty -setup 46.875 [get_clocks clk_h]
set_clock_uncertainty -setup 93.75 [get_clocks clk_q]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_h clk_q pclk}]

# MODE
# Functional mode selects clk and pclk in the clock center.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode.
# The timer checks the scan registers' SI pins whatever scan_en holds, so
# the layout's repair sees the shift paths in this mode too.
set_case_analysis 0 [get_ports scan_en]

# DERATES
source constraints/derates.tcl
sgw_derate {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46}

# PORTS
# The block's timing views are written without driving cells, because the
# timing model would add the driver to every arc. constraints/sgw/view.sdc
# sets block_view to leave them out.
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 5 [get_ports {cxl_data_ready cxl_snp_ready cxl_req_valid cxl_req_addr cxl_req_tag cxl_rsp_valid cxl_rsp_hit}]

source /opt/signoff/sdc.tcl

# CXL.CACHE IN CLK_H
set cxl_edge [at_mean_arrival clk_h]
set cxl_inputs [get_ports {cxl_data_valid cxl_data_tag cxl_data cxl_snp_valid cxl_snp_addr cxl_req_ready cxl_rsp_ready}]
set cxl_outputs [get_ports {cxl_data_ready cxl_snp_ready cxl_req_valid cxl_req_addr cxl_req_tag cxl_rsp_valid cxl_rsp_hit}]
set_input_delay {*}$cxl_edge -max 700 $cxl_inputs
set_input_delay {*}$cxl_edge -min 0 $cxl_inputs
set_output_delay {*}$cxl_edge -max 700 $cxl_outputs
set_output_delay {*}$cxl_edge -min 0 $cxl_outputs

# QUEUE MANAGER AND DMA IN CLK_Q
set slow_edge [at_mean_arrival clk_q]
set slow_inputs [get_ports {qm_valid qm_req dma_ready}]
set slow_outputs [get_ports {qm_ready dma_valid dma_frag}]
set_input_delay {*}$slow_edge -max 1700 $slow_inputs
set_input_delay {*}$slow_edge -min 0 $slow_inputs
set_output_delay {*}$slow_edge -max 1700 $slow_outputs
set_output_delay {*}$slow_edge -min 0 $slow_outputs

# APB IN PCLK
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# DIVIDER PHASE IN CLK
# The divider registers take clk at the trunk, ahead of the tree, so that
# the divided clocks reach their registers at their insertion targets.
# div_sync leaves a register of the chip clock controller that is clocked at
# the chip's trunk as well, so it is timed from the clock's edge at the clk
# pin, not from the tree's mean (pin timing, as sign-off's budget for it
# states). It gets 40% of the cycle outside, which leaves the rest for the
# wire to the clock center.
set clk_edge [at_mean_arrival clk]
set_input_delay -clock clk -max [expr {0.4 * 781.25}] [get_ports div_sync]
set_input_delay -clock clk -min 0 [get_ports div_sync]

# RESETS
# The resets carry a delay of 0 so that no input is left without one. The
# bounds below replace their timing.
set_input_delay -clock clk 0 [get_ports {rst_n por_n}]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n and por_n are asynchronous and reach only the clear pins of reset
# synchronizers, so their wires are bounded to one clk period. Each
# synchronizer output is taken by one capture register of its own clock.
set_max_delay -ignore_clock_latency 781.25 -from [get_ports {rst_n por_n}]
# Assertion is asynchronous and release is synchronized, so no hold check.
set_false_path -hold -from [get_ports {rst_n por_n}]
# presetn is asynchronous and reaches only the clear pins of reset
# synchronizers in pclk and clk.
set_max_delay -ignore_clock_latency 781.25 -from [get_ports presetn]
# Assertion is asynchronous and release is synchronized, so no hold check.
set_false_path -hold -from [get_ports presetn]

# APB HANDSHAKE
# Request and configuration words go from pclk to clk through synchronizers
# and are held while they are sampled, so they need only arrive within one clk
# period.
set_max_delay -ignore_clock_latency 781.25 -from [get_clocks pclk] -to [get_clocks clk]
# The synchronized request and the held words give the hold margin.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and read data go back from clk to pclk in the same way.
set_max_delay -ignore_clock_latency 781.25 -from [get_clocks clk] -to [get_clocks pclk]
# The synchronized acknowledge and the held read data give the hold margin.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN
# The chains are idle in functional mode. Their ports, and scan_clk, whose
# mux input is switched off here, get a tenth of the cycle outside.
set scan_outside [expr {0.1 * 781.25}]
set_input_delay {*}$clk_edge -max $scan_outside [get_ports {scan_in scan_clk}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in scan_clk}]
set_output_delay {*}$clk_edge -max $scan_outside [get_ports scan_out]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out]

# The chain ports pass straight to the lanes' chains, up to 530 um away, and
# the timer checks a scan register's SI whatever scan_en holds. With scan_en
# low no register takes SI, so no value on scan_in reaches a register and
# scan_out carries no functional data. The equivalence of the netlist with
# the RTL at scan_en = 0, where scan_in is unread and scan_out is left out,
# proves it (make equiv-final). Shift mode times these paths.
set_false_path -from [get_ports scan_in]
# scan_out likewise carries the chains alone.
set_false_path -to [get_ports scan_out]
