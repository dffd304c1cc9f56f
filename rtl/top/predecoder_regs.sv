// Register block. An access takes three core edges: the request is latched,
// decoded into a strobe for a tile or the top registers, and performed on the
// third, and the port acknowledges on the fourth. A core reset or a port
// reset on the second or third edge drops the acknowledge, and the port then
// performs the access again once the reset has ended.

module predecoder_regs
  import predecoder_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                port_reset_n,

  // Register port
  input  logic                                access_start,
  input  logic                                access_write,
  input  logic [11:0]                         access_address,
  input  logic [31:0]                         access_wdata,
  output logic                                access_busy,
  output logic                                access_done,
  output logic [31:0]                         access_rdata,

  // Tile registers
  output logic [BANDS-1:0]                    config_valid,
  output logic                                config_write,
  output logic [CONFIG_ADDRESS_WIDTH-1:0]     config_address,
  output logic [CONFIG_DATA_WIDTH-1:0]        config_wdata,
  input  logic [BANDS-1:0][CONFIG_DATA_WIDTH-1:0] config_rdata,

  // Bands
  output logic [7:0]                          gap_limit,
  input  logic [4*BANDS-1:0]                  band_status,
  output logic [BANDS-1:0]                    clear_align_error,
  output logic [BANDS-1:0]                    clear_bist_drop,

  // BIST
  output logic                                bist_start,
  input  logic                                bist_busy,
  input  logic                                bist_done,
  input  logic [2*BANDS-1:0]                  bist_pass,
  input  logic [2*BANDS-1:0]                  bist_fail
);

  localparam logic [2:0] ADDRESS_BIST = 3'd0;
  localparam logic [2:0] ADDRESS_BIST_PASS = 3'd1;
  localparam logic [2:0] ADDRESS_BIST_FAIL = 3'd2;
  localparam logic [2:0] ADDRESS_GAP = 3'd3;
  localparam logic [2:0] ADDRESS_BAND_STATUS = 3'd4;

  logic        access_reset_n;
  logic        latched;
  logic        decoded;
  logic        performed;
  logic        write;
  logic [11:0] address;
  logic [31:0] wdata;
  logic        top_hit;
  logic        band_hit;
  logic [2:0]  band;
  logic        top_write;
  logic [7:0]  gap;
  logic [31:0] top_rdata;

  // Access pipeline
  assign access_reset_n = reset_n && port_reset_n;

  always_ff @(posedge clk) begin
    if (!access_reset_n) begin
      latched <= 1'b0;
      decoded <= 1'b0;
      performed <= 1'b0;
    end else begin
      latched <= access_start;
      decoded <= latched;
      performed <= decoded;
    end
  end

  // Request data crosses from reg_clk, held by the handshake, so it is
  // loaded only with the start
  always_ff @(posedge clk) begin
    if (access_start) begin
      write <= access_write;
      address <= access_address;
      wdata <= access_wdata;
    end
  end

  assign access_busy = latched || decoded || performed;
  assign access_done = performed;

  // Decode
  assign top_hit = address[11:3] == 9'd0;
  assign band_hit = address[11:7] == 5'b00010;
  assign band = address[6:4];

  // Tile strobes
  always_ff @(posedge clk) begin
    if (!access_reset_n) begin
      config_valid <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        config_valid[b] <= latched && band_hit && band == 3'(b);
      end
    end
  end

  assign config_write = write;
  assign config_address = address[CONFIG_ADDRESS_WIDTH-1:0];
  assign config_wdata = wdata;

  // Top registers
  assign top_write = decoded && write && top_hit;
  assign bist_start = top_write && address[2:0] == ADDRESS_BIST && wdata[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap <= 8'd255;
    end else if (top_write && address[2:0] == ADDRESS_GAP) begin
      gap <= wdata[7:0];
    end
  end

  // A GAP of 0 acts as 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_limit <= 8'd254;
    end else begin
      gap_limit <= gap == 8'd0 ? 8'd0 : gap - 8'd1;
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_clear
    assign clear_align_error[b] = top_write && address[2:0] == ADDRESS_BAND_STATUS && wdata[4*b+2];
    assign clear_bist_drop[b] = top_write && address[2:0] == ADDRESS_BAND_STATUS && wdata[4*b+3];
  end

  // Read data
  always_comb begin
    case (address[2:0])
      ADDRESS_BIST: top_rdata = {30'd0, bist_done, bist_busy};
      ADDRESS_BIST_PASS: top_rdata = 32'(bist_pass);
      ADDRESS_BIST_FAIL: top_rdata = 32'(bist_fail);
      ADDRESS_GAP: top_rdata = {24'd0, gap};
      ADDRESS_BAND_STATUS: top_rdata = band_status;
      default: top_rdata = '0;
    endcase
  end

  always_comb begin
    if (write) begin
      access_rdata = '0;
    end else if (band_hit) begin
      access_rdata = config_rdata[band];
    end else if (top_hit) begin
      access_rdata = top_rdata;
    end else begin
      access_rdata = '0;
    end
  end

endmodule
