// One group of spare kit cells, each with its inputs on a tie cell of its own and its outputs open
module spare_cells #(
  // A metal-only fix sets the bit of each cell that it takes, so that the
  // fix's RTL can hold the new logic in place of that cell:
  //   bit  0  1  inv_0 inv_1      bit 11 12  mux_0 mux_1
  //   bit  2  3  nand_0 nand_1    bit 13 14  flop_0 flop_1
  //   bit  4  5  nor_0 nor_1      bit 15     buf
  //   bit  6  7  and or           bit 16     delay
  //   bit  8     xor
  //   bit  9 10  aoi oai         bit 17     antenna
  parameter logic [17:0] USED = '0
);

  // inverters
  if (!USED[0]) begin : g_inv_0
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_inv_0_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_inv_2 u_inv_0 (
      .A (tie),
      .Y (out)
    );
  end

  if (!USED[1]) begin : g_inv_1
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_inv_1_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_inv_2 u_inv_1 (
      .A (tie),
      .Y (out)
    );
  end

  // two-input gates
  if (!USED[2]) begin : g_nand_0
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_nand_0_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_nand2_1 u_nand_0 (
      .A (tie),
      .B (tie),
      .Y (out)
    );
  end

  if (!USED[3]) begin : g_nand_1
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_nand_1_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_nand2_1 u_nand_1 (
      .A (tie),
      .B (tie),
      .Y (out)
    );
  end

  if (!USED[4]) begin : g_nor_0
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_nor_0_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_nor2_1 u_nor_0 (
      .A (tie),
      .B (tie),
      .Y (out)
    );
  end

  if (!USED[5]) begin : g_nor_1
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_nor_1_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_nor2_1 u_nor_1 (
      .A (tie),
      .B (tie),
      .Y (out)
    );
  end

  if (!USED[6]) begin : g_and
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_and_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_and2_1 u_and (
      .A (tie),
      .B (tie),
      .X (out)
    );
  end

  if (!USED[7]) begin : g_or
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_or_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_or2_1 u_or (
      .A (tie),
      .B (tie),
      .X (out)
    );
  end

  if (!USED[8]) begin : g_xor
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_xor_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_xor2_1 u_xor (
      .A (tie),
      .B (tie),
      .X (out)
    );
  end

  // complex gates
  if (!USED[9]) begin : g_aoi
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_aoi_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_a21oi_1 u_aoi (
      .A1 (tie),
      .A2 (tie),
      .B1 (tie),
      .Y  (out)
    );
  end

  if (!USED[10]) begin : g_oai
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_oai_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_o21ai_1 u_oai (
      .A1 (tie),
      .A2 (tie),
      .B1 (tie),
      .Y  (out)
    );
  end

  // multiplexers
  if (!USED[11]) begin : g_mux_0
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_mux_0_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_mux2_1 u_mux_0 (
      .A0 (tie),
      .A1 (tie),
      .S  (tie),
      .X  (out)
    );
  end

  if (!USED[12]) begin : g_mux_1
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_mux_1_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_mux2_1 u_mux_1 (
      .A0 (tie),
      .A1 (tie),
      .S  (tie),
      .X  (out)
    );
  end

  // Flops are scan flops held in reset with their clock tied low, so that
  // they stay off every clock tree and constant until a fix takes them and
  // stitches them into a chain.
  if (!USED[13]) begin : g_flop_0
    logic tie;
    logic q;
    logic q_n;

    (* keep *) sg13g2_tielo u_flop_0_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_sdfrbp_1 u_flop_0 (
      .CLK     (tie),
      .D       (tie),
      .RESET_B (tie),
      .SCD     (tie),
      .SCE     (tie),
      .Q       (q),
      .Q_N     (q_n)
    );
  end

  if (!USED[14]) begin : g_flop_1
    logic tie;
    logic q;
    logic q_n;

    (* keep *) sg13g2_tielo u_flop_1_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_sdfrbp_1 u_flop_1 (
      .CLK     (tie),
      .D       (tie),
      .RESET_B (tie),
      .SCD     (tie),
      .SCE     (tie),
      .Q       (q),
      .Q_N     (q_n)
    );
  end

  // buffer and hold delay
  if (!USED[15]) begin : g_buf
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_buf_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_buf_4 u_buf (
      .A (tie),
      .X (out)
    );
  end

  if (!USED[16]) begin : g_delay
    logic tie;
    logic out;

    (* keep *) sg13g2_tielo u_delay_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_dlygate4sd3_1 u_delay (
      .A (tie),
      .X (out)
    );
  end

  // The diode's pin sits on a tie low of its own, so that neither of its two
  // diodes conducts and a fix can move the pin onto a long net in metal alone.
  if (!USED[17]) begin : g_antenna
    logic tie;

    (* keep *) sg13g2_tielo u_antenna_tie (
      .L_LO (tie)
    );
    (* keep *) sg13g2_antennanp u_antenna (
      .A (tie)
    );
  end

endmodule
