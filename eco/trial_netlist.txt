eco_record_seen        A:sdfrbp_1/Q
eco_record_seen        A:a21oi_2/A2
_23398_                A:a21oi_2/A1
_23064_                A:a21oi_2/B1
eco_record_seen_next_n A:a21oi_2/Y
eco_record_seen_next_n A:inv_2/A
eco_record_seen_next   A:inv_2/Y
eco_record_seen_next   A:sdfrbp_1/D
eco_record_seen_n      A:sdfrbp_1/Q_N
eco_record_seen_n      B:mux2_2/A1
_22792_                B:inv_2/A
eco_status_n           B:inv_2/Y
eco_status_n           B:nor2_2/B
_22530_                B:nor2_2/A
eco_status_load        B:nor2_2/Y
eco_status_load        B:mux2_2/S
_22920_                B:mux2_2/A0
eco_reply_next_6_n     B:mux2_2/X
eco_reply_next_6_n     _49536_/A
_27153_                \u_core/u_revision_id/u_bit_0_high/L_HI
_26101_                \u_core/u_revision_id/u_bit_0_low/L_LO
_26104_                \u_core/u_revision_id/u_bit_1_high/L_HI
_27150_                \u_core/u_revision_id/u_bit_1_low/L_LO
