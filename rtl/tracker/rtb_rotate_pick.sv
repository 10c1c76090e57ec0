// Picks the first request after the last pick, wrapping to index 0, in two levels of sixteen.
// The start moves in the cycle of each pick, so the next cycle's search begins after it;
// after reset the search begins at index 0.
module rtb_rotate_pick #(
  parameter int WIDTH = 256,
  parameter int DATA_W = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [WIDTH-1:0]              request,
  input  logic [WIDTH-1:0][DATA_W-1:0]  data,
  input  logic                          enable,
  output logic [WIDTH-1:0]              grant,
  output logic                          found,
  output logic [7:0]                    index,
  output logic [DATA_W-1:0]             picked_data
);

  localparam int GROUPS = (WIDTH + 15) / 16;
  localparam int PADDED = GROUPS * 16;

  // Lowest set bit of sixteen; the prefix OR is built in four doubling steps.
  function automatic logic [15:0] first_of_16(input logic [15:0] bits);
    logic [15:0] below;
    below = {bits[14:0], 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode_16(input logic [15:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int b = 0; b < 16; b++) begin
      result = result | (onehot[b] ? 4'(b) : 4'd0);
    end
    return result;
  endfunction

  // START
  // The start is kept decoded: groups above the last pick, its group, and the bits
  // above it within that group. It is loaded from the pick's own one-hot selects
  // (next start, below), not from an encoded index.
  logic [15:0] group_above;
  logic [15:0] group_at;
  logic [15:0] bit_above;
  logic [15:0] group_select;
  logic [15:0] bit_select;
  logic [15:0] group_above_next;
  logic [15:0] bit_above_next;
  localparam int LAST_GROUP = (WIDTH - 1) / 16;
  localparam int LAST_BIT = (WIDTH - 1) % 16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 16; g++) begin
        group_above[g] <= 1'b0;
        group_at[g] <= g == LAST_GROUP;
        bit_above[g] <= g > LAST_BIT;
      end
    end else if (found) begin
      group_above <= group_above_next;
      group_at <= group_select;
      bit_above <= bit_above_next;
    end
  end

  // GROUPS
  logic [PADDED-1:0] request_padded;
  logic [PADDED-1:0][DATA_W-1:0] data_padded;
  logic [GROUPS-1:0][15:0] upper_first;
  logic [GROUPS-1:0][15:0] all_first;
  logic [15:0] upper_any;
  logic [15:0] all_any;
  logic [GROUPS-1:0][DATA_W-1:0] upper_data;
  logic [GROUPS-1:0][DATA_W-1:0] all_data;
  logic [GROUPS-1:0][3:0] upper_low;
  logic [GROUPS-1:0][3:0] all_low;

  always_comb begin
    request_padded = '0;
    data_padded = '0;
    request_padded[WIDTH-1:0] = request;
    data_padded[WIDTH-1:0] = data;
  end

  always_comb begin
    upper_any = '0;
    all_any = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] group_bits;
      logic [15:0] upper_bits;
      group_bits = request_padded[16*g +: 16];
      upper_bits = group_bits & ({16{group_above[g]}} | ({16{group_at[g]}} & bit_above));
      upper_any[g] = |upper_bits;
      all_any[g] = |group_bits;
      upper_first[g] = first_of_16(upper_bits);
      all_first[g] = first_of_16(group_bits);
      upper_low[g] = encode_16(upper_first[g]);
      all_low[g] = encode_16(all_first[g]);
      upper_data[g] = '0;
      all_data[g] = '0;
      for (int b = 0; b < 16; b++) begin
        upper_data[g] = upper_data[g] | (upper_first[g][b] ? data_padded[16*g+b] : '0);
        all_data[g] = all_data[g] | (all_first[g][b] ? data_padded[16*g+b] : '0);
      end
    end
  end

  // GROUP CHOICE
  // The choice between the search above the start and the wrapped search, and the
  // enable, act on the 32 group selects rather than on every bit.
  logic upper_found;
  logic [15:0] upper_select;
  logic [15:0] all_select;

  assign upper_found = |upper_any;
  assign upper_select = first_of_16(upper_any) & {16{upper_found & enable}};
  assign all_select = first_of_16(all_any) & {16{~upper_found & enable}};
  assign group_select = upper_select | all_select;
  assign found = (|all_any) & enable;

  // GRANT, INDEX AND DATA
  always_comb begin
    index = {encode_16(group_select), 4'd0};
    picked_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < 16; b++) begin
        if (16 * g + b < WIDTH) begin
          grant[16*g+b] = (upper_first[g][b] & upper_select[g]) | (all_first[g][b] & all_select[g]);
        end
      end
      index[3:0] = index[3:0] | (upper_select[g] ? upper_low[g] : 4'd0) | (all_select[g] ? all_low[g] : 4'd0);
      picked_data = picked_data | (upper_select[g] ? upper_data[g] : '0) | (all_select[g] ? all_data[g] : '0);
    end
  end

  // NEXT START
  // The picked bit's position within its group, then every group and bit above the pick.
  always_comb begin
    bit_select = '0;
    for (int g = 0; g < GROUPS; g++) begin
      bit_select = bit_select | (upper_select[g] ? upper_first[g] : 16'd0) | (all_select[g] ? all_first[g] : 16'd0);
    end
    group_above_next = {group_select[14:0], 1'b0};
    group_above_next = group_above_next | {group_above_next[14:0], 1'b0};
    group_above_next = group_above_next | {group_above_next[13:0], 2'b0};
    group_above_next = group_above_next | {group_above_next[11:0], 4'b0};
    group_above_next = group_above_next | {group_above_next[7:0], 8'b0};
    bit_above_next = {bit_select[14:0], 1'b0};
    bit_above_next = bit_above_next | {bit_above_next[14:0], 1'b0};
    bit_above_next = bit_above_next | {bit_above_next[13:0], 2'b0};
    bit_above_next = bit_above_next | {bit_above_next[11:0], 4'b0};
    bit_above_next = bit_above_next | {bit_above_next[7:0], 8'b0};
  end

endmodule
