# Metal-only change of the trial on the release 2.2 layout: revision 2 and the sticky STATUS bit 6
# record_seen. Cluster 76 takes the flag's next state and register, cluster 26 the read-back, which
# sends the flag to the reply register's data inverter when STATUS is loaded. Existing nets are those
# of the routed netlist, each found by its function (eco/trial_nets.py), and a net that loses a pin
# is routed on Metal1 to Metal3 alone in the base, so that the change stays below Via3.
revision 2

# NEXT STATE
net net6133 spare_76_a21oi/A1
net net1371 spare_76_a21oi/B1
net eco_record_seen_next_n spare_76_a21oi/Y spare_76_inv/A
net eco_record_seen_next spare_76_inv/Y spare_76_flop/D
net eco_record_seen spare_76_flop/Q spare_76_a21oi/A2

# READ-BACK
net _22820_ spare_26_inv/A
net eco_status_n spare_26_inv/Y spare_26_nor2/B
net _23004_ spare_26_nor2/A
net eco_status_load spare_26_nor2/Y spare_26_mux2/S
net eco_record_seen_n spare_76_flop/Q_N spare_26_mux2/A1
net _22920_ spare_26_mux2/A0
net eco_reply_next_6_n spare_26_mux2/X
move _49536_/A eco_reply_next_6_n
