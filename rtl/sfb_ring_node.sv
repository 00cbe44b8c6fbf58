// Register ring node with the ID and CLK_SEL registers and the transfer into the core.
module sfb_ring_node #(
  parameter int OVERLAP = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [7:0]  ring_din,
  input  logic        ring_din_strobe,
  output logic [7:0]  ring_dout,
  output logic        ring_dout_strobe,

  output logic        clk_sel,
  input  logic        core_up,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CLK_SEL = 8'h01;
  localparam int          REVISION     = 2;  // ID[7:4]: 0 in release 1.1, 1 in 1.2, 2 from 2.0
  localparam logic [31:0] ID_VALUE     = 32'h5FB0_0000 | 32'(REVISION << 4) | 32'(OVERLAP);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    REQUEST,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state_q;

  // SYNCHRONISERS

  logic ack_seen;
  logic core_seen;

  // The acknowledge counts as high until it has been seen low after a ring reset, so that a
  // transfer the core has not yet closed is never overlapped by a new request.
  sfb_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  sfb_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_seen)
  );

  // INPUT PORT

  logic [7:0] din_q;
  logic       din_strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q        <= 8'd0;
      din_strobe_q <= 1'b0;
    end else begin
      din_q        <= ring_din;
      din_strobe_q <= ring_din_strobe;
    end
  end

  // FRAME ALIGNMENT

  // A node leaving reset in the middle of a frame ignores the rest of it, since its bytes
  // would otherwise be read as a hop count and executed or forwarded.
  logic aligned_q;
  logic in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
    end else if (!ring_din_strobe) begin
      aligned_q <= 1'b1;
    end
  end

  assign in_frame = din_strobe_q && aligned_q;

  // FRAME TRACKING

  logic [2:0] byte_index_q;     // position of din_q in its frame, stops at 7
  logic       absorb_q;         // rest of the frame is a request for this node
  logic       capture_q;        // that request is being taken
  logic       first_byte;
  logic       is_request;
  logic       hop_zero;
  logic       here;
  logic       absorb;
  logic       capturing;
  logic       frame_done;

  assign first_byte = in_frame && byte_index_q == 3'd0;
  assign is_request = !din_q[7];
  assign hop_zero   = din_q[6:0] == 7'd0;
  assign here       = first_byte && is_request && hop_zero;
  assign absorb     = first_byte ? here : absorb_q;
  assign capturing  = in_frame && capture_q;
  assign frame_done = capturing && byte_index_q == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index_q <= 3'd0;
      absorb_q     <= 1'b0;
      capture_q    <= 1'b0;
    end else if (!din_strobe_q) begin
      byte_index_q <= 3'd0;
      absorb_q     <= 1'b0;
      capture_q    <= 1'b0;
    end else begin
      if (byte_index_q != 3'd7) begin
        byte_index_q <= byte_index_q + 3'd1;
      end
      if (first_byte) begin
        absorb_q  <= here;
        capture_q <= here && state_q == IDLE;
      end
    end
  end

  // REQUEST HOLD

  // These have no reset because the core may still be reading them while a ring reset is
  // asserted.
  always_ff @(posedge clk) begin
    if (capturing) begin
      case (byte_index_q)
        3'd1:    xfer_write <= din_q[7];
        3'd2:    xfer_addr  <= din_q;
        3'd3,
        3'd4,
        3'd5,
        3'd6:    xfer_wdata <= {xfer_wdata[23:0], din_q};
        default: ;
      endcase
    end
  end

  // EXECUTION

  logic        req_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic [2:0]  respond_index_q;
  logic        clk_sel_write;
  logic        clk_sel_q;

  assign clk_sel_write = state_q == EXECUTE && xfer_addr == ADDR_CLK_SEL && core_seen && xfer_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      req_q           <= 1'b0;
      error_q         <= 1'b0;
      respond_index_q <= 3'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (frame_done) begin
            state_q <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (xfer_addr == ADDR_ID) begin
            error_q <= xfer_write;
            state_q <= RESPOND;
          end else if (!core_seen) begin
            error_q <= 1'b1;
            state_q <= RESPOND;
          end else if (xfer_addr == ADDR_CLK_SEL) begin
            error_q <= 1'b0;
            state_q <= RESPOND;
          end else begin
            state_q <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_seen) begin
            error_q <= 1'b1;
            state_q <= RESPOND;
          end else if (!ack_seen) begin
            req_q   <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!core_seen) begin
            req_q   <= 1'b0;
            error_q <= 1'b1;
            state_q <= RESPOND;
          end else if (ack_seen) begin
            req_q   <= 1'b0;
            error_q <= xfer_error;
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          if (respond_index_q == 3'd6) begin
            respond_index_q <= 3'd0;
            state_q         <= IDLE;
          end else begin
            respond_index_q <= respond_index_q + 3'd1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Read data is taken only under the synchronised acknowledge, when the core holds it still.
  always_ff @(posedge clk) begin
    if (state_q == EXECUTE && xfer_addr == ADDR_ID) begin
      rdata_q <= ID_VALUE;
    end else if (state_q == EXECUTE && xfer_addr == ADDR_CLK_SEL) begin
      rdata_q <= {31'd0, clk_sel_q};
    end else if (state_q == WAIT_ACK && core_seen && ack_seen) begin
      rdata_q <= xfer_rdata;
    end
  end

  assign xfer_req = req_q;

  // CLOCK SELECT

  // Only the core reset clears the select, so a ring reset leaves the core clock alone.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clk_sel_q <= 1'b0;
    end else if (clk_sel_write) begin
      clk_sel_q <= xfer_wdata[0];
    end
  end

  assign clk_sel = clk_sel_q;

  // OUTPUT PORT

  logic [31:0] response_data;
  logic [7:0]  response_byte;
  logic [7:0]  forward_byte;
  logic        forward;

  assign response_data = error_q ? 32'd0 : (xfer_write ? xfer_wdata : rdata_q);

  always_comb begin
    case (respond_index_q)
      3'd0:    response_byte = 8'h80;
      3'd1:    response_byte = {xfer_write, 6'd0, error_q};
      3'd2:    response_byte = xfer_addr;
      3'd3:    response_byte = response_data[31:24];
      3'd4:    response_byte = response_data[23:16];
      3'd5:    response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  assign forward      = in_frame && !absorb;
  assign forward_byte = (first_byte && is_request) ? din_q - 8'd1 : din_q;

  logic [7:0] dout_q;
  logic       dout_strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q        <= 8'd0;
      dout_strobe_q <= 1'b0;
    end else if (state_q == RESPOND) begin
      dout_q        <= response_byte;
      dout_strobe_q <= 1'b1;
    end else begin
      dout_q        <= forward ? forward_byte : 8'd0;
      dout_strobe_q <= forward;
    end
  end

  assign ring_dout        = dout_q;
  assign ring_dout_strobe = dout_strobe_q;

endmodule
