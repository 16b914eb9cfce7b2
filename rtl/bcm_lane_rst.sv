// ============================================================================
// bcm_lane_rst.sv : lane reset, software reset drain and hold
// ============================================================================

module bcm_lane_rst (
  input  logic clk_root,
  input  logic clk_div2,
  input  logic clk_div4,
  input  logic rst,
  input  logic srst,
  input  logic drain_done,
  output logic srst_busy,
  output logic drain,
  output logic rst_root,
  output logic rst_front,
  output logic rst_div2,
  output logic rst_div4
);

  // --------------------------------------------------------------------------
  // Software reset sequence
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    HOLD,
    RELEASE
  } state_t;

  state_t     state;
  logic       srst_q;
  logic [3:0] hold_count;
  logic       hold;
  logic       stretch;
  logic [2:0] stretch_count;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      srst_q <= 1'b0;
    end else begin
      srst_q <= srst;
    end
  end

  // The hold lasts at least 16 cycles and while srst stays high. srst_busy
  // then falls with the stretched reset, when every lane domain is out of it.
  always_ff @(posedge clk_root) begin
    if (rst) begin
      state      <= IDLE;
      hold_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (srst_q) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          hold_count <= '0;
          if (drain_done) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (hold_count != 4'd15) begin
            hold_count <= hold_count + 4'd1;
          end else if (!srst_q) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!rst_root && !stretch) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign hold = state == HOLD;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      srst_busy <= 1'b0;
      drain     <= 1'b0;
    end else begin
      srst_busy <= (state != IDLE && !(state == RELEASE && !rst_root && !stretch)) || srst_q;
      drain     <= (state == IDLE && srst_q) || (state == DRAIN && !drain_done);
    end
  end

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_root) begin
    rst_root <= rst || hold;
  end

  // The divided domains follow the root reset stretched by eight cycles, so
  // each sees at least two of its own edges in reset.
  always_ff @(posedge clk_root) begin
    if (rst_root) begin
      stretch_count <= 3'd7;
      stretch       <= 1'b1;
    end else begin
      stretch_count <= stretch_count - 3'(stretch_count != 3'd0);
      stretch       <= stretch_count != 3'd0;
    end
  end

  assign rst_front = stretch;

  always_ff @(posedge clk_div2) begin
    rst_div2 <= stretch;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4 <= stretch;
  end

endmodule
