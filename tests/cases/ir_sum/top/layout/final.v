module cdm_top (clk_pix);
  input clk_pix;

  cdm_voter u_voter0 (.clk_pix(clk_pix));
  cdm_voter u_voter1 (.clk_pix(clk_pix));
  cdm_voter u_voter2 (.clk_pix(clk_pix));
  cdm_voter u_voter3 (.clk_pix(clk_pix));
endmodule
