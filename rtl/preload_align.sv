// Aligns one preload entry to the product scale, C << s or C >> -s rounded half up
module preload_align (
  input  logic [15:0] value,
  input  logic [5:0]  shift,
  output logic [38:0] aligned
);

  // left shift, 0 to 23
  logic [38:0] raised;

  assign raised = {{23{value[15]}}, value} << shift[4:0];

  // Right shift by k = -shift, 1 to 16, keeping the rounding bit: ~shift is k - 1
  logic signed [15:0] signed_value;
  logic signed [15:0] lowered;
  logic [15:0]        rounded;

  assign signed_value = value;
  assign lowered = signed_value >>> (~shift[3:0]);
  assign rounded = {lowered[15], lowered[15:1]} + {15'b0, lowered[0]};

  assign aligned = shift[5] ? {{23{rounded[15]}}, rounded} : raised;

endmodule
