// Metal-programmable revision field, read by the TAP into IDCODE bits 31:28.
module revision_id (
  output logic [3:0] revision
);

  // REVISION CELLS
  // Each bit has a tie-high and a tie-low cell placed side by side, and its net joins one of them.
  // A metal change moves the net to the other cell, so the base layers stay as they are.
  // Revision 1: bit 0 high, bits 3:1 low.
  (* keep *) sg13g2_tiehi u_bit_0_high (.L_HI (revision[0]));
  (* keep *) sg13g2_tielo u_bit_0_low  (.L_LO ());

  (* keep *) sg13g2_tiehi u_bit_1_high (.L_HI ());
  (* keep *) sg13g2_tielo u_bit_1_low  (.L_LO (revision[1]));

  (* keep *) sg13g2_tiehi u_bit_2_high (.L_HI ());
  (* keep *) sg13g2_tielo u_bit_2_low  (.L_LO (revision[2]));

  (* keep *) sg13g2_tiehi u_bit_3_high (.L_HI ());
  (* keep *) sg13g2_tielo u_bit_3_low  (.L_LO (revision[3]));

endmodule
