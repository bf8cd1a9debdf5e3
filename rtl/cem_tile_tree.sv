// Carry-save tree of one output

module cem_tile_tree
  import cem_pkg::*;
(
  input  logic                          clk,
  input  logic [TERMS*TERM_BITS-1:0]    terms,
  input  logic [TERMS-1:0]              negate,
  input  logic [SHIFT_MAX-1:0]          half,
  output logic [SUM_BITS-1:0]           first_row,
  output logic [SUM_BITS-1:0]           second_row
);

  localparam int COLUMNS = SUM_BITS;

  // Each term is added with its sign bit inverted, and the bias takes back 2^8 for every term,
  // so no sign extension enters the tree.
  localparam logic [COLUMNS-1:0] BIAS = COLUMNS'(-(TERMS * (1 << (TERM_BITS - 1))));

  // Levels after the edge 4 register; the carry-propagate add follows them.
  localparam int LATE_LEVELS = 2;

  localparam int ITEM_HEIGHT = 0;
  localparam int ITEM_FULL = 1;
  localparam int ITEM_HALF = 2;

  // bits of a column before reduction
  function automatic int initial_height(input int column);
    int height;
    height = 0;
    if (column < TERM_BITS) begin
      height = height + TERMS;
    end
    if (column == 0) begin
      height = height + TERMS;
    end
    if (column < SHIFT_MAX) begin
      height = height + 1;
    end
    if (BIAS[column]) begin
      height = height + 1;
    end
    return height;
  endfunction

  // Dadda height limit of a level counted from the last
  function automatic int target(input int index);
    int limit;
    limit = 2;
    for (int step = 0; step < index; step++) begin
      limit = limit * 3 / 2;
    end
    return limit;
  endfunction

  function automatic int level_count();
    int tallest;
    int count;
    tallest = 0;
    count = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (initial_height(column) > tallest) begin
        tallest = initial_height(column);
      end
    end
    while (target(count) < tallest) begin
      count = count + 1;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();
  localparam int SPLIT = LEVELS - LATE_LEVELS;

  typedef int plan_table_t [(LEVELS + 1) * COLUMNS];

  // Height, full adders or half adders of every column at every level.
  // Each level reduces every column to its Dadda limit, counting the carries from the column below.
  function automatic plan_table_t plan(input int item);
    plan_table_t height;
    plan_table_t full;
    plan_table_t half_count;
    int carry;
    int excess;
    for (int l = 0; l <= LEVELS; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        height[l * COLUMNS + c] = (l == 0) ? initial_height(c) : 0;
        full[l * COLUMNS + c] = 0;
        half_count[l * COLUMNS + c] = 0;
      end
    end
    for (int l = 0; l < LEVELS; l++) begin
      carry = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        excess = height[l * COLUMNS + c] + carry - target(LEVELS - 1 - l);
        if (excess > 0) begin
          full[l * COLUMNS + c] = excess / 2;
          half_count[l * COLUMNS + c] = excess % 2;
        end
        carry = full[l * COLUMNS + c] + half_count[l * COLUMNS + c];
        height[(l + 1) * COLUMNS + c] = height[l * COLUMNS + c] - 2 * full[l * COLUMNS + c] - half_count[l * COLUMNS + c];
        if (c > 0) begin
          height[(l + 1) * COLUMNS + c] = height[(l + 1) * COLUMNS + c] + full[l * COLUMNS + c - 1] + half_count[l * COLUMNS + c - 1];
        end
      end
    end
    if (item == ITEM_FULL) begin
      return full;
    end
    if (item == ITEM_HALF) begin
      return half_count;
    end
    return height;
  endfunction

  localparam plan_table_t HEIGHT_OF = plan(ITEM_HEIGHT);
  localparam plan_table_t FULL_OF = plan(ITEM_FULL);
  localparam plan_table_t HALF_OF = plan(ITEM_HALF);

  // first bit of every column within its level, and the width of the level in the last column
  function automatic plan_table_t place();
    plan_table_t position;
    for (int l = 0; l <= LEVELS; l++) begin
      position[l * COLUMNS] = 0;
      for (int c = 1; c < COLUMNS; c++) begin
        position[l * COLUMNS + c] = position[l * COLUMNS + c - 1] + HEIGHT_OF[l * COLUMNS + c - 1];
      end
    end
    return position;
  endfunction

  localparam plan_table_t OFFSET_OF = place();

  function automatic int width(input int level);
    return OFFSET_OF[level * COLUMNS + COLUMNS - 1] + HEIGHT_OF[level * COLUMNS + COLUMNS - 1];
  endfunction

  localparam int FIRST_BITS = width(0);
  localparam int HELD_BITS = width(SPLIT);

  logic [FIRST_BITS-1:0] first_level;
  logic [HELD_BITS-1:0] held;

  // Load the first level
  // A column holds, in this order: half, bias, negate bits, then term bits, so the early bits
  // meet the first full adders.
  for (genvar column = 0; column < COLUMNS; column++) begin : load
    localparam int FIRST = OFFSET_OF[column];
    localparam int HALF_BITS = (column < SHIFT_MAX) ? 1 : 0;
    localparam int BIAS_BITS = BIAS[column] ? 1 : 0;
    localparam int NEGATE_BITS = (column == 0) ? TERMS : 0;

    if (HALF_BITS > 0) begin : half_bit
      assign first_level[FIRST] = half[column];
    end

    if (BIAS_BITS > 0) begin : bias_bit
      assign first_level[FIRST + HALF_BITS] = 1'b1;
    end

    if (NEGATE_BITS > 0) begin : negate_bits
      assign first_level[FIRST + HALF_BITS + BIAS_BITS +: TERMS] = negate;
    end

    if (column < TERM_BITS) begin : term_bits
      for (genvar term = 0; term < TERMS; term++) begin : term_bit
        localparam int PLACE = FIRST + HALF_BITS + BIAS_BITS + NEGATE_BITS + term;
        if (column == TERM_BITS - 1) begin : sign
          assign first_level[PLACE] = ~terms[term * TERM_BITS + column];
        end else begin : magnitude
          assign first_level[PLACE] = terms[term * TERM_BITS + column];
        end
      end
    end
  end

  // Reduce level by level
  // A column of the next level holds its passed bits, half-adder sums, full-adder sums and then
  // the carries of the column below.
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    logic [width(level)-1:0] source;
    logic [width(level + 1)-1:0] result;

    if (level == 0) begin : from_inputs
      assign source = first_level;
    end else if (level == SPLIT) begin : from_register
      assign source = held;
    end else begin : from_level
      assign source = reduce[level - 1].result;
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : column_step
      localparam int HEIGHT = HEIGHT_OF[level * COLUMNS + column];
      localparam int FULL = FULL_OF[level * COLUMNS + column];
      localparam int HALF = HALF_OF[level * COLUMNS + column];
      localparam int PASS = HEIGHT - 3 * FULL - 2 * HALF;
      localparam int FROM = OFFSET_OF[level * COLUMNS + column];
      localparam int TO = OFFSET_OF[(level + 1) * COLUMNS + column];
      localparam int ABOVE = (column + 1 < COLUMNS) ? column + 1 : column;
      localparam int CARRY_TO = OFFSET_OF[(level + 1) * COLUMNS + ABOVE] + HEIGHT_OF[level * COLUMNS + ABOVE]
                              - 2 * FULL_OF[level * COLUMNS + ABOVE] - HALF_OF[level * COLUMNS + ABOVE];

      if (PASS > 0) begin : pass
        assign result[TO +: PASS] = source[FROM + 3 * FULL + 2 * HALF +: PASS];
      end

      for (genvar index = 0; index < HALF; index++) begin : half_adder
        logic a;
        logic b;
        assign a = source[FROM + 3 * FULL + 2 * index];
        assign b = source[FROM + 3 * FULL + 2 * index + 1];
        assign result[TO + PASS + index] = a ^ b;
        if (column + 1 < COLUMNS) begin : carry
          assign result[CARRY_TO + index] = a & b;
        end
      end

      for (genvar index = 0; index < FULL; index++) begin : full_adder
        logic a;
        logic b;
        logic c;
        assign a = source[FROM + 3 * index];
        assign b = source[FROM + 3 * index + 1];
        assign c = source[FROM + 3 * index + 2];
        assign result[TO + PASS + HALF + index] = a ^ b ^ c;
        if (column + 1 < COLUMNS) begin : carry
          assign result[CARRY_TO + HALF + index] = (a & b) | (c & (a ^ b));
        end
      end
    end
  end

  // Register the tree at edge 4
  always_ff @(posedge clk) begin
    held <= reduce[SPLIT - 1].result;
  end

  // Read the two rows of the last level
  for (genvar column = 0; column < COLUMNS; column++) begin : rows
    localparam int HEIGHT = HEIGHT_OF[LEVELS * COLUMNS + column];
    localparam int FIRST = OFFSET_OF[LEVELS * COLUMNS + column];

    if (HEIGHT > 0) begin : first_bit
      assign first_row[column] = reduce[LEVELS - 1].result[FIRST];
    end else begin : first_zero
      assign first_row[column] = 1'b0;
    end

    if (HEIGHT > 1) begin : second_bit
      assign second_row[column] = reduce[LEVELS - 1].result[FIRST + 1];
    end else begin : second_zero
      assign second_row[column] = 1'b0;
    end
  end

endmodule
