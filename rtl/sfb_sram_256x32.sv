// Two-port 256 x 32 kit SRAM with capture flops at its read pins.
module sfb_sram_256x32 (
  input  logic        clk0,
  input  logic        clk1,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // CHIP SELECTS

  logic write_select_n;
  logic read_select_n;
  logic read_taken;

  assign write_select_n = !(wr_en && !test_mode);
  assign read_taken = rd_en && !test_mode;
  assign read_select_n = !read_taken;

  // MACRO

  logic [31:0] macro_dout;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // READ CAPTURE

  // The macro drives dout1 only after the falling edge, so these flops are the only load on it
  // and sit at the read pins on the same clock leaf as the macro.
  logic read_pending;

  always_ff @(posedge clk1) begin
    read_pending <= read_taken;
  end

  always_ff @(posedge clk1) begin
    if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

endmodule
