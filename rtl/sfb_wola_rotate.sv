// Coefficient row of the WOLA, rotated onto the history slots and registered.
module sfb_wola_rotate #(
  parameter int OVERLAP = 6
) (
  input  logic                       clk,
  input  logic [4:0]                 row,
  input  logic [$clog2(OVERLAP)-1:0] slot,
  output logic [32*OVERLAP-1:0]      coef
);

  localparam int SLOT_WIDTH = $clog2(OVERLAP);

  // TABLE

  logic [32*OVERLAP-1:0] table_row;

  sfb_wola_coef_rom #(.OVERLAP(OVERLAP)) u_rom (
    .row  (row),
    .coef (table_row)
  );

  // ROTATION

  // Slot q gets table pair (q - slot) mod OVERLAP, built as one fixed rotation by 2^b pairs for
  // each bit b of slot.
  logic [32*OVERLAP-1:0] steps [SLOT_WIDTH+1];

  assign steps[0] = table_row;

  for (genvar b = 0; b < SLOT_WIDTH; b++) begin : g_step
    for (genvar q = 0; q < OVERLAP; q++) begin : g_pair
      localparam int FROM = (q + OVERLAP - (2 ** b) % OVERLAP) % OVERLAP;

      assign steps[b+1][32*q +: 32] = slot[b] ? steps[b][32*FROM +: 32] : steps[b][32*q +: 32];
    end
  end

  always_ff @(posedge clk) begin
    coef <= steps[SLOT_WIDTH];
  end

endmodule
