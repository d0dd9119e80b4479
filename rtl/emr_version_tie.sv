// Version field of the ID register, driven by one tie cell a bit so that a metal change can set it.
module emr_version_tie #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] version
);

  // Both polarities keep the instance name g_bit[n].g_tie.u_tie, so that a
  // re-tie reads as the same cell of the other kind.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_tie
      sg13g2_tiehi u_tie (
        .L_HI (version[index])
      );
    end else begin : g_tie
      sg13g2_tielo u_tie (
        .L_LO (version[index])
      );
    end
  end

endmodule
