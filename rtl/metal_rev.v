// Metal revision: the low byte of ID. Each bit has a tie-low and a tie-high
// cell of the kit side by side, and the bit's net comes from one of them, so
// that a later revision moves one short wire on metal only. The cells are
// kept through synthesis, and the flow marks them dont_touch so that dead
// logic removal and tie repair leave them as they are (flow/metal_rev.tcl).
// Revision 0x00: every bit comes from its tie-low, and every tie-high's
// output is open.
module metal_rev (
  output wire [7:0] rev
);

  wire [7:0] tie_lo;
  wire [7:0] tie_hi;
  (* keep *) sg13g2_tielo u_bit0_lo (.L_LO (tie_lo[0]));
  (* keep *) sg13g2_tiehi u_bit0_hi (.L_HI (tie_hi[0]));
  (* keep *) sg13g2_tielo u_bit1_lo (.L_LO (tie_lo[1]));
  (* keep *) sg13g2_tiehi u_bit1_hi (.L_HI (tie_hi[1]));
  (* keep *) sg13g2_tielo u_bit2_lo (.L_LO (tie_lo[2]));
  (* keep *) sg13g2_tiehi u_bit2_hi (.L_HI (tie_hi[2]));
  (* keep *) sg13g2_tielo u_bit3_lo (.L_LO (tie_lo[3]));
  (* keep *) sg13g2_tiehi u_bit3_hi (.L_HI (tie_hi[3]));
  (* keep *) sg13g2_tielo u_bit4_lo (.L_LO (tie_lo[4]));
  (* keep *) sg13g2_tiehi u_bit4_hi (.L_HI (tie_hi[4]));
  (* keep *) sg13g2_tielo u_bit5_lo (.L_LO (tie_lo[5]));
  (* keep *) sg13g2_tiehi u_bit5_hi (.L_HI (tie_hi[5]));
  (* keep *) sg13g2_tielo u_bit6_lo (.L_LO (tie_lo[6]));
  (* keep *) sg13g2_tiehi u_bit6_hi (.L_HI (tie_hi[6]));
  (* keep *) sg13g2_tielo u_bit7_lo (.L_LO (tie_lo[7]));
  (* keep *) sg13g2_tiehi u_bit7_hi (.L_HI (tie_hi[7]));

  assign rev = tie_lo;

endmodule
