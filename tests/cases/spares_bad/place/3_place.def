# Written by make_def.py in the folder above; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xhc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2100000 60480 ) ;
COMPONENTS 105 ;
    - spare_group\[0\].u_spare.u_inv_0_tie sg13g2_tielo + PLACED ( 20000 15120 ) N ;
    - spare_group\[0\].u_spare.u_inv_0 sg13g2_inv_2 + PLACED ( 20000 7560 ) N ;
    - spare_group\[0\].u_spare.u_inv_1_tie sg13g2_tielo + PLACED ( 29600 15120 ) N ;
    - spare_group\[0\].u_spare.u_inv_1 sg13g2_inv_2 + PLACED ( 29600 7560 ) N ;
    - spare_group\[0\].u_spare.u_nand_0_tie sg13g2_tielo + PLACED ( 39200 15120 ) N ;
    - spare_group\[0\].u_spare.u_nand_0 sg13g2_nand2_1 + PLACED ( 39200 7560 ) N ;
    - spare_group\[0\].u_spare.u_nand_1_tie sg13g2_tielo + PLACED ( 48800 15120 ) N ;
    - spare_group\[0\].u_spare.u_nand_1 sg13g2_nand2_1 + PLACED ( 48800 7560 ) N ;
    - spare_group\[0\].u_spare.u_nor_0_tie sg13g2_tielo + PLACED ( 58400 15120 ) N ;
    - spare_group\[0\].u_spare.u_nor_0 sg13g2_nor2_1 + PLACED ( 58400 7560 ) N ;
    - spare_group\[0\].u_spare.u_nor_1_tie sg13g2_tielo + PLACED ( 68000 15120 ) N ;
    - spare_group\[0\].u_spare.u_nor_1 sg13g2_nor2_1 + PLACED ( 68000 7560 ) N ;
    - spare_group\[0\].u_spare.u_and_tie sg13g2_tielo + PLACED ( 77600 15120 ) N ;
    - spare_group\[0\].u_spare.u_and sg13g2_and2_1 + PLACED ( 77600 7560 ) N ;
    - spare_group\[0\].u_spare.u_or_tie sg13g2_tielo + PLACED ( 87200 15120 ) N ;
    - spare_group\[0\].u_spare.u_or sg13g2_or2_1 + PLACED ( 87200 7560 ) N ;
    - spare_group\[0\].u_spare.u_xor_tie sg13g2_tielo + PLACED ( 96800 15120 ) N ;
    - spare_group\[0\].u_spare.u_xor sg13g2_xor2_1 + PLACED ( 96800 7560 ) N ;
    - spare_group\[0\].u_spare.u_aoi_tie sg13g2_tielo + PLACED ( 106400 15120 ) N ;
    - spare_group\[0\].u_spare.u_aoi sg13g2_a21oi_1 + PLACED ( 106400 7560 ) N ;
    - spare_group\[0\].u_spare.u_oai_tie sg13g2_tielo + PLACED ( 116000 15120 ) N ;
    - spare_group\[0\].u_spare.u_oai sg13g2_o21ai_1 + PLACED ( 116000 7560 ) N ;
    - spare_group\[0\].u_spare.u_mux_0_tie sg13g2_tielo + PLACED ( 125600 15120 ) N ;
    - spare_group\[0\].u_spare.u_mux_0 sg13g2_mux2_1 + PLACED ( 125600 7560 ) N ;
    - spare_group\[0\].u_spare.u_mux_1_tie sg13g2_tielo + PLACED ( 135200 15120 ) N ;
    - spare_group\[0\].u_spare.u_mux_1 sg13g2_mux2_1 + PLACED ( 135200 7560 ) N ;
    - spare_group\[0\].u_spare.u_flop_0_tie sg13g2_tielo + PLACED ( 144800 15120 ) N ;
    - spare_group\[0\].u_spare.u_flop_0 sg13g2_dfrbp_1 + PLACED ( 144800 7560 ) N ;
    - spare_group\[0\].u_spare.u_flop_1_tie sg13g2_tielo + PLACED ( 154400 15120 ) N ;
    - spare_group\[0\].u_spare.u_flop_1 sg13g2_dfrbp_1 + PLACED ( 154400 7560 ) N ;
    - spare_group\[0\].u_spare.u_buf_tie sg13g2_tielo + PLACED ( 164000 15120 ) N ;
    - spare_group\[0\].u_spare.u_buf sg13g2_buf_4 + PLACED ( 164000 7560 ) N ;
    - spare_group\[1\].u_spare.u_inv_0_tie sg13g2_tielo + PLACED ( 173600 15120 ) N ;
    - spare_group\[1\].u_spare.u_inv_0 sg13g2_inv_2 + PLACED ( 173600 7560 ) N ;
    - spare_group\[1\].u_spare.u_inv_1_tie sg13g2_tielo + PLACED ( 183200 15120 ) N ;
    - spare_group\[1\].u_spare.u_inv_1 sg13g2_inv_2 + PLACED ( 183200 7560 ) N ;
    - spare_group\[1\].u_spare.u_nand_0_tie sg13g2_tielo + PLACED ( 192800 15120 ) N ;
    - spare_group\[1\].u_spare.u_nand_0 sg13g2_nand2_1 + PLACED ( 192800 7560 ) N ;
    - spare_group\[1\].u_spare.u_nand_1_tie sg13g2_tielo + PLACED ( 202400 15120 ) N ;
    - spare_group\[1\].u_spare.u_nand_1 sg13g2_nand2_1 + PLACED ( 202400 7560 ) N ;
    - spare_group\[1\].u_spare.u_nor_0_tie sg13g2_tielo + PLACED ( 212000 15120 ) N ;
    - spare_group\[1\].u_spare.u_nor_0 sg13g2_nor2_1 + PLACED ( 212000 7560 ) N ;
    - spare_group\[1\].u_spare.u_nor_1_tie sg13g2_tielo + PLACED ( 221600 15120 ) N ;
    - spare_group\[1\].u_spare.u_nor_1 sg13g2_nor2_1 + PLACED ( 221600 7560 ) N ;
    - spare_group\[1\].u_spare.u_and_tie sg13g2_tielo + PLACED ( 231200 15120 ) N ;
    - spare_group\[1\].u_spare.u_and sg13g2_and2_1 + PLACED ( 231200 7560 ) N ;
    - spare_group\[1\].u_spare.u_or_tie sg13g2_tielo + PLACED ( 240800 15120 ) N ;
    - spare_group\[1\].u_spare.u_or sg13g2_or2_1 + PLACED ( 240800 7560 ) N ;
    - spare_group\[1\].u_spare.u_xor_tie sg13g2_tielo + PLACED ( 250400 15120 ) N ;
    - spare_group\[1\].u_spare.u_xor sg13g2_xor2_1 + PLACED ( 250400 7560 ) N ;
    - spare_group\[1\].u_spare.u_aoi_tie sg13g2_tielo + PLACED ( 260000 15120 ) N ;
    - spare_group\[1\].u_spare.u_aoi sg13g2_a21oi_1 + PLACED ( 260000 7560 ) N ;
    - spare_group\[1\].u_spare.u_oai_tie sg13g2_tielo + PLACED ( 269600 15120 ) N ;
    - spare_group\[1\].u_spare.u_oai sg13g2_o21ai_1 + PLACED ( 269600 7560 ) N ;
    - spare_group\[1\].u_spare.u_mux_0_tie sg13g2_tielo + PLACED ( 279200 15120 ) N ;
    - spare_group\[1\].u_spare.u_mux_0 sg13g2_mux2_1 + PLACED ( 279200 7560 ) N ;
    - spare_group\[1\].u_spare.u_mux_1_tie sg13g2_tielo + PLACED ( 288800 15120 ) N ;
    - spare_group\[1\].u_spare.u_mux_1 sg13g2_mux2_1 + UNPLACED ;
    - spare_group\[1\].u_spare.u_flop_0_tie sg13g2_tielo + PLACED ( 298400 15120 ) N ;
    - spare_group\[1\].u_spare.u_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 298400 7560 ) N ;
    - spare_group\[1\].u_spare.u_flop_1_tie sg13g2_tielo + PLACED ( 308000 15120 ) N ;
    - spare_group\[1\].u_spare.u_flop_1 sg13g2_dfrbp_1 + PLACED ( 308000 7560 ) N ;
    - spare_group\[2\].u_spare.u_inv_0_tie sg13g2_tielo + PLACED ( 317600 15120 ) N ;
    - spare_group\[2\].u_spare.u_inv_0 sg13g2_inv_2 + PLACED ( 317600 7560 ) N ;
    - spare_group\[2\].u_spare.u_inv_1_tie sg13g2_tielo + PLACED ( 327200 15120 ) N ;
    - spare_group\[2\].u_spare.u_inv_1 sg13g2_inv_2 + PLACED ( 327200 7560 ) N ;
    - spare_group\[2\].u_spare.u_nand_0_tie sg13g2_tielo + PLACED ( 336800 15120 ) N ;
    - spare_group\[2\].u_spare.u_nand_0 sg13g2_nand2_1 + PLACED ( 336800 7560 ) N ;
    - spare_group\[2\].u_spare.u_nand_1_tie sg13g2_tielo + PLACED ( 346400 15120 ) N ;
    - spare_group\[2\].u_spare.u_nand_1 sg13g2_nand2_1 + PLACED ( 346400 7560 ) N ;
    - spare_group\[2\].u_spare.u_nor_0_tie sg13g2_tielo + PLACED ( 356000 15120 ) N ;
    - spare_group\[2\].u_spare.u_nor_0 sg13g2_nor2_1 + PLACED ( 356000 7560 ) N ;
    - spare_group\[2\].u_spare.u_nor_1_tie sg13g2_tielo + PLACED ( 365600 15120 ) N ;
    - spare_group\[2\].u_spare.u_nor_1 sg13g2_nor2_1 + PLACED ( 365600 7560 ) N ;
    - spare_group\[2\].u_spare.u_and_tie sg13g2_tielo + PLACED ( 375200 15120 ) N ;
    - spare_group\[2\].u_spare.u_and sg13g2_and2_1 + PLACED ( 375200 7560 ) N ;
    - spare_group\[2\].u_spare.u_or_tie sg13g2_tielo + PLACED ( 384800 15120 ) N ;
    - spare_group\[2\].u_spare.u_or sg13g2_or2_1 + PLACED ( 384800 7560 ) N ;
    - spare_group\[2\].u_spare.u_xor_tie sg13g2_tielo + PLACED ( 394400 15120 ) N ;
    - spare_group\[2\].u_spare.u_xor sg13g2_xor2_1 + PLACED ( 394400 7560 ) N ;
    - spare_group\[2\].u_spare.u_aoi_tie sg13g2_tielo + PLACED ( 404000 15120 ) N ;
    - spare_group\[2\].u_spare.u_aoi sg13g2_a21oi_1 + PLACED ( 404000 7560 ) N ;
    - spare_group\[2\].u_spare.u_oai_tie sg13g2_tielo + PLACED ( 413600 15120 ) N ;
    - spare_group\[2\].u_spare.u_oai sg13g2_o21ai_1 + PLACED ( 413600 7560 ) N ;
    - spare_group\[2\].u_spare.u_mux_0_tie sg13g2_tielo + PLACED ( 423200 15120 ) N ;
    - spare_group\[2\].u_spare.u_mux_0 sg13g2_mux2_1 + PLACED ( 423200 7560 ) N ;
    - spare_group\[2\].u_spare.u_mux_1_tie sg13g2_tielo + PLACED ( 432800 15120 ) N ;
    - spare_group\[2\].u_spare.u_mux_1 sg13g2_mux2_1 + PLACED ( 432800 7560 ) N ;
    - spare_group\[2\].u_spare.u_flop_0_tie sg13g2_tielo + PLACED ( 442400 15120 ) N ;
    - spare_group\[2\].u_spare.u_flop_0 sg13g2_dfrbp_1 + PLACED ( 442400 7560 ) N ;
    - spare_group\[2\].u_spare.u_flop_1_tie sg13g2_tielo + PLACED ( 452000 15120 ) N ;
    - spare_group\[2\].u_spare.u_flop_1 sg13g2_dfrbp_1 + PLACED ( 452000 7560 ) N ;
    - spare_group\[2\].u_spare.u_buf_tie sg13g2_tielo + PLACED ( 461600 15120 ) N ;
    - spare_group\[2\].u_spare.u_buf sg13g2_buf_4 + PLACED ( 461600 7560 ) N ;
    - u_load_0 sg13g2_inv_1 + PLACED ( 471200 7560 ) N ;
    - u_load_1 sg13g2_inv_1 + PLACED ( 473120 7560 ) N ;
    - u_load_2 sg13g2_inv_1 + PLACED ( 475040 7560 ) N ;
    - u_load_3 sg13g2_inv_1 + PLACED ( 476960 7560 ) N ;
    - u_load_4 sg13g2_inv_1 + PLACED ( 478880 7560 ) N ;
    - u_load_5 sg13g2_inv_1 + PLACED ( 480800 7560 ) N ;
    - u_load_6 sg13g2_inv_1 + PLACED ( 482720 7560 ) N ;
    - u_load_7 sg13g2_inv_1 + PLACED ( 484640 7560 ) N ;
    - u_load_8 sg13g2_inv_1 + PLACED ( 486560 7560 ) N ;
    - spare_group\[2\].u_spare.u_extra_tie sg13g2_tielo + PLACED ( 471200 15120 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 2000000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 49 ;
    - spare_group\[0\].u_spare.inv_0_tie ( spare_group\[0\].u_spare.u_inv_0_tie L_LO ) ( spare_group\[0\].u_spare.u_inv_0 A ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.inv_1_tie ( spare_group\[0\].u_spare.u_inv_1_tie L_LO ) ( spare_group\[0\].u_spare.u_inv_1 A ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.nand_0_tie ( spare_group\[0\].u_spare.u_nand_0_tie L_LO ) ( spare_group\[0\].u_spare.u_nand_0 A ) ( spare_group\[0\].u_spare.u_nand_0 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.nand_1_tie ( spare_group\[0\].u_spare.u_nand_1_tie L_LO ) ( spare_group\[0\].u_spare.u_nand_1 A ) ( spare_group\[0\].u_spare.u_nand_1 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.nor_0_tie ( spare_group\[0\].u_spare.u_nor_0_tie L_LO ) ( spare_group\[0\].u_spare.u_nor_0 A ) ( spare_group\[0\].u_spare.u_nor_0 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.nor_1_tie ( spare_group\[0\].u_spare.u_nor_1_tie L_LO ) ( spare_group\[0\].u_spare.u_nor_1 A ) ( spare_group\[0\].u_spare.u_nor_1 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.and_tie ( spare_group\[0\].u_spare.u_and_tie L_LO ) ( spare_group\[0\].u_spare.u_and A ) ( spare_group\[0\].u_spare.u_and B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.or_tie ( spare_group\[0\].u_spare.u_or_tie L_LO ) ( spare_group\[0\].u_spare.u_or A ) ( spare_group\[0\].u_spare.u_or B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.xor_tie ( spare_group\[0\].u_spare.u_xor_tie L_LO ) ( spare_group\[0\].u_spare.u_xor A ) ( spare_group\[0\].u_spare.u_xor B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.aoi_tie ( spare_group\[0\].u_spare.u_aoi_tie L_LO ) ( spare_group\[0\].u_spare.u_aoi A1 ) ( spare_group\[0\].u_spare.u_aoi A2 ) ( spare_group\[0\].u_spare.u_aoi B1 ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.oai_tie ( spare_group\[0\].u_spare.u_oai_tie L_LO ) ( spare_group\[0\].u_spare.u_oai A1 ) ( spare_group\[0\].u_spare.u_oai A2 ) ( spare_group\[0\].u_spare.u_oai B1 ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.mux_0_tie ( spare_group\[0\].u_spare.u_mux_0_tie L_LO ) ( spare_group\[0\].u_spare.u_mux_0 A0 ) ( spare_group\[0\].u_spare.u_mux_0 A1 ) ( spare_group\[0\].u_spare.u_mux_0 S ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.mux_1_tie ( spare_group\[0\].u_spare.u_mux_1_tie L_LO ) ( spare_group\[0\].u_spare.u_mux_1 A0 ) ( spare_group\[0\].u_spare.u_mux_1 A1 ) ( spare_group\[0\].u_spare.u_mux_1 S ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.flop_0_tie ( spare_group\[0\].u_spare.u_flop_0_tie L_LO ) ( spare_group\[0\].u_spare.u_flop_0 CLK ) ( spare_group\[0\].u_spare.u_flop_0 D ) ( spare_group\[0\].u_spare.u_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.flop_1_tie ( spare_group\[0\].u_spare.u_flop_1_tie L_LO ) ( spare_group\[0\].u_spare.u_flop_1 CLK ) ( spare_group\[0\].u_spare.u_flop_1 D ) ( spare_group\[0\].u_spare.u_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.buf_tie ( spare_group\[0\].u_spare.u_buf_tie L_LO ) ( spare_group\[0\].u_spare.u_buf A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.inv_0_tie ( spare_group\[1\].u_spare.u_inv_0_tie L_LO ) ( spare_group\[1\].u_spare.u_inv_0 A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.inv_1_tie ( spare_group\[1\].u_spare.u_inv_1_tie L_LO ) ( spare_group\[1\].u_spare.u_inv_1 A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.nand_0_tie ( spare_group\[1\].u_spare.u_nand_0_tie L_LO ) ( spare_group\[1\].u_spare.u_nand_0 A ) ( spare_group\[1\].u_spare.u_nand_0 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.nand_1_tie ( spare_group\[1\].u_spare.u_nand_1_tie L_LO ) ( spare_group\[1\].u_spare.u_nand_1 A ) ( spare_group\[1\].u_spare.u_nand_1 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.nor_0_tie ( spare_group\[1\].u_spare.u_nor_0_tie L_LO ) ( spare_group\[1\].u_spare.u_nor_0 A ) ( spare_group\[1\].u_spare.u_nor_0 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.nor_1_tie ( spare_group\[1\].u_spare.u_nor_1_tie L_LO ) ( spare_group\[1\].u_spare.u_nor_1 A ) ( spare_group\[1\].u_spare.u_nor_1 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.and_tie ( spare_group\[1\].u_spare.u_and_tie L_LO ) ( spare_group\[1\].u_spare.u_and A ) ( spare_group\[1\].u_spare.u_and B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.or_tie ( spare_group\[1\].u_spare.u_or_tie L_LO ) ( spare_group\[1\].u_spare.u_or A ) ( spare_group\[1\].u_spare.u_or B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.xor_tie ( spare_group\[1\].u_spare.u_xor_tie L_LO ) ( spare_group\[1\].u_spare.u_xor A ) ( spare_group\[1\].u_spare.u_xor B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.aoi_tie ( spare_group\[1\].u_spare.u_aoi_tie L_LO ) ( spare_group\[1\].u_spare.u_aoi A1 ) ( spare_group\[1\].u_spare.u_aoi A2 ) ( spare_group\[1\].u_spare.u_aoi B1 ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.oai_tie ( spare_group\[1\].u_spare.u_oai_tie L_LO ) ( spare_group\[1\].u_spare.u_oai A1 ) ( spare_group\[1\].u_spare.u_oai A2 ) ( spare_group\[1\].u_spare.u_oai B1 ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.mux_0_tie ( spare_group\[1\].u_spare.u_mux_0_tie L_LO ) ( spare_group\[1\].u_spare.u_mux_0 A0 ) ( spare_group\[1\].u_spare.u_mux_0 A1 ) ( spare_group\[1\].u_spare.u_mux_0 S ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.mux_1_tie ( spare_group\[1\].u_spare.u_mux_1_tie L_LO ) ( spare_group\[1\].u_spare.u_mux_1 A0 ) ( spare_group\[1\].u_spare.u_mux_1 A1 ) ( spare_group\[1\].u_spare.u_mux_1 S ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.flop_0_tie ( spare_group\[1\].u_spare.u_flop_0_tie L_LO ) ( spare_group\[1\].u_spare.u_flop_0 CLK ) ( spare_group\[1\].u_spare.u_flop_0 D ) ( spare_group\[1\].u_spare.u_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.flop_1_tie ( spare_group\[1\].u_spare.u_flop_1_tie L_LO ) ( spare_group\[1\].u_spare.u_flop_1 D ) ( spare_group\[1\].u_spare.u_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.inv_0_tie ( spare_group\[2\].u_spare.u_inv_0_tie L_LO ) ( spare_group\[2\].u_spare.u_inv_0 A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.inv_1_tie ( spare_group\[2\].u_spare.u_inv_1_tie L_LO ) ( spare_group\[2\].u_spare.u_inv_1 A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.nand_0_tie ( spare_group\[2\].u_spare.u_nand_0_tie L_LO ) ( spare_group\[2\].u_spare.u_nand_0 A ) ( spare_group\[2\].u_spare.u_nand_0 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.nand_1_tie ( spare_group\[2\].u_spare.u_nand_1_tie L_LO ) ( spare_group\[2\].u_spare.u_nand_1 A ) ( spare_group\[2\].u_spare.u_nand_1 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.nor_0_tie ( spare_group\[2\].u_spare.u_nor_0_tie L_LO ) ( spare_group\[2\].u_spare.u_nor_0 A ) ( spare_group\[2\].u_spare.u_nor_0 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.nor_1_tie ( spare_group\[2\].u_spare.u_nor_1_tie L_LO ) ( spare_group\[2\].u_spare.u_nor_1 A ) ( spare_group\[2\].u_spare.u_nor_1 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.and_tie ( spare_group\[2\].u_spare.u_and_tie L_LO ) ( spare_group\[2\].u_spare.u_and A ) ( spare_group\[2\].u_spare.u_and B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.or_tie ( spare_group\[2\].u_spare.u_or_tie L_LO ) ( spare_group\[2\].u_spare.u_or A ) ( spare_group\[2\].u_spare.u_or B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.xor_tie ( spare_group\[2\].u_spare.u_xor_tie L_LO ) ( spare_group\[2\].u_spare.u_xor A ) ( spare_group\[2\].u_spare.u_xor B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.aoi_tie ( spare_group\[2\].u_spare.u_aoi_tie L_LO ) ( spare_group\[2\].u_spare.u_aoi A1 ) ( spare_group\[2\].u_spare.u_aoi A2 ) ( spare_group\[2\].u_spare.u_aoi B1 ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.oai_tie ( spare_group\[2\].u_spare.u_oai_tie L_LO ) ( spare_group\[2\].u_spare.u_oai A1 ) ( spare_group\[2\].u_spare.u_oai A2 ) ( spare_group\[2\].u_spare.u_oai B1 ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.mux_0_tie ( spare_group\[2\].u_spare.u_mux_0_tie L_LO ) ( spare_group\[2\].u_spare.u_mux_0 A0 ) ( spare_group\[2\].u_spare.u_mux_0 A1 ) ( spare_group\[2\].u_spare.u_mux_0 S ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.mux_1_tie ( spare_group\[2\].u_spare.u_mux_1_tie L_LO ) ( spare_group\[2\].u_spare.u_mux_1 A0 ) ( spare_group\[2\].u_spare.u_mux_1 A1 ) ( spare_group\[2\].u_spare.u_mux_1 S ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.flop_0_tie ( spare_group\[2\].u_spare.u_flop_0_tie L_LO ) ( spare_group\[2\].u_spare.u_flop_0 CLK ) ( spare_group\[2\].u_spare.u_flop_0 D ) ( spare_group\[2\].u_spare.u_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.flop_1_tie ( spare_group\[2\].u_spare.u_flop_1_tie L_LO ) ( spare_group\[2\].u_spare.u_flop_1 CLK ) ( spare_group\[2\].u_spare.u_flop_1 D ) ( spare_group\[2\].u_spare.u_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.buf_tie ( spare_group\[2\].u_spare.u_buf_tie L_LO ) ( spare_group\[2\].u_spare.u_buf A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.extra_tie ( spare_group\[2\].u_spare.u_extra_tie L_LO ) ( u_load_0 A ) ( u_load_1 A ) ( u_load_2 A ) ( u_load_3 A ) ( u_load_4 A ) ( u_load_5 A ) ( u_load_6 A ) ( u_load_7 A ) ( u_load_8 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_group\[1\].u_spare.u_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
