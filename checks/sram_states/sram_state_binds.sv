// every clock pin of the kit macros, with the enables that its internal
// power conditions name, most significant bit first
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_state_count #(
  .CLOCK ("A_CLK"), .PINS ("A_MEN,A_WEN,A_REN"), .WIDTH (3)
) u_state_a (.clock (A_CLK), .state ({A_MEN, A_WEN, A_REN}));

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_state_count #(
  .CLOCK ("A_BIST_CLK"), .PINS ("A_BIST_MEN,A_BIST_WEN,A_BIST_REN"), .WIDTH (3)
) u_state_a_bist (.clock (A_BIST_CLK), .state ({A_BIST_MEN, A_BIST_WEN, A_BIST_REN}));

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_state_count #(
  .CLOCK ("A_CLK"), .PINS ("A_MEN,A_WEN,A_REN"), .WIDTH (3)
) u_state_a (.clock (A_CLK), .state ({A_MEN, A_WEN, A_REN}));

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_state_count #(
  .CLOCK ("A_BIST_CLK"), .PINS ("A_BIST_MEN,A_BIST_WEN,A_BIST_REN"), .WIDTH (3)
) u_state_a_bist (.clock (A_BIST_CLK), .state ({A_BIST_MEN, A_BIST_WEN, A_BIST_REN}));

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_state_count #(
  .CLOCK ("B_CLK"), .PINS ("B_MEN,B_WEN,B_REN"), .WIDTH (3)
) u_state_b (.clock (B_CLK), .state ({B_MEN, B_WEN, B_REN}));

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_state_count #(
  .CLOCK ("B_BIST_CLK"), .PINS ("B_BIST_MEN,B_BIST_WEN,B_BIST_REN"), .WIDTH (3)
) u_state_b_bist (.clock (B_BIST_CLK), .state ({B_BIST_MEN, B_BIST_WEN, B_BIST_REN}));
