# Scan ports (ps): chains 0 to 63 on clk, chain 64 on reg_clk

source /opt/signoff/sdc.tcl

# In shift mode the tester takes a fifth of the period on each side. In the
# functional mode it reads no chain, so there the ports keep only a token
# share of the core period.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 64} {incr chain} {
    lappend core_chain_in scan_in\[$chain\]
    lappend core_chain_out scan_out\[$chain\]
}
set core_side [at_mean_arrival clk]
set core_share [expr {$tester_share * $clk_period}]
set_input_delay {*}$core_side -max $core_share [get_ports $core_chain_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_chain_in]
set_output_delay {*}$core_side -max $core_share [get_ports $core_chain_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_chain_out]

set host_side [at_mean_arrival reg_clk]
set host_share [expr {$tester_share * $reg_clk_period}]
set_input_delay {*}$host_side -max $host_share [get_ports {scan_in[64]}]
set_input_delay {*}$host_side -min 0 [get_ports {scan_in[64]}]
set_output_delay {*}$host_side -max $host_share [get_ports {scan_out[64]}]
set_output_delay {*}$host_side -min 0 [get_ports {scan_out[64]}]
