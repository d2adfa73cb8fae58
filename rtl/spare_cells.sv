// One group of spare kit cells, each with its inputs on a tie cell of its own and its outputs open
module spare_cells;

  logic inv_0_tie;
  logic inv_1_tie;
  logic nand_0_tie;
  logic nand_1_tie;
  logic nor_0_tie;
  logic nor_1_tie;
  logic and_tie;
  logic or_tie;
  logic xor_tie;
  logic aoi_tie;
  logic oai_tie;
  logic mux_0_tie;
  logic mux_1_tie;
  logic flop_0_tie;
  logic flop_1_tie;
  logic buf_tie;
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

  // inverters
  (* keep *) sg13g2_tielo u_inv_0_tie (
    .L_LO (inv_0_tie)
  );
  (* keep *) sg13g2_inv_2 u_inv_0 (
    .A (inv_0_tie),
    .Y (inv_out_0)
  );
  (* keep *) sg13g2_tielo u_inv_1_tie (
    .L_LO (inv_1_tie)
  );
  (* keep *) sg13g2_inv_2 u_inv_1 (
    .A (inv_1_tie),
    .Y (inv_out_1)
  );

  // two-input gates
  (* keep *) sg13g2_tielo u_nand_0_tie (
    .L_LO (nand_0_tie)
  );
  (* keep *) sg13g2_nand2_1 u_nand_0 (
    .A (nand_0_tie),
    .B (nand_0_tie),
    .Y (nand_out_0)
  );
  (* keep *) sg13g2_tielo u_nand_1_tie (
    .L_LO (nand_1_tie)
  );
  (* keep *) sg13g2_nand2_1 u_nand_1 (
    .A (nand_1_tie),
    .B (nand_1_tie),
    .Y (nand_out_1)
  );
  (* keep *) sg13g2_tielo u_nor_0_tie (
    .L_LO (nor_0_tie)
  );
  (* keep *) sg13g2_nor2_1 u_nor_0 (
    .A (nor_0_tie),
    .B (nor_0_tie),
    .Y (nor_out_0)
  );
  (* keep *) sg13g2_tielo u_nor_1_tie (
    .L_LO (nor_1_tie)
  );
  (* keep *) sg13g2_nor2_1 u_nor_1 (
    .A (nor_1_tie),
    .B (nor_1_tie),
    .Y (nor_out_1)
  );
  (* keep *) sg13g2_tielo u_and_tie (
    .L_LO (and_tie)
  );
  (* keep *) sg13g2_and2_1 u_and (
    .A (and_tie),
    .B (and_tie),
    .X (and_out)
  );
  (* keep *) sg13g2_tielo u_or_tie (
    .L_LO (or_tie)
  );
  (* keep *) sg13g2_or2_1 u_or (
    .A (or_tie),
    .B (or_tie),
    .X (or_out)
  );
  (* keep *) sg13g2_tielo u_xor_tie (
    .L_LO (xor_tie)
  );
  (* keep *) sg13g2_xor2_1 u_xor (
    .A (xor_tie),
    .B (xor_tie),
    .X (xor_out)
  );

  // complex gates
  (* keep *) sg13g2_tielo u_aoi_tie (
    .L_LO (aoi_tie)
  );
  (* keep *) sg13g2_a21oi_1 u_aoi (
    .A1 (aoi_tie),
    .A2 (aoi_tie),
    .B1 (aoi_tie),
    .Y  (aoi_out)
  );
  (* keep *) sg13g2_tielo u_oai_tie (
    .L_LO (oai_tie)
  );
  (* keep *) sg13g2_o21ai_1 u_oai (
    .A1 (oai_tie),
    .A2 (oai_tie),
    .B1 (oai_tie),
    .Y  (oai_out)
  );

  // multiplexers
  (* keep *) sg13g2_tielo u_mux_0_tie (
    .L_LO (mux_0_tie)
  );
  (* keep *) sg13g2_mux2_1 u_mux_0 (
    .A0 (mux_0_tie),
    .A1 (mux_0_tie),
    .S  (mux_0_tie),
    .X  (mux_out_0)
  );
  (* keep *) sg13g2_tielo u_mux_1_tie (
    .L_LO (mux_1_tie)
  );
  (* keep *) sg13g2_mux2_1 u_mux_1 (
    .A0 (mux_1_tie),
    .A1 (mux_1_tie),
    .S  (mux_1_tie),
    .X  (mux_out_1)
  );

  // Flops are held in reset with their clock tied low, so that they stay off
  // every clock tree and constant until a fix takes them.
  (* keep *) sg13g2_tielo u_flop_0_tie (
    .L_LO (flop_0_tie)
  );
  (* keep *) sg13g2_dfrbp_1 u_flop_0 (
    .CLK     (flop_0_tie),
    .D       (flop_0_tie),
    .RESET_B (flop_0_tie),
    .Q       (flop_q_0),
    .Q_N     (flop_q_n_0)
  );
  (* keep *) sg13g2_tielo u_flop_1_tie (
    .L_LO (flop_1_tie)
  );
  (* keep *) sg13g2_dfrbp_1 u_flop_1 (
    .CLK     (flop_1_tie),
    .D       (flop_1_tie),
    .RESET_B (flop_1_tie),
    .Q       (flop_q_1),
    .Q_N     (flop_q_n_1)
  );

  // buffer
  (* keep *) sg13g2_tielo u_buf_tie (
    .L_LO (buf_tie)
  );
  (* keep *) sg13g2_buf_4 u_buf (
    .A (buf_tie),
    .X (buf_out)
  );

endmodule
