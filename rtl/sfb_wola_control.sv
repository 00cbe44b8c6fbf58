// History control of the WOLA: frame counters, history addresses and slot masks.
module sfb_wola_control #(
  parameter int OVERLAP = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         pair_valid,
  input  logic                         pair_first,
  input  logic [55:0]                  pair,

  output logic                         rd_en,
  output logic [7:0]                   rd_addr,

  output logic                         wr_en,
  output logic [7:0]                   wr_addr,
  output logic [55:0]                  wr_pair,
  output logic [OVERLAP-1:0]           wr_slot,

  output logic                         sub_valid,
  output logic                         sub_first,
  output logic [55:0]                  sub_pair,
  output logic [OVERLAP-1:0]           sub_new,
  output logic [2*OVERLAP-1:0]         sub_keep,
  output logic [4:0]                   sub_row,
  output logic [$clog2(OVERLAP)-1:0]   sub_slot
);

  localparam int SLOT_WIDTH = $clog2(OVERLAP);
  localparam int AGE_WIDTH = $clog2(2 * OVERLAP);
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(OVERLAP - 1);
  localparam logic [AGE_WIDTH-1:0] FULL_AGE = AGE_WIDTH'(2 * OVERLAP - 1);

  // PAIR INPUT AND FRAME COUNTERS

  logic                  started;
  logic                  take;
  logic                  in_valid;                // pair register holds a pair
  logic                  in_first;
  logic [4:0]            in_sample;               // n
  logic                  in_parity;               // t mod 2
  logic [SLOT_WIDTH-1:0] in_slot;                 // (-(t div 2)) mod OVERLAP
  logic [AGE_WIDTH-1:0]  in_age;                  // t, held at 2 OVERLAP - 1
  logic [55:0]           in_pair;

  assign take = pair_valid && (pair_first || started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_sample <= '0;
      in_parity <= 1'b0;
      in_slot <= '0;
      in_age <= '0;
    end else begin
      in_valid <= take;
      in_first <= take && pair_first;
      if (take && pair_first && !started) begin
        started <= 1'b1;
        in_sample <= '0;
        in_parity <= 1'b0;
        in_slot <= '0;
        in_age <= '0;
      end else if (take && pair_first) begin
        in_sample <= '0;
        in_parity <= !in_parity;
        if (in_parity) begin
          in_slot <= (in_slot == '0) ? LAST_SLOT : in_slot - 1'b1;
        end
        if (in_age != FULL_AGE) begin
          in_age <= in_age + 1'b1;
        end
      end else if (take) begin
        in_sample <= in_sample + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_pair <= pair;
  end

  // HISTORY READ

  assign rd_en = in_valid;
  assign rd_addr = {2'b00, in_parity, in_sample};

  // HISTORY WRITE

  // The write of a word follows its read by one cycle, so the read still returns the expired pair.
  logic                  write_valid;
  logic                  write_first;
  logic [4:0]            write_sample;
  logic                  write_parity;
  logic [SLOT_WIDTH-1:0] write_slot;
  logic [OVERLAP-1:0]    write_slot_mask;
  logic [AGE_WIDTH-1:0]  write_age;
  logic [55:0]           write_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_sample <= '0;
      write_parity <= 1'b0;
      write_slot <= '0;
      write_slot_mask <= '0;
      write_age <= '0;
    end else begin
      write_valid <= in_valid;
      write_first <= in_first;
      write_sample <= in_sample;
      write_parity <= in_parity;
      write_slot <= in_slot;
      for (int q = 0; q < OVERLAP; q++) begin
        write_slot_mask[q] <= (in_slot == SLOT_WIDTH'(q));
      end
      write_age <= in_age;
    end
  end

  always_ff @(posedge clk) begin
    write_pair <= in_pair;
  end

  assign wr_en = write_valid;
  assign wr_addr = {2'b00, write_parity, write_sample};
  assign wr_pair = write_pair;
  assign wr_slot = write_slot_mask;

  // SUBSTITUTION CONTROL

  // Slot q holds the pair of age (q - slot) mod OVERLAP, whose terms are j = 2 age and 2 age + 1.
  logic [2*OVERLAP-1:0] keep;

  always_comb begin
    keep = '0;
    for (int q = 0; q < OVERLAP; q++) begin
      for (int r = 0; r < OVERLAP; r++) begin
        if (write_slot == SLOT_WIDTH'(r)) begin
          keep[2*q] = (write_age >= AGE_WIDTH'(2 * ((q - r + OVERLAP) % OVERLAP)));
          keep[2*q+1] = (write_age >= AGE_WIDTH'(2 * ((q - r + OVERLAP) % OVERLAP) + 1));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
      sub_first <= 1'b0;
      sub_new <= '0;
      sub_keep <= '0;
      sub_row <= '0;
      sub_slot <= '0;
    end else begin
      sub_valid <= write_valid;
      sub_first <= write_first;
      sub_new <= write_slot_mask;
      sub_keep <= keep;
      sub_row <= write_sample;
      sub_slot <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    sub_pair <= write_pair;
  end

endmodule
