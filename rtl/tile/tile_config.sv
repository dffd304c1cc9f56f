// Band registers: edge masks with their shadow set, the commit and read-back.
// Writes land in the shadow set. A commit is copied whole to the active masks on the edge
// that takes the next row 0, and a shadow write while it waits cancels it.

module tile_config
  import predecoder_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            config_valid,
  input  logic                            config_write,
  input  logic [CONFIG_ADDRESS_WIDTH-1:0] config_address,
  input  logic [CONFIG_DATA_WIDTH-1:0]    config_wdata,
  output logic [CONFIG_DATA_WIDTH-1:0]    config_rdata,

  input  logic                            row_valid,
  input  logic [ROW_INDEX_WIDTH-1:0]      row_index,

  output logic [ROW_WIDTH-1:0]            column_edge,
  output logic [ROWS_PER_ROUND-1:0]       row_edge
);

  logic [ROW_WIDTH-1:0]                column_shadow;
  logic [ROWS_PER_ROUND-1:0]           row_shadow;
  logic                                pending;

  logic                                write;
  logic                                read;
  logic                                column_write;
  logic                                row_write;
  logic                                commit;
  logic                                copy;
  localparam int COLUMN_WORDS = COLUMN_MASK_WIDTH / CONFIG_DATA_WIDTH;
  localparam int ROW_WORDS = ROWS_PER_ROUND / CONFIG_DATA_WIDTH;

  // Masks seen as register words, so that a word is picked by index alone
  logic [COLUMN_WORDS-1:0][CONFIG_DATA_WIDTH-1:0] column_written;
  logic [ROW_WORDS-1:0][CONFIG_DATA_WIDTH-1:0]    row_written;
  logic [COLUMN_WORDS-1:0][CONFIG_DATA_WIDTH-1:0] column_shadow_words;
  logic [COLUMN_WORDS-1:0][CONFIG_DATA_WIDTH-1:0] column_edge_words;
  logic [ROW_WORDS-1:0][CONFIG_DATA_WIDTH-1:0]    row_shadow_words;
  logic [ROW_WORDS-1:0][CONFIG_DATA_WIDTH-1:0]    row_edge_words;
  logic [COLUMN_MASK_WIDTH-1:0]                   column_written_bits;
  logic [CONFIG_DATA_WIDTH-1:0]                   read_data;

  assign write = config_valid & config_write;
  assign read = config_valid & ~config_write;
  assign column_write = write & (config_address[3:2] == CONFIG_COL_EDGE[3:2]);
  assign row_write = write & (config_address[3:1] == CONFIG_ROW_EDGE[3:1]);
  assign commit = write & (config_address == CONFIG_COMMIT) & config_wdata[0];
  assign copy = pending & row_valid & (row_index == '0);

  // Shadow words after a write
  always_comb begin
    column_written = column_shadow_words;
    column_written[config_address[1:0]] = config_wdata;
    row_written = row_shadow_words;
    row_written[config_address[0]] = config_wdata;
  end

  assign column_written_bits = column_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_shadow <= '1;
      row_shadow <= '1;
      column_edge <= '1;
      row_edge <= '1;
      pending <= 1'b0;
    end else begin
      if (column_write) begin
        column_shadow <= column_written_bits[ROW_WIDTH-1:0];
      end
      if (row_write) begin
        row_shadow <= row_written;
      end
      if (copy) begin
        column_edge <= column_shadow;
        row_edge <= row_shadow;
      end
      if (commit) begin
        pending <= 1'b1;
      end else if (column_write || row_write || copy) begin
        pending <= 1'b0;
      end
    end
  end

  // Read-back
  assign column_shadow_words = COLUMN_MASK_WIDTH'(column_shadow);
  assign column_edge_words = COLUMN_MASK_WIDTH'(column_edge);
  assign row_shadow_words = row_shadow;
  assign row_edge_words = row_edge;

  always_comb begin
    if (config_address[3:2] == CONFIG_COL_EDGE[3:2]) begin
      read_data = column_shadow_words[config_address[1:0]];
    end else if (config_address[3:1] == CONFIG_ROW_EDGE[3:1]) begin
      read_data = row_shadow_words[config_address[0]];
    end else if (config_address == CONFIG_COMMIT) begin
      read_data = CONFIG_DATA_WIDTH'(pending);
    end else if (config_address[3:2] == CONFIG_COL_ACTIVE[3:2]) begin
      read_data = column_edge_words[config_address[1:0]];
    end else if (config_address[3:1] == CONFIG_ROW_ACTIVE[3:1]) begin
      read_data = row_edge_words[config_address[0]];
    end else begin
      read_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_rdata <= '0;
    end else if (read) begin
      config_rdata <= read_data;
    end
  end

endmodule
