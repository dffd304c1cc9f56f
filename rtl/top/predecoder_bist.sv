// BIST sequencer. A start waits 16 edges for the write-backs in flight, then
// runs March C- on every macro at once with solid data, one access an edge,
// and ends after the last compare in the bands has been made. Every band
// registers the command once before it reaches the macros, and compares the
// read data one edge after the read.

module predecoder_bist (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  output logic       busy,
  output logic       done,

  // Command to every band
  output logic       march,
  output logic       write,
  output logic [5:0] address,
  output logic       data,
  output logic       clear,
  output logic       finish
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH
  } phase_t;

  // The last read reaches a fail bit two edges after the sequencer leaves
  // MARCH: one for the band's command register and one for the macro
  localparam int FLUSH_EDGES = 2;

  phase_t     phase;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [5:0] word;
  logic       step;
  logic       single;
  logic       last_word;
  logic       down;

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign single = element == 3'd0 || element == 3'd5;
  assign last_word = word == 6'd63;
  assign down = element == 3'd3 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
      wait_count <= '0;
      element <= '0;
      word <= '0;
      step <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DRAIN;
            wait_count <= '0;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd15) begin
            phase <= MARCH;
            element <= '0;
            word <= '0;
            step <= 1'b0;
          end
        end

        MARCH: begin
          if (single || step) begin
            step <= 1'b0;
            word <= word + 6'd1;
            if (last_word) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                phase <= FLUSH;
                wait_count <= '0;
              end
            end
          end else begin
            step <= 1'b1;
          end
        end

        FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(FLUSH_EDGES)) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (phase == IDLE && start) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  assign busy = phase != IDLE;
  assign clear = phase == DRAIN && wait_count == 4'd0;
  assign finish = phase == FLUSH && wait_count == 4'(FLUSH_EDGES);

  // Command
  assign march = phase == MARCH;
  assign write = march && (element == 3'd0 || (element != 3'd5 && step));
  assign address = down ? ~word : word;
  assign data = (element == 3'd1 || element == 3'd3) ? step : ((element == 3'd2 || element == 3'd4) && !step);

endmodule
