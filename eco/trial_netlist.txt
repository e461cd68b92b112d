eco_record_seen        A:sdfrbp_1/Q
eco_record_seen        A:a21oi_2/A2
eco_record_seen        B:mux2_2/A1
_22499_                A:a21oi_2/A1
_22588_                A:a21oi_2/B1
eco_record_seen_next_n A:a21oi_2/Y
eco_record_seen_next_n A:inv_2/A
eco_record_seen_next   A:inv_2/Y
eco_record_seen_next   A:sdfrbp_1/D
_22935_                B:mux2_2/S
_23015_                B:mux2_2/A0
eco_reply_value_6      B:mux2_2/X
eco_reply_value_6      _49737_/A2
_27194_                \u_core/u_revision_id/u_bit_0_high/L_HI
_26330_                \u_core/u_revision_id/u_bit_0_low/L_LO
_26334_                \u_core/u_revision_id/u_bit_1_high/L_HI
_27191_                \u_core/u_revision_id/u_bit_1_low/L_LO
