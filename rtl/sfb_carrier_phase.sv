// Fine phase accumulator of the rotators, one carrier a slot.
module sfb_carrier_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable_s1,
  input  logic [15:0] fine_s1,
  output logic [9:0]  phase_s2
);

  // Position p holds the carrier of stage p.
  logic [15:0] phi_ring [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 32; p++) begin
        phi_ring[p] <= '0;
      end
      phase_s2 <= '0;
    end else begin
      phi_ring[0] <= phi_ring[31];
      for (int p = 1; p < 32; p++) begin
        phi_ring[p] <= phi_ring[p-1];
      end
      phi_ring[2] <= enable_s1 ? phi_ring[1] + fine_s1 : 16'd0;
      phase_s2    <= enable_s1 ? phi_ring[1][15:6] : 10'd0;
    end
  end

endmodule
