// Constellation lookup of one history entry, with zero for an absent symbol.
module sfb_mapper (
  input  logic [1:0]         modulation,
  input  logic [5:0]         entry,
  output logic signed [13:0] i,
  output logic signed [13:0] q
);

  logic signed [13:0] table_i;
  logic signed [13:0] table_q;

  sfb_mapper_rom u_rom (
    .modulation (modulation),
    .symbol     (entry[4:0]),
    .i          (table_i),
    .q          (table_q)
  );

  assign i = entry[5] ? table_i : 14'sd0;
  assign q = entry[5] ? table_q : 14'sd0;

endmodule
