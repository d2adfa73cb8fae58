# Written by make_def.py in the folder above; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xhc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2100000 378000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 0 60480 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 0 64260 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 0 68040 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 71820 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 75600 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 0 79380 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 0 83160 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 0 86940 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 0 90720 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 0 94500 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 0 98280 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 0 102060 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 0 105840 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 0 109620 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 0 113400 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 0 117180 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 0 120960 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 0 124740 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 0 128520 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 0 132300 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 0 136080 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 0 139860 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 0 143640 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 0 147420 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 0 151200 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 0 154980 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 0 158760 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 0 162540 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 0 166320 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 0 170100 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 0 173880 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 0 177660 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 0 181440 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 0 185220 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 0 189000 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 0 192780 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 0 196560 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 0 200340 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 0 204120 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 0 207900 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 0 211680 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 0 215460 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 0 219240 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 0 223020 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 0 226800 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 0 230580 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 0 234360 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 0 238140 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 0 241920 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 0 245700 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 0 249480 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 0 253260 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 0 257040 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 0 260820 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 0 264600 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 0 268380 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 0 272160 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 0 275940 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 0 279720 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 0 283500 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 0 287280 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 0 291060 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 0 294840 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 0 298620 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 0 302400 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 0 306180 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 0 309960 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 0 313740 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 0 317520 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 0 321300 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 0 325080 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 0 328860 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 0 332640 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 0 336420 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 0 340200 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 0 343980 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 0 347760 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 0 351540 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 0 355320 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 0 359100 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 0 362880 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 0 366660 FS DO 4375 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 0 370440 N DO 4375 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 0 374220 FS DO 4375 BY 1 STEP 480 0 ;
COMPONENTS 118 ;
    - spare_group\[0\].u_spare.g_inv_0.u_inv_0_tie sg13g2_tielo + PLACED ( 20000 15120 ) N ;
    - spare_group\[0\].u_spare.g_inv_0.u_inv_0 sg13g2_inv_2 + PLACED ( 20000 7560 ) N ;
    - spare_group\[0\].u_spare.g_inv_1.u_inv_1_tie sg13g2_tielo + PLACED ( 29600 15120 ) N ;
    - spare_group\[0\].u_spare.g_inv_1.u_inv_1 sg13g2_inv_2 + PLACED ( 29600 7560 ) N ;
    - spare_group\[0\].u_spare.g_nand_0.u_nand_0_tie sg13g2_tielo + PLACED ( 39200 15120 ) N ;
    - spare_group\[0\].u_spare.g_nand_0.u_nand_0 sg13g2_nand2_1 + PLACED ( 39200 7560 ) N ;
    - spare_group\[0\].u_spare.g_nand_1.u_nand_1_tie sg13g2_tielo + PLACED ( 48800 15120 ) N ;
    - spare_group\[0\].u_spare.g_nand_1.u_nand_1 sg13g2_nand2_1 + PLACED ( 48800 7560 ) N ;
    - spare_group\[0\].u_spare.g_nor_0.u_nor_0_tie sg13g2_tielo + PLACED ( 58400 15120 ) N ;
    - spare_group\[0\].u_spare.g_nor_0.u_nor_0 sg13g2_nor2_1 + PLACED ( 58400 7560 ) N ;
    - spare_group\[0\].u_spare.g_nor_1.u_nor_1_tie sg13g2_tielo + PLACED ( 68000 15120 ) N ;
    - spare_group\[0\].u_spare.g_nor_1.u_nor_1 sg13g2_nor2_1 + PLACED ( 68000 7560 ) N ;
    - spare_group\[0\].u_spare.g_and.u_and_tie sg13g2_tielo + PLACED ( 77600 15120 ) N ;
    - spare_group\[0\].u_spare.g_and.u_and sg13g2_and2_1 + PLACED ( 77600 7560 ) N ;
    - spare_group\[0\].u_spare.g_or.u_or_tie sg13g2_tielo + PLACED ( 87200 15120 ) N ;
    - spare_group\[0\].u_spare.g_or.u_or sg13g2_or2_1 + PLACED ( 87200 7560 ) N ;
    - spare_group\[0\].u_spare.g_xor.u_xor_tie sg13g2_tielo + PLACED ( 96800 15120 ) N ;
    - spare_group\[0\].u_spare.g_xor.u_xor sg13g2_xor2_1 + PLACED ( 96800 7560 ) N ;
    - spare_group\[0\].u_spare.g_aoi.u_aoi_tie sg13g2_tielo + PLACED ( 106400 15120 ) N ;
    - spare_group\[0\].u_spare.g_aoi.u_aoi sg13g2_a21oi_1 + PLACED ( 106400 7560 ) N ;
    - spare_group\[0\].u_spare.g_oai.u_oai_tie sg13g2_tielo + PLACED ( 116000 15120 ) N ;
    - spare_group\[0\].u_spare.g_oai.u_oai sg13g2_o21ai_1 + PLACED ( 116000 7560 ) N ;
    - spare_group\[0\].u_spare.g_mux_0.u_mux_0_tie sg13g2_tielo + PLACED ( 125600 15120 ) N ;
    - spare_group\[0\].u_spare.g_mux_0.u_mux_0 sg13g2_mux2_1 + PLACED ( 125600 7560 ) N ;
    - spare_group\[0\].u_spare.g_mux_1.u_mux_1_tie sg13g2_tielo + PLACED ( 135200 15120 ) N ;
    - spare_group\[0\].u_spare.g_mux_1.u_mux_1 sg13g2_mux2_1 + PLACED ( 135200 7560 ) N ;
    - spare_group\[0\].u_spare.g_flop_0.u_flop_0_tie sg13g2_tielo + PLACED ( 144800 15120 ) N ;
    - spare_group\[0\].u_spare.g_flop_0.u_flop_0 sg13g2_sdfrbp_1 + PLACED ( 144800 7560 ) N ;
    - spare_group\[0\].u_spare.g_flop_1.u_flop_1_tie sg13g2_tielo + PLACED ( 154400 15120 ) N ;
    - spare_group\[0\].u_spare.g_flop_1.u_flop_1 sg13g2_sdfrbp_1 + PLACED ( 154400 7560 ) N ;
    - spare_group\[0\].u_spare.g_buf.u_buf_tie sg13g2_tielo + PLACED ( 164000 15120 ) N ;
    - spare_group\[0\].u_spare.g_buf.u_buf sg13g2_buf_4 + PLACED ( 164000 7560 ) N ;
    - spare_group\[0\].u_spare.g_delay.u_delay_tie sg13g2_tielo + PLACED ( 173600 15120 ) N ;
    - spare_group\[0\].u_spare.g_delay.u_delay sg13g2_dlygate4sd3_1 + PLACED ( 173600 7560 ) N ;
    - spare_group\[0\].u_spare.g_antenna.u_antenna_tie sg13g2_tielo + PLACED ( 183200 15120 ) N ;
    - spare_group\[0\].u_spare.g_antenna.u_antenna sg13g2_antennanp + PLACED ( 183200 7560 ) N ;
    - spare_group\[1\].u_spare.g_inv_0.u_inv_0_tie sg13g2_tielo + PLACED ( 1200000 15120 ) N ;
    - spare_group\[1\].u_spare.g_inv_0.u_inv_0 sg13g2_inv_2 + PLACED ( 1200000 7560 ) N ;
    - spare_group\[1\].u_spare.g_inv_1.u_inv_1_tie sg13g2_tielo + PLACED ( 1209600 15120 ) N ;
    - spare_group\[1\].u_spare.g_inv_1.u_inv_1 sg13g2_inv_2 + PLACED ( 1209600 7560 ) N ;
    - spare_group\[1\].u_spare.g_nand_0.u_nand_0_tie sg13g2_tielo + PLACED ( 1219200 15120 ) N ;
    - spare_group\[1\].u_spare.g_nand_0.u_nand_0 sg13g2_nand2_1 + PLACED ( 1219200 7560 ) N ;
    - spare_group\[1\].u_spare.g_nand_1.u_nand_1_tie sg13g2_tielo + PLACED ( 1228800 15120 ) N ;
    - spare_group\[1\].u_spare.g_nand_1.u_nand_1 sg13g2_nand2_1 + PLACED ( 1228800 7560 ) N ;
    - spare_group\[1\].u_spare.g_nor_0.u_nor_0_tie sg13g2_tielo + PLACED ( 1238400 15120 ) N ;
    - spare_group\[1\].u_spare.g_nor_0.u_nor_0 sg13g2_nor2_1 + PLACED ( 1238400 7560 ) N ;
    - spare_group\[1\].u_spare.g_nor_1.u_nor_1_tie sg13g2_tielo + PLACED ( 1248000 15120 ) N ;
    - spare_group\[1\].u_spare.g_nor_1.u_nor_1 sg13g2_nor2_1 + PLACED ( 1248000 7560 ) N ;
    - spare_group\[1\].u_spare.g_and.u_and_tie sg13g2_tielo + PLACED ( 1257600 15120 ) N ;
    - spare_group\[1\].u_spare.g_and.u_and sg13g2_and2_1 + PLACED ( 1257600 7560 ) N ;
    - spare_group\[1\].u_spare.g_or.u_or_tie sg13g2_tielo + PLACED ( 1267200 15120 ) N ;
    - spare_group\[1\].u_spare.g_or.u_or sg13g2_or2_1 + PLACED ( 1267200 7560 ) N ;
    - spare_group\[1\].u_spare.g_xor.u_xor_tie sg13g2_tielo + PLACED ( 1276800 15120 ) N ;
    - spare_group\[1\].u_spare.g_xor.u_xor sg13g2_xor2_1 + PLACED ( 1276800 7560 ) N ;
    - spare_group\[1\].u_spare.g_aoi.u_aoi_tie sg13g2_tielo + PLACED ( 1286400 15120 ) N ;
    - spare_group\[1\].u_spare.g_aoi.u_aoi sg13g2_a21oi_1 + PLACED ( 1286400 7560 ) N ;
    - spare_group\[1\].u_spare.g_oai.u_oai_tie sg13g2_tielo + PLACED ( 1296000 15120 ) N ;
    - spare_group\[1\].u_spare.g_oai.u_oai sg13g2_o21ai_1 + PLACED ( 1296000 7560 ) N ;
    - spare_group\[1\].u_spare.g_mux_0.u_mux_0_tie sg13g2_tielo + PLACED ( 1305600 15120 ) N ;
    - spare_group\[1\].u_spare.g_mux_0.u_mux_0 sg13g2_mux2_1 + PLACED ( 1305600 7560 ) N ;
    - spare_group\[1\].u_spare.g_mux_1.u_mux_1_tie sg13g2_tielo + PLACED ( 1315200 15120 ) N ;
    - spare_group\[1\].u_spare.g_mux_1.u_mux_1 sg13g2_mux2_1 + UNPLACED ;
    - spare_group\[1\].u_spare.g_flop_0.u_flop_0_tie sg13g2_tielo + PLACED ( 1324800 15120 ) N ;
    - spare_group\[1\].u_spare.g_flop_0.u_flop_0 sg13g2_dfrbp_1 + PLACED ( 1324800 7560 ) N ;
    - spare_group\[1\].u_spare.g_flop_1.u_flop_1_tie sg13g2_tielo + PLACED ( 1334400 15120 ) N ;
    - spare_group\[1\].u_spare.g_flop_1.u_flop_1 sg13g2_sdfrbp_1 + PLACED ( 1334400 7560 ) N ;
    - spare_group\[1\].u_spare.g_delay.u_delay_tie sg13g2_tielo + PLACED ( 1344000 15120 ) N ;
    - spare_group\[1\].u_spare.g_delay.u_delay sg13g2_dlygate4sd3_1 + PLACED ( 1344000 7560 ) N ;
    - spare_group\[1\].u_spare.g_antenna.u_antenna_tie sg13g2_tielo + PLACED ( 1353600 15120 ) N ;
    - spare_group\[1\].u_spare.g_antenna.u_antenna sg13g2_antennanp + PLACED ( 1353600 7560 ) N ;
    - spare_group\[2\].u_spare.g_inv_0.u_inv_0_tie sg13g2_tielo + PLACED ( 200000 15120 ) N ;
    - spare_group\[2\].u_spare.g_inv_0.u_inv_0 sg13g2_inv_2 + PLACED ( 200000 7560 ) N ;
    - spare_group\[2\].u_spare.g_inv_1.u_inv_1_tie sg13g2_tielo + PLACED ( 209600 15120 ) N ;
    - spare_group\[2\].u_spare.g_inv_1.u_inv_1 sg13g2_inv_2 + PLACED ( 209600 7560 ) N ;
    - spare_group\[2\].u_spare.g_nand_0.u_nand_0_tie sg13g2_tielo + PLACED ( 219200 15120 ) N ;
    - spare_group\[2\].u_spare.g_nand_0.u_nand_0 sg13g2_nand2_1 + PLACED ( 219200 7560 ) N ;
    - spare_group\[2\].u_spare.g_nand_1.u_nand_1_tie sg13g2_tielo + PLACED ( 228800 15120 ) N ;
    - spare_group\[2\].u_spare.g_nand_1.u_nand_1 sg13g2_nand2_1 + PLACED ( 228800 7560 ) N ;
    - spare_group\[2\].u_spare.g_nor_0.u_nor_0_tie sg13g2_tielo + PLACED ( 238400 15120 ) N ;
    - spare_group\[2\].u_spare.g_nor_0.u_nor_0 sg13g2_nor2_1 + PLACED ( 238400 7560 ) N ;
    - spare_group\[2\].u_spare.g_nor_1.u_nor_1_tie sg13g2_tielo + PLACED ( 248000 15120 ) N ;
    - spare_group\[2\].u_spare.g_nor_1.u_nor_1 sg13g2_nor2_1 + PLACED ( 248000 7560 ) N ;
    - spare_group\[2\].u_spare.g_and.u_and_tie sg13g2_tielo + PLACED ( 257600 15120 ) N ;
    - spare_group\[2\].u_spare.g_and.u_and sg13g2_and2_1 + PLACED ( 257600 7560 ) N ;
    - spare_group\[2\].u_spare.g_or.u_or_tie sg13g2_tielo + PLACED ( 267200 15120 ) N ;
    - spare_group\[2\].u_spare.g_or.u_or sg13g2_or2_1 + PLACED ( 267200 7560 ) N ;
    - spare_group\[2\].u_spare.g_xor.u_xor_tie sg13g2_tielo + PLACED ( 276800 15120 ) N ;
    - spare_group\[2\].u_spare.g_xor.u_xor sg13g2_xor2_1 + PLACED ( 276800 7560 ) N ;
    - spare_group\[2\].u_spare.g_aoi.u_aoi_tie sg13g2_tielo + PLACED ( 286400 15120 ) N ;
    - spare_group\[2\].u_spare.g_aoi.u_aoi sg13g2_a21oi_1 + PLACED ( 286400 7560 ) N ;
    - spare_group\[2\].u_spare.g_oai.u_oai_tie sg13g2_tielo + PLACED ( 296000 15120 ) N ;
    - spare_group\[2\].u_spare.g_oai.u_oai sg13g2_o21ai_1 + PLACED ( 296000 7560 ) N ;
    - spare_group\[2\].u_spare.g_mux_0.u_mux_0_tie sg13g2_tielo + PLACED ( 305600 15120 ) N ;
    - spare_group\[2\].u_spare.g_mux_0.u_mux_0 sg13g2_mux2_1 + PLACED ( 305600 7560 ) N ;
    - spare_group\[2\].u_spare.g_mux_1.u_mux_1_tie sg13g2_tielo + PLACED ( 315200 15120 ) N ;
    - spare_group\[2\].u_spare.g_mux_1.u_mux_1 sg13g2_mux2_1 + PLACED ( 315200 7560 ) N ;
    - spare_group\[2\].u_spare.g_flop_0.u_flop_0_tie sg13g2_tielo + PLACED ( 324800 15120 ) N ;
    - spare_group\[2\].u_spare.g_flop_0.u_flop_0 sg13g2_sdfrbp_1 + PLACED ( 324800 7560 ) N ;
    - spare_group\[2\].u_spare.g_flop_1.u_flop_1_tie sg13g2_tielo + PLACED ( 334400 15120 ) N ;
    - spare_group\[2\].u_spare.g_flop_1.u_flop_1 sg13g2_sdfrbp_1 + PLACED ( 334400 7560 ) N ;
    - spare_group\[2\].u_spare.g_buf.u_buf_tie sg13g2_tielo + PLACED ( 344000 15120 ) N ;
    - spare_group\[2\].u_spare.g_buf.u_buf sg13g2_buf_4 + PLACED ( 344000 7560 ) N ;
    - spare_group\[2\].u_spare.g_delay.u_delay_tie sg13g2_tielo + PLACED ( 353600 15120 ) N ;
    - spare_group\[2\].u_spare.g_delay.u_delay sg13g2_dlygate4sd3_1 + PLACED ( 353600 7560 ) N ;
    - spare_group\[2\].u_spare.g_antenna.u_antenna_tie sg13g2_tielo + PLACED ( 363200 15120 ) N ;
    - spare_group\[2\].u_spare.g_antenna.u_antenna sg13g2_antennanp + PLACED ( 363200 7560 ) N ;
    - u_load_0 sg13g2_inv_1 + PLACED ( 372800 7560 ) N ;
    - u_load_1 sg13g2_inv_1 + PLACED ( 374720 7560 ) N ;
    - u_load_2 sg13g2_inv_1 + PLACED ( 376640 7560 ) N ;
    - u_load_3 sg13g2_inv_1 + PLACED ( 378560 7560 ) N ;
    - u_load_4 sg13g2_inv_1 + PLACED ( 380480 7560 ) N ;
    - u_load_5 sg13g2_inv_1 + PLACED ( 382400 7560 ) N ;
    - u_load_6 sg13g2_inv_1 + PLACED ( 384320 7560 ) N ;
    - u_load_7 sg13g2_inv_1 + PLACED ( 386240 7560 ) N ;
    - u_beside_group_1 sg13g2_inv_1 + PLACED ( 1300000 30240 ) N ;
    - u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 60480 ) N ;
    - u_behind_macro sg13g2_inv_1 + PLACED ( 19200 196560 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 2000000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 54 ;
    - spare_group\[0\].u_spare.g_inv_0.tie ( spare_group\[0\].u_spare.g_inv_0.u_inv_0_tie L_LO ) ( spare_group\[0\].u_spare.g_inv_0.u_inv_0 A ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_inv_1.tie ( spare_group\[0\].u_spare.g_inv_1.u_inv_1_tie L_LO ) ( spare_group\[0\].u_spare.g_inv_1.u_inv_1 A ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_nand_0.tie ( spare_group\[0\].u_spare.g_nand_0.u_nand_0_tie L_LO ) ( spare_group\[0\].u_spare.g_nand_0.u_nand_0 A ) ( spare_group\[0\].u_spare.g_nand_0.u_nand_0 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_nand_1.tie ( spare_group\[0\].u_spare.g_nand_1.u_nand_1_tie L_LO ) ( spare_group\[0\].u_spare.g_nand_1.u_nand_1 A ) ( spare_group\[0\].u_spare.g_nand_1.u_nand_1 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_nor_0.tie ( spare_group\[0\].u_spare.g_nor_0.u_nor_0_tie L_LO ) ( spare_group\[0\].u_spare.g_nor_0.u_nor_0 A ) ( spare_group\[0\].u_spare.g_nor_0.u_nor_0 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_nor_1.tie ( spare_group\[0\].u_spare.g_nor_1.u_nor_1_tie L_LO ) ( spare_group\[0\].u_spare.g_nor_1.u_nor_1 A ) ( spare_group\[0\].u_spare.g_nor_1.u_nor_1 B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_and.tie ( spare_group\[0\].u_spare.g_and.u_and_tie L_LO ) ( spare_group\[0\].u_spare.g_and.u_and A ) ( spare_group\[0\].u_spare.g_and.u_and B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_or.tie ( spare_group\[0\].u_spare.g_or.u_or_tie L_LO ) ( spare_group\[0\].u_spare.g_or.u_or A ) ( spare_group\[0\].u_spare.g_or.u_or B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_xor.tie ( spare_group\[0\].u_spare.g_xor.u_xor_tie L_LO ) ( spare_group\[0\].u_spare.g_xor.u_xor A ) ( spare_group\[0\].u_spare.g_xor.u_xor B ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_aoi.tie ( spare_group\[0\].u_spare.g_aoi.u_aoi_tie L_LO ) ( spare_group\[0\].u_spare.g_aoi.u_aoi A1 ) ( spare_group\[0\].u_spare.g_aoi.u_aoi A2 ) ( spare_group\[0\].u_spare.g_aoi.u_aoi B1 ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_oai.tie ( spare_group\[0\].u_spare.g_oai.u_oai_tie L_LO ) ( spare_group\[0\].u_spare.g_oai.u_oai A1 ) ( spare_group\[0\].u_spare.g_oai.u_oai A2 ) ( spare_group\[0\].u_spare.g_oai.u_oai B1 ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_mux_0.tie ( spare_group\[0\].u_spare.g_mux_0.u_mux_0_tie L_LO ) ( spare_group\[0\].u_spare.g_mux_0.u_mux_0 A0 ) ( spare_group\[0\].u_spare.g_mux_0.u_mux_0 A1 ) ( spare_group\[0\].u_spare.g_mux_0.u_mux_0 S ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_mux_1.tie ( spare_group\[0\].u_spare.g_mux_1.u_mux_1_tie L_LO ) ( spare_group\[0\].u_spare.g_mux_1.u_mux_1 A0 ) ( spare_group\[0\].u_spare.g_mux_1.u_mux_1 A1 ) ( spare_group\[0\].u_spare.g_mux_1.u_mux_1 S ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_flop_0.tie ( spare_group\[0\].u_spare.g_flop_0.u_flop_0_tie L_LO ) ( spare_group\[0\].u_spare.g_flop_0.u_flop_0 CLK ) ( spare_group\[0\].u_spare.g_flop_0.u_flop_0 D ) ( spare_group\[0\].u_spare.g_flop_0.u_flop_0 RESET_B ) ( spare_group\[0\].u_spare.g_flop_0.u_flop_0 SCD ) ( spare_group\[0\].u_spare.g_flop_0.u_flop_0 SCE ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_flop_1.tie ( spare_group\[0\].u_spare.g_flop_1.u_flop_1_tie L_LO ) ( spare_group\[0\].u_spare.g_flop_1.u_flop_1 CLK ) ( spare_group\[0\].u_spare.g_flop_1.u_flop_1 D ) ( spare_group\[0\].u_spare.g_flop_1.u_flop_1 RESET_B ) ( spare_group\[0\].u_spare.g_flop_1.u_flop_1 SCD ) ( spare_group\[0\].u_spare.g_flop_1.u_flop_1 SCE ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_buf.tie ( spare_group\[0\].u_spare.g_buf.u_buf_tie L_LO ) ( spare_group\[0\].u_spare.g_buf.u_buf A ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_delay.tie ( spare_group\[0\].u_spare.g_delay.u_delay_tie L_LO ) ( spare_group\[0\].u_spare.g_delay.u_delay A ) + USE SIGNAL ;
    - spare_group\[0\].u_spare.g_antenna.tie ( spare_group\[0\].u_spare.g_antenna.u_antenna_tie L_LO ) ( spare_group\[0\].u_spare.g_antenna.u_antenna A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_inv_0.tie ( spare_group\[1\].u_spare.g_inv_0.u_inv_0_tie L_LO ) ( spare_group\[1\].u_spare.g_inv_0.u_inv_0 A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_inv_1.tie ( spare_group\[1\].u_spare.g_inv_1.u_inv_1_tie L_LO ) ( spare_group\[1\].u_spare.g_inv_1.u_inv_1 A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_nand_0.tie ( spare_group\[1\].u_spare.g_nand_0.u_nand_0_tie L_LO ) ( spare_group\[1\].u_spare.g_nand_0.u_nand_0 A ) ( spare_group\[1\].u_spare.g_nand_0.u_nand_0 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_nand_1.tie ( spare_group\[1\].u_spare.g_nand_1.u_nand_1_tie L_LO ) ( spare_group\[1\].u_spare.g_nand_1.u_nand_1 A ) ( spare_group\[1\].u_spare.g_nand_1.u_nand_1 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_nor_0.tie ( spare_group\[1\].u_spare.g_nor_0.u_nor_0_tie L_LO ) ( spare_group\[1\].u_spare.g_nor_0.u_nor_0 A ) ( spare_group\[1\].u_spare.g_nor_0.u_nor_0 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_nor_1.tie ( spare_group\[1\].u_spare.g_nor_1.u_nor_1_tie L_LO ) ( spare_group\[1\].u_spare.g_nor_1.u_nor_1 A ) ( spare_group\[1\].u_spare.g_nor_1.u_nor_1 B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_and.tie ( spare_group\[1\].u_spare.g_and.u_and_tie L_LO ) ( spare_group\[1\].u_spare.g_and.u_and A ) ( spare_group\[1\].u_spare.g_and.u_and B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_or.tie ( spare_group\[1\].u_spare.g_or.u_or_tie L_LO ) ( spare_group\[1\].u_spare.g_or.u_or A ) ( spare_group\[1\].u_spare.g_or.u_or B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_xor.tie ( spare_group\[1\].u_spare.g_xor.u_xor_tie L_LO ) ( spare_group\[1\].u_spare.g_xor.u_xor A ) ( spare_group\[1\].u_spare.g_xor.u_xor B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_aoi.tie ( spare_group\[1\].u_spare.g_aoi.u_aoi_tie L_LO ) ( spare_group\[1\].u_spare.g_aoi.u_aoi A1 ) ( spare_group\[1\].u_spare.g_aoi.u_aoi A2 ) ( spare_group\[1\].u_spare.g_aoi.u_aoi B1 ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_oai.tie ( spare_group\[1\].u_spare.g_oai.u_oai_tie L_LO ) ( spare_group\[1\].u_spare.g_oai.u_oai A1 ) ( spare_group\[1\].u_spare.g_oai.u_oai A2 ) ( spare_group\[1\].u_spare.g_oai.u_oai B1 ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_mux_0.tie ( spare_group\[1\].u_spare.g_mux_0.u_mux_0_tie L_LO ) ( spare_group\[1\].u_spare.g_mux_0.u_mux_0 A0 ) ( spare_group\[1\].u_spare.g_mux_0.u_mux_0 A1 ) ( spare_group\[1\].u_spare.g_mux_0.u_mux_0 S ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_mux_1.tie ( spare_group\[1\].u_spare.g_mux_1.u_mux_1_tie L_LO ) ( spare_group\[1\].u_spare.g_mux_1.u_mux_1 A0 ) ( spare_group\[1\].u_spare.g_mux_1.u_mux_1 A1 ) ( spare_group\[1\].u_spare.g_mux_1.u_mux_1 S ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_flop_0.tie ( spare_group\[1\].u_spare.g_flop_0.u_flop_0_tie L_LO ) ( spare_group\[1\].u_spare.g_flop_0.u_flop_0 CLK ) ( spare_group\[1\].u_spare.g_flop_0.u_flop_0 D ) ( spare_group\[1\].u_spare.g_flop_0.u_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_flop_1.tie ( spare_group\[1\].u_spare.g_flop_1.u_flop_1_tie L_LO ) ( spare_group\[1\].u_spare.g_flop_1.u_flop_1 D ) ( spare_group\[1\].u_spare.g_flop_1.u_flop_1 RESET_B ) ( spare_group\[1\].u_spare.g_flop_1.u_flop_1 SCD ) ( spare_group\[1\].u_spare.g_flop_1.u_flop_1 SCE ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_delay.tie ( spare_group\[1\].u_spare.g_delay.u_delay_tie L_LO ) ( spare_group\[1\].u_spare.g_delay.u_delay A ) + USE SIGNAL ;
    - spare_group\[1\].u_spare.g_antenna.tie ( spare_group\[1\].u_spare.g_antenna.u_antenna_tie L_LO ) ( spare_group\[1\].u_spare.g_antenna.u_antenna A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_inv_0.tie ( spare_group\[2\].u_spare.g_inv_0.u_inv_0_tie L_LO ) ( spare_group\[2\].u_spare.g_inv_0.u_inv_0 A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_inv_1.tie ( spare_group\[2\].u_spare.g_inv_1.u_inv_1_tie L_LO ) ( spare_group\[2\].u_spare.g_inv_1.u_inv_1 A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_nand_0.tie ( spare_group\[2\].u_spare.g_nand_0.u_nand_0_tie L_LO ) ( spare_group\[2\].u_spare.g_nand_0.u_nand_0 A ) ( spare_group\[2\].u_spare.g_nand_0.u_nand_0 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_nand_1.tie ( spare_group\[2\].u_spare.g_nand_1.u_nand_1_tie L_LO ) ( spare_group\[2\].u_spare.g_nand_1.u_nand_1 A ) ( spare_group\[2\].u_spare.g_nand_1.u_nand_1 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_nor_0.tie ( spare_group\[2\].u_spare.g_nor_0.u_nor_0_tie L_LO ) ( spare_group\[2\].u_spare.g_nor_0.u_nor_0 A ) ( spare_group\[2\].u_spare.g_nor_0.u_nor_0 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_nor_1.tie ( spare_group\[2\].u_spare.g_nor_1.u_nor_1_tie L_LO ) ( spare_group\[2\].u_spare.g_nor_1.u_nor_1 A ) ( spare_group\[2\].u_spare.g_nor_1.u_nor_1 B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_and.tie ( spare_group\[2\].u_spare.g_and.u_and_tie L_LO ) ( spare_group\[2\].u_spare.g_and.u_and A ) ( spare_group\[2\].u_spare.g_and.u_and B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_or.tie ( spare_group\[2\].u_spare.g_or.u_or_tie L_LO ) ( spare_group\[2\].u_spare.g_or.u_or A ) ( spare_group\[2\].u_spare.g_or.u_or B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_xor.tie ( spare_group\[2\].u_spare.g_xor.u_xor_tie L_LO ) ( spare_group\[2\].u_spare.g_xor.u_xor A ) ( spare_group\[2\].u_spare.g_xor.u_xor B ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_aoi.tie ( spare_group\[2\].u_spare.g_aoi.u_aoi_tie L_LO ) ( spare_group\[2\].u_spare.g_aoi.u_aoi A1 ) ( spare_group\[2\].u_spare.g_aoi.u_aoi A2 ) ( spare_group\[2\].u_spare.g_aoi.u_aoi B1 ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_oai.tie ( spare_group\[2\].u_spare.g_oai.u_oai_tie L_LO ) ( spare_group\[2\].u_spare.g_oai.u_oai A1 ) ( spare_group\[2\].u_spare.g_oai.u_oai A2 ) ( spare_group\[2\].u_spare.g_oai.u_oai B1 ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_mux_0.tie ( spare_group\[2\].u_spare.g_mux_0.u_mux_0_tie L_LO ) ( spare_group\[2\].u_spare.g_mux_0.u_mux_0 A0 ) ( spare_group\[2\].u_spare.g_mux_0.u_mux_0 A1 ) ( spare_group\[2\].u_spare.g_mux_0.u_mux_0 S ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_mux_1.tie ( spare_group\[2\].u_spare.g_mux_1.u_mux_1_tie L_LO ) ( spare_group\[2\].u_spare.g_mux_1.u_mux_1 A0 ) ( spare_group\[2\].u_spare.g_mux_1.u_mux_1 A1 ) ( spare_group\[2\].u_spare.g_mux_1.u_mux_1 S ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_flop_0.tie ( spare_group\[2\].u_spare.g_flop_0.u_flop_0_tie L_LO ) ( spare_group\[2\].u_spare.g_flop_0.u_flop_0 CLK ) ( spare_group\[2\].u_spare.g_flop_0.u_flop_0 D ) ( spare_group\[2\].u_spare.g_flop_0.u_flop_0 RESET_B ) ( spare_group\[2\].u_spare.g_flop_0.u_flop_0 SCD ) ( spare_group\[2\].u_spare.g_flop_0.u_flop_0 SCE ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_flop_1.tie ( spare_group\[2\].u_spare.g_flop_1.u_flop_1_tie L_LO ) ( spare_group\[2\].u_spare.g_flop_1.u_flop_1 CLK ) ( spare_group\[2\].u_spare.g_flop_1.u_flop_1 D ) ( spare_group\[2\].u_spare.g_flop_1.u_flop_1 RESET_B ) ( spare_group\[2\].u_spare.g_flop_1.u_flop_1 SCD ) ( spare_group\[2\].u_spare.g_flop_1.u_flop_1 SCE ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_buf.tie ( spare_group\[2\].u_spare.g_buf.u_buf_tie L_LO ) ( spare_group\[2\].u_spare.g_buf.u_buf A ) ( u_load_0 A ) ( u_load_1 A ) ( u_load_2 A ) ( u_load_3 A ) ( u_load_4 A ) ( u_load_5 A ) ( u_load_6 A ) ( u_load_7 A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_delay.tie ( spare_group\[2\].u_spare.g_delay.u_delay_tie L_LO ) ( spare_group\[2\].u_spare.g_delay.u_delay A ) + USE SIGNAL ;
    - spare_group\[2\].u_spare.g_antenna.tie ( spare_group\[2\].u_spare.g_antenna.u_antenna_tie L_LO ) ( spare_group\[2\].u_spare.g_antenna.u_antenna A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_group\[1\].u_spare.g_flop_1.u_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
