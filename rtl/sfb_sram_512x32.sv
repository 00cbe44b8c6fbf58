// 512x32 kit SRAM with write on port 0 and captured reads on port 1.
module sfb_sram_512x32 (
  input  logic        clk0,
  input  logic        clk1,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_select;
  logic        read_select;
  logic [31:0] macro_dout;
  logic        capture_q;
  logic [31:0] capture_data_q;

  // Both selects stay off in test mode so that scan shifting never touches the array.
  assign write_select = wr_en && !test_mode;
  assign read_select  = rd_en && !test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (!write_select),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (!read_select),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // READ CAPTURE

  // The macro drives dout1 only from the falling edge after a read until the next rising
  // edge, so the data is taken at that rising edge and held until the next read.
  always_ff @(posedge clk1) begin
    capture_q <= read_select;
  end

  always_ff @(posedge clk1) begin
    if (capture_q) begin
      capture_data_q <= macro_dout;
    end
  end

  assign rd_data = capture_data_q;

endmodule
