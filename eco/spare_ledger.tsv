instance	cluster	master	change	use
spare_c24_a21oi_0	24	sg13g2_a21oi_1	change 2	register detect, bits 12 and 13
spare_c24_buf_0	24	sg13g2_buf_4	change 2	zero flag driver, lane 2
spare_c24_mux2_0	24	sg13g2_mux2_1	change 2	register detect, bits 8 to 15
spare_c24_nand2_0	24	sg13g2_nand2_2	change 2	register detect, bits 8 to 11
spare_c24_nand2_1	24	sg13g2_nand2_2	change 2	register detect, bits 12 to 15
spare_c24_nor2_0	24	sg13g2_nor2_2	change 2	register detect, bits 8 and 9
spare_c24_nor2_1	24	sg13g2_nor2_2	change 2	register detect, bits 10 and 11
spare_c58_mux2_0	58	sg13g2_mux2_1	change 2	lane 0 select gate
spare_c64_mux2_0	64	sg13g2_mux2_1	change 2	lane 1 select gate
spare_c65_mux2_0	65	sg13g2_mux2_1	change 2	lane 2 select gate
spare_c71_a21oi_0	71	sg13g2_a21oi_1	change 2	register detect, threshold zero
spare_c71_buf_0	71	sg13g2_buf_4	change 2	zero flag driver, lane 0
spare_c71_nor2_0	71	sg13g2_nor2_2	change 2	register detect, bits 6 and 7
spare_c71_nor2_1	71	sg13g2_nor2_2	change 2	register detect, bits 14 and 15
spare_c72_a21oi_0	72	sg13g2_a21oi_1	change 2	register detect, bits 4 and 5
spare_c72_buf_0	72	sg13g2_buf_4	change 2	zero flag driver, lane 1
spare_c72_mux2_0	72	sg13g2_mux2_1	change 2	register detect, bits 0 to 7
spare_c72_nand2_0	72	sg13g2_nand2_2	change 2	register detect, bits 0 to 3
spare_c72_nand2_1	72	sg13g2_nand2_2	change 2	register detect, bits 4 to 7
spare_c72_nor2_0	72	sg13g2_nor2_2	change 2	register detect, bits 0 and 1
spare_c72_nor2_1	72	sg13g2_nor2_2	change 2	register detect, bits 2 and 3
