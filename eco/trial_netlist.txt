eco_record_seen        A:sdfrbp_1/Q
eco_record_seen        A:a21oi_2/A2
_22499_                A:a21oi_2/A1
_22588_                A:a21oi_2/B1
eco_record_seen_next_n A:a21oi_2/Y
eco_record_seen_next_n A:inv_2/A
eco_record_seen_next   A:inv_2/Y
eco_record_seen_next   A:sdfrbp_1/D
eco_record_seen_n      A:sdfrbp_1/Q_N
eco_record_seen_n      B:mux2_2/A1
_22976_                B:inv_2/A
eco_status_n           B:inv_2/Y
eco_status_n           B:nor2_2/B
_22988_                B:nor2_2/A
eco_status_load        B:nor2_2/Y
eco_status_load        B:mux2_2/S
_23016_                B:mux2_2/A0
eco_reply_next_6_n     B:mux2_2/X
eco_reply_next_6_n     _49738_/A
_27194_                \u_core/u_revision_id/u_bit_0_high/L_HI
_26330_                \u_core/u_revision_id/u_bit_0_low/L_LO
_26334_                \u_core/u_revision_id/u_bit_1_high/L_HI
_27191_                \u_core/u_revision_id/u_bit_1_low/L_LO
