# Cells added by the ECO, written by flow/functional_eco.py
eco1_08030 sg13g2_buf_1
eco1_08031 sg13g2_inv_1
eco1_08032 sg13g2_nor2_1
eco1_08033 sg13g2_nand2_1
eco1_08034 sg13g2_buf_1
eco1_08035 sg13g2_buf_1
eco1_08036 sg13g2_buf_1
eco1_08038 sg13g2_inv_1
eco1_08039 sg13g2_buf_1
eco1_14597 sg13g2_buf_1
eco1_14598 sg13g2_buf_1
eco1_14601 sg13g2_inv_1
eco1_14602 sg13g2_buf_1
eco1_14604 sg13g2_buf_1
eco1_14605 sg13g2_buf_1
eco1_14608 sg13g2_buf_1
eco1_14609 sg13g2_buf_1
eco1_14610 sg13g2_inv_1
eco1_14611 sg13g2_nor2_1
eco1_14612 sg13g2_buf_1
eco1_14614 sg13g2_nand2_1
eco1_14615 sg13g2_inv_1
eco1_14616 sg13g2_buf_1
eco1_14619 sg13g2_nor2_1
eco1_14620 sg13g2_buf_1
eco1_14621 sg13g2_buf_1
eco1_14623 sg13g2_inv_1
eco1_14624 sg13g2_nor2_1
eco1_14625 sg13g2_buf_1
eco1_14628 sg13g2_nand2b_1
eco1_14629 sg13g2_buf_1
eco1_14690 sg13g2_buf_1
eco1_14776 sg13g2_buf_1
eco1_14778 sg13g2_buf_1
eco1_14816 sg13g2_buf_1
eco1_14819 sg13g2_buf_1
eco1_14824 sg13g2_buf_1
eco1_14826 sg13g2_buf_1
eco1_14827 sg13g2_buf_1
eco1_14832 sg13g2_buf_1
eco1_14856 sg13g2_nor2_1
eco1_14857 sg13g2_o21ai_1
eco1_14858 sg13g2_a22oi_1
eco1_14859 sg13g2_a22oi_1
eco1_14860 sg13g2_a21o_1
eco1_14861 sg13g2_o21ai_1
eco1_14862 sg13g2_buf_1
eco1_14863 sg13g2_nor2_1
eco1_14864 sg13g2_buf_1
eco1_14865 sg13g2_o21ai_1
eco1_14866 sg13g2_a22oi_1
eco1_14867 sg13g2_a22oi_1
eco1_14868 sg13g2_a21o_1
eco1_14869 sg13g2_o21ai_1
eco1_14870 sg13g2_nor2_1
eco1_14871 sg13g2_o21ai_1
eco1_14872 sg13g2_a22oi_1
eco1_14873 sg13g2_a22oi_1
eco1_14874 sg13g2_a21o_1
eco1_14875 sg13g2_o21ai_1
eco1_14876 sg13g2_nor2_1
eco1_14877 sg13g2_o21ai_1
eco1_14878 sg13g2_a22oi_1
eco1_14879 sg13g2_a22oi_1
eco1_14880 sg13g2_a21o_1
eco1_14881 sg13g2_o21ai_1
eco1_15026 sg13g2_inv_1
eco1_15027 sg13g2_buf_1
eco1_15171 sg13g2_buf_1
eco1_15172 sg13g2_inv_1
eco1_15232 sg13g2_buf_1
eco1_15277 sg13g2_inv_1
eco1_15278 sg13g2_buf_1
eco1_15303 sg13g2_buf_1
eco1_15309 sg13g2_inv_1
eco1_15310 sg13g2_inv_1
eco1_15311 sg13g2_nand2_1
eco1_15312 sg13g2_nor3_1
eco1_15313 sg13g2_buf_1
eco1_15314 sg13g2_inv_1
eco1_15315 sg13g2_inv_1
eco1_15316 sg13g2_nor3_1
eco1_15317 sg13g2_buf_1
eco1_15318 sg13g2_inv_1
eco1_15319 sg13g2_nor2_1
eco1_15320 sg13g2_buf_1
eco1_15321 sg13g2_inv_1
eco1_15322 sg13g2_nor2_1
eco1_15323 sg13g2_inv_1
eco1_15324 sg13g2_a21oi_1
eco1_15325 sg13g2_inv_1
eco1_15326 sg13g2_nor2_1
eco1_15327 sg13g2_nand2_1
eco1_15328 sg13g2_nor3_1
eco1_15329 sg13g2_nor2_1
eco1_15330 sg13g2_a21oi_1
eco1_15331 sg13g2_nor3_1
eco1_15332 sg13g2_buf_1
eco1_15333 sg13g2_inv_1
eco1_15334 sg13g2_a21oi_1
eco1_15335 sg13g2_nor3_1
eco1_15336 sg13g2_o21ai_1
eco1_15337 sg13g2_nor2_1
eco1_16063 sg13g2_inv_1
eco1_16064 sg13g2_a21oi_1
eco1_16080 sg13g2_tiehi
input_diode_130 sg13g2_antennanp
u_deframer/abandon_count[0]$_SDFF_PN0_ sg13g2_sdfrbpq_1
u_deframer/abandon_count[1]$_SDFF_PN0_ sg13g2_sdfrbpq_1
u_deframer/abandon_count[2]$_SDFF_PN0_ sg13g2_sdfrbpq_1
u_deframer/abandon_count[3]$_SDFF_PN0_ sg13g2_sdfrbpq_1
u_deframer/snapshot0[49]$_DFF_P_ sg13g2_sdfrbpq_1
u_deframer/snapshot0[50]$_DFF_P_ sg13g2_sdfrbpq_1
u_deframer/snapshot0[51]$_DFF_P_ sg13g2_sdfrbpq_1
u_deframer/snapshot0[52]$_DFF_P_ sg13g2_sdfrbpq_1
u_deframer/snapshot1[49]$_DFF_P_ sg13g2_sdfrbpq_1
u_deframer/snapshot1[50]$_DFF_P_ sg13g2_sdfrbpq_1
u_deframer/snapshot1[51]$_DFF_P_ sg13g2_sdfrbpq_1
u_deframer/snapshot1[52]$_DFF_P_ sg13g2_sdfrbpq_1
