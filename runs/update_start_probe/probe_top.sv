module probe_top;
  icc_tb icc_tb ();
  us_probe us_probe ();
endmodule
