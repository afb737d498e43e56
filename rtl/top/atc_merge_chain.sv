// Column merge chain
module atc_merge_chain
  import atc_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int END_COLUMN = 0,
  parameter int WEST_END = -1
) (
  input  logic [BANKS-1:0] grant,
  input  logic [WIDTH-1:0] bank_data [BANKS],
  output logic [WIDTH-1:0] merged,
  output logic [WIDTH-1:0] merged_west
);

  localparam int COLUMNS = BANKS / 2;

  logic [WIDTH-1:0] stage_west [COLUMNS];
  logic [WIDTH-1:0] stage_east [COLUMNS];
  logic [WIDTH-1:0] stage_out [COLUMNS];

  // Flow from both ends of the strip toward the end column.
  // With WEST_END set, the columns up to it form a chain of their own that flows east and ends there.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    if (c > 0 && (c <= WEST_END || (c > WEST_END + 1 && c <= END_COLUMN))) begin : g_west
      assign stage_west[c] = stage_out[c-1];
    end else begin : g_west_end
      assign stage_west[c] = '0;
    end

    if (c < COLUMNS - 1 && c > WEST_END && c >= END_COLUMN) begin : g_east
      assign stage_east[c] = stage_out[c+1];
    end else begin : g_east_end
      assign stage_east[c] = '0;
    end

    atc_merge_stage #(
      .WIDTH(WIDTH)
    ) u_stage (
      .from_west(stage_west[c]),
      .from_east(stage_east[c]),
      .south_grant(grant[c]),
      .south_data(bank_data[c]),
      .north_grant(grant[c+COLUMNS]),
      .north_data(bank_data[c+COLUMNS]),
      .merged(stage_out[c])
    );
  end

  assign merged = stage_out[END_COLUMN];

  if (WEST_END >= 0) begin : g_split
    assign merged_west = stage_out[WEST_END];
  end else begin : g_whole
    assign merged_west = '0;
  end

endmodule
