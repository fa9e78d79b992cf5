module chip_trial;
  wls_top u_top ();
endmodule
