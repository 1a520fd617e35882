# Registers whose next state revision 2 changes against release 1.1
u_channel0.u_input.decision_path$_DFFE_PP0P_
u_channel1.u_input.decision_path$_DFFE_PP0P_
u_ring_node.second_data[0]$_DFF_PP0_
u_ring_node.second_data[1]$_DFF_PP0_
