// Playout buffers: 48 words per carrier interleaved over three 512x32 SRAMs.
module sfb_playout (
  input  logic        clk,
  input  logic        rd_clk,
  input  logic        test_mode,

  input  logic        wr_en,
  input  logic [4:0]  wr_carrier,
  input  logic [5:0]  wr_word,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [4:0]  rd_carrier,
  input  logic [5:0]  rd_word,
  output logic [31:0] rd_data
);

  // Bank is the word modulo 3 and row the word divided by 3.
  function automatic logic [5:0] split_word(input logic [5:0] value);
    logic [1:0] bank;
    logic [3:0] row;
    bank = 2'(value % 6'd3);
    row  = 4'(value / 6'd3);
    return {bank, row};
  endfunction

  // ADDRESSES

  logic [1:0]  wr_bank;
  logic [3:0]  wr_row;
  logic [1:0]  rd_bank;
  logic [3:0]  rd_row;
  logic [31:0] bank_data [3];

  assign {wr_bank, wr_row} = split_word(wr_word);
  assign {rd_bank, rd_row} = split_word(rd_word);

  // BANKS

  sfb_sram_512x32 u_ram0 (
    .clk0      (clk),
    .clk1      (rd_clk),
    .test_mode (test_mode),
    .wr_en     (wr_en && wr_bank == 2'd0),
    .wr_addr   ({wr_carrier, wr_row}),
    .wr_data   (wr_data),
    .wr_mask   (4'hF),
    .rd_en     (rd_en && rd_bank == 2'd0),
    .rd_addr   ({rd_carrier, rd_row}),
    .rd_data   (bank_data[0])
  );

  sfb_sram_512x32 u_ram1 (
    .clk0      (clk),
    .clk1      (rd_clk),
    .test_mode (test_mode),
    .wr_en     (wr_en && wr_bank == 2'd1),
    .wr_addr   ({wr_carrier, wr_row}),
    .wr_data   (wr_data),
    .wr_mask   (4'hF),
    .rd_en     (rd_en && rd_bank == 2'd1),
    .rd_addr   ({rd_carrier, rd_row}),
    .rd_data   (bank_data[1])
  );

  sfb_sram_512x32 u_ram2 (
    .clk0      (clk),
    .clk1      (rd_clk),
    .test_mode (test_mode),
    .wr_en     (wr_en && wr_bank == 2'd2),
    .wr_addr   ({wr_carrier, wr_row}),
    .wr_data   (wr_data),
    .wr_mask   (4'hF),
    .rd_en     (rd_en && rd_bank == 2'd2),
    .rd_addr   ({rd_carrier, rd_row}),
    .rd_data   (bank_data[2])
  );

  // READ SELECT

  // The bank of a read follows it by one edge into the select, which then changes on the edge
  // at which that bank captures its data.
  logic [1:0] read_bank_q;
  logic [1:0] output_bank_q;

  always_ff @(posedge rd_clk) begin
    if (rd_en) begin
      read_bank_q <= rd_bank;
    end
  end

  always_ff @(posedge rd_clk) begin
    output_bank_q <= read_bank_q;
  end

  always_comb begin
    case (output_bank_q)
      2'd0:    rd_data = bank_data[0];
      2'd1:    rd_data = bank_data[1];
      default: rd_data = bank_data[2];
    endcase
  end

endmodule
