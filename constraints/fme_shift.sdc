# ---------------------------------------------------------------------------
# fme_shift.sdc            Scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

source [file join [file dirname [info script]] fme_common.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Streams
port_budget $core_outside 2000 {ref_valid ref_data[*] desc_valid desc_data[*] src_valid src_data[*] res_ready} \
                               {ref_ready desc_ready src_ready res_valid res_data[*]}

# Register port
port_budget $reg_outside  2000 {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}

# Scan chains 0 to 6 hold core_clk registers and chain 7 the reg_clk ones.
port_budget $core_outside 2000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
                               {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $reg_outside  2000 {scan_in[7]} {scan_out[7]}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set_input_delay 0 -clock core_clk [get_ports scan_en]

# scan_en is set before shifting starts and reaches the registers and clock
# gates of both domains, so one core_clk period bounds it, as for a reset.
set_max_delay 943 -ignore_clock_latency -from [get_ports scan_en]
# A hold check across the two domains means nothing for a static enable.
set_false_path -hold -from [get_ports scan_en]
