// Sum of the WOLA products: carry-save tree, then carry-propagate add.
module sfb_wola_adder_tree #(
  parameter int TERMS = 12,
  parameter int IN_WIDTH = 30,
  parameter int WIDTH = 34,
  parameter int SHIFT = 13
) (
  input  logic                          clk,
  input  logic [TERMS*IN_WIDTH-1:0]     terms,
  output logic signed [WIDTH-SHIFT-1:0] total
);

  // TREE SHAPE

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(TERMS);

  // CARRY-SAVE TREE

  logic [TERMS*WIDTH-1:0] level_rows [LEVELS+1];

  for (genvar r = 0; r < TERMS; r++) begin : g_extend
    logic [IN_WIDTH-1:0] term;

    assign term = terms[r*IN_WIDTH +: IN_WIDTH];
    assign level_rows[0][r*WIDTH +: WIDTH] = {{(WIDTH-IN_WIDTH){term[IN_WIDTH-1]}}, term};
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_after(TERMS, l);
    localparam int OUT_ROWS = rows_after(TERMS, l + 1);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int PASSED = IN_ROWS - 3 * GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = level_rows[l][(3*g)*WIDTH +: WIDTH];
      assign b = level_rows[l][(3*g+1)*WIDTH +: WIDTH];
      assign c = level_rows[l][(3*g+2)*WIDTH +: WIDTH];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_rows[l+1][(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign level_rows[l+1][(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
    end

    if (PASSED > 0) begin : g_pass
      assign level_rows[l+1][2*GROUPS*WIDTH +: PASSED*WIDTH] =
        level_rows[l][3*GROUPS*WIDTH +: PASSED*WIDTH];
    end

    if (OUT_ROWS < TERMS) begin : g_unused
      assign level_rows[l+1][TERMS*WIDTH-1:OUT_ROWS*WIDTH] = '0;
    end
  end

  // Carries out of the top bit are dropped at every level, which is exact because WIDTH holds the
  // sum of any TERMS products.
  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;

  always_ff @(posedge clk) begin
    save_sum <= level_rows[LEVELS][0 +: WIDTH];
    save_carry <= level_rows[LEVELS][WIDTH +: WIDTH];
  end

  // CARRY-PROPAGATE ADD

  logic [WIDTH-1:0] full_total;

  assign full_total = save_sum + save_carry;

  always_ff @(posedge clk) begin
    total <= full_total[WIDTH-1:SHIFT];
  end

endmodule
