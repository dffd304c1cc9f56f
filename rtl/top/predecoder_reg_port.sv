// Register port. The host's four-phase request is registered in reg_clk,
// synchronized into the core and performed there by the register block; the
// acknowledge is synchronized back. Address, direction and data cross as
// qualified data, held by the handshake until the core has taken them.

module predecoder_reg_port (
  // Register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        port_reset_core_n,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        port_reset_n;
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic        request_sync;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        acknowledge_sync;

  // Register clock side
  reset_sync u_port_reset_sync (
    .clock(reg_clk),
    .reset_in_n(reg_rst_n),
    .reset_out_n(port_reset_n)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Core side
  // A copy of the port reset in the core clears the acknowledge and holds off
  // new accesses, because the request may still be seen high for two edges.
  reset_sync u_port_reset_core_sync (
    .clock(clk),
    .reset_in_n(reg_rst_n),
    .reset_out_n(port_reset_core_n)
  );

  sync_2ff u_request_sync (
    .clock(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  assign access_start = request_sync && !acknowledge && !access_busy && core_reset_n && port_reset_core_n;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_wdata = request_wdata;

  // Core reset leaves the acknowledge alone, so an access already performed
  // is still acknowledged
  always_ff @(posedge clk) begin
    if (!port_reset_core_n || !request_sync) begin
      acknowledge <= 1'b0;
      read_data <= '0;
    end else if (access_done) begin
      acknowledge <= 1'b1;
      read_data <= access_rdata;
    end
  end

  // Acknowledge back to the host
  sync_2ff u_acknowledge_sync (
    .clock(reg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_sync;
    end
  end

  // Read data is taken once, on the rising acknowledge, while the core holds it
  always_ff @(posedge reg_clk) begin
    if (!port_reset_n || !acknowledge_sync) begin
      reg_rdata <= '0;
    end else if (!reg_ack) begin
      reg_rdata <= read_data;
    end
  end

endmodule
