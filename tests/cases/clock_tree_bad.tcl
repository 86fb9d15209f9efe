# A late branch: eight buffers in front of one bus flop's clock pin, far over the skew limit
set pin [get_pins {u_passthrough.stage2[0]$_DFF_P_/CLK}]
for {set i 0} {$i < 8} {incr i} {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name late_clock -net_name late_clock
}
