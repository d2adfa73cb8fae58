// One group of spare kit cells, with every input tied low and every output open
module spare_cells;

  logic tie_low;
  logic inv_out_0;
  logic inv_out_1;
  logic nand_out_0;
  logic nand_out_1;
  logic nor_out_0;
  logic nor_out_1;
  logic and_out;
  logic or_out;
  logic aoi_out;
  logic oai_out;
  logic xor_out;
  logic mux_out_0;
  logic mux_out_1;
  logic flop_q_0;
  logic flop_q_n_0;
  logic flop_q_1;
  logic flop_q_n_1;
  logic buf_out;

  // tie for every input
  (* keep *) sg13g2_tielo u_tie (
    .L_LO (tie_low)
  );

  // inverters
  (* keep *) sg13g2_inv_2 u_inv_0 (
    .A (tie_low),
    .Y (inv_out_0)
  );
  (* keep *) sg13g2_inv_2 u_inv_1 (
    .A (tie_low),
    .Y (inv_out_1)
  );

  // two-input gates
  (* keep *) sg13g2_nand2_1 u_nand_0 (
    .A (tie_low),
    .B (tie_low),
    .Y (nand_out_0)
  );
  (* keep *) sg13g2_nand2_1 u_nand_1 (
    .A (tie_low),
    .B (tie_low),
    .Y (nand_out_1)
  );
  (* keep *) sg13g2_nor2_1 u_nor_0 (
    .A (tie_low),
    .B (tie_low),
    .Y (nor_out_0)
  );
  (* keep *) sg13g2_nor2_1 u_nor_1 (
    .A (tie_low),
    .B (tie_low),
    .Y (nor_out_1)
  );
  (* keep *) sg13g2_and2_1 u_and (
    .A (tie_low),
    .B (tie_low),
    .X (and_out)
  );
  (* keep *) sg13g2_or2_1 u_or (
    .A (tie_low),
    .B (tie_low),
    .X (or_out)
  );
  (* keep *) sg13g2_xor2_1 u_xor (
    .A (tie_low),
    .B (tie_low),
    .X (xor_out)
  );

  // complex gates
  (* keep *) sg13g2_a21oi_1 u_aoi (
    .A1 (tie_low),
    .A2 (tie_low),
    .B1 (tie_low),
    .Y  (aoi_out)
  );
  (* keep *) sg13g2_o21ai_1 u_oai (
    .A1 (tie_low),
    .A2 (tie_low),
    .B1 (tie_low),
    .Y  (oai_out)
  );

  // multiplexers
  (* keep *) sg13g2_mux2_1 u_mux_0 (
    .A0 (tie_low),
    .A1 (tie_low),
    .S  (tie_low),
    .X  (mux_out_0)
  );
  (* keep *) sg13g2_mux2_1 u_mux_1 (
    .A0 (tie_low),
    .A1 (tie_low),
    .S  (tie_low),
    .X  (mux_out_1)
  );

  // Flops are held in reset with their clock tied low, so that they stay off
  // every clock tree and constant until a fix takes them.
  (* keep *) sg13g2_dfrbp_1 u_flop_0 (
    .CLK     (tie_low),
    .D       (tie_low),
    .RESET_B (tie_low),
    .Q       (flop_q_0),
    .Q_N     (flop_q_n_0)
  );
  (* keep *) sg13g2_dfrbp_1 u_flop_1 (
    .CLK     (tie_low),
    .D       (tie_low),
    .RESET_B (tie_low),
    .Q       (flop_q_1),
    .Q_N     (flop_q_n_1)
  );

  // buffer
  (* keep *) sg13g2_buf_4 u_buf (
    .A (tie_low),
    .X (buf_out)
  );

endmodule
