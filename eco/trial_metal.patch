# Metal-only change of the trial on the release 2.1 layout: revision 2 and the sticky STATUS bit 6
# record_seen. Cluster 65 takes the flag's next state and register, cluster 77 (84 um from the
# reply gate) the read-back mux. Existing nets are those of the routed netlist, each found by its
# function (eco/trial_nets.py).
revision 2

# NEXT STATE
net net6232 spare_65_a21oi/A1
net _22588_ spare_65_a21oi/B1
net eco_record_seen_next_n spare_65_a21oi/Y spare_65_inv/A
net eco_record_seen_next spare_65_inv/Y spare_65_flop/D
net eco_record_seen spare_65_flop/Q spare_65_a21oi/A2 spare_77_mux2/A1

# READ-BACK
net _22976_ spare_77_mux2/S
net _23015_ spare_77_mux2/A0
net eco_reply_value_6 spare_77_mux2/X
move _49737_/A2 eco_reply_value_6
