bind SRAM_1P_behavioral_bm_bist btt_sram_1p_bench #(.WIDTH(P_DATA_WIDTH), .WORDS(2 ** P_ADDR_WIDTH)) u_bench (
  .clk(A_CLK), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN));
bind SRAM_2P_behavioral_bm_bist btt_sram_2p_bench #(.WIDTH(P_DATA_WIDTH), .WORDS(P_ADDR_COUNT), .ADDRESS(P_ADDR_WIDTH)) u_bench (
  .a_clk(A_CLK), .a_bist_clk(A_BIST_CLK), .a_bist_en(A_BIST_EN), .a_clk_mux(A_CLK_MUX), .a_addr(A_ADDR_MUX),
  .a_men(A_MEN_MUX), .a_wen(A_WEN_MUX), .a_ren(A_REN_MUX),
  .b_clk(B_CLK), .b_bist_clk(B_BIST_CLK), .b_bist_en(B_BIST_EN), .b_clk_mux(B_CLK_MUX), .b_addr(B_ADDR_MUX),
  .b_men(B_MEN_MUX), .b_wen(B_WEN_MUX), .b_ren(B_REN_MUX));

bind sg13g2_sdfrbpq_1 btt_register_count u_count (.q(Q));
bind sg13g2_sdfrbpq_2 btt_register_count u_count (.q(Q));
bind sg13g2_dfrbpq_1 btt_register_count u_count (.q(Q));
bind sg13g2_dfrbpq_2 btt_register_count u_count (.q(Q));
