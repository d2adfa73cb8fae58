VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xhc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2100000 60480 ) ;
COMPONENTS 51 ;
    - spare_group\[0\].u_spare.u_tie sg13g2_tielo + PLACED ( 20000 7560 ) N ;
    - spare_group\[0\].u_spare.u_inv_0 sg13g2_inv_2 + PLACED ( 22880 7560 ) N ;
    - spare_group\[0\].u_spare.u_inv_1 sg13g2_inv_2 + PLACED ( 27680 7560 ) N ;
    - spare_group\[0\].u_spare.u_nand_0 sg13g2_nand2_1 + PLACED ( 32480 7560 ) N ;
    - spare_group\[0\].u_spare.u_nand_1 sg13g2_nand2_1 + PLACED ( 37280 7560 ) N ;
    - spare_group\[0\].u_spare.u_nor_0 sg13g2_nor2_1 + PLACED ( 42080 7560 ) N ;
    - spare_group\[0\].u_spare.u_nor_1 sg13g2_nor2_1 + PLACED ( 46880 7560 ) N ;
    - spare_group\[0\].u_spare.u_and sg13g2_and2_1 + PLACED ( 51680 7560 ) N ;
    - spare_group\[0\].u_spare.u_or sg13g2_or2_1 + PLACED ( 56480 7560 ) N ;
    - spare_group\[0\].u_spare.u_aoi sg13g2_a21oi_1 + PLACED ( 61280 7560 ) N ;
    - spare_group\[0\].u_spare.u_oai sg13g2_o21ai_1 + PLACED ( 66080 7560 ) N ;
    - spare_group\[0\].u_spare.u_xor sg13g2_xor2_1 + PLACED ( 70880 7560 ) N ;
    - spare_group\[0\].u_spare.u_mux_0 sg13g2_mux2_1 + PLACED ( 75680 7560 ) N ;
    - spare_group\[0\].u_spare.u_mux_1 sg13g2_mux2_1 + PLACED ( 80480 7560 ) N ;
    - spare_group\[0\].u_spare.u_flop_0 sg13g2_dfrbp_1 + PLACED ( 85280 7560 ) N ;
    - spare_group\[0\].u_spare.u_flop_1 sg13g2_dfrbp_1 + PLACED ( 99200 7560 ) N ;
    - spare_group\[0\].u_spare.u_buf sg13g2_buf_4 + PLACED ( 113120 7560 ) N ;
    - spare_group\[1\].u_spare.u_tie sg13g2_tielo + PLACED ( 80000 7560 ) N ;
    - spare_group\[1\].u_spare.u_inv_0 sg13g2_inv_2 + PLACED ( 82880 7560 ) N ;
    - spare_group\[1\].u_spare.u_inv_1 sg13g2_inv_2 + PLACED ( 87680 7560 ) N ;
    - spare_group\[1\].u_spare.u_nand_0 sg13g2_nand2_1 + PLACED ( 92480 7560 ) N ;
    - spare_group\[1\].u_spare.u_nand_1 sg13g2_nand2_1 + PLACED ( 97280 7560 ) N ;
    - spare_group\[1\].u_spare.u_nor_0 sg13g2_nor2_1 + PLACED ( 102080 7560 ) N ;
    - spare_group\[1\].u_spare.u_nor_1 sg13g2_nor2_1 + PLACED ( 106880 7560 ) N ;
    - spare_group\[1\].u_spare.u_and sg13g2_and2_1 + PLACED ( 111680 7560 ) N ;
    - spare_group\[1\].u_spare.u_or sg13g2_or2_1 + PLACED ( 116480 7560 ) N ;
    - spare_group\[1\].u_spare.u_aoi sg13g2_a21oi_1 + PLACED ( 121280 7560 ) N ;
    - spare_group\[1\].u_spare.u_oai sg13g2_o21ai_1 + PLACED ( 126080 7560 ) N ;
    - spare_group\[1\].u_spare.u_xor sg13g2_xor2_1 + PLACED ( 130880 7560 ) N ;
    - spare_group\[1\].u_spare.u_mux_0 sg13g2_mux2_1 + PLACED ( 135680 7560 ) N ;
    - spare_group\[1\].u_spare.u_mux_1 sg13g2_mux2_1 + UNPLACED ;
    - spare_group\[1\].u_spare.u_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 145280 7560 ) N ;
    - spare_group\[1\].u_spare.u_flop_1 sg13g2_dfrbp_1 + PLACED ( 163520 7560 ) N ;
    - spare_group\[2\].u_spare.u_tie sg13g2_tielo + PLACED ( 140000 7560 ) N ;
    - spare_group\[2\].u_spare.u_inv_0 sg13g2_inv_2 + PLACED ( 142880 7560 ) N ;
    - spare_group\[2\].u_spare.u_inv_1 sg13g2_inv_2 + PLACED ( 147680 7560 ) N ;
    - spare_group\[2\].u_spare.u_nand_0 sg13g2_nand2_1 + PLACED ( 152480 7560 ) N ;
    - spare_group\[2\].u_spare.u_nand_1 sg13g2_nand2_1 + PLACED ( 157280 7560 ) N ;
    - spare_group\[2\].u_spare.u_nor_0 sg13g2_nor2_1 + PLACED ( 162080 7560 ) N ;
    - spare_group\[2\].u_spare.u_nor_1 sg13g2_nor2_1 + PLACED ( 166880 7560 ) N ;
    - spare_group\[2\].u_spare.u_and sg13g2_and2_1 + PLACED ( 171680 7560 ) N ;
    - spare_group\[2\].u_spare.u_or sg13g2_or2_1 + PLACED ( 176480 7560 ) N ;
    - spare_group\[2\].u_spare.u_aoi sg13g2_a21oi_1 + PLACED ( 181280 7560 ) N ;
    - spare_group\[2\].u_spare.u_oai sg13g2_o21ai_1 + PLACED ( 186080 7560 ) N ;
    - spare_group\[2\].u_spare.u_xor sg13g2_xor2_1 + PLACED ( 190880 7560 ) N ;
    - spare_group\[2\].u_spare.u_mux_0 sg13g2_mux2_1 + PLACED ( 195680 7560 ) N ;
    - spare_group\[2\].u_spare.u_mux_1 sg13g2_mux2_1 + PLACED ( 200480 7560 ) N ;
    - spare_group\[2\].u_spare.u_flop_0 sg13g2_dfrbp_1 + PLACED ( 205280 7560 ) N ;
    - spare_group\[2\].u_spare.u_flop_1 sg13g2_dfrbp_1 + PLACED ( 219200 7560 ) N ;
    - spare_group\[2\].u_spare.u_buf sg13g2_buf_4 + PLACED ( 233120 7560 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 2000000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 4 ;
    - spare_group\[0\].u_spare.tie_low ( spare_group\[0\].u_spare.u_tie L_LO ) ( spare_group\[0\].u_spare.u_inv_0 A ) ( spare_group\[0\].u_spare.u_inv_1 A ) ( spare_group\[0\].u_spare.u_nand_0 A ) ( spare_group\[0\].u_spare.u_nand_0 B ) ( spare_group\[0\].u_spare.u_nand_1 A ) ( spare_group\[0\].u_spare.u_nand_1 B ) ( spare_group\[0\].u_spare.u_nor_0 A ) ( spare_group\[0\].u_spare.u_nor_0 B ) ( spare_group\[0\].u_spare.u_nor_1 A ) ( spare_group\[0\].u_spare.u_nor_1 B ) ( spare_group\[0\].u_spare.u_and A ) ( spare_group\[0\].u_spare.u_and B ) ( spare_group\[0\].u_spare.u_or A ) ( spare_group\[0\].u_spare.u_or B ) ( spare_group\[0\].u_spare.u_aoi A1 ) ( spare_group\[0\].u_spare.u_aoi A2 ) ( spare_group\[0\].u_spare.u_aoi B1 ) ( spare_group\[0\].u_spare.u_oai A1 ) ( spare_group\[0\].u_spare.u_oai A2 ) ( spare_group\[0\].u_spare.u_oai B1 ) ( spare_group\[0\].u_spare.u_xor A ) ( spare_group\[0\].u_spare.u_xor B ) ( spare_group\[0\].u_spare.u_mux_0 A0 ) ( spare_group\[0\].u_spare.u_mux_0 A1 ) ( spare_group\[0\].u_spare.u_mux_0 S ) ( spare_group\[0\].u_spare.u_mux_1 A0 ) ( spare_group\[0\].u_spare.u_mux_1 A1 ) ( spare_group\[0\].u_spare.u_mux_1 S ) ( spare_group\[0\].u_spare.u_flop_0 CLK ) ( spare_group\[0\].u_spare.u_flop_0 D ) ( spare_group\[0\].u_spare.u_flop_0 RESET_B ) ( spare_group\[0\].u_spare.u_flop_1 CLK ) ( spare_group\[0\].u_spare.u_flop_1 D ) ( spare_group\[0\].u_spare.u_flop_1 RESET_B ) ( spare_group\[0\].u_spare.u_buf A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.tie_low ( spare_group\[1\].u_spare.u_tie L_LO ) ( spare_group\[1\].u_spare.u_inv_0 A ) ( spare_group\[1\].u_spare.u_inv_1 A ) ( spare_group\[1\].u_spare.u_nand_0 A ) ( spare_group\[1\].u_spare.u_nand_0 B ) ( spare_group\[1\].u_spare.u_nand_1 A ) ( spare_group\[1\].u_spare.u_nand_1 B ) ( spare_group\[1\].u_spare.u_nor_0 A ) ( spare_group\[1\].u_spare.u_nor_0 B ) ( spare_group\[1\].u_spare.u_nor_1 A ) ( spare_group\[1\].u_spare.u_nor_1 B ) ( spare_group\[1\].u_spare.u_and A ) ( spare_group\[1\].u_spare.u_and B ) ( spare_group\[1\].u_spare.u_or A ) ( spare_group\[1\].u_spare.u_or B ) ( spare_group\[1\].u_spare.u_aoi A1 ) ( spare_group\[1\].u_spare.u_aoi A2 ) ( spare_group\[1\].u_spare.u_aoi B1 ) ( spare_group\[1\].u_spare.u_oai A1 ) ( spare_group\[1\].u_spare.u_oai A2 ) ( spare_group\[1\].u_spare.u_oai B1 ) ( spare_group\[1\].u_spare.u_xor A ) ( spare_group\[1\].u_spare.u_xor B ) ( spare_group\[1\].u_spare.u_mux_0 A0 ) ( spare_group\[1\].u_spare.u_mux_0 A1 ) ( spare_group\[1\].u_spare.u_mux_0 S ) ( spare_group\[1\].u_spare.u_mux_1 A0 ) ( spare_group\[1\].u_spare.u_mux_1 A1 ) ( spare_group\[1\].u_spare.u_mux_1 S ) ( spare_group\[1\].u_spare.u_flop_0 CLK ) ( spare_group\[1\].u_spare.u_flop_0 D ) ( spare_group\[1\].u_spare.u_flop_0 RESET_B ) ( spare_group\[1\].u_spare.u_flop_1 D ) ( spare_group\[1\].u_spare.u_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.tie_low ( spare_group\[2\].u_spare.u_tie L_LO ) ( spare_group\[2\].u_spare.u_inv_0 A ) ( spare_group\[2\].u_spare.u_inv_1 A ) ( spare_group\[2\].u_spare.u_nand_0 A ) ( spare_group\[2\].u_spare.u_nand_0 B ) ( spare_group\[2\].u_spare.u_nand_1 A ) ( spare_group\[2\].u_spare.u_nand_1 B ) ( spare_group\[2\].u_spare.u_nor_0 A ) ( spare_group\[2\].u_spare.u_nor_0 B ) ( spare_group\[2\].u_spare.u_nor_1 A ) ( spare_group\[2\].u_spare.u_nor_1 B ) ( spare_group\[2\].u_spare.u_and A ) ( spare_group\[2\].u_spare.u_and B ) ( spare_group\[2\].u_spare.u_or A ) ( spare_group\[2\].u_spare.u_or B ) ( spare_group\[2\].u_spare.u_aoi A1 ) ( spare_group\[2\].u_spare.u_aoi A2 ) ( spare_group\[2\].u_spare.u_aoi B1 ) ( spare_group\[2\].u_spare.u_oai A1 ) ( spare_group\[2\].u_spare.u_oai A2 ) ( spare_group\[2\].u_spare.u_oai B1 ) ( spare_group\[2\].u_spare.u_xor A ) ( spare_group\[2\].u_spare.u_xor B ) ( spare_group\[2\].u_spare.u_mux_0 A0 ) ( spare_group\[2\].u_spare.u_mux_0 A1 ) ( spare_group\[2\].u_spare.u_mux_0 S ) ( spare_group\[2\].u_spare.u_mux_1 A0 ) ( spare_group\[2\].u_spare.u_mux_1 A1 ) ( spare_group\[2\].u_spare.u_mux_1 S ) ( spare_group\[2\].u_spare.u_flop_0 CLK ) ( spare_group\[2\].u_spare.u_flop_0 D ) ( spare_group\[2\].u_spare.u_flop_0 RESET_B ) ( spare_group\[2\].u_spare.u_flop_1 CLK ) ( spare_group\[2\].u_spare.u_flop_1 D ) ( spare_group\[2\].u_spare.u_flop_1 RESET_B ) ( spare_group\[2\].u_spare.u_buf A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_group\[1\].u_spare.u_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
