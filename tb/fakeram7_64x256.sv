// Behavioural model of the kit's 64x256 single-port SRAM, with an optional stuck cell and a write log

module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input [5:0] addr_in,
   input we_in,
   input [255:0] wd_in,
   input clk,
   input ce_in
);

  reg [255:0] mem [0:63];
  integer macro_number;

  initial
    macro_number = tb_fault_pkg::macro_number($sformatf("%m"));

  function automatic [255:0] cell_fault(input [255:0] data);
    cell_fault = data;
    if (tb_fault_pkg::stuck_enable && tb_fault_pkg::is_stuck_instance($sformatf("%m")))
      cell_fault[tb_fault_pkg::stuck_bit] = tb_fault_pkg::stuck_value;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= cell_fault(wd_in);
        tb_fault_pkg::record_write(macro_number, addr_in, wd_in);
      end else begin
        rd_out <= cell_fault(mem[addr_in]);
      end
    end
  end

endmodule
