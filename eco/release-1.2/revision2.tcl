# PATH MODE 3 HOLDS
# While both mode bits of a channel are set, its decision register takes its
# own output, so a chirp boundary keeps the last path.
foreach channel {0 1} {
  set input u_channel${channel}.u_input
  set flop "${input}.decision_path\$_DFFE_PP0P_"
  eco_gate hold$channel nand2 hold_n [list A @${input}.chirp_mode\[1\]\$_DFFE_PP0P_/Q B @${input}.chirp_mode\[0\]\$_DFFE_PP0P_/Q]
  eco_gate hold$channel mux2 next [list A0 @$flop/Q A1 @$flop/D S hold_n]
  eco_drive hold$channel $flop D next
}

set bit0 {u_ring_node.second_data[0]$_DFF_PP0_}
set bit1 {u_ring_node.second_data[1]$_DFF_PP0_}
eco_gate revision nand2 id_read_n [list A @_137401_/Y B @_093413_/X]
eco_gate revision mux2 bit0 [list A0 LOW A1 @$bit0/D S id_read_n]
eco_gate revision inv bit1_n [list A @$bit1/D]
eco_gate revision nand2 bit1 [list A bit1_n B id_read_n]
eco_drive revision $bit0 D bit0
eco_drive revision $bit1 D bit1
