// Compare-exchange
module sju_compare_exchange (
  input  logic [48:0] first,
  input  logic [48:0] second,
  output logic [48:0] low,
  output logic [48:0] high
);

  logic swap;

  assign swap = first[16:0] > second[16:0];
  assign low  = swap ? second : first;
  assign high = swap ? first : second;

endmodule
