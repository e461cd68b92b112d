# Metal-only change of the trial on the release 2.1 layout: revision 2 and the sticky STATUS bit 6
# record_seen. Cluster 77 takes the flag's next state and register, cluster 25 the read-back, which
# sends the flag to the reply register's data inverter when STATUS is loaded. Existing nets are those
# of the routed netlist, each found by its function (eco/trial_nets.py), and a net that loses a pin
# is routed on Metal1 and Metal2 alone in the base, so that the change stays below Via3.
revision 2

# NEXT STATE
net net6220 spare_77_a21oi/A1
net _22588_ spare_77_a21oi/B1
net eco_record_seen_next_n spare_77_a21oi/Y spare_77_inv/A
net eco_record_seen_next spare_77_inv/Y spare_77_flop/D
net eco_record_seen spare_77_flop/Q spare_77_a21oi/A2

# READ-BACK
net _22935_ spare_25_inv/A
net eco_status_n spare_25_inv/Y spare_25_nor2/B
net _22956_ spare_25_nor2/A
net eco_status_load spare_25_nor2/Y spare_25_mux2/S
net eco_record_seen_n spare_77_flop/Q_N spare_25_mux2/A1
net _23016_ spare_25_mux2/A0
net eco_reply_next_6_n spare_25_mux2/X
move _49738_/A eco_reply_next_6_n
