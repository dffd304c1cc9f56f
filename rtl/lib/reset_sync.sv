// Reset synchronizer: the active-low reset pin passes two flops of the destination clock

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  sync_2ff u_sync (
    .clock(clock),
    .data_in(reset_in_n),
    .data_out(reset_out_n)
  );

endmodule
