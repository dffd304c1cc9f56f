// Runs the model's hand-worked cases without the design

module tb_model_selftest;
  initial begin
    int failures;
    failures = predecoder_model_selftest_pkg::run_all(128);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
