// Column merge stage
module atc_merge_stage #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] from_west,
  input  logic [WIDTH-1:0] from_east,
  input  logic             south_grant,
  input  logic [WIDTH-1:0] south_data,
  input  logic             north_grant,
  input  logic [WIDTH-1:0] north_data,
  output logic [WIDTH-1:0] merged
);

  assign merged = from_west | from_east | ({WIDTH{south_grant}} & south_data) | ({WIDTH{north_grant}} & north_data);

endmodule
