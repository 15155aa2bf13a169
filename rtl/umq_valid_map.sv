// Valid bits of the entry store, one per entry, clock-gated per segment
module umq_valid_map
  import umq_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Append and hit
  input  logic                     set_valid,
  input  logic [ENTRY_BITS-1:0]    set_entry,
  input  logic                     clear_valid,
  input  logic [ENTRY_BITS-1:0]    clear_entry,

  // Squeeze row updates
  input  logic                     squeeze_clear,
  input  logic [ROW_BITS-1:0]      squeeze_clear_row,
  input  logic [BANKS-1:0]         squeeze_clear_mask,
  input  logic [1:0]               squeeze_set,
  input  logic [1:0][ROW_BITS-1:0] squeeze_set_row,
  input  logic [1:0][BANKS-1:0]    squeeze_set_mask,

  // Row reads
  input  logic [ROW_BITS-1:0]      scan_row,
  output logic [BANKS-1:0]         scan_bits,
  input  logic [2*SEGMENTS-1:0]    squeeze_select,
  output logic [BANKS-1:0]         squeeze_bits
);

  localparam int ROWS = ENTRIES / BANKS;

  logic [BANKS-1:0] valid [ROWS];

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : segment_valid
    logic [1:0][BANKS-1:0] set_mask;
    logic [1:0][BANKS-1:0] clear_mask;
    logic                  segment_change;
    logic                  segment_clk;

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        logic [ROW_BITS-1:0] row;
        row = ROW_BITS'(segment * 2 + half);
        set_mask[half] = '0;
        clear_mask[half] = '0;
        if (set_valid && set_entry[ENTRY_BITS-1:3] == row) begin
          set_mask[half][set_entry[2:0]] = 1'b1;
        end
        if (clear_valid && clear_entry[ENTRY_BITS-1:3] == row) begin
          clear_mask[half][clear_entry[2:0]] = 1'b1;
        end
        if (squeeze_clear && squeeze_clear_row == row) begin
          clear_mask[half] = clear_mask[half] | squeeze_clear_mask;
        end
        for (int port = 0; port < 2; port++) begin
          if (squeeze_set[port] && squeeze_set_row[port] == row) begin
            set_mask[half] = set_mask[half] | squeeze_set_mask[port];
          end
        end
      end
    end

    assign segment_change = reset || (set_mask != '0) || (clear_mask != '0);

    umq_clock_gate gate (
      .clk         (clk),
      .enable      (segment_change),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : row_valid
      logic [BANKS-1:0] row_bits;

      always_ff @(posedge segment_clk) begin
        if (reset) begin
          row_bits <= '0;
        end else begin
          row_bits <= (row_bits & ~clear_mask[half]) | set_mask[half];
        end
      end

      assign valid[segment * 2 + half] = row_bits;
    end
  end

  assign scan_bits = valid[scan_row];

  always_comb begin
    squeeze_bits = '0;
    for (int row = 0; row < ROWS; row++) begin
      squeeze_bits = squeeze_bits | (valid[row] & {BANKS{squeeze_select[row]}});
    end
  end

endmodule
